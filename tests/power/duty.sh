#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${POWER_BUILD:-build/power}
release=${RELEASE_COMMIT:-84315ff}
mkdir -p $out/models $out/released

fail() {
  echo "FAIL duty: $*"
  exit 1
}

for tool in verilator python3 git; do
  command -v $tool > /dev/null || fail "no $tool"
done

# SRAM MODELS
for model in $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*.v; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $model > $out/models/$(basename $model)
done
ls $out/models/sky130_sram_*.v > /dev/null 2>&1 || fail "no SRAM models under $PDK_ROOT"

# SOURCES
# The released run takes the wrappers from the release commit, and its top
# too, since the tree's top connects a scan_en pin that the released
# wrappers do not have.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "no file list in design.json"
released_rtl=""
for file in $rtl; do
  case $file in
    rtl/dfe_sram_512x32.sv | rtl/dfe_sram_256x32.sv | rtl/dfe_sram_1024x8.sv | rtl/riverain_dfe.sv)
      git show $release:$file > $out/released/$(basename $file) || fail "no $file in $release"
      released_rtl="$released_rtl $out/released/$(basename $file)"
      ;;
    *)
      released_rtl="$released_rtl $file"
      ;;
  esac
done

verilate() {
  local dir=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module riverain_dfe_tb -Mdir $dir "$@" \
    tests/models/sky130_fd_sc_hd__sdlclkp_4.v $out/models/*.v tb/riverain_dfe_tb.sv tests/power/port_duty.sv \
    > $dir.log 2>&1
}

# BUILDS
began=$(date +%s)
verilate $out/tree_obj $rtl &
tree_job=$!
verilate $out/released_obj +define+PORT_DUTY_RELEASED $released_rtl &
released_job=$!
wait $tree_job || { tail -20 $out/tree_obj.log; fail "Verilator cannot build the tree's RTL with the bind file"; }
wait $released_job || { tail -20 $out/released_obj.log; fail "Verilator cannot build the released RTL with the bind file"; }
echo "duty: both builds in $(( $(date +%s) - began )) s"

# RUNS
began=$(date +%s)
$out/tree_obj/Vriverain_dfe_tb +test=workload +period_ns=12.82 > $out/tree_workload.log 2>&1 &
tree_job=$!
$out/released_obj/Vriverain_dfe_tb +test=workload +period_ns=12.82 > $out/released_workload.log 2>&1 &
released_job=$!
wait $tree_job
wait $released_job
echo "duty: both workload runs in $(( $(date +%s) - began )) s"

for run in tree released; do
  log=$out/${run}_workload.log
  if [ "$(grep -v '^- ' $log | grep -v '^PORT_DUTY\|^GATE_DUTY' | tail -1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $log; then
    grep -m5 'BENCH FAIL\|%Error\|Assertion failed' $log
    fail "the $run workload run did not pass"
  fi
  if [ "$(grep -c '^PORT_DUTY' $log)" != 14 ]; then
    fail "the $run workload run printed $(grep -c '^PORT_DUTY' $log) port lines, not 14"
  fi
done

# TABLES
table() {
  local log=$1
  {
    echo "instance port cycles chip_select read_capture read_forward"
    grep '^PORT_DUTY' $log | sed 's/riverain_dfe_tb\.dut\.//' | cut -d' ' -f2- | sort
    echo
    echo "instance gate cycles enable flops"
    grep '^GATE_DUTY' $log | sed 's/riverain_dfe_tb\.dut\.//' | cut -d' ' -f2- | sort
  } | column -t -L | sed 's/ *$//'
}
table $out/tree_workload.log > $out/duty.txt
table $out/released_workload.log > $out/duty_released.txt
cat $out/duty.txt

# REQUESTS
# The clock gates change no request, so the reset-released cycles and the
# chip select counts of both runs must be the same. The comparison must
# also catch one count off by one.
selects() {
  grep '^PORT_DUTY' $1 | awk '{ print $2, $3, $4, $5 }' | sort
}
if ! diff <(selects $out/tree_workload.log) <(selects $out/released_workload.log) > $out/duty_compare.txt; then
  cat $out/duty_compare.txt
  fail "chip select counts differ between the tree and $release"
fi
awk '/^PORT_DUTY/ && !done { $5 = $5 + 1; done = 1 } { print }' $out/released_workload.log > $out/released_off_by_one.log
if diff <(selects $out/tree_workload.log) <(selects $out/released_off_by_one.log) > /dev/null; then
  fail "the comparison missed a chip select count off by one"
fi
echo "PASS duty: 14 ports, chip select counts of the tree equal those of $release, and a count off by one is caught"
