Run route5: the present flow to detailed routing
=================================================

Route5 ran ``make route NUM_CORES=8`` on commit 4f3c26e's RTL and the flow
as it stands: SRAM LEF copies with met3 and met4 cut back at the port
edges, the tree of run cts2, and the global-route hook that reads the SDC
again and repairs hold before the antenna repair. Synthesis ran again for
the RTL change.

Clock tree
----------

The hook kept 865 builder leaves, gave 356 sinks that had none leaves of
their own, grew 367 tree cells above them and added 690 pad buffers (33 by subtree, 657 by branch, 232 branches between 3.10 and
3.51 ns before padding, target 3.346 ns). ``scripts/clock_report.py`` on
the tree database, with placement parasitics (estimates):

=============  ===========  ===========  ======
Figure         route3       route5       Limit
=============  ===========  ===========  ======
Insertion, ss  7.526 ns     3.523 ns     3.5 ns
Skew, ss       0.932 ns     0.452 ns     0.6 ns
Insertion, ff  2.948 ns     1.389 ns     3.5 ns
Skew, ff       0.424 ns     0.237 ns     0.6 ns
=============  ===========  ===========  ======

Repair after the tree resized two cells for the one setup endpoint of the
flow SDC and inserted 20 hold buffers.

Global routing
--------------

Neither overflow of run route4 came back::

  Total          2302087        866802           37.65%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 8512964 um

Repair at global routing inserted 175 buffers for 218 slew and 37
capacitance violations, mended seven setup endpoints and added 81 hold
buffers. The hook's own hold repair, with the SDC read again on
global-routing parasitics, then found no hold violation
(``RSZ-0033``). Antenna repair inserted 8,219 diodes in five rounds and
left 4 nets over the rule with the 30% margin.

Timing at global routing, one corner a session, global-routing
parasitics (estimates)::

  func   ss  worst -0.12 ns, u_decoder/g_window[1].u_window/u_outer/backward_difference[8]/D
  func   ff  worst -0.04 ns, u_decoder/g_window[1].u_window/u_interleaver/saved_even[4]/SCD
  shift  ss  worst +0.32 ns

The setup miss is again the window store's read path into the outer
recursion (route3 read -0.31 ns there). The ff figure is a hold check on
a scan data input.

Not run
-------

Detailed routing started from this database (8 threads) and was stopped
after iteration 0, which ended at 89,917 violations (route3b: 86,324), so
route5 has no routed database, GDS or sign-off run.
