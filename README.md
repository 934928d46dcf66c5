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

![Placed layout at POLY_DEGREE 3: six grid SRAMs in a north and a south row, the coefficient SRAM in the south-east, the pipeline in the central band](runs/place_d3.png)

The picture is the placed design of run `place_d3` (commit 8aae311); the
design is not routed yet.

## Targets and results

Figures come from commit 8aae311 (`POLY_DEGREE` 3) unless the row says
otherwise. Placement figures have ideal clocks and no routing.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60 | 12.5 ns | worst setup slack +2.06 ns, TNS 0 | `place_d3` (detailed placement) | met at placement; no clock tree, routing or other corner yet |
| placed slack target | no worse than -0.6 ns | +2.06 ns | `place_d3` | met |
| throughput | 1 pixel per clock | 1000 pixels per kcycle | bench `test=workload` | met at RTL |
| latency | at most 28 cycles | 22 | bench `test=workload` | met at RTL |
| cell count | about 37,000 (ceiling 74,000) | 50,777 synthesized, 53,568 placed logic cells | `place_d3` | above the estimate, below the ceiling |
| utilization | 45% at global placement | 45.1% | `place_d3` | met |
| outline | 3:2 rectangle | 2828.1 x 1885.4 um | `place_d3` | met |
| scan | eight chains | 8 chains, 5,290 flops (661 or 662 a chain; chain 7 holds the 17 `clk_temp` flops and one lockup latch), all shifting | `place_d3`, `make check-scan` | met at placement |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | sign-off coverage at commit 188d4e1 | met |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | sign-off mutants at commit eb14562 | met |
| clock tree skew, insertion | 0.6 ns, 3.5 ns | 1.85 ns, 4.39 ns at ss; 0.77 ns, 1.76 ns at ff (tree's estimated parasitics) | `cts_root_port` (commit 3c58cb5) | missed |
| setup and hold after the tree | 0 ns | setup +1.44 ns at ss, hold +0.09 ns at ff; +0.28 and +0.07 ns at global route, no overflow | `cts_root_port`, `grt_trial` | met before detailed routing |
| static IR drop | 3% per rail | not measured | | open |
| idle power | 15% of full load | 20.1% on the clock-tree database, from a gate-level workload whose phase field mismatches (see Open) | `make check-idle-power` on `cts_root_port` | open |
| flops behind clock gates | 90% | 92.6% (4,884 of 5,273 `clk` flops) | `make check-gating` on `place_d3` and `cts_root_port` | met before routing |
| manufacturability rules | zero violations | padding 0 of 7,558 cells; 47 band hits, all the flow's met5 routing blockages; trunks and signal layers need the routed design | `make check-compliance` on `cts_root_port` | open |

## Status

Closed:

- The specification, interface and design review in `doc/`, with every review
  finding fixed in the design and named to the testbench run that shows it.
- The RTL at full size. The bench passes all twelve runs, and sign-off's
  lock, design, bench and mutants checks pass in CI.
- The flow through detailed placement on the designed floorplan, with placed
  setup slack inside the target at ss.
- Own checks: flops at SRAM pins carry no asynchronous reset
  (`make check-macro-pins`), scan shift through all eight chains
  (`make check-scan`) and a four-state simulation with no unknown control
  output after reset (`make check-xcheck`). Each was seen to fail on a bad
  input.

Open:

- The clock tree misses skew (1.85 ns against 0.6 ns) and insertion
  (4.39 ns against 3.5 ns) at ss. The upper tree that feeds the 106 clock
  gates and the SRAM clock pins is overloaded, and small gated branches get
  up to 1.2 ns of balancing buffers (`runs/cts.rst`). The next step is an
  own upper tree to the gates and SRAMs.
- Detailed routing, GDS, hand-off views and the whole `signoff` run in
  modes `func` and `shift`. The design is not signed off. `make signoff` is not
  written yet.
- The own checks for skew and insertion, gating, idle power and the
  compliance report are written and each was seen to fail on a bad input,
  but none has been judged on a routed design. The compliance report counts
  the met5 routing blockages over the bands as block shapes; they must be
  taken out of the final database after routing.
- The gate-level workload that the idle-power check simulates (Verilator, the
  placed and clock-tree netlists) gives output beats whose phase field
  differs from the expected stream, while amplitude and confidence match.
  It is not yet known whether the netlist or that simulation is at fault;
  sign-off's own gate simulation has not run. Until this is settled the idle
  power figure is not valid.
- Gate-level simulation of the bench (sign-off's `gatesim`) has not run.
- The cell count is 45% above the plan's estimate. The area synthesis script
  with parallel-prefix adders is what closes the CORDIC at ss; the speed
  script gives about 47,000 placed cells at degree 5 but misses by 2 ns
  (`runs/synth_adders.rst`).
- Known weaknesses: three mutants in the grid walkers survive (a spare word
  fetch past the end of a row and a slope reload at the last column); they
  change nothing at the ports. Another mutant draw (`--seed 2`) catches 25
  of 30 over all modules, below the bar of 26; its survivors act only in test
  mode, are equivalent, or move timing that the specification leaves open.
  The scan simulation uses ideal clocks, so it does not judge the lockup
  latch's timing.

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
| `runs/` | run table, run records, layout pictures, report excerpts |

## Tools

The project needs the machine's `signoff` command (its verdict is the
sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK at
`$PDK_ROOT` with the sky130 SRAM macros.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through placement with its checks and `signoff run --early`, and the macro-pin check |
| `make bench` | sign-off's lock, design and bench checks only |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth floorplan place` | the flow, one saved database per stage under `build/` |
| `make check-floorplan check-early` | floorplan and scan targets on the placed design; `signoff run --early` on it |
| `make check-macro-pins check-scan check-xcheck` | the project's own checks listed under Status |
