#!/bin/bash
# Reset check on designs with unknown outputs

cd "$(dirname "$0")/.."
out=${OUT:-build/sim_checks/reset_x_cases}
started=$SECONDS
missed=0
count=0
mkdir -p "$out"

# Run each stand-in and expect the outputs named in its expect line
for design in tests/cases/reset_x/*.sv; do
  name=$(basename "$design" .sv)
  block=${name%%_unreset*}
  expect=$(sed -n 's|^// expect: ||p' "$design")
  count=$((count + 1))
  echo "reset_x_cases: $name"
  python3 scripts/reset_x.py --block "$block" --sources "$design" --out "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  verdict=$(grep -E "^(pass|FAIL) reset_x" "$out/$name.log" | tail -1)
  echo "reset_x_cases: $name gave: $verdict"
  if [ $status -eq 0 ] || [ -z "$expect" ] || [[ "$verdict" != FAIL*"$expect"* ]]; then
    echo "reset_x_cases: $name was not rejected as expected (${expect:-no expect line})"
    missed=$((missed + 1))
  fi
done

if [ $count -eq 0 ] || [ $missed -gt 0 ]; then
  echo "FAIL reset_x_cases: $missed of $count designs not rejected ($((SECONDS - started)) s)"
  exit 1
fi
echo "pass reset_x_cases: $count of $count designs rejected ($((SECONDS - started)) s)"
