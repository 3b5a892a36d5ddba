#!/usr/bin/env python3
"""Which of the die's 10 um windows a set of sign-off drc runs checked.

Sign-off's drc check on this die runs the deck on a draw of the windows and
writes each window's shapes to windowK.gds in its output folder, but its log
and report do not name the window. This script places each file on the grid
of windows over the die by the extent of its shapes (the shapes near a window
are written whole, so the extent holds its own square and no other whole
square), then counts the distinct windows over all the given runs and the
markers that sign-off counted in each run (report.json, check drc).

    $PYTHON_EXE scripts/drc_windows.py --def build/eco/7_final.def \
        --lef-dir /opt/orfs/flow/platforms/asap7/lef OUT [OUT ...]

It fails where a folder has no report.json or no window file, where a file
fits no square or more than one, or where the report has no drc check.
"""
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as kdb

COLUMNS, ROWS = 27, 18


def die_and_macros(def_path, lef_dir):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"drc_windows: no DIEAREA in {def_path}")
    x0, y0, x1, y1 = (int(v) / units for v in die.groups())
    sizes = {}
    macros = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             text, re.M | re.S):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            lef = Path(lef_dir) / f"{master}.lef"
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text()) if lef.is_file() else None
            if not size:
                sys.exit(f"drc_windows: no SIZE for {master} in {lef}")
            sizes[master] = (float(size.group(1)), float(size.group(2)))
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return (x0, y0, x1, y1), macros


def square_of(gds, die):
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    box = top.dbbox()
    if box.empty():
        sys.exit(f"drc_windows: {gds} holds no shapes")
    x0, y0, x1, y1 = die
    width, height = (x1 - x0) / COLUMNS, (y1 - y0) / ROWS
    fits = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            left, bottom = x0 + column * width, y0 + row * height
            if (box.left <= left + 1e-3 and box.bottom <= bottom + 1e-3
                    and box.right >= left + width - 1e-3 and box.top >= bottom + height - 1e-3):
                fits.append((column, row))
    if len(fits) != 1:
        sys.exit(f"drc_windows: {gds} (extent {box}) fits {len(fits)} squares, not one")
    return fits[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("outs", nargs="+")
    args = parser.parse_args()
    die, macros = die_and_macros(args.def_path, args.lef_dir)
    x0, y0, x1, y1 = die
    width, height = (x1 - x0) / COLUMNS, (y1 - y0) / ROWS
    print(f"# die {x1 - x0:.3f} x {y1 - y0:.3f} um, {COLUMNS} x {ROWS} squares of {width:.3f} x {height:.3f} um, "
          f"{len(macros)} SRAM macros")
    seen = set()
    total_markers = 0
    print("out  drc  windows  new  markers  stock markers (not judged)  seconds")
    for out in args.outs:
        report = Path(out) / "report.json"
        if not report.is_file():
            sys.exit(f"drc_windows: no {report}")
        data = json.loads(report.read_text())
        check = data.get("checks", {}).get("drc")
        if not check:
            sys.exit(f"drc_windows: {report} has no drc check")
        files = sorted(Path(out).rglob("window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window*.gds under {out}")
        squares = {square_of(path, die) for path in files}
        new = squares - seen
        seen |= squares
        failed = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        markers = sum(int(re.search(r"(\d+)", item.get("text", "0")).group(1)) for item in failed
                      if re.search(r"\d+", item.get("text", "")))
        total_markers += markers
        figures = {**data.get("figures", {}), **{k: v.get("value") if isinstance(v, dict) else v
                                                 for k, v in check.get("figures", {}).items()}}
        print(f"{out}  {check['status']}  {len(squares)}  {len(new)}  {markers}  "
              f"{figures.get('drc_stock_markers', '-')}  {check.get('seconds', 0):.0f}")
    def touches(column, row):
        left, bottom = x0 + column * width, y0 + row * height
        return any(mx0 < left + width and mx1 > left and my0 < bottom + height and my1 > bottom
                   for _, mx0, my0, mx1, my1 in macros)
    never = [(c, r) for c in range(COLUMNS) for r in range(ROWS) if (c, r) not in seen]
    print(f"total distinct windows checked: {len(seen)} of {COLUMNS * ROWS}; markers in failed drc items: "
          f"{total_markers}; never checked: {len(never)}, {sum(touches(c, r) for c, r in never)} of them on an SRAM")


if __name__ == "__main__":
    main()
