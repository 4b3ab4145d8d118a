Run route28: the layout of the tracker's lean bound
===================================================

Route28 lays out the RTL of commit f03f4e1, in which a lean counts only
when evidenced (design review, row 29), from an empty build folder by
``make final NUM_CORES=12``. The flow is route27's with two changes: the
front slice is 166.06 um (commit f03f4e1), and the ECO routes a net that
its diode passes leave on the antenna rule again off met1 (commit
9756794, committed before the ECO stage began).

A first start on the RTL of commit 54c9f43 stopped in the floorplan step:

.. code-block:: text

   region front: 155541 um2 in 301532 um2 of rows, 51.6%
   region decoder: 1158892 um2 in 2491126 um2 of rows, 46.5%
   floorplan: region fill above 45% or misfit: front

The tracker had grown from 66,544 to 84,268 um2 in synthesis, and the
estimate for the whole core was 47.08%, so no slice width could hold both
regions. The lean logic of f03f4e1 (bound at (L + E) / 4, the decision in
the interval's last cycle) took the tracker to 79,254 um2, and the slice
widths that the script was run at gave:

=========  ============  ==============
Slice, um  Front region  Decoder region
=========  ============  ==============
155.48     49.6%         46.5%
163.76     47.1%         46.7%
164.22     47.0%         46.8%
166.06     46.5%         46.8%
=========  ============  ==============

Flow
----

=======================  ============================================
Stage                    Result
=======================  ============================================
Synthesis                150,354 cells with the eight SRAMs (route27:
                         147,858)
Global placement         32 min 45 s at 12 threads beside other jobs.
                         It diverged at iteration 800 and went back to
                         iteration 744 (GPL-0999, overflow 0.208);
                         route27 converged at iteration 844 (overflow
                         0.0995). Utilisation 46.8% at first placement
                         (``scripts/check_floorplan.py``, which passes)
Resizing                 11 min 9 s
Clock tree               9 min 42 s; second balance 389 pads, 158
                         branches from 2.868 to 3.150 ns, target
                         3.123 ns
Global routing           49 min 14 s beside other jobs, 8,139,978 um
                         (route27: 8,037,968), no overflow; its repair
                         took setup at ss from -0.145 to +0.103 ns (its
                         own estimate) with 3 buffers and added 46 hold
                         buffers
Trunk pre-route          27 trunk nets drawn; 204 of 205 branch nets
                         drawn (``clock_net_26`` left to the router)
=======================  ============================================

Detailed routing first ran at 12 threads beside the bench at W = 1 and
3, a mutant run and sign-off's early run, and was stopped in its eleventh
iteration with 117 violations, 1 h 55 min after it began. It ran again
from the global-routing database, alone, at 12 threads: 1 h 41 min, 16
iterations, with the same counts iteration by iteration as far as the
first start went (88,217 after the first, 2,117 after the fifth, 117
after the tenth), then 57, 38, 37, 37, 1 and 0. Wire length 5,848,265 um
(met1 1,942,768, met2 1,864,829, met3 1,705,643, met4 335,024).

ECO
---

The ECO began at 14 threads (``make final NUM_CORES=14``; the stage's
hash does not hold the thread count), with commit 49f792b's key for each
round's database, so that a stopped build goes on from the round it
stopped in. Each round's figures are from its own extraction at ss
(``flow/eco.tcl``), on the database that the round before wrote.

=====  ===============================  ===================================
Round  Before the repair                Result
=====  ===============================  ===================================
1      setup -0.037 ns at the scan      5 repeaters on long nets, 2 drivers
       enable of ``u_channel_buffer/    sized up, 1 port buffer; setup
       u_bank0/p1_rdata[1]``, hold      repair 3 resized and 1 cloned
       -0.029 ns; 167 slew and          (+0.103 ns, its estimate), 3 hold
       capacitance violations; 60       buffers; 230 diodes. Routing: a
       antenna nets                     first attempt stopped and one net
                                        lost its wires; 41, 4 and 2
                                        antenna nets after the passes, the
                                        last two moved off met1; 32 Min
                                        Area nets routed again, 3, 1 and 1
                                        antenna nets after the passes that
                                        follow; 12 markers left, none Min
                                        Area. Routing 2 h 2 min
2      setup +0.061 ns, hold +0.055     1 repeater (895 um), 2 drivers
       ns; 4 slew and capacitance       sized and 2 buffers by the
       violations; 1 antenna net        resizer; setup repair 1 resized
                                        (+0.083 ns, its estimate). Routing:
                                        2, 1 and 1 antenna nets after the
                                        passes, ``net34590`` moved off met1
                                        again; 26 Min Area nets routed
                                        again, then 1 and 0 antenna nets;
                                        12 markers left, none Min Area, no
                                        antenna net left. Routing 1 h 3 min
3      setup +0.080 ns, hold +0.055     2 repeaters (834 and 844 um); 6
       ns; 59 slew and capacitance      nets routed again. Routing: 1 and
       violations on 3 nets; 0          0 antenna nets after the passes;
       antenna nets                     26 Min Area nets routed again, 0
                                        antenna nets after them; 12
                                        markers left, none Min Area, no
                                        antenna net left. Routing 30 min
=====  ===============================  ===================================

Each call of the detailed router in a round took 10 to 14 minutes, about
half of it in pin access. Round 1 called it nine times (the first
stopped), against four in each of route27's rounds (44 and 42 minutes).

Round 1 left one net on the antenna rule:
``u_decoder/u_extrinsic/u_bank3/net34590``, from the buffer ``wire34591``
(buf_16) 810 um to the ``csb1`` pin of ``u_decoder/u_extrinsic/u_bank3``'s
SRAM, with 55 diodes. With its met1 moved to met3 by the pass after the
diode passes, ``check_antennas`` on the round's database read:

.. code-block:: text

   Pin:   u_decoder/u_extrinsic/u_bank3/u_macro/csb1 (sky130_sram_1kbyte_1rw1r_8x1024_8)
     Layer: met3
       Partial area ratio: 19585.33
       Required ratio: 12163.40 (Side area) (VIOLATED)

More diodes and a move to another layer do not shorten the wire into the
SRAM's small gate. Commit 08ab782 adds a stage after the rounds
(``flow/eco_antenna.tcl``): a signal net with one to four loads that is
still on the antenna rule gets a buf_8 repeater 30 um from its loads
towards its driver, outside the macros' 8 um margin, its diodes go, and
the result is routed by ``flow/eco_route.tcl`` as in a round. Run by hand
on round 1's database, it placed ``eco_antenna_repeater_1`` at
(2899.38, 451.52), by the SRAM pin, and wrote the DEF and guides. Its
routing was started at 2 threads beside round 2 and stopped unfinished.
Round 2's diode passes after its Min Area re-route then cleared
``net34590`` (10 more diodes), and round 3's check found no antenna net,
and round 3 ended with none left, so the stage should find nothing to do;
it has not yet run in a build.

Not reached
-----------

The three rounds ended at 19:42, 3 h 55 min after the ECO began. The
make that ran them had read the Makefile before commit 08ab782, so it
went on to the supply pins, fill and GDS without the antenna stage, and
wrote that GDS at 19:49 (the redraw after the ECO found only
``clock_net_26``, left to the router since the pre-route). The
next ``make final`` in the same build folder keeps the three rounds
(``eco_rounds.done``) and runs the antenna stage, then the supply pins,
fill and GDS again; then sign-off's extraction alone, ``make handoff``,
the whole sign-off run and the own checks. route28 has no sign-off run
or views yet, and ``views/`` keeps route27's.

Checks on this RTL
------------------

=====================================  =====================================
Check                                  Result
=====================================  =====================================
Bench (``signoff --only bench``)       16 of 16, the three ``track_split``
                                       cases in the ``dim_track`` run
Bench at W = 1 and 3, every run        12 of 12 and 11 of 12; ``dim_track``
(``scripts/bench_windows.sh``)         fails at W = 3 on ``fade`` only, as
                                       before; the ``track_split`` cases
                                       pass at both widths
Scheduler bench at WINDOWS = 3         pass, 20,000 ticks
Four-state run                         pass, 5,305 samples
Model tests                            57 passed
``model/track_sweep.py``               3 of 9,000 moved two or more slots
                                       off, 4 ended off
``check_floorplan.py`` on the placed   pass, 46.8%
database
``signoff run --early`` on it          5 passed
=====================================  =====================================
