# PPMRX

PPMRX is the receive block of an optical ground station with four telescope
apertures. It aligns and sums the apertures' 4-bit photon counts per slot,
frames the combined stream into 8-ary PPM codewords of 840 symbols, and
decodes each codeword with an iterative SCPPM decoder (accumulate-PPM inner
code, 4-state rate-1/2 outer code, sliding-window max* APP in both, two
parallel windows). Decoded bytes leave on a valid/ready port at up to
11.70 Mb/s. The block is one flat sky130hd design at 78.125 MHz with eight
SRAM macros.

![Run route13, routed](doc/images/ppmrx_routed.png)

Run route13, routed (`make layout-image`, signal wiring on met2 to met4):
channel buffer (four 2 kB SRAMs at R0 with 81.6 um channels) in the
north-west, extrinsic banks (four 1 kB SRAMs) along the south edge, front
end in the west slice, decoder in the rest. Die 2,929.28 by 1,961.12 um.

## Status

The block is **not signed off**. Run route13 is a clean build of commit
a882a1a (RTL of commit 46c8ea4, frozen) from an empty build folder to GDS
with three ECO rounds, judged by a whole `signoff run` (runs/route13.rst).
Its verdict was SIGNOFF FAIL with 23 checks passed, but what failed was
only four pending rows (routing, ir, drc, slack) under which nothing
failed any more, and which have since left. What stays open:

* `mutants`: 25 of 30 in the all-modules draw against 26 (pending). None of
  the five survivors changes a port at W = 2; two of them, put into the RTL
  by hand, are caught at W = 3 by `scripts/bench_windows.sh`, which the
  draw cannot run (runs/mutants.rst).
* Clock trunk wire below met3: 469.2 um on met1 and met2, in short hops at
  the root gates' and pad chains' pins (own `clock_report`, pending). Skew
  and insertion delay are within their limits.
* The hand-off abstract's check (`make handoff-check`) fails on 8 met5
  supply pieces off the chip grid, at the top and bottom edges over the
  SRAMs.
* `rebuilt` was open in that run, since `views/` still held route7's
  views; the views that route13 built are now committed.

Release 1.0 was attempted on route13: `signoff run signoff/ppmrx.toml
--release` at commit 0ad42e6 (a882a1a with route13's views committed), on
route13's build, read SIGNOFF FAIL with 23 checks passed. `rebuilt` passed
on every view, so the committed abstract and models equal the ones rebuilt
from the final database. The release bars fail `mutants` (25 of 30, open
otherwise). The other failures were of that commit's bookkeeping, since
fixed: pending rows for routing, ir, drc, slack and rebuilt under which
nothing failed, and `record` against the run table from before route13
(cell area, wire length and excepted endpoints). So release 1.0 is **not**
signed off; the hand-off views in `views/` are route13's, the best routed
database, and are delivered as not signed off.

What changed since run route11 (runs/route12.rst, runs/eco15.rst):

* Supply pins of ECO cells and fill are tied again before fill
  (`flow/supply.tcl`): grid and IR pass (route11: 1,510,996 pins open).
* Each ECO round sizes up the drivers of every slew or capacitance miss on
  its own extraction and buffers `test_mode` at its port: electrical
  passes in both modes at every corner (route11: 28 pins at ss).
* Each round pads early clock leaves to within 0.4 ns of the latest sink
  (`flow/clock_balance.tcl`): skew at ss 0.409 ns (route11: 0.578 ns).
* A register that still misses setup on a path from an SRAM gets clock
  pads in front of its own clock pin (useful skew): the SRAM read-data
  register u_channel_buffer/u_bank1/p1_rdata[29] went from -0.095 ns to
  +0.083 ns at ss (an estimate, typical-only SRAM view).
* New diodes are padded before legalisation: no cell stands inside a
  flip-flop's padding (route11: 4 diodes).
* After each round's routing, the router's checker runs on the whole
  block, and nets with Min Area shapes are routed again: DRC and routing
  are clean (route11: 52 met3 minimum-area errors, which the router's own
  count had missed).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slot clock, setup | 12.8 ns at ss_100C_1v60 with OCV | `func`: +0.083 ns at ss (SRAM read-data endpoint, estimate), +2.486 ns at tt, +3.537 ns at ff; `shift`: +6.468, +9.317 and +10.554 ns; TNS 0 everywhere | route13 |
| Hold | ss and ff | +0.304 ns at ss, +0.117 ns at tt, +0.051 ns at ff, the same in both modes; TNS 0 | route13 |
| Clock uncertainty | 0.4 ns setup, 50 ps hold | in the SDC; `sdc` passes | route13 |
| Port budgets | 5.1 ns in, 5.8 ns out, 18 ns register port | in the SDC; port skew 0.113 ns on `slot_clk` in `func` at ss against 0.5 ns | route13 |
| Skew, insertion delay | 0.6 ns, 3.5 ns | over every register and SRAM clock pin (`scripts/clock_report.py`): skew 0.409 ns and insertion 3.273 ns at ss, 0.202 and 1.255 ns at ff; sign-off's skew figure 0.393 ns | route13 |
| Clock trunks | met3 and met4 only | 469.2 um of trunk wire on met1 and met2 (open) | route13 |
| Utilisation | 45% at the start | 45.7% at first placement (placer), 48.1% at the end | route13 |
| Static IR drop | 2% per rail | 0.53% (9.53 mV) on VDD, 0.52% on VSS, fed at the 72 strap ends per rail, SRAMs at 5 mW each (estimate) | route13 |
| Idle power | at most 15% of full load | 0.8% of the standard cells' 160.68 mW at tt (`make report`: the final netlist's own workload run on sign-off's extraction); 200.7 mW in all with the SRAMs at 5 mW each (an estimate); sign-off's `power` reads 195.5 mW | route13 |
| Reserved met4 tracks | zero block wiring | 0 shapes outside the SRAM outlines, 350 access shapes inside them | route13 |
| DRC, LVS, antenna | clean | DRC clean (0), LVS clean, antenna clean | route13 |
| Iteration | at most 1,400 cycles | 1,364 cycles | bench workload |
| Iterations per codeword | at least 6 at full slot rate | 6 | bench workload |
| Size | 292,000 cells planned (twice the 146,000 of the full function at W = 2), 1.5 times that at synthesis | 142,513 logic cells at sign-off, 146,094 synthesised | route13 |
| Outline | die area at most 5,750,000 um2 | 2,929.28 x 1,961.12 um, 5,744,670 um2 | route13 |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (pending) | RTL 46c8ea4 |
| Coverage | 90% lines and branches | 99.8%, 98.5% | route13 |

Figures on paths through the SRAMs rest on their typical-only timing
views and are estimates, as are power and IR drop. Figures at W = 1 and
W = 3, from `scripts/bench_windows.sh`, are 2,624 cycles for 3 iterations
and 1,884 cycles for 4 iterations per codeword. The bench passes on
route13's final netlist from three random starts and from all ones
(signoff `gatesim`, 24 items), and all eight scan chains of its final
netlist shift (`scripts/scan_shift.sh`).

Synthesis and placement of route13 repeat route11's byte for byte (same
netlist and placed database), and the clock tree and global routing logs
differ only in folder names and run times; detailed routing is the first
stage whose result differs (runs/route13.rst).

