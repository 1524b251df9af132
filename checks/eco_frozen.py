#!/usr/bin/env python3
"""Compare the ECO's macros and power grid with the frozen layout's."""

import re
import sys

MACRO_COUNT = 10


def sections(path):
    text = open(path).read()
    components = re.search(r"(?ms)^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text)
    specialnets = re.search(r"(?ms)^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text)
    if not components or not specialnets:
        raise ValueError(f"{path} has no COMPONENTS or SPECIALNETS section")
    return components.group(1), specialnets.group(1)


def macros(components):
    """Name to (master, status, x, y, orientation) of each SRAM macro."""
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+(RM_IHPSG13_\w+)\s+\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        name, master, status, x, y, orientation = match.groups()
        found[name] = (master, status, int(x), int(y), orientation)
    return found


def grid_shapes(specialnets):
    """Each wire and via of the supply nets, with its net, as sorted lines."""
    shapes, net = [], None
    for line in specialnets.splitlines():
        line = " ".join(line.split())
        start = re.match(r"- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        shape = re.sub(r"^\+ ROUTED |^NEW ", "", line)
        if shape != line:
            shapes.append(f"{net} {shape}")
    return sorted(shapes)


def main():
    if len(sys.argv) != 3:
        print("FAIL eco_frozen: usage eco_frozen.py FROZEN_DEF ECO_DEF")
        return 1
    frozen_def, eco_def = sys.argv[1:]
    try:
        frozen_components, frozen_nets = sections(frozen_def)
        eco_components, eco_nets = sections(eco_def)
    except (OSError, ValueError) as error:
        print(f"FAIL eco_frozen: {error}")
        return 1
    failed = 0

    # MACROS
    frozen_macros, eco_macros = macros(frozen_components), macros(eco_components)
    if len(frozen_macros) != MACRO_COUNT:
        print(f"FAIL eco_frozen/macros: the frozen layout holds {len(frozen_macros)} macros, not {MACRO_COUNT}")
        failed += 1
    for name in sorted(set(frozen_macros) | set(eco_macros)):
        if frozen_macros.get(name) != eco_macros.get(name):
            print(f"FAIL eco_frozen/macros: {name} is {eco_macros.get(name)} against the frozen {frozen_macros.get(name)}")
            failed += 1
    if not failed:
        print(f"PASS eco_frozen/macros: {len(eco_macros)} macros at their frozen places and orientations")

    # POWER GRID
    frozen_shapes, eco_shapes = grid_shapes(frozen_nets), grid_shapes(eco_nets)
    if not frozen_shapes:
        print(f"FAIL eco_frozen/grid: no supply wire in {frozen_def}")
        return 1
    if frozen_shapes != eco_shapes:
        lost = sorted(set(frozen_shapes) - set(eco_shapes))
        new = sorted(set(eco_shapes) - set(frozen_shapes))
        print(f"FAIL eco_frozen/grid: {len(lost)} frozen supply shapes are gone and {len(new)} are new, for example "
              f"{(lost or new)[0]}")
        failed += 1
    else:
        print(f"PASS eco_frozen/grid: {len(eco_shapes)} supply shapes equal to the frozen ones")

    if failed:
        print(f"FAIL eco_frozen: {failed} differences")
        return 1
    print("PASS eco_frozen: macros and power grid as frozen")
    return 0


if __name__ == "__main__":
    sys.exit(main())
