#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
ANTENNA_GATE_AREA = 0.06
PIN_BAND = 2.0  # met4 pins reach 1.06 um into the macro
MET3 = (70, 20)


def copy_lef(source, target, gds):
    text = open(source).read()
    height, metal = edge_met3(gds)
    text, trimmed = trim_met3(text, height, metal)
    pattern = re.compile(r"^(\s*)DIRECTION INPUT ;\n", re.M)
    count = len(pattern.findall(text))
    text = pattern.sub(lambda match: f"{match.group(0)}{match.group(1)}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n", text)
    open(target, "w").write(text)
    return count, trimmed


def edge_met3(gds):
    """Drawn met3 of the macro inside the bands along its bottom and top edges."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cells()[0]
    height = top.dbbox().height()
    metal = db.Region(top.begin_shapes_rec(layout.find_layer(*MET3))).merged()
    rects = []
    for y0, y1 in ((0.0, PIN_BAND), (height - PIN_BAND, height)):
        band = db.Region(db.DBox(0, y0, top.dbbox().width(), y1).to_itype(layout.dbu))
        for polygon in (metal & band).merged().each():
            if not polygon.is_box():
                sys.exit(f"views: met3 near the edge of {gds} is not a rectangle")
            box = polygon.bbox().to_dtype(layout.dbu)
            rects.append((box.left, box.bottom, box.right, box.top))
    return height, rects


def trim_met3(text, height, metal):
    # OpenRAM's met3 obstruction lies 0.74 um outside the drawn metal, and
    # along the port edges it covers the met4 pins' footprint. Pins beside a
    # reserved track can only be reached by a via3 inside the pin, so in the
    # edge bands the obstruction is replaced by the drawn met3.
    start = text.index("\n   OBS")
    end = text.index("\n   END", start)
    layers = []
    for block in re.split(r"\n\s*LAYER\s+", text[start:end])[1:]:
        name = block.split()[0]
        rects = [tuple(map(float, found)) for found in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block)]
        layers.append((name, rects))
    trimmed = 0
    for index, (name, rects) in enumerate(layers):
        if name != "met3":
            continue
        kept = []
        for x0, y0, x1, y1 in rects:
            low = max(y0, PIN_BAND)
            high = min(y1, height - PIN_BAND)
            if low < high:
                kept.append((x0, low, x1, high))
            if (low, high) != (y0, y1):
                trimmed += 1
        layers[index] = (name, kept + metal)
    if trimmed == 0:
        sys.exit("views: no met3 obstruction reaches the port edges")
    lines = ["\n   OBS"]
    for name, rects in layers:
        lines.append(f"      LAYER {name} ;")
        lines += [f"         RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects]
    return text[:start] + "\n".join(lines) + text[end:], trimmed


def copy_lib(source, target):
    # The macro's pin slew limit of 0.04 ns is below what any driver meets, so
    # it is dropped here and the SDC sets the limit for these pins.
    lines = open(source).read().splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    open(target, "w").writelines(kept)
    return len(lines) - len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(args.output, exist_ok=True)
    for macro in MACROS:
        pins, trimmed = copy_lef(f"{kit}/lef/{macro}.lef", f"{args.output}/{macro}.lef", f"{kit}/gds/{macro}.gds")
        limits = copy_lib(f"{kit}/lib/{macro}_TT_1p8V_25C.lib", f"{args.output}/{macro}.lib")
        if pins == 0 or limits == 0:
            sys.exit(f"views: {macro} gave {pins} input pins and {limits} slew limits")
        print(f"{macro}: antenna area on {pins} input pins, {trimmed} met3 obstructions trimmed at the port edges, "
              f"{limits} slew limits removed")


if __name__ == "__main__":
    main()