### Open

* Mutants: 25 of 30 on the RTL of 46c8ea4 (pending).
* Clock trunk wire below met3 (469.2 um, pending as `clock_report`).
* 8 met5 supply pieces off the chip grid in the abstract check.
* The read-data registers of the channel buffer are placed up to 1.7 mm
  from their SRAM (20 wire buffers on the worst path of route12); the ECO's
  clock pad covers the miss, but the placement is not fixed.
* The own idle-power check (`scripts/own_checks.sh`) still uses RTL
  activity; `make report` uses the netlist's own workload run.
* A second link timeout while slots still stand in for framed flush steps
  is not covered by any case.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD, OpenSTA (`sta`) and Yosys (read_slang), Verilator, Icarus
Verilog, the sky130A kit in `$PDK_ROOT` with its SRAM macros, and Python 3
with numpy, pytest and KLayout's module (`klayout.db`, which reads the SRAMs'
GDS for the run-time LEF copies).

## Use

The test command, which CI runs, is

    make test

It runs the model tests and the bank-conflict proof, the bench with
coverage and mutants under `signoff`, the flow through global placement
(scan stitching included) in a build folder of its own (`build/ci`) with
its checks, and `signoff run --early` on the placed database. A clean
clone of commit a882a1a passed it with an empty HOME in 1,931 s on
15 cores, at nice 5 beside a routing run at 8 threads (runs/runs.csv). Placement without
the placer's timing-driven mode took 5 minutes instead of 51 on an
earlier machine, but failed the floorplan rule's utilisation at first
placement (41.3% against 45 +- 2%), so CI keeps the mode.

`make signoff` builds everything from a clean checkout to GDS (with the
repair after detailed routing, which `ECO=0` leaves out: per round,
extraction, antenna diodes, clock pads, driver sizing, timing repair with
clock pads before late SRAM read-data registers, rerouting, and a check
of the router's Min Area shapes), runs sign-off's
extraction alone (`--only parasitics`, in `build/signoff/extract`), builds
the hand-off views from it, runs `signoff run signoff/ppmrx.toml` in full
(`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), which holds the
committed views to the ones just built, and then the project's own
checks (`scripts/own_checks.sh`): the bank-conflict proof, the four-state
run, the bench at W = 1 and W = 3, the scan-shift simulation of the final
netlist, utilisation, clock skew, insertion delay and wire by layer,
reserved-track occupancy, padded-instance count and idle power. An own
check fails when it cannot run. A miss whose key stands in
`signoff/pending` is reported as open, and any other miss fails the target.

`make handoff` (part of `make signoff`) writes the hand-off views to
`build/handoff/`: GDS, LEF abstract, netlist, the SDC of each mode and
corner, and for each corner the SPEF of sign-off's extraction and a
Liberty timing model written in a session of its own. `make handoff-views`
copies the abstract and the models into `views/`, where they are
committed, and `make handoff-check` holds the abstract to the final
database and the reserved tracks (`scripts/check_abstract.py`). `make
report` writes the routed-database report and the idle-to-full power
report from the final database and sign-off's netlist and extraction. `make layout-image` draws the README's
picture from the final database. A flow variant is judged with
`signoff run signoff/ppmrx.toml -D variant=NAME` and
`FLOW_VARIANT=NAME scripts/own_checks.sh`.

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
