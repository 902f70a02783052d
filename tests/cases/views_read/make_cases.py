import re
import sys
from pathlib import Path

# python3 tests/cases/views_read/make_cases.py OUT
# Writes the test block's views into OUT: LEF, DEF of the die and pins,
# netlist, the SDC of each mode, a late and an early timing model for each
# mode and corner, the block's own port slacks under the same budgets in
# OUT/slacks, and the fault inputs pin_off_edge.lef (smp_valid 3 um in from
# the west edge), budget_miss_ss_100C_1v60.lib (sb_valid 6.4 ns late at ss)
# and no_derate_ss_100C_1v60.lib with its early file (every figure of the
# functional ss model over the late cell derate, as a model written without
# the grade derates would be).

GENERATOR = "tests/cases/views_read/make_cases.py"
TOP = "riverain_dfe"

# DIE, in nm
WIDTH = 60000
HEIGHT = 40000
OBSTRUCTION_TOP = 38000
OBSTRUCTION_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")

# PIN SHAPES
# Depth into the die and width along the edge, in nm.
PIN_DEPTH = 1000
EDGE_LAYER = {"south": "met2", "west": "met3", "east": "met3"}
PIN_WIDTH = {"met2": 280, "met3": 300}

# SIGNAL PORTS
# Netlist order. Centres in nm along the edge, bit 0 first; a port with
# more than one centre is a bus. The clock is the one its budget names.
PORTS = (
    ("ahb_hsel", "input", "south", (30500,), "hclk"),
    ("ahb_irq", "output", "south", (32800,), "hclk"),
    ("clk_dsp", "input", "south", (10260,), None),
    ("hclk", "input", "south", (12560,), None),
    ("sb_valid", "output", "east", (20400,), "clk_dsp"),
    ("smp_valid", "input", "west", (14280,), "clk_dsp"),
    ("smp_data", "input", "west", (10200, 12240), "clk_dsp"),
)

# SUPPLY PINS
# A met5 stub at the east and the west edge; lower edge in nm.
SUPPLIES = (("vccd1", "POWER", 5000), ("vssd1", "GROUND", 25000))
SUPPLY_SIZE = (4000, 1600)

# CLOCKS
# Period, uncertainty, register clock pin inside the block that the port
# budgets refer to, input and output budget; all in ns. In shift mode one
# clock enters at both clock pins.
CLOCKS = {
    "clk_dsp": {"period": 12.82, "setup": 0.4, "hold": 0.05,
                "reference": "u_buf_b1/capture0[10]$_DFF_P_/CLK", "input": 5.1, "output": 5.8},
    "hclk": {"period": 19.23, "setup": 0.6, "hold": 0.05,
             "reference": "u_ahb/window_address[4]$_DFFE_PP_/CLK", "input": 9.6, "output": 9.6},
}

SHIFT_CLOCK = {"name": "scan_clk", "period": 40.0, "setup": 0.4, "hold": 0.05, "pins": ("clk_dsp", "hclk"),
               "reference": "u_buf_b1/capture0[10]$_DFF_P_/CLK", "input": 10.0, "output": 10.0}
SHIFT_EXCEPTION = "u_buf_b1/capture0[3]$_SDFF_PP0_/D"

# SDC ENVIRONMENT AND DERATES
OUTPUT_LOAD = 0.01
DRIVING_CELL = ("sky130_fd_sc_hd__buf_2", "X")
DERATES = ("-early 0.9500", "-cell_delay -late 1.1340", "-net_delay -late 1.0500")
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_DERATES = ("-cell_delay -early 0.9000", "-cell_delay -late 1.1880")
MAX_TRANSITION = 1.0
CLOCK_TRANSITION = 0.5

# TIMING MODEL
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
LOADS = (0.0005, 0.00143, 0.00409, 0.01172, 0.03354, 0.09598, 0.27467)
INPUT_CAPACITANCE = 0.0021
CLOCK_CAPACITANCE = 0.0079

