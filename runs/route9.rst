Run route9: the RTL of 46c8ea4 with converging placement and reshaped SRAM pins
================================================================================

Route9 runs ``make route`` (NUM_CORES = 8) on commit 3402c7c: the RTL of
commit 46c8ea4 (flush and tracker start), the SRAM views whose edge pins sit
inside the macro (runs/pinaccess.rst), global placement with the density
penalty's growth capped at 3% an iteration, repair margins of 40% (slew)
and 30% (capacitance) with a second repair after the antenna diodes, and
detailed routing stopped after 24 passes.

Floorplan
---------

The outline is the one held since the first RTL freeze (core 2,909.04 by
1,939.36 um, front slice 135.7 um), and the SRAMs stand where route8 placed
them. Synthesis gave 146,094 instances, the eight SRAMs among them.

Global placement
----------------

Global placement converged for the first time on this design::

  840 |   0.1013 |  3.875035e+06 |   +0.09% |  5.92e-07 |
  842 |   0.1000 |  3.876159e+06 |          |  6.28e-07 |
  [INFO GPL-1001] Global placement finished at iteration 842

with no GPL-0323, 0324, 0998 or 0999 line, in 49 min at 8 threads. Routes
6 to 8 diverged and went back to their snapshot (route8: iteration 464,
overflow 0.168, HPWL 4.16e6 um).

The growth cap came from a study of route8's placement log. Wirelength rose
to 5.69e6 um at overflow 0.5, about 1.5 times its converged value, while
the density penalty compounded by about 4% an iteration; near overflow 0.15
the cells were still drawing back, and every run then lost 8% of its
wirelength in ten iterations and blew up. Runs from route8's input
(2 threads) ruled out the timing-driven repairs (repair only at overflow
0.64, or both passes virtual: both diverged) and the soft blockages over
the channels (removed: converged narrowly after the same drop). With
``MAX_PLACE_STEP_COEF`` at 1.03 the same input finished at iteration 843,
overflow 0.0998, 7% less wirelength, and +1.008 ns of setup slack after
resizing against route8's +0.902 ns.

Resizing with the new margins found 3,722 slew and 245 capacitance misses,
resized 3,369 cells and inserted 2,232 buffers. Detailed placement moved
cells 1.7 um on average and 215.7 um at most.

Not yet run
-----------

The clock tree, global routing and detailed routing of route9 were still
running when this record was written; their figures, and whether the
reshaped SRAM pins route clean on the whole design, belong to the next
record.
