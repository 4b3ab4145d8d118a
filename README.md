# PPMRX

PPMRX is the receive block of an optical ground station with four telescope
apertures. It aligns and sums the apertures' 4-bit photon counts per slot,
frames the combined stream into 8-ary PPM codewords of 840 symbols, and
decodes each codeword with an iterative SCPPM decoder (accumulate-PPM inner
code, 4-state rate-1/2 outer code, sliding-window max* APP in both, two
parallel windows). Decoded bytes leave on a valid/ready port at up to
11.70 Mb/s. The block is one flat sky130hd design at 78.125 MHz with eight
SRAM macros.

![Run route20, routed](doc/images/ppmrx_routed.png)

Run route20, routed (`make layout-image`, signal wiring on met2 to met4):
channel buffer (four 2 kB SRAMs at R0 with 81.6 um channels) in the
north-west, extrinsic banks (four 1 kB SRAMs) along the south edge, front
end in the west slice, decoder in the rest. Die 2,929.28 by 1,961.12 um.

## Status

The block is **not signed off**, and no release has been made.

The RTL of commit b4bfb86 mends four faults that the bench shows
(doc/design_review.rst, rows 22 to 24 and 27):

* a pending codeword was started in the cycle in which the framer
  completed the other pair, so a frame that matched no codeword was sent
  and no drop counted (cases `drop_pending` and `drop_flush`);
* the tracker stepped on the few photons of a fade (case `fade`). A
  candidate's squared margin must now reach 9 (T + P);
* aperture 0's group step moved an aligned aperture two slots off, and a
  refused winner kept every other candidate from stepping (cases
  `track_mixed` and `track_refused`). Aperture 0 now moves only the
  apertures that lean the other way, and a refused candidate is set aside;
* a refusal decided in the cycles after an interval's last step was lost
  when a link-down flush or an OFFSETS write followed within them (cases
  `track_short_flush` and `track_short_low`). The ended interval is now
  decided, and its move is dropped (cases `track_step_flush` and
  `track_step_write`).

Each new case fails on the RTL before its mend and passes after it. On
commit 6a61ac2 the bench passes 16 of 16, coverage reads 99.8% of lines
and 98.5% of branches, the model tests pass (41), and the mutant draw
reads 25 of 30 and 18 of 20 (runs/mutants.rst). Commit 2ad8560 adds
`reg_clk`'s trunk to the trunk pre-route and both functional clocks to
`scripts/clock_report.py` and the routed report.

