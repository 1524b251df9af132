#!/usr/bin/env python3
import argparse
import re
import sys

# Crossing paths of the end-FIFO write pointer, bounded by set_max_delay 8.0 -ignore_clock_latency,
# so 8.0 minus the setup slack is the data delay plus the setup time of the first stage.
MAX_DELAY_NS = 8.0
ENDPOINT = re.compile(r"(u_vc\d)\.u_end_fifo\.u_wr_sync\.stage\[(\d+)\]\S*/D$")
BUFFERS = ["u_vc0", "u_vc1", "u_vc2", "u_vc3"]
BRACE = re.compile(r"[{}]")
TIME_UNITS = {"1ns": 1.0, "100ps": 0.1, "10ps": 0.01, "1ps": 0.001}

parser = argparse.ArgumentParser()
parser.add_argument("sta_tsv")
parser.add_argument("liberty")
parser.add_argument("--limit", type=float, default=0.6, help="clock relation in ns")
args = parser.parse_args()


def fail(reason):
    print(f"FAIL clock_relation: {reason}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"cannot read '{text}' as a number in {where}")


# TIMING TABLE
latency = {}
cell_of = {}
paths = {}
try:
    report = open(args.sta_tsv)
except OSError as error:
    fail(f"no timing table: {error}")
with report:
    for line_number, line in enumerate(report, 1):
        fields = line.rstrip("\n").split("\t")
        where = f"{args.sta_tsv} line {line_number}"
        if fields[0] == "sink":
            if len(fields) != 4:
                fail(f"sink record with {len(fields)} fields in {where}")
            latency[fields[2].rsplit("/", 1)[0]] = number(fields[3], where)
        elif fields[0] == "cell" and len(fields) > 3:
            for instance in fields[3:]:
                cell_of[instance] = fields[1]
        elif fields[:3] == ["slack", "max", "setup"]:
            if len(fields) < 7:
                fail(f"setup slack record with {len(fields)} fields in {where}")
            match = ENDPOINT.match(fields[5])
            if match and ".u_end_fifo.wr_gray_xs[" in fields[6]:
                capture = fields[5].rsplit("/", 1)[0]
                launch = fields[6].rsplit("/", 1)[0]
                delay = MAX_DELAY_NS - number(fields[4], where)
                paths.setdefault(match.group(1), []).append((int(match.group(2)), launch, capture, delay))

if sorted(paths) != BUFFERS:
    fail(f"write-pointer paths found for {sorted(paths)}, expected u_vc0 to u_vc3")

# Every bit needs its own path, or the spread would come out short.
for buffer in BUFFERS:
    bits = sorted(bit for bit, _, _, _ in paths[buffer])
    flops = [flop for flop in latency if flop.startswith(f"{buffer}.u_end_fifo.wr_gray_xs[")]
    if len(bits) < 2 or bits != list(range(len(flops))):
        fail(f"{buffer} has write-pointer paths for bits {bits} and {len(flops)} write-pointer flops with a clock latency")

# SPREAD PER BUFFER
# Arrival at each first stage in its own clock's time: launch latency plus delay minus capture latency.
spread_worst = 0.0
for buffer in BUFFERS:
    arrivals = []
    for _, launch, capture, delay in paths[buffer]:
        for flop in (launch, capture):
            if flop not in latency:
                fail(f"no clock latency for {flop}")
        arrivals.append(latency[launch] + delay - latency[capture])
    spread = max(arrivals) - min(arrivals)
    spread_worst = max(spread_worst, spread)
    print(f"{buffer}: {len(arrivals)} bits, spread {spread:.3f} ns")
print(f"largest spread {spread_worst:.3f} ns")

# FIRST-STAGE CELLS
cells = set()
for buffer in BUFFERS:
    for _, _, capture, _ in paths[buffer]:
        if capture not in cell_of:
            fail(f"no cell record for {capture} in the timing table")
        cells.add(cell_of[capture])

# LIBERTY
try:
    with open(args.liberty) as liberty_file:
        liberty = liberty_file.read()
except OSError as error:
    fail(f"no Liberty: {error}")
liberty = re.sub(r"/\*.*?\*/", "", liberty, flags=re.S).replace("\\\n", " ")

unit_match = re.search(r'time_unit\s*:\s*"?(\w+)"?\s*;', liberty)
unit = unit_match.group(1) if unit_match else "1ns"
if unit not in TIME_UNITS:
    fail(f"time unit {unit} of {args.liberty} not known")


def groups(text, header):
    for match in re.finditer(header + r"\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = BRACE.search(text, position)
            if not brace:
                fail(f"unbalanced braces after {match.group()} in {args.liberty}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield text[match.end():position - 1]


def attribute(text, name):
    match = re.search(name + r'\s*:\s*"?([^";]+?)"?\s*;', text)
    return match.group(1) if match else None


def table(body, cell):
    rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not rows:
        fail(f"{cell}: constraint table without values in {args.liberty}")
    values = [[number(value, cell) * TIME_UNITS[unit] for value in row.split(",")]
              for row in re.findall(r'"([^"]*)"', rows.group(1))]
    indices = [re.search(name + r'\s*\(\s*"([^"]*)"', body) for name in ("index_1", "index_2")]
    return [index.group(1).replace(" ", "") if index else None for index in indices], values


# The timing table gives no D slew, so w is the widest setup plus hold over every slew pair, which bounds it at any slew inside the tables.
window = 0.0
for cell in sorted(cells):
    cell_body = next(groups(liberty, r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)'), None)
    if cell_body is None:
        fail(f"no cell {cell} in {args.liberty}")
    pin_body = next(groups(cell_body, r'\bpin\s*\(\s*"?D"?\s*\)'), None)
    if pin_body is None:
        fail(f"{cell} has no pin D in {args.liberty}")

    tables = {}
    for timing in groups(pin_body, r"\btiming\s*\(\s*\)"):
        kind = attribute(timing, "timing_type")
        if attribute(timing, "related_pin") != "CLK" or kind not in ("setup_rising", "hold_rising"):
            continue
        for edge in ("rise", "fall"):
            for body in groups(timing, edge + r"_constraint\s*\([^)]*\)"):
                tables.setdefault((kind, edge), []).append(table(body, cell))

    cell_window = 0.0
    for edge in ("rise", "fall"):
        for kind in ("setup_rising", "hold_rising"):
            if (kind, edge) not in tables:
                fail(f"{cell} has no {kind} {edge}_constraint of D against CLK in {args.liberty}")
        for setup_index, setup in tables[("setup_rising", edge)]:
            for hold_index, hold in tables[("hold_rising", edge)]:
                # Tables on different slew points cannot be added point by point, so their maxima are added.
                if setup_index == hold_index and [len(row) for row in setup] == [len(row) for row in hold]:
                    widest = max(s + h for setup_row, hold_row in zip(setup, hold) for s, h in zip(setup_row, hold_row))
                else:
                    widest = max(map(max, setup)) + max(map(max, hold))
                cell_window = max(cell_window, widest)
    print(f"{cell}: widest setup plus hold of D against CLK {cell_window:.3f} ns")
    window = max(window, cell_window)

# VERDICT
total = spread_worst + window
print(f"S {spread_worst:.3f} ns, w {window:.3f} ns, S + w {total:.3f} ns against {args.limit} ns")
if total > args.limit:
    print(f"FAIL clock_relation: S + w {total:.3f} ns is over the {args.limit} ns required between the clk_ingress and clk_core periods")
    sys.exit(1)
print(f"PASS clock_relation: S + w {total:.3f} ns within {args.limit} ns, {args.limit - total:.3f} ns to spare")
