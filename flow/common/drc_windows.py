#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# The die area is DIEAREA of the platform's layer map. The notch's placement
# blockage has no name there, and the stream puts it on 31/0.
WINDOW_UM = 10.0
DIE_LAYER = (235, 0)
BLOCKAGE_LAYER = (31, 0)
HALO_UM = 1.0
MIN_FIT = 0.95

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
SEED = re.compile(r"-seed(\d+)$")
WINDOW = re.compile(r"^window(\d+)\.gds$")


# The deck's windows split the die evenly into ceil(size / 10 um) columns and
# rows, so the pitch is a little under 10 um (9.939 x 9.948 um at the top).
# A window holds every shape that touches its box plus about 0.6 um, and some
# whole cells from further out, so it is placed by the median of its shapes'
# centres and kept only where nearly all of them lie in that box.
def place(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        return {"error": f"can't be read: {str(error).splitlines()[0]}"}
    tops = layout.top_cells()
    if len(tops) != 1:
        return {"error": f"has {len(tops)} top cells"}
    top = tops[0]
    unit = layout.dbu

    die_index = layout.find_layer(*DIE_LAYER)
    if die_index is None or db.Region(top.begin_shapes_rec(die_index)).is_empty():
        return {"error": "holds no die area on %d/%d" % DIE_LAYER}
    die = db.Region(top.begin_shapes_rec(die_index)).bbox().to_dtype(unit)
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows

    blockage = None
    blockage_index = layout.find_layer(*BLOCKAGE_LAYER)
    if blockage_index is not None:
        region = db.Region(top.begin_shapes_rec(blockage_index))
        if not region.is_empty():
            box = region.bbox().to_dtype(unit)
            blockage = [box.left, box.bottom, box.right, box.top]

    # centres of every shape smaller than a window, which leaves out the
    # rails, straps and blockages that cross the die
    xs = []
    ys = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in (DIE_LAYER, BLOCKAGE_LAYER):
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_text():
                box = shape.bbox().transformed(shapes.trans()).to_dtype(unit)
                if box.width() < pitch_x and box.height() < pitch_y:
                    xs.append((box.left + box.right) / 2)
                    ys.append((box.bottom + box.top) / 2)
            shapes.next()
    if not xs:
        return {"error": "holds no layout"}

    sorted_x = sorted(xs)
    sorted_y = sorted(ys)
    count = len(xs)
    middle = count // 2
    column = min(columns - 1, max(0, int((sorted_x[middle] - die.left) // pitch_x)))
    row = min(rows - 1, max(0, int((sorted_y[middle] - die.bottom) // pitch_y)))
    left = die.left + column * pitch_x - HALO_UM
    bottom = die.bottom + row * pitch_y - HALO_UM
    right = left + pitch_x + 2 * HALO_UM
    top_edge = bottom + pitch_y + 2 * HALO_UM
    within = sum(1 for x, y in zip(xs, ys) if left <= x <= right and bottom <= y <= top_edge)
    low = int(0.01 * (count - 1))
    high = int(0.99 * (count - 1))
    span = max(sorted_x[high] - sorted_x[low], sorted_y[high] - sorted_y[low])

    return {
        "die": [die.left, die.bottom, die.right, die.top],
        "columns": columns,
        "rows": rows,
        "blockage": blockage,
        "shapes": count,
        "centre": [sorted_x[middle], sorted_y[middle]],
        "column": column,
        "row": row,
        "fit": within / count,
        "span": span,
    }


def load_cache(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError):
        return {}


def stamp(path):
    status = os.stat(path)
    return [status.st_size, status.st_mtime_ns]


def read_draw(folder):
    draw = {"folder": folder, "errors": [], "windows": {}, "notch": [], "status": "error"}
    match = SEED.search(os.path.basename(os.path.normpath(folder)))
    draw["seed"] = match.group(1) if match else "default"

    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        draw["errors"].append(f"report.json can't be read ({error})")
        return draw
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        draw["errors"].append("report.json holds no checks")
        return draw
    draw["name"] = report.get("name")
    check = report["checks"].get("drc")
    if not isinstance(check, dict):
        draw["errors"].append("report.json has no drc check")
        return draw
    draw["status"] = str(check.get("status"))
    if draw["status"] != "pass":
        draw["errors"].append(f"drc is {draw['status']}")

    # the layout is the input named after the design's top cell
    layouts = [(path, digest) for path, digest in report.get("inputs", {}).items()
               if os.path.basename(path) == f"{report.get('top')}.gds"]
    if len(layouts) != 1:
        draw["errors"].append(f"report.json names {len(layouts)} layouts of {report.get('top')}")
    else:
        draw["layout"] = layouts[0]

    notes = [NOTE.search(note) for note in check.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        draw["errors"].append("the drc notes give no count of windows")
        return draw
    draw["ran"] = int(notes[0].group(1))
    draw["total"] = int(notes[0].group(2))

    windows = {}
    try:
        names = os.listdir(os.path.join(folder, "drc"))
    except OSError as error:
        draw["errors"].append(f"drc/ can't be read ({error})")
        return draw
    for name in names:
        match = WINDOW.match(name)
        if match:
            windows[int(match.group(1))] = os.path.join(folder, "drc", name)
    missing = [f"window{index}.gds" for index in range(draw["ran"]) if index not in windows]
    extra = [f"window{index}.gds" for index in windows if index >= draw["ran"]]
    if missing:
        draw["errors"].append(f"drc/ lacks {len(missing)} of the {draw['ran']} windows the deck ran on: {' '.join(missing[:8])}")
    if extra:
        draw["errors"].append(f"drc/ holds windows past the {draw['ran']} the deck ran on: {' '.join(extra[:8])}")
    draw["files"] = [windows[index] for index in sorted(windows)]
    return draw


def judge_windows(draw, places):
    grids = {}
    for path in draw.get("files", []):
        name = os.path.basename(path)
        place = places[path]
        if "error" in place:
            draw["errors"].append(f"{name} {place['error']}")
            continue
        grids.setdefault((tuple(round(value, 3) for value in place["die"]), place["columns"], place["rows"]), []).append(name)
        cell = (place["column"], place["row"])
        pitch = (place["die"][2] - place["die"][0]) / place["columns"]

        # A window over the notch holds no layout of its own, only one tap
        # cell of the nearest row or column outside it, so its place can't be
        # told. It is listed and never counted.
        if place["span"] < pitch / 2:
            if place["blockage"]:
                draw["notch"].append((name, place["shapes"], place["centre"]))
            else:
                draw["errors"].append(f"{name} holds {place['shapes']} shapes within {place['span']:.2f} um, so its window can't be told")
            continue
        if place["fit"] < MIN_FIT:
            draw["errors"].append(f"{name} has only {100 * place['fit']:.1f}% of its shapes in window {cell[0]},{cell[1]}")
            continue
        if cell in draw["windows"]:
            draw["errors"].append(f"{name} and {draw['windows'][cell]} both fall on window {cell[0]},{cell[1]}")
            continue
        draw["windows"][cell] = name
        if place["blockage"]:
            draw["blockage"] = place["blockage"]

    if len(grids) > 1:
        dies = sorted(grids.items(), key=lambda item: -len(item[1]))
        for grid, names in dies[1:]:
            draw["errors"].append(f"the die of {' '.join(names[:4])} is {grid[0]}, not the {dies[0][0][0]} of the others")
    elif grids:
        grid = next(iter(grids))
        if grid[1] * grid[2] == draw.get("total"):
            draw["grid"] = grid
        else:
            draw["errors"].append(f"a grid of {grid[1]} x {grid[2]} windows does not give the {draw.get('total')} in the notes")


def window_box(grid, column, row):
    die, columns, rows = grid
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    return (die[0] + column * pitch_x, die[1] + row * pitch_y,
            min(die[2], die[0] + (column + 1) * pitch_x), min(die[3], die[1] + (row + 1) * pitch_y))


def inside(box, blockage):
    return blockage is not None and blockage[0] <= box[0] and blockage[1] <= box[1] and box[2] <= blockage[2] and box[3] <= blockage[3]


def describe(key, value):
    if key == "layout":
        return f"{value[0]} ({value[1][:8]})"
    if key == "grid":
        return f"die {value[0]}"
    return str(value)


def report_group(name, draws, out):
    # the first draw that gives the layout, the die or the count of windows
    # sets it for the others
    reference = {}
    for key in ("layout", "grid", "total"):
        given = [draw for draw in draws if draw.get(key) is not None]
        if given:
            reference[key] = (given[0][key], given[0]["folder"])
    for draw in draws:
        for key, (value, folder) in reference.items():
            if draw.get(key) is not None and draw[key] != value:
                draw["errors"].append(f"its {key} {describe(key, draw[key])} is not the {describe(key, value)} of {folder}")
    layout = reference.get("layout", (None,))[0]
    grid = reference.get("grid", (None,))[0]
    total = reference.get("total", (None,))[0]
    blockage = next((draw["blockage"] for draw in draws if draw.get("blockage")), None)

    lines = []
    if layout and grid:
        die, columns, rows = grid
        lines.append(f"{name}: layout {layout[0]} ({layout[1][:8]}), die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                     f"{columns} x {rows} windows of {(die[2] - die[0]) / columns:.3f} x {(die[3] - die[1]) / rows:.3f} um")
    else:
        lines.append(f"{name}: no draw gives the layout and its die")
    lines.append("")
    width = max(len(draw["folder"]) for draw in draws)
    lines.append(f"{'draw':<{width}} {'seed':>8} {'drc':>6} {'windows':>8} {'new':>5} {'covered':>8} {'total':>6} {'covered %':>10}")

    covered = {}
    rows_out = []
    for draw in draws:
        counted = not draw["errors"]
        new = 0
        if counted:
            for cell, window in sorted(draw["windows"].items()):
                if cell not in covered:
                    covered[cell] = (draw["seed"], draw["folder"], window)
                    new += 1
        status = "pass" if counted else ("fail" if draw["status"] not in ("pass", "error") else "error")
        percent = 100 * len(covered) / total if total else 0.0
        rows_out.append([draw["folder"], draw["seed"], len(draw["windows"]), new, len(covered), total or "", f"{percent:.1f}", status])
        lines.append(f"{draw['folder']:<{width}} {draw['seed']:>8} {status:>6} {len(draw['windows']):>8} {new:>5} {len(covered):>8} "
                     f"{total or '?':>6} {percent:>10.1f}")

    notch_cells = []
    open_cells = []
    window_lines = ["column row x0_um y0_um x1_um y1_um status first_seed draw"]
    if grid:
        for row in range(grid[2]):
            for column in range(grid[1]):
                box = window_box(grid, column, row)
                text = " ".join(f"{value:.3f}" for value in box)
                if (column, row) in covered:
                    seed, folder, window = covered[(column, row)]
                    window_lines.append(f"{column} {row} {text} covered {seed} {folder}/drc/{window}")
                elif inside(box, blockage):
                    notch_cells.append((column, row))
                    window_lines.append(f"{column} {row} {text} notch - -")
                else:
                    open_cells.append((column, row))
                    window_lines.append(f"{column} {row} {text} not-run - -")

    lines.append("")
    notch_runs = sum(len(draw["notch"]) for draw in draws if not draw["errors"])
    if notch_cells:
        lines.append(f"{len(notch_cells)} windows lie inside the notch's placement blockage and hold no layout; "
                     f"the {notch_runs} drawn there can't be placed and are not counted")
    if total:
        lines.append(f"covered {len(covered)} of {total} windows ({100 * len(covered) / total:.1f}%), "
                     f"{len(covered)} of the {total - len(notch_cells)} that hold layout; {len(open_cells)} not run")
    if open_cells and len(open_cells) <= 200:
        lines.append("not run: " + " ".join(f"{column},{row}" for column, row in open_cells))
    elif open_cells:
        lines.append(f"not run: the windows marked not-run in {name}.windows.txt")
    for draw in draws:
        for error in draw["errors"]:
            lines.append(f"ERROR {draw['folder']}: {error}")

    draw_lines = []
    for draw in draws:
        draw_lines.append(f"{draw['folder']} seed {draw['seed']} drc {draw['status']}")
        for cell, window in sorted(draw["windows"].items(), key=lambda item: int(WINDOW.match(item[1]).group(1))):
            box = window_box(grid, *cell) if grid else ()
            draw_lines.append(f"  {window:<16} {f'{cell[0]},{cell[1]}':<8} " + " ".join(f"{value:.3f}" for value in box))
        for window, shapes, centre in draw["notch"]:
            draw_lines.append(f"  {window:<16} over the notch, {shapes} shapes of one cell at {centre[0]:.3f} {centre[1]:.3f}")
        draw_lines.append("")

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, f"{name}.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, f"{name}.draws.txt"), "w") as handle:
        handle.write("\n".join(draw_lines))
    with open(os.path.join(out, f"{name}.windows.txt"), "w") as handle:
        handle.write("\n".join(window_lines) + "\n")
    with open(os.path.join(out, f"{name}.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["draw", "seed", "windows", "new_windows", "covered", "total", "covered_pct", "status"])
        writer.writerows(rows_out)
    print("\n".join(lines))
    print(f"files: {out}/{name}.txt .draws.txt .windows.txt .csv")
    print()
    return any(draw["errors"] for draw in draws) or not grid or not total


def main():
    parser = argparse.ArgumentParser(description="windows that seeded drc draws have checked")
    parser.add_argument("draws", nargs="+", help="sign-off output folders, in the order they were drawn")
    parser.add_argument("--out", default="build/drc", help="folder for the tables (default build/drc)")
    parser.add_argument("-j", "--jobs", type=int, default=1)
    arguments = parser.parse_args()

    draws = [read_draw(folder) for folder in arguments.draws]

    # places of the window files, read again only when a file changes
    cache_path = os.path.join(arguments.out, "window_places.json")
    cache = load_cache(cache_path)
    places = {}
    pending = []
    for path in (path for draw in draws for path in draw.get("files", [])):
        key = os.path.realpath(path)
        entry = cache.get(key)
        if entry and entry.get("stamp") == stamp(path) and "error" not in entry["place"]:
            places[path] = entry["place"]
        else:
            pending.append(path)
    with ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for path, found in zip(pending, pool.map(place, pending, chunksize=4)):
            places[path] = found
            if "error" not in found:
                cache[os.path.realpath(path)] = {"stamp": stamp(path), "place": found}
    os.makedirs(arguments.out, exist_ok=True)
    with open(cache_path + ".new", "w") as handle:
        json.dump(cache, handle)
    os.replace(cache_path + ".new", cache_path)

    for draw in draws:
        judge_windows(draw, places)

    groups = {}
    for draw in draws:
        groups.setdefault(draw.get("name") or "unknown", []).append(draw)
    failed = False
    for name, members in groups.items():
        failed |= report_group(name, members, arguments.out)
    if failed:
        print("drc_windows: FAIL, a draw is missing, failed or can't be placed; its windows are not counted")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
