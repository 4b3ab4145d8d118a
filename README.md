# PPMRX

PPMRX is the receive block of an optical ground station with four telescope
apertures. It aligns and sums the apertures' 4-bit photon counts per slot,
frames the combined stream into 8-ary PPM codewords of 840 symbols, and
decodes each codeword with an iterative SCPPM decoder (accumulate-PPM inner
code, 4-state rate-1/2 outer code, sliding-window max* APP in both, two
parallel windows). Decoded bytes leave on a valid/ready port at up to
11.70 Mb/s. The block is one flat sky130hd design at 78.125 MHz with eight
SRAM macros.

![Run route3b, routed](doc/images/ppmrx_routed.png)

Run route3b, routed (`make layout-image`, signal wiring on met2 to met4):
channel buffer (four 2 kB SRAMs at R0 with 81.6 um channels) in the
north-west, extrinsic banks (four 1 kB SRAMs) along the south edge, front
end in the west slice, decoder in the rest. Die 2,978.50 by 1,993.76 um.

## Status

The block is **not signed off**. The last routed database judged by a
full `signoff run` is run route3b's, which gave SIGNOFF FAIL: logic,
bench, coverage, mutants, placement and the SDC checks pass, and timing,
electrical, clock, antenna, routing, DRC and LVS checks fail, each listed
in `signoff/pending` with its figure. Route3b is route3's global-routing
database routed in detail outside the Makefile (a DEF round trip, see its
record), so `make signoff` does not rebuild it.

