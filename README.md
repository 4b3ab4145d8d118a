# PPMRX

PPMRX is the receive block of an optical ground station with four telescope
apertures. It aligns and sums the apertures' 4-bit photon counts per slot,
frames the combined stream into 8-ary PPM codewords of 840 symbols, and
decodes each codeword with an iterative SCPPM decoder (accumulate-PPM inner
code, 4-state rate-1/2 outer code, sliding-window max* APP in both, two
parallel windows). Decoded bytes leave on a valid/ready port at up to
11.70 Mb/s. The block is one flat sky130hd design at 78.125 MHz with eight
SRAM macros.

![Run route11, routed](doc/images/ppmrx_routed.png)

Run route11, routed (`make layout-image`, signal wiring on met2 to met4):
channel buffer (four 2 kB SRAMs at R0 with 81.6 um channels) in the
north-west, extrinsic banks (four 1 kB SRAMs) along the south edge, front
end in the west slice, decoder in the rest. Die 2,929.28 by 1,961.12 um.

## Status

The block is **not signed off**. The last routed database judged by a
whole `signoff run` is run route11's: the RTL of commit 46c8ea4 (frozen),
the flow of commit 7cffd98 from a fresh build folder to GDS with three ECO
rounds (runs/route11.rst). Sign-off read SIGNOFF FAIL with 20 checks
passed. LVS, equivalence, gate-level simulation, crossings, clocks, port
budgets, constraints, placement and antennas pass. What failed, and the
work that followed:

* `grid` and `ir`: the ECO's routing sessions read DEF, which drops the
  cells' supply connections and the global connection rules, so 1,510,996
  supply pins were on no net (ECO cells and fill) and the IR check could not
  count them. `flow/supply.tcl` now ties them before fill (commit a51d3a8),
  and sign-off's grid check passes on route12; its IR check has not run.
* `slack`: one endpoint misses setup in mode `func` at ss by 0.095 ns, an
  SRAM read-data register beside its macro. The path rests on the SRAM's
  typical-only view, so this is an estimate. Hold is met everywhere
  (+0.051 ns at ff), and mode `shift` has +6.36 ns at ss.
