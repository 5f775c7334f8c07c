import argparse
import json
import re
import sys

INPUTS = (["smp_clk"] + [f"smp_i[{bit}]" for bit in range(3, -1, -1)] + [f"smp_q[{bit}]" for bit in range(3, -1, -1)]
          + ["clk_core", "rst_n", "spi_sclk", "spi_csn", "spi_mosi", "tck", "tms", "tdi", "trst_n"]
          + [f"scan_in[{bit}]" for bit in range(7, -1, -1)] + ["scan_en", "test_mode"])
OUTPUTS = ["spi_miso", "irq", "busy", "tdo"] + [f"scan_out[{bit}]" for bit in range(7, -1, -1)]
CLOCK = "clk_core"

# procedure names of the scan procedure, and the steps that the testbench prints for them
STEPS = {"test_setup": 1, "load_unload": 2, "capture": 3}

WORD = re.compile(r"(?:[^\s{};:=\"'\\/]|/(?![/*]))+")

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class Refused(Exception):
    pass


class Token:
    def __init__(self, kind, text, line, offset):
        self.kind = kind
        self.text = text
        self.line = line
        self.offset = offset

    def __repr__(self):
        return f"{self.text!r} (line {self.line})"


class Statement:
    def __init__(self, tokens, body, line):
        self.tokens = tokens
        self.body = body
        self.line = line
        self.label = None


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\n":
            line += 1
            position += 1
        elif char.isspace():
            position += 1
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = length if end < 0 else end
        elif text.startswith("/*", position):
            end = text.find("*/", position)
            if end < 0:
                raise Refused(f"line {line}: comment is not closed")
            line += text.count("\n", position, end)
            position = end + 2
        elif text.startswith("{*", position):
            end = text.find("*}", position)
            if end < 0:
                raise Refused(f"line {line}: annotation is not closed")
            line += text.count("\n", position, end)
            tokens.append(Token("annotation", text[position + 2:end], line, position))
            position = end + 2
        elif char in "\"'":
            end = text.find(char, position + 1)
            if end < 0 or char == '"' and "\n" in text[position:end]:
                raise Refused(f"line {line}: {char} string is not closed")
            kind = "name" if char == '"' else "expression"
            tokens.append(Token(kind, text[position + 1:end], line, position))
            line += text.count("\n", position, end)
            position = end + 1
        elif char in "{};:=":
            tokens.append(Token("punct", char, line, position))
            position += 1
        elif char == "\\":
            raise Refused(f"line {line}: escape sequence {text[position:position + 3]!r} in data is not supported")
        else:
            match = WORD.match(text, position)
            if not match:
                raise Refused(f"line {line}: unexpected character {char!r}")
            tokens.append(Token("word", match.group(0), line, position))
            position = match.end()
    return tokens


def parse_block(tokens, index, closing):
    statements = []
    current = []
    while index < len(tokens):
        token = tokens[index]
        if token.kind == "punct" and token.text == "}":
            if current:
                raise Refused(f"line {token.line}: statement {' '.join(t.text for t in current)!r} lacks its ';'")
            if not closing:
                raise Refused(f"line {token.line}: unexpected '}}'")
            return statements, index + 1
        if token.kind == "punct" and token.text == ";":
            if current:
                statements.append(Statement(current, None, current[0].line))
            current = []
            index += 1
        elif token.kind == "punct" and token.text == "{":
            body, index = parse_block(tokens, index + 1, True)
            statements.append(Statement(current, body, current[0].line if current else token.line))
            current = []
        elif token.kind == "annotation":
            if not current or current[-1].text != "Ann":
                raise Refused(f"line {token.line}: annotation without Ann")
            current.pop()
            index += 1
        else:
            current.append(token)
            index += 1
    if closing:
        raise Refused("end of file inside a block")
    if current:
        raise Refused(f"line {current[0].line}: statement lacks its ';' at the end of the file")
    return statements, index


