#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/units/sram
rm -rf "$out"
mkdir -p "$out/models"

# SRAM MODELS
# Run-time copies of the kit models, quiet and with a time unit.
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  test -f "$kit/$macro.v" || { echo "FAIL sram_clocks: no kit model $macro"; exit 1; }
  python3 tests/xcheck/sram_copy.py "$kit/$macro.v" "$out/models/$macro.v" || { echo "FAIL sram_clocks: cannot copy $macro"; exit 1; }
done

rtl="rtl/dfe_pkg.sv rtl/dfe_clock_gate.sv rtl/dfe_sram_512x32.sv rtl/dfe_sram_256x32.sv rtl/dfe_sram_1024x8.sv"
bench=tests/units/sram/tb_sram_clocks.sv
echo '`timescale 1ns/1ps' > "$out/timescale.v"
status=0

# A run passes when its last line from the bench is the PASS line and nothing reported an
# error, a wrapper assertion included. The simulators' own closing lines are left out.
passed() {
  grep -v -e '\$finish called at' -e '^- ' "$1" | tail -n 1 | grep -q '^PASS sram_clocks' &&
    ! grep -qE '^(ERROR|FAIL)|%Error|Assertion failed' "$1"
}

# The first errors and the verdict of one run, with a prefix
show() {
  { grep -E '^ERROR' "$2" | head -5 || true; grep -E '^(PASS|FAIL)' "$2" || true; } | sed "s/^/$1: /"
}

# A fault run must end on the bench's edge count, not on a crash or a time-out.
caught() {
  grep -qE '^FAIL sram_clocks: [1-9][0-9]* edge errors' "$1"
}

# ICARUS
iverilog -g2012 -o "$out/tb.vvp" -s tb_sram_clocks "$out/timescale.v" $rtl tests/xcheck/sky130_fd_sc_hd__sdlclkp_4.v \
  $bench "$out"/models/*.v > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL sram_clocks: Icarus build"; exit 1; }

for seed in 1 2 3; do
  log=$out/seed$seed.log
  timeout 300 vvp -n "$out/tb.vvp" +seed=$seed > "$log" 2>&1 || true
  if [ $seed -eq 1 ]; then
    grep -E '^(edges|cycles)' "$log" || true
  fi
  show "icarus seed $seed" "$log"
  passed "$log" || { echo "FAIL sram_clocks: Icarus seed $seed"; status=1; }
done

# FAULT RUNS
# The port 0 gate enable held at 1 in each wrapper, then one extra edge and one missing edge.
while read -r name args; do
  log=$out/fault_$name.log
  timeout 300 vvp -n "$out/tb.vvp" $args > "$log" 2>&1 || true
  if caught "$log"; then
    echo "PASS sram_clocks: fault $name ($args) is caught"
    grep -m1 '^FAIL sram_clocks' "$log" | sed 's/^/  /'
  else
    echo "FAIL sram_clocks: fault $name ($args) went unnoticed"
    grep -E '^(PASS|FAIL)' "$log" | sed 's/^/  /' || true
    status=1
  fi
done <<EOF
enable_on_512x32 +fault=enable_on +fault_memory=0
enable_on_256x32 +fault=enable_on +fault_memory=1
enable_on_1024x8 +fault=enable_on +fault_memory=2
enable_pulse_512x32 +fault=enable_pulse +fault_memory=0
enable_drop_256x32 +fault=enable_drop +fault_memory=1
EOF

# VERILATOR
# The same bench on the scheduler and gate model of the top-level bench.
verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_sram_clocks --Mdir "$out/verilator" -o tb $rtl tests/models/sky130_fd_sc_hd__sdlclkp_4.v \
  $bench "$out"/models/*.v > "$out/build_verilator.log" 2>&1 \
  || { grep -E '%Error' "$out/build_verilator.log" | head -20; echo "FAIL sram_clocks: Verilator build"; exit 1; }

log=$out/verilator.log
timeout 300 "$out/verilator/tb" +seed=1 > "$log" 2>&1 || true
show "verilator seed 1" "$log"
passed "$log" || { echo "FAIL sram_clocks: Verilator seed 1"; status=1; }

log=$out/verilator_fault.log
timeout 300 "$out/verilator/tb" +fault=enable_on +fault_memory=0 > "$log" 2>&1 || true
if caught "$log"; then
  echo "PASS sram_clocks: Verilator fault enable_on_512x32 is caught"
else
  echo "FAIL sram_clocks: Verilator fault enable_on_512x32 went unnoticed"
  status=1
fi

exit $status
