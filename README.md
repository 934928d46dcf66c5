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

The picture is the routed design of run `signoff_2` (commit e5a6755).

**The design is not signed off.** The latest whole sign-off run,
`signoff_2` (commit e5a6755), ended in SIGNOFF FAIL: 25 checks passed, DRC
and LVS among them. Antenna failed on one net, and electrical and clocks
failed under rows of `signoff/pending`. Since then the routing flow has been
rebuilt so that the clock trunks are routed first on met4 and met5 and met5
is closed to signals in every later route (`runs/trunks.rst`). Its route
stage (run `route_3`, commit 734877b) has no signal on met5, no shape in the
bands and no padding fault, but 116 of 409 trunks still run below met4 and
two nets short the coefficient SRAM. No whole sign-off run has judged that
flow yet. The causes and the next fixes are under Open.

## Targets and results

Figures come from run `signoff_2` (commit e5a6755) unless the row says
otherwise. The SRAMs have only a typical timing view, so paths through them
and the power and IR figures are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60 | 12.5 ns | worst setup slack +1.134 ns (both modes, three corners, extracted, 5% OCV) | `signoff_2` | met |
| hold | 0 ns | +0.014 ns with the committed shift SDC; -0.754 ns on one shift-mode path without its second waiver | `slack_check`, `signoff_2` | met in `slack_check` only |
| throughput | 1 pixel per clock | 1000 pixels per kcycle | `signoff_2` goals | met |
| latency | at most 28 cycles | 22 | `signoff_2` goals | met |
| cell count | about 37,000 (ceiling 74,000) | 50,777 synthesized, 59,123 placed and routed (no taps or fill) | `signoff_2` | above the estimate, below the ceiling |
| utilization | 45% at global placement | 45.1% at placement, 46.4% routed | `place_d3`, `signoff_2` | met |
| outline | 3:2 rectangle | 2801.1 x 1867.4 um | `signoff_2` | met |
| clock tree skew, insertion | 0.6 ns, 3.5 ns at every corner | 0.371 / 2.928 ns at ss, 0.204 / 1.720 at tt, 0.144 / 1.211 at ff; with leaves split by load (`route_3`, before its ECO): 0.508 / 3.279 at ss, 0.272 / 1.933 at tt, 0.193 / 1.357 at ff | `make check-clock-tree` in `signoff_2` and on `route_3` | met |
| clock pin slew at tt (sign-off) | 150 ps | 222 ps on 153 of 5,291 pins | `signoff_2` | missed |
| slew, capacitance, port buffers | Liberty, SDC | 765 pins over 0.75 ns at ss (median 0.766 ns, worst 5.45 ns on one met5 net), 4 over capacitance, every port buffered | `signoff_2` | missed |
| antenna | clean | one net (the met5 net above) | `signoff_2` | missed |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.28% (4.98 mV) | `signoff_2` | met |
| idle power | 15% of full load | 14.5% (4.73 of 32.64 mW standard-cell power, activity on 99.97% of pins); 16.0% (5.35 of 33.33 mW) on the route stage of `route_3`, with leaves split by load | `make check-idle-power` in `signoff_2` and on `route_3` | met in `signoff_2`, missed in `route_3` |
| flops behind clock gates | 90% | 92.6% (4,884 of 5,273 `clk` flops) | `make check-gating` in `signoff_2` | met |
| manufacturability rules | zero violations | trunks 217 nets, padding 4, bands 168 shapes, signals 121 nets; route stage of `route_3`: trunks 116 of 409, padding 0, bands 0, signals 0 | `make check-compliance` in `signoff_2` and on `route_3` | missed |
| DRC, LVS | clean | clean (DRC 21 min, LVS 10 min) | `signoff_2` | met |
| scan | eight chains | 8 chains, 5,290 flops, all shifting on the routed netlist | `make check-scan` in `signoff_2` | met |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | `signoff_2`; a CI step since e39ace7 | met |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (commit 625f2f4; 17 of 20 in `signoff_2`); second draw `--seed 2`: 26 of 30, 19 of 20 | bench and mutants runs at 625f2f4; a CI step | met |

Every miss stands in `signoff/pending` with its figure. `runs/signoff_1.rst`
and `runs/signoff_2.rst` hold the tool's lines and the causes.

## Status

The RTL is frozen at commit e39ace7. A later RTL change needs a reason from
a report, a review or a failing test.

CI (`.ci/run` on a fresh clone with an empty HOME, commit 6afb9d2) printed
`ci: 6 passed, 0 failed` in 13 minutes, with sign-off's coverage and
mutants checks among its steps.

Closed:

- The specification, interface and design review in `doc/`, with every review
  finding fixed in the design and named to the testbench run that shows it.
- The RTL at full size. The bench passes all twelve runs on the RTL and, in
  sign-off's gatesim, on the synthesized and the routed netlist from three
  random starts and from all ones. Coverage and mutants pass in CI.
- The flow from RTL to GDS: synthesis, scan, floorplan, power grid,
  placement, an own clock tree (`runs/cts_tree.rst`), global and detailed
  routing, antenna repair, fill, an ECO stage on extracted parasitics and the
  GDS. In `signoff_2` the command passed lock, design, size, bench, coverage,
  structure, equiv, crossings, parasitics, corners, placement, grid, macros,
  constrained, sdc, exceptions, gatesim, power, routing, mutants, ir, rtl,
  lvs, drc and goals.
