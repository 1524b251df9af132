"""Usage: python3 8k/design.py design.json RTL_COPY_DIR TWO_PORT_MACRO OUT"""
import json
import os
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    design_path, rtl_copy, two_port, out_path = sys.argv[1:]
    design = json.load(open(design_path))

    # RTL FROM THE PATCHED COPY
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"{design_path}: {name} is not under rtl/")
        copy = os.path.join(rtl_copy, name)
        if not os.path.isfile(copy):
            sys.exit(f"{copy}: the patched copy is missing")
        files.append(copy)
    design["files"] = files

    # BUFFER MACROS
    # Only the channel buffers change, so exactly one two-port macro is replaced.
    old = [name for name in design["macros"] if name.startswith("RM_IHPSG13_2P_")]
    if len(old) != 1 or not two_port.startswith("RM_IHPSG13_2P_"):
        sys.exit(f"{design_path}: expected one two-port macro to replace with {two_port}, found {old}")
    design["macros"] = [two_port if name == old[0] else name for name in design["macros"]]

    with open(out_path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"design description of the derivative: RTL in {rtl_copy}/rtl, macros {', '.join(design['macros'])}")


if __name__ == "__main__":
    main()
