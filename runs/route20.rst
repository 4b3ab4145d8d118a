Run route20: a clean build of commit a2a8d78 to GDS, judged by a whole sign-off run
===================================================================================

Route20 runs ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a
fresh clone of commit a2a8d78 with an empty build folder, on a new
machine. It is the first clean build of the current flow: the trunk
pre-route after global routing (``flow/trunk_preroute.py``), and the ECO
stage that splits long clock nets and keeps the pre-routed trunk nets
typed FIXED while the router runs (commits c5b68e0 and aaf057c). The RTL
is that of commit 46c8ea4, as in route18 and eco19.

Once ``make final`` was done (3 h 55 min after the start), the sign-off
steps of ``make signoff`` ran side by side, as for route18: the whole
sign-off run (``-j 8 --record``), sign-off's parasitics-only run followed
by ``make handoff``, ``make handoff-check`` and ``make report``, and
``scripts/own_checks.sh``.

Flow
----

=======================  ============================================
Stage                    Result
=======================  ============================================
Synthesis                2 min 27 s, 146,094 cells, as route18
Global placement         23 min, converged at iteration 842 (GPL-1001),
                         utilisation 46.7% (placer), as route18
Resizing                 9 min 33 s
Clock tree               6 min 5 s
Global routing           61 min with its repairs, 7,778,025 um, the
                         same to the micron as route17 and route18 at
                         8 threads
Trunk pre-route          36 nets drawn, 0 failed: met2 17.7 um (pin
                         landings), met3 517.8 um, met4 1,653.8 um
Detailed routing         34 min, 78,116 violations after pass 0
                         (route18: 78,468), 0 at the end
ECO rounds 1 to 3        1 h 28 min in all (below)
Supply, fill and GDS     5 min
=======================  ============================================

Global routing repeats route18's result at 12 threads as at 8. Detailed
routing is again the first stage that differs.

ECO rounds
----------

Figures at ss on each round's own extraction, before its repairs:

=====  =================  ====================  ==================  ========
Round  Slew/cap misses    Clock sinks (ns)      Setup WNS (TNS)     Hold WNS
=====  =================  ====================  ==================  ========
1      25                 2.799 to 3.443        -0.095 (-0.118)     -0.110
2      0                  2.992 to 3.421        -0.149 (-0.235)     +0.056
3      0                  3.021 to 3.419        +0.142 (0)          +0.056
=====  =================  ====================  ==================  ========

* Round 1: 43 antenna nets, 544 clock pads in front of 533 leaves. The
  same three clock nets as in eco19 missed slew behind an inv_16:
  clock_pad30481 and clock_pad30482 moved to the middle of
  ``clock_net_20`` and ``clock_net_28``, and ``clock_branch_135_copy1``
  took 2 of the 4 loads of ``clock_net_136``. 730 new or resized cells,
  796 nets routed again, antenna passes of 59 and 6 nets. 35 of the 36
  pre-routed trunk nets kept their FIXED wire (below).
* Round 2: 3 clock pads; setup repair by 12 resized cells on the
  channel-buffer read-data path (-0.149 to +0.140 ns on the round's
  estimate); 40 new or resized cells, 37 nets routed again.
* Round 3: nothing to repair but 1 antenna net; 5 cells, 4 nets routed
  again.
* Each round's router check after its last pass found Min Area shapes
  (33, 23 and 26) and routed their nets again until none was left. It
  also lists 13 ``NS Metal`` markers on li1, each 2 nm tall, at cell pins
  on two rows (y = 679.404 um and one at 1,500.5 um), in every round.
  They are on cells' own li1, which no routing step draws.

The trunk
---------

``scripts/clock_report.py`` on the final database reads 38.2 um of trunk
wire off met3 and met4 (eco19: 294.2 um), all of it on one net,
``clock_net_92`` (8.3 um of met1 and 29.9 um of met2, at its pins). The
other 35 trunk nets kept the pre-route's met3 and met4 wire through all
three rounds (``35 of 36 FIXED nets kept`` in round 1, 35 of 35 after),
so commit aaf057c does what it was written for.

