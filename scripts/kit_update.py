#!/usr/bin/env python3
"""Build the updated ASAP7 kit for the rre_eco level from the installed kit."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# WIRE CAPACITANCE UPDATE
CAPACITANCE_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}

# The flow's blended wire RC stands only for nets that are not routed yet, so it takes the larger factor.
WIRE_RC_SCALE = max(CAPACITANCE_SCALE.values())

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = "lef/asap7sc7p5t_28_*_1x_*.lef"
LIBERTY = "lib/NLDM/asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"
RULES = "rcx_patterns.rules"
LAYER_RC = "setRC.tcl"

BANNED_VT = "SLVT"
DRIVE_CORNER = "TT"
MIN_INPUTS = 4


class KitError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise KitError(f"unreadable Liberty text near {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punctuation, _, word = match.groups()
        if comment or (string is None and punctuation is None and word is None):
            continue
        yield string if string is not None else punctuation if punctuation is not None else word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text, source):
    tokens = list(liberty_tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            name = token
            following = tokens[index + 1]
            if following == ":":
                value = tokens[index + 2]
                index += 3
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                stack[-1].attributes[name] = value.strip('"')
            elif following == "(":
                close = tokens.index(")", index + 2)
                args = [arg.strip('"') for arg in tokens[index + 2:close] if arg != ","]
                index = close + 1
                if index < len(tokens) and tokens[index] == "{":
                    group = Group(name, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
                    stack[-1].attributes[name] = args
            else:
                raise KitError(f"{source}: unexpected Liberty token {following!r} after {name!r}")
    except (IndexError, ValueError):
        raise KitError(f"{source}: Liberty text ends inside a statement") from None
    if len(stack) != 1:
        raise KitError(f"{source}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise KitError(f"{source}: holds no library")
    return libraries[0]


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as file:
            return file.read()
    except OSError as error:
        raise KitError(f"cannot read {path}: {error}") from None


# BOOLEAN FUNCTIONS
# Precedence follows Liberty: negation, then XOR, then AND (also by juxtaposition), then OR.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise KitError(f"cannot read the function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            node = ("not", operand)
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise KitError(f"unbalanced parentheses in {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise KitError(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise KitError(f"cannot read the function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def truth_table(tree, inputs):
    table = []
    for code in range(1 << len(inputs)):
        values = {name: bool(code >> bit & 1) for bit, name in enumerate(inputs)}
        table.append(evaluate(tree, values))
    return table


def minimal_true_sets(table, count):
    """The prime implicants of a monotone function, as bit masks; None if it is not monotone."""
    for code in range(1 << count):
        for bit in range(count):
            if not code >> bit & 1 and table[code] and not table[code | 1 << bit]:
                return None
    return [code for code in range(1 << count)
            if table[code] and all(not table[code & ~(1 << bit)] for bit in range(count) if code >> bit & 1)]


def two_level_groups(table, count):
    """Input groups of a read-once OR of ANDs, with at least two terms and one of two inputs or more."""
    sets = minimal_true_sets(table, count)
    if not sets or len(sets) < 2:
        return None
    union = 0
    for mask in sets:
        if union & mask:
            return None
        union |= mask
    if union != (1 << count) - 1 or max(bin(mask).count("1") for mask in sets) < 2:
        return None
    return sorted(bin(mask).count("1") for mask in sets)


def compound_inverting(table, count):
    """An inverting unate gate of more than two levels, such as AND-OR-AND-INVERT."""
    sets = minimal_true_sets([not value for value in table], count)
    return bool(sets) and len(sets) > 1 and max(bin(mask).count("1") for mask in sets) > 1


def classify(table, count):
    """AOI, OAI, XOR2 or XNOR2 by truth table, else None."""
    complement = [not value for value in table]
    if two_level_groups(complement, count):
        return "AOI"
    full = (1 << count) - 1
    dual = [table[full ^ code] for code in range(1 << count)]
    if two_level_groups(dual, count):
        return "OAI"
    if count == 2:
        parity = [bool(bin(code).count("1") & 1) for code in range(4)]
        if table == parity:
            return "XOR2"
        if table == [not value for value in parity]:
            return "XNOR2"
    return None


# DRIVE STRENGTH
def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text) if value]


def drive_resistance(output):
    """Mean slope of delay against load over the output's arcs, in the Liberty's time per load unit."""
    slopes = []
    for arc in output.children("timing"):
        for kind in ("cell_rise", "cell_fall"):
            for table in arc.children(kind):
                loads = numbers(",".join(table.attributes.get("index_2", [])))
                rows = [numbers(row) for row in table.attributes.get("values", [])]
                if len(loads) < 2 or not rows:
                    continue
                row = rows[len(rows) // 2]
                slopes.append((row[-1] - row[0]) / (loads[-1] - loads[0]))
    if not slopes:
        raise KitError(f"output {output.args[0]} has no delay tables")
    return sum(slopes) / len(slopes)


def liberty_cells(kit, corner):
    files = sorted(kit.glob(LIBERTY.format(vt=BANNED_VT, corner=corner)))
    files = [path for path in files if "FAKE" not in path.name]
    if not files:
        raise KitError(f"no {BANNED_VT} Liberty files at corner {corner} in {kit / 'lib/NLDM'}")
    cells = {}
    for path in files:
        library = parse_liberty(read_text(path), path)
        for cell in library.children("cell"):
            name = cell.args[0]
            pins = cell.children("pin")
            inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "input"]
            outputs = [pin for pin in pins if pin.attributes.get("direction") == "output" and "function" in pin.attributes]
            sequential = any(cell.children(kind) for kind in ("ff", "latch", "statetable"))
            cells[name] = {"file": path.name, "inputs": inputs, "outputs": outputs, "sequential": sequential}
    return cells


# LEF
def lef_macros(kit):
    files = sorted(kit.glob(CELL_LEFS))
    if not files:
        raise KitError(f"no cell LEF files {CELL_LEFS} in {kit}")
    macros = {}
    for path in files:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            inputs = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if direction and direction[1] == "INPUT" and not (use and use[1] in ("POWER", "GROUND")):
                    inputs.append(pin)
            macros[name] = {"file": path.name, "inputs": inputs}
    return macros


def banned_cells(kit):
    cells = liberty_cells(kit, DRIVE_CORNER)
    macros = lef_macros(kit)
    classes = {}
    compound = []
    for name, cell in sorted(cells.items()):
        if cell["sequential"] or len(cell["outputs"]) != 1:
            continue
        output = cell["outputs"][0]
        tree = parse_function(output.attributes["function"])
        table = truth_table(tree, cell["inputs"])
        kind = classify(table, len(cell["inputs"]))
        if kind:
            classes.setdefault(kind, []).append((name, cell, output))
        elif len(cell["inputs"]) >= MIN_INPUTS and compound_inverting(table, len(cell["inputs"])):
            compound.append(name)

    for kind in ("AOI", "OAI", "XOR2", "XNOR2"):
        if not classes.get(kind):
            raise KitError(f"no {BANNED_VT} {kind} cell in the Liberty files at corner {DRIVE_CORNER}")

    banned = []
    for kind in ("AOI", "OAI"):
        for name, cell, _ in classes[kind]:
            if len(cell["inputs"]) >= MIN_INPUTS:
                banned.append((name, f"{BANNED_VT} {kind}, {len(cell['inputs'])} inputs"))
    for kind in ("XOR2", "XNOR2"):
        drives = [(drive_resistance(output), name) for name, _, output in classes[kind]]
        weakest = max(resistance for resistance, _ in drives)
        for resistance, name in sorted(drives):
            if resistance >= 0.99 * weakest:
                strongest = min(value for value, _ in drives)
                banned.append((name, f"{BANNED_VT} {kind}, smallest drive of {len(drives)} "
                                     f"({resistance:.2f} kohm against {strongest:.2f} for the strongest)"))

    for name, _ in banned:
        if name not in macros:
            raise KitError(f"banned cell {name} has no LEF view in {kit / 'lef'}")
        if sorted(macros[name]["inputs"]) != sorted(cells[name]["inputs"]):
            raise KitError(f"{name}: LEF inputs {macros[name]['inputs']} differ from Liberty inputs {cells[name]['inputs']}")
    return banned, compound


# LAYER RC
def layer_rc(kit):
    path = kit / LAYER_RC
    text = read_text(path)
    layers = {}
    for line in text.splitlines():
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
        if match:
            values = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match[3]))
            layers[match[2]] = {key: float(value) for key, value in values.items()}
    for layer in CAPACITANCE_SCALE:
        if "capacitance" not in layers.get(layer, {}) or "resistance" not in layers[layer]:
            raise KitError(f"{path} sets no resistance and capacitance for layer {layer}")
    return text, layers


def scaled_layer_rc(text):
    lines = []
    for line in text.splitlines():
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+(\S+).*-capacitance\s+)(\S+)(.*)", line)
        wire = re.match(r"(\s*set_wire_rc\s+-(signal|clock).*-capacitance\s+)(\S+)(.*)", line)
        if match and match[2] in CAPACITANCE_SCALE:
            line = f"{match[1]}{float(match[3]) * CAPACITANCE_SCALE[match[2]]:.5E}{match[4]}"
        elif wire:
            line = f"{wire[1]}{float(wire[3]) * WIRE_RC_SCALE:.5E}{wire[4]}"
        lines.append(line)
    return "\n".join(lines) + "\n"


# TECHNOLOGY LEF
def routing_layers(text):
    return [(name, body) for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S)
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]


def updated_tech_lef(text, layers, path):
    routing = dict(routing_layers(text))
    for layer in CAPACITANCE_SCALE:
        if layer not in routing:
            raise KitError(f"{path} has no routing layer {layer}")
        if re.search(r"^\s*(CAPACITANCE|RESISTANCE)\b", routing[layer], re.M):
            raise KitError(f"{path} already gives layer {layer} an RC value")
    cuts = [name for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S)
            if re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M)]

    def insert(match):
        name = match[1]
        body = match[2]
        added = ""
        if name in CAPACITANCE_SCALE:
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if not width:
                raise KitError(f"{path}: layer {name} has no default width")
            width = float(width[1])
            rc = layers[name]
            ohms = rc["resistance"] * 1000 * width
            farads = rc["capacitance"] * CAPACITANCE_SCALE[name] / width / 1000
            added = f"  RESISTANCE RPERSQ {ohms:.6g} ;\n  CAPACITANCE CPERSQDIST {farads:.6g} ;\n"
        elif name in cuts and "resistance" in layers.get(name, {}):
            added = f"  RESISTANCE {layers[name]['resistance'] * 1000:.6g} ;\n"
        return f"LAYER {name}\n{body}{added}END {name}"

    return re.sub(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s*$)", insert, text, flags=re.M | re.S)


# EXTRACTION RULES
CAPACITANCE_SECTIONS = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


def updated_rules(text, layer_names, path):
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not count:
        raise KitError(f"{path} has no LayerCount")
    if int(count[1]) != len(layer_names):
        raise KitError(f"{path} has {count[1]} layers, the technology LEF {len(layer_names)} routing layers")
    scale = {index + 1: CAPACITANCE_SCALE.get(name, 1.0) for index, name in enumerate(layer_names)}
    scaled = {index: 0 for index in scale if scale[index] != 1.0}
    lines = text.splitlines()
    section = None
    for number, line in enumerate(lines):
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if header:
            section = (int(header[1]), header[2])
            continue
        if line.startswith("END DIST"):
            continue
        fields = line.split()
        if section and section[1] in CAPACITANCE_SECTIONS and len(fields) == 4 and re.match(r"[\d.]", line):
            factor = scale.get(section[0], 1.0)
            if factor != 1.0:
                # Columns are spacing, coupling, fringe and resistance; only the two capacitances move.
                distance, coupling, fringe, resistance = fields
                lines[number] = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}"
                if float(coupling) or float(fringe):
                    scaled[section[0]] += 1
    for index, rows in scaled.items():
        if not rows:
            raise KitError(f"{path} has no capacitance table for Metal {index} ({layer_names[index - 1]})")
    return "\n".join(lines) + "\n", {layer_names[index - 1]: rows for index, rows in scaled.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="installed ASAP7 platform folder")
    parser.add_argument("--out", required=True, type=Path, help="folder for the updated kit")
    args = parser.parse_args()
    kit = args.kit

    try:
        if not kit.is_dir():
            raise KitError(f"{kit} is not a folder")

        # BANNED CELLS
        banned, compound = banned_cells(kit)

        # LAYER RC AND TECHNOLOGY LEF
        rc_text, layers = layer_rc(kit)
        tech_path = kit / TECH_LEF
        tech_text = read_text(tech_path)
        layer_names = [name for name, _ in routing_layers(tech_text)]
        tech_lef = updated_tech_lef(tech_text, layers, tech_path)

        # EXTRACTION RULES
        rules_path = kit / RULES
        rules, scaled_rows = updated_rules(read_text(rules_path), layer_names, rules_path)
    except KitError as error:
        print(f"kit_update: ERROR {error}", file=sys.stderr)
        return 1

    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    (out / Path(TECH_LEF).name).write_text(tech_lef)
    (out / RULES).write_text(rules)
    (out / LAYER_RC).write_text(scaled_layer_rc(rc_text))
    names = [name for name, _ in banned]
    (out / "banned_cells.txt").write_text("".join(f"{name} {reason}\n" for name, reason in banned))
    (out / "banned_cells.tcl").write_text("set banned_cells {\n" + "".join(f"    {name}\n" for name in names) + "}\n")

    print(f"kit_update: {len(banned)} banned cells from {kit}")
    for name, reason in banned:
        print(f"  {name:28s} {reason}")
    if compound:
        print(f"kit_update: kept, inverting gates of three levels that are neither AOI nor OAI: {' '.join(compound)}")
    print("kit_update: capacitance rows scaled in " + RULES + ": " +
          ", ".join(f"{name} {rows} (x{CAPACITANCE_SCALE[name]:.2f})" for name, rows in scaled_rows.items()))
    print(f"kit_update: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
