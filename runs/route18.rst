Run route18: a clean build of commit 3ccbcbb to GDS, judged by a whole sign-off run
===================================================================================

Route18 runs ``make signoff SIGNOFF_FLAGS=--record`` (NUM_CORES = 8) in a
fresh clone of commit 3ccbcbb with an empty build folder, on a new machine.
Its flow inputs are those of 02db549: the north and south edge channels
that hold a whole met5 strap of each supply (20b6dab), and the extrinsic
row five rows higher (02db549). Route17, a clean build of 02db549, reached
detailed routing before a machine restart ended it; its global routing
(7,778,025 um, no overflow) is the one that route18 repeats to the micron.
Once ``make final`` was done, the sign-off steps of ``make signoff`` were
run side by side, as for route13: the whole sign-off run (``-j 7
--record``), sign-off's parasitics-only run followed by ``make handoff``,
``make handoff-check`` and ``make report``, and ``scripts/own_checks.sh``.

Flow
----

=======================  ============================================
Stage                    Result
=======================  ============================================
Synthesis                2 min 21 s; the netlist of the CI run of the
                         same commit (sha256 869df77d...)
Global placement         19 min, converged at iteration 842 (GPL-1001),
                         utilisation 46.7% (placer)
Clock tree               4 min 46 s
Global routing           42 min with its repairs, 7,778,025 um, usage
                         35.71%, no overflow (route16: 64 overflows)
Detailed routing         43 min, 78,468 violations after pass 0, 0 at
                         the end
ECO rounds 1 to 3        1 h 46 min in all (below)
Supply, fill and GDS     4 min
=======================  ============================================

ECO rounds
----------

Figures at ss on each round's own extraction, before its repairs:

=====  =================  ====================  ==================  ========
Round  Slew/cap misses    Clock sinks (ns)      Setup WNS (TNS)     Hold WNS
=====  =================  ====================  ==================  ========
1      21                 2.798 to 3.445        -0.081 (-0.087)     -0.103
2      3                  3.008 to 3.448        +0.118 (0)          +0.051
3      15                 3.025 to 3.446        +0.118 (0)          +0.051
=====  =================  ====================  ==================  ========

* Round 1: 48 antenna nets, 580 clock pads in front of 565 leaves, 3
  drivers sized up and the port buffer, 8 cells resized for setup and 4
  hold buffers; 748 new or resized cells, 781 nets routed again, two
  antenna passes (62 and 11 nets), 42 Min Area shapes found and none left.
* Round 2: 59 clock pads; 102 new or resized cells, 140 nets routed again;
  31 Min Area shapes found and none left.
* Round 3: 2 clock pads, one driver sized up; 7 cells, 7 nets routed again.
  The 15 misses it saw lie on three nets, and two of them are long clock
  branch nets whose driver is already an inv_16, which the round cannot
  size up. Its own routing is not extracted again by the stage.

Sign-off
--------

The whole run (36 min 43 s) read::

  SIGNOFF FAIL ppmrx (not signed off): 26 passed; failed: electrical,
  rebuilt; open: mutants

* ``electrical``: 3 pins over the 0.75 ns slew limit at ss in both modes,
  the clock pads at the far ends of ``clock_net_20`` (1,640.7 um from
  clock_branch_19, 0.776 ns, with an antenna diode beside the pad) and
  ``clock_net_28`` (1,545.2 um from clock_branch_27, just over 0.75 ns).
  Both drivers are inv_16, so the ECO's driver sizing has nothing larger,
  and it does not buffer clock nets. A fourth ECO round on the round-3
  database read the same 3 misses and changed nothing. The row stands in
  ``signoff/pending``. The fix is a repeater on such a net (or a shorter
  branch from the tree builder), not tried yet.
* ``rebuilt`` could not run, since the whole run started before ``make
  handoff`` had written the views. Once the views were built and copied
  into ``views/``, ``signoff run --only rebuilt`` passed all four.
* ``mutants``: 25 of 30, open as before.

=====================  =========================================================
Check                  route18 (route13)
=====================  =========================================================
Setup, ``func``        +0.111 ns at ss (+0.083), +2.598 ns at tt, +3.614 ns at
                       ff; TNS 0. Paths through the SRAMs are estimates
Setup, ``shift``       +6.173, +9.160 and +10.429 ns; TNS 0
Hold, both modes       +0.321 ns at ss, +0.127 ns at tt, +0.052 ns at ff
Clocks                 sign-off skew 0.381 ns (0.393), latency 3.015 ns at ss,
                       port skew 0.270 ns, clock slew 133 ps
Electrical             3 pins at ss in both modes (0)
Routing, DRC           0 markers, 0 DRC errors
LVS, antenna           pass
IR drop (static)       0.55% (9.91 mV), SRAMs at 5 mW each (estimate)
Power                  197.2 mW at tt (195.5)
Size                   142,513 logic cells, 146,094 synthesised
Placement              165,752 placed cells, die 5,744,670 um2
Wire                   5,580,630 um, 1,118,371 vias
=====================  =========================================================

Own checks and hand-off
-----------------------

==================  =======================================  ===============
Check               route18                                  route13
==================  =======================================  ===============
clock_report        skew 0.400 ns, insertion 3.446 ns at     0.409, 3.273
                    ss; 0.215 and 1.316 ns at ff
trunk off met3/4    375.7 um (open)                          469.2 um
reserved_tracks     0 outside SRAM outlines (passes)         0
padding_count       0 inside padding (passes)                0
utilisation         49.4% (165,752 cells)                    48.1%
scan_shift          all eight chains pass                    pass
windows             W = 1 and W = 3 benches pass             pass
handoff-check       passes, 36 of 36 met5 straps per supply  8 pieces off
                    on the chip grid                         the grid
==================  =======================================  ===============

The end utilisation is higher than route13's because the wider edge
channels took rows. ``make report`` (785 s) misses only on the trunk's
layers (293.0 um by its own trunk definition); idle is 0.9% of the
standard cells' 162.77 mW at tt, and 202.8 mW in all with the SRAMs at
5 mW each (an estimate). Its reserved-track count is 0 outside the SRAM
outlines and 354 access shapes inside them.

The pre-routed trunk trial on this run's global-routing database is in
runs/trunk.rst.
