import argparse
import re
import sys

CLOCKS = ("clk_dsp", "hclk")
RESETS = ("rst_dsp_n", "hresetn")
CHAINS = 8
PERIOD = 40.0

parser = argparse.ArgumentParser()
parser.add_argument("procedures")
parser.add_argument("rtl_top")
parser.add_argument("--chains", help="scan chain report from placement")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    print(f"FAIL scan procedures: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# RTL PORTS
# Only the ANSI header of the top module is read. A declaration that does
# not fit the pattern stops the check rather than being passed over.
def rtl_ports(path):
    text = re.sub(r"//[^\n]*", "", read(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+riverain_dfe\b(.*?)\)\s*;", text, re.S)
    if not header:
        stop(f"no riverain_dfe header in {path}")
    body = re.sub(r"^\s*import\s+[\w:*,\s]+;", "", header.group(1)).strip()
    if not body.startswith("("):
        stop(f"cannot read the port list of riverain_dfe in {path}")
    ports = {}
    direction = None
    bounds = None
    declaration = re.compile(
        r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg)\s+)?(?:signed\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)")
    for item in body[1:].split(","):
        item = " ".join(item.split())
        found = declaration.fullmatch(item)
        if not found:
            stop(f"cannot read the port declaration '{item}' in {path}")
        if found.group(1):
            direction = found.group(1)
            bounds = (int(found.group(2)), int(found.group(3))) if found.group(2) else None
        if direction is None:
            stop(f"port {found.group(4)} has no direction in {path}")
        name = found.group(4)
        if bounds is None:
            ports[name] = direction
        else:
            low, high = sorted(bounds)
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


ports = rtl_ports(arguments.rtl_top)

# TOKENS
source = read(arguments.procedures)
token_pattern = re.compile(r'''\s+|//[^\n]*|/\*.*?\*/|"[^"]*"|'[^']*'|[{};=:]|[^\s{};=:"']+''', re.S)
tokens = []
line = 1
position = 0
while position < len(source):
    found = token_pattern.match(source, position)
    if not found:
        stop(f"line {line}: cannot read '{source[position:position + 20]}'")
    text = found.group(0)
    if not (text.isspace() or text.startswith("//") or text.startswith("/*")):
        tokens.append((text, line))
    line += text.count("\n")
    position = found.end()


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, ahead=0):
        if self.index + ahead < len(self.tokens):
            return self.tokens[self.index + ahead][0]
        return None

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return self.tokens[-1][1] if self.tokens else 0

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            stop(f"unexpected end of file, expected {expected or 'more'}")
        text, line = self.tokens[self.index]
        if expected is not None and text != expected:
            stop(f"line {line}: expected '{expected}', found '{text}'")
        self.index += 1
        return text

    def name(self):
        text = self.take()
        if text.startswith('"'):
            return text[1:-1]
        if re.fullmatch(r"[A-Za-z_]\w*", text):
            return text
        stop(f"line {self.line()}: expected a name, found '{text}'")

    def time(self):
        text = self.take()
        found = re.fullmatch(r"'\s*(\d+(?:\.\d+)?)\s*ns\s*'", text)
        if not found:
            stop(f"line {self.line()}: cannot read the time {text}")
        return float(found.group(1))


reader = Reader(tokens)

# STIL FILE
signals = {}
groups = {}
tables = {}
chains = {}
procedures = {}
macros = {}


def expand(reference, line):
    if reference in groups:
        return groups[reference]
    if reference in signals:
        return [reference]
    stop(f"line {line}: {reference} is neither a Signal nor a SignalGroup")


def read_assignments():
    assignments = []
    reader.take("{")
    while reader.peek() != "}":
        line = reader.line()
        reference = reader.name()
        reader.take("=")
        words = []
        while reader.peek() not in (";", None):
            words.append(reader.take())
        reader.take(";")
        data = ""
        repeat = None
        for word in words:
            if repeat is None and re.fullmatch(r"\\r\d+", word):
                repeat = int(word[2:])
                continue
            if not re.fullmatch(r"[A-Za-z0-9#]+", word):
                stop(f"line {line}: cannot read the vector data '{word}'")
            data += word * (repeat or 1)
            repeat = None
        if repeat is not None or not data:
            stop(f"line {line}: no vector data for {reference}")
        members = expand(reference, line)
        if len(data) != len(members):
            stop(f"line {line}: {reference} has {len(members)} signals and {len(data)} characters")
        assignments.extend(zip(members, data))
    reader.take("}")
    seen = set()
    for signal, _ in assignments:
        if signal in seen:
            stop(f"line {reader.line()}: {signal} is set twice in one statement")
        seen.add(signal)
    return assignments


