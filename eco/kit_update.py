#!/usr/bin/env python3
"""Derive the updated kit (banned cells removed, Metal2 to Metal5 capacitance raised) from the installed one."""

import argparse
import itertools
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
RULE_LAYERS = 7                          # Metal1 to Metal5, TopMetal1, TopMetal2
RAISED_LAYERS = {2, 3, 4, 5}             # Metal2 to Metal5
RAISED_NAMES = {"Metal2", "Metal3", "Metal4", "Metal5"}
CAP_FACTOR = 1.12
DELAY_RATIO = 2.0                        # intrinsic delay over the fastest buffer's


class Fault(Exception):
    pass


# LIBERTY GROUPS
def cell_groups(text):
    """(name, start, end) of each cell group, with end just past its closing brace."""
    found = []
    for match in re.finditer(r'(?m)^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise Fault(f"cell {match.group(1)}: no closing brace")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        found.append((match.group(1), match.start(), position))
    return found


def pin_groups(body):
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        pins[match.group(1)] = body[match.end():position - 1]
    return pins


def top_level(text):
    """The attributes of a group without its nested groups."""
    out, depth = [], 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


# BOOLEAN FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            node = ("or" if operator in "+|" else "xor", node, term())
        return node

    def term():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise Fault(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise Fault(f"unparsed function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def truth_table(tree, inputs):
    return tuple(evaluate(tree, dict(zip(inputs, bits))) for bits in itertools.product((False, True), repeat=len(inputs)))


def index_of(bits):
    return int("".join("1" if bit else "0" for bit in bits), 2)


def is_positive_unate(table, count):
    for row in range(len(table)):
        for pin in range(count):
            mask = 1 << (count - 1 - pin)
            if not row & mask and table[row] and not table[row | mask]:
                return False
    return True


def depends_on_all(table, count):
    return all(any(table[row] != table[row ^ (1 << (count - 1 - pin))] for row in range(len(table))) for pin in range(count))


def classify(tree, inputs):
    """xor, mux2, mux4 ..., aoi or oai (an inverting two-level AND/OR of all inputs), buffer, or None."""
    count = len(inputs)
    table = truth_table(tree, inputs)
    parity = tuple(sum(bits) % 2 == 1 for bits in itertools.product((0, 1), repeat=count))
    if count >= 2 and table in (parity, tuple(not bit for bit in parity)):
        return "xor"
    if count == 1 and table == (False, True):
        return "buffer"
    for selects in range(1, 4):
        if count != selects + 2 ** selects:
            continue
        for chosen in itertools.permutations(range(count), selects):
            data = [pin for pin in range(count) if pin not in chosen]
            picked = []
            for select_bits in itertools.product((False, True), repeat=selects):
                match = None
                for pin in data:
                    rows = [bits for bits in itertools.product((False, True), repeat=count)
                            if all(bits[chosen[i]] == select_bits[i] for i in range(selects))]
                    if all(table[index_of(bits)] == bits[pin] for bits in rows):
                        match = pin
                picked.append(match)
            if None not in picked and sorted(picked) == sorted(data):
                return f"mux{2 ** selects}"
    inverse = tuple(not bit for bit in table)
    if count >= 3 and is_positive_unate(inverse, count) and depends_on_all(inverse, count):
        single_and = tuple(all(bits) for bits in itertools.product((False, True), repeat=count))
        single_or = tuple(any(bits) for bits in itertools.product((False, True), repeat=count))
        if inverse not in (single_and, single_or):
            return "aoi" if disjoint_products(inverse, count) else "oai"
    return None


def disjoint_products(table, count):
    """True where the monotone function's prime implicants share no input (an AND-OR form)."""
    minterms = [set(pin for pin in range(count) if row & (1 << (count - 1 - pin))) for row in range(len(table)) if table[row]]
    primes = [term for term in minterms if not any(other < term for other in minterms)]
    return all(not (a & b) for a, b in itertools.combinations(primes, 2))


# LIBRARY
def table_values(group_text, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", group_text, re.S)
    if not match:
        return None
    rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", match.group(1), re.S).group(1))
    loads = re.search(r'index_2\s*\(\s*"([^"]*)"', match.group(1))
    if not loads:
        raise Fault(f"{name} table without its own load index")
    return [float(value) for value in loads.group(1).split(",")], [[float(value) for value in row.split(",")] for row in rows]


def read_library(path):
    text = open(path).read()
    cells = {}
    for name, start, end in cell_groups(text):
        body = text[text.index("{", start) + 1:end - 1]
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", top_level(body))
        pins = pin_groups(body)
        inputs = [pin for pin, group in pins.items() if re.search(r'direction\s*:\s*"?input', top_level(group))]
        outputs = [(pin, group) for pin, group in pins.items() if re.search(r'direction\s*:\s*"?output', top_level(group))]
        sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
        cell = {"area": float(area.group(1)) if area else 0.0, "inputs": inputs, "kind": None, "delay": None, "slope": None}
        if not sequential and len(outputs) == 1 and inputs:
            function = re.search(r'function\s*:\s*"([^"]*)"', top_level(outputs[0][1]))
            if function and not re.search(r"three_state", outputs[0][1]):
                cell["kind"] = classify(parse_function(function.group(1)), inputs)
                rise, fall = table_values(outputs[0][1], "cell_rise"), table_values(outputs[0][1], "cell_fall")
                if rise and fall:
                    (loads, rise), (_, fall) = rise, fall
                    cell["delay"] = (rise[0][0] + fall[0][0]) / 2
                    # Output resistance, from the first and last load at the lowest input slew
                    cell["slope"] = (rise[0][-1] - rise[0][0] + fall[0][-1] - fall[0][0]) / 2 / (loads[-1] - loads[0])
        cells[name] = cell
    if not cells:
        raise Fault(f"{path}: no cell")
    return text, cells


def banned_cells(cells):
    """Each banned cell with its class, found by function and input count."""
    banned = {}
    buffers = [cell["delay"] for cell in cells.values() if cell["kind"] == "buffer" and cell["delay"]]
    fastest = min(buffers) if buffers else None
    kinds = {}
    for name, cell in cells.items():
        if cell["kind"] and cell["kind"].startswith("mux"):
            kinds.setdefault(cell["kind"], []).append(name)
        if cell["kind"] == "xor":
            banned[name] = "XOR or XNOR"
        elif cell["kind"] in ("aoi", "oai") and len(cell["inputs"]) in (3, 4):
            banned[name] = f"{cell['kind'].upper()} with {len(cell['inputs'])} inputs"
        elif cell["kind"] == "buffer" and fastest and cell["delay"] > DELAY_RATIO * fastest:
            banned[name] = "delay cell"
    for kind, names in kinds.items():
        weakest = max(names, key=lambda name: cells[name]["slope"])
        banned[weakest] = f"lowest drive of {kind}" + (" (its only drive)" if len(names) == 1 else "")
    return banned


def surviving(cells, banned):
    """Cells of a library that the kit's banned list names, or that fall in a banned class outright."""
    outright = {name for name, why in banned_cells(cells).items() if not why.startswith("lowest drive")}
    return sorted((set(banned) & set(cells)) | outright)


def without_cells(text, names):
    cut = [(start, end) for name, start, end in cell_groups(text) if name in names]
    pieces, position = [], 0
    for start, end in cut:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


# EXTRACTION RULES
def raise_rules(text, layers, factor):
    """Scale the coupling and fringe columns of every capacitance table of the given layers."""
    seen = set(int(layer) for layer in re.findall(r"(?m)^Metal (\d+) ", text))
    missing = [layer for layer in range(1, RULE_LAYERS + 1) if layer not in seen]
    if missing:
        raise Fault(f"the rules have no table for layer {', '.join(map(str, missing))}")
    out, scaling, layer, scaled = [], False, None, set()
    for line in text.splitlines():
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            layer = int(header.group(1))
            scaling = layer in layers and header.group(2) in ("OVER", "UNDER", "DIAGUNDER")
        if scaling and re.match(r"\s*[\d.eE+-]+\s+[\d.eE+-]+\s+[\d.eE+-]+\s+[\d.eE+-]+\s*$", line):
            dist, coupling, fringe, resistance = line.split()
            line = f"{dist} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}"
            scaled.add(layer)
        out.append(line)
    if scaled != set(layers):
        raise Fault(f"capacitance tables were scaled on layers {sorted(scaled)}, not {sorted(layers)}")
    return "\n".join(out) + "\n"


def raise_rc_script(text, names, factor):
    out, raised = [], set()
    for line in text.splitlines():
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)", line)
        wire = re.match(r"\s*set_wire_rc\s", line)
        if (layer and layer.group(1) in names) or wire:
            line = re.sub(r"(-capacitance\s+)(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) * factor:.6g}", line)
            raised.add(layer.group(1) if layer else "wire")
        out.append(line)
    if not names <= raised:
        raise Fault(f"the layer RC has no capacitance for {', '.join(sorted(names - raised))}")
    return "\n".join(out) + "\n"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib-dir", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib"))
    parser.add_argument("--rules", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"))
    parser.add_argument("--rc-script", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl"))
    parser.add_argument("--check-lib", nargs="*", default=[], help="only check that these Liberty files hold no banned cell")
    parser.add_argument("--scale-rules", type=float, help="only write --rules with every layer's capacitance scaled, as --out")
    args = parser.parse_args()

    try:
        if args.scale_rules:
            rules = raise_rules(open(args.rules).read(), set(range(1, RULE_LAYERS + 1)), args.scale_rules)
            os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
            with open(args.out, "w") as handle:
                handle.write(rules)
            print(f"capacitance x{args.scale_rules} on every layer of {args.rules}")
            return 0

        if args.check_lib:
            survivors = []
            for path in args.check_lib:
                corner = next((corner for corner in CORNERS if corner in os.path.basename(path)), None)
                if corner is None:
                    raise Fault(f"{path}: the name gives none of the corners {', '.join(CORNERS)}")
                _, kit = read_library(os.path.join(args.lib_dir, f"sg13g2_stdcell_{corner}.lib"))
                _, cells = read_library(path)
                banned = banned_cells(kit)
                survivors += [f"{path}: {name} ({banned.get(name, 'banned class')})" for name in surviving(cells, banned)]
            if survivors:
                raise Fault("banned cells remain:\n  " + "\n  ".join(survivors))
            print(f"no banned cell in {len(args.check_lib)} Liberty files")
            return 0

        os.makedirs(os.path.join(args.out, "lib"), exist_ok=True)
        os.makedirs(os.path.join(args.out, "rcx"), exist_ok=True)

        # LIBERTY
        lists = {}
        for corner in CORNERS:
            source = os.path.join(args.lib_dir, f"sg13g2_stdcell_{corner}.lib")
            text, cells = read_library(source)
            banned = banned_cells(cells)
            lists[corner] = banned
            kept = without_cells(text, set(banned))
            target = os.path.join(args.out, "lib", os.path.basename(source))
            with open(target, "w") as handle:
                handle.write(kept)
            _, left = read_library(target)
            survivors = surviving(left, banned)
            lost = sorted(set(cells) - set(left) - set(banned))
            if survivors or lost:
                raise Fault(f"{target}: banned cells survive ({survivors}) or other cells were lost ({lost})")
        if len({tuple(sorted(banned.items())) for banned in lists.values()}) != 1:
            raise Fault(f"the corners ban different cells: {lists}")
        banned = lists[CORNERS[1]]
        with open(os.path.join(args.out, "banned_cells.txt"), "w") as handle:
            for name in sorted(banned):
                handle.write(f"{name} {banned[name]}\n")
        for name in sorted(banned):
            print(f"banned {name:24s} {banned[name]}")

        # EXTRACTION RULES
        # The file keeps the kit's name, so that sign-off applies the kit's
        # corner spread of capacitance on top of the raise, as it does to the kit's rules.
        rules = raise_rules(open(args.rules).read(), RAISED_LAYERS, CAP_FACTOR)
        with open(os.path.join(args.out, "rcx", os.path.basename(args.rules)), "w") as handle:
            handle.write(rules)
        script = raise_rc_script(open(args.rc_script).read(), RAISED_NAMES, CAP_FACTOR)
        with open(os.path.join(args.out, "setRC.tcl"), "w") as handle:
            handle.write(script)
        print(f"capacitance x{CAP_FACTOR} on Metal2 to Metal5 in the extraction rules and the layer RC")
    except (Fault, OSError) as fault:
        print(f"FAIL: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