def split_label(statement):
    tokens = statement.tokens
    if len(tokens) >= 2 and tokens[0].kind in ("name", "word") and tokens[1].kind == "punct" and tokens[1].text == ":":
        statement.label = tokens[0].text
        statement.tokens = tokens[2:]
    return statement


def keyword(statement):
    return statement.tokens[0].text if statement.tokens and statement.tokens[0].kind == "word" else None


def parse_time(text, where):
    match = re.fullmatch(r"\s*([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)\s*([a-z]*)\s*", text)
    if not match or match.group(2) not in UNITS and match.group(2) != "":
        raise Refused(f"{where}: time expression '{text}' is not a plain time")
    value = float(match.group(1)) * (UNITS[match.group(2)] if match.group(2) else 1e12)
    return round(value)


class Stil:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.text = text
        statements, _ = parse_block(tokenize(text), 0, False)
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.chains = {}
        self.bursts = {}
        self.executed = []
        if not statements or keyword(statements[0]) != "STIL":
            raise Refused("the file does not begin with a STIL statement")
        version = statements[0].tokens[1].text if len(statements[0].tokens) > 1 else ""
        if version != "1.0" or statements[0].body:
            raise Refused(f"line {statements[0].line}: only STIL 1.0 without extensions is read")
        for statement in statements[1:]:
            word = keyword(statement)
            handler = {
                "Header": None,
                "Signals": self.read_signals,
                "SignalGroups": self.read_groups,
                "Timing": self.read_timing,
                "ScanStructures": self.read_scan,
                "PatternBurst": self.read_burst,
                "PatternExec": self.read_exec,
                "Procedures": self.read_procedures,
                "MacroDefs": self.read_macros,
                "Pattern": self.read_pattern,
            }
            if word not in handler:
                raise Refused(f"line {statement.line}: block {word or statement.tokens[0].text!r} is not understood")
            if handler[word]:
                handler[word](statement)
        self.check_signals()

    def read_signals(self, block):
        for statement in block.body or []:
            if len(statement.tokens) != 2 or statement.tokens[0].kind != "name":
                raise Refused(f"line {statement.line}: signal declaration not understood")
            name = statement.tokens[0].text
            kind = statement.tokens[1].text
            if kind not in ("In", "Out"):
                raise Refused(f"line {statement.line}: signal {name} of type {kind} is not supported")
            if name in self.signals:
                raise Refused(f"line {statement.line}: signal {name} declared twice")
            for attribute in statement.body or []:
                if keyword(attribute) not in ("ScanIn", "ScanOut"):
                    raise Refused(f"line {attribute.line}: signal attribute {attribute.tokens[0].text} not understood")
            self.signals[name] = kind

    def expand_names(self, text, where):
        names = []
        for part in text.split("+"):
            part = part.strip()
            match = re.fullmatch(r'"([^"]+)"|([A-Za-z_][\w\[\]]*)', part)
            if not match:
                raise Refused(f"{where}: signal expression '{text}' not understood")
            name = match.group(1) or match.group(2)
            if name in self.signals:
                names.append(name)
            elif name in self.groups:
                names.extend(self.groups[name])
            else:
                raise Refused(f"{where}: unknown signal {name}")
        return names

    def read_groups(self, block):
        if len(block.tokens) != 1:
            raise Refused(f"line {block.line}: named SignalGroups blocks are not supported")
        for statement in block.body or []:
            tokens = statement.tokens
            if len(tokens) != 3 or tokens[0].kind != "name" or tokens[1].text != "=" or tokens[2].kind != "expression":
                raise Refused(f"line {statement.line}: signal group not understood")
            for attribute in statement.body or []:
                if keyword(attribute) not in ("ScanIn", "ScanOut"):
                    raise Refused(f"line {attribute.line}: group attribute {attribute.tokens[0].text} not understood")
            name = tokens[0].text
            if name in self.signals or name in self.groups:
                raise Refused(f"line {statement.line}: group {name} is already defined")
            members = self.expand_names(tokens[2].text, f"line {statement.line}")
            if len(set(members)) != len(members):
                raise Refused(f"line {statement.line}: group {name} names a signal twice")
            self.groups[name] = members

    def resolve(self, name, where):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise Refused(f"{where}: unknown signal or group {name}")

    def read_timing(self, block):
        if len(block.tokens) != 1:
            raise Refused(f"line {block.line}: named Timing blocks are not supported")
        for table in block.body or []:
            if keyword(table) != "WaveformTable" or len(table.tokens) != 2 or table.body is None:
                raise Refused(f"line {table.line}: only WaveformTable is read in Timing")
            name = table.tokens[1].text
            period = None
            waveforms = {}
            for statement in table.body:
                word = keyword(statement)
                if word == "Period" and len(statement.tokens) == 2 and statement.tokens[1].kind == "expression":
                    period = parse_time(statement.tokens[1].text, f"line {statement.line}")
                elif word == "Waveforms" and statement.body is not None:
                    for entry in statement.body:
                        self.read_waveform(entry, waveforms)
                else:
                    raise Refused(f"line {statement.line}: {statement.tokens[0].text} in WaveformTable not understood")
            if period is None or period <= 0:
                raise Refused(f"line {table.line}: WaveformTable {name} has no period")
            self.tables[name] = {"period": period, "waveforms": waveforms, "line": table.line}

    def read_waveform(self, entry, waveforms):
        if len(entry.tokens) != 1 or entry.body is None:
            raise Refused(f"line {entry.line}: waveform entry not understood")
        signals = self.resolve(entry.tokens[0].text, f"line {entry.line}")
        for definition in entry.body:
            if len(definition.tokens) != 1 or definition.tokens[0].kind != "word" or definition.body is None:
                raise Refused(f"line {definition.line}: waveform characters not understood")
            characters = definition.tokens[0].text
            events = [[] for _ in characters]
            for event in definition.body:
                tokens = event.tokens
                if len(tokens) != 2 or tokens[0].kind != "expression" or event.body is not None:
                    raise Refused(f"line {event.line}: waveform event not understood")
                time = parse_time(tokens[0].text, f"line {event.line}")
                codes = tokens[1].text.split("/")
                if len(codes) != len(characters) and len(codes) != 1:
                    raise Refused(f"line {event.line}: {len(codes)} events for {len(characters)} waveform characters")
                for position in range(len(characters)):
                    events[position].append((time, codes[position] if len(codes) > 1 else codes[0]))
            for character, sequence in zip(characters, events):
                for signal in signals:
                    if (signal, character) in waveforms:
                        raise Refused(f"line {definition.line}: waveform {character} of {signal} defined twice")
                    waveforms[(signal, character)] = sequence

    def read_scan(self, block):
        for chain in block.body or []:
            if keyword(chain) != "ScanChain" or len(chain.tokens) != 2 or chain.body is None:
                raise Refused(f"line {chain.line}: only ScanChain is read in ScanStructures")
            name = chain.tokens[1].text
            fields = {"cells": []}
            for statement in chain.body:
                word = keyword(statement)
                values = [token.text for token in statement.tokens[1:]]
                if word == "ScanLength" and len(values) == 1 and values[0].isdigit():
                    fields["length"] = int(values[0])
                elif word in ("ScanIn", "ScanOut") and len(values) == 1:
                    fields[word] = values[0]
                elif word == "ScanCells":
                    fields["cells"] = [value.lstrip("!") for value in values]
                elif word in ("ScanInversion", "ScanMasterClock", "ScanSlaveClock"):
                    pass
                else:
                    raise Refused(f"line {statement.line}: {statement.tokens[0].text} in ScanChain not understood")
            if "length" not in fields or "ScanIn" not in fields or "ScanOut" not in fields:
                raise Refused(f"line {chain.line}: chain {name} lacks ScanLength, ScanIn or ScanOut")
            if fields["cells"] and len(fields["cells"]) != fields["length"]:
                raise Refused(f"line {chain.line}: chain {name} lists {len(fields['cells'])} cells for ScanLength "
                              f"{fields['length']}")
            self.chains[name] = fields

    def read_burst(self, block):
        if len(block.tokens) != 2:
            raise Refused(f"line {block.line}: PatternBurst without a name")
        names = []
        for statement in block.body or []:
            if keyword(statement) != "PatList" or statement.body is None:
                raise Refused(f"line {statement.line}: only PatList is read in PatternBurst")
            for entry in statement.body:
                if len(entry.tokens) != 1 or entry.body is not None:
                    raise Refused(f"line {entry.line}: pattern list entry not understood")
                names.append(entry.tokens[0].text)
        self.bursts[block.tokens[1].text] = names

    def read_exec(self, block):
        for statement in block.body or []:
            if keyword(statement) == "PatternBurst" and len(statement.tokens) == 2:
                self.executed.append(statement.tokens[1].text)
            elif keyword(statement) not in ("Timing", "Category", "Selector"):
                raise Refused(f"line {statement.line}: {statement.tokens[0].text} in PatternExec not understood")

    def read_procedures(self, block):
        for statement in block.body or []:
            if len(statement.tokens) != 1 or statement.body is None:
                raise Refused(f"line {statement.line}: procedure definition not understood")
            self.procedures[statement.tokens[0].text] = statement.body

    def read_macros(self, block):
        for statement in block.body or []:
            if len(statement.tokens) != 1 or statement.body is None:
                raise Refused(f"line {statement.line}: macro definition not understood")
            self.macros[statement.tokens[0].text] = statement.body

    def read_pattern(self, block):
        if len(block.tokens) != 2 or block.body is None:
            raise Refused(f"line {block.line}: Pattern without a name")
        self.patterns[block.tokens[1].text] = block.body

    def check_signals(self):
        declared = {name for name, kind in self.signals.items() if kind == "In"}
        if declared != set(INPUTS):
            raise Refused(f"inputs differ from the chip's: missing {sorted(set(INPUTS) - declared)}, "
                          f"unknown {sorted(declared - set(INPUTS))}")
        declared = {name for name, kind in self.signals.items() if kind == "Out"}
        if declared != set(OUTPUTS):
            raise Refused(f"outputs differ from the chip's: missing {sorted(set(OUTPUTS) - declared)}, "
                          f"unknown {sorted(declared - set(OUTPUTS))}")


