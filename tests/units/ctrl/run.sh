#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/units/ctrl
mkdir -p "$out/models"

# SRAM MODELS
# Run-time copies of the kit models for Icarus.
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  test -f "$kit/$macro.v" || { echo "FAIL ctrl: no kit model $macro"; exit 1; }
  python3 tests/xcheck/sram_copy.py "$kit/$macro.v" "$out/models/$macro.v" || { echo "FAIL ctrl: cannot copy $macro"; exit 1; }
done

rtl="rtl/dfe_pkg.sv rtl/dfe_sync2.sv rtl/dfe_reset_sync.sv rtl/dfe_cdc_handshake.sv rtl/dfe_cdc_reset.sv
     rtl/dfe_cdc_config.sv rtl/dfe_cdc_status.sv rtl/dfe_cdc_window.sv rtl/dfe_ahb.sv rtl/dfe_regs.sv
     rtl/dfe_ctrl.sv rtl/dfe_sram_256x32.sv rtl/dfe_clock_gate.sv tests/xcheck/sky130_fd_sc_hd__sdlclkp_4.v"

echo '`timescale 1ns/1ps' > "$out/timescale.v"
status=0

# MEMORY WRAPPERS
# Icarus prints its own $finish notice after the bench's last line, which is left out of the verdict.
iverilog -g2012 -o "$out/tb_sram.vvp" -s tb_sram "$out/timescale.v" rtl/dfe_pkg.sv rtl/dfe_sram_512x32.sv \
  rtl/dfe_sram_256x32.sv rtl/dfe_sram_1024x8.sv rtl/dfe_clock_gate.sv tests/xcheck/sky130_fd_sc_hd__sdlclkp_4.v \
  tests/units/ctrl/tb_sram.sv "$out"/models/*.v \
  > "$out/build_sram.log" 2>&1 || { cat "$out/build_sram.log"; echo "FAIL sram: build"; exit 1; }
vvp -n "$out/tb_sram.vvp" > "$out/sram.log" 2>&1 || true
grep -E "^(ERROR|PASS|FAIL)" "$out/sram.log" | head -20
grep -v '\$finish called at' "$out/sram.log" | tail -n 1 | grep -q "^PASS sram" || status=1

# Two requesters on one port, and a write under a read, must trip the wrapper's assertions.
for misuse in conflict collision; do
  vvp -n "$out/tb_sram.vvp" +$misuse > "$out/sram_$misuse.log" 2>&1 || true
  if grep -q "^ERROR: rtl/dfe_sram_256x32.sv" "$out/sram_$misuse.log"; then
    echo "PASS sram: an assertion fires on $misuse"
  else
    echo "FAIL sram: $misuse went unnoticed"
    status=1
  fi
done

# CONTROL, CROSSINGS AND BUS
iverilog -g2012 -o "$out/tb_ctrl.vvp" -s tb_ctrl "$out/timescale.v" $rtl tests/units/ctrl/tb_ctrl.sv "$out"/models/*.v \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL ctrl: build"; exit 1; }
vvp -n "$out/tb_ctrl.vvp" > "$out/run.log" 2>&1 || true
grep -E "^(ERROR|PASS|FAIL)" "$out/run.log" | head -40
grep -v '\$finish called at' "$out/run.log" | tail -n 1 | grep -q "^PASS ctrl" || status=1

# CHECKER SELF-TEST
# A destination that takes any request it sees, as if no reset were ever signalled, must fail.
mkdir -p "$out/bad"
sed 's/assign destination_take = armed \&\& request_seen \&\& !acknowledge \&\& !busy \&\& !destination_quiet;/assign destination_take = request_seen \&\& !acknowledge \&\& !busy;/' \
  rtl/dfe_cdc_handshake.sv > "$out/bad/dfe_cdc_handshake.sv"
if cmp -s rtl/dfe_cdc_handshake.sv "$out/bad/dfe_cdc_handshake.sv"; then
  echo "FAIL ctrl: the self-test mutation did not apply"
  exit 1
fi
iverilog -g2012 -o "$out/bad/tb_ctrl.vvp" -s tb_ctrl "$out/timescale.v" ${rtl/rtl\/dfe_cdc_handshake.sv/$out/bad/dfe_cdc_handshake.sv} \
  tests/units/ctrl/tb_ctrl.sv "$out"/models/*.v > "$out/bad/build.log" 2>&1 || { cat "$out/bad/build.log"; exit 1; }
vvp -n "$out/bad/tb_ctrl.vvp" > "$out/bad/run.log" 2>&1 || true
if grep -q "request taken twice" "$out/bad/run.log" && ! grep -q "^PASS ctrl" "$out/bad/run.log"; then
  echo "PASS ctrl: the bench fails a crossing without reset protection"
else
  echo "FAIL ctrl: the bench misses a crossing without reset protection"
  status=1
fi

# WHOLE TOP
# Three slots through every unit on Verilator, with the AHB side checked at the end.
verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_top --Mdir "$out/top" -o tb $(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$') \
  tests/units/ctrl/tb_top.sv tests/xcheck/sky130_fd_sc_hd__sdlclkp_4.v "$out"/models/*.v \
  > "$out/build_top.log" 2>&1 || { grep -E "%Error" "$out/build_top.log" | head -20; echo "FAIL top: build"; exit 1; }
"$out/top/tb" > "$out/top.log" 2>&1 || true
grep -E "^(ERROR|PASS|FAIL|LAST_BURST|TAPS)" "$out/top.log" | head -20
grep -q "^PASS top" "$out/top.log" || status=1

exit $status
