"""Writes the 143.75 MHz grade's design description for sign-off.

The grade is the block's design at another core period, so its description is
the block's (design.json) with the core clock's period and target taken from
the grade's constraints (constraints/fast_grade.sdc), the grade's functional
constraints named for the flow, and the RTL files taken from the grade's
patched copy of rtl/. Sign-off adds the first clock's
period to every bench run, so the bench, its coverage and mutants and the
power workload run at the grade's period.

Usage: python3 fast/design.py design.json constraints/fast_grade.sdc constraints/fast_func.sdc RTL_COPY_DIR OUT
"""
import json
import os
import re
import sys


def grade_period(sdc_path):
    periods = re.findall(r"^set core_period_ns ([0-9.]+)\s*$", open(sdc_path).read(), re.M)
    if len(periods) != 1:
        sys.exit(f"{sdc_path}: expected one 'set core_period_ns', found {len(periods)}")
    return float(periods[0])


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    design_path, grade_path, func_sdc, rtl_copy, out_path = sys.argv[1:]
    design = json.load(open(design_path))
    period = grade_period(grade_path)
    core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(core) != 1 or design["clocks"][0] is not core[0]:
        sys.exit(f"{design_path}: clk_core is not the first and only core clock")
    core[0]["period_ns"] = period
    core[0]["target_ns"] = period
    design["flow"]["sdc"] = [func_sdc]
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"{design_path}: {name} is not under rtl/")
        copy = os.path.join(rtl_copy, name)
        if not os.path.isfile(copy):
            sys.exit(f"{copy}: the patched copy is missing")
        files.append(copy)
    design["files"] = files
    with open(out_path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"design description of the grade: clk_core at {period} ns, constraints {func_sdc}, RTL in {rtl_copy}/rtl")


if __name__ == "__main__":
    main()
