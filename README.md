# PPMRX

PPMRX is the receive block of an optical ground station with four telescope
apertures. It aligns and sums the apertures' 4-bit photon counts per slot,
frames the combined stream into 8-ary PPM codewords of 840 symbols, and
decodes each codeword with an iterative SCPPM decoder (accumulate-PPM inner
code, 4-state rate-1/2 outer code, sliding-window max* APP in both, two
parallel windows). Decoded bytes leave on a valid/ready port at up to
11.70 Mb/s. The block is one flat sky130hd design at 78.125 MHz with eight
SRAM macros.

![Run route27, routed](doc/images/ppmrx_routed.png)

Run route27, routed (`make layout-image`, signal wiring on met2 to met4):
channel buffer (four 2 kB SRAMs at R0 with 81.6 um channels) in the
north-west, extrinsic banks (four 1 kB SRAMs) along the south edge, front
end in the west slice, decoder in the rest. Die 2,929.28 by 1,961.12 um.

## Status

The block is **not signed off**, and no release has been made.

The RTL of commit f03f4e1 carries the tracker mend of the design review's
row 29. With offsets preset one slot off in both directions, a lean taken
on its bare sign moved an aperture two slots off, by aperture 0's group
step or by the aperture's own step, and the aperture was lost (cases
`track_split`, `track_split_own` and `track_split_high`). A lean now counts
only when |L - E| exceeds (L + E) / 4 and its square reaches 9 (L + E),
aperture 0 moves only apertures with such a lean, and an aperture of 1 to
3 steps only with one. Of 9,000 random cases with strong signal
(`model/track_sweep.py`), 3 still move an aperture two or more slots off,
each after a single product of several photons, where the rule before
moved 59. The lean logic took the front slice to 166.06 um within the
same die.

The layout of that RTL is run route28 (runs/route28.rst), started from
an empty build folder by `make final`. Detailed routing ended at 0
violations, and the ECO ran its three rounds: setup at ss by the ECO's
own extraction went from -0.037 ns before the first round to +0.061 ns
before the second and +0.080 ns before the third, and the rounds ended
with no antenna net left. Route28 has no sign-off run or views yet: the
antenna stage after the rounds, GDS, sign-off's extraction, the hand-off
views and the whole sign-off run come next, in the same build.

The views in `views/`, the picture above and the figures in the table
below are those of run route27, the layout of the RTL of commit b5daaee,
and they carry the tracker fault of row 29. Route27's whole sign-off run
(`signoff run signoff/ppmrx.toml -j 14 --record`) read "SIGNOFF FAIL ppmrx
(not signed off): 26 passed; failed: antenna; open: mutants, size,
slack". Its misses stand in `signoff/pending`: setup at ss in `func`
(-0.044 ns at one channel-buffer read-data register, an estimate), one
antenna net (413.55 against 400 on met1), size and mutants.

The RTL of commit b5daaee already carried the mends of the faults in rows
22 to 24, 27 and 28, which the current RTL keeps:

* a pending codeword was started in the cycle in which the framer
  completed the other pair, so a frame that matched no codeword was sent
  and no drop counted (cases `drop_pending` and `drop_flush`);
* the tracker stepped on the few photons of a fade (case `fade`). A
  candidate's squared margin must reach 9 (T + P);
* aperture 0's group step moved an aligned aperture two slots off, and a
  refused winner kept every other candidate from stepping (cases
  `track_mixed` and `track_refused`). Aperture 0 moves only the
  apertures that lean the other way, and a refused candidate is set aside;
* a refusal decided in the cycles after an interval's last step was lost
  when a link-down flush or an OFFSETS write followed within them (cases
  `track_short_flush`, `track_short_low`, `track_step_flush` and
  `track_step_write`);
