import gzip
import re
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
WANTED = ("direction", "function", "next_state", "clear", "preset", "clocked_on", "clock_gate_enable_pin",
          "clock_gate_test_pin", "clock_gate_out_pin", "clock_gating_integrated_cell", "state_function")


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.flops = []
        self.latches = []
        self.clock_gate = False

    def direction(self, pin):
        return self.pins.get(pin, {}).get("direction")

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.flops:
            return "flop"
        if self.latches:
            return "latch"
        outputs = [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "output"]
        if outputs and all("function" in self.pins[pin] for pin in outputs):
            return "logic"
        return "other"


def read_cells(paths, wanted=None):
    cells = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise LibertyError(f"{path} is missing")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            parse(handle, cells, wanted)
    return cells


def parse(handle, cells, wanted):
    depth = 0
    cell = None
    group = None
    group_depth = None
    for line in handle:
        if "{" in line:
            match = GROUP.match(line)
            if match:
                kind, argument = match[1], match[2]
                if kind == "cell" and depth == 1:
                    name = argument.strip()
                    cell = None
                    if (wanted is None or name in wanted) and name not in cells:
                        cell = cells[name] = Cell(name)
                elif cell is not None and depth == 2 and kind in ("pin", "bus", "ff", "latch"):
                    # a macro's data and address pins stand in bus groups, and a macro read without them would
                    # seem to have no outputs at all
                    group = {"kind": kind, "name": argument.strip()}
                    group_depth = depth + 1
                    if kind in ("pin", "bus"):
                        cell.pins[group["name"]] = group
                    elif kind == "ff":
                        cell.flops.append(group)
                    else:
                        cell.latches.append(group)
            depth += line.count("{")
        if cell is not None and ":" in line:
            match = ATTRIBUTE.match(line)
            if match and match[1] in WANTED:
                value = match[2].strip().strip('"')
                if match[1] == "clock_gating_integrated_cell" and depth == 2:
                    cell.clock_gate = True
                elif group is not None and depth == group_depth:
                    group[match[1]] = value
        if "}" in line:
            depth -= line.count("}")
            if group is not None and depth < group_depth:
                group = None
                group_depth = None
            if depth < 2:
                cell = None


# boolean functions as Python code on integers, each bit one pattern
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def compile_function(text, mask_name="mask"):
    tokens = []
    for match in TOKEN.finditer(text):
        if match[1] is not None:
            tokens.append(("name", match[1]))
        elif match[2].strip():
            tokens.append(("op", match[2]))
    position = [0]
    names = []

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            result = f"({mask_name} ^ {primary()})"
        elif kind == "op" and value == "(":
            result = disjunction()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced function '{text}'")
        elif kind == "name" and value in ("0", "1"):
            result = "0" if value == "0" else mask_name
        elif kind == "name":
            if value not in names:
                names.append(value)
            result = f"v[{value!r}]"
        else:
            raise LibertyError(f"unreadable function '{text}'")
        while peek() == ("op", "'"):
            take()
            result = f"({mask_name} ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif kind == "name" or (kind == "op" and value in "!("):
                pass
            else:
                return result
            result = f"({result} & {exclusive()})"

    def disjunction():
        result = conjunction()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            result = f"({result} | {conjunction()})"
        return result

    code = disjunction()
    if position[0] != len(tokens):
        raise LibertyError(f"unreadable function '{text}'")
    return eval(f"lambda v, {mask_name}: {code}"), names
