import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "riverain_dfe"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")
ROUTING_LAYERS = ("met1", "met2", "met3", "met4")
SCRIPT = Path(__file__).with_name("views_read.tcl")


class Part:
    def __init__(self, name, out):
        self.name = name
        self.out = out
        self.notes = []
        self.faults = []

    def note(self, message):
        self.notes.append(message)

    def fault(self, message):
        self.faults.append(message)

    def finish(self):
        verdict = "FAIL" if self.faults else "PASS"
        lines = list(self.notes)
        if self.faults:
            lines += ["", "Faults:"] + [f"  {message}" for message in self.faults]
        lines += ["", f"views-read {self.name}: {verdict}"]
        (self.out / f"{self.name}.txt").write_text("\n".join(lines) + "\n")
        for message in self.faults[:20]:
            print(f"FAIL {self.name}: {message}")
        if len(self.faults) > 20:
            print(f"FAIL {self.name}: ... {len(self.faults) - 20} more in {self.name}.txt")
        print(f"views-read {self.name}: {verdict} ({len(self.faults)} faults)")
        return not self.faults


# LEF
# The abstract as write_abstract_lef writes it, one statement a line.
# Coordinates are kept in nm.

def nm(text):
    return round(float(text) * 1000)


def read_lef(path):
    macro = None
    pin = None
    section = None
    layer = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO" and words[1] == TOP:
                    macro = {"size": None, "origin": (0, 0), "foreign": None, "class": None,
                             "pins": {}, "obstructions": []}
                continue
            if keyword == "END" and len(words) == 2 and words[1] == TOP:
                return macro
            if section is None:
                if keyword == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif keyword == "FOREIGN":
                    macro["foreign"] = (words[1], nm(words[2]) if len(words) > 2 else 0,
                                        nm(words[3]) if len(words) > 3 else 0)
                elif keyword == "ORIGIN":
                    macro["origin"] = (nm(words[1]), nm(words[2]))
                elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (nm(words[1]), nm(words[3]))
                elif keyword in ("SYMMETRY", "SITE", "PROPERTY"):
                    pass
                elif keyword == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                    section = "pin"
                elif keyword == "OBS":
                    section = "obs"
                    layer = None
                else:
                    raise ValueError(f"{path}:{number}: unparsed LEF line: {line}")
            elif section in ("pin", "port"):
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    section = "port"
                    layer = None
                elif keyword == "LAYER" and section == "port":
                    layer = words[1]
                elif keyword == "RECT" and section == "port" and layer and len(words) == 5:
                    pin["shapes"].append((layer, *sorted_box(words[1:])))
                elif keyword == "END" and section == "port":
                    section = "pin"
                elif keyword == "END" and section == "pin":
                    section = None
                elif keyword.startswith("ANTENNA") or keyword in ("SHAPE", "CLASS", "PROPERTY"):
                    pass
                else:
                    raise ValueError(f"{path}:{number}: unparsed LEF line: {line}")
            elif section == "obs":
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and layer and len(words) == 5:
                    macro["obstructions"].append((layer, *sorted_box(words[1:])))
                elif keyword == "END":
                    section = None
                else:
                    raise ValueError(f"{path}:{number}: unparsed LEF line: {line}")
    raise ValueError(f"{path}: no complete MACRO {TOP}")


def sorted_box(words):
    x0, y0, x1, y1 = (nm(word) for word in words)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


# GDS LAYERS
# From the kit's KLayout map: the drawing, pin and label layer of each
# metal. Lines are "name purposes layer datatype".

def read_layer_map(path):
    layers = {}
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: unparsed map line: {raw.strip()}")
            name, purposes, layer, datatype = words
            number_pair = (int(layer), int(datatype))
            if name == "NAME":
                layer_name = purposes.split("/")[0]
                layers.setdefault(layer_name, {})["label"] = number_pair
                continue
            if name == "DIEAREA":
                layers["outline"] = number_pair
                continue
            purposes = set(purposes.split(","))
            entry = layers.setdefault(name, {})
            if "NET" in purposes:
                entry["drawing"] = number_pair
            elif purposes == {"LEFPIN", "PIN"}:
                entry["pin"] = number_pair
    return layers


