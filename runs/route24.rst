Run route24: clock nets drawn without antenna diodes
====================================================

Route24 is a clean clone of commit f0edb1d (RTL of c34ad37) run by
``make final NUM_CORES=9`` from an empty build folder. Its RTL carries a
partial mend of the tracker refusal (b4bfb86 completes it), so the run
tries the flow and is not a candidate for sign-off. It tests two changes:

* the clock pre-route joins every gate's landing at met4 (commits f0edb1d
  and 3be0655), so that no met3 wire reaches a gate without the driver;
* the ECO pads a leaf behind it where its input net is drawn, and only
  where its earliest sink is more than 0.5 ns before the latest (f0edb1d).

The clone was brought forward to 3be0655 before global routing had
finished, so the pre-route step ran that commit's script. The make run
was stopped when the step had written its database, the routing stamp's
hash was renewed by make, the stamp touched, and ``make final
NUM_CORES=11`` went on from detailed routing.

Why the joins at met4
---------------------

In route23 the ECO found 88 antenna nets on the router's database, 36 of
them clock nets drawn by the pre-route, each with a met3 side-area ratio
over 400 at a buffer's input. A met3 wire of the drawing that reaches a
gate through met3 and the layers below, and not the driver, is charged to
that gate alone at the met3 step. The diodes that the ECO then put on
those nets cost them their fixed wire. Each gate's landing now runs at
most 5 um on met3 to a via up to met4, where the net joins it, and that
met3 is closed to the net's other paths. Met3 that reaches the driver
carries the driver's diffusion.

``check_antennas`` on the drawn nets alone, on route22's global-routing
database:

==========================================  ===================
Drawing                                     Antenna nets
==========================================  ===================
route23's (commit e2a3a2b)                  35
joins at met4 (f0edb1d)                     1 (clock_net_184)
landings closed from the start (3be0655)    0
==========================================  ===================

``clock_net_184`` had a met3 path, drawn before its gate's turn, that ran
through that gate's landing (ratio 533). Commit 3be0655 closes every
gate's landing to the other pins' paths before any path is drawn.

Flow
----

=======================  ============================================
Stage                    Result
=======================  ============================================
Synthesis                4 min 28 s
Global placement         33 min 39 s
Resizing                 13 min 50 s
Clock tree               8 min 40 s; branches 2.905 to 3.219 ns
                         at placement, target 3.128 ns
Global routing           47 min 54 s
Pre-route                about 13 min. Trunks 35 and 2 nets, first
                         attempt. Branches 191 of 193 drawn (met2
                         211.7, met3 61,357.1, met4 40,818.4 um);
                         ``clock_net_216`` and ``clock_net_250`` left
                         to the router
Detailed routing         about 1 h 23 min at 11 threads beside other
                         jobs, 83,398 violations after pass 0,
                         0 at the end
=======================  ============================================

The clock after detailed routing
--------------------------------

``scripts/clock_report.py`` on the router's database:

==========  ==========  ==============  ==========  ==============  ===================
Clock       Skew, ss    Insertion, ss   Skew, ff    Insertion, ff   Trunk off met3/met4
==========  ==========  ==============  ==========  ==============  ===================
slot_clk    0.490 ns    3.289 ns        0.214 ns    1.240 ns        0.0 um, 35 nets
reg_clk     0.030 ns    1.171 ns        0.013 ns    0.456 ns        0.0 um, 2 nets
==========  ==========  ==============  ==========  ==============  ===================

The latest ``slot_clk`` sink is a register of the extrinsic bank 0
(3.289 ns); route23 read 0.552 and 3.471 ns, with an SRAM clock pin
latest. ``check_antennas`` on the same database finds 49 nets, none of
them a clock net (route23: 88, 36 of them clock nets).

The first ECO round
-------------------

=====================  ===================================================
Step                   Result
=====================  ===================================================
Repair (about 16 min)  14 slew and capacitance misses, 49 antenna nets;
                       clock: 862 leaves, sinks 2.799 to 3.289 ns, spread
                       under the 0.5 ns band, so no pads; 1 useful-skew
                       pad; 192 new or resized cells, 169 new diodes;
                       106 nets routed again; 228 of 228 fixed nets kept
                       (route23: 441 nets, 141 of 227)
Routing                stuck at 603 violations from the 5th pass to the
                       20th (315 shorts, mostly met3, and 257 Min Area,
                       mostly met1, between signal nets)
Antenna pass 1         37 nets; after pin access and routing again,
                       917 violations, 122 after the next pass, 0 at
                       the end
Antenna pass 2         4 nets
=====================  ===================================================

Why the first routing stuck at 603 violations and the next routing,
which began with a fresh pin access, cleared them has not been found.
In route23 the same step ended at 0 by itself.

Route24 was in the first round's Min Area pass when this record was
written, so the clock after the ECO has not been measured, and no GDS or
sign-off run exists.
