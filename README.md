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

The picture is the routed design of run `signoff_20` (commit f9eca52).

**The sign-off command passes; two own targets are missed.** Run
`signoff_20` (commits f698d5f and f9eca52) built every stage from
synthesis to GDS in a new checkout with an empty build folder, and ended in
`SIGNOFF PASS depth_cal: 28 passed` (`runs/signoff_20.rst`); the lock
check, not applicable in that checkout's folder, passed on its own in this
one. DRC, LVS, antenna, timing in both modes at every corner, slew,
capacitance, clocks and IR are clean, and the final stage judged every
driver's slew and load on the extraction of the final wire. The project's
own checks pass on the same database for scan, the four-state simulation
and the SRAM-pin flops (both on the final netlist), the gated share and
the clock tree's skew and insertion at every corner (0.554 / 3.410 ns at ss
with the kit's max rules, against 0.6 / 3.5 ns), and miss two targets:
idle power (15.6% of full load against 15%) and the clock-trunk layer rule
(105 of 400 trunk nets with met1 to met3 wire beyond pin access, against
none). Both are in `signoff/pending`. So the specification's targets are
not all met, and the design is not signed off as a whole. The run's
hand-off views pass their own check (`make check-views`), and release 1.2
ships them.

The first make of `signoff_20` stopped in the final stage's fill, and the
second ran from the last touch-up stage in the same checkout at commit
f9eca52 (`runs/signoff_20.rst`). Builds from the same files at the same
thread count do not repeat exactly (below).

## Targets and results

Figures come from run `signoff_20` (commit f9eca52) unless the row says
otherwise. The SRAMs have only a typical timing view, so paths through
them and the power and IR figures are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60 | 12.5 ns | worst setup slack +0.820 ns (both modes, three corners, extracted, 5% OCV) | `signoff_20` | met |
| hold | 0 ns | +0.0515 ns at ff in both modes (into the scan input of `u_phase_offset/total[0][141]`); +0.353 ns at ss | `signoff_20` | met |
| throughput | 1 pixel per clock | 1000 pixels per kcycle | `signoff_20` goals | met |
| latency | at most 28 cycles | 22 | `signoff_20` goals | met |
| cell count | about 37,000 (ceiling 74,000) | 50,813 synthesized | `signoff_20` | above the estimate, below the ceiling |
| utilization | 45% at global placement | 45.1% at placement | `signoff_20` | met |
| outline | 3:2 rectangle, at most 5,240,000 um2 | 2800.2 x 1866.8 um, 5,227,413 um2 | `signoff_20` | met |
| clock tree skew, insertion | 0.6 ns, 3.5 ns at every corner | 0.554 / 3.410 ns at ss (max rules), 0.314 / 1.920 at tt (nom), 0.233 / 1.320 at ff (min) | `make check-clock-tree` in `signoff_20` | met |
| clock pin slew at tt (sign-off) | 150 ps | 119.4 ps; the command's clocks check passed, 16 of 16 items | `signoff_20` | met |
| slew, capacitance, port buffers | Liberty, SDC | slew 0 pins over (worst 0.613 ns at ss), capacitance 0 pins over (worst 23.42 fF against 27.56 fF, an output of the coefficient SRAM), no unbuffered port; electrical 19 of 19 items | `signoff_20` | met |
| antenna | clean | 0 nets | `signoff_20` | met |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.28% (4.98 mV) on VDD, 0.27% on VSS | `signoff_20` | met |
| idle power | 15% of full load | 15.6% (5.369 of 34.434 mW standard-cell power) | `make check-idle-power` in `signoff_20` | missed |
| flops behind clock gates | 90% | 92.6% (4,884 of 5,275 `clk` flops) | `make check-gating` in `signoff_20` | met |
| manufacturability rules | zero violations | trunks 105 of 400 nets below met4 beyond pin access, padding 0, bands 0, signals on met5 0 (`runs/compliance.rpt`) | `make check-compliance` in `signoff_20` | missed (trunks) |
| DRC, LVS | clean | clean (DRC 29 min, LVS 15 min) | `signoff_20` | met |
| scan | eight chains | 8 chains, all shifting on the netlist of the final database | `make check-scan` in `signoff_20` | met |
| coverage | 90% lines and branches | 99.6% of lines, 99.1% of branches; two branches of `grid_walker.sv` not reached (lines 380 and 386) | `signoff_20`; a CI step | met |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 19 of 20 caught, one more proved equivalent in each; survivor 97 | `signoff_20`; a CI step | met |

