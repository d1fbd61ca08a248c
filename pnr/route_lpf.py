#!/usr/bin/env python3
"""Writes the LPF for the routing stage: the project's LPF plus one FREQUENCY NET
line per clock, taken from the placement stage's timing report.

The placed design carries the clocks on the global-buffer nets ($glbnet$...)
that packing made, and packing (which derives the PLL output frequencies) does
not run again when routing. The LPF's FREQUENCY PORT lines constrain only the
nets before the buffers, so without these lines every clock is timed at
nextpnr's 12 MHz default. The placement log names each clock net and the
frequency it was placed against."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("route_lpf: usage: route_lpf.py LPF PLACE_LOG OUT_LPF")
lpf, place_log, out = sys.argv[1:]
pattern = re.compile(r"Info: Max frequency for clock\s+'([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)")
clocks = {}
for line in open(place_log):
    if "Max frequency for clock" in line:
        m = pattern.search(line)
        if not m:
            sys.exit(f"route_lpf: unparsed line in {place_log}: {line.strip()}")
        clocks[m.group(1)] = m.group(2)
if not clocks:
    sys.exit(f"route_lpf: no clock frequencies in {place_log}")
defaulted = [c for c, f in clocks.items() if float(f) == 12.0]
if defaulted:
    sys.exit(f"route_lpf: placement timed {', '.join(defaulted)} at nextpnr's 12 MHz default")
with open(out, "w") as f:
    f.write(open(lpf).read())
    f.write("\n# clock nets of the placed design, from the placement stage's report\n")
    for clock, freq in sorted(clocks.items()):
        f.write(f'FREQUENCY NET "{clock}" {freq} MHZ;\n')
print(f"route_lpf: {out}: {len(clocks)} clock nets")