def read_body():
    statements = []
    reader.take("{")
    while reader.peek() != "}":
        line = reader.line()
        if reader.peek(1) == ":":
            reader.name()
            reader.take(":")
            if reader.peek() != "V":
                stop(f"line {line}: a label stands before '{reader.peek()}', not a vector")
        keyword = reader.take()
        if keyword == "W":
            statements.append(("W", reader.name(), line))
            reader.take(";")
        elif keyword in ("V", "C"):
            statements.append((keyword, read_assignments(), line))
        elif keyword == "Shift":
            statements.append(("Shift", read_body(), line))
        else:
            stop(f"line {line}: the statement '{keyword}' is outside the subset this check reads")
    reader.take("}")
    return statements


def read_signals():
    reader.take("{")
    while reader.peek() != "}":
        line = reader.line()
        name = reader.name()
        direction = reader.take()
        if direction not in ("In", "Out", "InOut", "Supply", "Pseudo"):
            stop(f"line {line}: unknown direction {direction} for {name}")
        reader.take(";")
        if name in signals:
            stop(f"line {line}: Signal {name} is declared twice")
        signals[name] = direction
    reader.take("}")


def read_groups():
    reader.take("{")
    while reader.peek() != "}":
        line = reader.line()
        name = reader.name()
        reader.take("=")
        expression = reader.take()
        reader.take(";")
        if not (expression.startswith("'") and expression.endswith("'")):
            stop(f"line {line}: cannot read the group expression for {name}")
        members = []
        for term in expression[1:-1].split("+"):
            term = term.strip()
            found = re.fullmatch(r'"([^"]+)"|([A-Za-z_]\w*)', term)
            if not found:
                stop(f"line {line}: cannot read '{term}' in group {name}")
            members.extend(expand(found.group(1) or found.group(2), line))
        if name in groups or name in signals:
            stop(f"line {line}: {name} is declared twice")
        groups[name] = members
    reader.take("}")


def read_timing():
    reader.take("{")
    while reader.peek() != "}":
        line = reader.line()
        reader.take("WaveformTable")
        name = reader.name()
        table = {"period": None, "waveforms": [], "line": line}
        reader.take("{")
        while reader.peek() != "}":
            keyword = reader.take()
            if keyword == "Period":
                table["period"] = reader.time()
                reader.take(";")
            elif keyword == "Waveforms":
                reader.take("{")
                while reader.peek() != "}":
                    reference_line = reader.line()
                    members = expand(reader.name(), reference_line)
                    reader.take("{")
                    while reader.peek() != "}":
                        characters = reader.take()
                        if not re.fullmatch(r"[A-Za-z0-9]+", characters):
                            stop(f"line {reader.line()}: cannot read the waveform characters '{characters}'")
                        events = []
                        reader.take("{")
                        while reader.peek() != "}":
                            event_time = reader.time()
                            letters = reader.take().split("/")
                            reader.take(";")
                            if len(letters) == 1:
                                letters = letters * len(characters)
                            if len(letters) != len(characters) or any(letter not in "DULHXT" for letter in letters):
                                stop(f"line {reader.line()}: events do not fit '{characters}'")
                            events.append((event_time, letters))
                        reader.take("}")
                        for index, character in enumerate(characters):
                            sequence = [(event_time, letters[index]) for event_time, letters in events]
                            table["waveforms"].append((set(members), character, sequence, reference_line))
                    reader.take("}")
                reader.take("}")
            else:
                stop(f"line {reader.line()}: '{keyword}' in WaveformTable is outside the subset this check reads")
        reader.take("}")
        tables[name] = table
    reader.take("}")


def read_scan():
    reader.take("{")
    while reader.peek() != "}":
        line = reader.line()
        reader.take("ScanChain")
        name = reader.name()
        chain = {"line": line}
        reader.take("{")
        while reader.peek() != "}":
            keyword = reader.take()
            if keyword == "ScanLength":
                length = reader.take()
                if not length.isdigit():
                    stop(f"line {reader.line()}: cannot read the length {length}")
                chain["length"] = int(length)
            elif keyword in ("ScanIn", "ScanOut"):
                chain[keyword] = reader.name()
            else:
                stop(f"line {reader.line()}: '{keyword}' in ScanChain is outside the subset this check reads")
            reader.take(";")
        reader.take("}")
        chains[name] = chain
    reader.take("}")


def read_blocks(store):
    reader.take("{")
    while reader.peek() != "}":
        line = reader.line()
        name = reader.name()
        if name in store:
            stop(f"line {line}: {name} is defined twice")
        store[name] = read_body()
    reader.take("}")