# Min and max clock tree path of each clock pin, ns
TREE = {
    "ss_100C_1v60": {"clk_dsp": (1.59383, 2.40081), "hclk": (0.87417, 0.93980)},
    "tt_025C_1v80": {"clk_dsp": (0.90293, 1.33972), "hclk": (0.50259, 0.54623)},
    "ff_n40C_1v95": {"clk_dsp": (0.61926, 0.91238), "hclk": (0.34948, 0.38294)},
}

# Hold rise and fall, setup rise and fall at ss, ns; scaled at other corners
CHECKS = {
    "ahb_hsel": (0.6, 0.6, 1.5, 1.5),
    "smp_valid": (0.96604, 1.05078, 1.42281, 0.68181),
    "smp_data": (0.75, 0.75, 1.0, 1.0),
}
CHECK_SCALE = {"ss_100C_1v60": 1.0, "tt_025C_1v80": 0.56, "ff_n40C_1v95": 0.38}

# Clock to output: delay at the lightest load, plus the corner's rise with
# load; rise and fall alike
LAUNCH = {
    "ss_100C_1v60": {"ahb_irq": 1.69087, "sb_valid": 2.58583},
    "tt_025C_1v80": {"ahb_irq": 0.9859, "sb_valid": 1.5077},
    "ff_n40C_1v95": {"ahb_irq": 0.678, "sb_valid": 1.0369},
}
LOAD_DELAY = {
    "ss_100C_1v60": (0.0, 0.01415, 0.05051, 0.14973, 0.4328, 1.23235, 3.53232),
    "tt_025C_1v80": (0.0, 0.0102, 0.0362, 0.1071, 0.3093, 0.8804, 2.5233),
    "ff_n40C_1v95": (0.0, 0.007, 0.0248, 0.0734, 0.2121, 0.6037, 1.7302),
}

# Early clock-to-output against late, the ratio of the cell derates
EARLY = 0.95 / 1.134

# Delay of the wrapper's sky130_fd_sc_hd__buf_2 into an input pin of the
# model (0.0021 pF, zero input transition), rise and fall in ns at each
# corner, read back from the control's wrapper session. The wrapper
# derates it as a net, late 1.05 and early 0.95.
BUF2 = {
    "ss_100C_1v60": (0.02321, 0.01113),
    "tt_025C_1v80": (0.01342, 0.00599),
    "ff_n40C_1v95": (0.00935, 0.00399),
}
NET_DERATES = (0.95, 1.05)

# Output slews, the same at every corner
RISE_TRANSITION = (0.03728, 0.05276, 0.09882, 0.23635, 0.63289, 1.75906, 5.00052)
FALL_TRANSITION = (0.02865, 0.03873, 0.06595, 0.14464, 0.38005, 1.06293, 2.98315)

# FAULTS
PIN_OFF_EDGE = ("smp_valid", 3000)
BUDGET_MISS = ("ss_100C_1v60", "sb_valid", 6.4)
NO_DERATE = ("ss_100C_1v60", 1.134)


def fail(message):
    sys.exit(f"make_cases: {message}")


def bits(port):
    name, direction, edge, centres, clock = port
    if len(centres) == 1:
        return [(name, direction, edge, centres[0], clock)]
    return [(f"{name}[{bit}]", direction, edge, centre, clock) for bit, centre in enumerate(centres)]


def signal_pins():
    return [pin for port in PORTS for pin in bits(port)]


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


# PIN GEOMETRY
# Each pin as its layer and box in nm, with the centre of the box.
def pin_box(edge, centre, shift=0):
    layer = EDGE_LAYER[edge]
    half = PIN_WIDTH[layer] // 2
    if edge == "south":
        box = (centre - half, shift, centre + half, shift + PIN_DEPTH)
    elif edge == "west":
        box = (shift, centre - half, shift + PIN_DEPTH, centre + half)
    else:
        box = (WIDTH - PIN_DEPTH - shift, centre - half, WIDTH - shift, centre + half)
    if not (0 <= box[0] and box[2] <= WIDTH and 0 <= box[1] and box[3] <= HEIGHT):
        fail(f"pin at {edge} {centre} leaves the die")
    return layer, box