def check_gds(part, gds_path, macro, layer_map):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds_path))
    scale = 0.001 / layout.dbu

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))

    def microns(point):
        return f"({point.x * layout.dbu:.3f} {point.y * layout.dbu:.3f})"

    # TOP CELL AND OUTLINE
    tops = [cell.name for cell in layout.top_cells()]
    part.note(f"GDS {gds_path}: top cells {', '.join(tops)}, dbu {layout.dbu} um")
    if tops != [TOP]:
        part.fault(f"top cells are {tops}, expected only {TOP}")
        if TOP not in tops:
            return
    top = layout.cell(TOP)
    width, height = macro["size"]
    if macro["origin"] != (0, 0) or (macro["foreign"] and macro["foreign"][1:] != (0, 0)):
        part.fault(f"LEF ORIGIN {macro['origin']} or FOREIGN {macro['foreign']} is not 0 0, which this check does not handle")
    expected = box(0, 0, width, height)
    part.note(f"bounding box {top.dbbox()}, LEF outline {expected.to_dtype(layout.dbu)}")
    if top.bbox() != expected:
        part.fault(f"GDS bounding box {top.dbbox()} differs from the LEF outline {expected.to_dtype(layout.dbu)}")

    def layer_index(name, purpose):
        if name not in layer_map or purpose not in layer_map[name]:
            part.fault(f"the layer map gives no {purpose} layer for {name}")
            return None
        number, datatype = layer_map[name][purpose]
        return layout.find_layer(number, datatype)

    # PINS AND LABELS
    # Pin shapes and labels of the block sit in the top cell. Each LEF pin
    # shape must be covered by pin shapes on the same layer, each connected
    # group of a pin's shapes must hold a label of the pin's name, and every
    # pin shape or label in the top cell must belong to a LEF pin.
    shapes_by_layer = {}
    for name, pin in macro["pins"].items():
        for layer, *rectangle in pin["shapes"]:
            shapes_by_layer.setdefault(layer, []).append((name, box(*rectangle)))

    mismatches = []
    checked_shapes = 0
    checked_labels = 0
    for layer, shapes in sorted(shapes_by_layer.items()):
        pin_index = layer_index(layer, "pin")
        label_index = layer_index(layer, "label")
        gds_pins = db.Region()
        labels = []
        if pin_index is not None:
            gds_pins = db.Region(top.shapes(pin_index))
        if label_index is not None:
            labels = [(shape.text_string, shape.text.trans.disp.to_p())
                      for shape in top.shapes(label_index).each(db.Shapes.STexts)]
        lef_all = db.Region()
        lef_by_pin = {}
        for name, rectangle in shapes:
            checked_shapes += 1
            lef_all.insert(rectangle)
            lef_by_pin.setdefault(name, db.Region()).insert(rectangle)
            if not (db.Region(rectangle) - gds_pins).is_empty():
                mismatches.append(f"{name} {layer} {rectangle.to_dtype(layout.dbu)}: no GDS pin shape covers it")
        for name, region in sorted(lef_by_pin.items()):
            for polygon in region.merged().each():
                if not any(text == name and polygon.inside(point) for text, point in labels):
                    mismatches.append(f"{name} {layer} {polygon.bbox().to_dtype(layout.dbu)}: no label {name} on it")
        extra = gds_pins - lef_all
        for polygon in list(extra.each())[:10]:
            mismatches.append(f"GDS pin shape {layer} {polygon.bbox().to_dtype(layout.dbu)} is no LEF pin shape")
        for text, point in labels:
            checked_labels += 1
            if text not in lef_by_pin:
                mismatches.append(f"GDS label {text} on {layer} at {microns(point)} names no LEF pin on {layer}")
            elif not any(polygon.inside(point) for polygon in lef_by_pin[text].merged().each()):
                mismatches.append(f"GDS label {text} on {layer} at {microns(point)} is outside its LEF pin shapes")
        part.note(f"pins on {layer}: {len(shapes)} LEF shapes, {gds_pins.count()} GDS pin shapes, {len(labels)} GDS labels")
    part.note(f"compared {checked_shapes} LEF pin shapes and {checked_labels} GDS labels of {len(macro['pins'])} pins")
    for message in mismatches:
        part.fault(message)

    # LAYOUT UNDER OPEN LEF AREAS
    # Where the LEF neither obstructs nor has a pin, the parent may route,
    # so the GDS must hold nothing of that layer there.
    die = db.Region(box(0, 0, width, height))
    for layer in ROUTING_LAYERS + ("li1", "met5"):
        blocked = db.Region()
        for obstruction_layer, *rectangle in macro["obstructions"]:
            if obstruction_layer == layer:
                blocked.insert(box(*rectangle))
        for _, rectangle in shapes_by_layer.get(layer, []):
            blocked.insert(rectangle)
        open_area = die - blocked
        if open_area.is_empty():
            part.note(f"open LEF area on {layer}: none")
            continue
        found = db.Region()
        for purpose in ("drawing", "pin"):
            index = layer_index(layer, purpose)
            if index is not None:
                found += db.Region(top.begin_shapes_rec_touching(index, open_area.bbox()))
        inside = found & open_area
        area = open_area.area() * layout.dbu * layout.dbu
        part.note(f"open LEF area on {layer}: {area:.1f} um2 in {open_area.count()} parts, GDS shapes there: {inside.count()}")
        if not inside.is_empty():
            first = inside.bbox().to_dtype(layout.dbu)
            part.fault(f"GDS has {layer} layout where the LEF leaves {layer} open, within {first}")


