# ---------------------------------------------------------------------------
# cell_models.py : simulation models from Liberty function attributes
# ---------------------------------------------------------------------------

import gzip
import pathlib
import re

VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*+&|^])")


class Function:
    """Liberty function parsed into a tree of ('not'|'and'|'or'|'xor', ...) and names."""

    def __init__(self, text):
        self.tokens = TOKEN.findall(text.replace('"', ""))
        self.position = 0
        self.tree = self.parse_or() if self.tokens else None
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def parse_and(self):
        terms = [self.parse_unary()]
        # Juxtaposition is an AND in Liberty.
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        else:
            node = token
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def verilog(self, node=None):
        node = self.tree if node is None else node
        if isinstance(node, str):
            return {"0": "1'b0", "1": "1'b1"}.get(node, node)
        operator = node[0]
        parts = [self.verilog(child) for child in node[1:]]
        if operator == "not":
            return f"~{parts[0]}"
        joint = {"and": " & ", "or": " | ", "xor": " ^ "}[operator]
        return "(" + joint.join(parts) + ")"

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        if isinstance(node, str):
            return {"0": 0, "1": 1}.get(node, values.get(node))
        parts = [self.evaluate(values, child) for child in node[1:]]
        operator = node[0]
        if operator == "not":
            return 1 - parts[0]
        if operator == "and":
            return int(all(parts))
        if operator == "or":
            return int(any(parts))
        return sum(parts) % 2

# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|bus_type|type)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_0-9]+)\s*:\s*\"?([^\";]*)\"?\s*;")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, wanted, cells):
    """Add the wanted cells of one Liberty file to cells (name -> description)."""
    bus_types = {}
    cell = None
    stack = []
    with open_text(path) as stream:
        for line in stream:
            opened = line.count("{")
            closed = line.count("}")
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {"name": name, "pins": {}, "buses": {}, "ff": None, "latch": None, "icg": None}
                        cells[name] = cell
                entry = {"kind": kind, "name": name}
                stack.append(entry)
                if kind in ("bus_type", "type"):
                    bus_types[name] = entry
                elif cell is not None and kind in ("pin", "bus"):
                    entry["direction"] = None
                    entry["function"] = None
                    entry["bus_type"] = None
                    inside_bus = any(item["kind"] == "bus" for item in stack[:-1])
                    if kind == "bus":
                        cell["buses"][name] = entry
                    elif not inside_bus:
                        cell["pins"][name] = entry
                elif cell is not None and kind in ("ff", "latch"):
                    variables = [part.strip() for part in name.split(",")]
                    entry["variables"] = variables
                    cell[kind] = entry
                opened -= 1
            elif stack:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    stack[-1][key] = value.strip()
            for _ in range(opened):
                stack.append({"kind": "other", "name": ""})
            for _ in range(closed):
                if stack:
                    stack.pop()
            if cell is not None and not stack:
                cell = None
    for description in cells.values():
        for bus in description["buses"].values():
            width = bus_types.get(bus.get("bus_type"), {})
            if "bit_from" in width:
                bus["msb"] = int(width["bit_from"])
                bus["lsb"] = int(width["bit_to"])
    return cells


def liberty_files(kit, cell_names):
    """Typical-corner files of every Vt that the names use, then macro files."""
    library = pathlib.Path(kit) / "lib" / "NLDM"
    files = []
    tags = sorted({name.rsplit("_", 1)[-1] for name in cell_names if "_ASAP7_75t_" in name})
    for tag in tags:
        vt = VT_TAGS.get(tag)
        if vt is None:
            raise ValueError(f"unknown Vt tag {tag}")
        files += sorted(library.glob(f"asap7sc7p5t_*_{vt}_TT_*.lib*"))
    for name in sorted(cell_names):
        if "_ASAP7_75t_" not in name and (library / f"{name}.lib").exists():
            files.append(library / f"{name}.lib")
    return files


def read_cells(kit, cell_names):
    cells = {}
    for path in liberty_files(kit, cell_names):
        read_liberty(path, set(cell_names), cells)
        if len(cells) == len(cell_names):
            break
    for cell in cells.values():
        cell["icg"] = icg_kind(cell["pins"])
    return cells


def icg_kind(pins):
    roles = {}
    for name, pin in pins.items():
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.get(role) == "true":
                roles[role] = name
    return roles if "clock_gate_out_pin" in roles else None

# ---------------------------------------------------------------------------
# Cell classes for the chain trace
# ---------------------------------------------------------------------------


def inputs(cell):
    return sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "input")


def outputs(cell):
    return sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "output")


def state_variables(cell):
    group = cell["ff"] or cell["latch"]
    return group["variables"] if group else []


def output_of_state(cell, output, state):
    """Value of an output pin for a stored value of the first state variable."""
    values = {}
    variables = state_variables(cell)
    if variables:
        values[variables[0]] = state
    if len(variables) > 1:
        values[variables[1]] = 1 - state
    return Function(cell["pins"][output]["function"]).evaluate(values)


