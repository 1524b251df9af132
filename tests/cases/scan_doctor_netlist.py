import re
import sys

mode, chain, report, good, doctored = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5]

last = None
with open(report) as lines:
    for line in lines:
        match = re.match(rf"chain {chain}\s.*\slast (\S+)", line)
        if match:
            last = match.group(1).replace("\\", "")
if last is None:
    sys.exit(f"{report} has no chain {chain}")

text = open(good).read()


def statement(position):
    start = text.rfind(";", 0, position) + 1
    end = text.index(");", position) + 2
    return start, end


def connection(body, pin):
    """The net on a pin, as written, with the space that ends an escaped name."""
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", body)
    if match is None:
        sys.exit(f"no .{pin}() in {body.strip()[:80]}")
    return match


flop_at = text.find("\\" + last + " ")
if flop_at < 0:
    sys.exit(f"no instance {last} in {good}")
flop_start, flop_end = statement(flop_at)
flop = text[flop_start:flop_end]
scan_input = connection(flop, "SCD")

out_at = text.find(f".X(scan_out[{chain}])")
if out_at < 0:
    sys.exit(f"scan_out[{chain}] is not driven by a buffer in {good}")
out_start, out_end = statement(out_at)
buffer = text[out_start:out_end]

# DAMAGE
# The last flop of the chain is the one that the stitch report names. A cut
# feeds it a constant 0, so nothing before it reaches the scan output.
if mode == "cut":
    flop = flop[:scan_input.start(1)] + "1'b0" + flop[scan_input.end(1):]
    text = text[:flop_start] + flop + text[flop_end:]
elif mode == "skip":
    # The scan output takes the last flop's scan input, one flop short.
    source = connection(buffer, "A")
    buffer = buffer[:source.start(1)] + scan_input.group(1) + buffer[source.end(1):]
    text = text[:out_start] + buffer + text[out_end:]
elif mode == "invert":
    buffer = re.sub(r"sg13g2_buf_\d+", "sg13g2_inv_1", buffer, count=1).replace(".X(", ".Y(")
    text = text[:out_start] + buffer + text[out_end:]
else:
    sys.exit(f"unknown damage {mode}")

open(doctored, "w").write(text)
print(f"{mode}: chain {chain} at {last}")