* `electrical`: 28 pins over the 0.75 ns slew limit at ss: the
  `test_mode` net into the reset logic (1.94 ns, no port buffer, since the
  flow's SDC holds it constant) and a few decoder nets (0.76 to 0.94 ns).
  The ECO's `repair_design` had not seen them on its own estimates; each
  round now sizes up the drivers of every miss on its extraction and puts
  a buffer beside a port that drives a net (commits 49c5475 and later),
  and sign-off's electrical check passes on route12.
* `routing` and `drc`: 52 met3 shapes under the minimum area (m3.6), 14 of
  them on clock nets. The ECO's router ended at zero violations, so they
  come from a later step that we have not traced.
* `record`: cell area, wire length and setup slack moved beyond 2% of
  runs/signoff.csv, which is renewed from the next judged run.
* `mutants`: 25 of 30 (pending). None of the five all-modules survivors
  changes a port at W = 2 (runs/mutants.rst).

Each ECO round now also pads early clock leaves on its extraction so that
every sink lies within 0.4 ns of the latest (`flow/clock_balance.tcl`).
Run route12 ran that ECO (commit e188adb) on route11's routed database to
GDS (runs/route12.rst). Its second round read no slew or capacitance miss
on its extraction (route11: 28), the own clock check reads skew 0.428 ns
at ss and 0.198 ns at ff (route11: 0.578 and 0.257 ns) with insertion
3.270 ns, and the supply step left no pin open. Its third round's routing
is not extracted again by the stage. Sign-off's grid, antenna,
electrical, parasitics and placement checks pass on route12, and setup
misses at route11's SRAM read-data endpoint by 0.102 ns (an estimate); a
whole sign-off run of it has not been made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slot clock, setup | 12.8 ns at ss_100C_1v60 with OCV | `func`: -0.095 ns at ss (one SRAM read-data endpoint, estimate), +2.425 ns at tt, +3.514 ns at ff; `shift`: +6.364, +9.260 and +10.524 ns | route11 |
| Hold | ss and ff | +0.232 ns at ss, +0.114 ns at tt, +0.051 ns at ff, the same in both modes | route11 |
| Clock uncertainty | 0.4 ns setup, 50 ps hold | in the SDC; `sdc` passes | route11 |
| Port budgets | 5.1 ns in, 5.8 ns out, 18 ns register port | in the SDC; port skew 0.284 ns at ss against 0.5 ns | route11 |
| Skew, insertion delay | 0.6 ns, 3.5 ns | over every register and SRAM clock pin (`scripts/clock_report.py`): skew 0.578 ns and insertion 3.265 ns at ss, 0.257 and 1.251 ns at ff; sign-off's skew figure 0.555 ns | route11 |
| Clock trunks | met3 and met4 only | 459.2 um of trunk wire on met1 and met2, in short hops between the pad chains and gates at the root and one 115.7 um met2 run | route11 |
| Utilisation | 45% at the start | 45.7% at first placement (placer), 48.1% at the end | route11 |
| Static IR drop | 2% per rail | not counted: supply pins of ECO cells and fill on no net | route11 |
| Idle power | at most 15% of full load | 0.8% of the standard cells' 160.07 mW at tt (`make report`: the final netlist's own workload run on sign-off's extraction); 200.1 mW in all with the SRAMs at 5 mW each (an estimate); sign-off's `power` reads 195.0 mW | route11 |
| Reserved met4 tracks | zero block wiring | 0 shapes outside the SRAM outlines, 350 access shapes inside them | route11 |
| DRC, LVS, antenna | clean | 52 m3.6 minimum-area errors; LVS clean; antenna clean | route11 |
| Iteration | at most 1,400 cycles | 1,364 cycles | bench workload |
| Iterations per codeword | at least 6 at full slot rate | 6 | bench workload |
| Size | 292,000 cells planned (twice the 146,000 of the full function at W = 2), 1.5 times that at synthesis | 142,513 logic cells at sign-off, 146,094 synthesised | route11 |
| Outline | die area at most 5,750,000 um2 | 2,929.28 x 1,961.12 um, 5,744,670 um2 | route11 |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (pending) | RTL 46c8ea4 |
| Coverage | 90% lines and branches | 99.8%, 98.5% | route11 |

Figures on paths through the SRAMs rest on their typical-only timing
views and are estimates, as are power and IR drop. Figures at W = 1 and
W = 3, from `scripts/bench_windows.sh`, are 2,624 cycles for 3 iterations
and 1,884 cycles for 4 iterations per codeword. The bench passes on
route11's final netlist from three random starts and from all ones
(signoff `gatesim`, 24 items).

The own clock check read earlier databases without wire parasitics (the
timer annotated almost nothing of `extract_parasitics` on a hierarchical
database); it now reads the extraction back through SPEF and fails on any
clock driver without parasitics. Its earlier skew figures (route7 1.096 ns)
are not comparable (runs/route11.rst).

### Open

* Sign-off of the supply, electrical and clock fixes on one database
  (route12 onwards), and a release run from a clean checkout.
* Setup at the SRAM read-data register (-0.095 ns at ss, an estimate).
* The 52 met3 minimum-area errors.
* Clock trunk wire below met3 (459.2 um).
* Four ECO diodes inside the padding of flip-flops (`scripts/padding_count.py`).
* Mutants: 25 of 30 on the RTL of 46c8ea4 (pending).
* Hand-off views: `views/` still holds route7's; `make signoff` now
  builds them before the whole run, which holds them to the committed ones
  (`[[rebuilt]]`).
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
clone of commit ed7224d passed it with an empty HOME in 1,619 s on
15 cores, beside a detailed-routing run at 8 threads. Placement without
the placer's timing-driven mode took 5 minutes instead of 51 on an
earlier machine, but failed the floorplan rule's utilisation at first
placement (41.3% against 45 +- 2%), so CI keeps the mode.

`make signoff` builds everything from a clean checkout to GDS (with the
repair after detailed routing, which `ECO=0` leaves out), runs sign-off's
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