def supply_boxes(bottom):
    width, height = SUPPLY_SIZE
    return [(WIDTH - width, bottom, WIDTH, bottom + height), (0, bottom, width, bottom + height)]


def all_pins(fault=None):
    pins = []
    for name, direction, edge, centre, _ in signal_pins():
        shift = PIN_OFF_EDGE[1] if fault == "pin_off_edge" and name == PIN_OFF_EDGE[0] else 0
        layer, box = pin_box(edge, centre, shift)
        pins.append((name, direction.upper(), "SIGNAL", [(layer, box)]))
    for name, use, bottom in SUPPLIES:
        pins.append((name, "INOUT", use, [("met5", box) for box in supply_boxes(bottom)]))
    return sorted(pins)


# LEF
def write_lef(path, fault=None):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {TOP}", f"  FOREIGN {TOP} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {microns(WIDTH)} BY {microns(HEIGHT)} ;"]
    for name, direction, use, shapes in all_pins(fault):
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        for layer, box in shapes:
            lines += ["    PORT", f"      LAYER {layer} ;", f"        RECT  {' '.join(microns(value) for value in box)} ;",
                      "    END"]
        lines.append(f"  END {name}")
    lines.append("  OBS")
    for layer in OBSTRUCTION_LAYERS:
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {microns(WIDTH)} {microns(OBSTRUCTION_TOP)} ;"]
    lines += ["  END", f"END {TOP}", "END LIBRARY"]
    write(path, "#", lines)


# DEF
def write_def(path):
    pins = all_pins()
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {TOP} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;", f"PINS {len(pins)} ;"]
    for name, direction, use, shapes in pins:
        special = "" if use == "SIGNAL" else " + SPECIAL"
        lines.append(f"    - {name} + NET {name}{special} + DIRECTION {direction} + USE {use}")
        for index, (layer, (x0, y0, x1, y1)) in enumerate(shapes):
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            end = " ;" if index == len(shapes) - 1 else ""
            lines += ["      + PORT", f"        + LAYER {layer} ( {x0 - x} {y0 - y} ) ( {x1 - x} {y1 - y} )",
                      f"        + FIXED ( {x} {y} ) N{end}"]
    lines += ["END PINS", "END DESIGN"]
    write(path, "#", lines)


# NETLIST
def write_netlist(path):
    names = [port[0] for port in PORTS]
    lines = [f"module {TOP} ({names[0]},"] + [f"    {name}," for name in names[1:-1]] + [f"    {names[-1]});"]
    for name, direction, _, centres, _ in PORTS:
        width = f"[{len(centres) - 1}:0] " if len(centres) > 1 else ""
        lines.append(f" {direction} {width}{name};")
    lines += ["", "endmodule"]
    write(path, "//", lines)


# SDC
def mode_clocks(mode):
    if mode == "func":
        return {clock: dict(values, pins=(clock,)) for clock, values in CLOCKS.items()}
    return {SHIFT_CLOCK["name"]: SHIFT_CLOCK}


def budget_clock(mode, clock):
    return clock if mode == "func" else SHIFT_CLOCK["name"]