Every miss stands in `signoff/pending` with its figure. `runs/signoff_1.rst`
to `runs/signoff_20.rst` hold the tool's lines and the causes;
`runs/runs.csv` lists every decisive run.

## Status

The RTL was frozen at commit e39ace7 and changed once since, at commit
46bcda3, in the coefficient bank control (below), on a failing bench run. A
later RTL change needs a reason from a report, a review or a failing test.

CI (`.ci/run` on a fresh clone of commit 46b684e with an empty HOME)
printed `ci: 6 passed, 0 failed` in 14 minutes (20:22 to 20:36), with
sign-off's coverage and mutants checks among its steps. Commit 46b684e has
the flow scripts of `signoff_20` and its run records; the commits after it
change only this file, the run records and the integration notes.

Closed:

- The specification, interface and design review in `doc/`, with every review
  finding fixed in the design and named to the testbench run that shows it.
- The RTL at full size. The bench passes all twelve runs on the RTL and, in
  sign-off's gatesim, on the synthesized and the routed netlist from three
  random starts and from all ones (`signoff_20`). Coverage and mutants pass
  in CI. The bench times every release of `rst_n` to the rise of
  `s_axis_tready`, at the 11th rising `clk` edge (the 9th in scan mode;
  specification, Resets), in every run; decoders that report ready with one
  resident word of the two move that rise to the 9th edge and fail all
  twelve runs (`runs/own_checks.rst`).
- Coefficient bank control: a start of subframe decides its bank swap in
  the pixel's first cycle in stage 1 and holds that decision while the
  output stalls, and the reads of that frequency wait while such a swap is
  held, so a reading taken during a stall never replaces the set that the
  start of subframe took. The temperature run checks every output beat
  against the model at 408 points: stalls of 10 to 300 cycles timed from
  3 cycles before to 8 after the start of subframe's handshake, a reading
  3 or 10 cycles after it, and the next start of subframe of each
  frequency.
- The flow from RTL to GDS: synthesis, scan, floorplan, power grid,
  placement, an own clock tree (`runs/cts_tree.rst`), clock trunks routed
  first and alone, signal routing with met5 closed to signals and the
  trunks that the trunk pass left clean held out of the router's reach
  (`runs/trunks.rst`), antenna rounds, fill, an ECO stage on extracted
  parasitics that first balances the clock tree on the routed wire, a
  route of nets left with a fault on the ECO's own guides, three touch-ups
  of slew and load on a new extraction, a buffer beside each macro input
  still over the antenna ratio, a final check of every driver's slew and
  load on the extraction of the final wire, and the GDS. In `signoff_20`
  the route of faulty nets, the route of nets left open and the antenna
  buffer found nothing to do; they stay in the flow as guards for faults
  that earlier builds from the same scripts showed, and no script or patch
  of an ECO or metal change serves one layout only.
- Clock tree skew and insertion at every corner, extracted with each
  corner's own rules: 0.554 / 3.410 ns at ss, 0.314 / 1.920 ns at tt and
  0.233 / 1.320 ns at ff in `signoff_20`, against 0.6 / 3.5 ns. With every
  gate at its tap, the tree stage moves the groups that end latest two
  inverters up one at a time and keeps the moves up to the lowest latest
  arrival read after each (10 groups and 3.554 ns in `signoff_20`;
  `runs/cts_tree.rst`), then balances the groups that end early with
  buffers: clkbuf_4 below a clock gate, and in an ungated group, whose
  buffers toggle while the stream is stalled, clkbuf_1 with the buffer into
  the middle cells sized to their inputs, its count set again from the
  group's measured stage delay (106 buffers in `signoff_20`). On the
  route's extraction at ss the ECO then moves each gate without balancing
  buffers that ends after 3.4 ns two inverters up as well, removes buffers
  from groups that still end after that goal, takes buffers off ungated
  groups whose start stays within 0.52 ns of the predicted latest arrival,
  and adds buffers to groups that start before it (in `signoff_20`: 3
  gates moved, 6, 7 and 2 buffers; latest arrival 3.598 ns and skew 0.620
  ns before, 3.396 ns predicted).
