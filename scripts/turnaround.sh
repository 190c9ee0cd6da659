#!/bin/bash
# Replay turnaround figure

set -o pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/sim_checks/turnaround}
limit=${LIMIT:-11}
test=${TEST:-crc_errors}
seed=${SEED:-1}
threads=${THREADS:-3}
started=$SECONDS

fail() {
  echo "FAIL turnaround: $* ($((SECONDS - started)) s)"
  exit 1
}

# Generate the kit cells that the RTL places
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "design.json unreadable"
python3 scripts/scan_shift_cells.py $(printf -- '--netlist %s ' $rtl) --out "$out/kit_cells.v" || fail "no kit cell models"

# Build the bench with the monitor bound into every tx_framer
if [ -z "$REUSE" ] || [ ! -x "$out/obj/bench" ]; then
  echo "turnaround: building the bench in $out/obj"
  rm -rf "$out/obj"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module llr_tb \
    -j "$threads" --Mdir "$out/obj" -o bench -CFLAGS -O1 "$out/kit_cells.v" \
    models/fakeram_256x128.v models/fakeregfile_32x46.v models/fakeregfile_128x64.v \
    $rtl tb/llr_tb_pkg.sv tb/llr_ref_model.sv tb/link_partner.sv tb/scheduler_agent.sv tb/ring_agent.sv \
    tb/llr_tb.sv scripts/turnaround_monitor.sv > "$out/build.log" 2>&1 \
    || { grep -m5 "%Error" "$out/build.log"; fail "bench build failed, see $out/build.log"; }
  echo "turnaround: built in $((SECONDS - started)) s"
fi

# Run the test at the core clock period. The error limit lets the run go on
# past the turnaround assertion, so that every replay is timed.
echo "turnaround: running +test=$test +seed=$seed"
log="$out/run.$test.log"
timeout 1200 "$out/obj/bench" +test="$test" +seed="$seed" +period_ns=0.8889 +verilator+error+limit+100000 > "$log" 2>&1
status=$?
grep "^turnaround:" "$log"
grep -q "BENCH PASS" "$log" || fail "bench $test did not pass (exit $status), see $log"

# Take the largest count from the NAK over the eight channels
monitors=$(grep -c "^turnaround: .*u_turnaround_monitor" "$log")
[ "$monitors" -eq 8 ] || fail "$monitors monitors reported, 8 expected"
replays=$(awk '/^turnaround: .*u_turnaround_monitor/ {sum += $8} END {print sum + 0}' "$log")
cycles=$(awk '/^turnaround: .*u_turnaround_monitor/ {if ($3 > most) most = $3} END {print most + 0}' "$log")
late=$(awk '/^turnaround: .*u_turnaround_monitor/ {sum += $14} END {print sum + 0}' "$log")
idle=$(awk '/^turnaround: .*u_turnaround_monitor/ {if ($17 > most) most = $17} END {print most + 0}' "$log")
fired=$(grep -c "Assertion failed.*replay turnaround" "$log")
echo "FIGURE turnaround_cycles $cycles"
echo "turnaround: $idle cycles at most from NAKs that found the replay logic idle, $late replays over 11, $fired assertion failures"
[ "$replays" -gt 0 ] || fail "no replay measured"
[ "$cycles" -le "$limit" ] || fail "$cycles core cycles over $replays NAK replays, limit $limit"
[ "$fired" -eq 0 ] || fail "$fired turnaround assertions failed, see $log"
echo "pass turnaround: $cycles core cycles at most over $replays NAK replays, limit $limit ($((SECONDS - started)) s)"
