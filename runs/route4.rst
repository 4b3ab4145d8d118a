Run route4: SRAM met3 obstruction cut back, global routing overflows
=====================================================================

Route4 took the netlist of run route3 (synthesis inputs unchanged) through
the flow again from the netlist's database, with the SRAM LEF copies of
commit 683e1c3. Those cut the kit's met3 obstruction back to the drawn
metal within 2 um of both port edges, so that a via3 could land inside a
met4 pin beside a reserved track (run route3). Every step ran through the
project Makefile at NUM_CORES = 8, where route3 had used 14, so the
placement differs from route3's.

Placement and tree
------------------

Global placement took 1,523 s and the tree step 387 s. The tree hook built
the same structure as in route3 (12 trunk buffers, 219 pad buffers in the
root and gated subtrees, subtree means 7.0 to 7.4 ns at ss from placement
parasitics), and timing repair after the tree left five setup endpoints in
the flow SDC and added 214 hold buffers.

Global routing
--------------

The first global route ended with 31 overflows, each a single wire on an
edge of no capacity, on the top edges of channel-buffer banks 2 and 3::

  violation type: Vertical congestion
    srcs: net:u_channel_buffer/u_bank3/dout1\[31\]
    comment: capacity:0 usage:1 overflow:1
  met4            326232         49778           15.26%             0 /  3 / 20
  Total          2300881        855364           37.18%             1 /  4 / 31
  [ERROR GRT-0116] Global routing finished with congestion.

A second pass let the first route end with overflow
(``-allow_congestion``). Repair at global routing then found 226 slew and
44 capacitance violations, and the stock incremental route after it failed
on one gcell by the north edge, beside the root gates and the register
port::

  srcs: net:u_csr_port/_002_ ... net:scan_en_tree_1306_net net:clknet_4_13__leaf_reg_clk
        net:u_gate_output/net39499 ...
  comment: capacity:10 usage:15 overflow:5
  bbox = (2366.7000, 1959.6000) - (2373.6000, 1966.5000)

Route3, with the same netlist and floorplan, had no overflow at either
point. The first overflow lies on pins whose obstruction route4 changed,
and the second where the register port, the root gates' pad chains and
the scan-enable tree meet under the north edge. Neither is understood
well enough to fix blind. The ``-allow_congestion`` setting was taken out
again, and the next run starts from the floorplan with both causes looked
at on the global-routing congestion map.

Pin access
----------

The detailed router's pin-access step printed, in route3 and in route4::

  #macroGenAp            = 690
  #macroValidPlanarAp    = 690
  #macroValidViaAp       = 0

The router reaches a macro pin only on the pin's own layer, planar or by
a via upwards, so cutting back the met3 obstruction alone cannot give a
met4 pin a via3 inside it. The LEF copies now cut back met4 as well
(commit 481f595), so that such a pin can leave sideways inside the macro,
at least a spacing away from the reserved track's obstruction, and drop to
met3 there. That was tried on route3's global-routing database (record
route3b).

Not run
-------

Route4 stopped in global routing. The new hold repair of the global-route
hook (commit 3424a57) did not run, and no detailed routing, GDS or
sign-off figure exists for it.