The current RTL has no signed-off build. Run route25 (runs/route25.rst),
the build of its RTL, reached 0 violations in detailed routing (1 h 3 min
at 13 threads). On the router's database `scripts/clock_report.py` reads
`slot_clk` skew 0.494 ns and insertion 3.358 ns at ss (0.206 and 1.261 ns
at ff), `reg_clk` 0.032 and 1.190 ns, and 0.0 um off met3 and met4 on
both trunks. Its ECO did not close setup. The clock-gating check of the
decoder's gate (`u_gate_decoder/u_cell/GATE`) read -0.553 ns before the
first round and -0.961 ns before the third: its enable carries the
decoder's SRAM read enables from `u_decoder/u_control/decode_pair` across
the channel access logic in the same cycle, and each round's repair is
undone by the routing of the nets it changes. The rounds also stopped on
three faults of the flow, now mended (e52572f, 8b2ac9f, a9d90aa), and
two pre-routed SRAM clock landings short to their macro's met4
obstruction, which f0819a6 routes again. Route25 reached GDS after the
third round. On its final database `scripts/clock_report.py` passes
(`slot_clk` 0.495 ns and 3.358 ns at ss, `reg_clk` 0.032 and 1.190 ns,
both trunks 0.0 um off met3 and met4). A whole sign-off run on it had
not ended when this status was written; by then it read PASS for
design, structure, bench, equiv, coverage, crossings, `gatesim` (the
bench on route25's final netlist, 24 of 24), antenna, placement and
grid, OPEN for size and mutants, and ERROR for rebuilt, as route25's
views were not built. The views in `views/` are still route20b's.

Run route24 (runs/route24.rst) tried the new clock rules on the RTL of
c34ad37, a partial mend of the refusal, and is not a candidate for
sign-off. The pre-route now joins each gate of a drawn clock net at met4,
so that no met3 wire reaches a gate without the driver, and the ECO pads
a leaf behind it where its input net is drawn. After detailed routing
`slot_clk` reads a skew of 0.490 ns and an insertion delay of 3.289 ns at
ss (route23: 0.552 and 3.471 ns), and `reg_clk` 0.030 and 1.171 ns; both
trunks have 0.0 um off met3 and met4, and none of the 49 antenna nets is a
clock net (route23: 36 of 88). The first ECO round put in no clock pad,
since the spread was under its 0.5 ns band, and kept all 228 fixed nets.
Route24's ECO ended with a session's stop, so the clock after that round
was not measured.

The figures in the table below are those of runs route20 and route20b, on
the RTL of commit 46c8ea4, before the mends of 697fbdf, d891368 and
b4bfb86. The views in `views/` are route20b's and are delivered as not
signed off.

Run route20 (runs/route20.rst) is a clean build of commit a2a8d78 (RTL of
commit 46c8ea4) by `make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`,
from an empty build folder to GDS in 3 h 55 min. Its sign-off steps then
ran side by side. Its whole `signoff run` read:

    SIGNOFF FAIL ppmrx (not signed off): 27 passed; failed: rebuilt;
    open: mutants; not applicable: lock, frozen, levels, faults, record

* `rebuilt` ran before `make handoff` had written the views, beside it.
  With route20's views copied into `views/`, `signoff run --only rebuilt`
  passed all four (`views/` now holds route20b's, below). The views of an earlier build do not pass: detailed
  routing differs from run to run, and eco19's models differ from
  route20's in 157 to 248 entries by more than 1%.
* `mutants`: 25 of 30 in the all-modules draw against 26 (pending). None of
  the five survivors changes a port at W = 2; two of them, put into the RTL
  by hand, are caught at W = 3 by `scripts/bench_windows.sh`, and the
  sign-off bench may not set a parameter (runs/mutants.rst).
* Every other check passes, `electrical`, `drc`, `routing`, `antenna`,
  `lvs`, `slack` and `clocks` among them.

On route20 the own check `clock_report` read 38.2 um of trunk wire on
met1 and met2, all on one net, `clock_net_92` (eco19: 294.2 um). The
other 35 pre-routed trunk nets kept their met3 and met4 wire through the
ECO; `clock_net_92` lost its wire when the ECO's copy of a clock driver
joined it. Commit 29ed3f6 adds a step after the ECO that draws such a net
again as fixed met3 and met4 wire. Run route20b (runs/route20b.rst)
restarts route20 from that step: `clock_report` passes with 0.0 um off
met3 and met4, skew 0.403 ns and insertion 3.424 ns at ss, and every own
check passes. Its whole sign-off run read SIGNOFF FAIL with 28 passed
(failed: rebuilt, for the same race as route20's; open: mutants), and
`--only rebuilt` passes on its views, which are the ones in `views/`. No
sign-off figure moved by more than 7 ps from route20's. Route20b is not a
clean build; the next
clean-checkout `make signoff` runs the step in place.

`signoff run --release` on the same build, with route20's views in
`views/`, read SIGNOFF FAIL: 29 passed; failed: mutants (a release allows
no pending row). No release 1.0 is made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slot clock, setup | 12.8 ns at ss_100C_1v60 with OCV | `func`: +0.142 ns at ss (estimate, through the SRAMs' typical-only views), +2.568 ns at tt, +3.604 ns at ff; `shift`: +6.121, +9.132 and +10.417 ns; TNS 0 everywhere | route20 |
| Hold | ss and ff | +0.321 ns at ss, +0.127 ns at tt, +0.056 ns at ff, the same in both modes; TNS 0 | route20 |
| Clock uncertainty | 0.4 ns setup, 50 ps hold | in the SDC; `sdc` passes | route20 |
| Port budgets | 5.1 ns in, 5.8 ns out, 18 ns register port | in the SDC; port skew 0.249 ns (sign-off's worst); `clocks` passes | route20 |
| Skew, insertion delay | 0.6 ns, 3.5 ns | `slot_clk` over every register and SRAM clock pin (`scripts/clock_report.py`): skew 0.397 ns and insertion 3.418 ns at ss, 0.232 and 1.329 ns at ff; sign-off's skew 0.382 ns and latency 3.012 ns; `clocks` passes. `reg_clk` was not measured by the own check then | route20 |
| Clock trunks | met3 and met4 only | `slot_clk`: 0.0 um off met3 and met4 (skew 0.403 ns, insertion 3.424 ns at ss) after the trunk step of 29ed3f6, 38.2 um on one net before it. `reg_clk`: missed, its trunk was neither drawn nor checked then (951.2 um of its 2,205.6 um of clock wire on met1, 539.7 um on met2) | route20b; route20 |
| Slew, capacitance | the kit's and the SDC's limits | every pin passes at every corner in both modes (`electrical`, 19 of 19 items) | route20 |
| Utilisation | 45% at the start | 46.7% at first placement (placer), 49.4% at the end | route20 |
| Static IR drop | 2% per rail | 0.55% (9.90 mV), fed at the 72 strap ends per rail, SRAMs at 5 mW each (estimate) | route20 |
| Idle power | at most 15% of full load | 0.9% of the standard cells' 162.55 mW at tt (`make report`: the final netlist's own workload run on sign-off's extraction); 202.6 mW in all with the SRAMs at 5 mW each (an estimate); sign-off's `power` reads 197.0 mW | route20 |
| Reserved met4 tracks | zero block wiring | 0 shapes outside the SRAM outlines, 355 access shapes inside them | route20 |
| DRC, LVS, antenna | clean | DRC clean (0), LVS clean, antenna clean, routing 0 markers | route20 |
| Iteration | at most 1,400 cycles | 1,364 cycles | bench workload |
| Iterations per codeword | at least 6 at full slot rate | 6 | bench workload |
| Size | 38,000 standard cells plus eight SRAM macros as placed (requirements) | missed: 148,204 cells synthesised on the current RTL; 144,790 logic cells on the RTL of d891368 (148,378 in all), against sign-off's 57,000 at synthesis (pending); route20 had 142,513 logic cells at sign-off | route25 and route22 synthesis; route20 |
| Outline | die area at most 5,750,000 um2 | 2,929.28 x 1,961.12 um, 5,744,670 um2 | route20 |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (pending, `tool:` row) | commit 6a61ac2 |
| Coverage | 90% lines and branches | 99.8%, 98.5% | commit 6a61ac2 |

Figures on paths through the SRAMs rest on their typical-only timing
views and are estimates, as are power and IR drop. Figures at W = 1 and
W = 3, from `scripts/bench_windows.sh`, are 2,624 cycles for 3 iterations
and 1,884 cycles for 4 iterations per codeword. The bench passes on
route20's final netlist from three random starts and from all ones
(signoff `gatesim`, 24 items), and all eight scan chains of its final
netlist shift (`scripts/scan_shift.sh`).

Synthesis repeats exactly, and global routing too: route20 at 12 threads
gives the same global routing as route17 and route18 at 8, to the micron
(7,778,025 um), and its global placement converges at the same iteration
(842). Detailed routing is the first stage whose result differs from run
to run (runs/route13.rst); route20's sign-off slacks lie within 0.07 ns of
eco19's (setup in mode `shift` moved most, 0.065 ns at ss).

### Open

* Mutants: 25 of 30 in the all-modules draw against 26, on the RTL of
  b4bfb86 as on d891368, 697fbdf and 46c8ea4 (the same survivors). The pending row
  is a `tool:` row: sign-off's own proof script, run without the prover's
  fixed 20 s CPU limit, which patience does not scale, proves survivor 26
  equivalent in 72.0 s, so sign-off would set it aside and draw another
  mutant, whose verdict is unknown (runs/mutants.rst). The own check
  standing in is the bench at W = 1 and 3 (`scripts/bench_windows.sh`),
  at which survivors 25 and 26, put into the RTL by hand, fail. No bench
  run at W = 2 changes a port under the five survivors. The control draw
  reads 18 of 20 on commit 6a61ac2, whose case `track_late_flush`
  catches survivor 97 (the tracker's busy term inverted); 107 and 109
  survive.
* Size: 148,204 cells synthesised on the current RTL (route25), and
  144,790 logic cells as sign-off counts them on the RTL of d891368,
  against sign-off's bar of 57,000, 1.5 times the 38,000 of the requirements. The
  cause and the trials are in the specification's size section, and the
  miss stands in `signoff/pending`.
* No signed-off build of the current RTL yet (runs/route25.rst). The
  router's stop in the first ECO round's routing step
  (`GuideProcessor::genGuides`), which ended runs eco19 and route21,
  came in route25 from a barred probe cell that the ECO's repair had
  chosen, since the ECO session did not set the platform's
  `DONT_USE_CELLS`; commit e52572f sets it. The nets of eco19's and
  route21's stops were not traced.
* Setup at the decoder's clock-gating check (route25: -0.961 ns at ss
  before the third ECO round). The enable path from
  `u_decoder/u_control/decode_pair` to `u_gate_decoder/u_cell/GATE` has
  about 9 ns between the register's clock (3.17 ns) and the gate's (0.30
  ns at the root), and crosses the die twice (about 3.7 mm, by way of
  the channel access logic beside the west SRAMs). Before the tree is
  built the placer times it with the whole period. The ECO cannot hold a
  repair of it; the placement has to see the clock's loss, or the
  enable's timing has to change.
* The pre-route's met4 landings at SRAM clock pins on the macro's top or
  bottom edge cross the macro's met4 obstruction between pin and edge
  (route25: `clock_net_40` and `clock_net_42`, 2 shorts in the router's
  check). The ECO now routes such nets again; the pre-route still draws
  them.
* A clock net into SRAM clock pins alone is drawn by the pre-route only
  where the drawing passes the antenna check at the pin, whose gate area
  is 0.06 um2. On route22's database the longest of them (754 um from
  its leaf, the latest sink of route23) failed it and was left to the
  router, as each SRAM's leaf stands beside the nearest register leaf.
* A branch net whose pins change in the ECO still loses its fixed wire,
  and the redraw after the ECO cannot land on pins hemmed in by routed
  wiring (25 of 193 on route22's router database). In route24's first
  round no clock pad or diode joined a drawn net.
* In route24's first ECO round the router stuck at 603 violations from
  its fifth pass to its twentieth. Its log shows why: the retry after a
  stopped attempt (DRT-1231) began from that attempt's 603 violations,
  kept in the router's own copy of the design. Since commit aaa7339 the
  retry reads the database again (`pin_access`) first.
* In route25's tree step the take-back of an overshooting balance round
  (99a2065) removed every pad of that round from two of the six subtrees
  under the clock gates and settled them, so the branch balance padded
  their branches one by one (469 pads, 2.995 to 3.256 ns at placement).
  A take-back of one pad at a time is not in the flow.
* Tracker: with the evidence bound, strong aligned signal at `INTERVAL` 4
  still makes 0 to 6 steps over two codewords (each away and back), and a
  dim aperture at a tenth of the others' signal can still step on noise
  (model tests; one seed of 40 ended one slot off). No bench case has a
  refused candidate and another one stepping in the same interval; the
  model tests cover it.
* No clean-checkout `make signoff` has yet run the trunk redraw after the
  ECO in place (route20b restarts route20 there).
* The committed views can pass `rebuilt` in a clean build only if detailed
  routing repeats; it does not, so the views follow the build that made
  them.
* The read-data registers of the channel buffer are placed up to 1.7 mm
  from their SRAM (20 wire buffers on the worst path of route12). Setup
  passes at ss, but the placement is not fixed.
* The own idle-power check (`scripts/own_checks.sh`) still uses RTL
  activity (1.1% on route20); `make report` uses the netlist's own
  workload run (0.9%).
* CI takes 25 to 52 minutes (1,526 s on the landing of a8e9e05, 3,104 s
  on the landing of 5b68a73), over the 20-minute aim.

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

It runs the model tests and the bank-conflict proof first, and then two
jobs side by side, which share no file: the bench with coverage and mutants
under `signoff`, and the flow through global placement (scan stitching
included) in a build folder of its own (`build/ci`) with its checks and
`signoff run --early` on the placed database. A clean clone of commit
fe944d9 passed it with an empty HOME in 1,349 s on 15 cores, at nice 5
with only short checks beside it (runs/runs.csv). That misses the
20-minute aim. Global placement takes most of it (1,037 s of that run),
and placement without the placer's timing-driven mode, 5 minutes instead
of 51 on an earlier machine, failed the floorplan rule's utilisation at
first placement (41.3% against 45 +- 2%), so CI keeps the mode.

`make signoff` builds everything from a clean checkout to GDS (with the
repair after detailed routing, which `ECO=0` leaves out: per round,
extraction, antenna diodes, clock pads, driver sizing, timing repair with
clock pads before late SRAM read-data registers, rerouting, and a check
of the router's Min Area shapes, then a fresh fixed met3 and met4 drawing
of any clock trunk or branch net that lost its fixed wire in the ECO), runs sign-off's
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
