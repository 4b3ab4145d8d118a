Run route6: the first flow run on the RTL of commit 328d884
============================================================

Route6 ran ``make final`` (NUM_CORES = 8) on commit c84a3be: the RTL
that ties the scheduler's advance inside each decoder module below three
windows, and the ECO stage after detailed routing. It was stopped in
detailed routing once it had shown that its outline no longer fits the
netlist.

Synthesis
---------

145,563 cells (route3: 146,008), 2.997 mm2 with the macros (3.055). The
enable flops fell from 14,383 edfxtp to 8,547; plain dfxtp are 6,992.

Outline
-------

The outline was still the one held from run route3 (core 2,958.26 by
1,972.00 um). A clean-clone run of the test command on the same commit
failed the floorplan check::

  utilisation 42.1% (1269920 um2 of cells over 3017994 um2 of rows)
  FAIL utilisation 42.1% is not 45 +- 2%

``flow/floorplan.py`` printed the outline that this netlist solves to,
core 2,909.04 by 1,939.36 um with a 135.70 um front slice. Commit a0562f9
holds that outline instead, with the feed points of the sign-off settings
moved to the new strap ends; run route7 is built on it.

Global placement
----------------

Timing-driven global placement took 2,423 s (17.6 min in earlier runs,
with a clean-clone test run beside it this time). Its second timing
iteration, at overflow 0.19, removed 15,058 buffers and inserted 11,957;
within 40 iterations the placer reported divergence and went back::

  [WARNING GPL-0323] Divergence detected between consecutive iterations
  [WARNING GPL-0999] Revert to iter:  465 overflow: 0.169 HPWL: 4193110454

Detailed placement legalised from there. Route7 shows the same
(overflow 0.163). Its cause has not been studied.

Global routing
--------------

No overflow (36.23% of the capacity used), 8,268,263 um of wire. Repair
inserted 171 buffers for 204 slew and 56 capacitance violations, worked
28 setup endpoints and added 13 hold buffers; the hook's hold repair with
the SDC read again found none. Antenna repair inserted 8,282 diodes and
left 9 nets over the rule with the 30% margin.

Stopped
-------

Detailed routing reached 83,247 violations after iteration 0 and was
stopped in iteration 1, to give the cores to route7. Route6 has no routed
database.
