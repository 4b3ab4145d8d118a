Run route11: the whole flow on the RTL of 46c8ea4 to GDS, judged by sign-off
============================================================================

Route11 runs ``make final`` (NUM_CORES = 8) on commit 7cffd98 in a fresh
clone and build folder, then ``signoff run signoff/ppmrx.toml -j 6`` on its
final database. It is the first database of the frozen RTL that went
through the ECO rounds to GDS and a whole sign-off run.

Flow
----

=======================  ============================================
Stage                    Result
=======================  ============================================
Synthesis to placement   4 min
Global placement         21 min, converged at iteration 842 (GPL-1001)
Resizing                 3,722 slew and 245 capacitance misses; 3,369
                         cells resized, 2,232 buffers
Global routing           7,730,214 um, no overflow (as route9, route10)
Detailed routing         50 min (beside a 4-job mutant draw), 76,938
                         violations after iteration 0, 0 at the end
ECO round 1              28 slew/capacitance misses, setup -0.130 ns,
                         hold +0.034 ns at ss before repair; 73 antenna
                         nets, 240 new or resized cells; routed to 0
                         violations, 3 antenna nets after two passes
ECO round 2              28 misses, setup -0.091 ns; 15 cells changed
ECO round 3              47 misses, setup -0.094 ns; 12 cells changed
Fill and GDS             5 min
=======================  ============================================

The slow-corner figures of the ECO are its own extraction with the kit's
maximum rules. Its second and third rounds began with the same slew
misses as the first: ``repair_design`` times the nets on its own
estimates, where they did not show (fixed in 49c5475 by sizing up each
driver of a miss on the extraction, and a port buffer for ``test_mode``).

Sign-off
--------

The run read SIGNOFF FAIL: 20 checks passed, failed grid, antenna (its
pending row only), ir, slack and record, and open mutants, routing, drc
and electrical::

  FAIL  grid   fail pins: 1510996 supply pins are on no net of their kind
  ERROR ir     the current of ANTENNA_1, ANTENNA_10, ANTENNA_100 and 9615 more cannot be counted
  FAIL  slack  setup/func/ss_100C_1v60: -0.09532 ns, u_channel_buffer/u_bank1/u_macro/dout1[29]
               to u_channel_buffer/u_bank1/p1_rdata[29]$_DFF_P_/D; 1 of 43098 endpoints miss
  OPEN  electrical  slew/func/ss_100C_1v60: 28 pins over; worst u_reset_control/u_reg_reset/_6_/B 1.941 ns
  OPEN  routing     rules/Min_Area/met3: 52
  OPEN  drc         rule/m3.6: 52 of 'm3.6 : min. m3 area : 0.240um2'
  FAIL  antenna     nothing fails under the pending row ppmrx:antenna: remove the row

LVS, equivalence, the RTL comparison, gate-level simulation, crossings,
timing corners, clocks, port budgets, constraints and placement passed.
Hold is met everywhere, and setup in mode ``shift`` at every corner.

* Supply pins. The ECO's routing session builds its database from DEF,
  which keeps the supply wiring but drops the cells' supply connections
  and the global connection rules: 38,472 pins of the ECO's cells were
  open in its last database, and every fill cell after the stock fill
  step, since the final step's ``global_connect`` had no rules. The IR
  check could not count those cells. Fixed in a51d3a8 (``flow/supply.tcl``
  before fill; on route11's database it left 0 pins open).
* Setup. One endpoint misses, an SRAM read-data register beside its
  macro. The path rests on the SRAM's typical-only view, so the figure is
  an estimate; it is not yet repaired.
* Electrical. The 28 pins are the ``test_mode`` net into the reset logic
  (1.94 ns, no port buffer, since the flow's SDC holds it constant) and
  nets of ``u_channel_buffer``, ``u_channel_access`` and four ACS units
  (0.76 to 0.94 ns).
* Min area. 52 met3 shapes under the minimum area, 14 of them on clock
  nets, the rest on signal nets across the decoder. The ECO's router
  ended at zero violations, so the shapes come from a step that it does
  not check afterwards; we have not traced which (the DEF written with
  one segment a path is the first suspect).
* Record. Cell area, wire length, the excepted endpoints and setup slack
  moved beyond the record's 2% since the figures of runs/signoff.csv were
  taken; the file is renewed from the run that is judged next.

Own checks on the final database
--------------------------------

==================  ======================================================
Check               Result
==================  ======================================================
clock_report        skew 0.578 ns, insertion 3.265 ns at ss; 0.257 and
                    1.251 ns at ff; 459.2 um of trunk wire off met3 and
                    met4 (fails)
reserved_tracks     0 shapes outside SRAM outlines, 350 access shapes
                    inside them (passes)
utilisation         48.1% at the end (164,964 cells, 1,370,506 um2)
padding_count       4 diodes of the ECO beside padded flip-flops (fails)
==================  ======================================================

The own clock check had read a hierarchical database without wire
parasitics: after ``extract_parasitics`` the timer listed 170,660
unannotated drivers, and the routed database of this run read 1.254 ns of
skew that way. The check now reads the extraction back through a SPEF file
and fails on any clock driver without parasitics; run with the old
extraction on the same database, it stopped on 1,480 clock drivers. The
skew figures of earlier records (route7 1.096 ns, eco8 1.292 ns) came
from the old path, route7's on a hierarchical database, so they are not
comparable. Sign-off's own skew figure for route7 was 0.573 ns.

The trunk wire below met3 lies on the pad chains in front of the root
gates and on the first trunk nets, in short hops between cells a few
microns apart, and on one 115.7 um met2 run (``clock_net_464``); the
port's own net starts on its met2 pin.
