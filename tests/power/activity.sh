#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${POWER_NETLIST:-build/riverain_dfe/final.v}
saif=${POWER_SAIF:-build/power/activity/workload.saif}
out=$(dirname "$saif")/gatesim
test=workload
period=12.82

fail() {
  echo "FAIL activity: $*"
  exit 1
}

for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
rm -rf "$out/models"
mkdir -p "$out/models"
rm -f "$saif"
echo "activity: $netlist, bench run $test at $period ns, into $saif"

# CELL MODELS
# Liberty gives no function for the clock gate, so the project's model
# stands in for each size. Tap and fill cells get empty modules.
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/models/cells.v" > "$out/models/yosys.log" 2>&1; then
  tail -5 "$out/models/yosys.log"
  fail "no cell models from $liberty"
fi
for size in 1 2 4; do
  sed "s/sky130_fd_sc_hd__sdlclkp_4/sky130_fd_sc_hd__sdlclkp_$size/" tests/models/sky130_fd_sc_hd__sdlclkp_4.v > "$out/models/sdlclkp_$size.v"
done
touch "$out/models/physical.v"
grep -o '^ *sky130_fd_sc_hd__[a-z0-9_]*' "$netlist" | tr -d ' ' | sort -u > "$out/models/used.txt"
grep -ho '^module sky130_fd_sc_hd__[a-z0-9_]*' "$out"/models/*.v | cut -d' ' -f2 | sort -u > "$out/models/modelled.txt"
for cell in $(comm -23 "$out/models/used.txt" "$out/models/modelled.txt"); do
  case $cell in
    *__tapvpwrvgnd_* | *__fill_* | *__decap_*) echo "module $cell; endmodule" >> "$out/models/physical.v" ;;
    *) fail "no model for $cell" ;;
  esac
done

# SRAM MODELS
for model in $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*.v; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $model > "$out/models/$(basename $model)"
done

# BLOCK WRAPPER
# Verilator 5.046 stops with an internal error (V3Localize, "AstVarRef not
# under function") when a traced signal is a vector, or a bit of one, that
# the bench's forked tasks write, and the netlist's cells take input bits
# straight from such vectors. The netlist module is therefore renamed and
# wrapped. The wrapper copies each input in a process of its own into a
# public variable, which Verilator cannot merge with the bench's, and the
# bench and the wrapper ports are left out of the trace. The packages are
# left out too: each would be a top-level instance of its own, and a SAIF
# file has only one.
[ "$(sed -n 's/^module \([A-Za-z0-9_]*\) *(.*/\1/p' "$netlist" | head -1)" = riverain_dfe ] \
  || fail "$netlist does not begin with module riverain_dfe"
sed 's/^module riverain_dfe *(/module riverain_dfe_netlist (/' "$netlist" > "$out/models/netlist.v"
python3 - "$out/models/netlist.v" "$out/models/wrapper.sv" <<'PYTHON' || fail "no port list in $netlist"
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("module riverain_dfe_netlist")
header = text[start:text.index(";", start)]
names = re.findall(r"[A-Za-z_][A-Za-z_0-9]*", header[header.index("("):])
ports = {}
for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text[:start + len(header) + 20000], re.M):
    ports[name] = (direction, width.strip())
if not names or any(name not in ports for name in names):
    sys.exit(1)
lines = ["module riverain_dfe ("]
lines.append(",\n".join(f"  {ports[name][0]} logic {ports[name][1]} {name}" for name in names))
lines.append(");")
for name in names:
    if ports[name][0] == "input":
        lines.append(f"  logic {ports[name][1]} {name}_copy;")
        lines.append(f"  always @({name}) {name}_copy = {name};")
lines.append("  riverain_dfe_netlist netlist (")
lines.append(",\n".join(f"    .{name}({name}_copy)" if ports[name][0] == "input" else f"    .{name}({name})" for name in names))
lines.append("  );")
lines.append("endmodule")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON

