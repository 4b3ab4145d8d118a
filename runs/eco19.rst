Run eco19: the pre-routed clock trunk through the ECO stage and sign-off
========================================================================

Eco19 restarts from the stage that changed. Its input is route18's build
folder (a clean build of commit 3ccbcbb, runs/route18.rst) with the
trial's pre-routed trunk (runs/trunk.rst) in place of route18's own
routing: ``5_1_grt.odb`` with the trunk drawn as FIXED met3 and met4 wire
by ``flow/trunk_preroute.py``, and the detailed routing of that database
at 6 threads, 0 violations. Synthesis, placement, the clock tree and
global routing are route18's, and the flow repeats them exactly at 8
threads (route17 and route18 gave the same global routing to the micron).
The pre-route is now the flow's step after global routing (``make
route``), with the same arguments. From the ECO stage on, eco19 runs
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on the commit named
below. It is not a clean-checkout build.

Attempts
--------

=========  ========  ============================================================
Attempt    Commit    Result
=========  ========  ============================================================
1          277c9ff   stopped in round 1 before any repair:
                     ``[ERROR ANT-0016] Cannot create wire for net clk_csr``
2          93fda94   stopped in round 1's routing session, in the antenna repair
                     (signal 11 in ``RepairAntennas::setDiodeLoc``)
3          cda835e   round 1 closed every slew and capacitance miss; round 2
                     stopped in the router's guide processing (signal 6 in
                     ``GuideProcessor::genGuides``) after padding 744 leaves
4          c5b68e0   below
=========  ========  ============================================================

* Attempt 1. The antenna repair rebuilds a wire from the global-routing
  guides for every net that is not typed ROUTED, and the pre-route had
  typed the trunk nets FIXED. ``dbWire::create`` then fails on a net that
  already has a wire. The router reads the type of each path, and the DEF
  writer writes each path's own type, so the ECO now types these nets
  ROUTED and leaves their paths FIXED (36 nets).
* Attempt 2. The ECO's new step for long clock nets (below) removed one
  antenna diode. The antenna repair names its diodes ``ANTENNA_<n>`` from
  the first free number on, without checking the names after it, so the
  next diode took a name in use and ``dbInst::create`` returned nothing.
  The ECO now fills each gap in the numbers with the highest-numbered
  diode before it writes the DEF (round 1 of attempt 3: 5,411 diodes, 1
  renamed).
