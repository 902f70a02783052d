import argparse
import os
import re
import sys

PERIOD_NS = 12.82
CELL_CORNER = "tt_025C_1v80"
FLOP_CELL = "sky130_fd_sc_hd__sdfxtp_1"
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"
CLOCK_SLEW_NS = 0.122474  # table point nearest the 121.8 ps worst clock pin slew at tt in signoff-7
QUOTED_PJ = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": 13.81,
    "sky130_sram_1kbyte_1rw1r_32x256_8": 9.59,
    "sky130_sram_1kbyte_1rw1r_8x1024_8": 9.39,
}


def fail(message):
    print(f"FAIL prediction: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def group_body(text, start):
    """Text inside the braces that follow position start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail("unbalanced braces in a Liberty group")


def pin_group(cell_text, pin):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), cell_text)
    if not match:
        return None
    return group_body(cell_text, match.end())


def internal_energies(pin_text, slew=None):
    """(when, rise, fall) of each internal_power group of a pin, in pJ."""
    found = []
    for match in re.finditer(r"\binternal_power\s*\(\s*\)", pin_text):
        body = group_body(pin_text, match.end())
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        energies = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(r"\b%s\s*\(([^)]*)\)" % kind, body)
            if not table:
                fail(f"no {kind} in an internal_power group")
            table_body = group_body(body, table.end())
            values = [float(v) for v in re.findall(r"[-+0-9.eE]+", " ".join(re.findall(r'values\s*\(([^)]*)\)', table_body)))]
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', table_body)
            if index:
                points = [float(v) for v in index.group(1).split(",")]
                if slew is None or slew not in points:
                    fail(f"{kind}: slew {slew} ns is not a table point of {points}")
                energies.append(values[points.index(slew)])
            elif len(values) == 1:
                energies.append(values[0])
            else:
                fail(f"{kind}: {len(values)} values without an index")
        found.append((when.group(1) if when else "", energies[0], energies[1]))
    return found


def capacitance(pin_text):
    match = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin_text)
    if not match:
        fail("pin without capacitance")
    return float(match.group(1))


def cell_text(library_text, cell):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), library_text)
    if not match:
        fail(f"no cell {cell}")
    return group_body(library_text, match.end())


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("--duty", default="build/power/duty.txt")
parser.add_argument("--out", default="build/power/prediction.txt")
parser.add_argument("--top", default="rtl/riverain_dfe.sv")
arguments = parser.parse_args()

pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
sram_folder = os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/lib")
cell_liberty = os.path.join(pdk, f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{CELL_CORNER}.lib")
frequency_hz = 1e9 / PERIOD_NS

# WRAPPERS AND MACROS
# Each wrapper instance of the top and the kit macro inside its wrapper
top_text = read(arguments.top)
instances = re.findall(r"^\s*(dfe_sram_\w+)\s*#\(.*?\)\s*(u_\w+)\s*\(", top_text, re.M | re.S)
if len(instances) != 7:
    fail(f"{arguments.top} has {len(instances)} SRAM wrappers, not 7")
macro_of = {}
for wrapper, instance in instances:
    wrapper_text = read(os.path.join(os.path.dirname(arguments.top), wrapper + ".sv"))
    macro = re.search(r"^\s*(sky130_sram_\w+)\s+u_macro\b", wrapper_text, re.M)
    if not macro:
        fail(f"no kit macro in {wrapper}")
    macro_of[instance] = macro.group(1)

# SRAM CLOCK PIN ENERGY
# Liberty internal power is in the library's capacitance times voltage
# squared, pF x V^2 = pJ, for every macro here.
edge_pj = {}
lines = []
for macro in sorted(set(macro_of.values())):
    path = os.path.join(sram_folder, f"{macro}_TT_1p8V_25C.lib")
    library = read(path)
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)", library) or not re.search(r'voltage_unit\s*:\s*"1V"', library):
        fail(f"{path}: units other than 1 pF and 1 V")
    cell = cell_text(library, macro)
    for pin in ("clk0", "clk1"):
        groups = internal_energies(pin_group(cell, pin) or fail(f"{macro}: no pin {pin}"))
        energies = {energy for _, rise, fall in groups for energy in (rise, fall)}
        if len(groups) == 0 or len(energies) != 1:
            fail(f"{macro} {pin}: expected one energy for every edge and state, found {sorted(energies)}")
        edge_pj[(macro, pin)] = energies.pop()
    if edge_pj[(macro, "clk0")] != edge_pj[(macro, "clk1")]:
        fail(f"{macro}: clk0 and clk1 differ")
    quoted = QUOTED_PJ[macro]
    if abs(edge_pj[(macro, "clk0")] - quoted) > 0.005:
        fail(f"{macro}: Liberty gives {edge_pj[(macro, 'clk0')]} pJ a clock edge, the architecture quotes {quoted}")
    conditions = len(internal_energies(pin_group(cell, "clk0"))) + len(internal_energies(pin_group(cell, "clk1")))
    lines.append(f"{macro}: {edge_pj[(macro, 'clk0')]:.4f} pJ each edge, rise_power and fall_power (scalar) of "
                 f"internal_power on clk0 and clk1, the same in all {conditions} when states; quoted {quoted} pJ")

# DUTY
duty_text = read(arguments.duty)
ports = {}
gates = []
section = None
for line in duty_text.splitlines():
    fields = line.split()
    if not fields:
        continue
    if fields[:2] == ["instance", "port"]:
        section = "port"
        continue
    if fields[:2] == ["instance", "gate"]:
        section = "gate"
        continue
    if section == "port" and len(fields) == 6 and fields[2].isdigit() and fields[3].isdigit():
        ports[(fields[0], fields[1])] = (int(fields[2]), int(fields[3]))
    elif section == "gate" and len(fields) == 5 and all(field.isdigit() for field in fields[2:]):
        gates.append((fields[0], fields[1], int(fields[2]), int(fields[3]), int(fields[4])))
    else:
        fail(f"{arguments.duty}: unparsed line: {line}")
for instance in macro_of:
    for port in ("port0", "port1"):
        if (instance, port) not in ports:
            fail(f"{arguments.duty}: no duty for {instance} {port}")
for (instance, port), (cycles, selected) in ports.items():
    if instance not in macro_of:
        fail(f"{arguments.duty}: {instance} is no SRAM wrapper of {arguments.top}")
    if cycles <= 0 or selected > cycles:
        fail(f"{arguments.duty}: {instance} {port} selected in {selected} of {cycles} cycles")
if not gates:
    fail(f"{arguments.duty}: no read-stage gates")

# SRAM CLOCK PIN POWER
rows = []
total_before = total_after = 0.0
for instance in sorted(macro_of):
    macro = macro_of[instance]
    for index, port in enumerate(("port0", "port1")):
        cycles, selected = ports[(instance, port)]
        duty = selected / cycles
        energy = edge_pj[(macro, f"clk{index}")]
        before = 2 * energy * 1e-12 * frequency_hz * 1e3
        after = before * duty
        total_before += before
        total_after += after
        rows.append((instance, port, macro, energy, cycles, selected, duty, before, after))

# READ-STAGE FLOPS
# A gated flop no longer takes the internal energy of its clock pin, nor
# the charge of that pin's capacitance, in the cycles its gate is closed.
# Each new clock gate takes both on its own clock pin every cycle.
cells = read(cell_liberty)
voltage = float(re.search(r"\bnom_voltage\s*:\s*([0-9.]+)", cells).group(1))
flop_clock = pin_group(cell_text(cells, FLOP_CELL), "CLK")
gate_clock = pin_group(cell_text(cells, GATE_CELL), "CLK")
flop_groups = internal_energies(flop_clock, CLOCK_SLEW_NS)
gate_groups = internal_energies(gate_clock, CLOCK_SLEW_NS)
if len(flop_groups) != 1 or len(gate_groups) != 1:
    fail("expected one internal_power group on each clock pin")
_, flop_rise, flop_fall = flop_groups[0]
_, gate_rise, gate_fall = gate_groups[0]
flop_cycle_pj = flop_rise + flop_fall + capacitance(flop_clock) * voltage ** 2
gate_cycle_pj = gate_rise + gate_fall + capacitance(gate_clock) * voltage ** 2

gate_rows = []
flop_saved = 0.0
for instance, gate, cycles, enabled, flops in sorted(gates):
    closed = 1 - enabled / cycles
    saved = flops * flop_cycle_pj * 1e-12 * frequency_hz * closed * 1e3
    flop_saved += saved
    gate_rows.append((instance, gate, flops, enabled / cycles, saved))
new_gates = len(ports) + len(gates)
gate_cost = new_gates * gate_cycle_pj * 1e-12 * frequency_hz * 1e3

# REPORT
out = []
out.append(f"clk_dsp {PERIOD_NS} ns ({frequency_hz / 1e6:.2f} MHz), duty from {arguments.duty}")
out.append("")
out.extend(lines)
out.append("")
out.append(f"{'instance':9} {'port':6} {'macro':34} {'pJ/edge':>8} {'cycles':>8} {'selected':>8} {'duty':>7} {'before mW':>10} {'after mW':>9}")
for instance, port, macro, energy, cycles, selected, duty, before, after in rows:
    out.append(f"{instance:9} {port:6} {macro:34} {energy:8.4f} {cycles:8d} {selected:8d} {duty:7.2%} {before:10.3f} {after:9.3f}")
out.append(f"{'total':9} {'':6} {'':34} {'':8} {'':8} {'':8} {total_after / total_before:7.2%} {total_before:10.3f} {total_after:9.3f}")
out.append("")
out.append(f"{'instance':9} {'macro':34} {'before mW':>10} {'after mW':>9}")
for instance in sorted(macro_of):
    before = sum(row[7] for row in rows if row[0] == instance)
    after = sum(row[8] for row in rows if row[0] == instance)
    out.append(f"{instance:9} {macro_of[instance]:34} {before:10.3f} {after:9.3f}")
out.append("")
out.append(f"{FLOP_CELL} CLK at {CLOCK_SLEW_NS} ns ({CELL_CORNER}): rise {flop_rise:.4f} pJ, fall {flop_fall:.4f} pJ, "
           f"pin {capacitance(flop_clock) * 1e3:.3f} fF, {flop_cycle_pj:.4f} pJ a cycle")
out.append(f"{GATE_CELL} CLK at {CLOCK_SLEW_NS} ns ({CELL_CORNER}): rise {gate_rise:.4f} pJ, fall {gate_fall:.4f} pJ, "
           f"pin {capacitance(gate_clock) * 1e3:.3f} fF, {gate_cycle_pj:.4f} pJ a cycle")
out.append("")
out.append(f"{'instance':9} {'gate':5} {'flops':>5} {'open':>7} {'saved mW':>9}")
for instance, gate, flops, duty, saved in gate_rows:
    out.append(f"{instance:9} {gate:5} {flops:5d} {duty:7.2%} {saved:9.3f}")
out.append(f"read-stage flops: {flop_saved:.3f} mW saved")
out.append(f"clock gates: {new_gates} new ({len(ports)} port, {len(gates)} read stage), {gate_cost:.3f} mW on their clock pins")
out.append("")
out.append(f"SRAM clock pins: {total_before:.3f} mW before, {total_after:.3f} mW after, {total_before - total_after:.3f} mW saved")
out.append(f"net of read-stage flops and clock gates: {total_before - total_after + flop_saved - gate_cost:.3f} mW saved")

text = "\n".join(out) + "\n"
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as handle:
    handle.write(text)
print(text, end="")