def classify(cell):
    """('buffer'|'inverter', input) for a one-input gate, ('scan', inverts) for a
    scan flop, ('latch', inverts) for a latch, otherwise (None, None)."""
    if cell["icg"]:
        return None, None
    pins_in = inputs(cell)
    pins_out = outputs(cell)
    if cell["ff"] and {"SI", "SE"} <= set(pins_in) and len(pins_out) == 1:
        next_state = Function(cell["ff"]["next_state"])
        stored = set()
        for scan_in in (0, 1):
            for data in (0, 1):
                values = {"SI": scan_in, "SE": 1, "D": data}
                state = next_state.evaluate(values)
                stored.add((scan_in, output_of_state(cell, pins_out[0], state)))
        if stored == {(0, 0), (1, 1)}:
            return "scan", 0
        if stored == {(0, 1), (1, 0)}:
            return "scan", 1
        return None, None
    if cell["latch"] and len(pins_out) == 1:
        state = output_of_state(cell, pins_out[0], 1)
        return "latch", 1 - state
    if cell["ff"] or len(pins_in) != 1 or len(pins_out) != 1:
        return None, None
    function = cell["pins"][pins_out[0]].get("function")
    if not function:
        return None, None
    table = [Function(function).evaluate({pins_in[0]: value}) for value in (0, 1)]
    if table == [0, 1]:
        return "buffer", pins_in[0]
    if table == [1, 0]:
        return "inverter", pins_in[0]
    return None, None

# ---------------------------------------------------------------------------
# Verilog models
# ---------------------------------------------------------------------------


def model(cell):
    name = cell["name"]
    groups = {**cell["pins"], **cell["buses"]}
    ports = [port for port in sorted(groups) if groups[port].get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for port in ports:
        if port in cell["pins"]:
            lines.append(f"  {cell['pins'][port]['direction']} {port};")
        else:
            bus = cell["buses"][port]
            lines.append(f"  {bus['direction']} [{bus['msb']}:{bus['lsb']}] {port};")

    # Clock gate
    # The Liberty statetable is not translated. The latch is written from the
    # pin roles: it is open while the clock is low and holds enable or test.
    if cell["icg"]:
        roles = cell["icg"]
        clock = roles["clock_gate_clock_pin"]
        terms = [roles[role] for role in ("clock_gate_enable_pin", "clock_gate_test_pin") if role in roles]
        lines.append("  reg IQ;")
        lines.append(f"  always @(*) if (!{clock}) IQ <= {' | '.join(terms)};")
        lines.append(f"  assign {roles['clock_gate_out_pin']} = {clock} & IQ;")
        lines.append("endmodule")
        return "\n".join(lines)

    variables = state_variables(cell)
    if variables:
        state = variables[0]
        lines.append(f"  reg {state};")
        if len(variables) > 1:
            lines.append(f"  wire {variables[1]} = ~{state};")

    # Flop
    if cell["ff"]:
        group = cell["ff"]
        clock = Function(group["clocked_on"]).verilog()
        lines.append(f"  wire clock_edge = {clock};")
        events = ["posedge clock_edge"]
        body = f"{state} <= {Function(group['next_state']).verilog()};"
        if group.get("preset"):
            lines.append(f"  wire preset_level = {Function(group['preset']).verilog()};")
            events.append("posedge preset_level")
            body = f"if (preset_level) {state} <= 1'b1; else {body}"
        if group.get("clear"):
            lines.append(f"  wire clear_level = {Function(group['clear']).verilog()};")
            events.append("posedge clear_level")
            body = f"if (clear_level) {state} <= 1'b0; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")

    # Latch
    if cell["latch"]:
        group = cell["latch"]
        enable = Function(group["enable"]).verilog()
        data = Function(group["data_in"]).verilog()
        lines.append(f"  always @(*) if ({enable}) {state} <= {data};")

    # Outputs
    for port in ports:
        pin = cell["pins"].get(port)
        if pin and pin.get("direction") == "output" and pin.get("function"):
            lines.append(f"  assign {port} = {Function(pin['function']).verilog()};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(kit, used_pins, path):
    """used_pins maps each cell name to the pins that the netlists connect."""
    cells = read_cells(kit, set(used_pins))
    missing = sorted(set(used_pins) - set(cells))
    connected = [name for name in missing if used_pins[name]]
    if connected:
        raise SystemExit(f"cell_models: no Liberty cell for {', '.join(connected)}")
    text = ["// Generated from the kit's Liberty function attributes", "`timescale 1ns/1ps", ""]
    for name in sorted(cells):
        text.append(model(cells[name]))
        text.append("")

    # Tap and filler cells have no Liberty view and no signal pins.
    for name in missing:
        text.append(f"module {name} ();")
        text.append("endmodule")
        text.append("")
    pathlib.Path(path).write_text("\n".join(text))
    return cells
