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
`signoff_2`, ended in SIGNOFF FAIL: 25 checks passed, DRC and LVS among them.
Antenna failed on one net, and electrical and clocks failed under rows of
`signoff/pending`. Slack failed there too, on one shift-mode hold path that
the committed shift SDC now waives; a slack-only run on that database with
it passed (`slack_check`). The own compliance report fails on all four
rules. The causes and the next fixes are under Open.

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
| clock tree skew, insertion | 0.6 ns, 3.5 ns at every corner | 0.371 / 2.928 ns at ss, 0.204 / 1.720 at tt, 0.144 / 1.211 at ff | `make check-clock-tree` in `signoff_2` | met |
| clock pin slew at tt (sign-off) | 150 ps | 222 ps on 153 of 5,291 pins | `signoff_2` | missed |
| slew, capacitance, port buffers | Liberty, SDC | 765 pins over 0.75 ns at ss (median 0.766 ns, worst 5.45 ns on one met5 net), 4 over capacitance, every port buffered | `signoff_2` | missed |
| antenna | clean | one net (the met5 net above) | `signoff_2` | missed |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.28% (4.98 mV) | `signoff_2` | met |
| idle power | 15% of full load | 14.5% (4.73 of 32.64 mW standard-cell power, activity on 99.97% of pins) | `make check-idle-power` in `signoff_2` | met |
| flops behind clock gates | 90% | 92.6% (4,884 of 5,273 `clk` flops) | `make check-gating` in `signoff_2` | met |
| manufacturability rules | zero violations | trunks 217 nets, padding 4, bands 168 shapes, signals 121 nets (`signoff_1`: 215, 0, 0, 76) | `make check-compliance` in `signoff_2` | missed |
| DRC, LVS | clean | clean (DRC 21 min, LVS 10 min) | `signoff_2` | met |
| scan | eight chains | 8 chains, 5,290 flops, all shifting on the routed netlist | `make check-scan` in `signoff_2` | met |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | `signoff_2`; a CI step since e39ace7 | met |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | `signoff_2`; a CI step | met |

Every miss stands in `signoff/pending` with its figure. `runs/signoff_1.rst`
and `runs/signoff_2.rst` hold the tool's lines and the causes.

## Status

The RTL is frozen at commit e39ace7. A later RTL change needs a reason from
a report, a review or a failing test.

CI (`.ci/run` on a fresh clone with an empty HOME, commit 80f05ca) printed
`ci: 6 passed, 0 failed` in 15 minutes, with sign-off's coverage and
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

Open:

- Signals and bands on met5: the detailed router runs with met5 open so that
  it can finish the clock trunks there, and it took met5 for 76 signal nets
  in the route stage. The ECO then routed after the band blockages had been
  deleted, which added more signal nets on met5 (121 in all) and 168 shapes
  in the bands, and left one long met5 net to the coefficient SRAM that
  breaks the antenna rule and reaches 5.45 ns of slew. The next step is to
  block met5 during every detailed route outside the clock nets' met5 guides,
  and to put the band blockages back around the ECO's routing.
- Trunks below met4: 217 of 377 clock trunk nets have wire on met1 to met3
  more than 5 um from a pin. Short trunk nets route inside one or two
  global-route cells, where their guides allow the lower layers.
- Slew: 765 pins end slightly over 0.75 ns at ss (median 0.766 ns), because
  the ECO's repair reads slightly lower slews on the flow's extraction than
  sign-off does. It needs a slew margin.
- Clock pin slew at tt: the worst groups already end in clkinv_16, so their
  up to 30 sinks must be split between two drivers in the clock-tree builder.
- The ECO's antenna rounds placed four diodes in padding sites; they do not
  legalize with padding as the antenna stage does.
- The shift SDC's second waiver (the request synchronizer's first stage) has
  passed only the slack-only run `slack_check`, not a whole run.
- The cell count is 60% above the plan's estimate, below the locked ceiling.
  The area synthesis script with parallel-prefix adders is what closes the
  CORDIC at ss (`runs/synth_adders.rst`).
- Metal density is not checked (the command leaves it out by default).

Known weaknesses:

- Three mutants in the grid walkers survive (a spare word fetch past the end
  of a row and a slope reload at the last column); they change nothing at the
  ports. Another mutant draw (`--seed 2`) catches 25 of 30 over all modules,
  one below the bar.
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
| `make signoff` | the flow from RTL to GDS, then the whole `signoff` run and every own check side by side (about an hour after the flow); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at three corners (one session each), netlist, SPEF, SDC by mode |
| `make synth floorplan place cts grt route final gds` | the flow, one saved database per stage under `build/` |
| `make final-picture` | the layout picture of the final database |
| `make bench` | sign-off's lock, design and bench checks only |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make check-clock-tree check-gating check-idle-power check-compliance` | own checks on the final database |
| `make check-floorplan check-early check-macro-pins check-scan check-xcheck` | floorplan, scan, macro-pin and four-state checks |
