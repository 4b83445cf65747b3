#!/usr/bin/env python3
"""Writes place_pin commands for the pins on some edges of a LEF macro."""
import re
import sys

lef_file, edges, exclude = sys.argv[1], sys.argv[2].split(","), sys.argv[3:]
text = open(lef_file).read()
macro = re.search(r"MACRO (\S+)", text).group(1)
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())

lines = []
for match in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
    name, body = match.groups()
    if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in exclude):
        continue
    layer = re.search(r"LAYER (\S+) ;", body).group(1)
    x0, y0, x1, y1 = (float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body).groups())
    sides = {"bottom": y0 == 0, "top": y1 == height, "left": x0 == 0, "right": x1 == width}
    if not any(sides[edge] for edge in edges):
        continue
    lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{(x0 + x1) / 2:.4f} {(y0 + y1) / 2:.4f}}} "
                 f"-pin_size {{{x1 - x0:.4f} {y1 - y0:.4f}}} -force_to_die_boundary")

if not lines:
    sys.exit(f"pins_from_lef: no pin of {macro} on the {' or '.join(edges)} edge")
sides = " and ".join(edges) + (" edges" if len(edges) > 1 else " edge")
print(f"# written by flow/common/pins_from_lef.py from the LEF of {macro}, {sides}, {len(lines)} pins")
print("\n".join(sorted(lines)))