reader.take("STIL")
reader.take("1.0")
reader.take(";")
blocks = {
    "Signals": read_signals,
    "SignalGroups": read_groups,
    "Timing": read_timing,
    "ScanStructures": read_scan,
    "Procedures": lambda: read_blocks(procedures),
    "MacroDefs": lambda: read_blocks(macros),
}
seen_blocks = set()
while reader.peek() is not None:
    line = reader.line()
    keyword = reader.take()
    if keyword == "Header":
        reader.take("{")
        while reader.peek() == "Title":
            reader.take("Title")
            reader.name()
            reader.take(";")
        reader.take("}")
    elif keyword in blocks:
        if keyword in seen_blocks:
            stop(f"line {line}: a second {keyword} block")
        seen_blocks.add(keyword)
        blocks[keyword]()
    else:
        stop(f"line {line}: the block '{keyword}' is outside the subset this check reads")
for keyword in blocks:
    if keyword not in seen_blocks:
        fail(f"no {keyword} block")

# SIGNALS AGAINST THE RTL
stil_direction = {"input": "In", "output": "Out", "inout": "InOut"}
for name, direction in signals.items():
    if name not in ports:
        fail(f"Signal {name} is not a port of riverain_dfe")
    elif stil_direction[ports[name]] != direction:
        fail(f"Signal {name} is {direction} but the port is an {ports[name]}")
for name in ports:
    if name not in signals:
        fail(f"port {name} has no Signal")

# SIGNAL GROUPS
inputs = {name for name, direction in ports.items() if direction == "input"}
outputs = {name for name, direction in ports.items() if direction == "output"}
expected_groups = {
    "_pi": inputs,
    "_po": outputs,
    "_si": {f"scan_in[{bit}]" for bit in range(CHAINS)},
    "_so": {f"scan_out[{bit}]" for bit in range(CHAINS)},
    "_clocks": set(CLOCKS),
}
for name, members in expected_groups.items():
    if name not in groups:
        fail(f"no SignalGroup {name}")
    elif set(groups[name]) != members or len(groups[name]) != len(members):
        fail(f"SignalGroup {name} differs from the {len(members)} signals it should hold")

# TIMING
for name, table in tables.items():
    if table["period"] is None:
        fail(f"WaveformTable {name} has no Period")
    elif table["period"] != PERIOD:
        fail(f"WaveformTable {name} has a period of {table['period']:g} ns, not {PERIOD:g} ns")
if not tables:
    fail("no WaveformTable")


def waveform(table_name, signal, character):
    table = tables[table_name]
    found = [sequence for members, wfc, sequence, _ in table["waveforms"] if signal in members and wfc == character]
    if len(found) != 1:
        return "undefined" if not found else "ambiguous"
    sequence = found[0]
    if not sequence:
        return "other"
    letters = [letter for _, letter in sequence]
    times = [event_time for event_time, _ in sequence]
    if any(later <= earlier for earlier, later in zip(times, times[1:])) or times[-1] >= table["period"]:
        return "other"
    if letters == ["D"]:
        return "low"
    if letters == ["U"]:
        return "high"
    if letters == ["D", "U", "D"]:
        return "pulse"
    if set(letters) <= set("LHXT"):
        return "strobe"
    return "other"


# SCAN CHAINS
if len(chains) != CHAINS:
    fail(f"{len(chains)} scan chains, not {CHAINS}")
reported = {}
if arguments.chains:
    for report_line in read(arguments.chains).splitlines():
        found = re.match(r"scan_in\[(\d+)\] -> scan_out\[(\d+)\]: (\d+) flops", report_line)
        if found:
            reported[int(found.group(1))] = int(found.group(3))
    if sorted(reported) != list(range(CHAINS)):
        fail(f"{arguments.chains} does not list {CHAINS} chains")
chain_inputs = set()
for name, chain in chains.items():
    scan_in = chain.get("ScanIn", "")
    found = re.fullmatch(r"scan_in\[(\d+)\]", scan_in)
    if "length" not in chain:
        fail(f"chain {name} has no ScanLength")
    if not found:
        fail(f"chain {name} starts at '{scan_in}', not a scan_in bit")
        continue
    bit = int(found.group(1))
    chain_inputs.add(bit)
    if chain.get("ScanOut") != f"scan_out[{bit}]":
        fail(f"chain {name} ends at '{chain.get('ScanOut', '')}', not scan_out[{bit}]")
    if bit in reported and chain.get("length") != reported[bit]:
        fail(f"chain {name} has ScanLength {chain.get('length')}, the chain report gives {reported[bit]} flops")
if len(chain_inputs) != len(chains):
    fail("two chains start at the same scan_in bit")