* Attempt 3. Round 1 saw 31 slew and capacitance misses at ss and
  repaired all of them: round 2 saw none. It moved clock_pad30481 and
  clock_pad30482 (route18's two misses) to the middle of their nets, and
  put a clkbuf_16 repeater in the middle of ``clock_net_136``, a 4-load
  branch net behind an inv_16. The repeater made that branch's sinks the
  latest of all: sinks at ss spread from 2.939 to 3.721 ns before round 2
  (2.799 to 3.443 ns before round 1), over the 3.5 ns insertion limit.
  Round 2 then padded 744 leaves with 1,210 clock pads, setup read
  -0.122 ns, and its routing session stopped in the router. The repeater
  was replaced by a copy of the driver beside it, which takes the far
  half of the loads, so that no sink gets later. What made the router
  stop was not found; attempt 4 shows whether it comes back without the
  mass padding.

Attempt 4: ECO rounds
---------------------

The three rounds took 2 h 4 min at 8 threads (16:47 to 18:51), fill and
GDS 5 min. Figures at ss on each round's own extraction, before its
repairs:

=====  =================  ====================  ==================  ========
Round  Slew/cap misses    Clock sinks (ns)      Setup WNS (TNS)     Hold WNS
=====  =================  ====================  ==================  ========
1      31                 2.799 to 3.443        -0.081 (-0.081)     -0.112
2      0                  2.941 to 3.406        -0.122 (-0.177)     +0.039
3      12 (one net)       2.984 to 3.404        +0.108 (0)          +0.056
=====  =================  ====================  ==================  ========

* Round 1: 37 antenna nets, 538 clock pads in front of 526 leaves. Three
  clock nets missed slew behind an inv_16: clock_pad30481 and
  clock_pad30482 were moved to the middle of ``clock_net_20`` and
  ``clock_net_28`` (one diode removed), and ``clock_branch_135_copy1``
  took 2 of the 4 loads of ``clock_net_136``. 714 new or resized cells,
  791 nets routed again, antenna passes of 59 and 8 nets, 45 Min Area
  shapes found and none left.
* Round 2: 8 clock pads; setup repair by 11 resized cells (-0.122 to
  +0.106 ns on the round's estimate); 45 new or resized cells, 44 nets
  routed again. Its routing session, where attempt 3 stopped, ran through.
* Round 3: 3 clock pads, one driver sized up; 8 cells, 12 nets routed
  again. Its own routing is not extracted again by the stage.

The pre-routed trunk did not survive the rounds. ``scripts/clock_report.py``
on the final database reads 294.2 um of trunk wire off met3 and met4
(102.5 um on met1, 240.4 um on met2 with 48.6 um of it pin access), where
the trial's routed database read 0.0. After round 1 every trunk path is
ROUTED. The ECO had typed the trunk nets ROUTED for the antenna repair and
left them so, and the router writes back the wiring of each net not typed
FIXED as ROUTED wire, which later routing then moved at the root gates'
pins. Commit aaf057c types them FIXED again before the DEF is written and
whenever the router runs, and keeps the list of the nets that still have
their wire. That change has not yet run in an ECO round.

Skew and insertion delay from ``scripts/clock_report.py`` on the final
database: 0.395 ns and 3.402 ns at ss, 0.232 ns and 1.321 ns at ff
(route18: 0.400/3.446 and 0.215/1.316).

Attempt 4: sign-off
-------------------

``make signoff`` then ran sign-off's extraction alone (1,056 s), ``make
handoff``, the whole run and the own checks. The whole run read::

  SIGNOFF FAIL ppmrx (not signed off): 26 passed; failed: electrical,
  rebuilt; open: mutants

* ``electrical``: 19 of 20 items pass, every slew, capacitance and fanout
  limit at every corner in both modes. The 20th says that nothing fails
  under the pending row ``ppmrx:electrical`` any more, and the row is
  removed.
* ``rebuilt``: the committed views were route18's. Eco19's views are now
  copied into ``views/`` (the abstract is unchanged, the three models
  differ in 233 to 247 entries). ``make handoff-check`` passes on them.
* ``mutants``: 25 of 30, open as before.

=====================  =========================================================
Check                  eco19 (route18)
=====================  =========================================================
Setup, ``func``        +0.106 ns at ss (+0.111), +2.569 ns at tt, +3.613 ns at
                       ff; TNS 0. Paths through the SRAMs are estimates
Setup, ``shift``       +6.186, +9.166 and +10.438 ns; TNS 0
Hold, both modes       +0.321 ns at ss, +0.127 ns at tt, +0.055 ns at ff
Clocks                 sign-off skew 0.381 ns (0.381), latency 3.009 ns at
                       ss, port skew 0.237 ns (0.270)
Electrical             0 pins (3)
Routing, DRC           0 markers, 0 DRC errors
LVS, antenna           pass
IR drop (static)       0.55% (9.90 mV), SRAMs at 5 mW each (estimate)
Power                  197.0 mW at tt (197.2)
Placement              165,622 placed cells, die 5,744,670 um2
Wire                   5,570,093 um (5,580,630)
=====================  =========================================================

``make report`` misses only on the trunk's layers, now by the same trunk
definition as ``scripts/clock_report.py`` (294.2 um in both). Reserved
tracks: 0 shapes outside the SRAM outlines, 355 access shapes inside.
Padding passes (20,966 padded). Idle is 0.9% of the standard cells'
162.53 mW at tt, and 202.5 mW in all with the SRAMs at 5 mW each (an
estimate).
