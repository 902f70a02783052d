#!/bin/bash
# The ECO comparison passes the good summaries and fails every bad set.
cd "$(dirname "$0")/../.."
cases=tests/cases/eco_compare
status=0
if BUILD=$cases/good tclsh flow/eco_compare.tcl > /dev/null 2>&1; then
    echo "eco comparison: good summaries pass"
else
    echo "eco comparison: good summaries FAIL"
    status=1
fi
for folder in $cases/*/; do
    name=$(basename "$folder")
    [ "$name" = good ] && continue
    if BUILD=$folder tclsh flow/eco_compare.tcl > /dev/null 2>&1; then
        echo "eco comparison: $name passed, but must fail"
        status=1
    else
        echo "eco comparison: $name fails as it must"
    fi
done
exit $status