# PROCEDURES
# Waveform characters persist from one vector to the next, so each vector is
# judged on the state that the statements before it leave, starting from
# nothing set at the top of each procedure.
def vectors(name, statements):
    state = {}
    table = None
    found = []

    def walk(statements, shift):
        nonlocal table
        for keyword, content, line in statements:
            if keyword == "W":
                if content not in tables:
                    stop(f"line {line}: {name} names the WaveformTable {content}, which is not defined")
                table = content
            elif keyword == "Shift":
                walk(content, True)
            else:
                state.update(content)
                if keyword == "V":
                    if table is None:
                        stop(f"line {line}: {name} has a vector before its W statement")
                    found.append((line, shift, dict(state), table))
    walk(statements, False)
    return found, state, table


def kind(signal, state, table):
    character = state.get(signal)
    if character is None:
        return "unset"
    if character == "#":
        return "pattern data"
    return waveform(table, signal, character)


checked_vectors = 0
captures = {clock: [] for clock in CLOCKS}
if "load_unload" not in procedures:
    fail("no load_unload procedure")
if "test_setup" not in macros:
    fail("no test_setup macro")
for name in macros:
    if name != "test_setup":
        fail(f"macro {name} is outside what this check knows")

for name, statements in list(procedures.items()) + [(name, body) for name, body in macros.items() if name == "test_setup"]:
    found, final_state, final_table = vectors(name, statements)
    if not found:
        fail(f"{name} has no vector")
    pulsed_in_procedure = set()
    shift_vectors = 0
    for line, shift, state, table in found:
        checked_vectors += 1
        where = f"{name} vector at line {line}"
        state_of = {signal: kind(signal, state, table) for signal in CLOCKS + RESETS + ("test_mode", "scan_en")}
        if state_of["test_mode"] != "high":
            fail(f"{where} holds test_mode {state_of['test_mode']}, not 1")
        if name == "test_setup":
            continue
        for reset in RESETS:
            if state_of[reset] != "high":
                fail(f"{where} holds {reset} {state_of[reset]}, not 1")
        pulsed = [clock for clock in CLOCKS if state_of[clock] == "pulse"]
        if name == "load_unload":
            if state_of["scan_en"] != "high":
                fail(f"{where} holds scan_en {state_of['scan_en']}, not 1")
            if shift:
                shift_vectors += 1
            for clock in CLOCKS:
                if shift and state_of[clock] != "pulse":
                    fail(f"{where} shifts with {clock} {state_of[clock]}, not pulsed")
                if not shift and state_of[clock] != "low":
                    fail(f"{where} holds {clock} {state_of[clock]} outside the shift, not 0")
            continue
        if state_of["scan_en"] != "low":
            fail(f"{where} captures with scan_en {state_of['scan_en']}, not 0")
        if len(pulsed) != 1:
            fail(f"{where} pulses {len(pulsed)} clock ports ({' and '.join(pulsed) or 'none'}), not one")
        for clock in CLOCKS:
            if clock not in pulsed and state_of[clock] != "low":
                fail(f"{where} holds {clock} {state_of[clock]}, not 0")
        pulsed_in_procedure.update(pulsed)
    if name == "load_unload" and shift_vectors == 0:
        fail("load_unload has no Shift vector")
    if name == "test_setup":
        for reset in RESETS:
            if final_table is not None and kind(reset, final_state, final_table) != "high":
                fail(f"test_setup leaves {reset} {kind(reset, final_state, final_table)}, not released at 1")
    if name in ("load_unload", "test_setup"):
        continue
    if len(pulsed_in_procedure) == 1:
        clock = pulsed_in_procedure.pop()
        captures[clock].append(name)
        if name.startswith("capture_") and name[len("capture_"):] in CLOCKS and name != f"capture_{clock}":
            fail(f"{name} pulses {clock}")
    elif len(pulsed_in_procedure) > 1:
        fail(f"{name} pulses {' and '.join(sorted(pulsed_in_procedure))} across its vectors")
for clock in CLOCKS:
    if not captures[clock]:
        fail(f"no capture procedure pulses {clock} alone")

# RESULT
for message in failures:
    print(f"FAIL scan procedures: {message}")
if failures:
    sys.exit(1)
capture_count = sum(len(names) for names in captures.values())
lengths = "lengths from the chain report" if arguments.chains else "lengths not compared"
print(f"PASS scan procedures: {len(signals)} signals match {len(ports)} port bits, "
      f"{capture_count} capture procedures ({', '.join(f'{clock} {len(captures[clock])}' for clock in CLOCKS)}), "
      f"{checked_vectors} vectors, {len(chains)} chains ({lengths}), period {PERIOD:g} ns")
