# depth_cal

`depth_cal` is the per-pixel depth calibration pipeline of an iToF depth SoC.
It takes the four correlation samples of each pixel from a 640x480 two-tap
sensor, corrects the tap gain, forms I and Q, finds phase and amplitude with a
16-iteration CORDIC, removes the fixed-pattern phase offset and the pixel delay
read from three compressed grid maps, and corrects the wiggling error with a
degree-3 Horner polynomial whose coefficients are interpolated between
temperature bins. It runs at one pixel per clock at 80 MHz in sky130
(sky130_fd_sc_hd), with six 512x32 and one 256x32 SRAM macro, as one flat
block.

![Routed layout: six grid SRAMs in a north and a south row, the coefficient SRAM in the south-east, the pipeline in the central band, met5 power straps between the chip's bands](runs/final.png)

The picture is the routed design of run `signoff_1` (commit fd16472).

**The design is not signed off.** The first whole sign-off run (`signoff_1`)
ended in SIGNOFF FAIL: 26 checks passed, DRC and LVS among them, and
electrical, slack (hold in shift mode) and clocks (slew at tt) failed. The
fixes for all three are in the ECO stage and the shift SDC; their run is
described under Status.

## Targets and results

Figures come from run `signoff_1` (commit fd16472) unless the row says
otherwise. The SRAMs have only a typical timing view, so paths through them
and the power and IR figures are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60 | 12.5 ns | worst setup slack +0.857 ns (both modes, three corners, extracted, 5% OCV) | `signoff_1` | met |
| hold | 0 ns | func met at every corner; shift -0.829 ns at ss on 13 paths into the temperature reading register | `signoff_1` | missed, fix in the shift SDC |
| throughput | 1 pixel per clock | 1000 pixels per kcycle | `signoff_1` goals | met |
| latency | at most 28 cycles | 22 | `signoff_1` goals | met |
| cell count | about 37,000 (ceiling 74,000) | 50,777 synthesized, 58,949 placed and routed (no taps or fill) | `signoff_1` | above the estimate, below the ceiling |
| utilization | 45% at global placement | 45.1% at placement, 46.4% routed | `place_d3`, `signoff_1` | met |
| outline | 3:2 rectangle | 2801.1 x 1867.4 um (the die is sized from the cell area; 2828.1 x 1885.4 um was the degree-5 die) | `signoff_1` | met |
| clock tree skew, insertion | 0.6 ns, 3.5 ns at every corner | 0.373 / 2.930 ns at ss, 0.205 / 1.720 at tt, 0.144 / 1.210 at ff | `make check-clock-tree`, `signoff_1` | met |
| clock pin slew at tt (sign-off) | 150 ps | 222 ps on 135 of 5,291 pins | `signoff_1` | missed, fix in the ECO stage |
| slew, capacitance, port buffers | Liberty, SDC | 2,981 pins over 0.75 ns at ss, 13 over capacitance, 61 ports unbuffered | `signoff_1` | missed, fix in the ECO stage |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.28% (4.98 mV) | `signoff_1` | met |
| idle power | 15% of full load | 14.5% (4.72 of 32.57 mW standard-cell power) | `make check-idle-power` in `signoff_1` | met, but see the annotation weakness below |
| flops behind clock gates | 90% | 92.6% (4,884 of 5,273 `clk` flops) | `make check-gating` in `signoff_1` | met |
| manufacturability rules | zero violations | padding 0, bands 0; 215 trunk nets with wire below met4, 76 signal nets on met5 | `make check-compliance` in `signoff_1` | missed |
| DRC, LVS | clean | clean (DRC 21 min, LVS 11 min) | `signoff_1` | met |
| scan | eight chains | 8 chains, 5,290 flops, all shifting on the routed netlist | `make check-scan` in `signoff_1` | met |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | `signoff_1`, and CI | met |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | `signoff_1`, and CI | met |

Every miss stands in `signoff/pending` with its figure.

## Status

The RTL is frozen at commit e39ace7. A later RTL change needs a reason from
a report, a review or a failing test.

Closed:

- The specification, interface and design review in `doc/`, with every review
  finding fixed in the design and named to the testbench run that shows it.
- The RTL at full size. The bench passes all twelve runs on the RTL and, in
  sign-off's gatesim, on the synthesized and the routed netlist from three
  random starts and from all ones. Coverage and mutants pass in CI.
- The flow from RTL to GDS: synthesis, scan, floorplan, power grid,
  placement, an own clock tree (`runs/cts_tree.rst`), global and detailed
  routing, antenna repair, fill, an ECO stage on extracted parasitics and the
  GDS. In `signoff_1` the command passed lock, design, size, bench, coverage,
  structure, equiv, crossings, grid, placement, antenna, parasitics, corners,
  macros, gatesim, routing, constrained, exceptions, sdc, power, mutants, rtl,
  ir, lvs, drc and goals.
- Own checks on the routed design: skew and insertion, gating share, idle
  power, scan shift, four-state simulation, macro-pin flops.

Open:

- Run `signoff_2`: the ECO stage with output buffers, slew repair on
  extracted parasitics and larger drivers for 13 clock leaf nets, and the
  shift SDC's hold waiver on the temperature reading register. Its figures
  replace those of `signoff_1` above once it has run.
- Compliance: 215 of 377 clock trunk nets have wire on met1 to met3 more than
  5 um from a pin, because short trunk nets are routed inside one or two
  global-route cells where their guides allow the lower layers. 76 signal
  nets have wire on met5, because the detailed router runs with met5 open so
  that it can finish the clock trunks there. A fix for the second is to
  block met5 during detailed routing everywhere outside the clock nets'
  met5 guides; neither is built yet.
- The cell count is 59% above the plan's estimate, below the locked ceiling.
  The area synthesis script with parallel-prefix adders is what closes the
  CORDIC at ss (`runs/synth_adders.rst`).
- Metal density is not checked (the command leaves it out by default).

Known weaknesses:

- Three mutants in the grid walkers survive (a spare word fetch past the end
  of a row and a slope reload at the last column); they change nothing at the
  ports. Another mutant draw (`--seed 2`) catches 25 of 30 over all modules,
  one below the bar.
- The idle-power check printed an annotation share of 868% in `signoff_1`:
  it read the summary of `report_activity_annotation`, which counts a pin
  once for each annotation. Its 99% gate judged nothing in that run. The
  script now counts pins itself; that version has not yet run on a routed
  design.
- The scan simulation uses a 1 ns clock-to-output on flops and no other
  delay, so it does not judge the lockup latch's timing (sign-off's shift
  mode does).