- Sign-off: `signoff_20`, from a new checkout, passed all 28 checks that
  apply there (design, size, structure, bench, equiv, crossings,
  placement, antenna, coverage, grid, gatesim, parasitics, electrical,
  corners, slack, macros, power, clocks, constrained, sdc, exceptions,
  routing, mutants, ir, rtl, lvs, drc and goals); the lock check, which
  compares with the specification's lock beside the checkout, passed in
  this checkout.
- Slew, capacitance and port buffers: on the route's extraction the ECO
  sizes up or buffers every driver over 0.6375 ns (the limit less 15%) and
  buffers every SRAM output over the view's limit less 15%; each of three
  touch-ups on a new extraction does the same for slew and for the load of
  every driver, SRAM and other macro outputs included (a macro output is
  buffered beside its pin), against its view's max_capacitance; after the
  last routing change the final check extracts the final wire and judges
  every driver's slew and load against the limits less 5%, repairs and
  routes what is over, and stops the build after three rounds or when
  nothing can be changed. A buffer of the largest size gets its far loads
  split off. `signoff_20`: 0 pins over slew or capacitance at any corner;
  the touch-ups buffered six SRAM outputs that the route after the ECO had
  loaded, one of them (`dout1[29]`) at 28.10 fF, over the view's 27.56 fF.
- Hold in shift mode: the -28 ps path of `signoff_3` started at the
  unbuffered port `scan_in[4]`; with its input buffer it reads +3.7 ps in
  `signoff_8` and +5.4 ps in `signoff_12`, and with a delay cell in place
  of that buffer the worst hold path at ff is elsewhere (+51.5 ps in
  `signoff_20`). The shift SDC's two waivers (the temperature reading register
  and the request synchronizer's first stage) were in force in every whole
  run, and each keeps its written reason.
- The open reset net of `signoff_4`: nets that a pin-access retry takes the
  wires off are routed in a session of their own before the round runs
  again; no retry was needed in `signoff_8`.
- Routing layers: no signal on met5 and no shape in the met5 bands after
  every routing step, since the router takes a plain routing blockage as a
  cost only and a die-sized cover cell is used as the keep-out
  (`runs/trunks.rst`). Diodes are legalized with padding (0 padding faults).
- Clock-pin slew at tt: the tree stage gives no middle inverter more than
  eight leaves; a larger group's leaves are split into parts of at most
  six, each on a middle cell of its own (`runs/cts_tree.rst`); 119.4 ps
  worst in `signoff_20`. Until commit d8dcba2 the ECO split such middles
  on the routed wire when one of their leaves missed; that script is
  kept outside the build in `retired/eco_middle_split.tcl` and ran at
  commit 3b17ed7.
- Own checks on the final database: gating share and scan shift; the
  four-state simulation and the SRAM-pin flop check read the netlist that
  the scan check writes from `build/final/depth_cal.odb` in `make signoff`
  (in CI they read the RTL of `design.json` and `build/synth/depth_cal.v`,
  and each log names what it read). On a netlist the four-state run holds
  `scan_en`, `scan_mode` and `scan_in` low and does not check `scan_out`,
  which shows each chain's last register, an SRAM data register without
  reset. The clock tree check extracts the final database at each corner
  with the kit's own rules (max at ss_100C_1v60, nom at tt_025C_1v80, min at
  ff_n40C_1v95) and the kit's nominal via resistance; the figures of
  `signoff_13` and earlier rest on the platform's single pattern model.
- Shorts through an SRAM: before every signal route, a net with a guide
  over a macro's interior is routed again alone with met1 to met4 blocked
  there (the global router gives signals met5 while the clock layers reach
  it, so that route stops at met4), and a route that leaves a short
  against a macro stops the flow. Trunk guides keep met4 off every macro
  their box meets (`runs/signoff_14.rst`).
