Routed report of run route7
===========================

``make report`` writes the hand-off report of the routed block to
``build/report/report.txt``. Its first part (``scripts/routed_report.py``)
reads the final database once and reports reserved-track occupancy, clock
wire by layer and padded instances. Its second part
(``scripts/power_report.py``) runs the bench's workload on the routed
netlist and reports standard-cell power at full load and at idle on
sign-off's extracted parasitics. The target runs after ``make signoff``,
whose netlist and SPEF it reads. Both parts always run, and the target
fails when a check misses or cannot run.

The figures below come from run route7 (RTL of commit 328d884): its final
database ``6_final.odb`` and the netlist and typical-corner SPEF of its
sign-off run. The route7 files lie outside the build folder, so we gave
them on the command line (``<route7>`` is the run's folder)::

  make report REPORT_RUN=route7 REPORT_DIR=/var/cache/report/make-route7 \
    REPORT_ODB=<route7>/flow/results/sky130hd/ppmrx/base/6_final.odb \
    REPORT_NETLIST=<route7>/signoff/ppmrx/layout/final.v \
    REPORT_SPEF=<route7>/signoff/ppmrx/parasitics/tt_025C_1v80.spef \
    REPORT_VIEWS=<route7>/flow/views

Reserved tracks
---------------

The reserved tracks are the met4 tracks at x = 0.46 + 3.68 n um (796 on
this die). A shape is on a track when it comes within 0.45 um of the
track's centre (half the minimum width plus the minimum spacing). Every
met4 shape of the block is tested: wires and vias of the routed nets,
supply wires and vias, pins and fill. A shape is inside an SRAM when the
SRAM outlines cover all of its part on the track. Shapes outside the SRAM
outlines must be none. The access shapes inside the outlines are listed
apart, since the macros' own met4 covers every track over them.

=================================  ==================  ==================
SRAM                               Outside, near it    Inside its outline
=================================  ==================  ==================
``u_channel_buffer/u_bank0``       18                  57
``u_channel_buffer/u_bank1``       54                  37
``u_channel_buffer/u_bank2``       28                  70
``u_channel_buffer/u_bank3``       77                  32
``u_decoder/u_extrinsic/u_bank0``  0                   35
``u_decoder/u_extrinsic/u_bank1``  0                   24
``u_decoder/u_extrinsic/u_bank2``  0                   26
``u_decoder/u_extrinsic/u_bank3``  0                   28
Total                              177                 309
=================================  ==================  ==================

All 177 shapes outside the outlines are signal wires at channel-buffer SRAM
pins, with their centres within 1.7 um of the macro outline. Inside the
outlines, 166 of the 309 shapes are supply vias of the grid and 143 are
signal wires and vias. The check misses on route7::

  shapes outside SRAM outlines: 177 (177 wire)
    OUTSIDE track 72 wire net573 (265.860 1011.350) (266.160 1012.370), 0.00 um from u_channel_buffer/u_bank1/u_macro
  check reserved_tracks: MISS (177 shapes outside SRAM outlines, limit 0)

Clock wire by layer
-------------------

The trunk of ``slot_clk`` runs from the pin through the entry buffer, the
delay pads in front of each root gate and the five root gates, and ends at
the input of each subtree's first buffer (six of them, the free registers'
subtree included). The rest of the tree is every other net below the pin.
``reg_clk`` has no root gates and is reported whole.

Length is counted from centre point to centre point of each routed
segment. Vias, the half-width extension at a segment's end and the
router's patches add no length. At a cell pin (li1) the stack of vias up
to the routing layer therefore counts as vias only, one per cut layer, and
a segment that leaves the stack on met1 or met2 counts as wire on that
layer. A trunk segment below met3 that lies within 1 um of a pin's shape is
pin access, and any other trunk wire off met3 and met4 is a miss.

=======  ===============  ==============  ========
Layer    slot_clk trunk   slot_clk rest   reg_clk
=======  ===============  ==============  ========
met1     138.7            96,861.8        1,390.7
met2     222.4            85,155.3        883.7
met3     118.7            66,013.7        1,120.9
met4     72.1             41,123.4        366.8
Total    551.8            289,154.3       3,762.1
=======  ===============  ==============  ========

Lengths are in um. The trunk has 71 li1-met1, 79 met1-met2, 24 met2-met3
and 10 met3-met4 vias. Of its 361.1 um on met1 and met2, 25.5 um is pin
access and 335.5 um is routing between the root cells, which stand with
the six first buffers in an area of 61 by 25 um under the pin. The longest pieces are the pin's
own met2 run to the entry buffer (19.6 um) and the entry buffer's net to
the gates and pads (60.2 um of met1, 36.6 um of met2). The check misses::

  trunk wire off met3 and met4 beyond pin access: 335.5 um in 125 segments
  check clock_trunk_layers: MISS (335.5 um of trunk wire off met3 and met4, limit 0)

