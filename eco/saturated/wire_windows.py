#!/usr/bin/env python3
"""Which of the deck's windows hold a metal change's wires, and which of
those the DRC draws covered.

usage: flow/top/eco/wire_windows.py BOXES WINDOWS

BOXES is wire_boxes.tcl's report (NET x1 y1 x2 y2 in um), WINDOWS the
windows table of flow/common/drc_windows.py (column row x0 y0 x1 y1 status
first_seed draw). A window holds a wire where the wire's bounding box
overlaps it, which counts some windows that an L-shaped wire only spans.
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    boxes = []
    for line in open(sys.argv[1]):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"wire_windows: unreadable box line: {line.strip()}")
        boxes.append((fields[0], *map(float, fields[1:])))
    windows = {}
    for line in open(sys.argv[2]):
        fields = line.split()
        if fields and fields[0] == "column":
            continue
        if len(fields) != 9:
            sys.exit(f"wire_windows: unreadable window line: {line.strip()}")
        windows[(int(fields[0]), int(fields[1]))] = (tuple(map(float, fields[2:6])), fields[6], fields[7])
    if not boxes or not windows:
        sys.exit("wire_windows: no boxes or no windows")
    held = {}
    for name, x1, y1, x2, y2 in boxes:
        for key, ((wx0, wy0, wx1, wy1), status, seed) in windows.items():
            if x1 < wx1 and x2 > wx0 and y1 < wy1 and y2 > wy0:
                held.setdefault(key, []).append(name)
    covered = sorted(key for key in held if windows[key][1] == "covered")
    left = sorted(key for key in held if windows[key][1] != "covered")
    print(f"wire_windows: {len(boxes)} nets' wires lie in {len(held)} windows; "
          f"{len(covered)} covered by a draw, {len(left)} not")
    for key in sorted(held):
        print(f"{key[0]:3d} {key[1]:3d} {windows[key][1]:8s} {windows[key][2]:>4s} {len(held[key]):3d} nets")


if __name__ == "__main__":
    main()
