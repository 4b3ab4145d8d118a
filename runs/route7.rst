Run route7: the outline solved for commit 328d884, to GDS and sign-off
=======================================================================

Route7 ran ``make final`` (NUM_CORES = 8) on commit a0562f9: the RTL of
commit 328d884, the ECO stage after detailed routing, and the outline that
``flow/floorplan.py`` solves to for this netlist. Synthesis was taken from
run route6, whose synthesis stamp it shares (same RTL, views and settings).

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