* the decoder gate's enable took the crossbar's macro enables, whose logic
  sits beside the west channel-buffer macros, and missed setup at the
  gate's check once the tree was built (run route25: -0.961 ns at ss). It
  now takes the OR of the decoder's granted requests, the same function.
  Global placement also holds the five root gates at the clock pin and
  times their enables with a 3.1 ns budget for the tree
  (`flow/pre_global_place.tcl`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slot clock, setup | 12.8 ns at ss_100C_1v60 with OCV | **missed** in `func` at ss: -0.044 ns at one endpoint, `u_channel_buffer/u_bank1/u_macro` to `p1_rdata[29]` (an estimate, through the SRAMs' typical-only views; pending); +2.425 ns at tt, +3.476 ns at ff; `shift`: +6.646, +9.336 and +10.537 ns | route27 |
| Hold | ss and ff | +0.314 ns at ss, +0.122 ns at tt, +0.051 ns at ff, the same in both modes | route27 |
| Clock uncertainty | 0.4 ns setup, 50 ps hold | in the SDC; `sdc` passes (23 of 23) | route27 |
| Port budgets | 5.1 ns in, 5.8 ns out, 18 ns register port | in the SDC; `clocks` passes (16 of 16) | route27 |
| Skew, insertion delay | 0.6 ns, 3.5 ns | `slot_clk` over every register and SRAM clock pin (`scripts/clock_report.py` on the final database): skew 0.492 ns and insertion 3.249 ns at ss, 0.213 and 1.222 ns at ff; `reg_clk` 0.072 and 1.229 ns at ss | route27 |
| Clock trunks | met3 and met4 only | 0.0 um off met3 and met4 on both clocks (29 and 2 trunk nets) | route27 |
| Slew, capacitance | the kit's and the SDC's limits | no pin over the limits at any corner in either mode, the SRAM address and mask pins of `[[timing.macro_pin]]` aside (route26 had 41 pins over 0.75 ns on one net) | route27 |
| Utilisation | 45% at the start | 46.2% at first placement (`scripts/check_floorplan.py`, 45 +- 2%) | route26 |
| Static IR drop | 2% per rail | `ir` passes (2 of 2; static, fed at the 72 strap ends per rail, the SRAMs' power an estimate) | route27 |
| Idle power | at most 15% of full load | 0.9% of the standard cells' 161.635 mW at tt (`make report`: the final netlist's own workload run on sign-off's extraction); 201.6 mW in all with the SRAMs at 5 mW each (an estimate); sign-off's `power` passes (4 of 4) | route27 |
| Reserved met4 tracks | zero block wiring | 0 shapes outside the SRAM outlines, 364 access shapes inside them | route27 |
| DRC, LVS, antenna | clean | DRC clean (`drc` 3 of 3, the SRAMs as black boxes), routing 6 of 6, LVS clean (11 of 11); **antenna missed** on one net, 413.55 against 400 on met1 (pending) | route27 |
| Iteration | at most 1,400 cycles | 1,364 cycles | bench workload |
| Iterations per codeword | at least 6 at full slot rate | 6 | bench workload |
| Size | 38,000 standard cells plus eight SRAM macros as placed (requirements) | missed: 147,858 cells synthesised, 144,260 logic cells as sign-off counts them, against its 57,000 (pending) | route27 |
| Outline | die area at most 5,750,000 um2 | 2,929.28 x 1,961.12 um, 5,744,670 um2 | route27 |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (pending, `tool:` row) | route27 |
| Coverage | 90% lines and branches | passes (3 of 3 items) | route27 |

Figures on paths through the SRAMs rest on their typical-only timing
views and are estimates, as are power and IR drop. Figures at W = 1 and
W = 3, from `scripts/bench_windows.sh`, are 2,624 cycles for 3 iterations
and 1,884 cycles for 4 iterations per codeword.

Synthesis and global routing repeated exactly in runs route17, route18
and route20; detailed routing is the first stage whose result differs
from run to run (runs/route13.rst); route20's sign-off slacks lay within
0.07 ns of eco19's.

### Open

* The layout of the current RTL (run route28) has no sign-off run or
  views yet; those in the tree are route27's and carry the tracker
  fault of row 29.
* Route28's first ECO round left one net on the antenna rule,
  `u_decoder/u_extrinsic/u_bank3/net34590`, 810 um from a buf_16 to one
  SRAM pin (`csb1`) with 55 diodes: once its met1 was moved to met3, its
  met3 side-area ratio read 19,585 against 12,163. The second round's
  diode passes after its Min Area re-route cleared it. A stage after the
  rounds (`flow/eco_antenna.tcl`) gives a net still on the rule a
  repeater beside its loads and routes it as in a round. On the first
  round's database it placed the repeater by the SRAM pin; it has not yet
  run in a build, and its routing has not run.
* Setup at ss in `func` on route27: -0.044 ns at one endpoint, the
  channel-buffer read-data register `u_bank1/p1_rdata[29]` (an estimate,
  pending row). Route27's ECO ran two of its three rounds, and the second
  round's own extraction read -0.070 ns before its repair.
* Antenna: one net (`u_channel_buffer/u_bank0/net32497`, into the D input
  of `p0_rdata[6]`) breaks the met1 side-area rule, 413.55 against 400
  (pending row). The ECO's diode repair left it through three antenna
  passes, and the ECO only logs the nets left after its last pass; it
  does not stop on them.
* Mutants: on the RTL of f03f4e1 (`signoff run --only
  design,bench,coverage,mutants -j 2`, 2,182 s), 25 of 30 in the
  all-modules draw against 26 (survivors 1, 2, 25, 26 and 30; one proved
  equivalent by sign-off's prover), and 18 of 20 in control (survivors
  107 and 109). Route27's run on the RTL of b5daaee read 25 of 30 with
  survivors 1, 2, 25, 30 and 31. The pending row is a `tool:` row: sign-off's
  prover stops each proof at a fixed 20 s of CPU, which patience does not
  scale, and its own proof script, run without that limit, proved an
  earlier survivor (26) equivalent in 72.0 s (runs/mutants.rst); 2 and
  25 stayed undecided there. The own check standing in is the bench at
  W = 1 and 3 (`scripts/bench_windows.sh`).
* Size: 150,354 cells synthesised on the current RTL (route28; 147,858 on
  route27's), against
  sign-off's bar of 57,000, 1.5 times the 38,000 of the requirements. The
  cause and the trials are in the specification's size section, and the
  miss stands in `signoff/pending`.
* The bench's cases hold the model's frames for six iterations, the
  W = 2 figure. At W = 1 and 3, `scripts/bench_windows.sh` has the model
  decode every case at that width, each codeword for the iterations that
  the deadline leaves it with every iteration taking its whole budget, and
  the bench reports rather than checks the iteration count where the
  model gives fewer than ITER_LIMIT. With all twelve runs on the RTL of
  f03f4e1, 12 pass at W = 1 and 11 at W = 3. `dim_track` fails at W = 3: the design makes a
  fifth iteration on codeword 1 of the `fade` case, since its iterations
  run 1,884 cycles and not the whole 1,900, and the model's frame after
  five iterations is the one the bench sees. The script's default keeps
  three runs (`workload`, `limit` and `csr`).
* The placement budget for the root gates' enables is a setup
  uncertainty at the gates' clock pins, which the timer also applies to
  every register under the gates, so global placement times those paths
  3.1 ns tighter as well. A budget on the enables alone is not in the
  flow.
* The pre-route's met4 landings at SRAM clock pins on the macro's top or
  bottom edge can cross the macro's met4 obstruction between pin and edge
  (route25: 2 shorts in the router's check). The ECO routes such a net
  again; the pre-route still draws them.
* A clock net into SRAM clock pins alone is drawn by the pre-route only
  where the drawing passes the antenna check at the pin, whose gate area
  is 0.06 um2 (route26: `clock_net_50` and `clock_net_58` left to the
  router).
* A branch net whose pins change in the ECO, or that the ECO's router
  check finds in a short, loses its fixed wire, and the redraw after the
  ECO cannot land on pins hemmed in by routed wiring.
* The tree step's take-back of an overshooting balance round removes
  every pad of that round from the subtree and settles it. A take-back of
  one pad at a time is not in the flow.
* Tracker: with the evidence bounds, strong aligned signal at `INTERVAL` 4
  still makes 0 to 6 steps over two codewords (each away and back), and a
  dim aperture at a tenth of the others' signal can still step on noise
  (model tests; one seed of 40 ended one slot off). Of 9,000 random cases
  with strong signal and offsets preset one slot off (`model/track_sweep.py`,
  seeds 0 to 8999), 3 still move an aperture two or more slots off, after
  a single product of several photons that the counting-noise bounds do
  not describe (seeds 1051, 1585 and 6119), and one more ends one slot
  off (seed 7238). No bench case has a refused candidate and another one
  stepping in the same interval.
* The committed views can pass `rebuilt` in a clean build only if detailed
  routing repeats; it does not, so the views follow the build that made
  them.
* The read-data registers of the channel buffer are placed far from their
  SRAM: every ECO round of route26 and route27 began with its worst setup
  endpoint at one of them, and route27's one setup miss at ss (-0.044 ns,
  an estimate) runs from `u_channel_buffer/u_bank1/u_macro` to
  `p1_rdata[29]`. The placement is not fixed.
* The own idle-power check (`scripts/own_checks.sh`) still uses RTL
  activity; `make report` uses the netlist's own workload run.
* CI takes 25 to 55 minutes (2,576 s on the last landing), over the
  20-minute aim; global placement takes most of it.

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

It runs the model tests, the bank-conflict proof and the scheduler's own
bench at WINDOWS = 3 first (`make scheduler-test`, Icarus, about 11 s;
the top-level bench runs at WINDOWS = 2, where the scheduler is not
built), and then two jobs side by side, which share no file: the bench with coverage and mutants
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
of the router's Min Area shapes; after the rounds, a repeater beside the
loads of any net still on the antenna rule; then a fresh fixed met3 and
met4 drawing of any clock trunk or branch net that lost its fixed wire in
the ECO), runs sign-off's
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
| `tb/` | the self-checking bench, the scheduler's bench at WINDOWS = 3 and the four-state bench |
| `model/` | the bit-exact reference model, case generator and bank-conflict proof |
| `tests/cases/` | the bench's stimulus and expected frames, generated by `model/gen_cases.py` |
| `tests/faults/` | bad inputs that each own script must reject |
| `constraints/` | the SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan generator and hooks |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
