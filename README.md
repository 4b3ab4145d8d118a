# PPMRX

PPMRX is the receive block of an optical ground station with four telescope
apertures. It aligns and sums the apertures' 4-bit photon counts per slot,
frames the combined stream into 8-ary PPM codewords of 840 symbols, and
decodes each codeword with an iterative SCPPM decoder (accumulate-PPM inner
code, 4-state rate-1/2 outer code, sliding-window max* APP in both, two
parallel windows). Decoded bytes leave on a valid/ready port at up to
11.70 Mb/s. The block is one flat sky130hd design at 78.125 MHz with eight
SRAM macros.

![Run route7, routed](doc/images/ppmrx_routed.png)

Run route7, routed (`make layout-image`, signal wiring on met2 to met4):
channel buffer (four 2 kB SRAMs at R0 with 81.6 um channels) in the
north-west, extrinsic banks (four 1 kB SRAMs) along the south edge, front
end in the west slice, decoder in the rest. Die 2,929.28 by 1,961.12 um.

## Status

The block is **not signed off**. The last routed database judged by a
full `signoff run` is run route7's (RTL of commit 328d884, flow of commit
a0562f9 up to detailed routing, then fill and GDS by the stock flow's
steps without the ECO stage; see its record). Timing is met in both modes
at every corner, and LVS, IR drop, the power grid and sign-off's clock checks
pass (the own clock report is open: 1.096 ns of skew at ss over all clock
pins). Open, each in `signoff/pending` with its figure: DRC (94 met4
errors) and the router's 276 markers, all at the channel-buffer SRAM pins
beside reserved tracks; 86 antenna nets and 1,334 slew misses at ss, since
no repair ran after detailed routing; and size. That run's verdict was
SIGNOFF FAIL only because five rows of `signoff/pending` (route3b's
slack, grid, clocks, IR and LVS misses) no longer had anything under them;
with those rows removed, a second full run on the same database gave
SIGNOFF OPEN (24 checks passed; open: size, routing, antenna, DRC,
electrical).

The RTL is frozen at commit 328d884 (doc/plan.rst, RTL freeze).

The ECO stage after detailed routing (`flow/eco.tcl`) does not finish on
this database: the detailed router of this OpenROAD misreads routed wires
that it reads back from a database in a new session (DRT-1010, then a
million violations in its first pass). Read back from DEF, the same
wiring, with the wires of the two pins that have no access point
removed, came out of the first pass with 423 violations, 276 of them
route7's own (runs/route7.rst); the stage does not yet take that route.
Until it does, the slew, capacitance and antenna misses of route7 stand.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slot clock, setup | 12.8 ns at ss_100C_1v60 with OCV | `func`: +0.239 ns at ss, +3.109 ns at tt, +3.937 ns at ff; `shift`: +5.860, +9.077 and +10.443 ns; no endpoint misses (TNS 0) | route7 |
| Hold | ss and ff | +0.313 ns at ss, +0.088 ns at tt, +0.011 ns at ff, the same in both modes | route7 |
| Clock uncertainty | 0.4 ns setup, 50 ps hold | in the SDC; `sdc` passes | route7 |
| Port budgets | 5.1 ns in, 5.8 ns out, 18 ns register port | in the SDC; port skew 0.302 ns at ss against 0.5 ns | route7 |
| Skew, insertion delay | 0.6 ns, 3.5 ns | over every register and SRAM clock pin (`scripts/clock_report.py`): skew 1.096 ns and insertion 2.898 ns at ss, 0.387 and 1.075 ns at ff; sign-off's own skew figure 0.573 ns | route7 |
| Utilisation | 45% at the start | 44.4% at first placement, 46.7% at the end | route7 |
| Static IR drop | 2% per rail | 0.54% (9.76 mV), fed at the plan's strap ends, SRAMs at 5 mW (estimate) | route7 |
| Idle power | at most 15% of full load | 1.0% of the standard cells' 159 mW (RTL activity on the final netlist, an estimate); 195.7 mW in all at full load | route7 |
| Reserved met4 tracks | zero block wiring | 177 met4 shapes on reserved tracks, all at channel-buffer SRAM pins | route7 |
| Clock trunks | met3 and met4 only | 470.8 um of trunk wire on met1 and met2 at the root gates | route7 |
| DRC, LVS, antenna | clean | 44 m4.1 and 50 m4.2 errors; LVS clean; 86 nets over the antenna rule | route7 |
| Iteration | at most 1,400 cycles | 1,364 cycles | bench workload |
| Iterations per codeword | at least 6 at full slot rate | 6 | bench workload |
| Size | 292,000 cells planned (twice the 146,000 of the full function at W = 2), 1.5 times that at synthesis | 141,968 cells at sign-off, buffers and ties aside (145,555 synthesised in all) | route7 |
| Outline | die area at most 5,750,000 um2 | 2,929.28 x 1,961.12 um, 5,744,670 um2 | route7 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | route7 |
| Coverage | 90% lines and branches | 99.6%, 98.3% | route7 |

Figures on paths through the SRAMs rest on their typical-only timing
views and are estimates, as are power and IR drop. Figures at W = 1 and
W = 3, from `scripts/bench_windows.sh`, are 2,624 cycles for 3 iterations
and 1,884 cycles for 4 iterations per codeword. The bench also passes on
the final netlist of route7 from three random starts and from all ones
(signoff `gatesim`, 24 items), and the scan shift passes all eight chains
of it.

### Open

* DRC and routing: route7's 276 router markers and 94 met4 DRC errors are
  all at channel-buffer SRAM pins that lie on a reserved track or within a
  met4 spacing of one. Commit efb51ad places each SRAM at the x offset that
  leaves the fewest such pins (27 of 107 for the channel-buffer SRAM, 43
  and 40 in route7); run route8 then ended detailed routing at 206
  markers, still at nearly every such pin (runs/route8.rst). Those pins
  need their own access (sideways on met4 inside the macro, down on met3),
  which the router does not find by itself.
* The ECO stage (slew, capacitance, antenna and timing repair after
  detailed routing) does not finish on a database of this size (above and
  runs/route7.rst). A DEF round trip with the wires of the two pins
  without access points removed read route7's wiring back cleanly in a
  one-pass trial; writing it into `flow/eco.tcl` and running the stage
  with its repairs is the next step.
* Clock: skew 1.096 ns at ss over all sinks, between the register side's
  request synchroniser (2.898 ns) and the channel-buffer SRAM clocks
  (1.803 ns); 470.8 um of trunk wire on met1 and met2 at the root gates.
* Timing-driven global placement diverges on the netlist of commit 328d884
  and goes back to its snapshot at overflow 0.16 to 0.17 (routes 6, 7 and
  8); the cause has not been studied.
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
placed database. A clean clone of commit 7fc2890 passed it with an empty
HOME in 7,460 s on 8 cores at nice 5, beside a detailed routing run, a
full sign-off run and an ECO trial (4,326 s for commit 8b71a8f beside one
routing run; 2,192 s for commit 2f44b4a on a quiet machine).

`make signoff` builds everything from a clean checkout to GDS (without
the repair after detailed routing, which `ECO=1` turns on), runs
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
