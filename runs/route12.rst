Run route12: the ECO with clock balancing and driver sizing on route11's routing
===============================================================================

Route12 takes route11's build folder up to detailed routing (the stages
before the ECO have the same inputs at commit e188adb, and the content
stamps left them in place) and runs the ECO rounds, the supply step, fill
and GDS with ``make final`` (NUM_CORES = 8) at commit e188adb. Two earlier
starts stopped: the first on ``get_nets`` of a port (STA-0100), the second
in its second round on 81 clock pads with a load and no parasitics, since
they went in before incremental global routing started (both fixed before
e188adb).

ECO rounds
----------

Figures at ss on each round's own extraction (kit's maximum rules), before
that round's repairs:

=====  =================  ====================  ==========  ========
Round  Slew/cap misses    Clock sinks (ns)      Setup WNS   Hold WNS
=====  =================  ====================  ==========  ========
1      28 (route11: 28)   2.688 to 3.263        -0.130      +0.034
2      0 (route11: 28)    2.784 to 3.262        -0.100      +0.050
3      19 (route11: 47)   2.847 to 3.270        -0.092      +0.050
=====  =================  ====================  ==========  ========

* Round 1 put 161 clkbuf_2 pads in front of 161 early leaves, sized up 4
  drivers of slew misses and buffered the ``test_mode`` port (the 28 pins
  of 5 nets), and inserted diodes on 73 antenna nets.
* Round 2 read no slew or capacitance miss and a clock spread of 0.477 ns
  (0.575 ns before round 1); it added 28 pads.
* Round 3 read 19 misses on one net, sized up its driver, and added 9
  pads. Its own routing is not extracted again by the stage.

The setup miss is route11's SRAM read-data path (an estimate), which the
pads did not change by more than 0.04 ns.

The supply step left no supply pin on a net of the wrong kind or on none
(``supply: 0 supply pins on no net``).

Own checks on the final database
--------------------------------

==================  ===================================  ===================
Check               route12                              route11
==================  ===================================  ===================
clock_report skew   0.428 ns at ss, 0.198 ns at ff       0.578, 0.257 ns
clock_report        3.270 ns at ss, 1.252 ns at ff       3.265, 1.251 ns
insertion
trunk off met3/4    475.8 um (fails)                     459.2 um
reserved_tracks     0 outside SRAM outlines (passes)     0
padding_count       5 diodes inside padding (fails)      4
utilisation         48.1% (165,189 cells)                48.1%
==================  ===================================  ===================

The pads bring the skew at ss from 0.578 to 0.428 ns and leave the
insertion delay where it was, since only early leaves are padded. The
trunk's layers are not touched by the ECO.

Sign-off parts
--------------

``signoff run --only grid,routing,drc,antenna,electrical,slack,parasitics,placement``
(8 jobs, own folder) on route12's final database: placement, antenna and
grid pass (grid failed only on its pending row, which has left, since
every supply pin is now tied). Electrical passes in both modes at every
corner (route11: 28 pins at ss), and failed only on its pending row, which
has left too. Parasitics pass. Slack misses at the same endpoint as
route11::

  setup/func/ss_100C_1v60: -0.10224 ns, u_channel_buffer/u_bank1/u_macro/dout1[29]
  to u_channel_buffer/u_bank1/p1_rdata[29]$_DFF_P_/D; 1 of 43098 endpoints miss

The path rests on the SRAM's typical-only view (an estimate). Routing and
DRC had not finished when this record was written, and power, IR, LVS and
the logic checks were not run on route12.