class Timing:
    """the testbench's view of one waveform table, refused where it cannot apply it"""

    def __init__(self, stil, name):
        table = stil.tables[name]
        self.name = name
        self.period = table["period"]
        self.codes = {}
        drive_times = set()
        clock_times = set()
        strobe_times = set()
        pulses = set()
        for (signal, character), events in table["waveforms"].items():
            where = f"waveform {character} of {signal} in table {name}"
            if any(time < 0 or time >= self.period for time, _ in events):
                raise Refused(f"{where}: event outside the period")
            if [time for time, _ in events] != sorted(time for time, _ in events):
                raise Refused(f"{where}: events out of order")
            if stil.signals[signal] == "In":
                levels = [(time, code) for time, code in events]
                if any(code not in ("D", "U") for _, code in levels):
                    raise Refused(f"{where}: only D and U are applied to inputs")
                if len(levels) == 1:
                    self.codes[(signal, character)] = "0" if levels[0][1] == "D" else "1"
                    (clock_times if signal == CLOCK else drive_times).add(levels[0][0])
                    continue
                if levels and levels[0] == (0, "D"):
                    levels = levels[1:]
                if signal != CLOCK or [code for _, code in levels] != ["U", "D"]:
                    raise Refused(f"{where}: only {CLOCK} may pulse, and only high then low")
                pulses.add((levels[0][0], levels[1][0]))
                self.codes[(signal, character)] = "P"
            else:
                compares = [(time, code) for time, code in events if code != "X"]
                if any(code not in ("L", "H") for _, code in compares) or len(compares) > 1:
                    raise Refused(f"{where}: only one edge strobe of L or H, or X alone, is compared")
                if compares:
                    strobe_times.add(compares[0][0])
                    self.codes[(signal, character)] = compares[0][1]
                else:
                    self.codes[(signal, character)] = "X"
        for label, times in [("input drive", drive_times), (f"{CLOCK} drive", clock_times), ("strobe", strobe_times),
                             (f"{CLOCK} pulse", pulses)]:
            if len(times) != 1:
                raise Refused(f"table {name}: {len(times)} different {label} times, the testbench takes exactly one")
        self.drive = drive_times.pop()
        self.clock = clock_times.pop()
        self.strobe = strobe_times.pop()
        self.rise, self.fall = pulses.pop()
        if self.clock > self.rise:
            raise Refused(f"table {name}: {CLOCK} is driven low after its pulse rises")
        if len({self.drive, self.rise, self.fall, self.strobe}) != 4 or self.strobe == self.clock:
            raise Refused(f"table {name}: inputs, {CLOCK} edges and the strobe must not share a time, as the order "
                          f"of events at one time is not defined")

    def plusargs(self):
        return [f"+period_ps={self.period}", f"+drive_ps={self.drive}", f"+clock_ps={self.clock}",
                f"+rise_ps={self.rise}", f"+fall_ps={self.fall}", f"+strobe_ps={self.strobe}"]

    def describe(self):
        return (f"table {self.name}: period {self.period / 1000:g} ns, inputs at {self.drive / 1000:g} ns, "
                f"{CLOCK} pulse {self.rise / 1000:g} to {self.fall / 1000:g} ns, strobe at {self.strobe / 1000:g} ns")


