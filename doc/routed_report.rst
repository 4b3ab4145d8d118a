Routed report of run route18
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

The figures below come from run route18 (a clean build of commit 3ccbcbb,
RTL of commit 46c8ea4): its final database and the netlist and
typical-corner SPEF of sign-off's parasitics-only run
(``build/signoff/extract``), read by ``make report`` at that commit. The
target took 785 s and failed on one miss, the clock trunk's layers.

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
``u_channel_buffer/u_bank0``       59
``u_channel_buffer/u_bank1``       68
``u_channel_buffer/u_bank2``       62
``u_channel_buffer/u_bank3``       59
``u_decoder/u_extrinsic/u_bank0``  25
``u_decoder/u_extrinsic/u_bank1``  26
``u_decoder/u_extrinsic/u_bank2``  29
``u_decoder/u_extrinsic/u_bank3``  26
=================================  ==================

Of 40,501 met4 shapes, none lies on a reserved track outside the SRAM
outlines (route7: 177). The 354 access shapes inside the outlines are the
wires and vias at the SRAMs' met4 edge pins, which the run-time LEF copies
declare from 0.45 um inside the macro edge. 92 tracks carry a shape and 704
carry none.

Clock wire by layer
-------------------

The trunk runs from the ``slot_clk`` pin through the entry buffer and the
pad chains to the five root gates, and on to the first buffer of each
subtree (35 nets). Lengths are centre to centre of each routed segment.

=======  ==============  ===============  ========
Layer    Trunk (um)      Rest of tree     reg_clk
=======  ==============  ===============  ========
met1     132.9           98,886.1         888.9
met2     198.1           89,525.5         588.8
met3     71.3            56,591.1         708.3
met4     15.6            29,643.4         21.8
total    417.9           274,646.1        2,207.8
=======  ==============  ===============  ========

Of the trunk's wire below met3, 38.0 um lies within 1 um of a pin (pin
access) and 293.0 um in 115 segments beyond it, so the check misses. The
longest are 12.24 um of met2 on ``u_gate_output/net30336`` and 11.39 um of
met2 on ``slot_clk`` from its pin. The own clock check
(``scripts/clock_report.py``) counts 375.7 um on the same database, since
it also takes in the nets from each gate to its subtree's first trunk
inverter and their loads; the two definitions are not yet one.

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
Verilator (378 s to build, 8 s to run), with the kit's SRAM models. Power
is read at tt with the SPEF of sign-off's extraction. The windows are the
bench's own: full load from 114,158 to 433,953 ns (24,984 cycles), idle
(link down, no valid slots) from 544,186 to 565,946 ns (1,700 cycles).

===============  ==========  ========
mW               Full load   Idle
===============  ==========  ========
Sequential       69.425      0.298
Combinational    52.811      0.000
Clock            40.545      1.221
Total            162.768     1.519
===============  ==========  ========

Idle takes 0.9% of full load for the standard cells, against the limit of
15%. By unit, the decoder draws 147.238 mW at full load and 0.001 mW at
idle. By clock domain, ``slot_clk`` cells draw 162.452 and 1.190 mW, and
``reg_clk`` cells 0.329 mW in both windows. The eight SRAMs add 5 mW each,
an estimate (the kit's Liberty gives 28.987 mW at full load and 0.109 mW at
idle for all eight), for 202.8 mW in all. Every non-internal pin takes its
activity from the VCD except 377 clock pins, whose activity comes from
their clocks.