Since then the RTL ties the scheduler's stall signal inside each decoder
module below three windows (commit 328d884, which removed the 48-load gate
behind route3b's worst setup path), the flow has an ECO stage after
detailed routing, and the outline is solved again for the smaller netlist
(run route7, die 2,929.28 by 1,961.12 um, 44.4% at first placement). Run
route7 routed globally without overflow and in detail down to 276
router markers, all on met4 at the SRAM edges against reserved-track
obstructions. Extracted, before repair, it met setup (+0.245 ns) and hold
(+0.014 ns) in the ECO session's own timing (not sign-off's), with 1,281
slew and capacitance misses. The ECO stage then stopped at its detailed
routing on an argument that this OpenROAD refuses (DRT-0509, now fixed),
so route7 has no GDS or sign-off run. RTL freeze is not declared.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slot clock, setup | 12.8 ns at ss_100C_1v60 with OCV | `func`: -0.513 ns at ss (53 endpoints, TNS -12.58 ns), +3.314 ns at tt, +4.131 ns at ff; `shift`: +6.543, +9.662 and +10.848 ns | route3b |
| Hold | ss and ff | -0.133 ns at ss (TNS -0.440 ns), -0.043 ns at tt, -0.023 ns at ff (TNS -0.081 ns), the same in both modes (slot input port paths, 6 or 7 endpoints) | route3b |
| Clock uncertainty | 0.4 ns setup, 50 ps hold | in the SDC; `sdc` passes | route3b |
| Port budgets | 5.1 ns in, 5.8 ns out, 18 ns register port | in the SDC; port skew 0.531 ns at ss against 0.5 ns | route3b |
| Skew, insertion delay | 0.6 ns, 3.5 ns | 2.028 ns and 5.934 ns at ss, 0.666 ns and 2.122 ns at ff (routed, route3's tree); 0.536 and 3.426 ns at ss, 0.281 and 1.359 ns at ff with the new tree (placement RC, estimate) | route3b, route7 |
| Utilisation | 45% at the start | 44.4% at first placement; 45.2% at first placement and 47.6% at the end with route3's outline | route7; route3, route3b |
| Static IR drop | 2% per rail | 0.57% (10.2 mV), fed at the plan's strap ends, SRAMs at 5 mW (estimate), on route3b's database with its supplies connected | route3c |
| Idle power | at most 15% of full load | 1.5% (RTL activity on the final netlist, an estimate); 198 mW in all at full load | route3b |
| Reserved met4 tracks | zero block wiring | 106 met4 shapes on reserved tracks, all at channel-buffer banks 0 and 2 | route3b |
| Clock trunks | met3 and met4 only | 715 um of trunk wire on met1 and met2 at the root gates | route3b |
| DRC, LVS, antenna | clean | 37 met4 spacing errors, 1 short, 221 nets over the antenna rule | route3b |
| Iteration | at most 1,400 cycles | 1,364 cycles | bench workload |
| Iterations per codeword | at least 6 at full slot rate | 6 | bench workload |
| Size | 76,000 cells planned, 114,000 at synthesis | 145,563 synthesised cells in all (route3b: 142,270 buffers and ties aside, 145,870 in all) | route7, route3b |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | route3b |
| Coverage | 90% lines and branches | 99.6%, 98.3% | route3b |

Figures on paths through the SRAMs rest on their typical-only timing
views and are estimates, as are power and IR drop. Figures at W = 1 and
W = 3, from `scripts/bench_windows.sh`, are 2,624 cycles for 3 iterations
and 1,884 cycles for 4 iterations per codeword. The bench also passes on
the final netlist of route3b from three random starts and from all ones
(signoff `gatesim`, 24 items), and the scan shift passes all eight chains
of it.

### Open

* Detailed routing leaves markers on met4 at the channel-buffer SRAM
  edges, against reserved-track obstructions: 147 at banks 0 and 2 in
  route3b, 276 at all four banks in route7 (the south row's bottom
  edge most). They give route3b's DRC, LVS, routing and reserved-track
  misses. The extrinsic banks, whose bottom edge lies 0.86 um above a
  multiple of the 6.9 um global-routing grid in both outlines, route
  (nearly) clean; placing the channel-buffer banks the same way is the
  next change to try (route7's record).
* The ECO stage after detailed routing (timing, slew and antenna repair
  on extracted parasitics) has run up to its detailed routing on route7's
  database and has not finished a run. Until then route3b's misses
  stand: setup -0.51 ns through the pass-control gate that commit 328d884
  removed, 1,790 slew pins, hold -0.133 ns at the slot input port paths,
  221 antenna nets.
* 715 um of clock trunk wire ran on met1 and met2 between the entry
  buffer and the root gates in route3b; the routed tree of route7 has not
  been measured.
* Clock tree: route3's tree gave 5.934 ns and 2.028 ns of skew at ss once
  routed. The new tree reads 3.426 ns and 0.536 ns at ss in route7 before
  routing (estimate), and has not been measured routed.
* Timing-driven global placement diverges on the netlist of commit 328d884
  and goes back to its snapshot at overflow 0.16 to 0.17 (routes 6 and 7);
  the cause has not been studied.
* Size: 145,563 synthesised cells against the bar of 114,000 (pending).
* The RTL change that registers the window store's read data, asked for
  by route3's estimate, is not made: route3b's worst setup path is
  elsewhere, and the change costs a mutant that no port-level test can
  kill at W = 2. Route5 reads -0.12 ns on the store path at global routing
  (estimate). Route7, extracted before repair, met setup by 0.245 ns in
  the ECO session (not a sign-off figure). RTL freeze waits for a sign-off
  run on the present RTL.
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
placed database. A clean clone of commit 8b71a8f passed it with an empty
HOME in 4,326 s on 8 cores, most of it in global placement (43 min, with
a detailed routing run beside it; 2,192 s for commit 2f44b4a on a quiet
machine).

`make signoff` builds everything from a clean checkout to GDS, runs
`signoff run signoff/ppmrx.toml` in full, and then the project's own
checks (`scripts/own_checks.sh`): the bank-conflict proof, the four-state
run, the bench at W = 1 and W = 3, the scan-shift simulation of the final
netlist, utilisation, clock skew, insertion delay and wire by layer,
reserved-track occupancy, padded-instance count and idle power. An own
check fails when it cannot run. A miss whose key stands in
`signoff/pending` is reported as open, and any other miss fails the target.

`make handoff` (after `make signoff`) writes the hand-off views to
`build/handoff/`: GDS, LEF abstract, netlist, the functional SDC, and for
each corner the SPEF of sign-off's extraction and a Liberty timing model
written in a session of its own. `make layout-image` draws the README's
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
