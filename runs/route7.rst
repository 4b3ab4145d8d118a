Run route7: the outline solved for commit 328d884, to GDS and sign-off
=======================================================================

Route7 ran ``make final`` (NUM_CORES = 8) on commit a0562f9: the RTL of
commit 328d884, the ECO stage after detailed routing, and the outline that
``flow/floorplan.py`` solves to for this netlist. Synthesis was taken from
run route6, whose synthesis stamp it shares (same RTL, views and settings).
The ECO stage did not finish in three runs (below), and the router's
database went to fill, GDS and a full sign-off run without it.

Floorplan and placement
-----------------------

Core 2,909.04 by 1,939.36 um, front slice 135.70 um, die 2,929.28 by
1,961.12 um (route3: 2,978.50 by 1,993.76 um). The floorplan script
planned 44.7% (front slice 45.0%, decoder region 44.8%); the floorplan
check on the placed database read::

  utilisation 44.4% (1266040 um2 of cells over 2851257 um2 of rows)
  reserved tracks 796, 0 not obstructed
  check_floorplan: pass

Global placement took 2,552 s and diverged as in route6 (``GPL-0999
Revert to iter: 465 overflow: 0.163``).

Clock tree
----------

The hook kept 826 builder leaves, grew 284 tree cells above them and added
456 pad buffers (29 by subtree, 427 by branch; 170 last branches between
2.978 and 3.411 ns before padding, target 3.217 ns). Repair after the tree
resized cells for one setup endpoint and inserted 15 hold buffers. The
step took 13.5 min beside route6's placement. ``scripts/clock_report.py``
on the tree database, with placement parasitics (estimates)::

  corner          sinks  insertion ns  skew ns  skew with OCV ns
  ss_100C_1v60    17006         3.426    0.536             0.811
  ff_n40C_1v95    17006         1.359    0.281             0.384

The latest pin is channel-buffer bank 0's clk0, the earliest a framer
register at ss and a tracker register at ff.

Global routing
--------------

No overflow (37.26% of the capacity used), 8,090,539 um of wire. Repair
inserted 122 buffers and resized 135 cells for 179 slew and 38 capacitance
violations, worked 8 setup endpoints and added 6 hold buffers; the hook's
hold repair with the SDC read again found none. Antenna repair inserted
7,883 diodes and left 5 nets over the rule with the 30% margin. The step
took 28 min.

Detailed routing
----------------

Met1 to met4, 8 threads, beside a clean-clone test run for its first hour.
Violations after each iteration::

  iteration   0   82,851   (about 30 min)
  iteration   1   44,140
  iteration   2   41,913
  iteration   3    8,265
  iteration   4    1,298
  iteration   6      348
  iteration  13      215
  iteration  45      282
  iteration  57      305
  final              276   (2 h 49 min in all)

Route3b, on route3's outline, went from 86,324 to 147 the same way. All
that remain are on met4 at the SRAM edges, 192 of them against an
obstruction, nearly all a reserved track's (final report: 173 metal
spacing, 81 short and 22 non-sufficient metal overlap, all on met4)::

  violation type: Short
        srcs: obstruction:  net:u_channel_buffer/u_bank1/din0\[4\]
        bbox = (305.9800, 1011.3500) - (306.0500, 1011.8400) on Layer met4

By macro and edge (the router's final report, 276 markers, each given to
the macro keep-out within 5 um of it):

===================  =============  =========  ================  ====================
Channel-buffer bank  Bottom edge y  y mod 6.9  Bottom + top      Route3b: y mod 6.9
===================  =============  =========  ================  ====================
1 (south row)        1,011.84       4.44       69 + 9           2.58, clean
3 (south row)        1,011.84       4.44       81 + 22           2.58, clean
0 (north row)        1,509.60       5.40       22 + 28           3.54, markers
2 (north row)        1,509.60       5.40       16 + 24           3.54, markers
===================  =============  =========  ================  ====================

The top edges lie 0.08 (south row) and 1.04 um (north row) above a
multiple of 6.9 um here, 5.12 and 6.08 in route3b. The extrinsic banks,
whose bottom edge lies 0.86 um above a multiple of 6.9 um in both
outlines, had 5 markers between them, on their top edges. In route3b the south row was clean
and the north row was not; here both rows have markers, the south row's
bottom edge most. Banks 0 and 1 share their x in both runs, so the x
phase against the reserved tracks does not tell the rows apart; where
the edges fall on the 6.9 um global-routing grid does change with the
outline. That is the likeliest cause, not yet a proven one. The next
change to try is to place each SRAM with its bottom edge 0.86 um above a
multiple of 6.9 um, as the extrinsic banks are; it has not been made or
run.