class Expansion:
    def __init__(self, stil):
        self.stil = stil
        self.state = {}
        self.table = None
        self.timing = None
        self.vectors = []
        self.pattern = 0
        self.captured = 0
        self.calls = []
        self.labels = []
        self.flushes = []
        self.longest = max((chain["length"] for chain in stil.chains.values()), default=None)

    def run(self):
        stil = self.stil
        if len(stil.executed) != 1 or stil.executed[0] not in stil.bursts:
            raise Refused("PatternExec must name exactly one PatternBurst that is defined")
        for name in stil.bursts[stil.executed[0]]:
            if name not in stil.patterns:
                raise Refused(f"pattern block {name} of the burst is not defined")
            self.block(stil.patterns[name], None, "pattern", None)
        if not self.vectors:
            raise Refused("the pattern blocks give no vector")

    def data(self, tokens, where):
        text = "".join(token.text for token in tokens)
        if any(token.kind != "word" for token in tokens) or not text:
            raise Refused(f"{where}: data not understood")
        return text

    def assign(self, statement, parameters, where):
        if statement.body is not None:
            raise Refused(f"{where}: a block inside a vector is not understood")
        tokens = statement.tokens
        if len(tokens) < 3 or tokens[1].text != "=" or tokens[0].kind not in ("name", "word"):
            raise Refused(f"{where}: assignment not understood")
        signals = self.stil.resolve(tokens[0].text, where)
        characters = self.data(tokens[2:], where)
        if len(characters) != len(signals):
            raise Refused(f"{where}: {len(characters)} characters for the {len(signals)} signals of {tokens[0].text}")
        for signal, character in zip(signals, characters):
            if character == "#":
                character = self.take(tokens[0].text, signal, parameters, where)
            elif character == "%":
                raise Refused(f"{where}: '%' substitution is not supported")
            if (signal, character) not in self.timing.codes:
                raise Refused(f"{where}: waveform character {character!r} is not defined for {signal} in table "
                              f"{self.table}")
            self.state[signal] = character

    def take(self, name, signal, parameters, where):
        if parameters is None:
            raise Refused(f"{where}: '#' outside a procedure or macro")
        key = name if name in parameters else signal
        if key not in parameters:
            raise Refused(f"{where}: no data passed for {signal}")
        stream = parameters[key]
        if stream["next"] >= len(stream["data"]):
            raise Refused(f"{where}: the data of {key} passed on line {stream['line']} ({len(stream['data'])} characters) "
                          f"runs out")
        character = stream["data"][stream["next"]]
        stream["next"] += 1
        return character

    def emit(self, step, where):
        if self.timing is None:
            raise Refused(f"{where}: vector before any waveform table is selected")
        inputs = []
        for signal in INPUTS:
            if signal not in self.state:
                raise Refused(f"{where}: input {signal} has no value yet")
            inputs.append(self.timing.codes[(signal, self.state[signal])])
        outputs = [self.timing.codes[(signal, self.state[signal])] if signal in self.state else "X" for signal in OUTPUTS]
        tag = self.pattern if step == STEPS["capture"] else self.captured
        self.vectors.append((step, tag, "".join(inputs), "".join(outputs)))

    def select(self, statement, where):
        if len(statement.tokens) != 2 or statement.tokens[1].text not in self.stil.tables:
            raise Refused(f"{where}: waveform table not defined")
        name = statement.tokens[1].text
        if self.table is not None and name != self.table:
            raise Refused(f"{where}: a second waveform table ({name}) is not supported")
        self.table = name
        if self.timing is None:
            self.timing = Timing(self.stil, name)

    def referenced(self, statements, parameters):
        keys = set()
        for statement in statements:
            if keyword(statement) not in ("V", "Vector"):
                continue
            for assignment in statement.body or []:
                tokens = assignment.tokens
                name = tokens[0].text
                characters = "".join(token.text for token in tokens[2:])
                for signal, character in zip(self.stil.resolve(name, f"line {assignment.line}"), characters):
                    if character == "#":
                        keys.add(name if name in parameters else signal)
        return keys & set(parameters)

    def block(self, statements, parameters, context, step):
        for statement in statements:
            split_label(statement)
            where = f"line {statement.line}"
            word = keyword(statement)
            if context == "pattern" and statement.label:
                match = re.fullmatch(r"pattern (\d+)", statement.label)
                if match:
                    number = int(match.group(1))
                    if number != self.pattern + 1:
                        raise Refused(f"{where}: label {statement.label!r} follows pattern {self.pattern}")
                    # a pattern without a capture (the chain test) is unloaded as it was loaded
                    if self.pattern > self.captured:
                        self.flushes.append(self.pattern)
                        self.captured = self.pattern
                    self.pattern = number
                    self.labels.append(number)
            if word in ("W", "WaveformTable"):
                self.select(statement, where)
            elif word in ("V", "Vector"):
                for assignment in statement.body or []:
                    self.assign(assignment, parameters, f"line {assignment.line}")
                if len(statement.tokens) != 1:
                    raise Refused(f"{where}: vector statement not understood")
                self.emit(step or 0, where)
            elif word in ("C", "Condition"):
                for assignment in statement.body or []:
                    self.assign(assignment, parameters, f"line {assignment.line}")
            elif word == "Shift" and context in ("procedure", "macro") and statement.body is not None:
                keys = self.referenced(statement.body, parameters)
                if not keys:
                    raise Refused(f"{where}: Shift takes no passed data")
                while any(parameters[key]["next"] < len(parameters[key]["data"]) for key in keys):
                    self.block(statement.body, parameters, context, step)
            elif word == "Loop" and statement.body is not None:
                if len(statement.tokens) != 2 or not statement.tokens[1].text.isdigit():
                    raise Refused(f"{where}: loop count not understood")
                for _ in range(int(statement.tokens[1].text)):
                    self.block(statement.body, parameters, context, step)
            elif word in ("Call", "Macro") and context == "pattern":
                self.call(statement, word, where)
            else:
                raise Refused(f"{where}: statement {' '.join(token.text for token in statement.tokens[:3])!r} "
                              f"is not understood in a {context}")

    def call(self, statement, word, where):
        definitions = self.stil.procedures if word == "Call" else self.stil.macros
        if len(statement.tokens) != 2 or statement.tokens[1].text not in definitions:
            raise Refused(f"{where}: {word} of an undefined {'procedure' if word == 'Call' else 'macro'}")
        name = statement.tokens[1].text
        if name not in STEPS:
            raise Refused(f"{where}: {name} is not a step of the scan procedure")
        if self.timing is None:
            raise Refused(f"{where}: {word} before any waveform table is selected")
        parameters = {}
        strobes = 0
        for assignment in statement.body or []:
            tokens = assignment.tokens
            if len(tokens) < 3 or tokens[1].text != "=" or assignment.body is not None:
                raise Refused(f"line {assignment.line}: passed data not understood")
            key = tokens[0].text
            signals = self.stil.resolve(key, f"line {assignment.line}")
            text = self.data(tokens[2:], f"line {assignment.line}")
            if key in parameters:
                raise Refused(f"line {assignment.line}: data for {key} passed twice")
            if len(signals) > 1 and len(text) % len(signals):
                raise Refused(f"line {assignment.line}: {len(text)} characters do not fill group {key}")
            for position, character in enumerate(text):
                signal = signals[position % len(signals)]
                code = self.timing.codes.get((signal, character))
                if code is None:
                    raise Refused(f"line {assignment.line}: waveform character {character!r} is not defined for "
                                  f"{signal}")
                strobes += code in "LH" and self.stil.signals[signal] == "Out"
            parameters[key] = {"data": text, "next": 0, "line": assignment.line, "tokens": tokens[2:]}
        step = STEPS[name]
        tag = self.pattern if step == STEPS["capture"] else self.captured
        start = len(self.vectors)
        self.block(definitions[name], parameters, "procedure" if word == "Call" else "macro", step)
        for key, stream in parameters.items():
            if stream["next"] != len(stream["data"]):
                raise Refused(f"line {stream['line']}: {len(stream['data'])} characters passed for {key}, "
                              f"{name} takes {stream['next']}")
            size = len(self.stil.resolve(key, where))
            if step == STEPS["load_unload"] and self.longest is not None and len(stream["data"]) != self.longest * size:
                raise Refused(f"line {stream['line']}: {len(stream['data'])} characters passed for {key}, the "
                              f"longest chain takes {self.longest}")
        if step == STEPS["capture"]:
            self.captured = self.pattern
        self.calls.append({"procedure": name, "line": statement.line, "vectors": len(self.vectors) - start,
                           "first": start, "strobes": strobes, "tag": tag,
                           "data": {key: stream["tokens"] for key, stream in parameters.items()}})