# TIMING SESSIONS

def run_session(part_name, out, environment, command):
    log = out / f"{part_name}.log"
    with open(log, "w") as stream:
        result = subprocess.run(command + [str(SCRIPT)], env={**os.environ, **environment},
                                stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    verdicts = re.findall(rf"^views-read \S+: (PASS|FAIL)", text, re.M)
    for line in re.findall(r"^FAIL .*$", text, re.M)[:20]:
        print(line)
    if result.returncode == 0 and verdicts == ["PASS"]:
        print(f"views-read {part_name}: PASS")
        return True
    if not verdicts:
        print(f"FAIL {part_name}: the session stopped with status {result.returncode} before its verdict, see {log}")
    print(f"views-read {part_name}: FAIL")
    return False


def read_table(path):
    with open(path) as source:
        return {row["port"]: row for row in csv.DictReader(source, delimiter="\t")}


def session_name(mode, corner):
    return f"timing_{corner}" if mode == "func" else f"timing_{corner}_{mode}"


def check_corners(part, out, mode):
    tables = {}
    for corner in CORNERS:
        path = out / f"{session_name(mode, corner)}.tsv"
        if not path.exists():
            part.fault(f"{path.name} is missing, so the corners cannot be compared")
            return
        tables[corner] = read_table(path)
    slow, typical, fast = (tables[corner] for corner in CORNERS)

    # The same ports are timed, held or without arcs at every corner.
    for port, row in slow.items():
        for corner in CORNERS[1:]:
            other = tables[corner].get(port)
            if other is None or other["class"] != row["class"]:
                part.fault(f"{port} is {row['class']} at {CORNERS[0]}, {other['class'] if other else 'missing'} at {corner}")

    # Slow above typical above fast, for the clock tree paths and for every
    # clock-to-output arc.
    compared = 0
    worst = None
    for port, row in sorted(slow.items()):
        if row["class"] == "clock":
            pairs = [("min clock tree path", "tree_min"), ("max clock tree path", "tree_max")]
        elif row["class"] == "timed" and row["direction"] == "output":
            pairs = [("clock to output", "clock_to_output")]
        else:
            continue
        for label, column in pairs:
            try:
                values = [float(tables[corner][port][column]) for corner in CORNERS]
            except (KeyError, ValueError):
                part.fault(f"{port} {label} is not a number at every corner")
                continue
            compared += 1
            ratio = values[2] / values[0] if values[0] else float("inf")
            if worst is None or ratio > worst[0]:
                worst = (ratio, port, label, values)
            if not values[0] > values[1] > values[2]:
                part.fault(f"{port} {label}: ss {values[0]:.3f}, tt {values[1]:.3f}, ff {values[2]:.3f} ns, not slow above fast")
    part.note(f"compared {compared} clock tree paths and clock-to-output arcs at ss, tt and ff")
    if worst:
        ratio, port, label, values = worst
        part.note(f"closest: {port} {label}, ss {values[0]:.3f}, tt {values[1]:.3f}, ff {values[2]:.3f} ns (ff/ss {ratio:.2f})")
    if not compared:
        part.fault("no clock tree path or clock-to-output arc to compare")


# MODELS AGAINST THE BLOCK
# The wrapper's port slacks against the block's own, timed on the routed
# netlist with its SPEF under the same budgets. The tolerance is derived in
# the integration notes, section Hand-off views. An input's bound grows
# with the driving cell's delay at the wrapper, which drives the net as one
# lump. A clock that enters at more than one pin binds every arc to each
# of them, so the wrapper may also fall short by the spread of its arrivals
# at those pins.
TOLERANCE = 0.010
DRIVE_SHARE = 0.10


def number(text):
    return float(text) if text else None


def pin_spread(model):
    arrivals = {}
    for row in model.values():
        if row["class"] == "clock":
            arrivals.setdefault(row["clock"], []).append((float(row["pin_early"]), float(row["pin_late"])))
    spread = {}
    for clock, pins in arrivals.items():
        early = [pin[0] for pin in pins]
        late = [pin[1] for pin in pins]
        spread[clock] = max(max(early) - min(early), max(late) - min(late))
    return spread


def check_block(part, out, slacks):
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode} {corner}"
            model_path = out / f"{session_name(mode, corner)}.tsv"
            block_path = slacks / f"{mode}_{corner}.tsv"
            missing = [str(path) for path in (model_path, block_path) if not path.exists()]
            if missing:
                part.fault(f"{name}: {', '.join(missing)} missing")
                continue
            model = read_table(model_path)
            block = read_table(block_path)
            try:
                spread = pin_spread(model)
            except (KeyError, ValueError):
                part.fault(f"{name}: no clock pin arrivals in {model_path.name}")
                continue
            compared = 0
            worst = None
            skipped = []
            model_only = []
            for port in sorted(set(model) | set(block)):
                if port in model and port not in block and model[port]["class"] == "no_arc":
                    model_only.append(port)
                    continue
                if port not in model or port not in block:
                    part.fault(f"{name} {port}: only in the {'block' if port in block else 'model'} table")
                    continue
                ours, theirs = model[port], block[port]
                if "clock" in (ours["class"], theirs["class"]) or "constant" in (ours["class"], theirs["class"]):
                    if ours["class"] != theirs["class"]:
                        part.fault(f"{name} {port}: {ours['class']} in the model, {theirs['class']} in the block")
                    continue
                if not ours["clock"]:
                    if ours["setup"] or ours["hold"]:
                        skipped.append(port)
                    continue
                above = TOLERANCE + DRIVE_SHARE * (number(ours["drive"]) or 0.0)
                below = above + spread.get(ours["clock"], 0.0)
                for check in ("setup", "hold"):
                    try:
                        value, reference = number(ours[check]), number(theirs[check])
                    except ValueError:
                        part.fault(f"{name} {port} {check}: unparsed slack '{ours[check]}' or '{theirs[check]}'")
                        continue
                    if value is None and reference is None:
                        continue
                    if value is None or reference is None:
                        part.fault(f"{name} {port} {check}: slack {ours[check] or 'none'} in the model, "
                                   f"{theirs[check] or 'none'} in the block")
                        continue
                    compared += 1
                    difference = value - reference
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, port, check, value, reference)
                    if not -below <= difference <= above:
                        part.fault(f"{name} {port} {check}: model {value:+.3f} ns, block {reference:+.3f} ns, "
                                   f"{difference:+.3f} ns apart, outside -{below:.3f} to +{above:.3f} ns")
            if not compared:
                part.fault(f"{name}: no port slack to compare")
                continue
            difference, port, check, value, reference = worst
            spreads = ", ".join(f"{clock} {value:.3f}" for clock, value in sorted(spread.items()))
            part.note(f"{name}: {compared} port slacks compared, farthest {port} {check} {difference:+.3f} ns "
                      f"(model {value:+.3f}, block {reference:+.3f}); clock pin spread {spreads} ns")
            if model_only:
                part.note(f"{name}: model pins without arcs that the block does not time: {', '.join(model_only)}")
            if skipped:
                part.note(f"{name}: not compared, no budget against a clock: {', '.join(skipped)}")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views as a parent design would.")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--pins", type=Path, required=True)
    parser.add_argument("--slacks", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob("*.txt")) + list(out.glob("*.tsv")) + list(out.glob("*.log")):
        old.unlink()
    lef = arguments.views / f"{TOP}.lef"
    results = []

    # PART A, THE ABSTRACT IN A TOP FLOORPLAN
    results.append(run_session("lef", out, {
        "VIEWS_READ_PART": "lef", "VIEWS_READ_OUT": str(out), "VIEWS_READ_LEF": str(lef),
        "VIEWS_READ_DEF": str(arguments.def_file), "VIEWS_READ_NETLIST": str(arguments.netlist),
        "VIEWS_READ_PINS": str(arguments.pins)}, ["openroad", "-no_init", "-exit"]))

    # PART B, THE GDS AGAINST THE ABSTRACT
    gds = Part("gds", out)
    try:
        macro = read_lef(lef)
        layer_map = read_layer_map(Path(os.environ["PDK_ROOT"]) / "sky130A/libs.tech/klayout/tech/sky130A.map")
        check_gds(gds, arguments.gds, macro, layer_map)
    except Exception as error:
        gds.fault(f"{type(error).__name__}: {error}")
    results.append(gds.finish())

    # PART C, THE TIMING MODELS AGAINST THE PORT BUDGETS
    for mode in MODES:
        for corner in CORNERS:
            name = f"{TOP}_{corner}" if mode == "func" else f"{TOP}_{corner}_{mode}"
            results.append(run_session(session_name(mode, corner), out, {
                "VIEWS_READ_PART": "timing", "VIEWS_READ_OUT": str(out), "VIEWS_READ_CORNER": corner,
                "VIEWS_READ_MODE": mode, "VIEWS_READ_LIB": str(arguments.views / f"{name}.lib"),
                "VIEWS_READ_EARLY": str(arguments.views / f"{name}_early.lib"),
                "VIEWS_READ_SDC": str(arguments.views / f"{TOP}_{mode}.sdc")}, ["sta", "-no_init", "-exit"]))
        corners = Part("corners" if mode == "func" else f"corners_{mode}", out)
        check_corners(corners, out, mode)
        results.append(corners.finish())

    # PART D, THE TIMING MODELS AGAINST THE BLOCK
    block = Part("block", out)
    check_block(block, out, arguments.slacks)
    results.append(block.finish())

    verdict = "PASS" if all(results) else "FAIL"
    print(f"views-read: {verdict}, {results.count(False)} of {len(results)} parts failed, summaries in {out}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