wrapper_ports=$(( $(grep -n '^  riverain_dfe_netlist netlist' "$out/models/wrapper.sv" | cut -d: -f1) - 1 ))
dut_first=$(grep -n '^ *riverain_dfe dut (' tb/riverain_dfe_tb.sv | cut -d: -f1)
dut_last=$(awk -v first="${dut_first:-0}" 'NR > first && /^ *\);/ { print NR; exit }' tb/riverain_dfe_tb.sv)
[ -n "$dut_first" ] && [ -n "$dut_last" ] || fail "no instance dut in tb/riverain_dfe_tb.sv"
{
  echo '`verilator_config'
  echo "public_flat_rw -module \"riverain_dfe\" -var \"*_copy\""
  echo "tracing_off -file \"$out/models/wrapper.sv\" -lines 1-$wrapper_ports"
  echo "tracing_off -file \"tb/riverain_dfe_tb.sv\" -lines 1-$((dut_first - 1))"
  echo "tracing_off -file \"tb/riverain_dfe_tb.sv\" -lines $((dut_last + 1))-$(wc -l < tb/riverain_dfe_tb.sv)"
  echo "tracing_off -file \"rtl/dfe_pkg.sv\""
  echo "tracing_off -file \"rtl/dfe_numeric_pkg.sv\""
} > "$out/models/trace.vlt"

# SAIF DUMP
# The bench has no dump call of its own, so a module bound into it opens
# the SAIF file at time zero.
cat > "$out/models/saif_dump.sv" <<'VERILOG'
module saif_dump;
  string file;
  initial begin
    if (!$value$plusargs("saif=%s", file)) $fatal(1, "no +saif=FILE");
    $dumpfile(file);
    $dumpvars(0, riverain_dfe_tb.dut);
  end
endmodule

bind riverain_dfe_tb saif_dump u_saif_dump ();
VERILOG

# BUILD
# Compile time of the flat netlist dominates, so the C++ is built at -O1.
# Resets are low from time zero, and without --x-initial-edge Verilator
# fires no asynchronous set or reset then. A flop whose clock is gated off
# during reset would keep its zero start value, so the chest's one-hot
# state register would have no bit set and the chest would never start. Names
# that begin with an underscore, as most synthesized cells' do, are traced
# only with --trace-underscore.
began=$(date +%s)
timeout 5400 verilator --binary --timing --trace-saif --trace-underscore --x-initial-edge -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module riverain_dfe_tb -Mdir "$out/obj" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" "$out/models/trace.vlt" \
  rtl/dfe_pkg.sv rtl/dfe_numeric_pkg.sv "$out"/models/*.v "$out/models/wrapper.sv" "$out/models/saif_dump.sv" \
  tb/riverain_dfe_tb.sv > "$out/build.log" 2>&1
status=$?
echo "activity: build $status in $(( $(date +%s) - began )) s"
if [ $status -ne 0 ]; then
  grep -m5 '%Error' "$out/build.log" || tail -5 "$out/build.log"
  fail "Verilator cannot build $netlist with the bench"
fi

# RUN
raw=$out/verilator.saif
rm -f "$raw"
began=$(date +%s)
"$out/obj/Vriverain_dfe_tb" +test=$test +period_ns=$period +saif="$raw" > "$out/$test.log" 2>&1
echo "activity: run in $(( $(date +%s) - began )) s"
if [ "$(grep -v '^- ' "$out/$test.log" | tail -1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$out/$test.log"; then
  grep -m5 'BENCH FAIL\|%Error\|Assertion failed' "$out/$test.log"
  fail "bench run $test on $netlist did not pass"
fi
[ -s "$raw" ] || fail "no SAIF written"
tops=$(grep '^ (INSTANCE ' "$raw" | awk '{ print $2 }' | tr '\n' ' ')
[ "$tops" = "riverain_dfe_tb " ] || fail "$raw has top-level instances $tops, not riverain_dfe_tb alone"

# SAIF NAMES
# OpenSTA's SAIF reader takes no "/" inside a name, escaped or not, and the
# flat netlist has one in most instance and net names. Each is written as
# "$$", which no name of the netlist holds, and flow/power_report.tcl gives
# the instances that spelling while it reads the file.
grep -q '[$][$]' "$netlist" && fail "$netlist holds \$\$ in a name"
python3 - "$raw" "$saif" <<'PYTHON' || fail "cannot rewrite the names of $raw"
import re
import sys

name = re.compile(r"^(\s*\((?:INSTANCE )?)(\S+)")
with open(sys.argv[1]) as raw, open(sys.argv[2], "w") as saif:
    for line in raw:
        if not line.startswith("(DIVIDER"):
            line = name.sub(lambda match: match.group(1) + match.group(2).replace("/", "$$"), line, count=1)
        saif.write(line)
PYTHON
grep '^FIGURE' "$out/$test.log"
echo "PASS activity: $saif, $(grep -c '^ *(INSTANCE' "$saif") instances, duration $(sed -n 's/^(DURATION \([0-9]*\))/\1/p' "$saif")"
