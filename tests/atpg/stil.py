import re

TOKEN = re.compile(r"""\s+|//[^\n]*|Ann\s*\{\*.*?\*\}|"([^"]*)"|'([^']*)'|([{};=:])|([^\s{};=:"']+)""", re.S)


class StilError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"cannot read {text[position:position + 30]!r}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("name", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("expression", match.group(2)))
        elif match.group(3):
            tokens.append(("punct", match.group(3)))
        elif match.group(4):
            tokens.append(("word", match.group(4)))
    return tokens


class Statement:
    """Words up to a semicolon, or up to a block, with an optional label before them."""

    def __init__(self, label, words, block):
        self.label = label
        self.words = words
        self.block = block

    @property
    def keyword(self):
        return self.words[0][1] if self.words else None


def parse_block(tokens, index, closing):
    statements = []
    label = None
    words = []
    while index < len(tokens):
        token = tokens[index]
        if token == ("punct", "}"):
            if not closing:
                raise StilError("unbalanced }")
            if words:
                raise StilError(f"statement {words} has no semicolon")
            return statements, index + 1
        if token == ("punct", ";"):
            statements.append(Statement(label, words, None))
            label = None
            words = []
            index += 1
        elif token == ("punct", "{"):
            block, index = parse_block(tokens, index + 1, True)
            statements.append(Statement(label, words, block))
            label = None
            words = []
        elif token == ("punct", ":") and len(words) == 1 and not label:
            label = words[0][1]
            words = []
            index += 1
        elif token == ("punct", "=") and words:
            # an assignment's value runs to the semicolon and may be split over lines
            value = []
            index += 1
            while tokens[index] != ("punct", ";"):
                if tokens[index][0] not in ("word", "expression"):
                    raise StilError(f"unexpected {tokens[index][1]!r} in the value of {words[-1][1]}")
                value.append(tokens[index][1])
                index += 1
            words.append(("value", "".join(value) if tokens[index - 1][0] == "word" else " ".join(value)))
        else:
            words.append(token)
            index += 1
    if closing:
        raise StilError("missing }")
    if words:
        raise StilError(f"statement {words} has no semicolon")
    return statements, index


def parse_time(text):
    match = re.fullmatch(r"\s*([0-9.]+)\s*(ns|ps|us)?\s*", text)
    if not match:
        raise StilError(f"time expression {text!r} is not a plain time")
    scale = {"ps": 0.001, "ns": 1.0, "us": 1000.0, None: 1.0}[match.group(2)]
    return float(match.group(1)) * scale


DRIVES = {"D": 0, "U": 1, "N": None}
COMPARES = {"L": "L", "H": "H", "X": "X", "x": "X"}


class Waveform:
    def __init__(self):
        self.events = {}

    def add(self, characters, time, events):
        choices = events.split("/")
        if len(choices) not in (1, len(characters)):
            raise StilError(f"events {events} do not match waveform characters {characters}")
        for position, character in enumerate(characters):
            event = choices[position] if len(choices) > 1 else choices[0]
            if event not in DRIVES and event not in COMPARES:
                raise StilError(f"event {event} is not supported")
            self.events.setdefault(character, []).append((time, event))


