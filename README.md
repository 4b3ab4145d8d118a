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
steps without the ECO stage; runs/route7.rst). Its second full run read
SIGNOFF OPEN (24 checks passed; open: size, routing, antenna, DRC,
electrical). The size row has since left `signoff/pending`, since the
limits now plan 292,000 cells. The table below gives route7's figures.

The RTL has moved on since route7. The flush and tracker-start behaviour
is now specified (interface description, Link down and flush; Tracker
start), and the cases `flush_return` and `track_start`, which failed on the
RTL of 328d884, pass on the RTL of commit 46c8ea4 (bench 16 of 16). The RTL
is frozen again at 46c8ea4, and no routed database of it has been signed
off yet. Its mutant draw catches 25 of 30, below the bar of 26; the new
survivor changes nothing at the ports (runs/mutants.rst), and the figure
stands in `signoff/pending`.

Work since route7, each with its record:

* SRAM edge pins (runs/pinaccess.rst). The router reaches a macro pin only
  by a planar access point, which on these pins lay 0.04 um inside the
  edge, so every wire left on met4 across the reserved track's end. The
  run-time LEF copy now declares each met4 edge pin from 0.45 um inside the
  edge, behind an obstruction over its own metal. On trials cut out of
  route8's database the markers went from 56 to none, and on the whole of
  route8 the ECO's router ended at none (next item).
* ECO after detailed routing (runs/eco8.rst), now on by default in `make
  final`. It repairs on the router's database, whose timer reads the same
  parasitics as sign-off (route8: 1,171 slew and capacitance misses, 973
  of them taken by resizing and 154 buffers; 393 diodes), and routes from a
  DEF written with one segment or via a path, since the router misreads a
  stored path that turns at a point with a wire extension (DRT-1010). On
  route8's database it routed to zero violations in 11 passes, added 220
  diodes in a second round and routed to zero again, leaving 10 antenna
  nets. The final database has no shape on a reserved track outside the
  SRAM outlines (route7: 177), so the reshaped SRAM pins route clean on a
  whole design. That database has the RTL of 328d884, and sign-off's
  checks on it are not better everywhere: 682 slew pins at ss (route7
  1,334) and 36 capacitance pins, and setup in mode `func` at ss missing by
  2.096 ns at the decoder's clock gate (route7 +0.239 ns), since the stage
  routes the SRAM nets, clock pins included, again after its repairs and
  does not repair after that.
* Global placement converges with the density penalty's growth capped at
  3% an iteration: on route8's input it finished at iteration 843 at
  overflow 0.0998, where routes 6 to 8 diverged and went back to overflow
  0.16 to 0.17, with 7% less wirelength. Runs route9 and route10 (RTL
  46c8ea4) converged at iteration 842 in the full flow and routed globally
  without overflow at 35.53% of the capacity and 7.73 m (route8: 37.73%,
  8.18 m). Route10's detailed routing ended at zero violations in 36 min
  (runs/route10.rst).
* The ECO stage now runs in rounds (up to three): each extracts, repairs
  and routes again, and the rounds end once one finds nothing to change.
  Its extraction stops on any driver with a load that the SPEF does not
  annotate. On route10's routed database the first round read 28 slew and
  capacitance misses and setup -0.130 ns at ss before repair, the worst at
  an SRAM read-data flip-flop (an estimate), and stopped on the padding of
  4 flip-flops; the stage now lists such a breach and checks legality
  without the padding. No round has yet routed on route10.
* Slew and capacitance are repaired again after the antenna diodes, with
  margins of 40% and 30%: nearly all of route7's 1,320 slew misses at ss
  were on nets loaded by diodes, the reset synchronisers' inputs among
  them. Detailed routing stops after 24 passes and leaves the rest to the
  ECO.
* Synthesis repeats exactly: five syntheses of one RTL in fresh worktrees
  gave byte-identical netlists. An earlier record that blamed ABC for a
  changed netlist has been corrected (runs/place6.rst).
* Hand-off views (`make handoff`), the routed-database report and the
  idle-to-full power report (`make report`), run on route7's database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slot clock, setup | 12.8 ns at ss_100C_1v60 with OCV | `func`: +0.239 ns at ss, +3.109 ns at tt, +3.937 ns at ff; `shift`: +5.860, +9.077 and +10.443 ns; no endpoint misses (TNS 0) | route7 |