- Hand-off views and their checks (`make views`, `make check-views`), with
  an SDC for each mode and corner and timing models written without the
  SDC's driving cells; and the integration notes (`doc/integration.rst`).

Open:

- Trunks below met4: 105 of 400 clock trunk nets in `signoff_20` have
  wire on met1 to met3 more than 5 um from a pin (the best whole run, 101
  of 403 in `signoff_19`; 106 of 365 before the bank-control repair).
  The trunk pass left 82 and the signal route 88
  in `signoff_20`: where the windows of clock cells that stand close
  together at a tap let a trunk through, the trunk pass leaves seventy to
  eighty, and laying each group's cells out in a row at its tap sent the
  trunk pass into the router's guide-tile iterations, where one worker ran
  for over 20 minutes (trial `tap_chains`). The clean trunks are held while
  the signals are routed; the antenna rounds and the final stage's routes
  do not hold them and add the rest (`runs/trunks.rst`).
- Idle power 15.6% against 15% in `signoff_20` (5.369 of 34.434 mW,
  15.59%; 15.68% before the bank-control repair; `runs/idle_power.rst`):
  about 400 scattered ungated registers
  need 30 groups, 65 leaves and their balancing buffers, which toggle
  while the stream is stalled. The ungated groups' balancing buffers are
  clkbuf_1 chains, and the ECO takes such buffers off where the skew goal
  leaves room (seven in `signoff_20`). Not splitting their leaves gave
  15.7% at the clock-tree stage but 160 clock pins over 135 ps at tt;
  larger groups and buffer leaves gained nothing. Data-driven clock gates
  on a branch `data-gating`, which did not land and is not in this
  repository, read 12.7% at the clock-tree stage with 200 registers, and
  14.2% extracted at the route stage with 134 (build `dg15`); that build
  was stopped with two signal nets shorted through the coefficient SRAM,
  the crossing that the signal routes now route round the macro. No whole
  run has judged data-driven gates.
- Builds do not repeat exactly. Runs that read the same synthesis and
  placement files at twelve threads built the same netlist, floorplan and
  global placement, but the placement stage's `optimize_mirroring` left
  different HPWL (1,762,449.4 to 1,762,452.6 um in `signoff_16` to
  `signoff_19`, 1,762,442.0 um in `signoff_20`), and from there on the
  trunk pass, the route stage's tree and every figure after it differ. A
  figure near its limit can pass in one build and fail in the next.
- The cell count is 60% above the plan's estimate, below the locked ceiling.
  The area synthesis script with parallel-prefix adders is what closes the
  CORDIC at ss (`runs/synth_adders.rst`).
- Metal density is not checked (the command leaves it out by default).

Known weaknesses:

- The bench's reset-release check accepts a rise one edge sooner when
  `rst_n` rises in the same instant as a rising `clk` edge, where the
  synchronizer may or may not count that edge. No current run releases
  in such an instant, so that branch of the check has not run.
- The worst hold margin at ff is 51.5 ps in `signoff_20` (into the scan
  input of `u_phase_offset/total[0][141]`, both modes). The scan inputs
  enter through delay cells that the ECO puts in place of their port
  buffers, since the ECO's hold repair times only mode func.
- The global router gives signal nets met5 guides while the clock layers
  reach met5, and derates neither met5's capacity nor a blockage on it. Only
  the nets whose guides cross a macro's interior are routed again (five at
  the route stage, two after the ECO and none after the touch-ups in
  `signoff_18`). Other signal nets
  keep their met5 guides (about 200 at the route stage of earlier builds;
  not counted since), and the router keeps them off met5.
- The final check judges slew and load on the flow's own extraction with
  the kit's max rules, against the limits less a guard of 5%; how far
  sign-off's extraction reads from it was not measured. In `signoff_20`
  the check passed at its first round, so its repair rounds have not run
  in a whole build. It has not run on the database of `signoff_19`, on
  which sign-off failed and which is not on this machine; it failed on
  the ECO's database of `signoff_20` (`runs/own_checks.rst`).
