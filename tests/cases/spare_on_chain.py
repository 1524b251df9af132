import re
import sys

spare, netlist, copy = sys.argv[1:4]
text = open(netlist).read()

chain = re.search(r"\n (sg13g2_sdfrbpq?_\d) ((?!spare_)\S+) +\((?:[^;]*?)\.SCD\(([^()]+)\)", text)
if not chain:
    sys.exit("no chain flop in " + netlist)
target_start = chain.start(3)
chain_net = chain.group(3)
text = text[:target_start] + "spare_chain_joined" + text[chain.end(3):]

pattern = re.compile(r"(\n sg13g2_sdfrbp_\d " + re.escape(spare) + r" \()([^;]*?)\.SCD\([^()]+\)")
found = pattern.search(text)
if not found:
    sys.exit("no spare flop " + spare + " in " + netlist)
text = text[:found.start()] + found.group(1) + ".Q(spare_chain_joined),\n    " + found.group(2) + ".SCD(" + chain_net + ")" + text[found.end():]

header_end = text.index(");\n", text.index("module ")) + 3
text = text[:header_end] + " wire spare_chain_joined;\n" + text[header_end:]
open(copy, "w").write(text)
print(f"{spare} between {chain_net.strip()} and {chain.group(2)}/SCD")
