"""Lists a sign-off timing run's endpoints by unit: how many fail setup or hold
in each mode and corner, and the worst slack of each, with those within a band
above zero beside them.

A unit is the instance path of the endpoint's register, less the register.
Each endpoint's worst slack of each kind counts once per mode and corner.

Usage: python3 fast/endpoints_by_unit.py TIMING_DIR [BAND_NS]
TIMING_DIR holds MODE/CORNER/sta.tsv as sign-off writes them. Prints an RST
table; exits 1 if a file is missing or a line does not parse.
"""
import glob
import os
import sys


def unit_of(endpoint):
    pin = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    parts = pin.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    timing_dir = sys.argv[1]
    band = float(sys.argv[2]) if len(sys.argv) == 3 else 0.15
    files = sorted(glob.glob(os.path.join(timing_dir, "*", "*", "sta.tsv")))
    if not files:
        sys.exit(f"no MODE/CORNER/sta.tsv under {timing_dir}")
    rows = {}
    endpoints = 0
    for path in files:
        mode, corner = path.split(os.sep)[-3:-1]
        worst = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            _, side, check, _, slack, endpoint, _ = fields
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"{path}: unparsed slack: {line.strip()}")
            kind = "setup" if side == "max" else "hold"
            key = (kind, endpoint)
            if key not in worst or slack < worst[key]:
                worst[key] = slack
        if not worst:
            sys.exit(f"{path}: no endpoint")
        endpoints += len(worst)
        for (kind, endpoint), slack in worst.items():
            if slack >= band:
                continue
            row = rows.setdefault((mode, corner, kind, unit_of(endpoint)), [0, 0, None, None])
            if slack < 0:
                row[0] += 1
            else:
                row[1] += 1
            if row[2] is None or slack < row[2]:
                row[2], row[3] = slack, endpoint
    print(f"{len(files)} mode and corner runs, {endpoints} endpoint checks read")
    failing = {key: row for key, row in rows.items() if row[0] > 0}
    near_setup = {key: row for key, row in rows.items() if row[0] == 0 and key[2] == "setup"}
    table("Failing endpoints by unit", failing, band)
    table(f"Setup endpoints from 0 to +{band:.2f} ns by unit, in units with none failing", near_setup, band)
    print(f"{sum(row[0] for row in rows.values())} failing endpoint checks in all")


def table(title, rows, band):
    print()
    print(title)
    print()
    if not rows:
        print("None.")
        print()
        return
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for index, heading in enumerate(("mode, corner", "check", "unit", "failing", f"0 to +{band:.2f} ns",
                                     "worst slack (ns)", "worst endpoint")):
        print(f"   {'* -' if index == 0 else '  -'} {heading}")
    for (mode, corner, kind, unit), (fail, near, slack, endpoint) in sorted(
            rows.items(), key=lambda item: (item[1][2], item[0])):
        print(f"   * - {mode}, {corner}")
        print(f"     - {kind}")
        print(f"     - ``{unit}``")
        print(f"     - {fail}")
        print(f"     - {near}")
        print(f"     - {slack:+.3f}")
        print(f"     - ``{endpoint}``")
    print()


if __name__ == "__main__":
    main()
