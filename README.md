# PPMRX

PPMRX is the receive block of an optical ground station with four telescope
apertures. It aligns and sums the apertures' 4-bit photon counts per slot,
frames the combined stream into 8-ary PPM codewords of 840 symbols, and
decodes each codeword with an iterative SCPPM decoder (accumulate-PPM inner
code, 4-state rate-1/2 outer code, sliding-window max* APP in both, two
parallel windows). Decoded bytes leave on a valid/ready port at up to
11.70 Mb/s. The block is one flat sky130hd design at 78.125 MHz with eight
SRAM macros.

![Run route3 after the clock tree](doc/images/ppmrx_route3_tree.png)

Run route3 after the clock tree (`make place-report`'s picture script on
the tree database): channel buffer (four 2 kB SRAMs, all at R0, with
81.6 um channels blocked for placement) in the north-west, extrinsic banks
(four 1 kB SRAMs) along the south edge, front end in the west slice,
decoder in the rest. Die 2,978.50 by 1,993.76 um.

## Status

The block is **not signed off**. The RTL, bench, model and constraints are
complete. The RTL is unchanged since commit cf7b41a, but its freeze waits
for one change that run route3 asks for (see the RTL freeze section of the
PPMRX specification). The flow now stitches the scan chains, builds the
clock tree and routes, but no routed database has yet been judged by a full
`signoff run`, so the first full pass is not complete. Run route3 (the
current floorplan) reached global routing without overflow, but its
detailed routing stalled at about 340 violations at the channel-buffer
SRAM pins and was stopped. Runs route1 and route2 stopped in global
routing and changed the floorplan (see `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slot clock | 12.8 ns, setup at ss_100C_1v60 with OCV | -0.31 ns in `func` at ss (store read path into the outer recursion), +3.97 ns at ff; `shift` +5.36 ns at ss; estimates at global routing | route3 |
| Hold | ss and ff | -0.19 ns at ss (slot input port paths), -0.02 ns at ff (extrinsic SRAM address), both modes; estimates at global routing | route3 |
| Clock uncertainty | 0.4 ns setup, 50 ps hold | in the SDC; early sign-off passes | CI |
| Port budgets | 5.1 ns in, 5.8 ns out, 18 ns register port | in the SDC, counted from the tree's mean arrival after the tree | CI, route3 |
| Skew, insertion delay | 0.6 ns, 3.5 ns | 0.932 ns and 7.526 ns at ss, 0.424 ns and 2.948 ns at ff, estimates from placement RC before routing | route3 |
| Starting utilisation | 45% | 45.2% | route3 |
| Static IR drop | 2% per rail | not measured | |
| Idle power | at most 15% of full load | 2.2% (estimate from RTL activity) | `scripts/idle_power.py` on place4 |
| Reserved met4 tracks | zero block wiring | obstructions in place; not measured on routed wires | |
| Clock trunks | met3 and met4 only | the router is limited to met3 and met4 for clock nets; not measured on routed wires | |
| Iteration | at most 1,400 cycles | 1,364 cycles | bench workload |
| Iterations per codeword | at least 6 at full slot rate | 6 | bench workload |
| Size | 76,000 cells planned, 114,000 at synthesis | 142,270 synthesised cells, buffers and ties aside (145,870 in all) | route3 (`signoff --only size`) |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | function |
| Coverage | 90% lines and branches | 99.6%, 98.3% | function |

The size bar is missed and listed in `signoff/pending` with its cause (see
the size section of the PPMRX specification and the record of run
place4). Figures at W = 1 and W = 3, from `scripts/bench_windows.sh`, are
2,624 cycles for 3 iterations and 1,884 cycles for 4 iterations per
codeword. The bench also passes on the synthesised netlist and on the
global-routing netlist of route3, from three random starts and from all
ones (signoff `gatesim`, 24 items).

### Open

* A full `signoff run` on a routed database with GDS, in both modes, has
  not been made. Until it has, no figure of DRC, LVS, antenna, IR drop,
  power or extracted timing exists.
* Clock tree: insertion delay is about twice the 3.5 ns limit at ss, and
  skew is 0.93 ns against 0.6 ns, both from placement parasitics (route3).
  The ff corner meets both. The gates sit at the north edge as planned, so
  the decoder subtree runs the full height of the die below them.
* Size: 142,270 synthesised cells against the bar of 114,000 (pending).
* On the global-routing database, `rtl` finds 96 registers of the RTL with
  no partner in the netlist (channel-buffer `addr1[8:7]`, interleaver
  address bits 11 to 1), which synthesis removed or merged; they are not
  yet explained or listed. `equiv`, `gatesim`, `structure`, `crossings`,
  `placement` and `macros` pass there (run route3).
* Timing at global routing misses by 0.31 ns (setup, `func`, ss) on the
  store read path into the outer recursion, which asks for registering the
  store's read data, and by 0.19 ns (hold, ss) on the slot input port
  paths, which an ECO on the routed database can mend (run route3).
* Detailed routing of route3 did not converge and was stopped after
  iteration 28 at 345 violations, nearly all at the met4 pins
  of the channel-buffer SRAMs beside the reserved-track obstructions.
  About a third of those pins lie within a spacing of a reserved track
  whatever the SRAMs' x offset, so they must be reached from met3 alone
  (route3 record).
* The flow's own SDC mode times `scan_en` at the functional period, where
  the decoder gate's scan enable misses by about 1.3 ns. Sign-off holds
  `scan_en` low in `func` and times it at 40 ns in `shift`.
* Antenna repair after detailed routing is off (each round reroutes the
  design); 31 nets still broke the rule with the 30% margin after global
  routing (route3).
* Idle power is an estimate from RTL activity until the netlist workload
  run exists.
* Tracker start-up reads windows still filling in its first interval, and a
  slot arriving during the 35 flush steps ends the flush in the RTL while
  the model flushes atomically; no case tests that.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, the sky130A kit in `$PDK_ROOT` with its SRAM macros, and Python 3
with numpy, pytest and KLayout's module (`klayout.db`, which reads the SRAMs'
GDS for the run-time LEF copies).

## Use

The test command, which CI runs, is

    make test

It runs the model tests and the bank-conflict proof, the bench with
coverage and mutants under `signoff`, the flow through global placement
(scan stitching included) with its checks, and `signoff run --early` on the
placed database. A clean clone of commit 0b369d9 passed it in 40 minutes
on 8 cores, most of it in global placement.

`make signoff` builds everything from a clean checkout to GDS, runs
`signoff run signoff/ppmrx.toml` in full, and then the project's own
checks (`scripts/own_checks.sh`): the bank-conflict proof, the four-state
run, the bench at W = 1 and W = 3, the scan-shift simulation of the final
netlist, utilisation, clock skew, insertion delay and wire by layer,
reserved-track occupancy, padded-instance count and idle power. An own
check fails when it cannot run. A miss whose key stands in
`signoff/pending` is reported as open, and any other miss fails the target.

Other targets: `make cases` regenerates the bench's cases from the model,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route` and
`make final` run the flow stages (each reruns when its inputs' content
changes), `make place-report` writes the placed timing report and picture,
and `make windows` runs the bench at W = 1 and W = 3.

The own check `scripts/scan_shift.sh NETLIST` traces the eight chains of a
gate-level netlist and shifts a pattern through them in Icarus
(`--break` plants a broken chain, which it must fail).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ppmrx` |
| `tb/` | the self-checking bench and the four-state bench |
| `model/` | the bit-exact reference model, case generator and bank-conflict proof |
| `tests/cases/` | the bench's stimulus and expected frames, generated by `model/gen_cases.py` |
| `tests/faults/` | bad inputs that each own script must reject |
| `constraints/` | the SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan generator and hooks |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