def expand(path):
    stil = Stil(path)
    expansion = Expansion(stil)
    expansion.run()
    return stil, expansion


def static_vectors(statements, length):
    """vectors of one call counted from the procedure's text, with every Shift pass taking one bit a chain"""
    def vectors_in(body):
        counted = taking = 0
        for statement in body:
            split_label(statement)
            if keyword(statement) in ("V", "Vector"):
                counted += 1
                taking += any("#" in token.text for assignment in statement.body or [] for token in assignment.tokens[2:])
        return counted, taking

    outside, taken = vectors_in(statements)
    shifts = [statement for statement in statements if keyword(statement) == "Shift"]
    if not shifts:
        return outside
    inside, taking = vectors_in(shifts[0].body)
    if len(shifts) > 1 or not taking or (length - taken) % taking:
        return None
    return outside + inside * (length - taken) // taking


def recount(stil, expansion):
    """counts strobes from the text of the passed data and each procedure's own constants, and compares"""
    problems = []
    compared = {}
    for step, tag, inputs, outputs in expansion.vectors:
        compared[tag] = compared.get(tag, 0) + sum(code in "LH" for code in outputs)
    from_data = {}
    for call in expansion.calls:
        from_data[call["tag"]] = from_data.get(call["tag"], 0) + call["strobes"]
    constants = {tag: compared.get(tag, 0) - from_data.get(tag, 0) for tag in set(compared) | set(from_data)}
    if any(constants.values()):
        problems.append("strobes that no passed data gives: " + ", ".join(
            f"pattern {tag}: {count}" for tag, count in sorted(constants.items()) if count)[:400])
    expected_vectors = sum(call["vectors"] for call in expansion.calls)
    if expected_vectors != len(expansion.vectors):
        problems.append(f"{len(expansion.vectors)} vectors expanded, the calls account for {expected_vectors}")
    for call in expansion.calls:
        definitions = stil.procedures if call["procedure"] in stil.procedures else stil.macros
        longest = max((len("".join(token.text for token in tokens)) // len(stil.resolve(key, "call"))
                       for key, tokens in call["data"].items()), default=0)
        counted = static_vectors(definitions[call["procedure"]], longest)
        if counted != call["vectors"]:
            problems.append(f"the call of {call['procedure']} on line {call['line']} gave {call['vectors']} vectors, "
                            f"its text {counted}")
            break
        if call["procedure"] == "load_unload" and counted != expansion.longest + 1:
            problems.append(f"the call of load_unload on line {call['line']} takes {counted} vectors, not the "
                            f"{expansion.longest + 1} of a shift of the longest chain")
            break
    if expansion.labels != list(range(1, len(expansion.labels) + 1)):
        problems.append("pattern labels are not numbered 1, 2, 3 and so on")
    loads = [call for call in expansion.calls if call["procedure"] == "load_unload"]
    captures = [call for call in expansion.calls if call["procedure"] == "capture"]
    if len(loads) != len(expansion.labels) + 1 or len(captures) + len(expansion.flushes) != len(expansion.labels):
        problems.append(f"{len(loads)} load_unload and {len(captures)} capture calls for {len(expansion.labels)} "
                        f"patterns")
    if expansion.flushes not in ([], [1]):
        problems.append(f"patterns {expansion.flushes} have no capture, which only pattern 1, the chain test, may lack")
    return compared, problems


