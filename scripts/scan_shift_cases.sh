#!/bin/bash
# Scan shift check on broken chains

cd "$(dirname "$0")/.."
netlist=${NETLIST:-build/llr_channel/final.v}
chains=${CHAINS:-build/llr_channel/reports/scan_chains.txt}
out=${OUT:-build/sim_checks/scan_shift_cases}
started=$SECONDS
missed=0
mkdir -p "$out"

# Run each broken netlist and expect the named failure
for case in "cut:broken, no delay matches" "bypass:flops found"; do
  mode=${case%%:*}
  expect=${case#*:}
  echo "scan_shift_cases: $mode"
  python3 tests/cases/scan_shift/break_chain.py --netlist "$netlist" --chains "$chains" --mode "$mode" \
    --out "$out/$mode.v" || { echo "scan_shift_cases: $mode could not be made"; missed=$((missed + 1)); continue; }
  python3 scripts/scan_shift.py --block llr_channel --netlist "$out/$mode.v" --chains "$chains" \
    --out "$out/$mode" > "$out/$mode.log" 2>&1
  status=$?
  verdict=$(grep -E "^(pass|FAIL) scan_shift" "$out/$mode.log" | tail -1)
  echo "scan_shift_cases: $mode gave: $verdict"
  if [ $status -eq 0 ] || [[ "$verdict" != FAIL*"$expect"* ]]; then
    echo "scan_shift_cases: $mode was not rejected as expected ($expect)"
    missed=$((missed + 1))
  fi
done

if [ $missed -gt 0 ]; then
  echo "FAIL scan_shift_cases: $missed of 2 broken chains not rejected ($((SECONDS - started)) s)"
  exit 1
fi
echo "pass scan_shift_cases: 2 of 2 broken chains rejected ($((SECONDS - started)) s)"
