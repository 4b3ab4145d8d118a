Routed report of run route13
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

The figures below come from run route13 (a clean build of commit a882a1a,
RTL of commit 46c8ea4): its final database and the netlist and
typical-corner SPEF of sign-off's parasitics-only run
(``build/signoff/extract``), read by ``make report`` at that commit. The
target took 888 s and failed on one miss, the clock trunk's layers.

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
``u_channel_buffer/u_bank1``       61
``u_channel_buffer/u_bank2``       59
``u_channel_buffer/u_bank3``       60
``u_decoder/u_extrinsic/u_bank0``  28
``u_decoder/u_extrinsic/u_bank1``  28
``u_decoder/u_extrinsic/u_bank2``  28
``u_decoder/u_extrinsic/u_bank3``  25
=================================  ==================

Of 39,964 met4 shapes, none lies on a reserved track outside the SRAM
outlines (route7: 177). The 350 access shapes inside the outlines are the
wires and vias at the SRAMs' met4 edge pins, which the run-time LEF copies
declare from 0.45 um inside the macro edge. 90 tracks carry a shape and 706
carry none.

Clock wire by layer
-------------------

The trunk runs from the ``slot_clk`` pin through the entry buffer and the
pad chains to the five root gates, and on to the first buffer of each
subtree (36 nets). Lengths are centre to centre of each routed segment.

=======  ==============  ===============  ========
Layer    Trunk (um)      Rest of tree     reg_clk
=======  ==============  ===============  ========
met1     122.3           95,912.9         1,325.2
met2     206.9           83,936.7         454.9
met3     146.3           56,807.1         1,011.6
met4     50.3            33,356.2         82.3
total    525.8           270,012.9        2,874.0
=======  ==============  ===============  ========

Of the trunk's wire below met3, 24.2 um lies within 1 um of a pin (pin
access) and 305.0 um in 115 segments beyond it, so the check misses. The
longest are 14.28 um of met2 on ``slot_clk`` from its pin and 12.42 um of
met1 from the entry buffer. The own clock check
(``scripts/clock_report.py``) counts 469.2 um on the same database, since
it also takes in the nets from each gate to its subtree's first trunk
inverter and their loads; the two definitions are not yet one.

Padded instances
----------------

Cells with five or more signal pins carry one site (0.46 um) of padding on
each side: 20,966 instances of 67 masters, 17,116 of them scan flops.

* 20,958 have a free site on each side.
* 8 stand at a row end on one side, where no cell can stand.
* None has a neighbour inside the padding (route11: 4 ECO diodes). The
  ECO now pads each new diode and legalises it with every other cell
  locked (run eco15). The check passes.

Idle and full-load power
------------------------

The workload bench runs on sign-off's netlist of the final database in
Verilator (388 s to build, 9 s to run), with the kit's SRAM models. Power
is read at tt with the SPEF of sign-off's extraction. The windows are the
bench's own: full load from 114,158 to 433,953 ns (24,984 cycles), idle
(link down, no valid slots) from 544,186 to 565,946 ns (1,700 cycles).

===============  ==========  ========
mW               Full load   Idle
===============  ==========  ========
Sequential       69.529      0.297
Combinational    51.838      0.000
Clock            39.329      0.936
Total            160.684     1.234
===============  ==========  ========

Idle takes 0.8% of full load for the standard cells, against the limit of
15%. By unit, the decoder draws 145.394 mW at full load and 0.001 mW at
idle. By clock domain, ``slot_clk`` cells draw 160.362 and 0.901 mW, and
``reg_clk`` cells 0.333 mW in both windows. The eight SRAMs add 5 mW each,
an estimate (the kit's Liberty gives 28.988 mW at full load and 0.109 mW at
idle for all eight), for 200.7 mW in all. Every non-internal pin takes its
activity from the VCD except 344 clock pins, whose activity comes from
their clocks.
