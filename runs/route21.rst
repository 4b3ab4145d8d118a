Run route21: a clean build of the flush fix, to GDS and sign-off
================================================================

Route21 runs ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a
fresh clone of commit 697fbdf with an empty build folder. Its RTL differs
from that of route20 (commit 46c8ea4) in the step control alone: a 17-bit
line that ends framing at each flush's 17th step (the ``flush_twice``
case, doc/design_review.rst row 21). The build stopped twice at a check of
the flow's own, and each fix was committed and the clone brought forward
to it, so that each stage ran once on the inputs of its final commit:

=====================  =========================================================
Stop                   Cause and fix
=====================  =========================================================
Floorplan, 3 min in    ``floorplan: region fill above 45% or misfit: front``.
                       The fix's 17 flip-flops bring the front slice to
                       121,132 um2 of cells (with the 8% placement allowance)
                       in 263,171 um2 of rows, 46.03%, over the guard's 46%;
                       the decoder region reads 45.9%. Commit 3579a44 holds
                       each region to the placed check's band, 45 +- 2%. The
                       outline is unchanged. Synthesis (146,118 cells,
                       route20 146,094) was kept: its inputs did not change.
Trunk pre-route,       ``trunk_preroute: 33 nets drawn, 2 failed``: two
2 h after the start    2-pin nets of the tracker's clock-gate branch,
                       ``u_gate_tracker/net30599`` and ``net30598``, between
                       clock pads packed at the core's north edge (x = 2,338
                       to 2,356 um, y = 1,940 um), found no met3/met4 path
                       among the wires drawn before them. Drawn alone, both
                       routed at once. Commit 95b2f63 draws the failed nets
                       first in a new attempt of the whole set: attempt 2
                       left one other net of that branch, attempt 3 drew all
                       35 (met2 17.0 um, met3 860.5 um, met4 1,584.4 um).
                       Global routing ran again, since its stamp covers the
                       script, and gave the same 7,757,428 um to the micron.
=====================  =========================================================

Flow
----

=======================  ============================================
Stage                    Result
=======================  ============================================
Synthesis                2 min 42 s, 146,118 cells (route20 146,094)
Floorplan                outline unchanged; front slice 46.0%, decoder
                         region 45.9% (after commit 3579a44)
Global placement         22 min, converged at iteration 843 (GPL-1001),
                         utilisation 46.7% (placer, 46.698%)
Resizing                 10 min
Clock tree               6 min 16 s
Global routing           21 min (first pass) and 20 min 51 s (again,
                         after commit 95b2f63), 7,757,428 um with no
                         overflow both times; the two databases have the
                         same checksum
Trunk pre-route          35 nets in the third attempt (above)
Detailed routing         33 min 22 s, 77,866 violations after pass 0,
                         20 at pass 7 (met1: 7 spacing, 13 shorts), 0
                         after 14 passes
ECO round 1, repairs     4 min 30 s (below)
ECO round 1, routing     stopped after 3 min: the router aborted
=======================  ============================================

ECO round 1
-----------

Figures at ss on the round's own extraction, before its repairs, with
route20's round 1 in brackets:

* setup WNS -0.271 ns, TNS -0.589 ns (-0.095, -0.118); hold WNS
  -0.044 ns (-0.110);
* 43 slew and capacitance misses (25), 43 antenna nets (43);
* clock sinks from 2.954 to 3.824 ns, a spread of 0.870 ns (2.799 to
  3.443, 0.644). The round put 1,370 clock pads in front of 753 leaves
  (544 in front of 533), 1,615 new or resized cells and 1,814 nets to
  route again (730 and 796). 33 of the 35 pre-routed trunk nets kept their
  FIXED wire; ``clock_net_150`` and ``clock_net_28`` were split.

The latest sink, 3.824 ns, lies over the 3.5 ns insertion limit, and the
round's clock pads balance the early leaves up to it. A timing session
on the router's database with the round's slow extraction put the latest
arrivals on the ``outer_entry`` registers of window 0 (3.725 ns there; a
share of that session's nets took no parasitics, as the SPEF's names did
not all match), but the branch that makes them late was not traced.

The router's abort
------------------

The ECO's routing step (``flow/eco_route.tcl``, reading the round's DEF,
its one-segment copy and its guides) stopped 3 min in, after
``complete 100000 nets`` of the guide processing::

  /usr/include/c++/14/bits/stl_vector.h:1130: ... std::vector<std::map<int,
  boost::icl::interval_set<int> > >::operator[](size_type) ...
  Signal 6 received
  ...
   7# drt::io::GuideProcessor::genGuides(drt::frNet*, std::vector<drt::frRect>)

The same step, run again by hand on the same files at 12 threads, stopped
at the same point. The guide file holds guides on li1 to met4 only, none
outside the die; 265 reach past the last global-routing cell at the
north or east edge (route20's file, which routed, held 441). Which net's
guides the router rejects is not found yet, and the make run ended there
(``eco_rounds.done`` not written).

What it decided
---------------

* The flush fix adds 24 cells and fits the outline: global placement and
  global routing converge as before, with no overflow.
* Global routing repeats exactly: two runs on the same database at 12
  threads gave the same checksum.
* A trunk pre-route can fail on a set that a different order draws in
  full; commit 95b2f63 retries with the failed nets first.
* Open for the next run: the router's abort in the ECO's routing step,
  and the latest clock sink at 3.82 ns at ss in round 1, over the 3.5 ns
  insertion limit. No GDS, no sign-off run and no views came from
  route21; ``views/`` keeps route20b's.
