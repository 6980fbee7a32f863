import gzip
import re

CELL_NAME = re.compile(r"^(?P<family>.+?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?)[a-zA-Z]*)_ASAP7_75t_(?P<vt>[A-Z]+)$")
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class LibertyError(Exception):
    pass


def split_name(name):
    match = CELL_NAME.match(name)
    if not match:
        return None
    return match.group("family"), match.group("drive"), match.group("vt")


def drive_value(drive):
    digits = re.match(r"x(p?)(\d+)(?:p(\d+))?", drive)
    if digits.group(1):
        return float("0." + digits.group(2))
    value = float(digits.group(2))
    if digits.group(3):
        value += float("0." + digits.group(3))
    return value


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {})
                elif kind == "pin" and cell is not None and stack[-2] == "cell":
                    pin = name
                    cell[pin] = [None, None]
                line = line[group.end():]
            elif "{" in line:
                stack.append("other")
            elif pin is not None and stack and stack[-1] == "pin":
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) in ("direction", "function"):
                    index = 0 if attribute.group(1) == "direction" else 1
                    cell[pin][index] = attribute.group(2).strip()
            for _ in range(line.count("}")):
                if not stack:
                    raise LibertyError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "cell":
                    cell = None
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise LibertyError(f"{path}: no cells")
    return {name: {pin: tuple(value) for pin, value in pins.items()} for name, pins in cells.items()}


# BOOLEAN FUNCTIONS
# Liberty precedence, high to low: ' and !, ^, AND (*, & or a space), OR (+ or |).

TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]\.]*)|(?P<const>[01])|(?P<op>[!'()*&+|^]))")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"cannot read function {text!r} at {position}")
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", match.group("const")))
        else:
            tokens.append(("op", match.group("op")))
    return tokens


class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise LibertyError(f"trailing tokens in function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
                factors.append(self.parse_xor())
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                factors.append(self.parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def parse_unary(self):
        kind, value = self.take()
        if (kind, value) == ("op", "!"):
            node = ("not", self.parse_unary())
        elif (kind, value) == ("op", "("):
            node = self.parse_or()
            if self.take() != ("op", ")"):
                raise LibertyError(f"missing ) in function {self.text!r}")
        elif kind == "name":
            node = ("pin", value)
        elif kind == "const":
            node = ("const", int(value))
        else:
            raise LibertyError(f"unexpected {value!r} in function {self.text!r}")
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", node)
        return node

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        if node[0] == "not":
            return self.names(node[1])
        return set().union(*(self.names(child) for child in node[1]))

    def evaluate(self, masks, full, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            if node[1] not in masks:
                raise LibertyError(f"function {self.text!r} reads unknown pin {node[1]}")
            return masks[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full & ~self.evaluate(masks, full, node[1])
        values = [self.evaluate(masks, full, child) for child in node[1]]
        result = values[0]
        for value in values[1:]:
            if kind == "and":
                result &= value
            elif kind == "or":
                result |= value
            else:
                result ^= value
        return result


def input_masks(pins):
    rows = 1 << len(pins)
    full = (1 << rows) - 1
    masks = {}
    for index, pin in enumerate(pins):
        mask = 0
        for row in range(rows):
            if (row >> index) & 1:
                mask |= 1 << row
        masks[pin] = mask
    return masks, full


# Smallest input sets that, held at 1 with the rest at 0, make a monotone function true (its AND
# terms), or, held at 0 with the rest at 1, make it false (its OR terms).
def minimal_sets(mask, count, ones):
    everything = (1 << count) - 1
    found = []
    for subset in range(1 << count):
        row = subset if ones else everything ^ subset
        if bool((mask >> row) & 1) != ones:
            continue
        minimal = True
        for bit in range(count):
            if subset >> bit & 1:
                smaller = subset & ~(1 << bit)
                row = smaller if ones else everything ^ smaller
                if bool((mask >> row) & 1) == ones:
                    minimal = False
                    break
        if minimal:
            found.append(subset)
    return found


def is_monotone(mask, count):
    for row in range(1 << count):
        if not (mask >> row) & 1:
            continue
        for bit in range(count):
            if not (row >> bit & 1) and not (mask >> (row | 1 << bit)) & 1:
                return False
    return True


# The Liberty files write AOI211 as "(!A1 * !B * !C) + (!A2 * !B * !C)", so counting literals in the
# text would ban it too. The terms are taken from the truth table of the complement instead.
def two_level_terms(function, pins, kind):
    masks, full = input_masks(pins)
    inner = full & ~Expression(function).evaluate(masks, full)
    if not is_monotone(inner, len(pins)):
        return None
    if kind == "aoi":
        sets = minimal_sets(inner, len(pins), True)
    else:
        sets = minimal_sets(inner, len(pins), False)
    return [[pins[bit] for bit in range(len(pins)) if subset >> bit & 1] for subset in sets]
