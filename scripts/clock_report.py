#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
CLOCKS = ["slot_clk", "reg_clk"]
GATED_CLOCKS = {"slot_clk"}  # clocks whose trunk must pass root gates
SKEW_LIMIT = 0.6
INSERTION_LIMIT = 3.5
TRUNK_LAYERS = {"met3", "met4"}
ACCESS_REACH = 1.0  # um around a pin where lower layers reach it
LISTED = 10

failures = []


def fail(message):
    failures.append(message)
    print(f"clock_report: FAIL {message}")


def stop(message):
    print(f"clock_report: FAIL {message}")
    sys.exit(1)


# CLOCK NETWORK
def is_gate(master):
    return "dlclkp" in master.getName()


# Buffers are known by name, since no Liberty is read in this session.
def is_buffer(master):
    return re.search(r"__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)", master.getName()) is not None


def drive_through(inst):
    """Output nets of a buffer, inverter or clock gate, else None for a sink."""
    master = inst.getMaster()
    if not (is_buffer(master) or is_gate(master)):
        return None
    nets = []
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            nets.append(iterm.getNet())
    return nets


def trace(block, port):
    """Nets, buffers and sink pins of the network below a clock port."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        stop(f"no port {port} with a net")
    nets = {}
    parent = {}
    buffers = set()
    sinks = []
    queue = [bterm.getNet()]
    nets[bterm.getNet().getName()] = bterm.getNet()
    while queue:
        net = queue.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and iterm.getSigType() != "CLOCK":
                continue
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            outputs = drive_through(inst)
            if outputs is None:
                sinks.append(iterm)
                continue
            if not is_gate(inst.getMaster()):
                buffers.add(inst.getName())
            elif iterm.getMTerm().getSigType() != "CLOCK":
                continue
            for output in outputs:
                if output.getName() not in nets:
                    nets[output.getName()] = output
                    parent[output.getName()] = (net.getName(), inst)
                    queue.append(output)
    return nets, parent, buffers, sinks


# WIRES
def segments(net):
    """(layer, length, box) of each wire segment of a net, in DBU."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia() or shape.getTechLayer() is None:
                continue
            dx = shape.xMax() - shape.xMin()
            dy = shape.yMax() - shape.yMin()
            found.append((shape.getTechLayer().getName(), max(dx, dy) - min(dx, dy),
                          (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return found


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def within(box, boxes, reach):
    return any(box[0] >= other[0] - reach and box[1] >= other[1] - reach and
               box[2] <= other[2] + reach and box[3] <= other[3] + reach for other in boxes)


# TIMING
TIMING_TCL = """
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_db {{{odb}}}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc {{{sdc}}}
{parasitics}
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated

set macro_pins [get_pins -quiet {{{macro_pins}}}]
foreach clock {{{clocks}}} {{
  set sinks [all_registers -clock $clock -clock_pins]
  set macros 0
  foreach pin $macro_pins {{
    set names [lmap found [get_property $pin clocks] {{get_name $found}}]
    if {{[lsearch -exact $names $clock] < 0}} {{
      continue
    }}
    incr macros
    if {{[lsearch -exact $sinks $pin] < 0}} {{
      lappend sinks $pin
    }}
  }}
  puts "SINKS $clock [llength $sinks] $macros"
  foreach pin $sinks {{
    puts "ARRIVAL $clock [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }}
}}
puts "TIMING DONE"
"""


# EXTRACTION
# The timer annotates almost nothing that extract_parasitics finds on a
# hierarchical database (170,660 unannotated drivers on run11's routed
# database, and clock arrivals without their wires), so the extraction goes
# through a SPEF file, as in the ECO stage. A flat database holds slashes in
# its names, and its SPEF is read with the divider '|'.
EXTRACTION_TCL = """
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {{{rules}}}
write_spef {{{spef}}}
if {{{flat}}} {{
  exec sed -i {{1,20s/^\\*DIVIDER \\/$/*DIVIDER |/}} {{{spef}}}
  sta::set_path_divider |
  read_spef {{{spef}}}
  sta::set_path_divider /
}} else {{
  read_spef {{{spef}}}
}}
"""


# TRUNK
# The trunk runs from the port through buffers to the root gates, and on
# from each gate's output to the first buffers of its subtree. The trunk
# buffers of flow/post_cts.tcl (clock_trunk) carry it on to the first
# branch. A clock without root gates (reg_clk, whose tree is the builder's)
# has its trunk from the port along single buffers to the first net that
# splits, whose loads are the first buffers of the branches. The routed
# report and the trunk pre-route take it from here.
def root_gates(parent):
    return sorted({inst.getName() for _, inst in parent.values()
                   if is_gate(inst.getMaster()) and re.search(r"(^|[/.])u_gate_\w+[/.]", inst.getName())})


def trunk_names(nets, parent, gates):
    gate_inputs = set()
    trunk = set()
    for name, (source, inst) in parent.items():
        if inst.getName() in gates:
            gate_inputs.add(source)
            trunk.add(name)
    for name in list(gate_inputs):
        while name in nets:
            trunk.add(name)
            if name not in parent:
                break
            name = parent[name][0]
    grown = True
    while grown:
        grown = False
        for name, (source, inst) in parent.items():
            if source in trunk and name not in trunk and inst.getName().startswith("clock_trunk"):
                trunk.add(name)
                grown = True
    return trunk


def branch_trunk(root, parent, sinks):
    below = defaultdict(list)
    for name, (source, inst) in parent.items():
        below[source].append((name, inst.getName()))
    # Antenna diodes that the global router's repair hangs on a net do not end the trunk.
    loads = Counter(iterm.getNet().getName() for iterm in sinks
                    if iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL")
    trunk = set()
    name = root
    while name not in trunk:
        trunk.add(name)
        cells = {inst for _, inst in below[name]}
        if loads[name] or len(cells) != 1 or len(below[name]) != 1:
            break
        name = below[name][0][0]
    return trunk


def clock_trunk(block, clock):
    """Network, root gates and trunk net names of one clock."""
    nets, parent, buffers, sinks = trace(block, clock)
    gates = root_gates(parent)
    if gates:
        trunk = trunk_names(nets, parent, gates)
    else:
        trunk = branch_trunk(block.findBTerm(clock).getNet().getName(), parent, sinks)
    return nets, parent, buffers, sinks, gates, trunk


def corner_timing(args, corner, routed, flat, drivers):
    libs = [os.path.join(args.lib_dir, f"sky130_fd_sc_hd__{corner}.lib")] + args.macro_libs
    for lib in libs:
        if not os.path.isfile(lib):
            stop(f"missing Liberty file {lib}")
    with tempfile.TemporaryDirectory() as folder:
        if routed:
            rules = args.rcx_max if corner.startswith("ss") else args.rcx_min
            if not os.path.isfile(rules):
                stop(f"missing extraction rules {rules}")
            parasitics = EXTRACTION_TCL.format(rules=rules, spef=os.path.join(folder, "clock.spef"),
                                               flat=1 if flat else 0)
        else:
            parasitics = f"source {{{args.set_rc}}}\nestimate_parasitics -placement"
        script = TIMING_TCL.format(libs=" ".join(libs), odb=os.path.abspath(args.odb), sdc=os.path.abspath(args.sdc),
                                   parasitics=parasitics, clocks=" ".join(CLOCKS),
                                   macro_pins=" ".join(args.macro_clock_pins))
        path = os.path.join(folder, "timing.tcl")
        with open(path, "w") as handle:
            handle.write(script)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", path],
                                capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or "TIMING DONE" not in result.stdout:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
        stop(f"timing at {corner} did not finish:\n{tail}")

    # Every driver of the clock network must carry its wires.
    annotation = re.search(r"Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers",
                           result.stdout, re.S)
    if annotation is None:
        stop(f"{corner}: no parasitic annotation report")
    listed = [name.replace("\\/", "/") for name in annotation.group(2).split()]
    if len(listed) != int(annotation.group(1)):
        stop(f"{corner}: {annotation.group(1)} unannotated drivers counted, {len(listed)} listed")
    missing = sorted(set(listed) & drivers)
    if routed and (missing or int(annotation.group(3)) > 0):
        stop(f"{corner}: {len(missing)} clock drivers without parasitics (first {missing[:3]}), "
             f"{annotation.group(3)} drivers partially annotated")
    print(f"  {corner}: {len(listed)} unannotated drivers, none in the clock network")
    arrivals = {clock: {} for clock in CLOCKS}
    expected = {}
    macros = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if line.startswith("SINKS "):
            if len(words) != 4 or words[1] not in arrivals or not words[2].isdigit() or not words[3].isdigit():
                stop(f"{corner}: unread line: {line}")
            expected[words[1]] = int(words[2])
            macros[words[1]] = int(words[3])
        elif line.startswith("ARRIVAL "):
            if len(words) != 5 or words[1] not in arrivals:
                stop(f"{corner}: unread line: {line}")
            try:
                values = (float(words[3]), float(words[4]))
            except ValueError:
                values = (math.inf, math.inf)
            if not all(math.isfinite(value) for value in values):
                stop(f"{corner}: no clock arrival at {words[2]}: {line}")
            arrivals[words[1]][words[2]] = values
    for clock in CLOCKS:
        if clock not in expected or expected[clock] != len(arrivals[clock]):
            stop(f"{corner}: {len(arrivals[clock])} {clock} arrivals read for {expected.get(clock)} sinks")
    return arrivals, macros


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", default="constraints/ppmrx.sdc")
    parser.add_argument("--lib-dir", default=f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lib")
    parser.add_argument("--macro-libs", nargs="*", default=sorted(glob.glob("build/flow/views/*.lib")))
    parser.add_argument("--macro-clock-pins", nargs="*", default=["*/u_macro/clk0", "*/u_macro/clk1"])
    rules = f"{pdk_root}/sky130A/libs.tech/openlane/rules.openrcx.sky130A"
    parser.add_argument("--rcx-max", default=f"{rules}.max.calibre")
    parser.add_argument("--rcx-min", default=f"{rules}.min.calibre")
    parser.add_argument("--set-rc", default=f"{flow_home}/platforms/sky130hd/setRC.tcl")
    args = parser.parse_args()

    if not args.macro_libs:
        stop("no SRAM Liberty found under build/flow/views")
    for path in (args.odb, args.sdc):
        if not os.path.isfile(path):
            stop(f"missing {path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # TREES
    print(f"clock_report: {args.odb}")
    networks = {}
    for clock in CLOCKS:
        nets, parent, buffers, sinks, gates, trunk = clock_trunk(block, clock)
        print(f"{clock}: {len(nets)} nets, {len(buffers)} buffers and inverters, {len(sinks)} sink pins, "
              f"{len(gates)} root gates, {len(trunk)} trunk nets")
        if clock in GATED_CLOCKS and not gates:
            stop(f"no root gate u_gate_* found below {clock}")
        if not buffers:
            stop(f"{clock} has no clock tree yet: its {len(sinks)} sinks hang on {len(nets)} nets with no buffer. "
                 "Run this on a database after clock tree synthesis.")
        networks[clock] = (nets, gates, trunk, sinks)

    clock_nets = {}
    for nets, _, _, _ in networks.values():
        clock_nets.update(nets)
    unrouted = [name for name, net in clock_nets.items()
                if net.getWire() is None and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1]
    routed = not unrouted

    # WIRE BY LAYER
    by_layer = {clock: defaultdict(int) for clock in CLOCKS}
    for clock in CLOCKS:
        for net in networks[clock][0].values():
            for layer, length, _ in segments(net):
                by_layer[clock][layer] += length
    layers = sorted(set().union(*by_layer.values()))
    print("clock wire by layer, um:\n  " + f"{'layer':6s}" + "".join(f" {clock:>10s}" for clock in CLOCKS))
    for layer in layers + ["total"]:
        values = [sum(by_layer[clock].values()) if layer == "total" else by_layer[clock][layer] for clock in CLOCKS]
        print(f"  {layer:6s}" + "".join(f" {value / dbu:10.1f}" for value in values))

    # TRUNK LAYERS
    off_by_clock = {}
    for clock in CLOCKS:
        nets, gates, trunk, _ = networks[clock]
        trunk_layers = defaultdict(int)
        access = 0
        off_layer = []
        for name in sorted(trunk):
            net = nets[name]
            boxes = pin_boxes(net)
            for layer, length, box in segments(net):
                trunk_layers[layer] += length
                if layer in TRUNK_LAYERS:
                    continue
                if within(box, boxes, round(ACCESS_REACH * dbu)):
                    access += length
                else:
                    off_layer.append((name, layer, length, box))
        print(f"{clock} trunk: {len(trunk)} nets through {len(gates)} root gates: {' '.join(sorted(trunk))}")
        for layer in sorted(trunk_layers):
            print(f"  {layer:6s} {trunk_layers[layer] / dbu:10.1f} um")
        print(f"  pin access below met3 within {ACCESS_REACH} um of a pin: {access / dbu:.1f} um")
        off_length = sum(item[2] for item in off_layer)
        print(f"{clock} trunk wire off met3 and met4: {off_length / dbu:.1f} um")
        for name, layer, length, box in off_layer[:LISTED]:
            print(f"  OFF {name} {layer} {length / dbu:.2f} um at ({box[0] / dbu:.2f} {box[1] / dbu:.2f})")
        off_by_clock[clock] = off_length
        bare = sorted(name for name in trunk if name in unrouted)
        if not trunk:
            fail(f"no trunk found on {clock}")
        if bare:
            fail(f"{len(bare)} {clock} trunk nets are not routed: {' '.join(bare)}")
        if off_layer:
            fail(f"{off_length / dbu:.1f} um of {clock} trunk wire is off met3 and met4")
    if unrouted:
        fail(f"{len(unrouted)} clock nets are not routed (first {unrouted[0]}), so wire by layer cannot be judged")

    # TIMING BY CORNER
    estimate = "" if routed else " (estimate from placement, clock nets not routed)"
    print(f"{'corner':14s} {'clock':9s} {'sinks':>6s} {'insertion ns':>13s} {'skew ns':>8s} {'skew with OCV ns':>17s}")
    flat = len(list(block.getModInsts())) == 0
    drivers = set()
    for nets, _, _, _ in networks.values():
        for net in nets.values():
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    drivers.add(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    drivers.add(bterm.getName())
    figures = defaultdict(dict)
    for corner in CORNERS:
        arrivals, macros = corner_timing(args, corner, routed, flat, drivers)
        for clock in CLOCKS:
            # SRAM clock pins on the network that the timer does not time as this clock's
            on_network = sum(1 for iterm in networks[clock][3] if iterm.getInst().getMaster().isBlock())
            if macros[clock] != on_network:
                fail(f"{corner}: {clock} reaches {on_network} SRAM clock pins, {macros[clock]} are timed")
            if not arrivals[clock]:
                fail(f"{corner}: no register or SRAM clock pin found on {clock}")
                continue
            late = {pin: values[0] for pin, values in arrivals[clock].items()}
            early = {pin: values[1] for pin, values in arrivals[clock].items()}
            latest = max(late, key=late.get)
            earliest = min(late, key=late.get)
            insertion = late[latest]
            skew = late[latest] - late[earliest]
            ocv_skew = insertion - min(early.values())
            figures[clock][corner] = (insertion, skew)
            print(f"{corner:14s} {clock:9s} {len(late):6d} {insertion:13.3f} {skew:8.3f} {ocv_skew:17.3f}{estimate}")
            print(f"  latest {latest} {late[latest]:.3f}, earliest {earliest} {late[earliest]:.3f}; "
                  f"{macros[clock]} SRAM clock pins among the sinks")
            if insertion > INSERTION_LIMIT:
                fail(f"{corner}: {clock} insertion delay {insertion:.3f} ns is over {INSERTION_LIMIT} ns")
            if skew > SKEW_LIMIT:
                fail(f"{corner}: {clock} skew {skew:.3f} ns is over {SKEW_LIMIT} ns")

    # SUMMARY
    for clock in CLOCKS:
        timing = "; ".join(f"{corner.split('_')[0]}: skew {figures[clock][corner][1]:.3f} ns, "
                           f"insertion {figures[clock][corner][0]:.3f} ns"
                           for corner in CORNERS if corner in figures[clock]) or "no timing"
        wire = "not routed" if unrouted else f"{off_by_clock[clock] / dbu:.1f} um off met3 and met4"
        print(f"summary {clock}: {timing}{estimate}; trunk {len(networks[clock][2])} nets, {wire}")
    if failures:
        print(f"clock_report: FAIL, {len(failures)} items")
        sys.exit(1)
    print("clock_report: PASS")


if __name__ == "__main__":
    main()
