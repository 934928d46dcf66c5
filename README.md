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

The picture is the routed design of run `signoff_19` (commit d8dcba2).

**The sign-off command fails on one capacitance item in the latest run;
two own targets are missed.** Run `signoff_19` (commit d8dcba2) built
every stage from synthesis to GDS in a new checkout with an empty build
folder, with no change during the run, and ended in `SIGNOFF FAIL
depth_cal (not signed off): 28 passed; failed: electrical`: one output of
the coefficient SRAM, `dout0[24]`, drives 28.02 fF at ss against the
view's 27.56 fF (`runs/signoff_19.rst`). DRC, LVS, antenna, timing in both
modes at every corner, slew, clocks and IR are clean. The project's own
checks pass on the same database for scan, the four-state simulation and
the SRAM-pin flops (both on the final netlist), the gated share and the
clock tree's skew and insertion at every corner (0.575 / 3.419 ns at ss
with the kit's max rules, against 0.6 / 3.5 ns), and miss on two targets:
idle power (15.8% of full load against 15%) and the clock-trunk layer
rule (101 of 403 trunk nets with met1 to met3 wire beyond pin access,
against 129 of 384 in `signoff_18` and 106 of 365 before the bank-control
repair). The run's hand-off views pass their own check (`make
check-views`). The last run
that the command passed is `signoff_18` (commit 3b17ed7, SIGNOFF PASS, 29
passed; `runs/signoff_18.rst`), with the ECO's middle split and the
trunks unheld. So the specification's targets are not all met, and the
design is not signed off as a whole. Release 1.1 is the earlier passing
run `signoff_8`.

Builds from the same files at the same thread count do not repeat exactly:
`signoff_16` to `signoff_19` differ from the placement stage's mirroring
on (below).

## Targets and results

Figures come from run `signoff_19` (commit d8dcba2) unless the row says
otherwise. The SRAMs have only a typical timing view, so paths through
them and the power and IR figures are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60 | 12.5 ns | worst setup slack +0.580 ns (both modes, three corners, extracted, 5% OCV) | `signoff_19` | met |
| hold | 0 ns | +0.0578 ns at ff in both modes (into `u_phase_grid/u_ram_f0/u_pins/u_capture0/rdata[8]`, SCD); +0.362 ns at ss | `signoff_19` | met |
| throughput | 1 pixel per clock | 1000 pixels per kcycle | `signoff_19` goals | met |
| latency | at most 28 cycles | 22 | `signoff_19` goals | met |
| cell count | about 37,000 (ceiling 74,000) | 50,813 synthesized | `signoff_19` | above the estimate, below the ceiling |
| utilization | 45% at global placement | 45.1% at placement, 47% routed | `signoff_19` | met |
| outline | 3:2 rectangle, at most 5,240,000 um2 | 2800.2 x 1866.8 um, 5,227,413 um2 | `signoff_19` | met |
| clock tree skew, insertion | 0.6 ns, 3.5 ns at every corner | 0.575 / 3.419 ns at ss (max rules), 0.328 / 1.934 at tt (nom), 0.228 / 1.315 at ff (min) | `make check-clock-tree` in `signoff_19` | met |
| clock pin slew at tt (sign-off) | 150 ps | 121.0 ps; the command's clocks check passed, 16 of 16 items | `signoff_19` | met |
| slew, capacitance, port buffers | Liberty, SDC | slew 0 pins over (worst 0.636 ns at ss), no unbuffered port; capacitance 1 pin over at ss, `u_coef_interp/u_ram/u_macro/dout0[24]` 28.02 fF against 27.56 fF (electrical 17 of 19 items) | `signoff_19` | missed (one SRAM output); met in `signoff_18` |
| antenna | clean | 0 nets | `signoff_19` | met |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.28% (4.99 mV) on VDD, 0.27% on VSS | `signoff_19` | met |
| idle power | 15% of full load | 15.8% (5.458 of 34.519 mW standard-cell power; 15.7% in `signoff_18`) | `make check-idle-power` in `signoff_19` | missed |
| flops behind clock gates | 90% | 92.6% (4,884 of 5,275 `clk` flops) | `make check-gating` in `signoff_19` | met |
| manufacturability rules | zero violations | trunks 101 of 403 nets below met4 beyond pin access (129 of 384 in `signoff_18`), padding 0, bands 0, signals on met5 0 (`runs/compliance.rpt`) | `make check-compliance` in `signoff_19` | missed (trunks) |
| DRC, LVS | clean | clean (DRC 17 min, LVS 9 min) | `signoff_19` | met |
| scan | eight chains | 8 chains, all shifting on the netlist of the final database | `make check-scan` in `signoff_19` | met |
| coverage | 90% lines and branches | passed; two branches of `grid_walker.sv` not reached (lines 380 and 386) | `signoff_19`; a CI step | met |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 19 of 20 caught, one more proved equivalent in each; survivor 97 | `signoff_19`; a CI step | met |

Every miss stands in `signoff/pending` with its figure. `runs/signoff_1.rst`
to `runs/signoff_19.rst` hold the tool's lines and the causes;
`runs/runs.csv` lists every decisive run.

## Status

The RTL was frozen at commit e39ace7 and changed once since, at commit
46bcda3, in the coefficient bank control (below), on a failing bench run. A
later RTL change needs a reason from a report, a review or a failing test.

CI (`.ci/run` on a fresh clone of commit a92b75c with an empty HOME;
the commits after it change only this file and the run records) printed
`ci: 6 passed, 0 failed` in about 15 minutes (14:58 to 15:13), with
sign-off's coverage and mutants checks among its steps. Commit a92b75c
changed only the bench since d8dcba2, the commit of `signoff_19`.

Closed:

- The specification, interface and design review in `doc/`, with every review
  finding fixed in the design and named to the testbench run that shows it.
- The RTL at full size. The bench passes all twelve runs on the RTL and, in
  sign-off's gatesim, on the synthesized and the routed netlist from three
  random starts and from all ones. Coverage and mutants pass in CI.
  Since commit a92b75c the bench also times every release of `rst_n` to
  the rise of `s_axis_tready`, at the 11th rising `clk` edge (the 9th in
  scan mode; specification, Resets), in every run. Decoders that report
  ready with one resident word of the two move that rise to the 9th edge
  and fail all twelve runs; on the RTL as committed all twelve pass
  (`runs/own_checks.rst`). Sign-off's gatesim passed, 24 of 24 items, with
  the check in, on the synthesized netlist only (`signoff run --only
  gatesim -D stage=synth`, which takes that netlist for the final one as
  well). The routed netlist has not been simulated with it yet:
  `signoff_19` ran the bench of commit d8dcba2.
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
  (`runs/trunks.rst`), antenna rounds, fill, an ECO stage on extracted parasitics that first balances
  the clock tree on the routed wire, a route of nets left with a fault on
  the ECO's own guides, three slew touch-ups on a new extraction, a buffer
  beside each macro input still over the antenna ratio, and the GDS. In
  `signoff_16` to `signoff_19` the route of faulty nets, the route of
  nets left open and the antenna buffer found nothing to do; they stay in the flow as guards
  for the faults that earlier builds from the same scripts showed, and no
  script or patch of an ECO or metal change serves one layout only.
- Clock tree skew and insertion at every corner, extracted with each
  corner's own rules: 0.575 / 3.419 ns at ss, 0.328 / 1.934 ns at tt and
  0.228 / 1.315 ns at ff in `signoff_19` (0.521 / 3.368 ns at ss in
  `signoff_18`), against 0.6 / 3.5 ns. With every
  gate at its tap, the tree stage moves the groups that end latest two
  inverters up one at a time and keeps the moves up to the lowest latest
  arrival read after each (10 groups, 3.554 ns and 100 balancing buffers
  in `signoff_19`; 9, 3.525 ns and 95 in `signoff_16` to `signoff_18`;
  `runs/cts_tree.rst`). On the route's
  extraction at ss the ECO then moves each gate without balancing buffers
  that ends after 3.4 ns two inverters up as well (one in `signoff_19`,
  0.397 ns sooner; three in `signoff_18`), removes buffers from groups
  that still end after that goal, takes buffers off ungated groups whose
  start stays within 0.52 ns of the predicted latest arrival, and adds
  buffers to groups that start before it (1, 1 and 0 in `signoff_19`; 4,
  4 and 0 in `signoff_18`). Without the
  ECO's moves, `signoff_17` read 0.598 / 3.575 ns at ss and `signoff_16`
  0.622 / 3.564 ns.
- Sign-off: `signoff_8`, `signoff_12`, `signoff_15`, `signoff_16`,
  `signoff_17` and `signoff_18` (the last three from a new checkout)
  passed all 29 checks that apply; `signoff_19`, from a new checkout of
  commit d8dcba2, passed 28 and failed electrical (below)
  (lock, design,
  size, structure, bench, equiv, crossings, placement, antenna, coverage,
  grid, gatesim, parasitics, electrical, corners, slack, macros, power,
  clocks, constrained, sdc, exceptions, routing, mutants, ir, rtl, lvs, drc
  and goals).
- Slew and port buffers: the ECO's repair judged the nets it
  changed on no estimate at all (EST-0027), so a pass on the extracted nets
  now sizes up or buffers every driver over 0.6375 ns, and the ECO's nets
  are routed on a plain global route; two touch-ups on a new extraction
  after the ECO's route take the rest (`runs/eco_5.rst`,
  `runs/signoff_5.rst` to `runs/signoff_8.rst`). 269 pins over at ss in
  `signoff_3`, 51 in `signoff_4`, 263, 62 and 2 on the way, 0 in
  `signoff_8`, 7 and 3 again from an empty build, 0 in `signoff_12`
  once the touch-up found flop outputs by name, 12 on one net in
  `signoff_14` and 0 in `signoff_15` to `signoff_19` once a buffer of the
  largest size got its far loads split off. Capacitance was clean from
  `signoff_8` to `signoff_18` and is open again (below).
- Hold in shift mode: the -28 ps path of `signoff_3` started at the
  unbuffered port `scan_in[4]`; with its input buffer it reads +3.7 ps in
  `signoff_8` and +5.4 ps in `signoff_12`, and with a delay cell in place
  of that buffer the worst hold path at ff is elsewhere (+57.8 ps in
  `signoff_19`, +74.2 ps in `signoff_18`, +23.1 ps in `signoff_17`). The shift SDC's two waivers (the temperature reading register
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
  six, each on a middle cell of its own (`runs/cts_tree.rst`); 121.0 ps
  worst in `signoff_19`. Until commit d8dcba2 the ECO split such middles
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

- Trunks below met4: 101 of 403 clock trunk nets in `signoff_19` have
  wire on met1 to met3 more than 5 um from a pin (129 of 384 in
  `signoff_18`, 134 of 400 in `signoff_17`, 123 of 394 in `signoff_16`;
  106 of 365 in `signoff_13`, the best before the bank-control repair;
  155 of 481 in `signoff_15`). In `signoff_19` the trunk pass left 76,
  the signal route 87, the route stage's database 94 and the final
  database 101. The tree stage now splits large middles, so the ECO's
  twins (11 of the 16 nets that the final stage of `signoff_18` added) are
  gone, and the clean trunks are held while the signals are routed, which
  held the signal route's additions to 11 (34 in `signoff_18`). The trunk
  pass still leaves seventy to eighty, where the windows of clock cells
  that stand close together at a tap let a trunk through; laying each
  group's cells out in a row at its tap sent the trunk pass into the
  router's guide-tile iterations, where one worker ran for over 20
  minutes (trial `tap_chains`). The antenna rounds and the final stage's
  routes are not held and add the rest (`runs/trunks.rst`).
- Capacitance: `dout0[24]` of the coefficient SRAM drives 28.02 fF at ss
  in `signoff_19` against the view's 27.56 fF, so the command's
  electrical check fails on two items (func and shift). The ECO buffers
  SRAM outputs over the limit less its 15% margin on the route's
  extraction only (three in `signoff_19`), and the touch-ups after it
  check driver slew but not SRAM outputs, so a later route that lengthens
  such a net is seen only by sign-off. Which route lengthened it was not
  traced.
- Idle power 15.8% against 15% in `signoff_19` (5.458 of 34.519 mW,
  15.81%; 15.70% in `signoff_18`, 15.68% in `signoff_8`, the best; 15.8%
  in `signoff_16` and `signoff_17`, 15.9% in `signoff_15`;
  `runs/idle_power.rst`): about 400 scattered ungated registers need 30
  groups, 65 leaves and their balancing buffers, which toggle while the
  stream is stalled. The ECO's clock balance added buffers to nine
  ungated clusters in `signoff_17`; in `signoff_18` it took one off each
  of four SRAM pins' groups and in `signoff_19` one off one group. What
  raised idle power from `signoff_18` to `signoff_19` is read in
  `runs/signoff_19.rst`. Not splitting
  their leaves gave 15.7% at the clock-tree stage but 160 clock pins over
  135 ps at tt; larger groups and buffer leaves gained nothing.
  Data-driven clock gates on a branch `data-gating`, which did not land and
  is not in this repository, read 12.7% at the clock-tree stage with 200
  registers, and 14.2% extracted at the route stage with 134 (build
  `dg15`); that build was stopped with two signal nets shorted through the
  coefficient SRAM, the crossing that the signal routes now route round the
  macro. No whole run has judged data-driven gates.
- Builds do not repeat exactly. `signoff_16`, `signoff_17` and
  `signoff_18` read the same synthesis and placement files at twelve
  threads and built the same netlist, floorplan and global placement, but
  the placement stage's `optimize_mirroring` left 1,762,450.3, 1,762,449.4
  and 1,762,451.7 um of HPWL, and from there on the trunk pass (71, 80 and
  80 trunks below met4), the route stage's tree at ss (latest arrival
  3.590, 3.659 and 3.643 ns) and every figure after it differ. A figure
  near its limit can pass in one build and fail in the next. `signoff_19`
  read the same synthesis and placement files with a new tree stage; its
  mirroring left 1,762,452.6 um, and its tree stage read the same
  arrivals as the trial `trunk_hold` on `signoff_18`'s placement, but its
  trunk pass left 76 trunks below met4 where the trial's left 70.
- The cell count is 60% above the plan's estimate, below the locked ceiling.
  The area synthesis script with parallel-prefix adders is what closes the
  CORDIC at ss (`runs/synth_adders.rst`).
- Metal density is not checked (the command leaves it out by default).

Known weaknesses:

- The bench's reset-release check accepts a rise one edge sooner when
  `rst_n` rises in the same instant as a rising `clk` edge, where the
  synchronizer may or may not count that edge. No current run releases
  in such an instant, so that branch of the check has not run.
- The worst hold margin at ff is 57.8 ps in `signoff_19` (into the scan
  input of `u_phase_grid/u_ram_f0/u_pins/u_capture0/rdata[8]`, both
  modes; 74.2 ps in `signoff_18`, 23.1 ps in `signoff_17`). The scan inputs, whose path to
  their chains' first registers read 0.95 to 5.4 ps in shift mode in
  `signoff_8` to `signoff_13`, now enter through delay cells that the ECO
  puts in place of their port buffers, since the ECO's hold repair times
  only mode func.
- The global router gives signal nets met5 guides while the clock layers
  reach met5, and derates neither met5's capacity nor a blockage on it. Only
  the nets whose guides cross a macro's interior are routed again (five at
  the route stage, two after the ECO and none after the touch-ups in
  `signoff_18`). Other signal nets
  keep their met5 guides (about 200 at the route stage of earlier builds;
  not counted since), and the router keeps them off met5.
- The final stage reads slew on its own extraction three times (after the
  ECO's route and after each touch-up's antenna rounds), but not after the
  rounds of the third touch-up, and a cell that a touch-up changes in its
  later passes is judged on the old wire. `signoff_14` failed on such a
  buffer (a buf_8 at 0.888 ns on a scan-enable branch); a buffer of the
  largest size now gets its far loads split off instead, but a net that
  the third touch-up's route or rounds lengthen past 0.75 ns at ss is still
  seen only by sign-off.
- The ECO's clock balance reads the route's extraction only, and predicts
  a moved gate's group from the arrivals at the two nets without the new
  wire to the upper net. Its goals (3.4 ns late, 0.52 ns of skew) leave 0.1
  and 0.08 ns for the changes after it; in `signoff_16` the middle split
  and the touch-ups took more (3.498 to 3.564 ns); in `signoff_18` the
  prediction of 3.385 ns became 3.368 ns, and in `signoff_19` 3.394 ns
  became 3.419 ns, with skew 0.575 ns against its 0.6 ns limit. It finds a group's leaves on
  the nets of its middle cell and that cell's twins. A buffer that it adds
  to an ungated cluster toggles in idle. The
  moves on the routed wire were tried on two route databases, those of
  `signoff_17` and `signoff_18`, which moved the same three gates, and
  ran in `signoff_19`, which moved one of them.
- The rule that moves groups up the tree is judged on placement estimates
  with the met3 wire model, which read the groups of `signoff_16`'s route
  stage up to 0.19 ns early and 0.21 ns late against their max-rules
  extraction at ss, and was tried on two placements only.
- At half rate the core takes at most one more beat after `m_axis_tready`
  falls, so the bench's stalls timed 2 or 3 cycles before a start of
  subframe's handshake hold that pixel off until they end; the points that
  stall it in stage 1 start from 1 cycle before the handshake.
- The ECO and the slew touch-up share about ten lines (the search for a
  stronger cell of the same function); the pin lookup by the timer's names
  is one procedure for both since commit 264e2b5. The ECO's search for a
  net's driver (`balance_net_driver`) repeats the tree stage's `net_driver`
  in ten lines, since the ECO does not read the tree stage's script. The
  walk over a net's wire shapes is written three times in
  `flow/trunks.tcl` (the trunk rule, the met5 windows and the shapes of
  held trunks).
- Held trunks: while the signals are routed, a trunk's pins have no
  stored access points and its shapes are obstructions without a net.
  The antenna rounds, the ECO's route and the touch-ups' routes do not
  hold trunks. The hold was tried on two route databases, the trial
  `trunk_hold` and `signoff_19`.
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