def write_sdc(path, mode):
    clocks = mode_clocks(mode)
    lines = [f"current_design {TOP}", "#" * 79, "# Timing Constraints", "#" * 79]
    for clock, values in sorted(clocks.items()):
        pins = values["pins"]
        if len(pins) == 1:
            lines.append(f"create_clock -name {clock} -period {values['period']:.4f} [get_ports {{{pins[0]}}}]")
        else:
            lines += [f"create_clock -name {clock} -period {values['period']:.4f} \\",
                      f"    [list [get_ports {{{pins[0]}}}]\\"]
            lines += [f"          [get_ports {{{pin}}}]\\" for pin in pins[1:-1]]
            lines.append(f"          [get_ports {{{pins[-1]}}}]]")
        lines += [f"set_clock_uncertainty -setup {values['setup']:.4f} {clock}",
                  f"set_clock_uncertainty -hold {values['hold']:.4f} {clock}",
                  f"set_propagated_clock [get_clocks {{{clock}}}]"]
    pins = sorted(pin for pin in signal_pins() if pin[4])
    for command, direction in (("set_input_delay", "input"), ("set_output_delay", "output")):
        for name, pin_direction, _, _, clock in pins:
            if pin_direction != direction:
                continue
            clock = budget_clock(mode, clock)
            values = clocks[clock]
            for side, value in (("min", 0.0), ("max", values[direction])):
                lines.append(f"{command} {value:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay "
                             f"-reference_pin [get_pins {{{values['reference']}}}] [get_ports {{{name}}}]")

    if mode == "func":
        # Clock crossings bounded by the shorter period
        crossing = min(values["period"] for values in CLOCKS.values())
        pairs = [(first, second) for first in sorted(CLOCKS) for second in sorted(CLOCKS) if first != second]
        for first, second in pairs:
            lines += ["set_max_delay -ignore_clock_latency\\", f"    -from [get_clocks {{{first}}}]\\",
                      f"    -to [get_clocks {{{second}}}] {crossing:.4f}"]
        for first, second in pairs:
            lines += ["set_false_path -hold\\", f"    -from [get_clocks {{{first}}}]\\", f"    -to [get_clocks {{{second}}}]"]
    else:
        lines += ["set_false_path\\", f"    -to [list [get_pins {{{SHIFT_EXCEPTION}}}]]"]

    lines += ["#" * 79, "# Environment", "#" * 79]
    for name, direction, *_ in sorted(signal_pins()):
        if direction == "output":
            lines.append(f"set_load -pin_load {OUTPUT_LOAD:.4f} [get_ports {{{name}}}]")
    cell, pin = DRIVING_CELL
    for name, direction, *_ in sorted(signal_pins()):
        if direction == "input":
            lines.append(f"set_driving_cell -lib_cell {cell} -pin {{{pin}}} -input_transition_rise 0.0000 "
                         f"-input_transition_fall 0.0000 [get_ports {{{name}}}]")
    lines += [f"set_timing_derate {derate}" for derate in DERATES]
    lines += [f"set_timing_derate {derate} [get_lib_cells {{{MACRO}}}]" for derate in MACRO_DERATES]

    lines += ["#" * 79, "# Design Rules", "#" * 79, f"set_max_transition {MAX_TRANSITION:.4f} [current_design]"]
    lines += [f"set_max_transition -clock_path {CLOCK_TRANSITION:.4f} [get_clocks {{{clock}}}]" for clock in sorted(clocks)]
    write(path, "#", lines)


# LIBERTY
# Laid out as write_timing_model writes a hand-off model.
LIBRARY_HEAD = """library ({library}) {{
  comment                        : "";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit             : 1pW;
  current_unit                   : "1mA";
  pulling_resistance_unit        : "1kohm";
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.0;


  nom_process                    : 1.0;
  nom_temperature                : {temperature:.1f};
  nom_voltage                    : {voltage:.2f};

  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("{index}");
  }}"""


def corner_conditions(corner):
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        fail(f"corner name {corner} gives no temperature and voltage")
    sign, degrees, volts, fraction = match.groups()
    return -int(degrees) if sign else int(degrees), float(f"{volts}.{fraction}")


def scalar(kind, value):
    return [f"        {kind}(scalar) {{", f'          values("{value:.5f}");', "        }"]


def table(kind, values, index):
    return [f"        {kind}(template_1) {{", f'          index_1("{index}");',
            f'          values("{",".join(f"{value:.5f}" for value in values)}");', "        }"]