ECO stage
---------

``flow/eco.tcl`` extracted the routed database with the kit's rules (both
corners in one session, the flow SDC; figures of that session, not
sign-off's)::

  eco before: 1281 slew and capacitance violations
  worst slack max 0.245
  worst slack min 0.014
  tns max 0.000

Setup and hold were met there, so the window store's read path no longer
binds. Antenna checking found 86 nets and repair inserted 371 diodes;
repair of slew and capacitance found 400 slew and 15 capacitance
violations, resized 308 cells and inserted 64 buffers; setup repair found
none and hold repair inserted 5 buffers. Legalisation passed, and 1,101
nets lost their wires to be routed again. The stage then stopped::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The script passes no layer arguments to ``detailed_route`` any more: the
layers come from ``set_routing_layers`` in the global-routing hook, which
the script sources. The stage has not run again, so route7 has no final
database, GDS or sign-off run.

The second run of the stage (commit 36d23c9, the same repair figures as
above) reached the detailed router, which stopped while reading the
database back::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2422.59, 1949.73) end=(2423.51, 1960.78), layer met2 on net csr_rdata[30]
  Error: eco.tcl, 116 DRT-1010

It printed this for 83 nets, none of them rerouted by the stage. The
stored wire of ``csr_rdata[30]`` is orthogonal: a met2 path from
(2422.59, 1949.73) to (2422.59, 1960.78) and a second one from there to
(2423.51, 1960.78), whose end carries a wire extension. The router paired
the first point of one path with the extended point of the other. A scan
of the router's database (an OpenROAD Python session decoding every wire)
found a point with a wire extension in the wire of every one of the 83
nets, and in 1,135 nets in all. Commit 7fc2890 removes those wires before
each detailed routing of the stage, and the router lays them again from
their guides; on route7's database the script drops 1,135 wires, the 83
among them.

The third run (commit 7fc2890) dropped 1,080 such wires (the rest of the
1,135 were among the nets rerouted anyway) and the router read the
database without error. Its pin access took 11 min, its track assignment
took every net (581,490 vertical and 361,770 horizontal wires), and its
first iteration ended with more than a million violations::

  [INFO DRT-0199]   Number of violations = 1014884.
  Short                0      1 116329      6 406050 129373     20  44417

