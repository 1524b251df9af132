#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys


class EstimateError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|(?:[^\s(){}:;,"\[]|\[[^\]\s]*\])+')


def tokenize(path, text):
    tokens = []
    line = 1
    position = 0
    for match in re.finditer(r"/\*.*?\*/|\\?\r?\n|[ \t\r]+|" + TOKEN.pattern, text, re.S):
        if match.start() != position:
            raise EstimateError(f"{path}:{line}: unparsed text {text[position:match.start()][:40]!r}")
        position = match.end()
        piece = match.group(0)
        if piece.startswith("/*") or piece.endswith("\n"):
            line += piece.count("\n")
        elif not piece.isspace():
            tokens.append((piece, line))
    if position != len(text):
        raise EstimateError(f"{path}:{line}: unparsed text {text[position:][:40]!r}")
    return tokens


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error.strerror}")
    tokens = tokenize(path, text)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("", tokens[-1][1] if tokens else 0)

    def take(expected=None):
        nonlocal index
        token, line = peek()
        if index >= len(tokens) or (expected and token != expected):
            raise EstimateError(f"{path}:{line}: unparsed line, expected {expected or 'more'} at {token!r}")
        index += 1
        return token

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        while peek()[0] != "}":
            token, line = peek()
            if token in ("", "(", "{", ":", ";", ","):
                raise EstimateError(f"{path}:{line}: unparsed line at {token!r}")
            key = take()
            if peek()[0] == ":":
                take(":")
                value, value_line = peek()
                if value in ("", "(", ")", "{", "}", ":", ";", ","):
                    raise EstimateError(f"{path}:{value_line}: unparsed value of {key}")
                group.attributes[key] = word(take())
                # Some kit files end a simple attribute at the line's end.
                if peek()[0] == ";":
                    take(";")
            elif peek()[0] == "(":
                take("(")
                args = []
                while peek()[0] != ")":
                    if peek()[0] in ("", "(", "{", "}", ":", ";", ","):
                        raise EstimateError(f"{path}:{peek()[1]}: unparsed arguments of {key}")
                    args.append(word(take()))
                    if peek()[0] == ",":
                        take(",")
                    elif peek()[0] != ")":
                        raise EstimateError(f"{path}:{peek()[1]}: unparsed arguments of {key}")
                take(")")
                if peek()[0] == "{":
                    take("{")
                    child = Group(key, args, line)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    group.complex[key] = args
                    if peek()[0] == ";":
                        take(";")
            else:
                raise EstimateError(f"{path}:{line}: unparsed line at {key!r}")

    take("library")
    take("(")
    library = Group("library", [word(take())], 1)
    take(")")
    take("{")
    body(library)
    take("}")
    if index != len(tokens):
        raise EstimateError(f"{path}:{peek()[1]}: unparsed text after the library")
    return library


SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit_value(text, unit, path):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([fpnum]?)" + unit + r"\s*", text, re.I)
    if not match:
        raise EstimateError(f"{path}: unparsed unit {text!r}")
    return float(match.group(1)) * SCALE[match.group(2).lower()]


class Library:
    def __init__(self, path):
        self.path = path
        self.root = parse_liberty(path)
        attributes = self.root.attributes
        for key in ("voltage_unit", "leakage_power_unit", "nom_voltage"):
            if key not in attributes:
                raise EstimateError(f"{path}: no {key}")
        if "capacitive_load_unit" not in self.root.complex:
            raise EstimateError(f"{path}: no capacitive_load_unit")
        value, unit = self.root.complex["capacitive_load_unit"]
        match = re.fullmatch(r"([fpnum]?)f", unit.lower())
        if not match:
            raise EstimateError(f"{path}: unparsed capacitive_load_unit {unit!r}")
        self.farad = float(value) * SCALE[match.group(1)]
        self.volt = unit_value(attributes["voltage_unit"], "V", path)
        self.watt = unit_value(attributes["leakage_power_unit"], "W", path)
        # Internal power is energy per transition in load units times volts squared.
        self.joule = self.farad * self.volt ** 2
        self.supply = float(attributes["nom_voltage"]) * self.volt

    def cell(self, name):
        for cell in self.root.children("cell"):
            if cell.name() == name:
                return cell
        raise EstimateError(f"{self.path}: no cell {name}")


def bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        return [f"{match.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    return [name]


def scalar(group, kind, where):
    tables = group.children(kind)
    if not tables:
        raise EstimateError(f"{where}: missing {kind} table")
    table = tables[0]
    if table.name() != "scalar":
        raise EstimateError(f"{where}: {kind} is indexed by {table.name()}, and only scalar tables are read")
    if "values" not in table.complex or len(table.complex["values"]) != 1:
        raise EstimateError(f"{where}: unparsed {kind} values")
    try:
        return float(table.complex["values"][0])
    except ValueError:
        raise EstimateError(f"{where}: unparsed {kind} value {table.complex['values'][0]!r}")


def condition(text, where):
    if text is None:
        return []
    terms = []
    for term in text.split("&"):
        match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", term)
        if not match:
            raise EstimateError(f"{where}: condition {text!r} is not a product of pins")
        terms.append((match.group(2), match.group(1) == "!"))
    return terms


class Macro:
    def __init__(self, library, cell_name):
        self.library = library
        self.name = cell_name
        cell = library.cell(cell_name)
        if "cell_leakage_power" not in cell.attributes:
            raise EstimateError(f"{library.path}: {cell_name} has no cell_leakage_power")
        if cell.children("leakage_power"):
            raise EstimateError(f"{library.path}: {cell_name} has conditional leakage, which is not read")
        self.leakage = float(cell.attributes["cell_leakage_power"]) * library.watt
        self.power = {}
        pins = cell.children("pin")
        for bus in cell.children("bus"):
            if bus.children("internal_power"):
                raise EstimateError(f"{library.path}:{bus.line}: internal power on bus {bus.name()} is not read")
            pins += bus.children("pin")
        for pin in pins:
            where = f"{library.path}:{pin.line}: {pin.name()}"
            groups = []
            for group in pin.children("internal_power"):
                rise = scalar(group, "rise_power", where)
                fall = scalar(group, "fall_power", where)
                groups.append((condition(group.attributes.get("when"), where), (rise + fall) / 2 * library.joule,
                               rise * library.joule))
            if groups:
                for bit in bits(pin.name()):
                    self.power.setdefault(bit, []).extend(groups)

    def clock_energy(self, clock, terms):
        for conditions, _, rise in self.power.get(clock, []):
            if sorted(conditions) == sorted(terms):
                return rise
        wanted = " & ".join(("!" if negated else "") + pin for pin, negated in terms)
        raise EstimateError(f"{self.library.path}: {self.name} has no internal power table of {clock} when {wanted}")


# ACTIVITY
def read_activity(path):
    activity = {}
    record = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith('set "::so::activity('):
            match = record.fullmatch(line)
            if not match:
                raise EstimateError(f"{path}:{number}: unparsed line {line[:60]!r}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise EstimateError(f"{path}:{number}: unparsed figures {line[:60]!r}")
        elif line.strip() and not re.match(r"(foreach|\s|\})", line):
            raise EstimateError(f"{path}:{number}: unparsed line {line[:60]!r}")
    if not activity:
        raise EstimateError(f"{path}: no activity")
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key in activity:
        return activity[key]
    # An address bit that the larger macro adds counts at half the rate of the
    # bit below it, as the next bit of a binary pointer does.
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    below = f"{instance}.{match.group(1)}[{int(match.group(2)) - 1}]" if match else None
    if match and "ADDR" in pin and below in activity:
        density, duty = activity[below]
        return (density / 2, 0.5 if density else duty)
    raise EstimateError(f"no activity for {key}")


def macro_power(macro, activity, instance):
    ports = {}
    for pin, groups in macro.power.items():
        density, _ = pin_activity(activity, instance, pin)
        for conditions, energy, _ in groups:
            duty = 1.0
            for name, negated in conditions:
                value = pin_activity(activity, instance, name)[1]
                duty *= 1 - value if negated else value
            ports[pin[0]] = ports.get(pin[0], 0.0) + energy * duty * density
    return ports


# POWER REPORT
def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        raise EstimateError(f"{path}:1: unparsed header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise EstimateError(f"{path}:{number}: unparsed line {line[:60]!r}")
        try:
            rows[fields[0]] = (fields[1], *[float(field) for field in fields[2:]])
        except ValueError:
            raise EstimateError(f"{path}:{number}: unparsed figures {line[:60]!r}")
    return rows


def power_run_libraries(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise EstimateError(f"{path}: no library list")
    return re.findall(r'"([^"]+)"', match.group(1))


def library_name(path):
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*library\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    return match.group(1).strip('"')
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error.strerror}")
    raise EstimateError(f"{path}: no library line")


def read_settings(path, names):
    try:
        text = open(path).read()
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error.strerror}")
    settings = {}
    for name in names:
        match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", text, re.M)
        if not match:
            raise EstimateError(f"{path}: no setting {name}")
        settings[name] = match.group(1).strip("{}")
    return settings


# CLOCK TRUNKS
def trunk_runs(half, levels, paths):
    runs = {"": half}
    for path in paths:
        level = len(path) - 1
        if level < 1 or level > levels:
            raise EstimateError(f"trunk branch {path} is outside {levels} levels")
        runs[path] = half / 2 ** level
    return runs


def trunk_estimate(settings, core_width, growth, instances, activity, cell_library):
    step = float(settings["trunk_step"])
    levels = int(settings["trunk_levels"])
    cell = settings["trunk_cell"]
    pins = cell_library.cell(cell).children("pin")
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    if len(inputs) != 1 or "capacitance" not in inputs[0].attributes:
        raise EstimateError(f"{cell_library.path}: no input capacitance of {cell}")
    input_farad = float(inputs[0].attributes["capacitance"]) * cell_library.farad
    volts = cell_library.supply
    half = core_width / 2
    parts = []
    for clock in settings["trunk_clocks"].split():
        if clock not in activity:
            raise EstimateError(f"no activity for clock {clock}")
        frequency = activity[clock][0] / 2
        pattern = re.compile(rf"{clock}_trunk(?:_(c[ew]+))?_(\d+)")
        counts = {}
        for name, row in instances.items():
            match = pattern.fullmatch(name)
            if match and row[0] == cell:
                counts[match.group(1) or ""] = counts.get(match.group(1) or "", 0) + 1
        if "" not in counts or f"{clock}_trunk_root" not in instances:
            raise EstimateError(f"no trunk of {clock} in the power report")
        runs = trunk_runs(half, levels, [path for path in counts if path])
        for path, length in runs.items():
            if counts[path] != math.ceil(length / step):
                raise EstimateError(f"trunk run {clock} {path or 'centre'} has {counts[path]} buffers, "
                                    f"not the {math.ceil(length / step)} that {length:.0f} um at {step:.0f} um a step gives")

        # The root and the centre run's buffers but the last each drive one
        # trunk buffer over an equal step, so they give the wire per um.
        centre = counts[""]
        drivers = [f"{clock}_trunk_root"] + [f"{clock}_trunk_{number}" for number in range(1, centre)]
        segment = half / centre
        pin_power = input_farad * volts ** 2 * frequency
        wire_per_um = sum(instances[name][2] - pin_power for name in drivers) / len(drivers) / segment
        buffer_power = sum(instances[name][1] for name in drivers) / len(drivers) + pin_power

        grown = trunk_runs(half + growth, levels, [path for path in counts if path])
        added_length = sum(grown.values()) - sum(runs.values())
        added_buffers = sum(math.ceil(length / step) for length in grown.values()) - sum(counts.values())
        parts.append((clock, frequency, len(runs), added_length, added_buffers, wire_per_um, buffer_power,
                      added_length * wire_per_um + added_buffers * buffer_power))
    return parts


# ESTIMATE
def estimate(arguments):
    signoff = arguments.signoff
    report_path = os.path.join(signoff, "report.json")
    try:
        report = json.load(open(report_path))
    except OSError as error:
        raise EstimateError(f"cannot read {report_path}: {error.strerror}")
    except ValueError:
        raise EstimateError(f"{report_path}: unparsed JSON")
    figures = report.get("figures", {})
    for key in ("power_mw", "core_width_um"):
        if key not in figures:
            raise EstimateError(f"{report_path}: no figure {key}")
    baseline = figures["power_mw"] * 1e-3

    old = Macro(Library(arguments.old_lib), arguments.old_cell)
    new = Macro(Library(arguments.new_lib), arguments.new_cell)
    cells = Library(arguments.cell_lib)
    energies = {}
    for macro in (old, new):
        energies[macro.name] = (macro.clock_energy("A_CLK", [("A_MEN", False), ("A_WEN", False), ("A_REN", True)]),
                                macro.clock_energy("B_CLK", [("B_MEN", False), ("B_WEN", True), ("B_REN", False)]))

    # The power run's own libraries name the corner.
    run_libraries = power_run_libraries(os.path.join(signoff, "power", "power.tcl"))
    run_names = {library_name(path) for path in run_libraries if os.path.basename(path).startswith("macro")}
    if old.library.root.name() not in run_names:
        raise EstimateError(f"{arguments.old_lib} is library {old.library.root.name()}, which the power run did not read")
    if not old.library.root.name().startswith(old.name + "_"):
        raise EstimateError(f"{arguments.old_lib} is library {old.library.root.name()}, not one of {old.name}")
    corner = old.library.root.name()[len(old.name) + 1:]
    if new.library.root.name() != f"{new.name}_{corner}":
        raise EstimateError(f"{arguments.new_lib} is library {new.library.root.name()}, not {new.name}_{corner}")
    if os.path.basename(arguments.cell_lib) not in {os.path.basename(path) for path in run_libraries}:
        raise EstimateError(f"the power run did not read {os.path.basename(arguments.cell_lib)}")

    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    instances = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    macros = sorted(name for name, row in instances.items() if row[0] == old.name)
    if not macros:
        raise EstimateError(f"no instance of {old.name} in the power report")

    # RATES
    print(f"{report.get('name', 'level')} in {signoff}: power_mw {baseline * 1e3:.3f} at {corner}")
    print()
    print("Access rates of the workload")
    print(f"{'instance':28s} {'writes/us':>10s} {'reads/us':>10s}")
    write_rate = read_rate = 0.0
    for instance in macros:
        for written, read in (("A_WEN", "A_REN"), ("B_REN", "B_WEN")):
            if pin_activity(activity, instance, read)[1] != 0.0:
                raise EstimateError(f"{instance}: port {written[0]} both reads and writes")
        for port, enable in (("A", "WEN"), ("B", "REN")):
            if pin_activity(activity, instance, f"{port}_MEN") != pin_activity(activity, instance, f"{port}_{enable}"):
                raise EstimateError(f"{instance}: {port}_MEN and {port}_{enable} differ, so the enables are not one net")
        writes = pin_activity(activity, instance, "A_CLK")[0] / 2 * pin_activity(activity, instance, "A_WEN")[1]
        reads = pin_activity(activity, instance, "B_CLK")[0] / 2 * pin_activity(activity, instance, "B_REN")[1]
        write_rate += writes
        read_rate += reads
        print(f"{instance:28s} {writes * 1e-6:10.2f} {reads * 1e-6:10.2f}")
    print(f"{'all macros':28s} {write_rate * 1e-6:10.2f} {read_rate * 1e-6:10.2f}")
    print()

    # MACROS AS SIGN-OFF COUNTS THEM
    reproduced = reported = 0.0
    difference = {"A": 0.0, "B": 0.0}
    for instance in macros:
        before = macro_power(old, activity, instance)
        after = macro_power(new, activity, instance)
        reproduced += sum(before.values()) + old.leakage
        reported += instances[instance][1] + instances[instance][3]
        for port in difference:
            difference[port] += after.get(port, 0.0) - before.get(port, 0.0)
    leakage = len(macros) * (new.leakage - old.leakage)
    if abs(reproduced - reported) > 1e-3 * reported:
        raise EstimateError(f"the Liberty model gives {reproduced * 1e3:.4f} mW for the {len(macros)} macros, "
                            f"and the power report {reported * 1e3:.4f} mW")
    print(f"{len(macros)} macros in the power report: {reported * 1e3:.4f} mW internal and leakage, "
          f"{reproduced * 1e3:.4f} mW from their Liberty and activity")

    # ACCESS ENERGY AT THE SAME RATES
    access = {}
    for macro in (old, new):
        write_energy, read_energy = energies[macro.name]
        access[macro.name] = (write_energy * write_rate, read_energy * read_rate)
        print(f"{macro.name}: {write_energy * 1e12:.4f} pJ a write, {read_energy * 1e12:.4f} pJ a read, "
              f"{macro.leakage * 1e9:.4f} nW leakage")
    access_write = access[new.name][0] - access[old.name][0]
    access_read = access[new.name][1] - access[old.name][1]
    print(f"access energy at these rates: {sum(access[old.name]) * 1e3:.3f} mW for the {old.name} macros, "
          f"{sum(access[new.name]) * 1e3:.3f} mW for the {new.name} macros, "
          f"+{(access_write + access_read) * 1e3:.3f} mW (write +{access_write * 1e3:.3f}, read +{access_read * 1e3:.3f})")
    print(f"sign-off counts +{(difference['A'] + difference['B']) * 1e3:.3f} mW of it, because it takes the probability of "
          "a clock condition as the product of its enables' duties, and each port's enables are one net")
    print()

    # TRUNKS
    settings = read_settings(arguments.settings, ("trunk_clocks", "trunk_cell", "trunk_step", "trunk_levels"))
    trunks = trunk_estimate(settings, figures["core_width_um"], arguments.trunk_growth, instances, activity, cells)
    for clock, frequency, runs, length, buffers, wire, buffer, power in trunks:
        print(f"{clock} trunk at {frequency * 1e-6:.2f} MHz, {runs} runs: +{length:.0f} um and +{buffers} "
              f"{settings['trunk_cell']} at {wire * 1e9:.2f} uW/mm and {buffer * 1e6:.2f} uW each, +{power * 1e3:.3f} mW")
    print()

    # TOTAL
    trunk_total = sum(part[-1] for part in trunks)
    total = baseline + difference["A"] + difference["B"] + leakage + trunk_total
    goal = round(round(total * 1e3, 3) * (1 + arguments.margin / 100), 3)
    rows = [
        ("spare level, power_mw of its power run", baseline),
        (f"macro writes, port A, {len(macros)} macros", difference["A"]),
        (f"macro reads, port B, {len(macros)} macros", difference["B"]),
        (f"macro leakage, {len(macros)} macros", leakage),
        (f"clock trunks, {len(trunks)} clocks", trunk_total),
        ("estimate", total),
    ]
    print(f"{'part':44s} {'mW':>9s}")
    for label, value in rows:
        print(f"{label:44s} {value * 1e3:9.3f}")
    print(f"{'goal, estimate + ' + format(arguments.margin, 'g') + '%':44s} {goal:9.3f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power estimate of the 8 KB derivative before its first layout.")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the spare level's power run")
    parser.add_argument("--old-lib", required=True)
    parser.add_argument("--old-cell", required=True)
    parser.add_argument("--new-lib", required=True)
    parser.add_argument("--new-cell", required=True)
    parser.add_argument("--cell-lib", required=True, help="standard-cell Liberty of the power run")
    parser.add_argument("--settings", required=True, help="flow settings with the clock trunk")
    parser.add_argument("--trunk-growth", type=float, required=True, help="um added from the west edge to the centre")
    parser.add_argument("--margin", type=float, default=3.0, help="percent over the estimate")
    arguments = parser.parse_args()
    try:
        return estimate(arguments)
    except EstimateError as error:
        print(f"FAIL power_estimate: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