| Hold | ss and ff | +0.313 ns at ss, +0.088 ns at tt, +0.011 ns at ff, the same in both modes | route7 |
| Clock uncertainty | 0.4 ns setup, 50 ps hold | in the SDC; `sdc` passes | route7 |
| Port budgets | 5.1 ns in, 5.8 ns out, 18 ns register port | in the SDC; port skew 0.302 ns at ss against 0.5 ns | route7 |
| Skew, insertion delay | 0.6 ns, 3.5 ns | over every register and SRAM clock pin (`scripts/clock_report.py`): skew 1.096 ns and insertion 2.898 ns at ss, 0.387 and 1.075 ns at ff; sign-off's own skew figure 0.573 ns | route7 |
| Utilisation | 45% at the start | 44.4% at first placement, 46.7% at the end | route7 |
| Static IR drop | 2% per rail | 0.54% (9.76 mV), fed at the plan's strap ends, SRAMs at 5 mW (estimate) | route7 |
| Idle power | at most 15% of full load | 0.8% of the standard cells' 160.95 mW at tt (`make report`: the final netlist's own workload run on sign-off's extraction); 201.0 mW in all with the SRAMs at 5 mW each (an estimate) | route7 |
| Reserved met4 tracks | zero block wiring | 177 met4 shapes on reserved tracks, all at channel-buffer SRAM pins | route7 |
| Clock trunks | met3 and met4 only | 470.8 um of trunk wire on met1 and met2 at the root gates | route7 |
| DRC, LVS, antenna | clean | 44 m4.1 and 50 m4.2 errors; LVS clean; 86 nets over the antenna rule | route7 |
| Iteration | at most 1,400 cycles | 1,364 cycles | bench workload |
| Iterations per codeword | at least 6 at full slot rate | 6 | bench workload |
| Size | 292,000 cells planned (twice the 146,000 of the full function at W = 2), 1.5 times that at synthesis | 141,968 cells at sign-off, buffers and ties aside (145,555 synthesised in all) | route7 |
| Outline | die area at most 5,750,000 um2 | 2,929.28 x 1,961.12 um, 5,744,670 um2 | route7 |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (pending) | RTL 46c8ea4, CI run |
| Coverage | 90% lines and branches | 99.8%, 98.5% | RTL 46c8ea4, CI run |

Figures on paths through the SRAMs rest on their typical-only timing
views and are estimates, as are power and IR drop. Figures at W = 1 and
W = 3, from `scripts/bench_windows.sh`, are 2,624 cycles for 3 iterations
and 1,884 cycles for 4 iterations per codeword. The bench also passes on
the final netlist of route7 from three random starts and from all ones
(signoff `gatesim`, 24 items), and the scan shift passes all eight chains
of it.

### Open

* A signed-off routed database of the RTL of commit 46c8ea4. Route10
  routed it to zero router violations; its ECO rounds, final database and
  sign-off run have not yet run (runs/route10.rst).
* The ECO leaves setup at an SRAM read-data flip-flop (-0.080 ns at ss on
  its own extraction after route10's first repair, an estimate on the
  SRAM's typical-only view) and has not yet routed a round on route10.
* Clock: skew 1.096 ns at ss over all sinks (route7), between the register
  side's request synchroniser (2.898 ns) and the channel-buffer SRAM clocks
  (1.803 ns), with the tree balanced on placement parasitics. Route7's
  trunk carries 470.8 um below met3: 364.9 um of met2 and 135.4 um of met1
  over 36 nets, 69.2 um of it on the first trunk inverter's net and 20.9 um
  on the port's own met2 pin net. The own check counts every wire segment
  of a trunk net below met3, except within 1 um of a pin (29.6 um on
  route7), and no via. The routed report (`make report`) draws the trunk
  from the pin to each subtree's first buffer, free registers' path
  included, and reads 335.5 um off met3 and met4 on route7; the two
  definitions are not yet one.
* The LEF abstract check fails on route7: its 177 met4 shapes on reserved
  tracks, and 7 met5 supply pieces off the chip grid (VSS at y = 25.5 um
  under the extrinsic SRAMs, VDD at y = 1932.9 um above the channel-buffer
  SRAMs), whose source in the grid script is not traced.
* Mutants: 25 of 30 on the RTL of 46c8ea4 (pending). Survivors 1, 2, 30
  and 109 change nothing at the ports, 25 and 26 only at W = 3 (caught by
  the windows check), 107 is not analysed.
* The own idle-power check (`scripts/own_checks.sh`) still uses RTL
  activity; `make report` uses the netlist's own workload run and needs
  OpenSTA's `sta`.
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
repair after detailed routing, which `ECO=0` leaves out), runs
`signoff run signoff/ppmrx.toml` in full, and then the project's own
checks (`scripts/own_checks.sh`): the bank-conflict proof, the four-state
run, the bench at W = 1 and W = 3, the scan-shift simulation of the final
netlist, utilisation, clock skew, insertion delay and wire by layer,
reserved-track occupancy, padded-instance count and idle power. An own
check fails when it cannot run. A miss whose key stands in
`signoff/pending` is reported as open, and any other miss fails the target.

`make handoff` (after `make signoff`) writes the hand-off views to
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
