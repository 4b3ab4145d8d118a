#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_report  # noqa: E402
import padding_count  # noqa: E402
import reserved_tracks  # noqa: E402

CLOCKS = clock_report.CLOCKS
TRUNK_LAYERS = clock_report.TRUNK_LAYERS
ACCESS_REACH = clock_report.ACCESS_REACH
SIGNAL_PINS = padding_count.SIGNAL_PINS
PADDING_SITES = padding_count.PADDING_SITES

misses = []


def stop(message):
    print(f"routed_report: FAIL {message}")
    sys.exit(1)


def verdict(name, missed, figure):
    print(f"check {name}: {'MISS' if missed else 'PASS'} ({figure})")
    if missed:
        misses.append(name)


# RESERVED TRACKS
# A shape is on a track when it comes closer than the met4 spacing to the
# track's minimum-width wire, and inside an SRAM when the SRAM outlines
# cover all of that part of it.
def reserved_occupancy(block, layer, listed):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    clearance = layer.getWidth() // 2 + layer.getSpacing()
    offset = round(reserved_tracks.RESERVED_OFFSET * dbu)
    pitch = round(reserved_tracks.RESERVED_PITCH * dbu)
    tracks = list(range(die.xMin() + offset, die.xMax(), pitch))
    if not tracks:
        stop("the die holds no reserved track")
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if not macros:
        stop("the database holds no SRAM")

    shapes, routed_nets = reserved_tracks.met4_shapes(block)
    if routed_nets == 0:
        stop("no signal net is routed, so occupancy cannot be judged")
    outside = defaultdict(list)
    inside = defaultdict(list)
    for kind, owner, box in shapes:
        x0, y0, x1, y1 = box
        first = max(0, (x0 - clearance - tracks[0]) // pitch)
        last = min(len(tracks) - 1, (x1 + clearance - tracks[0]) // pitch)
        for index in range(first, last + 1):
            left, right = tracks[index] - clearance, tracks[index] + clearance
            if not (x1 > left and x0 < right):
                continue
            clip = (max(x0, left), y0, min(x1, right), y1)
            area = (clip[2] - clip[0]) * (clip[3] - clip[1])
            hosts = [name for name, outline in macros.items()
                     if outline[0] < clip[2] and outline[2] > clip[0] and outline[1] < clip[3] and outline[3] > clip[1]]
            covered = reserved_tracks.union_area([macros[name] for name in hosts], clip) if hosts else 0
            if covered < area:
                outside[index].append((kind, owner, box))
            else:
                inside[index].append((kind, owner, box, hosts[0]))

    def microns(box):
        return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(value / dbu for value in box))

    print("RESERVED MET4 TRACKS")
    print(f"{len(tracks)} tracks at x = {reserved_tracks.RESERVED_OFFSET} + {reserved_tracks.RESERVED_PITCH} n um; "
          f"a shape counts on a track within {clearance / dbu:.3f} um of its centre")
    print(f"{len(shapes)} met4 shapes examined (wires and vias of {routed_nets} routed nets, supply wires, pins, fill)")
    used = sorted(set(outside) | set(inside))
    print(f"{len(used)} tracks carry a shape, {len(tracks) - len(used)} carry none")
    print(f"{'track':>6s} {'x um':>9s} {'outside SRAM':>13s} {'inside SRAM':>12s}  SRAM")
    for index in used:
        hosts = sorted({record[3] for record in inside[index]})
        print(f"{index:6d} {tracks[index] / dbu:9.2f} {len(outside[index]):13d} {len(inside[index]):12d}  "
              f"{' '.join(hosts)}")
    total_outside = sum(len(records) for records in outside.values())
    total_inside = sum(len(records) for records in inside.values())
    kinds = Counter(record[0] for records in outside.values() for record in records)
    print(f"shapes outside SRAM outlines: {total_outside}"
          + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})" if kinds else ""))
    near = Counter()
    shown = 0
    for index in sorted(outside):
        for kind, owner, box in outside[index]:
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            host = min(macros, key=lambda name: distance(macros[name], centre))
            gap = distance(macros[host], centre) / dbu
            near[host if gap < 5.0 else "(none within 5 um)"] += 1
            if shown < listed:
                print(f"  OUTSIDE track {index} {kind} {owner} {microns(box)}, {gap:.2f} um from {host}")
                shown += 1
    if total_outside > shown:
        print(f"  ... {total_outside - shown} more")
    if near:
        print("  nearest SRAM within 5 um: " + ", ".join(f"{name} {count}" for name, count in sorted(near.items())))
    print(f"access shapes inside SRAM outlines: {total_inside}")
    by_host = defaultdict(Counter)
    for records in inside.values():
        for kind, owner, box, host in records:
            by_host[host][kind] += 1
    for host in sorted(by_host):
        print(f"  {host}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(by_host[host].items())))
    verdict("reserved_tracks", total_outside > 0, f"{total_outside} shapes outside SRAM outlines, limit 0")
    print()


def distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return max(dx, dy)


# CLOCK WIRE
# Length is taken between the centre points of each routed segment, so the
# end extensions, the vias and the router's patches add none. A via stack
# at a pin (li1 up to the routing layer) therefore counts as vias only,
# and a segment that leaves the stack counts on its own layer.
def decode(net, tech):
    segments = []
    vias = Counter()
    patches = Counter()
    wire = net.getWire()
    if wire is None:
        return segments, vias, patches
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            values = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            here = (values[0], values[1])
            if point is not None and here != point:
                segments.append((layer.getName(), abs(here[0] - point[0]) + abs(here[1] - point[1]),
                                 point, here, layer.getWidth()))
            point = here
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            vias[f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"] += 1
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            patches[layer.getName()] += 1
        elif opcode == odb.dbWireDecoder.VWIRE:
            stop(f"{net.getName()} holds a virtual wire, so its length cannot be judged")
    return segments, vias, patches


def clock_wire(block, tech):
    dbu = block.getDbUnitsPerMicron()
    networks = {}
    for clock in CLOCKS:
        nets, parent, buffers, sinks, gates, trunk = clock_report.clock_trunk(block, clock)
        if not buffers:
            stop(f"{clock} has no clock tree")
        if clock in clock_report.GATED_CLOCKS and not gates:
            stop(f"no root gate u_gate_* found on the {clock} trunk")
        if not trunk:
            stop(f"no trunk found on {clock}")
        networks[clock] = (nets, buffers, sinks, gates, [nets[name] for name in sorted(trunk)])

    # Trunk
    # As scripts/clock_report.py defines it, which is also what the flow
    # pre-routes: the slot_clk pin through the entry buffer, the delay pads
    # and the root gates to each subtree's trunk buffers and their outputs,
    # up to the first branch drivers; the reg_clk pin along single buffers
    # to the net where its tree first splits.
    port_net = block.findBTerm("slot_clk").getNet()
    if not any("slot_clk_entry" in iterm.getInst().getName() for iterm in port_net.getITerms()):
        stop("the slot_clk pin drives no entry buffer")
    first_buffers = {}
    for clock in CLOCKS:
        trunk = networks[clock][4]
        trunk_set = {net.getName() for net in trunk}
        first_buffers[clock] = set()
        for net in trunk:
            for iterm in net.getITerms():
                if not iterm.isInputSignal() or not clock_report.is_buffer(iterm.getInst().getMaster()):
                    continue
                outputs = [item.getNet() for item in iterm.getInst().getITerms()
                           if item.isOutputSignal() and item.getNet() is not None]
                if not any(output.getName() in trunk_set for output in outputs):
                    first_buffers[clock].add(iterm.getInst().getName())

    # Wire by layer
    groups = {}
    trunk_groups = {}
    for clock in CLOCKS:
        nets, trunk = networks[clock][0], networks[clock][4]
        trunk_set = {net.getName() for net in trunk}
        groups[f"{clock} trunk"] = trunk
        groups[f"{clock} rest"] = [net for name, net in nets.items() if name not in trunk_set]
        trunk_groups[f"{clock} trunk"] = clock
    lengths = {group: Counter() for group in groups}
    vias = {group: Counter() for group in groups}
    patches = {group: Counter() for group in groups}
    access = {clock: Counter() for clock in CLOCKS}
    off_layer = {clock: [] for clock in CLOCKS}
    unrouted = []
    for group, members in groups.items():
        clock = trunk_groups.get(group)
        for net in members:
            if net.getWire() is None and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1:
                unrouted.append(net.getName())
            segments, net_vias, net_patches = decode(net, tech)
            vias[group].update(net_vias)
            patches[group].update(net_patches)
            boxes = clock_report.pin_boxes(net) if clock else []
            for layer, length, start, end, width in segments:
                lengths[group][layer] += length
                if clock is None or layer in TRUNK_LAYERS:
                    continue
                half = width // 2
                box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                       max(start[0], end[0]) + half, max(start[1], end[1]) + half)
                if clock_report.within(box, boxes, round(ACCESS_REACH * dbu)):
                    access[clock][layer] += length
                else:
                    off_layer[clock].append((net.getName(), layer, length, start, end))
    if unrouted:
        stop(f"{len(unrouted)} clock nets are not routed, first {unrouted[0]}")

    print("CLOCK WIRE BY LAYER")
    for clock in CLOCKS:
        nets, buffers, sinks, gates, trunk = networks[clock]
        print(f"{clock}: {len(nets)} nets, {len(buffers)} buffers and inverters, {len(sinks)} sink pins; "
              f"trunk {len(trunk)} nets from the pin"
              + (f" through {len(gates)} root gates ({', '.join(sorted(name.split('/')[0] for name in gates))})"
                 if gates else "")
              + f" to {len(first_buffers[clock])} branch drivers")
    print("length is centre point to centre point of each routed segment; vias, end extensions and patches add none")
    names = list(groups)
    layer_order = [layer.getName() for layer in tech.getLayers()]
    layers = sorted({layer for group in names for layer in lengths[group]}, key=layer_order.index)
    print(f"{'layer':10s}" + "".join(f"{name:>16s}" for name in names) + "   um")
    for layer in layers + ["total"]:
        values = [sum(lengths[group].values()) if layer == "total" else lengths[group][layer] for group in names]
        print(f"{layer:10s}" + "".join(f"{value / dbu:16.1f}" for value in values))
    cuts = sorted({cut for group in names for cut in vias[group]}, key=lambda name: layer_order.index(name.split("-")[0]))
    print(f"{'vias':10s}" + "".join(f"{name:>16s}" for name in names))
    for cut in cuts:
        print(f"{cut:10s}" + "".join(f"{vias[group][cut]:16d}" for group in names))
    print(f"{'patches':10s}" + "".join(f"{sum(patches[group].values()):16d}" for group in names))

    figures = []
    for clock in CLOCKS:
        print(f"{clock} trunk by net, um")
        for net in networks[clock][4]:
            segments = decode(net, tech)[0]
            by_layer = Counter()
            for layer, length, *_ in segments:
                by_layer[layer] += length
            driver = next((iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()), "pin")
            loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
            print(f"  {net.getName():28s} from {driver:34s} {loads:2d} loads  "
                  + " ".join(f"{layer} {by_layer[layer] / dbu:.1f}" for layer in layers if by_layer[layer]))
        access_total = sum(access[clock].values())
        off_total = sum(item[2] for item in off_layer[clock])
        print(f"{clock} trunk wire below met3 within {ACCESS_REACH} um of a pin (pin access): "
              + (", ".join(f"{layer} {value / dbu:.1f}" for layer, value in sorted(access[clock].items())) or "none")
              + f", {access_total / dbu:.1f} um")
        print(f"{clock} trunk wire off met3 and met4 beyond pin access: {off_total / dbu:.1f} um "
              f"in {len(off_layer[clock])} segments")
        longest = sorted(off_layer[clock], key=lambda item: -item[2])
        for name, layer, length, start, end in longest[:10]:
            print(f"  OFF {name} {layer} {length / dbu:.2f} um from ({start[0] / dbu:.2f} {start[1] / dbu:.2f}) "
                  f"to ({end[0] / dbu:.2f} {end[1] / dbu:.2f})")
        figures.append((clock, off_total))
    off_all = sum(value for _, value in figures)
    verdict("clock_trunk_layers", off_all > 0,
            ", ".join(f"{clock} {value / dbu:.1f} um" for clock, value in figures)
            + " of trunk wire off met3 and met4, limit 0")
    print()


# PADDING
# A padded cell carries its padding on a side when the gap to its neighbour
# in the row is at least one site, plus one more when the neighbour is
# padded too. Fill and decap may stand in the gap, since they are placed
# after the last legalisation; taps, macros and the row ends may not.
def padding(block, listed):
    rows = list(block.getRows())
    if not rows:
        stop("the database has no placement rows")
    site = rows[0].getSite().getWidth()
    height = rows[0].getSite().getHeight()
    dbu = block.getDbUnitsPerMicron()
    row_spans = defaultdict(list)
    for row in rows:
        box = row.getBBox()
        row_spans[box.yMin()].append((box.xMin(), box.xMax()))

    macros = {}
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            macros[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if master.getName() not in masters:
            signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
            masters[master.getName()] = master.getType() == "CORE" and signals >= SIGNAL_PINS
    by_row = defaultdict(list)
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or padding_count.is_fill(master):
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        box = inst.getBBox()
        for y in range(box.yMin(), box.yMax(), height):
            by_row[y].append((box.xMin(), box.xMax(), inst.getName(), masters[master.getName()], master.getName()))
    if unplaced:
        stop(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")

    padded = {}
    for y, cells in by_row.items():
        cells.sort()
        spans = sorted(row_spans.get(y, []))
        for position, cell in enumerate(cells):
            if not cell[3]:
                continue
            span = next(((x0, x1) for x0, x1 in spans if x0 <= cell[0] < x1), None)
            sides = padded.setdefault(cell[2], {"master": cell[4], "left": None, "right": None})
            for side, step in (("left", -1), ("right", 1)):
                other = position + step
                neighbour = cells[other] if 0 <= other < len(cells) else None
                if span is None:
                    sides[side] = "outside every row"
                    continue
                if neighbour is not None and span[0] < neighbour[1] and neighbour[0] < span[1]:
                    gap = cell[0] - neighbour[1] if side == "left" else neighbour[0] - cell[1]
                    needed = PADDING_SITES * site * (1 + neighbour[3])
                    if gap < needed:
                        sides[side] = (f"neighbour {neighbour[2]} ({neighbour[4].replace('sky130_fd_sc_hd__', '')}) "
                                       f"{gap / site:.0f} sites away, needs {needed / site:.0f}")
                    continue
                gap = cell[0] - span[0] if side == "left" else span[1] - cell[1]
                if gap < PADDING_SITES * site:
                    edge = span[0] if side == "left" else span[1]
                    beyond = min(macros, key=lambda name: distance(macros[name], (edge, y + height // 2)))
                    sides[side] = (f"row {'start' if side == 'left' else 'end'} {gap / site:.0f} sites away, "
                                   f"{distance(macros[beyond], (edge, y + height // 2)) / dbu:.1f} um from {beyond}")
    if not padded:
        stop("no instance has five or more signal pins, so padding cannot be judged")

    at_end = {}
    missing = {}
    for name, sides in padded.items():
        for side in ("left", "right"):
            reason = sides[side]
            if reason is None:
                continue
            if reason.startswith("row "):
                at_end.setdefault(name, []).append((side, reason, sides["master"]))
            else:
                missing.setdefault(name, []).append((side, reason, sides["master"]))
    by_master = Counter(sides["master"].replace("sky130_fd_sc_hd__", "") for sides in padded.values())
    scan = sum(count for master, count in by_master.items() if re.match(r"s\w*df", master))
    print("PADDED INSTANCES")
    print(f"cells with {SIGNAL_PINS} or more signal pins (clock included): {len(padded)} instances of "
          f"{sum(1 for value in masters.values() if value)} masters, {scan} of them scan flops")
    print(f"a padding site is free when no cell but fill or decap stands in it (site {site / dbu:.2f} um)")
    print(f"with a free site on each side: {len(padded) - len(set(at_end) | set(missing))}")
    print(f"at a row end on one side, where no cell can stand: {len(at_end)}")
    for number, name in enumerate(sorted(at_end)):
        if number >= listed:
            print(f"  ... {len(at_end) - listed} more")
            break
        for side, reason, master in at_end[name]:
            print(f"  END {name} ({master.replace('sky130_fd_sc_hd__', '')}) {side}: {reason}")
    print(f"with a neighbour inside the padding: {len(missing)}")
    for number, name in enumerate(sorted(missing)):
        if number >= listed:
            print(f"  ... {len(missing) - listed} more")
            break
        for side, reason, master in missing[name]:
            print(f"  SHORT {name} ({master.replace('sky130_fd_sc_hd__', '')}) {side}: {reason}")
    print("padded instances by master: " + ", ".join(f"{master} {count}" for master, count in by_master.most_common()))
    verdict("padding", bool(missing), f"{len(missing)} of {len(padded)} padded instances with a neighbour "
            "inside their padding, limit 0")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--run", default="", help="name of the run, for the report")
    parser.add_argument("--listed", type=int, default=200, help="most shapes and cells listed one by one")
    args = parser.parse_args()

    started = time.time()
    if not os.path.isfile(args.odb):
        stop(f"missing database {args.odb}")
    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(args.odb)
    except Exception as error:
        stop(f"cannot read {args.odb}: {error}")
    block = design.getBlock()
    if block is None:
        stop(f"{args.odb} holds no block")
    db_tech = design.getTech().getDB().getTech()
    layer = db_tech.findLayer(reserved_tracks.LAYER)
    if layer is None:
        stop(f"the technology has no {reserved_tracks.LAYER}")

    print(f"routed_report: run {args.run or '(unnamed)'}")
    print(f"database {os.path.abspath(args.odb)}")
    print(f"block {block.getName()}, die {block.getDieArea().dx() / block.getDbUnitsPerMicron():.2f} by "
          f"{block.getDieArea().dy() / block.getDbUnitsPerMicron():.2f} um")
    print()
    reserved_occupancy(block, layer, args.listed)
    clock_wire(block, db_tech)
    padding(block, args.listed)

    print(f"routed_report took {time.time() - started:.0f} s")
    if misses:
        print(f"routed_report: MISS {', '.join(misses)}")
        sys.exit(1)
    print("routed_report: PASS")


if __name__ == "__main__":
    main()