- The ECO's clock balance reads the route's extraction only, and predicts
  a moved gate's group from the arrivals at the two nets without the new
  wire to the upper net. Its goals (3.4 ns late, 0.52 ns of skew) leave 0.1
  and 0.08 ns for the changes after it; in `signoff_16` the middle split
  and the touch-ups took more (3.498 to 3.564 ns); in `signoff_18` the
  prediction of 3.385 ns became 3.368 ns, in `signoff_19` 3.394 ns
  became 3.419 ns, with skew 0.575 ns against its 0.6 ns limit, and in
  `signoff_20` 3.396 ns became 3.410 ns. It finds a group's leaves on
  the nets of its middle cell and that cell's twins. A buffer that it adds
  to an ungated cluster toggles in idle. The
  moves on the routed wire were tried on two route databases, those of
  `signoff_17` and `signoff_18`, which moved the same three gates, and
  ran in `signoff_19` and `signoff_20`, which moved one and three.
- The rule that moves groups up the tree is judged on placement estimates
  with the met3 wire model, which read the groups of `signoff_16`'s route
  stage up to 0.19 ns early and 0.21 ns late against their max-rules
  extraction at ss, and was tried on two placements only.
- At half rate the core takes at most one more beat after `m_axis_tready`
  falls, so the bench's stalls timed 2 or 3 cycles before a start of
  subframe's handshake hold that pixel off until they end; the points that
  stall it in stage 1 start from 1 cycle before the handshake.
- The ECO and the slew touch-up share about ten lines (the search for a
  stronger cell of the same function), and inside the touch-up the slew
  pass and the load pass repeat the branch that sizes a cell up or buffers
  it (nine lines, found by `duplicates`; left as built for `signoff_20`); the pin lookup by the timer's names
  is one procedure for both since commit 264e2b5. The ECO's search for a
  net's driver (`balance_net_driver`) repeats the tree stage's `net_driver`
  in ten lines, since the ECO does not read the tree stage's script. The
  walk over a net's wire shapes is written three times in
  `flow/trunks.tcl` (the trunk rule, the met5 windows and the shapes of
  held trunks).
- Held trunks: while the signals are routed, a trunk's pins have no
  stored access points and its shapes are obstructions without a net.
  The antenna rounds, the ECO's route and the touch-ups' routes do not
  hold trunks. The hold ran on three route databases, the trial
  `trunk_hold`, `signoff_19` and `signoff_20`.
- The global-route stage places antenna diodes without legalizing them with
  padding; the route stage relies on its first antenna round to do it
  (three such faults after the signal pass of `route_4`, none after the
  round). A route stage whose signal pass left no antenna violation would
  keep them.
- Mutant 97 in the grid walkers survives: it leaves `run_next` wrong only
  where it is reloaded before use, so nothing observable changes. In the
  `--seed 2` draw, mutant 16 (the memory-side reset held low in scan mode)
  is caught by the scan-mode release step of run `reset_core`, and three
  survive. Mutant 4 removes the reset of `reading_valid` in `temp_if`, which
  then clears at the first `clk` edge of any core reset, while its reader
  `coef_interp` is held in reset well past that edge. Mutant 15 removes the
  reset of the request synchronizer's second stage in `temp_if`, which
  takes the first stage's 0 at the first edge of a reset; before that edge
  it can only reload `reading`, which is loaded again together with the
  `reading_valid` that lets it be used. Mutant 14 holds the test enable of
  one coefficient word's clock gate low, which shows only with `scan_en` or
  `scan_mode` high, where the word reloads undefined read data that no
  specified output uses. No test can catch these three. Control mutant 92
  of that draw is judged equivalent by reasoning, not proved. Spare reads above the grid
  (92 and 101 of the first draw) are caught by a read-range check in the
  512-word SRAM model.
- RTL simulations from a random start fail `temp_ack_reset` at 44 ns in 4 of
  40 seeds of `reset_transfer`; no sign-off run uses random starts on RTL.
- The idle-power check printed an annotation share of 868% in `signoff_1`:
  it read the summary of `report_activity_annotation`, whose unannotated
  count wrapped below zero, so its 99% gate judged nothing in that run. The
  script now counts pins itself (99.97% since `signoff_2`).
