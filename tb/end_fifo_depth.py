#!/usr/bin/env python3
import pathlib
import re
import sys

NAME = "END_FIFO_DEPTH"
MENTION = re.compile(r"\b(parameter|localparam)\b.*\b" + NAME + r"\b")
DECLARATION = re.compile(r"^(\s*(?:parameter|localparam)\s+int\s+" + NAME + r"\s*=\s*)(\d+)(\s*[,;]?\s*(?://.*)?)$")


def fail(message):
    print(f"FAIL end-FIFO depth: {message}")
    sys.exit(1)


# Exactly one declaration, with a plain decimal default. Anything else is refused rather than guessed.
def declaration(path):
    lines = pathlib.Path(path).read_text().splitlines(keepends=True)
    found = [number for number, line in enumerate(lines) if MENTION.search(line)]
    if len(found) != 1:
        fail(f"{path} declares {NAME} {len(found)} times, expected once")
    match = DECLARATION.match(lines[found[0]].rstrip("\n"))
    if not match:
        fail(f"cannot read the default of {NAME} in {path} line {found[0] + 1}: {lines[found[0]].strip()}")
    return lines, found[0], match


def depth(path):
    return int(declaration(path)[2].group(2))


def check(design, bench):
    design_depth = depth(design)
    bench_depth = depth(bench)
    if design_depth != bench_depth:
        fail(f"the bench copy in {bench} is {bench_depth}, the design default in {design} is {design_depth}; "
             f"set the bench to {design_depth}")
    print(f"end-FIFO depth {design_depth} in {design} and {bench}")


# Writes copies of both files into a folder with the default replaced, then checks the copies.
def set_depth(value, design, bench, folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path in (design, bench):
        lines, number, match = declaration(path)
        lines[number] = match.group(1) + str(value) + match.group(3) + "\n"
        copy = folder / pathlib.Path(path).name
        copy.write_text("".join(lines))
        copies.append(copy)
    check(*copies)


if len(sys.argv) == 4 and sys.argv[1] == "check":
    check(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 6 and sys.argv[1] == "set" and sys.argv[2].isdigit():
    set_depth(int(sys.argv[2]), *sys.argv[3:])
else:
    fail("usage: end_fifo_depth.py check DESIGN BENCH | set DEPTH DESIGN BENCH FOLDER")