class Program:
    """The parts of a STIL file that a tester runs: signals, groups, one waveform table, procedures,
    macros and the pattern statements."""

    def __init__(self, path):
        text = open(path).read()
        statements, _ = parse_block(tokenize(text), 0, False)
        if not statements or statements[0].keyword != "STIL":
            raise StilError("the file does not start with a STIL statement")
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = []
        self.scan_chains = {}
        for statement in statements[1:]:
            keyword = statement.keyword
            if keyword == "Signals":
                for signal in statement.block:
                    name, direction = signal.words[0][1], signal.words[1][1]
                    if direction not in ("In", "Out"):
                        raise StilError(f"signal {name} has direction {direction}")
                    self.signals[name] = direction
            elif keyword == "SignalGroups":
                for group in statement.block:
                    if len(group.words) != 2 or group.words[1][0] != "value":
                        raise StilError(f"cannot read signal group {group.words}")
                    members = [member.strip().strip('"') for member in group.words[1][1].split("+")]
                    for member in members:
                        if member not in self.signals:
                            raise StilError(f"group {group.words[0][1]} names unknown signal {member}")
                    self.groups[group.words[0][1]] = members
            elif keyword == "Timing":
                for table in statement.block:
                    if table.keyword == "WaveformTable":
                        self.tables[table.words[1][1]] = self.read_table(table)
            elif keyword == "ScanStructures":
                for chain in statement.block:
                    if chain.keyword == "ScanChain":
                        self.scan_chains[chain.words[1][1]] = {
                            item.keyword: [word[1] for word in item.words[1:]] for item in chain.block}
            elif keyword == "Procedures":
                for procedure in statement.block:
                    self.procedures[procedure.words[0][1]] = procedure.block
            elif keyword == "MacroDefs":
                for macro in statement.block:
                    self.macros[macro.words[0][1]] = macro.block
            elif keyword == "Pattern":
                self.patterns.append(statement.block)
            elif keyword in ("Header", "PatternBurst", "PatternExec", "Include", "UserKeywords", "SignalGroupsDomain"):
                continue
            else:
                raise StilError(f"block {keyword} is not supported")
        if not self.patterns:
            raise StilError("the file has no Pattern block")

    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"unknown signal or group {name}")

    def read_table(self, table):
        period = None
        waveforms = {}
        for item in table.block:
            if item.keyword == "Period":
                period = parse_time(item.words[1][1])
            elif item.keyword == "Waveforms":
                for target in item.block:
                    for signal in self.members(target.words[0][1]):
                        waveform = waveforms.setdefault(signal, Waveform())
                        for definition in target.block:
                            characters = definition.words[0][1]
                            for event in definition.block:
                                if len(event.words) != 2 or event.words[0][0] != "expression":
                                    raise StilError(f"cannot read event {event.words}")
                                waveform.add(characters, parse_time(event.words[0][1]), event.words[1][1])
        if period is None:
            raise StilError(f"waveform table {table.words[1][1]} has no period")
        return {"period": period, "waveforms": waveforms}


class Strobe:
    def __init__(self, signal, expected, pattern, vector):
        self.signal = signal
        self.expected = expected
        self.pattern = pattern
        self.vector = vector