The own clock check (``scripts/clock_report.py``) reports 470.8 um for the
same database because its trunk is drawn differently. It takes in the five
nets that the first buffers of the gated subtrees drive, and it leaves out
the path from the entry buffer to the first buffer of the free registers.

Padded instances
----------------

Every cell with five or more signal pins, the clock included, must have
one free site on each side. A site is free when no cell other than fill or
decap stands in it. Two padded neighbours therefore need two free sites
between them.

=============================================  =======
Padded instances                               Count
=============================================  =======
Cells with five or more signal pins            20,921
of which scan flops                            17,109
With a free site on each side                  20,910
At a row end on one side                       11
With a neighbour inside the padding            0
=============================================  =======

The 11 cells at a row end are SRAM pin registers: seven channel-buffer
registers and four read-address registers of extrinsic bank 1. Each
stands at the end of a row that stops 2.3 to 2.4 um from an SRAM, so no
cell can stand on that side. They are listed in the report and do not
count as misses::

  END u_decoder/u_extrinsic/u_bank1/addr1\[6\]$_DFF_P_ (sdfxtp_1) left: row start 0 sites away, 2.4 um from u_decoder/u_extrinsic/u_bank1/u_macro
  check padding: PASS (0 of 20921 padded instances with a neighbour inside their padding, limit 0)

Idle and full-load power
------------------------

The power part simulates the routed netlist, not the RTL. Verilator builds
the bench around sign-off's netlist of route7 (the antenna diodes
included), with cell models that Yosys writes from the typical Liberty, a
latch model for the integrated clock gates and the kit's SRAM models. The
workload run passes on the netlist and prints the window boundaries, and
two more runs with the same seed dump a VCD of every net of the netlist
over each window. The windows are the bench's own and were not shortened.
``REPORT_WINDOW_CYCLES=N`` takes the middle N cycles of each window
instead, for a netlist that simulates too slowly. With 500 cycles route7
gave 155.7 mW at full load and 0.9% at idle.

==========  ==========  ==========  ========  ===============
Window      From (ns)   To (ns)     Cycles    Simulation (s)
==========  ==========  ==========  ========  ===============
Full load   114,158     433,953     24,984    293
Idle        544,186     565,946     1,700     16
==========  ==========  ==========  ========  ===============

OpenSTA reads the VCD (``read_vcd``) on the same netlist with sign-off's
SPEF at tt_025C_1v80 and the functional SDC with propagated clocks. Three
measures were needed before the timer used the simulated activity:

* The timer annotates pins, not nets, and the flat netlist has slashes in
  its names, on which the SAIF reader stops. The VCD header is therefore
  written again with each net declared under the names of all the pins on
  it, with the same identifier code, so that the value changes are read
  as simulated.
* The kit's SRAM models drive X on the read data after every clock edge
  until the next read, and the timer counts an X edge as half a
  transition. The simulation copies of the models hold the last read data
  instead, which lowered the full-load figure by 2.9 mW.
* The timer starts activity propagation at ports and at the outputs of
  cells with a sequential function. The SRAM read data, their buffers and
  the read registers' D pins (3,054 pins) got no activity at all. The
  power runs therefore read copies of the SRAM Liberty without the
  clock-to-output arcs, which makes the read pins start points. This added
  0.4 mW at full load.

Standard-cell power at tt_025C_1v80, in mW:

==============  ==========  ======
Group           Full load   Idle
==============  ==========  ======
Sequential      69.575      0.297
Combinational   50.734      0.000
Clock           40.659      1.052
Total           160.953     1.350
==============  ==========  ======

Idle is 0.8% of full load, against the specification's limit of 15%::

  idle over full load, standard cells: 0.8% (limit 15%)
  power_report: PASS

By unit, each cell counts with the top-level instance in its name. The
cells that the flow added at the top level (clock tree, buffers, ties and
antenna diodes, 11,211 cells) count with the unit that holds most of the
pins below them. Of the decoder's share, 33.0 mW is in such cells, its
clock tree among them.

