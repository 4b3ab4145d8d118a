Run route13: a clean build of commit a882a1a to GDS, judged by a whole sign-off run
===================================================================================

Route13 starts ``make signoff SIGNOFF_FLAGS=--record`` (NUM_CORES = 8) in a
fresh clone of commit 276137c with an empty build folder. While detailed
routing ran, the clone was moved to commit a882a1a, which changes only
``flow/eco.tcl``, ``flow/eco_route.tcl`` and ``flow/clock_balance.tcl``
(run eco15); those files are read first by the ECO stage, which had not
begun, and the content stamps of the ECO and supply steps were written
again for the new files. Every stage is therefore that of a882a1a. Once
``make final`` was done, the sign-off steps of ``make signoff`` were run
side by side instead of one after the other, to shorten the run: the whole sign-off run (``-j 8 --record``), sign-off's
parasitics-only run followed by ``make handoff`` and ``make report``, and
``scripts/own_checks.sh``.

Flow
----

=======================  ============================================
Stage                    Result
=======================  ============================================
Synthesis                2 min 15 s; netlist identical to route11's
                         (same SHA-1 of 1_2_yosys.v)
Global placement         21 min, converged at iteration 842 (GPL-1001);
                         database identical to route11's
Resizing                 3,722 slew and 245 capacitance misses; 3,369
                         cells resized, 2,232 buffers (as route11)
Clock tree               5 min 32 s; log as route11's but for folder
                         names, database not byte-identical
Global routing           21 min, 7,730,214 um, no overflow; log as
                         route11's but for folder names and run times
Detailed routing         47 min, 77,485 violations after iteration 0
                         (route11: 76,938), 0 at the end
ECO rounds 1 to 3        1 h 54 min in all (below)
Supply, fill and GDS     4 min; the supply step left 0 supply pins on
                         no net
=======================  ============================================

Reproducibility: from the same RTL and flow inputs, synthesis and
placement gave byte-identical results to route11 (a clean build of commit
7cffd98, whose stages before the ECO have the same inputs), and the clock
tree and global routing logs differ only in folder names and run times.
Detailed routing is the first stage whose result differs (547 more
violations after iteration 0). Which field makes the clock tree's
database differ was not traced.

ECO rounds
----------

Figures at ss on each round's own extraction (kit's maximum rules), before
that round's repairs:

=====  =================  ====================  ==================  ========
Round  Slew/cap misses    Clock sinks (ns)      Setup WNS (TNS)     Hold WNS
=====  =================  ====================  ==================  ========
1      23                 2.684 to 3.266        -0.110 (-0.243)     +0.034
2      19                 2.820 to 3.275        +0.025 (0)          +0.050
3      0                  2.842 to 3.273        +0.083 (0)          +0.050
=====  =================  ====================  ==================  ========

* Round 1: 64 antenna nets (194 diodes, each padded before legalisation),
  156 clock pads, 3 drivers sized up and the ``test_mode`` port buffer,
  and one useful-skew pad in front of u_channel_buffer/u_bank1/p1_rdata[29]
  (-0.058 ns at that point, launched paths +8.337 ns); 372 new or resized
  cells, 314 nets routed again. Its routing needed two antenna passes
  (43 and 6 nets; 97 and 17 diodes legalised with padding), and the
  router's checker then found 31 met3 Min Area shapes on 31 nets, none
  after those nets were routed again.
* Round 2: 44 clock pads, one driver sized up; 59 new or resized cells;
  two antenna passes (8 and 2 nets), 19 Min Area shapes found and none
  left after rerouting.
* Round 3: 9 clock pads; 12 new or resized cells, 19 nets routed again;
  one antenna pass (1 net), then 16 Min Area shapes found and none left
  after rerouting; 0 antenna nets at the end. Its own routing is not
  extracted again by the stage; sign-off's extraction is the next.

Sign-off
--------

The whole run (``signoff run signoff/ppmrx.toml -j 8 --record``, 40 min,
beside the parasitics-only run, ``make handoff``, ``make report`` and the
own checks) read::

  SIGNOFF FAIL ppmrx (not signed off): 23 passed; failed: routing, ir, drc,
  slack; open: mutants, rebuilt