- The scan simulation uses a 1 ns clock-to-output on flops and no other
  delay, so it does not judge the lockup latch's timing (sign-off's shift
  mode does).
- Ten registers that synthesis removed as constants are listed under
  `[[retimed]]`, so what they feed rests on sign-off's random runs.
- The equivalence check leaves 51 of 17,504 compare points to 20,000 random
  cycles rather than a proof (the command's own note in `signoff_15` to
  `signoff_17`; 52 of 17,498 in `signoff_3` and `signoff_8`).
- The idle-power check extracts with the platform's single pattern model
  at tt, whose total wire capacitance on the route stage of `signoff_14`
  was 3.2% above that of the kit's nominal rules (411.3 against 398.5 pF).

There is no flat-timing script: the design is one flat level.

## Release 1.2

Release 1.2 is tagged `v1.2`. Its release run (`signoff run
signoff/depth_cal.toml --release` at commit 46b684e, `runs/release_1.2.rst`)
ended in `SIGNOFF PASS depth_cal: 30 passed` on the database of
`signoff_20`, built by the flow scripts of commits f698d5f and f9eca52,
which the release's scripts equal; its views are those that `make views`
wrote and `make check-views` passed in `signoff_20`. Its RTL includes the
bank-control repair. The command signs it off. Two targets of the
specification are not met by it, both in the own checks and in
`signoff/pending`: idle power (15.6% of full load against 15%) and the
clock-trunk layer rule (105 of 400 trunk nets).

## Release 1.1

Release 1.1 is commit b3d9455, tagged `v1.1`. **Its RTL predates the
bank-control repair of commit 46bcda3, so its netlist and GDS hold that
fault:** a temperature reading taken while the output stalls right after a
start of subframe replaces the coefficient set that the subframe took, and
the whole subframe is then corrected with the wrong coefficients. Its
release run
(`signoff run signoff/depth_cal.toml --release`, `runs/release_1.1.rst`)
ended in `SIGNOFF PASS depth_cal: 30 passed` on the database of
`signoff_8`, built by the flow scripts of commit 3b3a017, which the
release's scripts equal; its views are those that `make views` wrote and
`make check-views` passed in `signoff_8`. The command signs it off. Two
targets of the specification are not met by it, both in the own checks and
in `signoff/pending`: idle power (15.7% of full load against 15%) and the
clock-trunk layer rule (106 of 365 trunk nets). The build reused the route
stage of `route_4` by content; a later build of the same scripts from an
empty build folder (`signoff_9`) failed on 7 slew pins at ss.

## Release 1.0

Release 1.0 is commit aeee05b, tagged `v1.0`. It is **not signed off**: its
release run (`signoff run signoff/depth_cal.toml --release`,
`runs/release_1.0.rst`) ended in `SIGNOFF FAIL depth_cal (not signed off):
28 passed; failed: slack, electrical`. It ships the database of `signoff_3`
(DRC, LVS and antenna clean, clock-pin slew met), built by the flow scripts
of commit 3a76419, which the release's scripts equal; its views are those
that `make views` wrote and `make check-views` passed in `signoff_3`.
Open at release: the slew, capacitance and input-port buffer misses and one
shift-mode hold path (-28 ps) in sign-off, and idle power (15.8%) and the
trunk layer rule (106 nets) in the own checks. The flow scripts after
the release (commit 7a2328a on) differ in the final stage and built the
database of `signoff_4`, which is not released.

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
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at three corners (one session each), netlists with and without physical-only cells, SPEF per corner, SDC per mode and corner |
| `make check-views` | the abstract against the database, each Liberty against routed timing, each hand-off SDC alone against sign-off's worst slacks |
| `make synth floorplan place cts grt route final gds` | the flow, one saved database per stage under `build/` |
| `make final-picture` | the layout picture of the final database |
| `make bench` | sign-off's lock, design and bench checks only |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make check-clock-tree check-gating check-idle-power check-compliance` | own checks on the final database |
| `make check-floorplan check-early check-macro-pins check-scan check-xcheck` | floorplan, scan, macro-pin and four-state checks |
