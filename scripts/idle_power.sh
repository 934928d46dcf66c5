#!/usr/bin/env bash
set -u

database=${IDLE_POWER_DB:-build/final/depth_cal.odb}
spef=${IDLE_POWER_SPEF:-}
work=${IDLE_POWER_WORK:-build/checks/idle_power}
openroad=${OPENROAD:-openroad}
verilator=${VERILATOR:-verilator}
period_ns=12.5
limit_pct=15
min_annotated_pct=99
kit_verilog=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "idle power: FAIL, $*"
  exit 1
}

[ -f "$database" ] || fail "no database at $database"
rm -rf "$work"
mkdir -p "$work"

# NETLIST
IDLE_POWER_DB=$database IDLE_POWER_STEP=netlist IDLE_POWER_NETLIST=$work/netlist.v \
  $openroad -no_init -exit scripts/idle_power.tcl > "$work/netlist.log" 2>&1 \
  || fail "could not write the netlist, see $work/netlist.log"

# SEQUENTIAL CELLS
# Verilator turns the kit's flop primitives into clocked processes with
# blocking writes and drops their unit delay, so a pin flop can take its new
# value before the SRAM model samples it on the same edge. The simulated copy
# of the netlist uses the harness's flop and latch models instead, which
# update like RTL flops. A sequential cell without such a model stops the check.
modelled='dfxtp|dfrtp|dfstp|sdfxtp|sdfrtp|sdfstp|dlxtn'
unmodelled=$(grep -oE '^\s*sky130_fd_sc_hd__(s?e?df|dl[rx])[a-z]*_[0-9]+ ' "$work/netlist.v" \
  | sed -E 's/^\s*sky130_fd_sc_hd__//; s/_[0-9]+ $//' | sort -u | grep -vxE "$modelled" | tr '\n' ' ')
[ -z "$unmodelled" ] || fail "no simulation model for the sequential cells $unmodelled"
sed -E "s/^(\s*)sky130_fd_sc_hd__($modelled)_[0-9]+ /\1harness_\2 /" "$work/netlist.v" > "$work/simulated.v"

# GATE-LEVEL SIMULATION
jobs=${IDLE_POWER_JOBS:-4}
$verilator --binary --timing --trace-saif --timescale 1ns/1ps -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module power_harness --Mdir "$work/obj" -o sim \
  "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" tb/models/*.v \
  "$work/simulated.v" tb/depth_cal_tb.sv scripts/power_harness.sv > "$work/build.log" 2>&1 \
  || fail "the gate-level simulation did not build, see $work/build.log"

"$work/obj/sim" +test=workload +period_ns=$period_ns > "$work/workload.log" 2>&1 \
  || fail "the workload run crashed, see $work/workload.log"
bench=pass
grep -q '^BENCH PASS$' "$work/workload.log" && ! grep -q '^BENCH FAIL$' "$work/workload.log" || bench=fail

figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$work/workload.log" | tail -1
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[ -n "$load_start" ] && [ -n "$load_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
  || fail "the workload run did not print all four window figures, see $work/workload.log"
[ "$load_start" -lt "$load_end" ] && [ "$idle_start" -lt "$idle_end" ] \
  || fail "empty window: load $load_start to $load_end ns, idle $idle_start to $idle_end ns"

# ACTIVITY WINDOWS
pids=()
for stop in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
  "$work/obj/sim" +test=workload +period_ns=$period_ns +saif="$work/to_$stop.saif" +stop_ns=$stop \
    > "$work/to_$stop.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || fail "an activity run crashed, see $work/to_*.log"
done
python3 scripts/saif_window.py "$work/to_$load_start.saif" "$work/to_$load_end.saif" "$work/load.saif" \
  --scope power_harness/bench/dut --pins "$work/load.pins" || fail "no activity for the full-load window"
python3 scripts/saif_window.py "$work/to_$idle_start.saif" "$work/to_$idle_end.saif" "$work/idle.saif" \
  --scope power_harness/bench/dut --pins "$work/idle.pins" || fail "no activity for the idle window"

# POWER AT THE TYPICAL CORNER
for window in load idle; do
  IDLE_POWER_DB=$database IDLE_POWER_STEP=power IDLE_POWER_SPEF=$spef IDLE_POWER_SAIF=$work/$window.saif IDLE_POWER_PINS=$work/$window.pins \
    IDLE_POWER_SCRATCH=$work/$window.spef IDLE_POWER_REPORT=$work/$window.rpt \
    $openroad -no_init -exit scripts/idle_power.tcl > "$work/power_$window.log" 2>&1 &
done
wait
for window in load idle; do
  line=$(grep '^POWER ' "$work/power_$window.log") || fail "no power for the $window window, see $work/power_$window.log"
  read -r _ _ standard _ macro _ total _ annotated _ unannotated _ parasitics <<< "$line"
  coverage=$(awk -v a="$annotated" -v u="$unannotated" 'BEGIN { printf "%.2f", 100 * a / (a + u) }')
  awk -v c="$coverage" -v m="$min_annotated_pct" 'BEGIN { exit !(c >= m) }' \
    || fail "only $coverage% of the pins have activity in the $window window"
  if [ "$window" = load ]; then
    load_mw=$standard
    bounds="$load_start to $load_end ns"
  else
    idle_mw=$standard
    bounds="$idle_start to $idle_end ns"
  fi
  printf '%-5s %-22s standard cells %8.3f mW, macros %8.3f mW, total %8.3f mW, activity on %s%% of pins\n' \
    "$window" "$bounds" "$standard" "$macro" "$total" "$coverage"
done
echo "typical corner tt_025C_1v80, parasitics: $parasitics"

# SUMMARY
share=$(awk -v i="$idle_mw" -v l="$load_mw" 'BEGIN { if (l <= 0) exit 1; printf "%.1f", 100 * i / l }') \
  || fail "no full-load power"
verdict=PASS
awk -v s="$share" -v m="$limit_pct" 'BEGIN { exit !(s <= m) }' || verdict=FAIL
reason=""
if [ "$bench" != pass ]; then
  verdict=FAIL
  reason=", the workload fails its checks on this netlist"
fi
echo "idle power: $verdict, idle $idle_mw mW is $share% of full load $load_mw mW (at most $limit_pct%)$reason"
[ "$verdict" = PASS ]
