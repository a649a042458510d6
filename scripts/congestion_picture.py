#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib

import numpy

BACKGROUND = (24, 24, 24)
CORE = (56, 56, 56)
MACRO = (150, 110, 120)
REGION = (230, 200, 40)
OVERFLOW = (255, 40, 40)
CELLS_EMPTY = numpy.array((56, 56, 56), dtype=float)
CELLS_FULL = numpy.array((80, 230, 90), dtype=float)
FULL_SHARE = 0.8


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "regions": [], "rows": []}
    section = None
    entry = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7])))
            elif re.match(r"^(COMPONENTS|REGIONS) ", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                entry += " " + stripped
                if stripped.endswith(";"):
                    parse_entry(design, section, entry.strip())
                    entry = ""
    return design


def parse_entry(design, section, entry):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if match and place:
            design["components"].append((match.group(2), int(place.group(2)), int(place.group(3)), place.group(4)))
    else:
        for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            design["regions"].append(tuple(int(n) for n in box))


def read_overflow(path):
    edges = []
    with open(path) as report:
        text = report.read()
    for comment, box in re.findall(r"comment: (capacity:\d+ usage:\d+ congestion:\d+)\s*\n\s*bbox = (\([^)]*\) - \([^)]*\))", text):
        overflow = int(comment.split("congestion:")[1])
        numbers = [float(n) for n in re.findall(r"-?[\d.]+", box)]
        edges.append((overflow, numbers))
    return edges


def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixel", type=float, default=4.0, help="um a pixel")
    parser.add_argument("--bin", type=int, default=5, help="pixels a side of each bin of cell density")
    parser.add_argument("--comment", default="")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    edges = read_overflow(arguments.report)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    scale = units * arguments.pixel
    width = int(numpy.ceil((x1 - x0) / scale))
    height = int(numpy.ceil((y1 - y0) / scale))
    image = numpy.zeros((height, width, 3))
    image[:, :] = BACKGROUND

    def pixels(box):
        left = int((box[0] - x0) / scale)
        right = max(left + 1, int(numpy.ceil((box[2] - x0) / scale)))
        top = height - max(1, int(numpy.ceil((box[3] - y0) / scale)))
        bottom = height - int((box[1] - y0) / scale)
        return slice(max(top, 0), min(bottom, height)), slice(max(left, 0), min(right, width))

    if design["rows"]:
        core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]))
        image[pixels(core)] = CORE

    # placed cell area by bin, as a share of the bin
    fill = numpy.zeros((height, width))
    macros = []
    for master, x, y, orient in design["components"]:
        size = sizes.get(master)
        if size is None:
            continue
        w, h = round(size[0] * units), round(size[1] * units)
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        if master.startswith("sky130_sram_"):
            macros.append((x, y, x + w, y + h))
            continue
        column = int((x + w / 2 - x0) / scale)
        row = height - 1 - int((y + h / 2 - y0) / scale)
        if 0 <= row < height and 0 <= column < width:
            fill[row, column] += w * h / (scale * scale)
    step = arguments.bin
    for top in range(0, height, step):
        for left in range(0, width, step):
            share = min(1.0, fill[top:top + step, left:left + step].mean() / FULL_SHARE)
            if share > 0:
                image[top:top + step, left:left + step] = CELLS_EMPTY + (CELLS_FULL - CELLS_EMPTY) * share

    for box in macros:
        image[pixels(box)] = MACRO
    for box in design["regions"]:
        rows, columns = pixels(box)
        image[rows.start, columns] = REGION
        image[rows.stop - 1, columns] = REGION
        image[rows, columns.start] = REGION
        image[rows, columns.stop - 1] = REGION

    # each gcell edge over capacity, drawn at least three pixels wide
    for overflow, numbers in edges:
        box = [round(n * units) for n in numbers]
        rows, columns = pixels(box)
        middle_row, middle_column = (rows.start + rows.stop) // 2, (columns.start + columns.stop) // 2
        image[max(middle_row - 1, 0):middle_row + 2, max(middle_column - 1, 0):middle_column + 2] = OVERFLOW

    write_png(arguments.out, image, arguments.comment)
    total = sum(overflow for overflow, _ in edges)
    print(f"{arguments.out}: {width} x {height} pixels, {total} tracks over in {len(edges)} entries of the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