====================  ========  ==========  ======
Unit                  Cells     Full load   Idle
====================  ========  ==========  ======
``u_decoder``         142,191   144.487     0.001
``u_front_end``       16,289    10.222      0.000
``u_channel_buffer``  4,281     4.732       0.000
``u_slot_input``      410       0.629       0.617
``u_csr_port``        542       0.422       0.421
``u_reset_control``   40        0.102       0.102
``u_clock_control``   53        0.066       0.045
``u_gate_*`` (five)   117       0.205       0.164
``u_output``          1,222     0.048       0.000
``u_csr_file``        780       0.001       0.000
Top level             228       0.055       0.000
====================  ========  ==========  ======

A cell's clock domain is that of the clocks whose edges reach its outputs
in the timer, on the kit's SRAM Liberty. The 329 cells reached by both
clocks are in the register read path of the CSR port and file. Of the
10,876 cells reached by none, 7,883 are antenna diodes, 2,989 are constant
in functional mode (tie cells and the ``scan_en`` and ``test_mode``
logic), and four buffer the asynchronous reset inputs.

=======================  ========  ==========  ======
Clock domain             Cells     Full load   Idle
=======================  ========  ==========  ======
``slot_clk``             154,529   160.628     1.011
``reg_clk``              419       0.339       0.339
Both                     329       0.000       0.000
None                     10,876    0.002       0.000
=======================  ========  ==========  ======

At idle the gated subtrees stop, and what remains is the free part of the
``slot_clk`` tree with the free registers (``u_slot_input``,
``u_reset_control``, ``u_clock_control``) and the whole ``reg_clk``
domain.

The eight SRAMs are counted at 5 mW each, 40 mW in both windows, as an
estimate. The kit's Liberty would give 29.0 mW at full load. With that
estimate the block draws 201.0 mW at full load.

All 537,175 pins that the timer annotates take activity from the VCD.
Of the pins that are not internal to a cell, 351 use the clock's own
waveform instead (two edges per period), because the timer gives every
pin of an ungated clock network the clock's activity. They are the
``reg_clk`` tree and its register clock pins, the ``slot_clk`` pin through
the pads in front of the root gates, and the subtree of the free
registers.

Checks seen failing
-------------------

Each check of the report was run on a bad input once. The database faults
are the scripts in ``tests/faults``, each of which writes a changed copy of
route7's final database.

====================  ===============================================  ==================================
Check                 Bad input                                        Result
====================  ===============================================  ==================================
reserved_tracks       ``reserved_track_wire.py``: a met4 wire and via  MISS, 179 shapes outside SRAM
                      on track 500 (x = 1,840.46 um)                   outlines (route7 alone: 177)
clock_trunk_layers    ``clock_trunk_met2.py``: 40 um of met2 on the    MISS, 375.5 um off met3 and met4
                      decoder gate's output, away from its pins        (route7 alone: 335.5 um)
padding               ``padding_abut.py``: a flop moved against its    MISS, 2 padded instances with a
                      padded neighbour                                 neighbour inside their padding
idle share            ``--full-window`` and ``--idle-window`` both     FAIL, idle 100.0% of full load
                      set to 200,000 to 220,000 ns
cannot run            route7's placed database ``3_3_place_gp.odb``    FAIL, no signal net is routed
cannot run            a SPEF path that does not exist                  FAIL, missing SPEF
====================  ===============================================  ==================================

Route7 itself misses the reserved-track and trunk checks, so those two are
also seen failing on a real database.

Runtime
-------

Other jobs kept the 15-core machine at a load of about 14 while we ran
``make report`` on route7, with at most three threads for the report. The
times below span the last two runs, which gave the same figures.

=========================================================  ============
Step                                                       Time (s)
=========================================================  ============
Routed report (one read of the database)                   51 to 53
Gate-level bench build (only when its inputs change)       603 to 739
Workload run on the netlist                                17 to 25
Full-load and idle windows, in parallel                    293 to 345
VCD headers, power of both windows and the clock domains   714 to 756
``make report`` with the bench already built               1,079 to 1,179
``make report`` with the bench build                       1,923
=========================================================  ============

The build is keyed on the content of the netlist, the cell and SRAM models
and the bench, so a second report on the same netlist reuses it. The two
build times and the time with the build come from two earlier runs, made
with an earlier revision of ``scripts/power_report.py`` that had the same
steps. The full-load VCD takes 3.3 GB while the timer reads
it and is removed afterwards.

What was not run
----------------

* The power figures are at the typical corner only, and the SRAM figure is
  an estimate.
* The report was run on route7 only.
* ``make report`` was run from an export of commit 84a8b36, whose bench is
  the one that route7 was signed off with, with the make fragment read by
  ``make -f Makefile -f flow/report.mk``, since the main Makefile did not
  include it yet.
