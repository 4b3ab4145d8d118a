Run route22: the first build of the tracker and drop mends
==========================================================

Route22 runs ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a
fresh clone of commit d891368 with an empty build folder. Its RTL differs
from route21's in the decoder control (a pending codeword is dropped, not
started, in the cycle in which the framer completes the other pair) and in
the tracker, the step control and the front end (the evidence bound,
aperture 0's group rule and the setting aside of refused candidates). The
build stopped once at a check of the flow's own, and the clone was brought
forward twice:

=====================  =========================================================
Stop or change         Cause and fix
=====================  =========================================================
Floorplan, 4 min in    ``floorplan: region fill above 45% or misfit: front``.
                       The new decision logic brings the front units to
                       135,916 um2 with the 8% placement allowance, 51.6% of
                       the 135.7 um slice's rows. Commit 1c7e470 widens the
                       slice to the 155.48 um that the outline solve gives
                       for this netlist, in the same die: front 45.1%,
                       decoder region 46.5%. Synthesis was kept.
Trunk pre-route        Commit 2ad8560 draws ``reg_clk``'s trunk as well. The
                       make run was stopped once global routing had written
                       its database, and the trunk step of that commit ran
                       by hand on it with the Makefile's own command line.
                       The routing stamp's hash was then renewed by make and
                       the stamp touched, so global routing was not run a
                       second time. Its own inputs (the tree's database, the
                       layer settings and the hooks) had not changed, and
                       global routing repeats exactly on the same inputs
                       (route21: the same database checksum twice).
=====================  =========================================================

Flow
----

=======================  ============================================
Stage                    Result
=======================  ============================================
Synthesis                4 min 18 s, 148,386 cells with the eight SRAMs;
                         sign-off's size check reads 144,790 logic
                         cells (route21 146,118 synthesised)
Floorplan                front slice 155.48 um, front 45.1%, decoder
                         region 46.5%
Global placement         34 min 41 s, converged at iteration 843
                         (GPL-1001), utilisation 47.1% (placer);
                         45.8% by ``scripts/check_floorplan.py``
Resizing                 11 min 21 s
Clock tree               11 min 34 s
Global routing           44 min 53 s, 7,995,292 um with no overflow
                         (route21 7,757,428); after its repair, setup
                         WNS +0.018 ns and hold +0.053 ns
Trunk pre-route          ``slot_clk`` 34 nets (met2 17.2, met3 1,100.6,
                         met4 1,724.5 um), ``reg_clk`` 2 nets (met2 3.4,
                         met3 638.6, met4 152.3 um), all in the first
                         attempt
Detailed routing         1 h 42 min, 80,556 violations after pass 0,
                         540 after pass 4, 0 after pass 9;
                         5,748,370 um of wire
ECO round 1              repairs 10 min; routing to 0 violations
                         (past the guide processing where route21
                         aborted); antenna pass 1 found 76 nets
                         and was routing its 129 diodes when this record
                         was written
=======================  ============================================

The stages ran beside other jobs on the 15 cores (another build at 6
threads until detailed routing, scripts and the bench), so
their times are longer than route21's at 12 threads.

The clock after routing
-----------------------

``scripts/clock_report.py`` on the router's database (before the ECO),
with its own extraction:

==========  ==========  ==============  ==========  ==============  ===================
Clock       Skew, ss    Insertion, ss   Skew, ff    Insertion, ff   Trunk off met3/met4
==========  ==========  ==============  ==========  ==============  ===================
slot_clk    1.352 ns    4.269 ns        0.628 ns    1.711 ns        0.0 um, 34 nets
reg_clk     0.036 ns    1.194 ns        0.015 ns    0.463 ns        0.0 um, 2 nets
==========  ==========  ==============  ==========  ==============  ===================

Both trunks keep their met3 and met4 wire through detailed routing, and
``reg_clk`` meets the skew and insertion limits. ``slot_clk`` misses
both: on the clock tree before routing, with placement parasitics, it
read 0.365 ns and 3.287 ns at ss.

A timing session on the router's database with ECO round 1's slow
extraction puts 652 of the 17,093 ``slot_clk`` register clock pins over
3.5 ns, all on window 0's outer recursion (``u_outer`` beta registers,
latest 4.269 ns). Their path from the port::

  u_gate_decoder/u_cell (sdlclkp_4)  clock_trunk_85  clock_branch_87
  clock_branch_89 (inv_16)  clock_pad30823  clock_branch_93
  clkbuf_leaf_15_clk_decoder_regs  beta_last_metric[22]/CLK

The input of ``clock_pad30823`` reads a 1.645 ns slew at ss, where the
other stages read 0.12 to 0.55 ns: the routed wire of ``clock_net_90``
(``clock_branch_89`` to its 4 loads) is far slower than the placement
estimate. ECO round 1 found no larger cell for ``clock_branch_89`` and
split the net (``clock_branch_89_copy1`` drives 2 of the 4 loads), then
put 3,501 clock pads in front of 827 leaves to bring the early ones
within 0.4 ns of the latest. On the router's database ``clock_net_90``
runs from ``clock_branch_89`` at (1,473, 993) um to its four loads at
about (563, 695) um, a span of 1,208 um, with 2,514 um of wire: met1
788.4, met2 1,265.8, met3 126.9 and met4 333.4 um. Its parent net
``clock_net_88`` (1,213 um on met2 to met4, 13.4 um of it on met2) and
the leaf net below it keep to met3 and met4. A long branch of the tree
laid mostly on met1 and met2 is what makes this branch late. Holding the
branch nets of the decoder's gated clock to met3 and met4 (as the trunk
is held), or buffering this 1.2 mm span, is the next step to judge at
global routing.

ECO round 1, before its repairs, also read 23 slew and capacitance
misses and 53 antenna nets, and kept all 36 fixed trunk nets. Its routing
step passed the guide processing at which route21's router aborted.

What it decided
---------------

* The new decision logic needs a 20 um wider front slice (commit
  1c7e470); the die is unchanged.
* ``reg_clk``'s trunk draws on met3 and met4 beside ``slot_clk``'s and
  keeps its wire through detailed routing, and ``reg_clk`` meets its
  clock limits.
* ``slot_clk``'s insertion delay after routing (4.269 ns at ss, on one
  branch of the decoder's gated clock) is the open closure item. It
  stands over the 3.5 ns limit before the ECO, and the ECO's clock pads
  can only bring early leaves up to the latest one.
* The make run was still in ECO round 1's antenna pass when this record
  was written, so route22 had made no GDS, no sign-off run and no views.