against 82,851 after the first iteration of the full detailed routing.
The second iteration had taken off 2,000 of them after 4 min, and the run
was stopped there. The track assignment of every net and the shorts on
every layer suggest that the router, reading a routed database in a new
session, routes every net that has a guide again beside the wires that it
has read; that is a reading of the log, not a proven cause. Within one
session the router keeps its own state between calls and takes only the
changes (the flow's antenna rounds rely on that), so the repair may have
to run in the routing session itself, after ``detailed_route``; that has
not been tried either. A shorter test, clearing the guides of every net
that keeps its wire before the ECO's ``detailed_route``, has not been run. Route7 went on to fill and GDS without the ECO stage, by the
stock flow's steps on the router's database::

  cp 5_2_route_drt.odb 5_2_route.odb
  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=8 \
    do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
    do-6_final.sdc do-6_report do-gds

A fourth trial took the stage's database back through DEF
(``write_def`` and ``write_guides`` of the router's database, then in a
new session ``read_def``, ``read_guides`` and ``detailed_route
-droute_end_iter 1``, without the repair). The router read those wires
well: 178 violations at 30% of its first pass, against 266,296 at the same
point of the run from the database. It stopped at 50%::

  [ERROR DRT-1231] Pin u_front_end/g_window\[3\].u_window/window\[125\]$_DFFE_PN0P_/RESET_B does not have access point

The flow notes of ``signoff help closing`` report the same stop on an
ECO's routing and mend it by removing the wires of that pin's net and
routing again. Pin access had found two standard-cell pins without an
access point (``#stdCellPinNoAp = 2``, as in the full detailed routing).
With the wire of the first one's net removed, the pass went on to 70% and
stopped on the second (``u_decoder/g_window\[1\].u_window/u_inner/_7464_/B``).
With both nets' wires removed, the first pass ran to the end in 3 min 40 s
after 12 min of pin access::

  [INFO DRT-0199]   Number of violations = 423.
  Metal Spacing        6    138      3    173
  NS Metal             0      0      0     22
  Short                0      0      0     81

The met4 markers are route7's 276; the 147 on li1 to met2 are new and
were not followed further (the trial stopped after one pass by
``-droute_end_iter 1``). A DEF round trip with the wires of pins without an
access point removed is therefore the way the ECO stage can route; it has
not been written into ``flow/eco.tcl`` yet.

Fill and GDS
------------

The stock steps above filled the router's database and streamed it; the
merged GDS holds the two SRAM masters from the kit. ``make layout-image``
drew the README's picture from ``6_final.odb``.

Sign-off
--------

``signoff run signoff/ppmrx.toml -j 8 --record`` (1 h 48 min, beside the
detailed routing of route8 and the ECO trials), with
``scripts/own_checks.sh`` beside it::

  PASS  lock, design, bench (16), coverage, structure, equiv, placement,
        gatesim (24), mutants, parasitics, corners, crossings, macros,
        power, rtl, exceptions, constrained, sdc, goals
  OPEN  size         141,968 cells (buffers and ties aside), at most 114,000
  OPEN  antenna      86 nets, for example p1_rdata[30] at ratio 752.25 on met3
  OPEN  electrical   slew: 1,334 pins over at ss (worst 1.743 ns,
          u_reset_control/u_reg_reset/_4_/A), 13 at tt; capacitance: 3 pins
          at ss (worst u_channel_buffer/u_bank3/u_macro/dout1[26], 30.82 fF
          against 27.56 fF), 1 at tt; the same in both modes
  OPEN  routing      173 met4 spacing, 22 met4 non-sufficient metal and 81 met4
          short markers, all at the channel-buffer SRAM edges
  OPEN  drc          44 m4.1 (width) and 50 m4.2 (spacing) errors on met4
  FAIL  grid, ir, lvs, slack, clocks: nothing failed under their rows in
          signoff/pending (route3b's misses): "remove the row"
  SIGNOFF FAIL

Figures of that run (``report.json``):

==============  ===============  ===============  ===============
``func``        ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==============  ===============  ===============  ===============
setup slack     +0.239 ns        +3.109 ns        +3.937 ns
hold slack      +0.313 ns        +0.088 ns        +0.011 ns
==============  ===============  ===============  ===============

==============  ===============  ===============  ===============
``shift``       ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==============  ===============  ===============  ===============
setup slack     +5.860 ns        +9.077 ns        +10.443 ns
hold slack      +0.313 ns        +0.088 ns        +0.011 ns
==============  ===============  ===============  ===============

No endpoint misses, so the total negative slack is zero in every mode and
corner. Clock latency 2.962 ns and skew 0.573 ns at ss by sign-off's
measure, port skew 0.302 ns; IR drop 0.54% (9.76 mV, SRAMs at 5 mW, an
estimate); 195.7 mW at full load (estimate); LVS clean, the SRAMs as
black boxes; wire 5.84 m, 1,135,651 vias; die 2,929.28 by 1,961.12 um.

The own checks::

  bank_proof       PASS
  fourstate        PASS
  windows          PASS   (W = 1 and W = 3)
  scan_shift       PASS   all chains of 6_final.v
  utilisation      46.7%  (1,332,509 um2 of cells over 2,851,257 um2 of rows)
  clock_report     OPEN   skew 1.096 ns at ss over 17,006 sinks (latest
                          u_csr_port/u_request_sync at 2.898 ns, earliest
                          u_channel_buffer/u_bank1 clk0 at 1.803 ns),
                          insertion 2.898 ns; ff 0.387 and 1.075 ns;
                          470.8 um of trunk wire on met1 and met2
  reserved_tracks  OPEN   177 met4 shapes outside SRAM outlines
  padding_count    PASS
  idle_power       PASS   1.0% of 159 mW (RTL activity, estimate)

Timing is met with no repair after detailed routing: the extracted setup
slack at ss (+0.239 ns) is within 6 ps of the ECO session's +0.245 ns.
The window store's read path does not bind, so no RTL change is asked for,
and the RTL freeze is declared at commit 328d884.

The own clock check reads every register and SRAM clock pin, where
sign-off's skew figure reads launch and capture pairs; the SRAM clocks
arrive earliest (1.8 ns at ss), a register of the CSR port's request
synchroniser latest.

The rows of ``signoff/pending`` were brought up to route7's figures, and
the five with nothing under them were removed. A second full run on the
same database with that list (1 h 34 min, ``--record``) gave the same
figures and::

  SIGNOFF OPEN ppmrx (not signed off): 24 passed; open: size, routing, antenna, drc, electrical