def pin_lines(model, name, base, direction, clock, delays, index):
    corner, mode, factor = model["corner"], model["mode"], model["scale"]
    related = [clock] if mode == "func" else list(SHIFT_CLOCK["pins"])
    if name in CLOCKS:
        lines = [f'    pin("{name}") {{', "      direction : input;", "      clock : true;",
                 f"      capacitance : {CLOCK_CAPACITANCE:.4f};"]
        tree = TREE[corner][name if mode == "func" else SHIFT_CLOCK["pins"][0]]
        for kind, value in zip(("min_clock_tree_path", "max_clock_tree_path"), tree):
            lines += ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {kind};"]
            lines += scalar("cell_rise", value * factor) + scalar("cell_fall", value * factor) + ["      }"]
        return lines + ["    }"]
    if direction == "output":
        lines = [f'    pin("{name}") {{', "      direction : output;", "      capacitance : 0.0000;"]
        cell = [value * factor * model["launch"] for value in launch_table(corner, base, delays)]
        for pin in related:
            lines += ["      timing() {", f'        related_pin : "{pin}";', "        timing_type : rising_edge;"]
            lines += table("cell_rise", cell, index) + table("rise_transition", RISE_TRANSITION, index)
            lines += table("cell_fall", cell, index) + table("fall_transition", FALL_TRANSITION, index)
            lines.append("      }")
        return lines + ["    }"]
    lines = [f'    pin("{name}") {{', "      direction : input;", f"      capacitance : {INPUT_CAPACITANCE:.4f};"]
    hold_rise, hold_fall, setup_rise, setup_fall = (value * factor for value in checks(corner, base))
    for pin in related:
        for kind, rise, fall in (("hold_rising", hold_rise, hold_fall), ("setup_rising", setup_rise, setup_fall)):
            lines += ["      timing() {", f'        related_pin : "{pin}";', f"        timing_type : {kind};"]
            lines += scalar("rise_constraint", rise) + scalar("fall_constraint", fall) + ["      }"]
    return lines + ["    }"]


def checks(corner, base):
    return [value * CHECK_SCALE[corner] for value in CHECKS[base]]


# In shift mode both trees are balanced to clk_dsp's, so every output
# launches as sb_valid does.
def mode_launch(corner, mode):
    if mode == "func":
        return dict(LAUNCH[corner])
    return {port: LAUNCH[corner]["sb_valid"] for port in LAUNCH[corner]}


def launch_table(corner, base, delays):
    return [delays[base] + rise for rise in LOAD_DELAY[corner]]


# MODEL
# The late file of a mode and corner carries the late clock-to-output, the
# early file the early one; scale stands in for missing derates.
def write_liberty(path, corner, mode="func", side="late", fault=None):
    temperature, voltage = corner_conditions(corner)
    index = ",  ".join(f"{load:.5f}" for load in LOADS)
    delays = mode_launch(corner, mode)
    if fault == "budget_miss":
        delays[BUDGET_MISS[1]] += BUDGET_MISS[2]
    model = {"corner": corner, "mode": mode, "launch": 1.0 if side == "late" else EARLY,
             "scale": 1.0 / NO_DERATE[1] if fault == "no_derate" else 1.0}
    library = f"{TOP}_{corner}" + ("" if mode == "func" else f"_{mode}") + ("" if side == "late" else "_early")
    lines = LIBRARY_HEAD.format(library=library, temperature=temperature, voltage=voltage,
                                index=index).split("\n")
    buses = [port for port in PORTS if len(port[3]) > 1]
    for name, _, _, centres, _ in buses:
        lines += [f'  type ("{name}") {{', "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(centres)};", f"    bit_from : {len(centres) - 1};", "    bit_to : 0;", "  }"]
    lines += ["", f'  cell ("{TOP}") {{']
    for name, direction, _, centres, clock in PORTS:
        if len(centres) == 1:
            lines += pin_lines(model, name, name, direction, clock, delays, index)

    # Supplies ground first, as in the hand-off model
    for name, _, _ in sorted(SUPPLIES, key=lambda supply: supply[1] != "GROUND"):
        lines += [f'    pin("{name}") {{', "      direction : input;", "      capacitance : 0.0000;", "    }"]
    for name, direction, _, centres, clock in buses:
        lines += [f'    bus("{name}") {{', f"      bus_type : {name};", f"      direction : {direction};",
                  "      capacitance : 0.0000;"]
        for bit in reversed(range(len(centres))):
            lines += pin_lines(model, f"{name}[{bit}]", name, direction, clock, delays, index)
        lines.append("    }")
    lines += ["  }", "", "}"]
    write(path, "/*", lines)


