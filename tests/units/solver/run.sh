#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/units/solver
mkdir -p "$out"

# SRAM MODELS
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$macros/$macro.v" > "$out/$macro.v"
  grep -q "parameter VERBOSE = 0" "$out/$macro.v" || { echo "FAIL solver: cannot quieten $macro"; exit 1; }
done

rtl="rtl/dfe_pkg.sv rtl/dfe_numeric_pkg.sv rtl/dfe_solver_fmul.sv rtl/dfe_solver_fadd.sv rtl/dfe_solver_fmax.sv
     rtl/dfe_solver_recip.sv rtl/dfe_solver_itof.sv rtl/dfe_solver_fix.sv rtl/dfe_solver_seq.sv rtl/dfe_solver.sv"
flags="--binary --timing -j 2 -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --assert"
status=0

# FLOAT UNITS
verilator $flags --top-module tb_dfe_solver_fp --Mdir "$out/obj_fp" -o tb $rtl tests/units/solver/tb_dfe_solver_fp.sv \
  > "$out/build_fp.log" 2>&1 || { cat "$out/build_fp.log"; exit 1; }
"$out/obj_fp/tb" +cases=tests/cases +corrupt=1 > "$out/corrupt_fp.log" 2>&1 || true
if ! grep -q "^FAIL solver_fp" "$out/corrupt_fp.log"; then
  echo "FAIL solver_fp: the bench misses a corrupted vector"
  status=1
fi
"$out/obj_fp/tb" +cases=tests/cases > "$out/run_fp.log" 2>&1 || true
grep -E "^(case|mismatch|PASS|FAIL)" "$out/run_fp.log" || true
grep -q "^PASS solver_fp" "$out/run_fp.log" || status=1

# SOLVER
python3 tests/units/solver/gen_vectors.py "$out/vectors" > "$out/vectors.log"
verilator $flags --top-module tb_dfe_solver --Mdir "$out/obj" -o tb $rtl rtl/dfe_sram_512x32.sv rtl/dfe_sram_256x32.sv \
  rtl/dfe_clock_gate.sv tests/models/sky130_fd_sc_hd__sdlclkp_4.v \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$out/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  tests/units/solver/tb_dfe_solver.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
grep -E "%Warning" "$out/build.log" | grep -v -e tests/ -e "$out/" || true
for corrupt in 1 2; do
  "$out/obj/tb" +vectors="$out/vectors" +corrupt=$corrupt > "$out/corrupt$corrupt.log" 2>&1 || true
  if ! grep -q "^FAIL solver" "$out/corrupt$corrupt.log"; then
    echo "FAIL solver: the bench misses corruption $corrupt"
    status=1
  fi
done
"$out/obj/tb" +vectors="$out/vectors" > "$out/run.log" 2>&1 || true
grep -E "^(case|solver|PASS|FAIL|error|mismatch|  scratch|%)" "$out/run.log" || true
grep -q "^PASS solver$" "$out/run.log" || status=1
exit $status
