#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/riverain_dfe}
procedures=dft/riverain_dfe.spf
top=rtl/riverain_dfe.sv
report=$build/scan_chains.txt
out=build/scan_procedures
rm -rf "$out"
mkdir -p "$out"

for file in "$procedures" "$top" "$report"; do
  if [ ! -s "$file" ]; then
    echo "FAIL scan procedures: no $file"
    exit 1
  fi
done
if ! command -v python3 > /dev/null; then
  echo "FAIL scan procedures: no python3"
  exit 1
fi

check() {
  timeout 60 python3 tests/scan/procedures.py "$1" "$top" --chains "$report"
}

# SHIPPED FILE
status=0
check "$procedures" > "$out/good.log" 2>&1
good=$?
cat "$out/good.log"
if [ $good -ne 0 ] || ! grep -q '^PASS scan procedures' "$out/good.log"; then
  echo "FAIL scan procedures: $procedures does not pass"
  status=1
fi

# BAD FILES
# Each case is a sed script on the shipped file, so the cases follow it as
# it changes. A script that no longer changes anything is a failure.
cases=0
for script in tests/scan/procedures_bad/*.sed; do
  name=$(basename "$script" .sed)
  expect=$(sed -n 's/^# expect: //p' "$script")
  bad=$out/$name.spf
  cases=$((cases + 1))
  if [ -z "$expect" ]; then
    echo "FAIL scan procedures: $script has no expect line"
    status=1
    continue
  fi
  if ! sed -f "$script" "$procedures" > "$bad" 2> "$out/$name.sed.log" || cmp -s "$bad" "$procedures"; then
    echo "FAIL scan procedures: $script does not change $procedures"
    status=1
    continue
  fi
  check "$bad" > "$out/$name.log" 2>&1
  result=$?
  if [ $result -eq 0 ]; then
    echo "FAIL scan procedures: $name passes"
    status=1
  elif grep -q Traceback "$out/$name.log"; then
    tail -3 "$out/$name.log"
    echo "FAIL scan procedures: $name crashes the check"
    status=1
  elif ! grep -qE "^FAIL scan procedures: $expect" "$out/$name.log"; then
    cat "$out/$name.log"
    echo "FAIL scan procedures: $name fails, but not with '$expect'"
    status=1
  else
    echo "PASS scan procedures: $name fails, $(grep -c '^FAIL' "$out/$name.log") FAIL lines, first: $(grep -m1 -E "^FAIL scan procedures: $expect" "$out/$name.log" | cut -d: -f2- | cut -c2-)"
  fi
done

if [ $cases -eq 0 ]; then
  echo "FAIL scan procedures: no bad cases in tests/scan/procedures_bad"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "PASS scan procedures: $procedures passes and all $cases bad cases fail as expected"
fi
exit $status
