import re
import sys

folder = sys.argv[1]
usage = open(f"{folder}/cell_usage.txt").read()
results = open(f"{folder}/results.txt").read()
log = open(f"{folder}/synth.log").read()

cells = {}
for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+((?:sg13g2|RM_IHPSG13)_\w+)\s*$", usage, re.M):
    cells[name] = (int(count), float(area))
if not cells:
    sys.exit(f"{folder}/cell_usage.txt: no cell lines")


def total(pattern):
    chosen = [value for name, value in cells.items() if re.fullmatch(pattern, name)]
    return sum(count for count, _ in chosen), sum(area for _, area in chosen)


all_cells, all_area = total(r".*")
macros, macro_area = total(r"RM_IHPSG13_.*")
flops, flop_area = total(r"sg13g2_s?df.*")
gates, _ = total(r"sg13g2_s?lgcp_.*")
buffers, buffer_area = total(r"sg13g2_buf_.*")
ties, _ = total(r"sg13g2_tie(hi|lo)")
standard = all_cells - macros
logic = standard - buffers - ties

flow = re.search(r"\[FLOW-040\] (.*)", log)
worst = re.search(r"^worst slack (\S+)", results, re.M)
negative = re.search(r"^total negative slack (\S+)", results, re.M)
if not (flow and worst and negative):
    sys.exit(f"{folder}: the log or results lack the slack lines")

rows = [
    ("cells", all_cells),
    ("macros", macros),
    ("standard cells", standard),
    ("flip-flops", flops),
    ("clock gates", gates),
    ("buffers", buffers),
    ("tie cells", ties),
    ("logic cells (without buffers and ties)", logic),
    ("area um2", f"{all_area:.1f}"),
    ("macro area um2", f"{macro_area:.1f}"),
    ("standard cell area um2", f"{all_area - macro_area:.1f}"),
    ("flip-flop area um2", f"{flop_area:.1f}"),
    ("buffer area um2", f"{buffer_area:.1f}"),
    ("worst slack ns, ideal clocks", worst.group(1)),
    ("total negative slack ns, ideal clocks", negative.group(1)),
]
with open(f"{folder}/cell_count.txt", "w") as out:
    for name, value in rows:
        out.write(f"{name:40s} {value}\n")
    out.write(f"estimate of the layout: {flow.group(1)}\n")
print(open(f"{folder}/cell_count.txt").read(), end="")
