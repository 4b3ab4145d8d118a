#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

IDLE_LIMIT_PCT = 15.0
SRAM_ESTIMATE_MW = 5.0
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
PERIOD_NS = 12.8
SEED = 1
SCOPE = "ppmrx_power_top/bench/dut"
WINDOW_FIGURES = ["full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns"]
LISTED = 12


def stop(message):
    print(f"power_report: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            stop(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")


def file_hash(paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
    return digest.hexdigest()


# CELL MODELS
# Yosys writes a model of every cell from the Liberty functions. Its flops
# keep Q_N in a second register, which starts at its own random value, so
# Q_N is taken from Q instead. The integrated clock gates have no function
# in the Liberty and get a latch model.
CLOCK_GATE = """module {name} (GCLK, GATE, CLK{test_port});
  output GCLK;
  input GATE;
  input CLK;
{test_decl}  reg enable;
  always @(CLK or GATE{test_sense})
    if (!CLK)
      enable = GATE{test_term};
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(work, lib, netlist):
    raw = os.path.join(work, "cells_raw.v")
    code = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}; "
                f"write_verilog -noattr {raw}"], os.path.join(work, "cells.log"), 600)
    if code != 0 or not os.path.isfile(raw):
        stop(f"yosys could not write cell models from {lib}")
    modules = {}
    for match in re.finditer(r"^module (\S+)\(.*?^endmodule\n", open(raw).read(), re.MULTILINE | re.DOTALL):
        text = match.group(0)
        if re.search(r"^\s*reg IQ;", text, re.MULTILINE):
            text = re.sub(r"assign IQ_N = ~_\d+_;", "assign IQ_N = ~IQ;", text)
        modules[match.group(1)] = text

    used = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(sky130_fd_sc_hd__\w+)\s", line)
            if match:
                used.add(match.group(1))
    missing = []
    for name in sorted(used):
        if name in modules:
            continue
        if re.search(r"__s?dlclkp_\d+$", name):
            scan = "__sdlclkp" in name
            modules[name] = CLOCK_GATE.format(name=name, test_port=", SCE" if scan else "",
                                              test_decl="  input SCE;\n" if scan else "",
                                              test_sense=" or SCE" if scan else "",
                                              test_term=" | SCE" if scan else "")
        else:
            missing.append(name)
    if missing:
        stop(f"no model for {len(missing)} cells of the netlist, first {missing[0]}")
    models = os.path.join(work, "cells.v")
    outputs = {}
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(used):
            handle.write(modules[name])
            outputs[name] = set(re.findall(r"^\s*output\s+(\w+)\s*;", modules[name], re.MULTILINE))
    return models, outputs


# The kit's SRAM models drive X on their read data after every clock edge
# until the next read. The copies hold the last read data instead, because
# the timer would count each X edge as half a transition.
def sram_models(work, folder):
    paths = []
    for macro in SRAMS:
        source = os.path.join(folder, f"{macro}.v")
        if not os.path.isfile(source):
            stop(f"missing SRAM model {source}")
        text, count = re.subn(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", open(source).read())
        if count != 1:
            stop(f"VERBOSE not found in {source}")
        text, count = re.subn(r"#\(T_HOLD\) dout[01] = \d+'bx;", "", text)
        if count != 2:
            stop(f"{count} X assignments to the read data found in {source}, expected 2")
        paths.append(os.path.join(work, f"{macro}.v"))
        open(paths[-1], "w").write(text)
    return paths


# NETLIST FOR SIMULATION
# The timer annotates activity on pins only, and the netlist is flat, so
# every traced net is later named by the pins on it. A vector wire is split
# into scalar wires in the simulation copy, so that each of its bits is
# traced on its own.
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){}\[]+)\s*(\[\d+\])?\s*\)")
CONCATENATION = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.DOTALL)
ITEM = re.compile(r"^\s*(\\\S+|[^\s\[]+)\s*(\[\d+\])?\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def prepare_netlist(netlist, work):
    text = open(netlist).read()
    vectors = re.findall(r"^\s*wire\s+\[(\d+):(\d+)\]\s+(\\\S+|\w+)\s*;", text, re.MULTILINE)
    for high, low, name in vectors:
        bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
        scalars = "\n".join(f" wire \\{plain(name)}[{bit}] ;" for bit in bits)
        declaration = re.compile(r"^\s*wire\s+\[" + high + ":" + low + r"\]\s+" + re.escape(name) + r"\s*;",
                                 re.MULTILINE)
        text = declaration.sub(lambda match: scalars, text, count=1)
        # An escaped name ends at white space, so only a bit select after a
        # space belongs to the vector (an instance may be named name[5]$...).
        if name.startswith("\\"):
            reference = re.compile(re.escape(name) + r"\s+\[(\d+)\]")
        else:
            reference = re.compile(r"(?<![\w$\\])" + re.escape(name) + r"\s*\[(\d+)\]")
        text = reference.sub(lambda match: f"\\{plain(name)}[{match.group(1)}] ", text)
        if re.search(re.escape(name) + r"\s*[),]", text):
            stop(f"the vector {plain(name)} is used whole in {netlist}, which the simulation copy cannot split")
    simulated = os.path.join(work, "netlist.v")
    open(simulated, "w").write(text)

    pins = defaultdict(list)
    connections = {}
    for master, instance, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instance = plain(instance)
        connections[instance] = (master, [])
        for pin, net, bit in CONNECTION.findall(body):
            pins[plain(net) + (bit or "")].append(f"{instance}/{pin}")
            connections[instance][1].append((pin, plain(net) + (bit or "")))
        # The SRAMs' bus pins take a concatenation, most significant bit first.
        for pin, items in CONCATENATION.findall(body):
            items = items.split(",")
            for index, item in enumerate(items):
                match = ITEM.match(item)
                if not match:
                    stop(f"cannot read bit {index} of {instance} pin {pin} in {netlist}: {item.strip()}")
                bit = f"{pin}[{len(items) - 1 - index}]"
                pins[plain(match.group(1)) + (match.group(2) or "")].append(f"{instance}/{bit}")
                connections[instance][1].append((bit, plain(match.group(1)) + (match.group(2) or "")))
    if not connections:
        stop(f"no instance found in {netlist}")
    return simulated, pins, connections, len(vectors)


# WORKLOAD BENCH
# The wrapper opens the VCD at the window's start and ends the run at its
# end. Every run takes the same seed, so it repeats the same traffic.
WRAPPER = """`timescale 1ns/1ps
module ppmrx_power_top;
  ppmrx_tb bench ();

  string file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("vcd=%s", file) && $value$plusargs("from_ns=%f", from_ns)
        && $value$plusargs("to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER WINDOW %0.0f %0.0f errors %0d", from_ns, to_ns, bench.errors);
      $finish;
    end
  end
endmodule
"""


def build(args, work, netlist):
    models, outputs = cell_models(work, args.lib, netlist)
    sources = [models] + sram_models(work, args.sram_models)
    wrapper = os.path.join(work, "ppmrx_power_top.sv")
    open(wrapper, "w").write(WRAPPER)
    sources += [netlist, args.bench, wrapper]

    binary = os.path.join(work, "obj", "bench")
    stamp = os.path.join(work, "build.hash")
    digest = file_hash(sources)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest:
        print(f"bench binary up to date for {args.netlist}")
        return binary, outputs
    if os.path.exists(stamp):
        os.remove(stamp)

    # Only the netlist's own nets are traced (depth 3 is wrapper, bench, dut).
    # The C++ is compiled without optimisation, since the build is the
    # longest step (10 min against 19 min at -Os for route7's netlist, for
    # 2 min more of simulation).
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-depth", "3",
               "--timescale", "1ns/1ps", "-j", str(args.jobs), "-O1",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-MULTIDRIVEN", "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "ppmrx_power_top", "--Mdir", os.path.join(work, "obj"), "-o", "bench"] + sources
    log = os.path.join(work, "build.log")
    started = time.time()
    print(f"building the gate-level workload bench with Verilator, log {log}")
    if run(command, log, 3600) != 0 or not os.path.isfile(binary):
        stop(f"Verilator could not build the gate-level bench, see {log}")
    open(stamp, "w").write(digest)
    print(f"bench built in {time.time() - started:.0f} s")
    return binary, outputs


def read_figures(log):
    figures = {}
    for line in open(log):
        match = re.match(r"^FIGURE (\w+) (-?[\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        stop(f"{log} lacks the FIGURE lines {' '.join(missing)}")
    return figures


def bench_command(binary):
    return [binary, f"+verilator+seed+{SEED}", "+verilator+rand+reset+2", "+test=workload",
            f"+period_ns={PERIOD_NS}"]


def workload(args, binary, work):
    log = os.path.join(work, "workload.log")
    started = time.time()
    code = run(bench_command(binary), log, args.timeout, cwd=args.root)
    lines = [line.strip() for line in open(log) if line.strip()]
    if code != 0 or "BENCH PASS" not in lines:
        stop(f"the gate-level workload run did not pass, see {log}")
    print(f"workload on the netlist: BENCH PASS in {time.time() - started:.0f} s, log {log}")
    return read_figures(log)


def window_run(args, binary, work, window, start, end):
    vcd = os.path.join(work, f"{window}.vcd")
    log = os.path.join(work, f"{window}.log")
    if os.path.exists(vcd):
        os.remove(vcd)
    started = time.time()
    code = run(bench_command(binary) + [f"+vcd={vcd}", f"+from_ns={start}", f"+to_ns={end}"],
               log, args.timeout, cwd=args.root)
    match = re.search(r"^POWER WINDOW \d+ \d+ errors (\d+)", open(log).read(), re.MULTILINE)
    if code != 0 or not match or not os.path.isfile(vcd):
        stop(f"the {window} window run wrote no activity, see {log}")
    if int(match.group(1)) != 0:
        stop(f"the bench counted {match.group(1)} errors by the end of the {window} window, see {log}")
    return vcd, time.time() - started


# VCD FOR THE TIMER
# Each traced net of the netlist is declared again under the name of every
# pin on it, with the same identifier code, so that the value changes stay
# as they are and only the header is written anew.
def timer_vcd(path, pins, scope):
    mapped = path.replace(".vcd", ".pins.vcd")
    stack = []
    traced = set()
    declared = 0
    with open(path, "rb") as source, open(mapped, "wb") as target:
        while True:
            line = source.readline()
            if not line:
                stop(f"{path} ends inside its header")
            words = line.decode(errors="replace").split()
            target.write(line)
            if words[:1] == ["$scope"]:
                stack.append(words[2])
            elif words[:1] == ["$upscope"]:
                stack.pop()
            elif words[:1] == ["$var"] and stack == scope and words[2] == "1":
                name = words[4]
                if name in pins:
                    traced.add(name)
                    for pin in pins[name]:
                        target.write(f"$var wire 1 {words[3]} {pin} $end\n".encode())
                        declared += 1
            elif words[:1] == ["$enddefinitions"]:
                break
        shutil.copyfileobj(source, target, 1 << 24)
    if not traced:
        stop(f"no net of the netlist is traced in {path} under {'/'.join(scope)}")
    return mapped, len(traced), declared


# SRAM LIBERTY FOR POWER
# The timer starts activity propagation at ports and at the outputs of cells
# with a sequential function. An SRAM's read pins are neither, so the read
# data, its buffers and the read registers' D pins would get no activity.
# The power runs read copies of the SRAM Liberty without the clock-to-output
# arcs, which makes those pins start points that take their VCD activity.
def sram_power_libs(libs, work):
    copies = []
    group = re.compile(r"timing\s*\(\s*\)\s*\{")
    for path in libs:
        text = open(path).read()
        kept = []
        position = 0
        removed = 0
        while True:
            match = group.search(text, position)
            if not match:
                kept.append(text[position:])
                break
            depth = 0
            end = match.end() - 1
            while True:
                if end >= len(text):
                    stop(f"unbalanced braces in {path}")
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
                end += 1
            body = text[match.start():end + 1]
            kept.append(text[position:match.start()] if re.search(r"timing_type\s*:\s*(rising|falling)_edge", body)
                        else text[position:end + 1])
            removed += 1 if re.search(r"timing_type\s*:\s*(rising|falling)_edge", body) else 0
            position = end + 1
        if removed == 0:
            stop(f"no clock-to-output arc found in {path}")
        copies.append(os.path.join(work, "power_" + os.path.basename(path)))
        open(copies[-1], "w").write("".join(kept))
    return copies


# POWER
# Each cell's clock domain is that of the clocks whose data or clock edges
# reach its outputs, as the timer propagates them.
POWER_TCL = """
read_liberty {{{lib}}}
foreach lib {{{macro_libs}}} {{
  read_liberty $lib
}}
read_verilog {{{netlist}}}
link_design ppmrx
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc {{{sdc}}}
read_spef {{{spef}}}
set_propagated_clock [all_clocks]
read_vcd -scope {scope} {{{vcd}}}
report_activity_annotation
puts "UNANNOTATED BEGIN"
report_activity_annotation -report_unannotated
puts "UNANNOTATED END"
report_power -digits 6

set handle [open {{{origins}}} w]
foreach pin [get_pins -hierarchical *] {{
  if {{[get_property $pin direction] ne "internal"}} {{
    set origin [lindex [get_property $pin activity] 2]
    if {{$origin ne "vcd"}} {{
      puts $handle "$origin [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
    }}
  }}
}}
close $handle

set handle [open {{{instances}}} w]
set scene [sta::cmd_scene]
foreach cell [get_cells *] {{
  puts $handle "[get_full_name $cell]\\t[get_property $cell ref_name]\\t[join [sta::instance_power $cell $scene] \\t]"
}}
close $handle
puts "POWER DONE"
"""

# Clock domains are found on the kit's own SRAM Liberty, whose read arcs
# carry the clock to the read data.
DOMAINS_TCL = """
read_liberty {{{lib}}}
foreach lib {{{macro_libs}}} {{
  read_liberty $lib
}}
read_verilog {{{netlist}}}
link_design ppmrx
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc {{{sdc}}}
set_propagated_clock [all_clocks]
set handle [open {{{domains}}} w]
foreach cell [get_cells *] {{
  set found {{}}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {{
    foreach clock [concat [get_property $pin clocks] [get_property $pin clock_domains]] {{
      lappend found [get_property $clock full_name]
    }}
  }}
  puts $handle "[get_full_name $cell]\\t[join [lsort -unique $found] ,]"
}}
close $handle
puts "DOMAINS DONE"
"""


def clock_domains(args, work):
    domains = os.path.join(work, "domains.tsv")
    if os.path.exists(domains):
        os.remove(domains)
    path = os.path.join(work, "domains.tcl")
    open(path, "w").write(DOMAINS_TCL.format(lib=args.lib, macro_libs=" ".join(args.macro_libs),
                                             netlist=args.netlist, sdc=args.sdc, domains=domains))
    log = os.path.join(work, "domains.log")
    if run(["sta", "-no_init", "-no_splash", "-exit", path], log, args.timeout) != 0 \
            or "DOMAINS DONE" not in open(log).read():
        stop(f"the clock domains were not found, see {log}")
    clock_of = {}
    for line in open(domains):
        words = line.rstrip("\n").split("\t")
        if len(words) != 2:
            stop(f"unreadable line in {domains}: {line.strip()}")
        clock_of[words[0]] = tuple(sorted(filter(None, words[1].split(","))))
    return clock_of


POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+" + r"\s+".join([r"(\S+)"] * 4))


def window_power(args, work, window, vcd):
    instances = os.path.join(work, f"instances_{window}.tsv")
    origins = os.path.join(work, f"origins_{window}.txt")
    for path in (instances, origins):
        if os.path.exists(path):
            os.remove(path)
    script = POWER_TCL.format(lib=args.lib, macro_libs=" ".join(args.power_libs), netlist=args.netlist,
                              sdc=args.sdc, spef=args.spef, scope=SCOPE, vcd=vcd, instances=instances,
                              origins=origins)
    path = os.path.join(work, f"power_{window}.tcl")
    open(path, "w").write(script)
    log = os.path.join(work, f"power_{window}.log")
    code = run(["sta", "-no_init", "-no_splash", "-exit", path], log, args.timeout)
    text = open(log).read()
    if code != 0 or "POWER DONE" not in text:
        stop(f"power for the {window} window did not finish, see {log}")
    errors = re.findall(r"^Error.*$", text, re.MULTILINE)
    if errors:
        stop(f"{len(errors)} errors in the power run for the {window} window, first: {errors[0]}")
    warnings = Counter(re.findall(r"^Warning: .*?(\d+)", text, re.MULTILINE))

    rows = {}
    for line in text.splitlines():
        match = POWER_ROW.match(line.strip())
        if match:
            rows[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if "Total" not in rows or "Macro" not in rows:
        stop(f"no Total or Macro row in the power report, see {log}")

    # Annotation summary and unannotated pins
    head = text[:text.find("UNANNOTATED BEGIN")]
    summary = {match.group(1): int(match.group(2))
               for match in re.finditer(r"^(\S+)\s+(\d+)\s*$", head, re.MULTILINE)}
    if "unannotated" not in summary:
        stop(f"no annotation summary in {log}")
    listing = text[text.find("UNANNOTATED BEGIN"):text.find("UNANNOTATED END")].splitlines()[1:]
    unannotated = [line.split()[-1] for line in listing
                   if line.startswith(" ") and line.strip()]

    others = []
    for line in open(origins):
        words = line.split()
        if len(words) != 3:
            stop(f"unreadable line in {origins}: {line.strip()}")
        others.append(words)

    power = {}
    for line in open(instances):
        words = line.rstrip("\n").split("\t")
        if len(words) != 6:
            stop(f"unreadable line in {instances}: {line.strip()}")
        power[words[0]] = (words[1], float(words[5]))
    if not power:
        stop(f"no instance power for the {window} window, see {log}")
    return rows, summary, unannotated, power, warnings, others


# GROUPING
# Cells that the flow added at the top level (clock tree, buffers, ties,
# antenna diodes) are counted with the unit that holds most of the pins
# below them, followed through further top-level cells.
def unit_counter(name, connections, pins, outputs, memo, visiting):
    if "/" in name:
        return Counter({name.split("/", 1)[0]: 1})
    if name in memo:
        return memo[name]
    counter = Counter()
    if name in visiting or name not in connections:
        return counter
    visiting.add(name)
    master, ports = connections[name]
    driven = [net for port, net in ports if port in outputs.get(master, ())]
    for net in driven:
        for pin in pins.get(net, []):
            load = pin.rsplit("/", 1)[0]
            if load != name:
                counter.update(unit_counter(load, connections, pins, outputs, memo, visiting))
    # A cell that drives nothing (an antenna diode) goes with its net.
    if not driven:
        for port, net in ports:
            counter.update(pin.rsplit("/", 1)[0].split("/", 1)[0] for pin in pins.get(net, []) if "/" in pin.rsplit("/", 1)[0])
    visiting.discard(name)
    memo[name] = counter
    return counter


def units(names, connections, pins, outputs):
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
    memo = {}
    found = {}
    for name in names:
        if "/" in name:
            found[name] = name.split("/", 1)[0]
            continue
        counter = unit_counter(name, connections, pins, outputs, memo, set())
        found[name] = counter.most_common(1)[0][0] if counter else "(top level)"
    return found


def domain_of(clocks):
    return " and ".join(clocks) if clocks else "(no clock)"


def pin_kind(pin, master):
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    port = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])
    return f"{master.replace('sky130_fd_sc_hd__', '')} pin {port}"


def main():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the routed netlist that the parasitics belong to")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", default="", help="name of the run, for the report")
    parser.add_argument("--corner", default="tt_025C_1v80")
    parser.add_argument("--lib", default=None)
    parser.add_argument("--macro-libs", nargs="*", default=[f"build/flow/views/{name}.lib" for name in SRAMS])
    parser.add_argument("--sram-models", default=f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/verilog")
    parser.add_argument("--sdc", default=os.path.join(root, "constraints/ppmrx.sdc"))
    parser.add_argument("--bench", default=os.path.join(root, "tb/ppmrx_tb.sv"))
    parser.add_argument("--work", default="build/report/power")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--window-cycles", type=int, default=0,
                        help="simulate at most this many cycles from the middle of each window (0: all)")
    parser.add_argument("--full-window", help="FROM:TO in ns instead of the bench's full-load window")
    parser.add_argument("--idle-window", help="FROM:TO in ns instead of the bench's idle window")
    args = parser.parse_args()
    args.root = root
    args.lib = args.lib or f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{args.corner}.lib"
    for name in ("netlist", "spef", "lib", "sdc", "bench"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
        if not os.path.isfile(getattr(args, name)):
            stop(f"missing {name} {getattr(args, name)}")
    args.macro_libs = [os.path.abspath(path) for path in args.macro_libs]
    for path in args.macro_libs:
        if not os.path.isfile(path):
            stop(f"missing SRAM Liberty {path}")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # SIMULATION
    simulated, pins, connections, vectors = prepare_netlist(args.netlist, work)
    binary, outputs = build(args, work, simulated)
    figures = workload(args, binary, work)
    bench = {window: (figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]) for window in ("full", "idle")}
    windows = dict(bench)
    notes = {}
    for window, value in (("full", args.full_window), ("idle", args.idle_window)):
        if value:
            match = re.fullmatch(r"(\d+(?:\.\d*)?):(\d+(?:\.\d*)?)", value)
            if not match or float(match.group(1)) >= float(match.group(2)):
                stop(f"--{window}-window takes FROM:TO in ns, not {value}")
            windows[window] = (float(match.group(1)), float(match.group(2)))
            notes[window] = "set by option, not the bench's"
        elif args.window_cycles and (bench[window][1] - bench[window][0]) / PERIOD_NS > args.window_cycles:
            middle = (bench[window][0] + bench[window][1]) / 2
            half = args.window_cycles * PERIOD_NS / 2
            windows[window] = (round(middle - half), round(middle + half))
            notes[window] = f"middle {args.window_cycles} cycles of the bench's {bench[window][0]:.0f} to {bench[window][1]:.0f} ns"
    with ThreadPoolExecutor(max_workers=min(2, args.jobs)) as pool:
        futures = {window: pool.submit(window_run, args, binary, work, window, *windows[window])
                   for window in ("full", "idle")}
        dumps = {window: future.result() for window, future in futures.items()}
    timer = {window: timer_vcd(dumps[window][0], pins, SCOPE.split("/")) for window in ("full", "idle")}
    for window in ("full", "idle"):
        os.remove(dumps[window][0])

    # POWER BY WINDOW
    args.power_libs = sram_power_libs(args.macro_libs, work)
    with ThreadPoolExecutor(max_workers=max(1, min(3, args.jobs))) as pool:
        futures = {window: pool.submit(window_power, args, work, window, timer[window][0])
                   for window in ("full", "idle")}
        domains = pool.submit(clock_domains, args, work)
        results = {window: future.result() for window, future in futures.items()}
        clock_of = domains.result()
    for window in ("full", "idle"):
        os.remove(timer[window][0])

    # REPORT
    rows = {window: results[window][0] for window in results}
    cells = {window: (rows[window]["Total"][3] - rows[window]["Macro"][3] - rows[window].get("Pad", [0] * 4)[3]) * 1e3
             for window in results}
    ratio = 100.0 * cells["idle"] / cells["full"] if cells["full"] > 0 else float("inf")
    cell_masters = {name: master for name, (master, _) in results["full"][3].items()}
    sram_count = sum(1 for master in cell_masters.values() if master in SRAMS)

    print(f"power_report: run {args.run or '(unnamed)'}")
    print(f"netlist    {args.netlist}")
    print(f"parasitics {args.spef}")
    print(f"corner     {args.corner}, functional mode, clocks propagated")
    print(f"activity   gate-level workload run of that netlist in Verilator (seed {SEED}, {len(outputs)} cell masters "
          f"modelled from the Liberty, the kit's SRAM models), read with read_vcd, each net under the names "
          f"of its pins" + (f", {vectors} vector wires split into bits" if vectors else ""))
    print("           SRAM models hold their read data between reads; the power runs read SRAM Liberty "
          "copies without clock-to-output arcs, so that the read pins take their VCD activity")
    print()
    print(f"{'window':8s} {'from ns':>10s} {'to ns':>10s} {'cycles':>8s} {'nets':>8s} {'pins':>8s} {'sim s':>6s}")
    for window in ("full", "idle"):
        start, end = windows[window]
        print(f"{window:8s} {start:10.0f} {end:10.0f} {(end - start) / PERIOD_NS:8.0f} {timer[window][1]:8d} "
              f"{timer[window][2]:8d} {dumps[window][1]:6.0f}" + (f"  ({notes[window]})" if window in notes else ""))
    print()
    print("standard-cell power, mW")
    print(f"{'group':14s} {'full load':>10s} {'idle':>10s}")
    for group in ("Sequential", "Combinational", "Clock"):
        print(f"{group.lower():14s} {rows['full'][group][3] * 1e3:10.3f} {rows['idle'][group][3] * 1e3:10.3f}")
    print(f"{'total':14s} {cells['full']:10.3f} {cells['idle']:10.3f}")
    print()

    full_power, idle_power = results["full"][3], results["idle"][3]
    unit_of = units(full_power, connections, pins, outputs)
    flow_cells = {name for name in full_power if "/" not in name}
    groupings = (("by unit (top-level instance, with the flow's top-level cells under the unit they drive)",
                  lambda name: unit_of[name]),
                 ("by clock domain (clocks whose edges reach the cell's outputs)",
                  lambda name: domain_of(clock_of.get(name, ()))))
    for title, key in groupings:
        sums = defaultdict(lambda: [0.0, 0.0, 0, 0, 0.0])
        for name, (master, value) in full_power.items():
            if master in SRAMS:
                continue
            group = key(name)
            sums[group][0] += value * 1e3
            sums[group][1] += idle_power.get(name, ("", 0.0))[1] * 1e3
            sums[group][2] += 1
            if name in flow_cells:
                sums[group][3] += 1
                sums[group][4] += value * 1e3
        print(f"standard-cell power {title}, mW")
        print(f"{'group':22s} {'cells':>7s} {'full load':>10s} {'idle':>10s} {'idle/full':>10s} "
              f"{'flow cells':>11s} {'their full load':>16s}")
        for group in sorted(sums, key=lambda item: -sums[item][0]):
            full, idle, count, flow, flow_full = sums[group]
            share = f"{100.0 * idle / full:9.1f}%" if full > 0 else f"{'-':>10s}"
            print(f"{group:22s} {count:7d} {full:10.3f} {idle:10.3f} {share} {flow:11d} {round(flow_full, 3) or 0.0:16.3f}")
        total = [sum(values[0] for values in sums.values()), sum(values[1] for values in sums.values())]
        print(f"{'sum':22s} {sum(values[2] for values in sums.values()):7d} {total[0]:10.3f} {total[1]:10.3f}")
        if abs(total[0] - cells["full"]) > 0.01 * cells["full"] or abs(total[1] - cells["idle"]) > 0.01 * cells["idle"]:
            stop(f"instance power ({total[0]:.3f}, {total[1]:.3f} mW) does not add up to the design's "
                 f"({cells['full']:.3f}, {cells['idle']:.3f} mW)")
        print()

    print(f"SRAM macros: {sram_count} x {SRAM_ESTIMATE_MW:.1f} mW = {sram_count * SRAM_ESTIMATE_MW:.1f} mW in both "
          f"windows (estimate, in place of the kit's Liberty, which gives {rows['full']['Macro'][3] * 1e3:.3f} mW "
          f"at full load and {rows['idle']['Macro'][3] * 1e3:.3f} mW at idle)")
    print(f"block at full load with that estimate: {cells['full'] + sram_count * SRAM_ESTIMATE_MW:.1f} mW")
    print()

    # The timer counts a pin as annotated when the VCD names it, and each
    # non-internal pin whose activity then comes from elsewhere is listed.
    print("activity annotation (non-internal pins)")
    for window in ("full", "idle"):
        summary, unannotated, others = results[window][1], results[window][2], results[window][5]
        print(f"  {window}: " + ", ".join(f"{kind} {count}" for kind, count in summary.items()))
        if sum(count for kind, count in summary.items() if kind != "unannotated") == 0:
            stop(f"no pin of the {window} window took activity from the VCD")
        origin_of = {pin: (origin, master) for origin, pin, master in others}
        for pin in unannotated:
            origin_of[pin] = ("unannotated", cell_masters.get(pin.rsplit("/", 1)[0], ""))
        kinds = Counter((origin, pin_kind(pin, master)) for pin, (origin, master) in origin_of.items())
        origins = Counter(origin for origin, _ in kinds.elements())
        print(f"  {window}: pins whose activity is not from the VCD: {sum(origins.values())}"
              + (" (" + ", ".join(f"{origin} {count}" for origin, count in sorted(origins.items())) + ")" if origins else ""))
        for (origin, kind), count in kinds.most_common(LISTED):
            print(f"    {count:7d}  {origin:12s} {kind}")
        if len(kinds) > LISTED:
            print(f"    {sum(count for _, count in kinds.most_common()[LISTED:]):7d}  in {len(kinds) - LISTED} other kinds")
        if results[window][4]:
            print(f"  {window}: warnings " + ", ".join(f"{code} x{count}" for code, count in sorted(results[window][4].items())))
    print()

    print(f"idle over full load, standard cells: {ratio:.1f}% (limit {IDLE_LIMIT_PCT:.0f}%)")
    print(f"power_report took {time.time() - started:.0f} s")
    if ratio > IDLE_LIMIT_PCT:
        stop(f"idle power is {ratio:.1f}% of full load, over {IDLE_LIMIT_PCT:.0f}%")
    print("power_report: PASS")


if __name__ == "__main__":
    main()
