#!/usr/bin/env python3
import re
import sys

# Crossing paths of the end-FIFO write pointer, bounded by set_max_delay 8.0 -ignore_clock_latency,
# so 8.0 minus the setup slack is the data delay plus the setup time of the first stage.
MAX_DELAY_NS = 8.0
ENDPOINT = re.compile(r"(u_vc\d)\.u_end_fifo\.u_wr_sync\.stage\[(\d+)\]\S*/D$")

if len(sys.argv) != 2:
    sys.exit("usage: end_fifo_skew.py STA_TSV")

latency = {}
paths = {}
with open(sys.argv[1]) as report:
    for line in report:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink":
            latency[fields[2].rsplit("/", 1)[0]] = float(fields[3])
        elif fields[:3] == ["slack", "max", "setup"] and len(fields) >= 7:
            match = ENDPOINT.match(fields[5])
            if match and ".u_end_fifo.wr_gray_xs[" in fields[6]:
                capture = fields[5].rsplit("/", 1)[0]
                launch = fields[6].rsplit("/", 1)[0]
                paths.setdefault(match.group(1), []).append((launch, capture, MAX_DELAY_NS - float(fields[4])))

# SPREAD PER BUFFER
# Arrival at each first stage in its own clock's time: launch latency plus delay minus capture latency.
if sorted(paths) != ["u_vc0", "u_vc1", "u_vc2", "u_vc3"]:
    sys.exit(f"FAIL end-FIFO skew: write-pointer paths found for {sorted(paths)}, expected u_vc0 to u_vc3")
worst = 0.0
for buffer in sorted(paths):
    arrivals = []
    for launch, capture, delay in paths[buffer]:
        if launch not in latency or capture not in latency:
            sys.exit(f"FAIL end-FIFO skew: no clock latency for {launch} or {capture}")
        arrivals.append(latency[launch] + delay - latency[capture])
    spread = max(arrivals) - min(arrivals)
    worst = max(worst, spread)
    print(f"{buffer}: {len(arrivals)} bits, spread {spread:.3f} ns")
print(f"largest spread {worst:.3f} ns")
