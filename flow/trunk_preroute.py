#!/usr/bin/env python3
import argparse
import bisect
import heapq
import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

CLOCK_REPORT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
TRUNK_LAYERS = ("met3", "met4")
JOG_REACH = 1.1  # um of met2 allowed from the access point to the met3 track
WINDOW_MARGIN = 20.0  # um around a net's pins searched by the router
ATTEMPTS = 8  # drawings of the whole set, the failed nets of every attempt so far first
VIA_COST = 4.0  # um of wire that one met3-met4 via is worth
PORT_KEEP_OUT = 1.5  # um kept clear around another net's port pin
BRANCH_SPAN = 100.0  # um of pin half-perimeter from which a branch net is drawn
EXIT_REACH = 5.0  # um of met3 allowed between a load's landing and its via up to met4
MACRO_REACH = 8.0  # um beside an SRAM's edge searched for its clock pin's via up to met4


# GEOMETRY
def bloat(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def transformed(transform, box):
    low = odb.Point(box[0], box[1])
    high = odb.Point(box[2], box[3])
    transform.apply(low)
    transform.apply(high)
    return (min(low.getX(), high.getX()), min(low.getY(), high.getY()),
            max(low.getX(), high.getX()), max(low.getY(), high.getY()))


class Shapes:
    """Rectangles by layer in bins, each with its owner (a net name or None)."""

    def __init__(self, step):
        self.step = step
        self.bins = defaultdict(list)

    def add(self, layer, box, owner):
        step = self.step
        item = (box, owner)
        for i in range(int(box[0] // step), int(box[2] // step) + 1):
            for j in range(int(box[1] // step), int(box[3] // step) + 1):
                self.bins[(layer, i, j)].append(item)

    def clash(self, layer, box, spacing, owner, min_width=0, ignore=None):
        """First shape of another owner closer than spacing to box."""
        area = bloat(box, spacing)
        step = self.step
        for i in range(int(area[0] // step), int(area[2] // step) + 1):
            for j in range(int(area[1] // step), int(area[3] // step) + 1):
                for other, other_owner in self.bins.get((layer, i, j), ()):
                    if owner is not None and other_owner == owner:
                        continue
                    if ignore is not None and other_owner == ignore:
                        continue
                    if min_width and min(other[2] - other[0], other[3] - other[1]) < min_width:
                        continue
                    if overlaps(area, other):
                        return other, other_owner
        return None


# TECHNOLOGY
class Rules:
    def __init__(self, tech, block):
        self.tech = tech
        self.dbu = block.getDbUnitsPerMicron()
        self.layers = {name: tech.findLayer(name) for name in
                       ("li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4")}
        self.vias = {via.getName(): via for via in tech.getVias()}
        self.spacing = {}
        for name, layer in self.layers.items():
            self.spacing[name] = layer.getSpacing()
        self.width = {name: self.layers[name].getWidth() for name in ("met1", "met2", "met3", "met4")}
        self.area = {name: self.layers[name].getArea() for name in ("met1", "met2", "met3", "met4")}

    def um(self, value):
        return int(round(value * self.dbu))

    def via_boxes(self, name, x, y):
        return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                for box in self.vias[name].getBoxes()]

    def wide_spacing(self, layer, box):
        """Spacing to a shape by its width (sky130 tables: 3 um and wider)."""
        width = min(box[2] - box[0], box[3] - box[1])
        if layer in ("met3", "met4"):
            return self.um(0.4) if width >= self.um(3) else self.spacing[layer]
        if layer in ("met1", "met2"):
            return self.um(0.28) if width >= self.um(3) else self.spacing[layer]
        return self.spacing[layer]


# OBSTACLES
def collect_obstacles(block, rules, trunk_names, pin_regions, routed_region=None, wires_kept=False):
    shapes = Shapes(rules.um(5.0))
    wanted = {"met1", "via", "met2", "via2", "met3", "via3", "met4"}

    # supply wiring
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        layer = box.getTechLayer().getName()
                        if layer in wanted:
                            shapes.add(layer, (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y),
                                       net.getName())
                else:
                    layer = sbox.getTechLayer().getName()
                    if layer in wanted:
                        shapes.add(layer, (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), net.getName())

    # routing obstructions, the reserved met4 tracks among them
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in wanted:
            shapes.add(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)

    # macro outlines on every layer, and cell shapes near the trunk pins
    upper = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if master.isBlock():
            for layer in wanted:
                shapes.add(layer, outline, "macro " + inst.getName())
            continue
        name = master.getName()
        if name not in upper:
            upper[name] = any(b.getTechLayer() is not None and b.getTechLayer().getName() in wanted
                              for b in master.getObstructions()) or \
                any(b.getTechLayer() is not None and b.getTechLayer().getName() in wanted
                    for mterm in master.getMTerms() for mpin in mterm.getMPins() for b in mpin.getGeometry())
        near = any(overlaps(outline, region) for region in pin_regions)
        if not (upper[name] or near):
            continue
        transform = inst.getTransform()
        for b in master.getObstructions():
            layer = b.getTechLayer()
            if layer is not None and layer.getName() in wanted:
                shapes.add(layer.getName(), transformed(transform, (b.xMin(), b.yMin(), b.xMax(), b.yMax())),
                           "obs " + inst.getName())
        for iterm in inst.getITerms():
            owner = iterm.getNet().getName() if iterm.getNet() is not None else "pin " + iterm.getName()
            for mpin in iterm.getMTerm().getMPins():
                for b in mpin.getGeometry():
                    layer = b.getTechLayer()
                    if layer is not None and layer.getName() in wanted:
                        shapes.add(layer.getName(),
                                   transformed(transform, (b.xMin(), b.yMin(), b.xMax(), b.yMax())), owner)

    # routed wiring of other nets near the nets drawn, when drawing on a
    # routed database (the ECO); the wires of the nets drawn are destroyed
    # before this is called, or with wires_kept stay as obstacles to the
    # other nets of the set (a net's own shapes never block it)
    if routed_region is not None:
        for net in block.getNets():
            wire = net.getWire()
            if wire is None or (net.getName() in trunk_names and not wires_kept):
                continue
            # a net's wire stays near the box of its pins
            term = net.getTermBBox()
            box = bloat((term.xMin(), term.yMin(), term.xMax(), term.yMax()), rules.um(WINDOW_MARGIN))
            if not overlaps(box, routed_region):
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        x, y = shape.getViaXY()
                        for b in via.getBoxes():
                            layer = b.getTechLayer()
                            if layer is not None and layer.getName() in wanted:
                                shapes.add(layer.getName(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y),
                                           net.getName())
                    elif shape.getTechLayer() is not None and shape.getTechLayer().getName() in wanted:
                        shapes.add(shape.getTechLayer().getName(),
                                   (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), net.getName())

    # block pins
    for bterm in block.getBTerms():
        owner = bterm.getNet().getName() if bterm.getNet() is not None else "port " + bterm.getName()
        for bpin in bterm.getBPins():
            for b in bpin.getBoxes():
                layer = b.getTechLayer()
                if layer is not None and layer.getName() in wanted:
                    # Room is kept in front of another net's port pin for its own escape.
                    keep_out = 0 if bterm.getNet() is not None and bterm.getNet().getName() in trunk_names \
                        else rules.um(PORT_KEEP_OUT)
                    shapes.add(layer.getName(), bloat((b.xMin(), b.yMin(), b.xMax(), b.yMax()), keep_out), owner)
    return shapes


# TRUNK NETS
def trunk_nets(block, clock):
    """The trunk of one clock, walked as scripts/clock_report.py walks it."""
    sys.path.insert(0, CLOCK_REPORT)
    import clock_report
    nets, _, _, _, gates, trunk = clock_report.clock_trunk(block, clock)
    return [nets[name] for name in sorted(trunk)], gates


def branch_nets(block, clock):
    """Long nets of one clock between its trunk and its register clock pins.

    A branch net is driven by a buffer, inverter or clock gate of the clock
    network, lies outside the trunk, drives no flip-flop's clock pin and
    spans at least BRANCH_SPAN of pin half-perimeter. A net into SRAM clock
    pins alone counts too: the SRAM's leaf stands beside the nearest
    register leaf, and its wire to the pin was the latest sink of slot_clk
    when left to the router. The global router's clock layer range did not
    keep such nets on met3 and met4: in run route22 its incremental passes
    after the repairs laid 2,029 um of clock_net_90's guides on met1 and
    met2, which gave that branch a 1.645 ns slew at ss and 652 registers an
    insertion delay over 3.5 ns.
    """
    sys.path.insert(0, CLOCK_REPORT)
    import clock_report
    nets, parent, _, sinks, _, trunk = clock_report.clock_trunk(block, clock)
    register_nets = {iterm.getNet().getName() for iterm in sinks
                     if iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"}
    found = []
    for name, net in nets.items():
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        to_macros = bool(loads) and all(iterm.getInst().getMaster().isBlock() for iterm in loads)
        if name in trunk or (name in register_nets and not to_macros) or name not in parent:
            continue
        boxes = [iterm.getBBox() for iterm in net.getITerms()]
        span = (max(b.xMax() for b in boxes) - min(b.xMin() for b in boxes) +
                max(b.yMax() for b in boxes) - min(b.yMin() for b in boxes)) / block.getDbUnitsPerMicron()
        if span >= BRANCH_SPAN:
            found.append(net)
    return sorted(found, key=lambda net: net.getName())


# PIN LANDINGS
def access_point(iterm):
    points = iterm.getPrefAccessPoints()
    if not points:
        return None
    # The point is stored as an offset from the placed cell's lower left
    # corner, already in the cell's orientation.
    ap = points[0]
    x, y = ap.getPoint()
    left, bottom = iterm.getInst().getLocation()
    return left + x, bottom + y, ap.getLayer().getName()


def pin_shapes(iterm, layer):
    transform = iterm.getInst().getTransform()
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for b in mpin.getGeometry():
            if b.getTechLayer() is not None and b.getTechLayer().getName() == layer:
                boxes.append(transformed(transform, (b.xMin(), b.yMin(), b.xMax(), b.yMax())))
    return boxes


def inside_any(box, boxes):
    return any(box[0] >= b[0] and box[1] >= b[1] and box[2] <= b[2] and box[3] <= b[3] for b in boxes)


class Landing:
    """A pin's via stack up to met3: shapes, vias and the met3 point."""

    def __init__(self, name, x, y, vias, wires, shapes, truncate=None, layer=3, run=None):
        self.layer = layer  # 4 where the landing ends on met4 (an SRAM clock pin)
        self.run = run  # (x0, x1, y) of an SRAM pin's met3 wire
        self.truncate = truncate  # (layer, x, y) of a wire end that must stop in a port pin
        self.name = name
        self.x = x
        self.y = y
        self.vias = vias  # (via name, x, y)
        self.wires = wires  # (layer, x0, y0, x1, y1)
        self.shapes = shapes  # (layer, box)


def stack_shapes(rules, vias, wires):
    shapes = []
    for name, x, y in vias:
        shapes += rules.via_boxes(name, x, y)
    for layer, x0, y0, x1, y1 in wires:
        half = rules.width[layer] // 2
        shapes.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    return shapes


def clear_box(rules, obstacles, layer, box, owner, spacing=None, ignore=None):
    spacing = rules.spacing[layer] if spacing is None else spacing
    if obstacles.clash(layer, box, spacing, owner, ignore=ignore) is not None:
        return False
    wide = {"met1": 0.28, "met2": 0.28, "met3": 0.4, "met4": 0.4}.get(layer)
    if wide is not None and obstacles.clash(layer, box, max(spacing, rules.um(wide)), owner,
                                            min_width=rules.um(3), ignore=ignore) is not None:
        return False
    return True


def clear(rules, obstacles, shapes, owner, ignore=None):
    for layer, box in shapes:
        if layer in ("li1", "mcon"):
            continue
        if not clear_box(rules, obstacles, layer, box, owner, ignore=ignore):
            return False
    return True


def pin_points(rules, iterm, x, y, layer):
    """The access point first, then the points of the pin's shapes on the
    met2 columns and met1 rows, nearest first, since an obstacle above may
    cover the router's access point alone."""
    points = [(x, y)]
    columns = getattr(rules, "columns2", None)
    rows1 = getattr(rules, "rows1", None)
    if not columns or not rows1:
        return points
    extra = set()
    for box in pin_shapes(iterm, layer):
        for i in range(bisect.bisect_left(columns, box[0]), bisect.bisect_right(columns, box[2])):
            for j in range(bisect.bisect_left(rows1, box[1]), bisect.bisect_right(rows1, box[3])):
                extra.add((columns[i], rows1[j]))
    extra.discard((x, y))
    return points + sorted(extra, key=lambda p: (abs(p[0] - x) + abs(p[1] - y), p))


def land_iterm(rules, obstacles, rows, iterm, owner):
    found = access_point(iterm)
    if found is None:
        return None, "no access point"
    x0, y0, layer = found
    if layer not in ("li1", "met1"):
        return None, f"access point on {layer}"
    reach = rules.um(JOG_REACH)
    li1 = pin_shapes(iterm, "li1") if layer == "li1" else []
    for x, y in pin_points(rules, iterm, x0, y0, layer):
        if layer == "li1":
            lower = []
            for name in ("L1M1_PR_MR", "L1M1_PR", "L1M1_PR_R", "L1M1_PR_M", "L1M1_PR_C"):
                pad = [box for lname, box in rules.via_boxes(name, x, y) if lname == "li1"][0]
                if inside_any(pad, li1):
                    lower.append(name)
            if not lower:
                if (x, y) != (x0, y0):
                    continue
                lower = ["L1M1_PR_MR"]
            first = [[(name, x, y)] for name in lower]
        else:
            if (x, y) != (x0, y0) and not inside_any(
                    [box for lname, box in rules.via_boxes("M1M2_PR", x, y) if lname == "met1"][0],
                    pin_shapes(iterm, "met1")):
                continue
            first = [[]]
        tracks = sorted((row for row in rows if abs(row - y) <= reach), key=lambda row: abs(row - y))
        for row in tracks:
            for bottom in first:
                for via1 in ("M1M2_PR", "M1M2_PR_R", "M1M2_PR_M", "M1M2_PR_MR"):
                    for via2 in ("M2M3_PR", "M2M3_PR_R"):
                        vias = bottom + [(via1, x, y), (via2, x, row)]
                        wires = [("met2", x, y, x, row)] if row != y else []
                        shapes = stack_shapes(rules, vias, wires)
                        if clear(rules, obstacles, shapes, owner):
                            return Landing(iterm.getName(), x, row, vias, wires, shapes), None
    return None, f"no clear stack at ({x0 / rules.dbu:.3f} {y0 / rules.dbu:.3f}) or on the pin's other points"


def land_macro_pin(rules, obstacles, rows, tracks4, reserved, iterm, owner):
    # An SRAM's met3 clock pin on a side edge runs on met3 out of the macro,
    # at the pin's height and off the tracks, up to met4 on the first free
    # track beside the edge, and on met4 to a met3 row, where the net joins
    # it.
    inst = iterm.getInst()
    box = inst.getBBox()
    outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    step = max(1, rules.tech.getManufacturingGrid())
    ignore = "macro " + inst.getName()
    for pin in pin_shapes(iterm, "met3"):
        if pin[0] - outline[0] <= rules.um(1.0):
            side, edge = -1, outline[0]
        elif outline[2] - pin[2] <= rules.um(1.0):
            side, edge = 1, outline[2]
        else:
            continue
        y = (pin[1] + pin[3]) // 2 // step * step
        x_pin = (pin[0] + pin[2]) // 2 // step * step
        columns = sorted((x for x in tracks4 if x not in reserved and rules.um(1.0) <= side * (x - edge)
                          <= rules.um(MACRO_REACH)), key=lambda x: abs(x - edge))
        near_rows = sorted((row for row in rows if abs(row - y) <= rules.um(MACRO_REACH)),
                           key=lambda row: abs(row - y))
        for x in columns:
            for row in near_rows:
                vias = [("M3M4_PR", x, y)]
                wires = [("met3", x_pin, y, x, y)]
                if row != y:
                    wires.append(("met4", x, y, x, row))
                shapes = stack_shapes(rules, vias, wires)
                if clear(rules, obstacles, shapes, owner, ignore=ignore):
                    return Landing(iterm.getName(), x, row, vias, wires, shapes, layer=4,
                                   run=(min(x_pin, x), max(x_pin, x), y)), None
    # a met4 pin near the top or bottom edge runs on met4 out of the macro
    # and down to the first free met3 row, where it lands as a cell pin does
    for pin in pin_shapes(iterm, "met4"):
        if outline[3] - pin[3] <= rules.um(1.0):
            side, edge = 1, outline[3]
        elif pin[1] - outline[1] <= rules.um(1.0):
            side, edge = -1, outline[1]
        else:
            continue
        x = (pin[0] + pin[2]) // 2 // step * step
        y_pin = (pin[1] + pin[3]) // 2 // step * step
        for row in sorted((row for row in rows if rules.um(0.5) <= side * (row - edge) <= rules.um(MACRO_REACH)),
                          key=lambda row: abs(row - edge)):
            vias = [("M3M4_PR", x, row)]
            wires = [("met4", x, y_pin, x, row)]
            shapes = stack_shapes(rules, vias, wires)
            if clear(rules, obstacles, shapes, owner, ignore=ignore):
                return Landing(iterm.getName(), x, row, vias, wires, shapes), None
    return None, "no clear way from the macro pin up to met4"


def land_bterm(rules, obstacles, rows, bterm, owner):
    # The router joins a port pin only at a wire end without extension that
    # lies in the pin, so the landing starts with such an end.
    for bpin in bterm.getBPins():
        points = [(ap.getPoint(), ap.getLayer().getName()) for ap in bpin.getAccessPoints()]
        for b in bpin.getBoxes():
            layer = b.getTechLayer().getName()
            if points:
                (x, y), _ = points[0]
            else:
                x = (b.xMin() + b.xMax()) // 2
                y = (b.yMin() + b.yMax()) // 2
            if layer == "met3":
                if y not in rows:
                    return None, "met3 port pin off the met3 tracks"
                return Landing(bterm.getName(), x, y, [], [], [], ("met3", x, y)), None
            if layer == "met2":
                inner = [row for row in rows if b.yMin() <= row <= b.yMax()]
                centre = (b.yMin() + b.yMax()) // 2
                # Rows beside the pin are tried after those over it, since a
                # trunk drawn earlier may hold the met3 track over a
                # neighbouring port pin (reg_clk's pin under slot_clk's wire).
                reach = rules.um(JOG_REACH)
                beside = [row for row in rows if row not in inner and b.yMin() - reach <= row <= b.yMax() + reach]
                for row in sorted(inner, key=lambda row: abs(row - y)) + \
                        sorted(beside, key=lambda row: min(abs(row - b.yMin()), abs(row - b.yMax()))):
                    vias = [("M2M3_PR", x, row)]
                    if row != y:
                        wires = [("met2", x, y, x, row)]
                        truncate = ("met2", x, y)
                    else:
                        # a short met2 piece inside the pin carries the unextended end
                        wires = [("met2", x, row, x, centre)]
                        truncate = ("met2", x, centre)
                    shapes = stack_shapes(rules, vias, wires)
                    if clear(rules, obstacles, shapes, owner):
                        return Landing(bterm.getName(), x, row, vias, wires, shapes, truncate), None
                return None, "no met3 track over or beside the met2 port pin"
            return None, f"port pin on {layer}"
    return None, "port without pins"


# MAZE ON MET3 AND MET4
class Grid:
    def __init__(self, rules, obstacles, columns, rows, vertical, owner, spacing):
        self.rules = rules
        self.obstacles = obstacles
        self.columns = columns  # x of each column
        self.rows = rows  # y of each row
        self.vertical = vertical  # columns on a usable met4 track
        self.owner = owner
        self.spacing = spacing
        self.cache = {}

    def wire_box(self, layer, x0, y0, x1, y1):
        half = self.rules.width[layer] // 2
        return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)

    def free(self, key, layer, box):
        if key in self.cache:
            return self.cache[key]
        result = clear_box(self.rules, self.obstacles, layer, box, self.owner, self.spacing[layer])
        self.cache[key] = result
        return result

    def h_free(self, i, j):
        x0, x1 = self.columns[i], self.columns[i + 1]
        y = self.rows[j]
        return self.free(("h", i, j), "met3", self.wire_box("met3", x0, y, x1, y))

    def v_free(self, i, j):
        if i not in self.vertical:
            return False
        x = self.columns[i]
        return self.free(("v", i, j), "met4", self.wire_box("met4", x, self.rows[j], x, self.rows[j + 1]))

    def via_free(self, i, j):
        if i not in self.vertical:
            return False
        key = ("via", i, j)
        if key in self.cache:
            return self.cache[key]
        result = True
        for layer, box in self.rules.via_boxes("M3M4_PR", self.columns[i], self.rows[j]):
            if not clear_box(self.rules, self.obstacles, layer, box, self.owner, self.spacing[layer]):
                result = False
                break
        self.cache[key] = result
        return result

    def search(self, sources, targets, blocked=frozenset(), start_costs=None):
        """Cheapest path from any source state to any target state.

        No path enters a met3 state in blocked. start_costs gives a source's
        cost where it is not 0."""
        dbu = self.rules.dbu
        target_set = set(targets)
        tx = [self.columns[t[0]] for t in targets]
        ty = [self.rows[t[1]] for t in targets]
        box = (min(tx), min(ty), max(tx), max(ty))

        def estimate(i, j):
            x = self.columns[i]
            y = self.rows[j]
            dx = max(box[0] - x, 0, x - box[2])
            dy = max(box[1] - y, 0, y - box[3])
            return dx + dy

        best = {}
        came = {}
        heap = []
        for state in sources:
            start = 0 if start_costs is None else start_costs.get(state, 0)
            best[state] = start
            heapq.heappush(heap, (start + estimate(state[0], state[1]), start, state))
        via_cost = int(VIA_COST * dbu)
        while heap:
            _, cost, state = heapq.heappop(heap)
            if cost > best.get(state, math.inf):
                continue
            if state in target_set:
                path = [state]
                while path[-1] in came:
                    path.append(came[path[-1]])
                return path[::-1]
            i, j, layer = state
            moves = []
            if layer == 3:
                if i + 1 < len(self.columns) and self.h_free(i, j):
                    moves.append(((i + 1, j, 3), self.columns[i + 1] - self.columns[i]))
                if i > 0 and self.h_free(i - 1, j):
                    moves.append(((i - 1, j, 3), self.columns[i] - self.columns[i - 1]))
                if self.via_free(i, j):
                    moves.append(((i, j, 4), via_cost))
            else:
                if j + 1 < len(self.rows) and self.v_free(i, j):
                    moves.append(((i, j + 1, 4), self.rows[j + 1] - self.rows[j]))
                if j > 0 and self.v_free(i, j - 1):
                    moves.append(((i, j - 1, 4), self.rows[j] - self.rows[j - 1]))
                if self.via_free(i, j):
                    moves.append(((i, j, 3), via_cost))
            for next_state, step in moves:
                if next_state[2] == 3 and next_state in blocked:
                    continue
                total = cost + step
                if total < best.get(next_state, math.inf):
                    best[next_state] = total
                    came[next_state] = state
                    heapq.heappush(heap, (total + estimate(next_state[0], next_state[1]), total, next_state))
        return None


def path_geometry(grid, path):
    """Wires (layer, x0, y0, x1, y1) and via points of a grid path."""
    wires = []
    vias = []
    for a, b in zip(path, path[1:]):
        if a[2] != b[2]:
            vias.append(("M3M4_PR", grid.columns[a[0]], grid.rows[a[1]]))
            continue
        layer = "met3" if a[2] == 3 else "met4"
        wires.append((layer, grid.columns[a[0]], grid.rows[a[1]], grid.columns[b[0]], grid.rows[b[1]]))
    merged = []
    for wire in wires:
        if merged:
            last = merged[-1]
            same_line = last[0] == wire[0] and ((last[2] == last[4] == wire[2] == wire[4]) or
                                                (last[1] == last[3] == wire[1] == wire[3]))
            if same_line and (last[3], last[4]) == (wire[1], wire[2]):
                merged[-1] = (last[0], last[1], last[2], wire[3], wire[4])
                continue
        merged.append(wire)
    return merged, vias


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        top = None
        covered = 0
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (x1 - x0)
    return area


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def min_area_patches(rules, obstacles, owner, wires, vias, landings):
    """Stubs that bring each met3 or met4 piece of a net up to the minimum area."""
    stubs = []
    points = list(vias)
    for landing in landings:
        points += landing.vias
    for layer in TRUNK_LAYERS:
        half = rules.width[layer] // 2
        boxes = []
        for wl, x0, y0, x1, y1 in wires:
            if wl == layer:
                boxes.append(((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half),
                              None))
        for name, x, y in points:
            for vl, box in rules.via_boxes(name, x, y):
                if vl == layer:
                    boxes.append((box, (x, y)))
        # pieces by touch
        group = list(range(len(boxes)))

        def find(k):
            while group[k] != k:
                group[k] = group[group[k]]
                k = group[k]
            return k
        for a in range(len(boxes)):
            for b in range(a + 1, len(boxes)):
                if touching(boxes[a][0], boxes[b][0]):
                    group[find(a)] = find(b)
        pieces = defaultdict(list)
        for k in range(len(boxes)):
            pieces[find(k)].append(boxes[k])
        need = rules.area[layer] * rules.dbu * rules.dbu
        for members in pieces.values():
            area = union_area([box for box, _ in members])
            if area >= need:
                continue
            centres = [centre for _, centre in members if centre is not None]
            if not centres:
                continue
            x, y = centres[0]
            length = int(math.ceil(need / rules.width[layer])) + rules.um(0.05)
            for sign in (1, -1):
                if layer == "met3":
                    stub = (layer, x, y, x + sign * length, y)
                else:
                    stub = (layer, x, y, x, y + sign * length)
                box = (min(stub[1], stub[3]) - half, min(stub[2], stub[4]) - half,
                       max(stub[1], stub[3]) + half, max(stub[2], stub[4]) + half)
                if clear_box(rules, obstacles, layer, box, owner):
                    stubs.append(stub)
                    break
    return stubs


def land_net(rules, obstacles, net, rows3, tracks4, reserved):
    owner = net.getName()
    landings = []
    problems = []
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            landing, problem = land_macro_pin(rules, obstacles, rows3, tracks4, reserved, iterm, owner)
        else:
            landing, problem = land_iterm(rules, obstacles, rows3, iterm, owner)
        if landing is None:
            problems.append(f"{iterm.getName()}: {problem}")
        else:
            landings.append(landing)
            for layer, box in landing.shapes:
                obstacles.add(layer, box, owner)
    for bterm in net.getBTerms():
        landing, problem = land_bterm(rules, obstacles, rows3, bterm, owner)
        if landing is None:
            problems.append(f"{bterm.getName()}: {problem}")
        else:
            landings.append(landing)
            for layer, box in landing.shapes:
                obstacles.add(layer, box, owner)
    return landings, problems


def route_net(rules, obstacles, block, net, landings, tracks4, rows3, reserved, spacing):
    owner = net.getName()
    if len(landings) < 2:
        return None, ["fewer than two pins landed"]

    # search window
    margin = rules.um(WINDOW_MARGIN)
    die = block.getDieArea()
    x0 = max(die.xMin(), min(l.x for l in landings) - margin)
    x1 = min(die.xMax(), max(l.x for l in landings) + margin)
    y0 = max(die.yMin(), min(l.y for l in landings) - margin)
    y1 = min(die.yMax(), max(l.y for l in landings) + margin)
    # a path from an SRAM's pin may have to go round the macro
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            box = iterm.getInst().getBBox()
            x0 = max(die.xMin(), min(x0, box.xMin() - margin))
            x1 = min(die.xMax(), max(x1, box.xMax() + margin))
            y0 = max(die.yMin(), min(y0, box.yMin() - margin))
            y1 = min(die.yMax(), max(y1, box.yMax() + margin))
    metal4 = [x for x in tracks4 if x0 <= x <= x1]
    columns = sorted(set(metal4) | {l.x for l in landings})
    usable = {x for x in metal4 if x not in reserved}
    vertical = {i for i, x in enumerate(columns) if x in usable}
    rows = [y for y in rows3 if y0 <= y <= y1]
    for l in landings:
        if l.y not in rows:
            return None, [f"{l.name}: landing off the met3 tracks"]
    grid = Grid(rules, obstacles, columns, rows, vertical, owner, spacing)
    column_of = {x: i for i, x in enumerate(columns)}
    row_of = {y: j for j, y in enumerate(rows)}

    # the driver first, then the nearest pin to the tree each time
    def is_driver(landing):
        for iterm in net.getITerms():
            if iterm.getName() == landing.name:
                return iterm.isOutputSignal()
        return True
    # ANTENNAS
    # A long met3 wire that reaches a load's gate through met3 and the layers
    # below, but not the driver, breaks the met3 side-area ratio of 400, and
    # a diode there would cost the net its fixed wire in the ECO. So a gate's
    # landing runs at most EXIT_REACH on met3 to a via up to met4, where the
    # net joins it, and that run is closed to the rest of the net. Met3 that
    # reaches the driver's landing carries its diffusion, and a diode's
    # landing joins at met3 as before.
    def is_diode(landing):
        for iterm in net.getITerms():
            if iterm.getName() == landing.name:
                return iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL"
        return False
    landings.sort(key=lambda l: 0 if is_driver(l) else 1)
    tree = {(column_of[landings[0].x], row_of[landings[0].y], 3)}
    tree_wires = []
    tree_vias = []
    reach = rules.um(EXIT_REACH)
    via_cost = int(VIA_COST * rules.dbu)

    # every gate's landing, and met3 within half a micron of it on its row,
    # is closed from the start to the paths of the other pins
    owner_of = {}
    near = rules.um(0.5)
    for landing in landings[1:]:
        if is_diode(landing):
            continue
        if landing.run is not None:
            # the SRAM pin's met3 wire, and the via down at its met4 end
            x0, x1, y = landing.run
            for j, row in enumerate(rows):
                if abs(row - y) < rules.um(0.7):
                    for k, x in enumerate(columns):
                        if x0 - near <= x <= x1 + near:
                            owner_of.setdefault((k, j, 3), landing.name)
            continue
        j = row_of[landing.y]
        for k, x in enumerate(columns):
            if abs(x - landing.x) < near:
                owner_of.setdefault((k, j, 3), landing.name)
    blocked = set(owner_of)
    for landing in landings[1:]:
        target = (column_of[landing.x], row_of[landing.y], landing.layer)
        if target in tree:
            if is_diode(landing):
                continue
            return None, [f"{landing.name}: landing already on the net's wire"]
        joins = [state for state in tree if not (state[2] == 3 and state in blocked)]
        if landing.layer == 4:
            path = grid.search([target], joins, blocked)
            if path is None:
                return None, [f"{landing.name}: no met3/met4 path"]
            wires, vias = path_geometry(grid, path)
            tree_wires += wires
            tree_vias += vias
            tree.update(path)
            continue
        if is_diode(landing):
            path = grid.search([target], joins, blocked)
            if path is None:
                return None, [f"{landing.name}: no met3/met4 path"]
            wires, vias = path_geometry(grid, path)
            tree_wires += wires
            tree_vias += vias
            tree.update(path)
            continue
        exits = {}
        prefixes = {}
        i, j = target[0], target[1]
        for direction in (1, -1):
            run = [target]
            k = i
            while True:
                if abs(grid.columns[k] - grid.columns[i]) > reach:
                    break
                if (k, j, 3) in tree or ((k, j, 3) in blocked and owner_of.get((k, j, 3)) != landing.name):
                    break
                if grid.via_free(k, j) and (k, j, 4) not in blocked:
                    cost = abs(grid.columns[k] - grid.columns[i]) + via_cost
                    if cost < exits.get((k, j, 4), math.inf):
                        exits[(k, j, 4)] = cost
                        prefixes[(k, j, 4)] = list(run)
                step = k + direction
                if step < 0 or step >= len(grid.columns):
                    break
                if not grid.h_free(min(k, step), j):
                    break
                k = step
                run.append((k, j, 3))
        if not exits:
            return None, [f"{landing.name}: no via up to met4 within {EXIT_REACH} um of met3"]
        # the exit run's own met3 is closed to the search
        own = {state for states in prefixes.values() for state in states}
        path = grid.search(list(exits), joins, blocked | own, exits)
        if path is None:
            return None, [f"{landing.name}: no met3/met4 path"]
        run = prefixes[path[0]]
        path = run + path
        blocked.update(run)
        wires, vias = path_geometry(grid, path)
        tree_wires += wires
        tree_vias += vias
        tree.update(path)
        # later pins of this net may join the tree anywhere but on a load's
        # met3 run
    stubs = min_area_patches(rules, obstacles, owner, tree_wires, tree_vias, landings)
    return (landings, tree_wires + stubs, tree_vias), []


# WIRE WRITING
def split_at(wires, points):
    """Wires cut where a port pin's point lies inside them."""
    result = []
    for wire in wires:
        layer, x0, y0, x1, y1 = wire
        cut = None
        for pl, px, py in points:
            if pl != layer or (px, py) in ((x0, y0), (x1, y1)):
                continue
            if (x0 == x1 == px and min(y0, y1) < py < max(y0, y1)) or \
                    (y0 == y1 == py and min(x0, x1) < px < max(x0, x1)):
                cut = (px, py)
                break
        if cut is None:
            result.append(wire)
        else:
            result += split_at([(layer, x0, y0, cut[0], cut[1]), (layer, cut[0], cut[1], x1, y1)], points)
    return result


def write_wire(rules, net, landings, wires, vias, wire_type):
    old = net.getWire()
    if old is not None:
        odb.dbWire.destroy(old)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    bottom = {}
    for via in rules.vias.values():
        bottom[via.getName()] = via.getBottomLayer()
    truncate = [landing.truncate for landing in landings if landing.truncate is not None]
    all_wires = []
    for landing in landings:
        for name, x, y in landing.vias:
            encoder.newPath(bottom[name], wire_type)
            encoder.addPoint(x, y)
            encoder.addTechVia(rules.vias[name])
        all_wires += landing.wires
    for name, x, y in vias:
        encoder.newPath(bottom[name], wire_type)
        encoder.addPoint(x, y)
        encoder.addTechVia(rules.vias[name])
    all_wires += wires
    for layer, x0, y0, x1, y1 in split_at(all_wires, truncate):
        if (x0, y0) == (x1, y1):
            continue
        if (layer, x1, y1) in truncate:
            x0, y0, x1, y1 = x1, y1, x0, y0
        encoder.newPath(rules.layers[layer], wire_type)
        if (layer, x0, y0) in truncate:
            encoder.addPoint(x0, y0, 0)
        else:
            encoder.addPoint(x0, y0)
        encoder.addPoint(x1, y1)
    encoder.end()
    net.setWireType(wire_type)


def add_shapes(rules, obstacles, owner, wires, vias):
    for layer, x0, y0, x1, y1 in wires:
        half = rules.width[layer] // 2
        obstacles.add(layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half), owner)
    for name, x, y in vias:
        for layer, box in rules.via_boxes(name, x, y):
            obstacles.add(layer, box, owner)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--nets", nargs="*",
                        help="nets to pre-route; default the trunks of slot_clk and reg_clk, then their branch nets")
    parser.add_argument("--trunks-only", action="store_true", help="draw the trunks without the branch nets")
    parser.add_argument("--wire-type", default="ROUTED", choices=["ROUTED", "FIXED"])
    parser.add_argument("--lower-stack", default="full", choices=["full", "none"],
                        help="none leaves the pins' stacks below met3 to the router")
    parser.add_argument("--ndr-spacing", action="store_true", help="keep the nets' rule spacing to obstacles")
    parser.add_argument("--reserved-offset", type=float, default=None)
    parser.add_argument("--reserved-pitch", type=float, default=None)
    parser.add_argument("--pin-access", action="store_true", help="run pin_access before reading access points")
    parser.add_argument("--unfixed-only", action="store_true",
                        help="draw only the trunk nets whose wire is not typed FIXED")
    parser.add_argument("--routed", action="store_true",
                        help="the database is routed: other nets' wires near the nets drawn are obstacles")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    db_tech = design.getTech().getDB().getTech()
    rules = Rules(db_tech, block)
    if args.pin_access:
        design.evalTclString("pin_access")
    args.antenna_check = lambda name: design.evalTclString(f"check_antennas -net {{{name}}}")

    # Each clock's trunk is drawn as a set of its own, slot_clk's first, so
    # that its drawing does not depend on reg_clk's. A later set sees the
    # wires of the sets before it as obstacles.
    # The branch nets follow as sets of their own. A branch net that cannot
    # be drawn is listed and left to the router, or on a routed database
    # keeps the router's wire; a trunk net that cannot be drawn fails the
    # step.
    branch_groups = []
    if args.nets:
        groups = [("listed", [block.findNet(name) for name in args.nets], [])]
    else:
        sys.path.insert(0, CLOCK_REPORT)
        import clock_report
        groups = []
        for clock in clock_report.CLOCKS:
            nets, gates = trunk_nets(block, clock)
            groups.append((clock, nets, gates))
        if not args.trunks_only:
            for clock in clock_report.CLOCKS:
                nets = branch_nets(block, clock)
                if args.routed:
                    # a failed SRAM net could not get its router wire back
                    nets = [net for net in nets
                            if not any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms())]
                branch_groups.append((clock + " branches", nets, []))
    missing = [clock for clock, nets, _ in groups if not nets]
    if args.unfixed_only:
        # on a routed database: only the trunk nets that lost their fixed
        # wire, those whose pins the ECO changed
        groups = [(clock, [net for net in nets if net.getWireType() != "FIXED"], gates)
                  for clock, nets, gates in groups]
        branch_groups = [(clock, [net for net in nets if net.getWireType() != "FIXED"], gates)
                         for clock, nets, gates in branch_groups]
        print("trunk_preroute: trunk nets without fixed wire: "
              + (" ".join(net.getName() for _, nets, _ in groups for net in nets) or "none"))
        print("trunk_preroute: branch nets without fixed wire: "
              + (" ".join(net.getName() for _, nets, _ in branch_groups for net in nets) or "none"))
    for clock, nets, gates in groups:
        print(f"trunk_preroute: {clock}: {len(nets)} nets, {len(gates)} root gates")
    for clock, nets, _ in branch_groups:
        print(f"trunk_preroute: {clock}: {len(nets)} nets")

    tracks4 = block.findTrackGrid(rules.layers["met4"]).getGridX()
    rows3 = block.findTrackGrid(rules.layers["met3"]).getGridY()
    rules.columns2 = sorted(block.findTrackGrid(rules.layers["met2"]).getGridX())
    rules.rows1 = sorted(block.findTrackGrid(rules.layers["met1"]).getGridY())
    reserved = set()
    if args.reserved_offset is not None:
        die = block.getDieArea()
        x = die.xMin() + rules.um(args.reserved_offset)
        while x <= die.xMax():
            reserved.add(x)
            x += rules.um(args.reserved_pitch)

    drawn = []
    all_failed = []
    for clock, nets, _ in groups:
        if not nets:
            continue
        failed, shapes = draw_set(args, block, rules, clock, nets, drawn, tracks4, rows3, reserved)
        all_failed += failed
        drawn += shapes
    for clock in missing:
        print(f"trunk_preroute: FAILED no trunk found on {clock}")
    total = sum(len(nets) for _, nets, _ in groups)
    print(f"trunk_preroute: {total - len(all_failed)} nets drawn, {len(all_failed)} failed")
    left = []
    for clock, nets, _ in branch_groups:
        if not nets:
            continue
        failed, shapes = draw_set(args, block, rules, clock, nets, drawn, tracks4, rows3, reserved, attempts=1,
                                  keep_failed=True)
        left += failed
        drawn += shapes
    total = sum(len(nets) for _, nets, _ in branch_groups)
    print(f"trunk_preroute: branches: {total - len(left)} nets drawn, {len(left)} left to the router"
          + (": " + " ".join(net.getName() for net in left) if left else ""))
    design.writeDb(args.output)
    if all_failed or missing:
        sys.exit(1)


def draw_set(args, block, rules, clock, nets, drawn, tracks4, rows3, reserved, attempts=ATTEMPTS,
             keep_failed=False):
    """Draws one set of nets; the failed nets and the shapes drawn.

    With keep_failed on a routed database, each net keeps its router wire
    until its new wire is written, and a net that cannot be drawn keeps it;
    the old wires of the set's nets are obstacles to the other nets."""
    keep = keep_failed and args.routed
    regions = []
    for net in nets:
        for iterm in net.getITerms():
            box = iterm.getBBox()
            regions.append(bloat((box.xMin(), box.yMin(), box.xMax(), box.yMax()), rules.um(3)))
    names = {net.getName() for net in nets}
    routed_region = None
    if args.routed:
        # the router's window around each net's pins, with room to spare
        margin = rules.um(WINDOW_MARGIN * 2)
        boxes = [it.getBBox() for net in nets for it in net.getITerms()]
        routed_region = (min(b.xMin() for b in boxes) - margin, min(b.yMin() for b in boxes) - margin,
                         max(b.xMax() for b in boxes) + margin, max(b.yMax() for b in boxes) + margin)
        if not keep:
            for net in nets:
                if net.getWire() is not None:
                    odb.dbWire.destroy(net.getWire())
    spacing = dict(rules.spacing)
    if args.ndr_spacing:
        for net in nets:
            rule = net.getNonDefaultRule()
            if rule is None:
                continue
            for layer in TRUNK_LAYERS:
                layer_rule = rule.getLayerRule(rules.layers[layer])
                if layer_rule is not None:
                    spacing[layer] = max(spacing[layer], layer_rule.getSpacing())
    print("spacing to obstacles:", {k: v / rules.dbu for k, v in spacing.items() if k in TRUNK_LAYERS})

    # long nets first
    def span(net):
        boxes = [it.getBBox() for it in net.getITerms()]
        return max(b.xMax() for b in boxes) - min(b.xMin() for b in boxes) + \
            max(b.yMax() for b in boxes) - min(b.yMin() for b in boxes)

    def attempt(order):
        """Lands and draws the nets in this order on a fresh set of obstacles."""
        # remove old wires first, so that no net sees another's old routing
        if not keep:
            for net in nets:
                if net.getWire() is not None:
                    odb.dbWire.destroy(net.getWire())
        obstacles = collect_obstacles(block, rules, names, regions, routed_region, wires_kept=keep)
        for owner, layer, box in drawn:
            obstacles.add(layer, box, owner)
        failed = []
        totals = defaultdict(int)
        lines = []
        landed = {}
        shapes = []
        for net in nets:
            landings, problems = land_net(rules, obstacles, net, rows3, tracks4, reserved)
            landed[net.getName()] = (landings, problems)
        for net in order:
            landings, problems = landed[net.getName()]
            result = None
            if not problems:
                result, problems = route_net(rules, obstacles, block, net, landings, tracks4, rows3, reserved, spacing)
            if result is None:
                failed.append(net)
                lines.append(f"  FAILED {net.getName()}: {'; '.join(problems)}")
                continue
            landings, wires, vias = result
            if args.lower_stack == "none":
                for landing in landings:
                    landing.vias = [v for v in landing.vias if v[0].startswith("M2M3")]
                    landing.wires = []
                    landing.shapes = stack_shapes(rules, landing.vias, [])
            original = net.getWireType()
            write_wire(rules, net, landings, wires, vias, args.wire_type)
            if any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()):
                # An SRAM clock pin's gate area is 0.06 um2, so a long met4
                # run to it breaks the met4 ratio even with the driver's
                # diffusion (13,085 against 3,872 on a 488 um run). Such a
                # net is left to the router.
                net.setWireType("ROUTED")
                violations = int(args.antenna_check(net.getName()))
                net.setWireType(args.wire_type)
                if violations:
                    odb.dbWire.destroy(net.getWire())
                    net.setWireType(original)
                    failed.append(net)
                    lines.append(f"  FAILED {net.getName()}: antenna ratio at the SRAM pin")
                    continue
            add_shapes(rules, obstacles, net.getName(), wires, vias)
            for landing in landings:
                shapes += [(net.getName(), layer, box) for layer, box in landing.shapes]
            shapes += [(net.getName(), layer, box) for layer, box in stack_shapes(rules, vias, wires)]
            length = defaultdict(int)
            for layer, x0, y0, x1, y1 in wires:
                length[layer] += abs(x1 - x0) + abs(y1 - y0)
            for landing in landings:
                for layer, x0, y0, x1, y1 in landing.wires:
                    length[layer] += abs(x1 - x0) + abs(y1 - y0)
            for layer, value in length.items():
                totals[layer] += value
            lines.append(f"  {net.getName()}: {len(landings)} pins, " +
                         ", ".join(f"{layer} {value / rules.dbu:.2f}" for layer, value in sorted(length.items())) +
                         f", {len(vias)} met3-met4 vias")
        return failed, totals, lines, shapes

    # A net that finds no path among the wires of the nets drawn before it
    # (run route21: two 2-pin nets between clock pads packed at the core's
    # north edge, each drawn alone without trouble) is drawn first in the
    # next attempt, ahead of the others, all drawn again from the start.
    # The nets that failed in earlier attempts stay ahead of the rest.
    order = sorted(nets, key=span, reverse=True)
    for round_number in range(1, attempts + 1):
        failed, totals, lines, shapes = attempt(order)
        print(f"attempt {round_number}, {clock}:")
        print("\n".join(lines))
        if not failed:
            break
        first = {net.getName() for net in failed}
        order = failed + [net for net in order if net.getName() not in first]
    print(f"pre-route by layer, um, {clock}: "
          + ", ".join(f"{k} {v / rules.dbu:.1f}" for k, v in sorted(totals.items())))
    print(f"trunk_preroute: {clock}: {len(nets) - len(failed)} nets drawn, {len(failed)} failed")
    return failed, shapes


if __name__ == "__main__":
    main()