# BLOCK PORT SLACKS
# What the block's own session writes for the test block: each budget
# counted from the clock pin plus the middle of the clock tree paths, with
# the driving cell's delay into each input pin. The common clock path to
# the block's pin cancels, so the clock pin's own arrival drops out.
def interpolate(axis, values, at):
    for index in range(1, len(axis)):
        if at <= axis[index] or index == len(axis) - 1:
            x0, x1, y0, y1 = axis[index - 1], axis[index], values[index - 1], values[index]
            return y0 + (y1 - y0) * (at - x0) / (x1 - x0)


def write_slacks(path, corner, mode):
    clocks = mode_clocks(mode)
    early_net, late_net = NET_DERATES
    rows = [("port", "direction", "class", "setup", "hold")]
    for name, direction, _, _, clock in sorted(signal_pins()):
        if name in CLOCKS:
            rows.append((name, direction, "clock", "", ""))
            continue
        values = clocks[budget_clock(mode, clock)]
        tree = TREE[corner][values["pins"][0]]
        reference = round((tree[0] + tree[1]) / 2, 5)
        base = name.split("[")[0]
        if direction == "input":
            hold_rise, hold_fall, setup_rise, setup_fall = checks(corner, base)
            setup = min(values["period"] - values["setup"] - reference - values["input"] - late_net * drive - margin
                        for drive, margin in zip(BUF2[corner], (setup_rise, setup_fall)))
            hold = min(reference + early_net * drive - margin - values["hold"]
                       for drive, margin in zip(BUF2[corner], (hold_rise, hold_fall)))
        else:
            late = interpolate(LOADS, launch_table(corner, base, mode_launch(corner, mode)), OUTPUT_LOAD)
            setup = values["period"] + reference - values["output"] - values["setup"] - late
            hold = EARLY * late - reference - values["hold"]
        rows.append((name, direction, "timed", f"{setup:.4f}", f"{hold:.4f}"))
    path.write_text("".join("\t".join(row) + "\n" for row in rows))


# FILES
COMMENT_END = {"#": "", "//": "", "/*": " */"}


def write(path, comment, lines):
    text = "\n".join([f"{comment} generated by {GENERATOR}{COMMENT_END[comment]}"] + lines) + "\n"
    path.write_text(text)


def main():
    if len(sys.argv) != 2:
        fail("usage: make_cases.py OUT")
    out = Path(sys.argv[1])
    (out / "slacks").mkdir(parents=True, exist_ok=True)
    write_lef(out / f"{TOP}.lef")
    write_lef(out / "pin_off_edge.lef", "pin_off_edge")
    write_def(out / f"{TOP}.def")
    write_netlist(out / f"{TOP}.v")
    for mode in ("func", "shift"):
        write_sdc(out / f"{TOP}_{mode}.sdc", mode)
        for corner in CORNERS:
            name = f"{TOP}_{corner}" + ("" if mode == "func" else f"_{mode}")
            write_liberty(out / f"{name}.lib", corner, mode)
            write_liberty(out / f"{name}_early.lib", corner, mode, "early")
            write_slacks(out / "slacks" / f"{mode}_{corner}.tsv", corner, mode)
    write_liberty(out / f"budget_miss_{BUDGET_MISS[0]}.lib", BUDGET_MISS[0], fault="budget_miss")
    write_liberty(out / f"no_derate_{NO_DERATE[0]}.lib", NO_DERATE[0], fault="no_derate")
    write_liberty(out / f"no_derate_{NO_DERATE[0]}_early.lib", NO_DERATE[0], side="early", fault="no_derate")


if __name__ == "__main__":
    main()
