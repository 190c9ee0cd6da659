#!/bin/bash
# Turnaround check on runs that must fail

cd "$(dirname "$0")/.."
out=${OUT:-build/sim_checks/turnaround}
started=$SECONDS
missed=0
count=0

# Run each case's settings against the built bench and expect its failure
for case in tests/cases/turnaround/*.env; do
  name=$(basename "$case" .env)
  expect=$(sed -n 's|^# expect: ||p' "$case")
  settings=$(grep -v '^#' "$case" | xargs)
  count=$((count + 1))
  echo "turnaround_cases: $name ($settings)"
  env $settings OUT="$out" REUSE=1 scripts/turnaround.sh > "$out/case.$name.log" 2>&1
  status=$?
  verdict=$(grep -E "^(pass|FAIL) turnaround" "$out/case.$name.log" | tail -1)
  echo "turnaround_cases: $name gave: $verdict"
  if [ $status -eq 0 ] || [ -z "$expect" ] || [[ "$verdict" != FAIL*"$expect"* ]]; then
    echo "turnaround_cases: $name was not rejected as expected (${expect:-no expect line})"
    missed=$((missed + 1))
  fi
done

if [ $count -eq 0 ] || [ $missed -gt 0 ]; then
  echo "FAIL turnaround_cases: $missed of $count runs not rejected ($((SECONDS - started)) s)"
  exit 1
fi
echo "pass turnaround_cases: $count of $count runs rejected ($((SECONDS - started)) s)"
