Run route16: edge channels that hold a strap of each supply, stopped in global routing
======================================================================================

Route16 is ``make signoff`` from a clean clone of commit 20b6dab, at
NUM_CORES = 8. That commit widens the north and south edge channels so
that each holds a whole met5 strap of VDD and of VSS, since the narrower
channels of route13 left the grid generator to join their met4 straps with
8 met5 pieces off the chip grid (``make handoff-check`` on route13). It
moves the channel-buffer cluster down by 5 rows (13.6 um) and the extrinsic
row up by 4 (10.88 um); the outline stays.

Before the run, the grid of ``flow/pdn.tcl`` was built on route13's
tapcell database with the SRAMs moved to these places: no met5 shape off
the chip grid, against the 8 pieces of route13's own grid.

What happened
-------------

* Floorplan: region fill 45.7% (front) and 45.8% (decoder), from 44.8% in
  the decoder region of route13's floorplan.
* Global placement converged at iteration 841 (GPL-1001).
* Global routing stopped after its 30 extra iterations::

    met2   ... 0 /  1 /  7
    met3   ... 1 /  0 / 14
    met4   ... 0 /  4 / 43
    Total  ... 1 /  5 / 64
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report lists 7 cells, all in the row of routing cells from
y = 489.9 to 496.8 um over extrinsic banks 1 and 2, with a vertical
capacity of 0 or 1, on the banks' read-data nets (``dout1[5]``,
``dout1[6]``) and the nets beside them.

Diagnosis
---------

The extrinsic banks' read port (port 1) has its pins on the top edge.
Moved up by 4 rows, that edge stood at y = 492.70 um, 2.80 um into a
6.9 um global routing cell. In route13 it stood at 481.82 um, 5.72 um into
its cell, and routed. The channel-buffer SRAMs' top edges, 1.24 and
0.28 um into their cells here (1.04 and 0.08 in route13), caused no
overflow. Placement and the tree are not the cause: the overflow is only
on the cells that the bank edges cut.

Fix
---

Commit 02db549 moves the extrinsic row up by 5 rows (13.6 um), so that the
top edge stands 5.52 um into its cell and the bottom edge 0.66 um, and
``flow/floorplan.py`` stops on any SRAM top edge that ends 2.0 to 4.5 um
into a cell. The grid built on the tapcell database again has no met5
shape off the chip grid. Run route17 takes the flow on from that commit.
