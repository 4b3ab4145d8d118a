Routed report of run route20
============================

``make report`` writes the hand-off report of the routed block to
``build/report/report.txt``. Its first part (``scripts/routed_report.py``)
reads the final database once and reports reserved-track occupancy, clock
wire by layer and padded instances. Its second part
(``scripts/power_report.py``) runs the bench's workload on the routed
netlist and reports standard-cell power at full load and at idle on
sign-off's extracted parasitics. The target runs after ``make signoff``,
whose netlist and SPEF it reads. Both parts always run, and the target
fails when a check misses or cannot run.

The figures below come from run route20 (a clean build of commit a2a8d78,
RTL of commit 46c8ea4): its final database and the netlist and
typical-corner SPEF of sign-off's parasitics-only run
(``build/signoff/extract``), read by ``make report`` at that commit (its
run label reads ``run20``). The target took 998 s and failed on one miss,
the clock trunk's layers.

Reserved tracks
---------------

The reserved tracks are the met4 tracks at x = 0.46 + 3.68 n um (796 on
this die). A shape is on a track when it comes within 0.45 um of the
track's centre (half the minimum width plus the minimum spacing). Every
met4 shape of the block is tested: wires and vias of the routed nets,
supply wires and vias, pins and fill. A shape is inside an SRAM when the
SRAM outlines cover all of its part on the track.

=================================  ==================
SRAM                               Access shapes
=================================  ==================
``u_channel_buffer/u_bank0``       61
``u_channel_buffer/u_bank1``       67
``u_channel_buffer/u_bank2``       61
``u_channel_buffer/u_bank3``       60
``u_decoder/u_extrinsic/u_bank0``  25
``u_decoder/u_extrinsic/u_bank1``  26
``u_decoder/u_extrinsic/u_bank2``  29
``u_decoder/u_extrinsic/u_bank3``  26
=================================  ==================

Of 40,215 met4 shapes, none lies on a reserved track outside the SRAM
outlines (route7: 177). The 355 access shapes inside the outlines are the
wires and vias at the SRAMs' met4 edge pins, which the run-time LEF copies
declare from 0.45 um inside the macro edge. 92 tracks carry a shape and 704
carry none.

Clock wire by layer
-------------------

The trunk runs from the ``slot_clk`` pin through the entry buffer and the
pad chains to the five root gates, and on to the first buffer of each
subtree (36 nets, by the same walk as ``scripts/clock_report.py``).
Lengths are centre to centre of each routed segment.

=======  ==============  ===============  ========
Layer    Trunk (um)      Rest of tree     reg_clk
=======  ==============  ===============  ========
met1     8.6             98,687.6         951.2
met2     46.7            90,698.5         539.7
met3     505.8           56,000.9         640.4
met4     1,629.3         28,004.9         74.4
total    2,190.4         273,391.8        2,205.6
=======  ==============  ===============  ========

Of the trunk's wire below met3, 17.1 um lies within 1 um of a pin (pin
access) and 38.2 um in 10 segments beyond it, all on ``clock_net_92``
(route18: 293.0 um in 115 segments), so the check misses. That net's wire was
dropped by the ECO when a copy of one of its loads joined it, and the
router drew it again (runs/route20.rst). The other 35 trunk nets keep the
pre-route's met3 and met4 wire. ``scripts/clock_report.py`` reads the same
38.2 um.

Padded instances
----------------

Cells with five or more signal pins carry one site (0.46 um) of padding on
each side: 20,966 instances of 67 masters, 17,116 of them scan flops.

* 20,956 have a free site on each side.
* 10 stand at a row end on one side, where no cell can stand.
* None has a neighbour inside the padding. The check passes.

Idle and full-load power
------------------------

The workload bench runs on sign-off's netlist of the final database in
Verilator (463 s to build, 15 s to run), with the kit's SRAM models. Power
is read at tt with the SPEF of sign-off's extraction. The windows are the
bench's own: full load from 114,158 to 433,953 ns (24,984 cycles), idle
(link down, no valid slots) from 544,186 to 565,946 ns (1,700 cycles).

===============  ==========  ========
mW               Full load   Idle
===============  ==========  ========
Sequential       69.415      0.298
Combinational    52.766      0.000
Clock            40.385      1.218
Total            162.554     1.516
===============  ==========  ========

Idle takes 0.9% of full load for the standard cells, against the limit of
15%. By unit, the decoder draws 147.066 mW at full load and 0.001 mW at
idle. By clock domain, ``slot_clk`` cells draw 162.236 and 1.188 mW, and
``reg_clk`` cells 0.329 mW in both windows. The eight SRAMs add 5 mW each,
an estimate (the kit's Liberty gives 28.987 mW at full load and 0.109 mW at
idle for all eight), for 202.6 mW in all. Every non-internal pin takes its
activity from the VCD except 375 clock pins, whose activity comes from
their clocks.