def data_offset(tokens, position):
    """file offset of one character of passed data, which may be split over several words"""
    for token in tokens:
        if position < len(token.text):
            return token.offset + position
        position -= len(token.text)
    raise IndexError(position)


def write_vectors(expansion, path):
    with open(path, "w") as output:
        output.write(",".join(INPUTS) + " " + ",".join(OUTPUTS) + "\n")
        for step, tag, inputs, outputs in expansion.vectors:
            output.write(f"{step} {tag} {inputs} {outputs}\n")


def kept(expansion, compared, last):
    """vectors and strobes per pattern up to the unload of pattern last, which the testbench stops after"""
    if last is None:
        return len(expansion.vectors), dict(compared)
    vectors = 0
    for step, tag, inputs, outputs in expansion.vectors:
        if tag > last:
            break
        vectors += 1
    return vectors, {tag: count for tag, count in compared.items() if tag <= last}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil")
    parser.add_argument("--vectors", help="flat vector file for the testbench")
    parser.add_argument("--summary", help="counts and timing as JSON")
    parser.add_argument("--last-pattern", type=int, help="stop after the unload of this pattern")
    args = parser.parse_args()
    try:
        stil, expansion = expand(args.stil)
        compared, problems = recount(stil, expansion)
    except Refused as error:
        print(f"stil vectors: {args.stil} refused: {error}")
        sys.exit(1)
    for problem in problems:
        print(f"stil vectors: {args.stil} refused: {problem}")
    if problems:
        sys.exit(1)
    last = args.last_pattern
    patterns = len(expansion.labels)
    if last is not None and not 1 <= last <= patterns:
        print(f"stil vectors: pattern {last} is not among the {patterns}")
        sys.exit(1)
    vectors, strobes = kept(expansion, compared, last)
    print(f"stil vectors: {patterns} patterns, {len(expansion.vectors)} vectors, {sum(compared.values())} strobes "
          f"to compare, {expansion.timing.describe()}")
    if args.vectors:
        write_vectors(expansion, args.vectors)
        print(f"stil vectors: {len(expansion.vectors)} vectors to {args.vectors}")
    if args.summary:
        json.dump({"patterns": patterns, "last": last or patterns, "vectors": vectors, "strobes": sum(strobes.values()),
                   "per_pattern": {str(tag): count for tag, count in sorted(strobes.items())},
                   "plusargs": expansion.timing.plusargs()}, open(args.summary, "w"), indent=1)


if __name__ == "__main__":
    main()
