Run route8: SRAMs placed at the offset with the fewest pins beside a reserved track
====================================================================================

Route8 tests commit efb51ad on route7's netlist. All but one of route7's
276 detailed-routing markers stood at channel-buffer SRAM pins on a
reserved track or within a met4 spacing of one (route7's record).
``flow/floorplan.py`` now counts those pins for each of the eight site
offsets of a macro against the reserved tracks and places each macro at
the offset with the fewest::

  sky130_sram_2kbyte_1rw1r_32x512_8: edge pins at risk by phase 0.00: 38, 0.46: 41, 0.92: 40, 1.38: 41, 1.84: 43, 2.30: 35, 2.76: 27, 3.22: 32; placed at 2.76 um from a reserved track
  sky130_sram_1kbyte_1rw1r_8x1024_8: edge pins at risk by phase 0.00: 7, 0.46: 8, 0.92: 11, 1.38: 13, 1.84: 13, 2.30: 14, 2.76: 10, 3.22: 9; placed at 0.00 um from a reserved track

Route7 had the channel-buffer columns at 1.84 (banks 0 and 1) and 0.92 um
(banks 2 and 3) and the extrinsic banks at 1.84 and 1.38 um. The outline,
pins and feed points are route7's; the channel-buffer SRAMs moved east by
0.92 and 1.84 um, the extrinsic banks by at most 1.84 um.

Route8 ran ``make build/flow/stamps/grt.done`` and then ``make route``
(NUM_CORES = 8, commit efb51ad, then 7fc2890, which changes only the ECO
script) with route7's synthesis copied in (same synthesis stamp).

Placement and global routing
----------------------------

Global placement diverged as in routes 6 and 7 (``GPL-0999 Revert to iter:
464 overflow: 0.168``). A clean-clone run of the test command on commit
7fc2890 (its own synthesis) placed this floorplan at 44.5% and passed the
floorplan check.

Global routing needed 18 extra iterations (route7: 9) and ended without
overflow::

  Total          2204730        831860           37.73%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 8179170 um

against 37.26% and 8,090,539 um in route7.

Detailed routing
----------------

==========  ==========  ==========
Iteration   Route8      Route7
==========  ==========  ==========
0           83,782      82,851
1           45,398      44,140
==========  ==========  ==========

The router shared the machine with two sign-off runs, a clean-clone CI
run and ECO trials, and took 3 h 7 min for its 64 iterations (route7:
2 h 49 min). It ended at 206 markers, against route7's 276::

  [INFO DRT-0199]   Number of violations = 206.
  Viol/Layer        met4
  Metal Spacing      114
  NS Metal            24
  Short               68

All 206 are on met4 at channel-buffer SRAM pins that lie on a reserved
track or within a met4 spacing of one, 151 of them against a reserved
track's obstruction; none is at a pin clear of the tracks, and none at an
extrinsic bank. By bank and edge (markers given to the nearest pin):

========  ======  ====================  ====================
Bank      Edge    Pins on a track       Pins beside a track
                  with a marker         with a marker
========  ======  ====================  ====================
0         top     9 of 11               3 of 5
1         bottom  10 of 10              4 of 5
1         top     9 of 11               3 of 5
2         bottom  9 of 10               3 of 5
2         top     9 of 11               3 of 5
3         bottom  10 of 10              4 of 5
3         top     9 of 11               3 of 5
========  ======  ====================  ====================

The offset cut the markers by a quarter, about as much as it cut the pins
at risk (27 for 40 to 43), but the router still fails at nearly every such
pin. Mirroring the macro (MY) gives the same counts at the eight offsets
(41, 40, 41, 38, 32, 27, 35, 43), so the placement has no more to give:
the pins at risk need their own access, sideways inside the macro on met4
and down on met3 as the plan describes, which the router does not find by
itself. Route8 has not gone on to fill, GDS or sign-off.
