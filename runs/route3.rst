Run route3: channel-buffer channels blocked to their centre
===========================================================

Route3 ran the flow from the floorplan with the soft blockages of each
channel-buffer SRAM reaching the centre of every channel it shares (run
route2). The netlist is the synthesis of route2 (142,270 cells, buffers
and ties aside, 145,870 in all). Every step ran at NUM_CORES = 14 through
the project Makefile (``make route NUM_CORES=14``) up to global routing,
and from there as the same ORFS steps called directly (``build/run_route3.sh``
was a scratch copy of the Makefile's route and final recipes).

Placement
---------

The die is 2,978.50 by 1,993.76 um, and utilisation at the first
placement is 45.2% (1,367,350 um2 of cells over 3,024,290 um2 of rows,
``scripts/check_floorplan.py``). Global placement took 1,573 s. Only 14
decoder cells and a few placement buffers were left in the cluster's
channels, against 5,245 decoder cells in route2.

Clock tree
----------

From placement parasitics (``scripts/clock_report.py`` on the tree
database):

=============  ===========  ===========  ======
Figure         route1       route3       Limit
=============  ===========  ===========  ======
Insertion, ss  7.484 ns     7.526 ns     3.5 ns
Skew, ss       0.810 ns     0.932 ns     0.6 ns
Insertion, ff  3.043 ns     2.948 ns     3.5 ns
Skew, ff       0.415 ns     0.424 ns     0.6 ns
=============  ===========  ===========  ======

The latest sink is ``u_output/queue[0][89]`` at 7.526 ns and the earliest
``u_front_end/u_window0/window[54]`` at 6.594 ns at ss. Timing repair after
the tree left two setup endpoints in the flow SDC, the worst the scan
enable of ``u_gate_decoder`` at -1.356 ns, which mode ``func`` holds low,
and added 214 hold buffers. The tree step took 5 min 6 s.

Global routing
--------------

The first global route converged with no overflow::

  Total          2300781        856657           37.23%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 8447069 um
  [INFO GRT-0303] Global routing runtime = 00:17:58

Repair at global routing left nine setup endpoints (worst again the decoder
gate's scan enable, -1.036 ns) and brought hold to +0.044 ns in the flow
SDC, against the margin of 0.05 ns (RSZ-0064). Antenna repair with a 30%
margin went from 1,670 violations to 39 in five rounds and inserted 7,885
diodes. In the first pass the stage then stopped::

  [INFO GRT-0015] Inserted 245 diodes.
  [WARNING DPL-0011] Padding check failed (21).
  [ERROR DPL-0033] detailed placement checks failed.

The repair had placed diodes inside the padding of 21 flops, and the
hook's placement check stopped the step before the database was written.
The hook now legalises the design again and reroutes the moved nets
incrementally before that check, and the step was run again (28 min 57 s).
After it, ``check_antennas`` counted 31 nets and 33 pins over the rule with
the margin. Antenna
repair after detailed routing is now skipped (``SKIP_ANTENNA_REPAIR_POST_DRT``),
since each round reroutes the whole design.

Timing at global routing
------------------------

Before detailed routing we timed the global-routing database in the sign-off
modes, one corner a session, with global-routing parasitics
(``estimate_parasitics -global_routing``), propagated clocks and
``constraints/ppmrx.sdc`` read with the tree built. These are estimates
until the routed design is extracted:

======  ======  =================================================  ==================================================
Mode    Corner  Worst setup                                        Worst hold
======  ======  =================================================  ==================================================
func    ss      -0.31 ns, ``u_outer/backward_difference[8]``       -0.19 ns, ``u_slot_input/slot_counts[0]``
func    ff      +3.97 ns                                           -0.02 ns, extrinsic bank 1 ``addr1[0]``
shift   ss      +5.36 ns (reset recovery)                          -0.19 ns, ``u_slot_input/slot_counts[0]``
shift   ff      +10.05 ns                                          -0.02 ns, extrinsic bank 1 ``addr1[0]``
======  ======  =================================================  ==================================================

The setup miss is the store read path into the outer recursion that bound
run place6, which repair at global routing did not mend; registering the
store's read data is the RTL change that it asks for. The hold misses at the
slot inputs lie on port paths: the free-clock input registers sit 0.2 ns
after the mean clock arrival that the input delay counts from. The flow's
repair, which loads both corners in one session, left them, and they are
for an ECO on the routed database.

Scan shift
----------

``scripts/scan_shift.sh`` on a netlist written from the global-routing
database (clock tree, hold buffers and antenna diodes in place) passed all
eight chains in 105 s::

  scan_shift: PASS chain 0: 2427 flops on slot_clk, 2556 cycles shifted, 129 bits compared, 0 mismatches, 0 unknown
  scan_shift: PASS chain 7: 119 flops on reg_clk, 817 cycles shifted, 698 bits compared, 0 mismatches, 0 unknown

With ``--break=scan-data`` (one SCD of chain 0 tied low) it failed, as it
must::

  scan_shift: FAIL chain 0 is cut: it reaches the constant 1'b0

Sign-off checks on the global-routing database
----------------------------------------------

Before the routed database existed, we ran the checks that need no routed
wires on the global-routing database (``signoff run ... -D stage=5_1_grt
--only ...``, each group with its own output folder)::

  PASS  equiv        6 of 6 items passed, 96 s
  PASS  gatesim      24 of 24 items passed, 482 s
  PASS  placement    4 of 4 items passed, 102 s
  PASS  macros       11 of 11 items passed, 102 s
  FAIL  grid         6 of 7 items passed, 87 s
          fail pins: 44608 supply pins are on no net of their kind (global_connect ties cells that were added late)
  FAIL  rtl          5 of 6 items passed, 597 s
          fail registers: 96 of 17637 registers' next states differ from the RTL

The grid miss is expected at this stage, since the final report connects
the cells that the tree, repair and antenna steps added. The rtl miss is the
96 registers that have no partner in the netlist: bits 7 and 8 of
``addr1`` in each channel-buffer bank and bits 1 to 11 of the four address
registers of each window's interleaver (``forward_even``, ``forward_odd``,
``reverse_even``, ``reverse_odd``). Synthesis removed or merged them; which
of the two, and whether each may be listed under ``[[retimed]]``, is not
yet worked out. A further 159 registers were left undecided by the proof.

Structure and crossings first failed on the configuration, not the design:
four write-data bits that no register holds (``csr_wdata[22]``, ``[23]``,
``[30]``, ``[31]``) were not listed, and the qualified crossing named the
held CSR registers by their RTL names, which the netlist replaces by the
names of the ports that they drive. With both mended::

  PASS  structure    7 of 7 items passed, 55 s
  PASS  crossings    11 of 11 items passed, 125 s

Detailed routing
----------------

Detailed routing ran at 14 threads from 5_1_grt.odb. Violations after each
optimisation iteration fell quickly at first and then stalled::

  iteration   0   72,994   (about 8 min an iteration up to the third)
  iteration   1   47,357
  iteration   3    7,721
  iteration  19      354
  iteration  20      344   (about 45 s an iteration)
  iteration  28      345

The report of iteration 20 holds 275 metal spacing and 69 short
violations, 294 on met4 and 50 on met3. 304 of them lie within 3 um of the
bottom (port 0) or top (port 1) edge of a channel-buffer SRAM, and 185 name
a reserved-track obstruction. The SRAMs' met4 pins sit at the macro edge,
where the met4 obstruction of each reserved track starts, so a pin that
lies within a spacing of a reserved track cannot be left on met4 without
breaking the rule. Moving the SRAMs does not clear them: for each of the
eight site-aligned x offsets within one track pitch, 27 to 43 of the 107
met4 signal pins of a channel-buffer SRAM lie closer than 0.3 um to a
reserved track's wire (a scratch estimate from the LEF, 32 at the present
offset). Those pins must be reached from met3 alone, through a via on the
pin, which is the next change to try. Between iterations 19 and 28 the
count only moved between 333 and 354, so we stopped the run after
iteration 28. No routed database, GDS or final report exists for route3.
