#!/usr/bin/env python3
"""Draws the global route's use of the routing tracks as a PNG heat map."""
import os
import re
import struct
import sys
import zlib

import numpy

GCELL = 0.57 * 4           # um, the picture's bin: four gcells
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SCALE = 3                  # pixels a bin


def fail(message):
    print(f"CONGESTION FAIL: {message}")
    sys.exit(1)


def tech_lefs(tech_setup):
    text = open(tech_setup).read()
    tech = re.search(r"^set tech_tech_lef (.*)$", text, re.M)
    macros = re.search(r"^set tech_macro_lefs (.*)$", text, re.M)
    adjust = re.search(r"^set route_adjustment \{(.*)\}$", open("flow/settings/global_route.tcl").read(), re.M)
    if not tech or not macros or not adjust:
        fail("the technology set-up or the route settings lack the LEF files or the adjustment")
    words = adjust.group(1).split()
    return tech.group(1).strip("{}"), macros.group(1).strip("{}").split(), dict(zip(words[::2], map(float, words[1::2])))


def layer_pitches(lef):
    pitches = {}
    directions = {}
    name = None
    for line in open(lef):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:1] == ["PITCH"]:
            pitches[name] = float(words[1])
        elif name and words[:1] == ["DIRECTION"]:
            directions[name] = words[1]
    return pitches, directions


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        else:
            match = re.match(r"\s*-\s+\S+\s+(\S+).*\+ (?:FIXED|FIRM|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(2)) / units, float(match.group(3)) / units
                macros.append((x, y, x + width, y + height))
        if line.startswith("END COMPONENTS"):
            break
    if die is None:
        fail(f"{path} has no DIEAREA")
    return die, macros, units


def read_guides(path, units, shape, usage, directions):
    # A box of one gcell only joins layers at a via and takes no track.
    boxes = 0
    for line in open(path):
        words = line.split()
        if len(words) != 5 or words[4] not in usage:
            continue
        x0, y0, x1, y1 = (float(value) / units for value in words[:4])
        along = x1 - x0 if directions[words[4]] == "HORIZONTAL" else y1 - y0
        if along < 1.5 * GCELL / 4:
            continue
        i0, i1 = int(x0 / GCELL), min(shape[0] - 1, int((x1 - 1e-6) / GCELL))
        j0, j1 = int(y0 / GCELL), min(shape[1] - 1, int((y1 - 1e-6) / GCELL))
        usage[words[4]][i0:i1 + 1, j0:j1 + 1] += 1
        boxes += 1
    if not boxes:
        fail(f"{path} holds no guide on {' '.join(LAYERS)}")


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    tech_setup, layout_def, guides, report, out = (
        os.environ.get(name, "") for name in
        ("TECH_SETUP", "CONGESTION_DEF", "CONGESTION_GUIDES", "CONGESTION_REPORT", "CONGESTION_PNG"))
    for file in (tech_setup, layout_def, guides, report):
        if not file or not os.path.isfile(file):
            fail(f"no file {file!r}")
    tech_lef, macro_lefs, adjustment = tech_lefs(tech_setup)
    pitches, directions = layer_pitches(tech_lef)
    die, macros, units = read_def(layout_def, macro_sizes(macro_lefs))
    shape = (int(die[0] / GCELL) + 1, int(die[1] / GCELL) + 1)
    usage = {layer: numpy.zeros(shape) for layer in LAYERS}
    read_guides(guides, units, shape, usage, directions)

    # Each net's guide through a bin takes one track there, and a bin offers
    # the tracks of each layer across it, less the held-back share. The guides
    # are wider than the routes, so this is a relative demand; the overflow
    # comes from the router's own report.
    load = {}
    for direction in ("HORIZONTAL", "VERTICAL"):
        layers = [layer for layer in LAYERS if directions.get(layer) == direction]
        demand = sum(usage[layer] for layer in layers)
        capacity = sum(GCELL / pitches[layer] * (1 - adjustment.get(layer, 0)) for layer in layers)
        load[direction] = demand / capacity
    worst = numpy.maximum(load["HORIZONTAL"], load["VERTICAL"])
    top = numpy.percentile(worst, 99)

    # Blue to red up to the 99th percentile of the demand, white where the
    # router reported an edge over capacity.
    colour = numpy.zeros(shape + (3,), dtype=numpy.uint8)
    share = numpy.clip(worst / top, 0, 1)
    colour[..., 0] = (255 * share).astype(numpy.uint8)
    colour[..., 2] = (255 * (1 - share)).astype(numpy.uint8)
    overflow = 0
    for line in open(report):
        match = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            x0, y0, x1, y1 = map(float, match.groups())
            colour[min(shape[0] - 1, int((x0 + x1) / 2 / GCELL)), min(shape[1] - 1, int((y0 + y1) / 2 / GCELL))] = (255, 255, 255)
            overflow += 1
    for x0, y0, x1, y1 in macros:
        i0, i1, j0, j1 = int(x0 / GCELL), int(x1 / GCELL), int(y0 / GCELL), int(y1 / GCELL)
        for i, j in [(i, j0) for i in range(i0, i1 + 1)] + [(i, j1) for i in range(i0, i1 + 1)] + \
                    [(i0, j) for j in range(j0, j1 + 1)] + [(i1, j) for j in range(j0, j1 + 1)]:
            if i < shape[0] and j < shape[1]:
                colour[i, j] = (0, 255, 0)
    pixels = numpy.flip(colour.transpose(1, 0, 2), axis=0)
    pixels = pixels.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(out, numpy.ascontiguousarray(pixels))
    print(f"CONGESTION {overflow} gcell edges over capacity, picture {out}")


if __name__ == "__main__":
    main()
