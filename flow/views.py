#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
ANTENNA_GATE_AREA = 0.06
PIN_BAND = 2.0  # met4 pins reach 1.06 um into the macro
DRAWN = {"met3": (70, 20), "met4": (71, 20)}
ACCESS_INSET = 0.45  # a wire's half width and the met4 spacing from the edge
COLUMN_FREE = 1.5  # room for a met4 jog at the pin's inner end


def copy_lef(source, target, gds):
    text = open(source).read()
    text, trimmed = trim_edges(text, gds)
    text, reshaped = reshape_edge_pins(text, gds)
    if reshaped == 0:
        sys.exit(f"views: no met4 edge pin reshaped in {source}")
    pattern = re.compile(r"^(\s*)DIRECTION INPUT ;\n", re.M)
    count = len(pattern.findall(text))
    text = pattern.sub(lambda match: f"{match.group(0)}{match.group(1)}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n", text)
    open(target, "w").write(text)
    return count, trimmed, reshaped


def signal_pins(text, layer):
    """Rectangles of the signal pins on one layer."""
    found = []
    for name, body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for shapes in re.findall(rf"LAYER {layer} ;(.*?)(?=LAYER|END)", body, re.S):
            found += [tuple(map(float, rect)) for rect in
                      re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes)]
    return found


def edge_metal(gds, layer, pins):
    """Drawn metal of one layer in the bands along the bottom and top edges,
    without the columns of the signal pins."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cells()[0]
    width = top.dbbox().width()
    height = top.dbbox().height()
    metal = db.Region(top.begin_shapes_rec(layout.find_layer(*DRAWN[layer]))).merged()
    bands = db.Region()
    columns = db.Region()
    for y0, y1 in ((0.0, PIN_BAND), (height - PIN_BAND, height)):
        bands.insert(db.DBox(0, y0, width, y1).to_itype(layout.dbu))
        for x0, _, x1, _ in pins:
            columns.insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    rects = []
    for polygon in ((metal & bands) - columns).merged().decompose_trapezoids_to_region().each():
        if not polygon.is_box():
            sys.exit(f"views: {layer} near the edge of {gds} does not split into rectangles")
        box = polygon.bbox().to_dtype(layout.dbu)
        rects.append((box.left, box.bottom, box.right, box.top))
    return height, rects


def trim_edges(text, gds):
    # OpenRAM's obstructions lie 0.74 um outside the drawn met3 and met4, and
    # along the port edges they cover the met4 pins' surroundings. The router
    # reaches a macro pin only in its own layer, and about a third of the pins
    # lie within a spacing of a reserved track, so those must leave the pin
    # sideways inside the macro and drop to met3 there. In the edge bands the
    # obstructions of both layers are replaced by the drawn metal.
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
        if name not in DRAWN:
            continue
        height, metal = edge_metal(gds, name, signal_pins(text, name))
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
        sys.exit("views: no obstruction reaches the port edges")
    lines = ["\n   OBS"]
    for name, rects in layers:
        lines.append(f"      LAYER {name} ;")
        lines += [f"         RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects]
    return text[:start] + "\n".join(lines) + text[end:], trimmed


def reshape_edge_pins(text, gds):
    # The detailed router reaches a macro pin only by a planar access point,
    # and its on-grid point on these pins lies 0.04 um inside the edge, so the
    # wire left on met4 straight across a reserved track's end. Each edge pin
    # now starts ACCESS_INSET from the edge, behind an obstruction over its
    # own metal: the access point moves inside, and the wire drops to met3 at
    # the pin or jogs on met4 to a free track. The pin's drawn column further
    # in is obstructed from COLUMN_FREE, so that no jog comes within a met4
    # spacing of the inner obstruction.
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cells()[0]
    height = top.dbbox().height()
    metal = db.Region(top.begin_shapes_rec(layout.find_layer(*DRAWN["met4"]))).merged()
    guards = []

    def reshape(match):
        x0, y0, x1, y1 = map(float, match.groups()[1:])
        if y0 < 0.001:
            column = (x0, 0.0, x1, PIN_BAND)
            guards.extend([(x0, 0.0, x1, ACCESS_INSET), (x0, COLUMN_FREE, x1, PIN_BAND)])
            y0 = ACCESS_INSET
        elif y1 > height - 0.001:
            column = (x0, height - PIN_BAND, x1, height)
            guards.extend([(x0, height - ACCESS_INSET, x1, height), (x0, height - PIN_BAND, x1, height - COLUMN_FREE)])
            y1 = height - ACCESS_INSET
        else:
            return match.group(0)
        if not (db.Region(db.DBox(*column).to_itype(layout.dbu)) - metal).is_empty():
            sys.exit(f"views: the drawn met4 of {gds} does not fill the pin column at x {x0:.3f}")
        return f"{match.group(1)}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"

    def pin(match):
        body = match.group(0)
        if re.search(r"USE (POWER|GROUND)", body):
            return body
        return re.sub(r"(?<=LAYER met4 ;\n)(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", reshape, body)

    text = re.sub(r"\n\s*PIN (\S+).*?\n\s*END \1", pin, text, flags=re.S)
    start = text.index("\n   OBS")
    at = text.index("LAYER met4 ;", start) + len("LAYER met4 ;")
    rows = "".join(f"\n         RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in guards)
    return text[:at] + rows + text[at:], len(guards) // 2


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
        pins, trimmed, reshaped = copy_lef(f"{kit}/lef/{macro}.lef", f"{args.output}/{macro}.lef", f"{kit}/gds/{macro}.gds")
        limits = copy_lib(f"{kit}/lib/{macro}_TT_1p8V_25C.lib", f"{args.output}/{macro}.lib")
        if pins == 0 or limits == 0:
            sys.exit(f"views: {macro} gave {pins} input pins and {limits} slew limits")
        print(f"{macro}: antenna area on {pins} input pins, {trimmed} obstructions trimmed at the port edges, "
              f"{reshaped} edge pins moved inside, {limits} slew limits removed")


if __name__ == "__main__":
    main()