class Runner:
    """Runs the pattern block on a tester model.

    tester.apply(events, strobes) gets one vector as time-ordered drive events (time, signal, 0/1/None) and
    the strobe times, and returns the values read. A strobe in an unload belongs to the pattern loaded
    before it, and one in a capture to the pattern of its label."""

    def __init__(self, program, tester, load_procedure="load_unload", shift_length=None):
        self.program = program
        self.shift_length = shift_length
        self.tester = tester
        self.load_procedure = load_procedure
        self.table = None
        self.wfc = {}
        self.pattern = 0
        self.captured = 0
        self.vectors = 0
        self.strobes = 0

    def run(self):
        for block in self.program.patterns:
            self.run_block(block, None)

    def run_block(self, block, parameters, in_procedure=None):
        for statement in block:
            if statement.label:
                match = re.fullmatch(r"pattern\s+(\d+)", statement.label)
                if match:
                    # a pattern without a capture (the chain test) is unloaded as it was loaded
                    if self.pattern > self.captured:
                        self.captured = self.pattern
                    self.pattern = int(match.group(1))
            keyword = statement.keyword
            if keyword == "W":
                name = statement.words[1][1]
                if name not in self.program.tables:
                    raise StilError(f"waveform table {name} is not defined")
                self.table = self.program.tables[name]
            elif keyword in ("V", "C"):
                self.assign(statement.block, parameters)
                if keyword == "V":
                    self.vector(in_procedure)
            elif keyword == "Shift":
                self.shift(statement.block, parameters, in_procedure)
            elif keyword == "Loop":
                for _ in range(int(statement.words[1][1])):
                    self.run_block(statement.block, parameters, in_procedure)
            elif keyword in ("Call", "Macro"):
                name = statement.words[1][1]
                table = self.program.procedures if keyword == "Call" else self.program.macros
                if name not in table:
                    raise StilError(f"{keyword} {name} is not defined")
                arguments = self.arguments(statement.block or [])
                if name == self.load_procedure and self.shift_length is not None:
                    for signal, data in arguments.items():
                        if len(data["text"]) != self.shift_length:
                            raise StilError(f"{signal} gets {len(data['text'])} characters in pattern {self.pattern},"
                                            f" not {self.shift_length}")
                self.run_block(table[name], arguments, name)
                if keyword == "Call" and name != self.load_procedure:
                    self.captured = self.pattern
                for signal, data in arguments.items():
                    if data["position"] != len(data["text"]):
                        raise StilError(f"{name} in pattern {self.pattern} leaves {len(data['text']) - data['position']}"
                                        f" characters of {signal} unused")
            elif keyword == "Stop":
                return
            else:
                raise StilError(f"statement {keyword} is not supported")

    def arguments(self, block):
        arguments = {}
        for item in block:
            if len(item.words) != 2 or item.words[1][0] != "value":
                raise StilError(f"cannot read argument {item.words}")
            members = self.program.members(item.words[0][1])
            text = item.words[1][1]
            if len(members) == 1:
                arguments[members[0]] = {"text": text, "position": 0}
            else:
                if len(text) % len(members):
                    raise StilError(f"data of {item.words[0][1]} does not fill its {len(members)} signals")
                for offset, member in enumerate(members):
                    arguments[member] = {"text": text[offset::len(members)], "position": 0}
        return arguments

    def assign(self, block, parameters):
        for item in block or []:
            if len(item.words) != 2 or item.words[1][0] != "value":
                raise StilError(f"cannot read assignment {item.words}")
            members = self.program.members(item.words[0][1])
            text = item.words[1][1]
            if len(text) != len(members):
                raise StilError(f"{item.words[0][1]} gets {len(text)} characters for {len(members)} signals")
            for signal, character in zip(members, text):
                if character in "#%":
                    data = (parameters or {}).get(signal)
                    if data is None or data["position"] >= len(data["text"]):
                        raise StilError(f"no data left for {signal} in pattern {self.pattern}")
                    value = data["text"][data["position"]]
                    if character == "#":
                        data["position"] += 1
                    character = value
                self.wfc[signal] = character

    def shift(self, block, parameters, in_procedure):
        used = set()
        for statement in block:
            for item in statement.block or []:
                members = self.program.members(item.words[0][1])
                used.update(signal for signal, character in zip(members, item.words[1][1]) if character == "#")
        remaining = {len(parameters[signal]["text"]) - parameters[signal]["position"]
                     for signal in used if signal in (parameters or {})}
        if len(remaining) != 1:
            raise StilError(f"shift data of unequal length {sorted(remaining)} in pattern {self.pattern}")
        for _ in range(remaining.pop()):
            self.run_block(block, parameters, in_procedure)

    def vector(self, in_procedure):
        if self.table is None:
            raise StilError("a vector comes before any W statement")
        events = []
        strobes = []
        for signal, direction in self.program.signals.items():
            character = self.wfc.get(signal)
            if character is None:
                continue
            waveform = self.table["waveforms"].get(signal)
            if waveform is None or character not in waveform.events:
                raise StilError(f"signal {signal} has no waveform {character!r}")
            for time, event in waveform.events[character]:
                if time >= self.table["period"]:
                    raise StilError(f"event of {signal} at {time} ns is past the period")
                if event in DRIVES:
                    if direction != "In":
                        raise StilError(f"output {signal} is driven")
                    events.append((time, signal, DRIVES[event]))
                else:
                    if direction != "Out":
                        raise StilError(f"input {signal} is compared")
                    if COMPARES[event] != "X":
                        pattern = self.captured if in_procedure == self.load_procedure else self.pattern
                        strobes.append((time, Strobe(signal, COMPARES[event], pattern, self.vectors)))
        self.tester.apply(sorted(events, key=lambda event: event[0]), sorted(strobes, key=lambda strobe: strobe[0]))
        self.vectors += 1
        self.strobes += len(strobes)
