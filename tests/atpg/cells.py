import itertools
import os
import re


def default_liberty():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("cells: PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")


# liberty groups

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.|\\\n)*)"|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


def tokenize(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"liberty: cannot read {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1).replace("\\\n", " "))
        elif match.group(2):
            yield ("punct", match.group(2))
        elif match.group(3):
            yield ("word", match.group(3))


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(tokens, index):
    # tokens[index] is the group's name, followed by its arguments and a brace
    kind = tokens[index][1]
    index += 2
    args = []
    while tokens[index] != ("punct", ")"):
        if tokens[index][0] != "punct":
            args.append(tokens[index][1])
        index += 1
    index += 1
    if tokens[index] != ("punct", "{"):
        raise ValueError(f"liberty: group {kind} has no body")
    group = Group(kind, args)
    index += 1
    while tokens[index] != ("punct", "}"):
        name = tokens[index][1]
        following = tokens[index + 1]
        if following == ("punct", ":"):
            words = []
            index += 2
            while tokens[index] != ("punct", ";"):
                words.append(tokens[index][1])
                index += 1
            group.attributes[name] = " ".join(words)
            index += 1
        elif following == ("punct", "("):
            close = index + 2
            depth = 1
            while depth:
                if tokens[close] == ("punct", "("):
                    depth += 1
                elif tokens[close] == ("punct", ")"):
                    depth -= 1
                close += 1
            if close < len(tokens) and tokens[close] == ("punct", "{"):
                child, index = parse_group(tokens, index)
                group.groups.append(child)
            else:
                index = close
                if index < len(tokens) and tokens[index] == ("punct", ";"):
                    index += 1
        else:
            raise ValueError(f"liberty: unexpected {name!r} in {kind}")
    return group, index + 1


def cell_groups(path, names):
    text = open(path).read()
    found = {}
    for name in names:
        match = re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
        if not match:
            raise SystemExit(f"cells: {name} is not in {path}")
        depth = 0
        end = match.end() - 1
        while True:
            character = text[end]
            if character == '"':
                end = text.index('"', end + 1)
            elif character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        tokens = list(tokenize(text[match.start():end + 1]))
        found[name], _ = parse_group(tokens, 0)
    return found


# boolean functions

class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"cells: cannot read function {text!r}")
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cells: trailing text in function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                node = ("and", node, self.parse_unary())
            elif token is not None and (token == "(" or token == "!" or re.match(r"\w", token)):
                node = ("and", node, self.parse_unary())
            else:
                return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("cells: unbalanced parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"\w", token):
            node = ("var", token)
        else:
            raise ValueError(f"cells: unexpected {token!r}")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def value(self, assignment, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return assignment[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.value(assignment, node[1])
        left = self.value(assignment, node[1])
        right = self.value(assignment, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


class Function:
    """A boolean function of named inputs, evaluated exactly in three values on bit lanes.

    A lane value is a pair (zero, one) of masks, and X sets both. The output is 1 in a lane where
    some prime implicant holds on the known inputs, which is exact for any X pattern."""

    def __init__(self, inputs, table):
        self.inputs = list(inputs)
        self.table = table
        self.ones = self.primes(1)
        self.zeros = self.primes(0)

    @classmethod
    def from_text(cls, text, inputs=None):
        expression = Expression(text)
        names = sorted(expression.variables()) if inputs is None else list(inputs)
        missing = expression.variables() - set(names)
        if missing:
            raise ValueError(f"cells: function {text!r} uses {sorted(missing)}")
        table = []
        for bits in itertools.product((0, 1), repeat=len(names)):
            table.append(expression.value(dict(zip(names, bits))))
        return cls(names, table)

    def primes(self, polarity):
        count = len(self.inputs)
        implicants = []
        for cube in itertools.product((0, 1, None), repeat=count):
            free = [index for index, bit in enumerate(cube) if bit is None]
            covered = True
            for fill in itertools.product((0, 1), repeat=len(free)):
                bits = list(cube)
                for index, bit in zip(free, fill):
                    bits[index] = bit
                if self.table[int("".join(map(str, bits)) or "0", 2)] != polarity:
                    covered = False
                    break
            if covered:
                implicants.append(cube)

        def contains(big, small):
            return all(b is None or b == s for b, s in zip(big, small))

        primes = [cube for cube in implicants
                  if not any(other != cube and contains(other, cube) for other in implicants)]
        return [tuple((index, bit) for index, bit in enumerate(cube) if bit is not None) for cube in primes]

    def lanes(self, values, full):
        zero = 0
        one = 0
        for cube in self.ones:
            term = full
            for index, bit in cube:
                term &= values[index][1] & ~values[index][0] if bit else values[index][0] & ~values[index][1]
                if not term:
                    break
            one |= term
        for cube in self.zeros:
            term = full
            for index, bit in cube:
                term &= values[index][1] & ~values[index][0] if bit else values[index][0] & ~values[index][1]
                if not term:
                    break
            zero |= term
        undecided = full & ~(zero | one)
        return (zero | undecided, one | undecided)


# cell models

class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = []
        self.flops = []
        self.latches = []
        self.tables = []
        internal = set()
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction", "").strip('"')
            for pin_name in pin.args:
                if direction == "input":
                    self.inputs.append(pin_name)
                elif direction == "output":
                    self.outputs.append(pin_name)
                    text = pin.attributes.get("function", pin.attributes.get("state_function"))
                    if text is None:
                        raise SystemExit(f"cells: {name}/{pin_name} has no function")
                    self.functions[pin_name] = text.strip('"')
                elif direction == "internal":
                    internal.add(pin.attributes.get("internal_node", pin_name).strip('"'))
                else:
                    raise SystemExit(f"cells: {name}/{pin_name} has direction {direction!r}")
        for flop in group.find("ff"):
            self.add_state(flop.args)
            self.flops.append({
                "state": flop.args,
                "clock": self.input_function(flop.attributes["clocked_on"]),
                "next": self.input_function(flop.attributes["next_state"]),
                "clear": self.input_function(flop.attributes.get("clear")),
                "preset": self.input_function(flop.attributes.get("preset")),
            })
        for latch in group.find("latch"):
            self.add_state(latch.args)
            self.latches.append({
                "state": latch.args,
                "enable": self.input_function(latch.attributes["enable"]),
                "data": self.input_function(latch.attributes["data_in"]),
                "clear": self.input_function(latch.attributes.get("clear")),
                "preset": self.input_function(latch.attributes.get("preset")),
            })
        for table in group.find("statetable"):
            inputs = table.args[0].split()
            nodes = table.args[1].split()
            if len(nodes) != 1:
                raise SystemExit(f"cells: {name} statetable with {len(nodes)} nodes")
            self.state.append(nodes[0])
            self.tables.append({"inputs": inputs, "node": nodes[0],
                                "rows": self.table_rows(table.attributes["table"], len(inputs))})
        for node in internal:
            if node not in self.state:
                raise SystemExit(f"cells: {name} has internal node {node} without state")
        for flop in self.flops:
            if flop["clear"] and flop["preset"]:
                raise SystemExit(f"cells: {name} has both clear and preset, which is not modelled")
        self.output_functions = {pin: Function.from_text(text, self.inputs + self.state)
                                 for pin, text in self.functions.items()}
        self.sequential = bool(self.state)

    def add_state(self, names):
        # the inverted state (IQN) is kept as a function of the first name
        self.state.append(names[0])
        if len(names) > 1:
            self.functions = {pin: text.replace(names[1], f"!{names[0]}") if re.search(r"\b" + names[1] + r"\b", text) else text
                              for pin, text in self.functions.items()}

    def input_function(self, text):
        if text is None:
            return None
        return Function.from_text(text.strip('"'), self.inputs)

    @staticmethod
    def table_rows(text, count):
        rows = []
        for row in text.strip('"').split(","):
            fields = [field.split() for field in row.replace("\\", " ").split(":")]
            if len(fields) != 3 or len(fields[0]) != count or len(fields[1]) != 1 or len(fields[2]) != 1:
                raise SystemExit(f"cells: cannot read statetable row {row!r}")
            for symbol in fields[0]:
                if symbol not in ("L", "H", "-"):
                    raise SystemExit(f"cells: statetable input {symbol!r} is not modelled")
            if fields[1][0] != "-" or fields[2][0] not in ("L", "H", "N"):
                raise SystemExit(f"cells: statetable row {row!r} is not modelled")
            rows.append((fields[0], fields[2][0]))
        return rows


def read_cells(names, path=None):
    path = path or default_liberty()
    return {name: Cell(name, group) for name, group in cell_groups(path, sorted(set(names))).items()}
