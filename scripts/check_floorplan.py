#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

UTILISATION = 45.0
UTILISATION_TOLERANCE = 2.0
CHANNEL = 20.0
RESERVED_OFFSET = 0.46
RESERVED_PITCH = 3.68
PIN_CLEARANCE = 0.3  # met4 spacing around a reserved track
UNROTATED = {"R0", "MX", "MY", "R180"}
PADDING_HOOKS = ["PRE_GLOBAL_PLACE_TCL", "PRE_DETAIL_PLACE_TCL", "PRE_CTS_TCL", "PRE_GLOBAL_ROUTE_TCL"]
SETTINGS = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"] + PADDING_HOOKS

CHANNEL_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
LLR_SRAM = "sky130_sram_1kbyte_1rw1r_8x1024_8"


def flow_settings(config):
    """The settings as the flow reads them, from make."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={os.path.abspath(config)}", f"PROJECT_ROOT={os.getcwd()}"] + [f"print-{name}" for name in SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read settings from {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in SETTINGS:
            settings[name] = value.strip()
    return settings


def union_area(boxes, clip):
    """Area of the union of boxes inside clip, by a sweep over x."""
    cx0, cy0, cx1, cy1 = clip
    boxes = [(max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1)) for x0, y0, x1, y1 in boxes]
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        covered = 0.0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (x1 - x0)
    return area


def covered(band, boxes):
    area = (band[2] - band[0]) * (band[3] - band[1])
    return area <= 0 or union_area(boxes, band) >= area - 1e-3


class Checker:
    def __init__(self, design, settings):
        self.design = design
        self.block = design.getBlock()
        self.tech = design.getTech().getDB().getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.settings = settings
        self.failures = []
        self.notes = []
        die = self.block.getDieArea()
        core = self.block.getCoreArea()
        self.die = [value / self.dbu for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
        self.core = [value / self.dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
        self.macros = {}
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                self.macros[inst.getName()] = {
                    "master": inst.getMaster().getName(),
                    "orient": inst.getOrient(),
                    "box": [value / self.dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())],
                }
        self.soft = []
        for blockage in self.block.getBlockages():
            if blockage.isSoft():
                box = blockage.getBBox()
                self.soft.append([value / self.dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])

    def fail(self, message):
        self.failures.append(message)

    # UTILISATION
    def utilisation(self):
        cell_area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"):
                continue
            if master.getName().startswith(("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__tap")):
                continue
            cell_area += master.getWidth() * master.getHeight() / self.dbu ** 2
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        blocked = union_area([macro["box"] for macro in self.macros.values()] + self.soft, self.core)
        rows = core_area - blocked
        percent = 100 * cell_area / rows if rows > 0 else float("inf")
        self.notes.append(f"utilisation {percent:.1f}% ({cell_area:.0f} um2 of cells over {rows:.0f} um2 of rows)")
        if abs(percent - UTILISATION) > UTILISATION_TOLERANCE:
            self.fail(f"utilisation {percent:.1f}% is not {UTILISATION:.0f} +- {UTILISATION_TOLERANCE:.0f}%")

    # MACROS
    def find_macro(self, master, unit, bank):
        pattern = re.compile(rf"^{unit}[./]u_bank{bank}[./]u_macro$")
        found = [name for name, macro in self.macros.items() if macro["master"] == master and pattern.match(name)]
        if len(found) != 1:
            self.fail(f"{unit} bank {bank}: {len(found)} macros of {master}")
            return None
        return self.macros[found[0]]

    def macro_regions(self):
        for name, macro in self.macros.items():
            if macro["orient"] not in UNROTATED:
                self.fail(f"macro {name} is rotated ({macro['orient']})")
            x0, y0, x1, y1 = macro["box"]
            if x0 < self.core[0] or y0 < self.core[1] or x1 > self.core[2] or y1 > self.core[3]:
                self.fail(f"macro {name} lies outside the core")

        # Channel buffer: 2 by 2 in the north-west, pair A west, window 0 north,
        # port 0 (south edge at R0) of both rows facing south
        channel = [self.find_macro(CHANNEL_SRAM, "u_channel_buffer", bank) for bank in range(4)]
        if None not in channel:
            west, east = (channel[0], channel[1]), (channel[2], channel[3])
            for north, south in (west, east):
                if north["box"][1] < south["box"][3]:
                    self.fail("channel buffer: window 0 macro is not north of window 1")
                if north["orient"] not in ("R0", "MY") or south["orient"] not in ("R0", "MY"):
                    self.fail("channel buffer: port 0 does not face south")
            for west_macro, east_macro in zip(west, east):
                if west_macro["box"][2] > east_macro["box"][0]:
                    self.fail("channel buffer: pair A is not west of pair B")
            cluster = [min(m["box"][0] for m in channel), min(m["box"][1] for m in channel),
                       max(m["box"][2] for m in channel), max(m["box"][3] for m in channel)]
            middle_x = (self.core[0] + self.core[2]) / 2
            middle_y = (self.core[1] + self.core[3]) / 2
            if cluster[0] > middle_x or cluster[3] < middle_y or cluster[3] < self.core[3] - 3 * CHANNEL:
                self.fail(f"channel buffer: cluster {cluster} is not in the north-west")

        # Extrinsic banks: one row along the south edge, bank order west to east,
        # port 1 facing north
        banks = [self.find_macro(LLR_SRAM, "u_decoder[./]u_extrinsic", bank) for bank in range(4)]
        if None not in banks:
            for bank, macro in enumerate(banks):
                if macro["box"][1] > self.core[1] + 3 * CHANNEL:
                    self.fail(f"extrinsic bank {bank} is not along the south edge")
                if macro["orient"] not in ("R0", "MY"):
                    self.fail(f"extrinsic bank {bank}: port 1 does not face north")
                if bank and macro["box"][0] < banks[bank - 1]["box"][2]:
                    self.fail(f"extrinsic bank {bank} is not east of bank {bank - 1}")

    # CHANNELS
    def channels(self):
        for name, macro in self.macros.items():
            x0, y0, x1, y1 = macro["box"]
            bands = {
                "west": (x0 - CHANNEL, y0, x0, y1, x0 - self.core[0]),
                "east": (x1, y0, x1 + CHANNEL, y1, self.core[2] - x1),
                "south": (x0, y0 - CHANNEL, x1, y0, y0 - self.core[1]),
                "north": (x0, y1, x1, y1 + CHANNEL, self.core[3] - y1),
            }
            for edge, (bx0, by0, bx1, by1, gap) in bands.items():
                if gap < 0.005:
                    continue
                if gap < CHANNEL:
                    self.fail(f"macro {name}: {edge} edge is {gap:.2f} um from the core edge, neither flush nor a channel")
                    continue
                if not covered((bx0, by0, bx1, by1), self.soft):
                    self.fail(f"macro {name}: {edge} channel lacks a soft blockage of {CHANNEL:.0f} um")

    # PINS
    def pin_edge(self, name):
        if re.match(r"^(ap\d_(count|valid)|slot_sync)\b", name):
            return "west"
        if name.startswith("dec_"):
            return "east"
        if name.startswith("csr_") or name in ("slot_clk", "reg_clk", "slot_rst_n", "reg_rst_n"):
            return "north"
        if name.startswith("scan_") or name == "test_mode":
            return "south"
        return None

    def pins(self):
        west = []
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            edge = self.pin_edge(name)
            pins = list(bterm.getBPins())
            if edge is None:
                self.fail(f"pin {name} has no edge in the floorplan rules")
                continue
            if not pins:
                self.fail(f"pin {name} is not placed")
                continue
            for pin in pins:
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName()
                    x0, y0, x1, y1 = (value / self.dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    actual = ("west" if x0 <= self.die[0] + 0.01 else "east" if x1 >= self.die[2] - 0.01
                              else "south" if y0 <= self.die[1] + 0.01 else "north" if y1 >= self.die[3] - 0.01 else "inside")
                    wanted_layer = "met3" if edge in ("west", "east") else "met2"
                    if actual != edge:
                        self.fail(f"pin {name} is on the {actual} edge, not {edge}")
                    if layer != wanted_layer:
                        self.fail(f"pin {name} is on {layer}, not {wanted_layer}")
                    if layer in ("met2", "met4"):
                        n = round((((x0 + x1) / 2) - RESERVED_OFFSET) / RESERVED_PITCH)
                        track = RESERVED_OFFSET + RESERVED_PITCH * n
                        if x0 < track + 0.15 + PIN_CLEARANCE and x1 > track - 0.15 - PIN_CLEARANCE:
                            self.fail(f"pin {name} is on the reserved track at x = {track:.2f}")
                    if edge == "west":
                        west.append(((y0 + y1) / 2, name))
        order = [name for _, name in sorted(west, reverse=True)]
        rank = [4 if name == "slot_sync" else int(name[2]) for name in order]
        if rank != sorted(rank):
            self.fail(f"west pins are not in aperture order with slot_sync last: {' '.join(order)}")

    # RESERVED TRACKS
    def reserved_tracks(self):
        met4 = self.tech.findLayer("met4")
        spans = {}
        for obstruction in self.block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer() is None or box.getTechLayer().getName() != "met4":
                continue
            x0, y0, x1, y1 = (value / self.dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            spans.setdefault((round(x0, 3), round(x1, 3)), []).append((y0, y1))
        half = met4.getWidth() / self.dbu / 2
        n = 0
        missing = 0
        while RESERVED_OFFSET + RESERVED_PITCH * n < self.die[2]:
            x = RESERVED_OFFSET + RESERVED_PITCH * n
            intervals = []
            for (x0, x1), ys in spans.items():
                if x0 <= x - half + 1e-3 and x1 >= x + half - 1e-3:
                    intervals += ys
            for macro in self.macros.values():
                if macro["box"][0] <= x - half and macro["box"][2] >= x + half:
                    intervals.append((macro["box"][1], macro["box"][3]))
            top = self.die[1]
            for y0, y1 in sorted(intervals):
                if y0 > top + 1e-3:
                    break
                top = max(top, y1)
            if top < self.die[3] - 1e-3:
                missing += 1
                if missing <= 10:
                    self.fail(f"reserved track x = {x:.2f} is open from y = {top:.2f}")
            n += 1
        self.notes.append(f"reserved tracks {n}, {missing} not obstructed")
        if missing > 10:
            self.fail(f"{missing} reserved tracks in all are not obstructed")

    # ROUTING LAYERS
    def routing_layers(self):
        if self.settings.get("MIN_ROUTING_LAYER") != "met1" or self.settings.get("MAX_ROUTING_LAYER") != "met4":
            self.fail(f"routing layers are {self.settings.get('MIN_ROUTING_LAYER')} to "
                      f"{self.settings.get('MAX_ROUTING_LAYER')}, not met1 to met4")
        for net in self.block.getNets():
            if net.isSpecial():
                continue
            wire = net.getWire()
            if wire is None:
                continue
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() == "met5":
                    self.fail(f"net {net.getName()} has a wire on met5")
                    break

    # PADDING
    def padding(self):
        needed = set()
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() != "CORE":
                continue
            signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
            if signals >= 5 or master.getName() == "sky130_fd_sc_hd__conb_1":
                needed.add(master.getName())
        scripts = {}
        for hook in PADDING_HOOKS:
            value = self.settings.get(hook, "")
            if not value:
                self.fail(f"{hook} is not set, so that step has no padding rule")
                continue
            scripts.setdefault(value, []).append(hook)
        for script, hooks in scripts.items():
            padded = self.padded_masters(script)
            missing = sorted(needed - padded)
            if missing:
                self.fail(f"{' '.join(hooks)} ({script}) pads {len(needed) - len(missing)} of {len(needed)} masters "
                          f"that need it, not {' '.join(missing[:5])}")
        self.notes.append(f"padding: {len(needed)} masters in the design need it")

    def padded_masters(self, script):
        """Masters that a hook script pads by one site or more on both sides."""
        self.design.evalTclString("""
            set ::padding_record {}
            if {[info commands ::padding_original] eq ""} {
              rename ::set_placement_padding ::padding_original
              proc ::set_placement_padding {args} {
                lappend ::padding_record $args
              }
            }
        """)
        try:
            self.design.evalTclString(f"source {{{script}}}")
        except Exception as error:
            self.fail(f"padding script {script} stops: {error}")
            return set()
        padded = set()
        for call in self.design.evalTclString("join [lmap call $::padding_record {list $call}] \\n").splitlines():
            words = call.strip("{}").split()
            options = {}
            index = 0
            while index < len(words):
                if words[index] in ("-masters", "-left", "-right", "-instances"):
                    options[words[index]] = words[index + 1].strip("{}")
                    index += 2
                else:
                    index += 1
            if int(options.get("-left", 0)) >= 1 and int(options.get("-right", 0)) >= 1 and "-masters" in options:
                start = call.find("-masters")
                masters = re.match(r"-masters\s+(\{[^}]*\}|\S+)", call[start:]).group(1).strip("{}").split()
                padded.update(masters)
        return padded


def power_sources(signoff_path, generated_path):
    """Feed points of the sign-off configuration against those written for this outline."""
    import tomllib
    failures = []
    try:
        signoff = tomllib.load(open(signoff_path, "rb")).get("power", {}).get("sources", {})
        generated = tomllib.loads(open(generated_path).read()).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        return [f"cannot read the feed points: {error}"]
    if not generated:
        return [f"{generated_path} holds no feed points"]
    # A point must lie on a strap of this outline. The east ends may sit up to
    # 5 um inside the strap's end, so that a die a few sites wider than the
    # one the points were written for still passes.
    for net, points in generated.items():
        expected = {}
        for layer, x, y in points:
            expected.setdefault((layer, y), []).append(x)
        given = {}
        for layer, x, y in signoff.get(net, []):
            given.setdefault((layer, y), []).append(x)
        if sorted(given) != sorted(expected):
            failures.append(f"[power] sources.{net} of {signoff_path} name other straps than {generated_path}; "
                            "copy them over for this outline")
            continue
        for strap, ends in expected.items():
            west, east = min(ends), max(ends)
            xs = sorted(given[strap])
            if len(xs) != 2 or xs[0] != west or not east - 5.0 <= xs[1] <= east:
                failures.append(f"[power] sources.{net} at {strap[0]} y = {strap[1]} um: {xs} against "
                                f"the strap ends {west} and {east} of {generated_path}")
                break
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--signoff", default="signoff/ppmrx.toml")
    parser.add_argument("--sources", default="build/flow/floorplan/ppmrx_power_sources.toml")
    args = parser.parse_args()

    from openroad import Design, Tech

    settings = flow_settings(args.config)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    checker = Checker(design, settings)
    checker.utilisation()
    checker.macro_regions()
    checker.channels()
    checker.pins()
    checker.reserved_tracks()
    checker.routing_layers()
    checker.padding()

    checker.failures += power_sources(args.signoff, args.sources)

    for note in checker.notes:
        print(note)
    for failure in checker.failures:
        print(f"FAIL {failure}")
    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
