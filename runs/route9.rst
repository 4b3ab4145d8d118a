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

Clock tree
----------

The hook kept 803 builder leaves under the five root gates, grew 256 tree
cells above them and added 392 pad buffers (29 by subtree, 363 by branch;
157 last branches between 2.844 and 3.277 ns before padding, target
3.091 ns, placement parasitics). The step took 12 min.

Global routing
--------------

Global routing ended without overflow::

  Total          2204747        783263           35.53%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 7730214 um

against 37.73% and 8,179,170 um on route8. The stock repair with the new
margins found 5,347 slew and 51 capacitance misses (5,027 cells resized,
393 buffers) and 6 hold endpoints (5 buffers). Antenna repair inserted
5,099 diodes in five rounds. The second repair, after the diodes, found
290 slew and 6 capacitance misses and resized 258 cells and inserted 36
buffers, and 7 nets stayed over the antenna rule with the 30% margin. The
step took 61 min.

Not yet run
-----------

Detailed routing was stopped at its pin access to free the machine for the
sign-off checks of run eco8. The global-routing database is kept, and the
next run starts from it.

Detailed routing, second start
------------------------------

Detailed routing was started again from the kept global-routing database
and was cut off, unfinished, when its machine was shut down. Run route10
(runs/route10.rst) rebuilt the same inputs from a clean build folder and
routed them.
