"""Draws the global router's overflow over the cells and macros of a placed DEF, as a PNG."""

import argparse
import re
import subprocess
import sys
import tempfile

import numpy as np


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    boxes = []
    with open(path) as design:
        text = design.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit(f"congestion_map: no DIEAREA in {path}")
    die = [int(value) / units for value in match.groups()]
    section = text[text.find("COMPONENTS"):text.find("END COMPONENTS")]
    pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        boxes.append((x, y, x + width, y + height))
    return die, boxes


def read_overflow(path):
    cells = []
    excess = 0
    with open(path) as report:
        for line in report:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                excess = int(match.group(1))
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                cells.append(([float(value) for value in match.groups()], excess))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    options = parser.parse_args()

    die, boxes = read_def(options.def_path, master_sizes(options.lef))
    width = int(round((die[2] - die[0]) * options.scale)) + 1
    height = int(round((die[3] - die[1]) * options.scale)) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)

    def span(x0, y0, x1, y1):
        columns = slice(max(0, int((x0 - die[0]) * options.scale)), min(width, int((x1 - die[0]) * options.scale) + 1))
        rows = slice(max(0, height - 1 - int((y1 - die[1]) * options.scale)),
                     min(height, height - int((y0 - die[1]) * options.scale)))
        return rows, columns

    # Cells and macros in grey, their edges lighter
    for box in boxes:
        rows, columns = span(*box)
        image[rows, columns] = (60, 60, 60)
        image[rows.start, columns] = image[rows.stop - 1, columns] = (140, 140, 140)
        image[rows, columns.start] = image[rows, columns.stop - 1] = (140, 140, 140)

    # Overflow from yellow (one track) to red (five or more)
    overflow = read_overflow(options.report)
    for box, excess in overflow:
        rows, columns = span(*box)
        green = int(220 * (1 - min(excess - 1, 4) / 4))
        image[rows, columns] = (255, green, 0)

    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(f"P6 {width} {height} 255\n".encode())
        raw.write(image.tobytes())
        raw.flush()
        subprocess.run(["convert", raw.name, "-strip", options.png], check=True)
    total = sum(excess for _, excess in overflow)
    print(f"congestion_map: {len(overflow)} gcell edges, {total} tracks over, {options.png}")


if __name__ == "__main__":
    main()