``clock_net_92`` is the input net of ``clock_branch_135``, whose output
net ``clock_net_136`` got a copy of its driver in round 1. The copy's
input joins ``clock_net_92``, so the net's pins changed, the ECO dropped
its wire, and the router drew it again as ordinary ROUTED wire, which
drops to met1 and met2 at the new pins. The split of ``clock_net_136``
is the same in eco19 and route20, since both start from the same global
routing. Not yet tried: draw a trunk net whose pins change again with
``flow/trunk_preroute.py --nets`` inside the ECO, with the routed
signal wiring as obstacles, or split that branch net before the trunk is
pre-routed.

Sign-off
--------

The whole run (``-j 8 --record``, 2,768 s) read::

  SIGNOFF FAIL ppmrx (not signed off): 27 passed; failed: rebuilt;
  open: mutants; not applicable: lock, frozen, levels, faults, record

* ``rebuilt`` found no ``build/handoff/ppmrx.lef``: it ran at the start of
  the whole run, while ``make handoff`` was still waiting for sign-off's
  extraction beside it. With route20's abstract and models copied into
  ``views/``, ``signoff run --only rebuilt --out build/signoff/rebuilt``
  passed all four. The abstract equals eco19's byte for byte; the models
  differ. Held against eco19's committed models, route20's rebuilt ones
  fail in 157 (ff), 223 (tt) and 248 (ss) entries by more than 1%, such
  as a setup constraint of ``ap0_valid`` at ss, 0.821 against 0.834 ns.
  Detailed routing differs from run to run, so committed models pass
  ``rebuilt`` only against the build that made them.
* ``mutants``: 25 of 30, open as before.
* ``lock`` is not applicable in a clone that stands alone, as in CI.

=====================  =========================================================
Check                  route20 (eco19)
=====================  =========================================================
Setup, ``func``        +0.142 ns at ss (+0.106), +2.568 ns at tt, +3.604 ns at
                       ff; TNS 0. Paths through the SRAMs are estimates
Setup, ``shift``       +6.121, +9.132 and +10.417 ns (+6.186, +9.166,
                       +10.438); TNS 0
Hold, both modes       +0.321 ns at ss, +0.127 ns at tt, +0.056 ns at ff
Clocks                 sign-off skew 0.382 ns (0.381), latency 3.012 ns at
                       ss, port skew 0.249 ns (0.237), clock slew 132 ps
Electrical             0 pins (0), 19 of 19 items
Routing, DRC           0 markers, 0 DRC errors
LVS, antenna           pass
IR drop (static)       0.55% (9.90 mV), SRAMs at 5 mW each (estimate)
Power                  197.0 mW at tt (197.0)
Size                   142,513 logic cells, 146,094 synthesised
Placement              165,617 placed cells, die 5,744,670 um2
Wire                   5,570,862 um (5,570,093), 1,108,911 vias
=====================  =========================================================

Own checks and hand-off
-----------------------

==================  =======================================  ===============
Check               route20                                  eco19
==================  =======================================  ===============
clock_report        skew 0.397 ns, insertion 3.418 ns at     0.395, 3.402
                    ss; 0.232 and 1.329 ns at ff
trunk off met3/4    38.2 um on one net (open)                294.2 um
reserved_tracks     0 outside SRAM outlines, 355 inside      0, 355
padding_count       0 inside padding (passes)                0
utilisation         49.4% (165,617 cells)                    not read
scan_shift          all eight chains pass                    pass
windows             W = 1 and W = 3 benches pass             pass
idle_power          1.1% of 163.0 mW (RTL activity,          not seen
                    estimate)
handoff-check       passes, 36 of 36 met5 straps per supply  passes
                    on the chip grid
==================  =======================================  ===============

``make report`` (998 s) misses only on the trunk's layers (38.2 um, the
same trunk definition as ``scripts/clock_report.py``). Idle is 0.9% of the
standard cells' 162.55 mW at tt on the final netlist's own workload run,
and 202.6 mW in all with the SRAMs at 5 mW each (an estimate). The
excerpt is in doc/routed_report.rst.

What it decided
---------------

* The flow of commit a2a8d78 builds clean from an empty folder to a
  database that passes every sign-off check but the mutant bar, with the
  views of the same build committed.
* Keeping the pre-routed trunk nets FIXED through the ECO holds 35 of 36
  trunk nets on met3 and met4; the last one is a net whose pins the ECO
  changes.
* Global routing and everything before it repeat at 12 threads as at 8.