Routing, IR, DRC and slack failed only on their pending rows, under which
nothing failed any more (``nothing fails under the pending row ...:
remove the row``); those rows have left. Mutants (25 of 30) stays open.
Rebuilt was open because ``views/`` still held route7's views at a882a1a;
the views that this run built are committed in 0ad42e6, and the release
run below passes rebuilt.

=====================  =========================================================
Check                  route13
=====================  =========================================================
Setup, ``func``        +0.083 ns at ss (u_channel_buffer/u_bank1/p1_rdata[29]
                       from its SRAM, an estimate), +2.486 ns at tt, +3.537 ns
                       at ff; TNS 0
Setup, ``shift``       +6.468, +9.317 and +10.554 ns; TNS 0
Hold, both modes       +0.304 ns at ss, +0.117 ns at tt, +0.051 ns at ff
Clocks                 sign-off skew 0.393 ns, latency 2.871 ns at ss, port
                       skew 0.251 ns (shift, ss) against 1.2 ns
Electrical             passes in both modes at every corner
Routing, DRC           0 markers, 0 DRC errors (route11: 52 met3 Min Area)
LVS, antenna           pass
IR drop (static)       0.53% (9.53 mV) on VDD, 0.52% (9.37 mV) on VSS, SRAMs
                       at 5 mW each (estimate)
Power                  195.5 mW at tt (sign-off's own workload figure)
Size                   142,513 logic cells, 146,094 synthesised
Placement              165,190 placed cells, die 5,744,670 um2
=====================  =========================================================

Own checks (``scripts/own_checks.sh``)
--------------------------------------

All pass but ``clock_report``, which stays open on its pending row:

==================  ====================================  =================
Check               route13                               route12
==================  ====================================  =================
clock_report        skew 0.409 ns, insertion 3.273 ns at  0.428, 3.270 ns
                    ss; 0.202 and 1.255 ns at ff
trunk off met3/4    469.2 um (open)                       475.8 um
reserved_tracks     0 outside SRAM outlines (passes)      0
padding_count       0 inside padding (passes)             5
utilisation         48.1% (165,190 cells)                 48.1%
scan_shift          all eight chains pass                 not run
windows             W = 1 and W = 3 benches pass          not run
==================  ====================================  =================

Hand-off
--------

``make handoff`` built the views from the parasitics-only run in about 2 min at 4 jobs
(the LEF abstract of 66,131 bytes, three Liberty models of about 97 kB,
the GDS, netlist, SPEF and SDC). ``make handoff-check`` fails on 8 met5
supply pieces off the chip grid (the short straps at the top and bottom
edges, over the SRAMs' x ranges); pins, outline, obstructions and the
reserved tracks pass (796 tracks open, 0 block met4 shapes on them
outside the SRAM outlines).

``make report`` took 888 s and missed only on the trunk's layers
(305.0 um by its own count, doc/routed_report.rst); idle is 0.8% of the
standard cells' 160.68 mW.

Release run
-----------

``signoff run signoff/ppmrx.toml --release -j 6 --out build/signoff/release``
ran in a clone of commit 0ad42e6 (a882a1a with route13's views committed)
whose build folder was route13's, beside the whole run, and took 48 min::

  SIGNOFF FAIL ppmrx (not signed off): 23 passed; failed: mutants, routing,
  ir, drc, slack, rebuilt, record

* ``rebuilt`` passed all four views; it failed only on the pending row for
  the old views, which has left.
* ``mutants``: 25 of 30 (83.3% against 85%), which the release bars do not
  take as open.
* Routing, IR, DRC and slack: failed only on their stale pending rows, as
  in the whole run.
* ``record``: cell area, wire length and excepted endpoints against the
  run table of that commit, from before route13; the table renewed by the
  whole run (``--record``) is committed after it.

At the later commits only mutants and the own ``clock_report`` stay open;
no release run has been made at them.

Earlier records called route11's failing register "beside its macro". It
is not: on route12's database the register stood at x = 2,519 um, while
bank 1's SRAM spans x = 169 to 852 um, and its read data pass 20 wire
buffers. The useful-skew pad covers the miss; placing the read-data
registers at their macros is not done.