- Ten registers that synthesis removed as constants are listed under
  `[[retimed]]`, so what they feed rests on sign-off's random runs.

There is no flat-timing script: the design is one flat level.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `depth_cal.sv` is the top |
| `tb/`, `tests/`, `model/` | top-level testbench, generated cases with their generator, bit-exact reference model |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), arranged by clock and interface |
| `flow/`, `scripts/`, `mk/` | synthesis settings, the Tcl stages of the physical flow, own checks, make rules |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, sign-off figures, layout pictures, report excerpts |

## Tools

The project needs the machine's `signoff` command (its verdict is the
sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, KLayout, Magic and Netgen (through `signoff`),
Python 3 and the sky130A PDK at `$PDK_ROOT` with the sky130 SRAM macros.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its checks and `signoff run --early`, the macro-pin, scan shift and four-state checks |
| `make signoff` | the flow from RTL to GDS, then the whole `signoff` run and every own check side by side (about an hour after the flow); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at three corners (one session each), netlist, SPEF, SDC by mode |
| `make synth floorplan place cts grt route final gds` | the flow, one saved database per stage under `build/` |
| `make final-picture` | the layout picture of the final database |
| `make bench` | sign-off's lock, design and bench checks only |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make check-clock-tree check-gating check-idle-power check-compliance` | own checks on the final database |
| `make check-floorplan check-early check-macro-pins check-scan check-xcheck` | floorplan, scan, macro-pin and four-state checks |
