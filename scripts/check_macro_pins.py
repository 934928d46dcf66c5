#!/usr/bin/env python3
"""Every SRAM input pin but the clocks is driven by a flop without asynchronous reset.

A reset that asserts between clock edges must never move chip select, write
enable, address or data inside the macro's setup window, so each such pin is
traced back through buffers and inverters to its flop, and the flop must have
no RESET_B or SET_B pin. Usage: check_macro_pins.py NETLIST [LIBERTY ...]
"""

import json
import os
import re
import subprocess
import sys
import tempfile

PASSING = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\w*$")
FLOP = re.compile(r"sky130_fd_sc_hd__(dfxtp|dfxbp|dfrtp|dfrbp|dfstp|dfsbp|dfbbp|dfbbn|dfrtn|edfxtp|edfxbp|sdfxtp|sdfxbp|sdfrtp|sdfrbp|sdfstp|sdfsbp|sdfbbp|sdfbbn|sdfrtn|sedfxtp|sedfxbp)\w*$")
CONSTANT = re.compile(r"sky130_fd_sc_hd__conb_1$")
MACRO = re.compile(r"sky130_sram_\w+$")
CLOCK_PINS = {"clk0", "clk1"}
SUPPLY_PINS = {"vccd1", "vssd1"}


def netlist_json(netlist, libraries):
    folder = tempfile.mkdtemp(prefix="macro_pins_")
    out = os.path.join(folder, "netlist.json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in libraries)
    script += f"read_verilog -sv {netlist}; hierarchy -top depth_cal; setattr -mod -unset keep_hierarchy; flatten; write_json {out}"
    done = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if done.returncode:
        sys.exit(f"FAIL: yosys could not read the netlist\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
    with open(out) as handle:
        return json.load(handle)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_macro_pins.py NETLIST [LIBERTY ...]")
    netlist, libraries = sys.argv[1], sys.argv[2:]
    if not os.path.isfile(netlist):
        sys.exit(f"FAIL: no netlist at {netlist}")
    print(f"netlist: {netlist}", flush=True)
    design = netlist_json(netlist, libraries)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("FAIL: no single top module in the netlist")
    cells = tops[0]["cells"]

    # DRIVER OF EACH NET BIT
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    driver[bit] = (name, pin)

    macros = {name: cell for name, cell in cells.items() if MACRO.match(cell["type"])}
    if not macros:
        sys.exit("FAIL: no SRAM macro found in the netlist")

    faults = []
    checked = 0
    for name, cell in sorted(macros.items()):
        directions = cell.get("port_directions", {})
        for pin, bits in sorted(cell["connections"].items()):
            if directions.get(pin) != "input" or pin in CLOCK_PINS or pin in SUPPLY_PINS:
                continue
            for index, bit in enumerate(bits):
                checked += 1
                where = f"{name}/{pin}[{index}]"
                if bit in ("0", "1"):
                    continue
                hops = 0
                while True:
                    source = driver.get(bit)
                    if source is None:
                        faults.append(f"{where}: driven by a port or nothing")
                        break
                    source_cell = cells[source[0]]
                    kind = source_cell["type"]
                    if CONSTANT.match(kind):
                        break
                    if PASSING.match(kind) and hops < 32:
                        inputs = [bits for pin_name, bits in source_cell["connections"].items()
                                  if source_cell.get("port_directions", {}).get(pin_name) == "input"]
                        bit = inputs[0][0]
                        hops += 1
                        continue
                    if FLOP.match(kind):
                        pins = set(source_cell["connections"])
                        if pins & {"RESET_B", "SET_B"}:
                            faults.append(f"{where}: flop {source[0]} ({kind}) has an asynchronous reset")
                        break
                    faults.append(f"{where}: driven by {kind} {source[0]}, not a flop")
                    break

    for fault in faults[:50]:
        print(fault)
    if len(faults) > 50:
        print(f"... and {len(faults) - 50} more")
    print(f"macro pins checked: {checked} on {len(macros)} macros, faults: {len(faults)}")
    if faults or checked == 0:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