- Own checks on the routed design: skew and insertion, gating share, idle
  power, scan shift, four-state simulation, macro-pin flops.
- Signals on met1 to met4 and nothing in the met5 bands, through the route
  stage and its antenna rounds (`route_3`): the trunks are routed first and
  alone, and a die-sized cover cell blocks met5 everywhere but over them in
  every later route, since the router takes a plain routing blockage as a
  cost only (`runs/trunks.rst`). Diodes are legalized with padding.
- Integration notes with camera-module power (`doc/integration.rst`), and the
  hand-off views with a check of each (`make views`, `make check-views`).

Open:

- A whole sign-off run on the rebuilt routing flow. Its ECO stage has run
  once to the end of its routing (`runs/trunks.rst`), but the fill stage
  failed its placement check on ten leaf drivers that the ECO had sized up
  while every tree cell was locked; the ECO now leaves resized tree cells
  free (commit b7395b0), and the stage must run again.
- Trunks below met4: 116 of 409 clock trunk nets of `route_3` have wire on
  met1 to met3 more than 5 um from a pin. The trunk pass leaves 69, where
  the windows of clock cells that stand close together let a trunk through,
  and the signal pass reroutes trunks it finds in violation with the lower
  layers open. Holding the trunks as special nets through that pass crashes
  the router, and passes that routed the faulty trunks again stalled
  (`runs/trunks.rst`).
- Two shorts against the coefficient SRAM in `route_3`: port-1 address nets
  `addr1[2]` and `addr1[3]` run across the macro on met1. Their flops stand
  west of the macro and the pins face east, and with met5 closed they must go
  round it; the antenna rounds added diodes by the pins and left one antenna
  net as well. The port-1 flops must be placed on the pin side.
- Slew: `signoff_2` had 765 pins just over 0.75 ns at ss, because the flow's
  single extraction model read 4% low at the median and 13% at the 99th
  percentile against sign-off's. The flow now extracts with the kit's max and
  min rules, as sign-off does, and the ECO repairs with 15% in hand; not yet
  judged.
- Clock pin slew at tt: leaf clusters over 0.12 pF are now split. After the
  route stage 21 leaf drivers still read 135 to 175 ps at tt on the max rules,
  all but two under the three grids' stage-2 gates, whose middle inverter
  drives up to 17 leaves; the ECO sizes them up.
- Idle power: the split added 30 leaves and 7 buffers under ungated flops,
  and idle standard-cell power rose to 16.0% of full load on the route stage
  of `route_3` (14.5% in `signoff_2`, limit 15%). The split must be kept to
  gated groups, or the ungated flops' clusters made tighter, rather than the
  limit traded against the clock slew.
- The hand-off views and their checks exist (`make views`, `make
  check-views`); on `signoff_2`'s database the abstract check fails on that
  run's 168 band shapes. They have not run on a newer database.
- The shift SDC's second waiver (the request synchronizer's first stage) has
  passed only the slack-only run `slack_check`, not a whole run.
- The cell count is 60% above the plan's estimate, below the locked ceiling.
  The area synthesis script with parallel-prefix adders is what closes the
  CORDIC at ss (`runs/synth_adders.rst`).
- Metal density is not checked (the command leaves it out by default).

Known weaknesses:

- Mutant 97 in the grid walkers survives: it leaves `run_next` wrong only
  where it is reloaded before use, so nothing observable changes. In the
  `--seed 2` draw, 4 and 15 (flops that clear at the first clock of a reset
  their reader is still held in) and 14 and 16 (scan-mode only, which the
  benches do not exercise) survive, and control mutant 92 of that draw is
  judged equivalent by reasoning, not proved. Spare reads above the grid
  (92 and 101 of the first draw) are now caught by a read-range check in the
  512-word SRAM model.
- RTL simulations from a random start fail `temp_ack_reset` at 44 ns in 4 of
  40 seeds of `reset_transfer`; no sign-off run uses random starts on RTL.
- The idle-power check printed an annotation share of 868% in `signoff_1`:
  it read the summary of `report_activity_annotation`, whose unannotated
  count wrapped below zero, so its 99% gate judged nothing in that run. The
  script now counts pins itself (99.97% in `signoff_2`).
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
| `make signoff` | the flow from RTL to GDS, then the whole `signoff` run and every own check side by side, the views, and the views' check last (about an hour after the flow); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at three corners (one session each), netlists with and without physical-only cells, SPEF per corner, SDC by mode |
| `make check-views` | the abstract against the database, each Liberty against routed timing, each hand-off SDC alone against sign-off's worst slacks |
| `make synth floorplan place cts grt route final gds` | the flow, one saved database per stage under `build/` |
| `make final-picture` | the layout picture of the final database |
| `make bench` | sign-off's lock, design and bench checks only |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make check-clock-tree check-gating check-idle-power check-compliance` | own checks on the final database |
| `make check-floorplan check-early check-macro-pins check-scan check-xcheck` | floorplan, scan, macro-pin and four-state checks |
