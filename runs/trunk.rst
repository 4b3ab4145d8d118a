Clock trunk trials on route13's database
=========================================

The specification wants the clock trunk, from the pin through the root
gates to each subtree's first buffer, on met3 and met4 only. Route13 has
469.2 um of trunk wire off those layers on 33 of its 36 trunk nets
(``scripts/clock_report.py``), although global routing takes clock nets
on met3 and met4 only (``set_routing_layers -clock`` in
``flow/pre_global_route.tcl``). These trials asked whether the detailed
router can route the trunk nets again with met3 as the lowest routing
layer. None of them is in the flow.

Set-up
------

Route13's ECO database (``5_2_route_eco.odb``) was written as DEF and
guides, split by ``flow/def_segments.py``, and read as the ECO's routing
session reads its DEF. The trunk nets were found by the walk of
``scripts/clock_report.py`` (36 nets through 5 root gates), and the off-layer
wire was measured as that script does (a piece below met3 within 1 um of
a pin counts as the pin's via stack). Each trial ran at 6 threads beside
other runs, and none wrote anything back into a run.

What the wire looks like
------------------------

The off-layer pieces are short hops beside the pins, where both ends of a
net lie in one or two 6.9 um routing cells and the global router's guides
cover met1 to met3 there. ``clk_csr`` runs 1.38 um of met1 and 4.76 um of
met2 from the root gate's output to the trunk inverter's input 5 um away,
and never reaches met3. Longer nets drop to met2 for a few um at each pin
(``clock_net_464``: 27.4 and 66.8 um of met2 runs beside its met3).

Trials
------

=====  ===========================================  ==========================================
Trial  What was routed                              Result
=====  ===========================================  ==========================================
1      The whole DEF, trunk nets without wires,     619, 523 and 433 violations after the
       in a session whose signal layers were        first three passes; one worker of the
       met3 to met4 from the start (pin access      fourth pass ran over 20 minutes; stopped.
       computed for met3)                           The usual session starts on the same DEF
                                                    with 39 violations; the cause of the
                                                    others was not read
2      The ECO's routing session as it is, then     The first routing ended at 0 violations;
       the trunk nets without wires, with the       the trunk pass read 602, 544 and 400
       signal layers set to met3 to met4 and pin    violations (met3 spacing and shorts all
       access computed again                        over the block), since new access points
                                                    for every pin left nets unconnected;
                                                    stopped
3      As trial 2, without computing pin access     Converged: 46, 12, 3, 3 and 0
       again                                        violations. Off-layer trunk wire 474.3 um
                                                    before, 417.1 um on 32 nets after: the
                                                    router kept met1 and met2, so the new
                                                    layer range did not reach it within the
                                                    session
=====  ===========================================  ==========================================

With the global router's clock layers (routes 11 to 13) these make three
different attempts, none near zero.

Pre-routed trunk on route18's database
--------------------------------------

A fourth trial draws the trunk before detailed routing
(``flow/trunk_preroute.py``, not yet a step of the flow). It walks the
trunk as ``scripts/clock_report.py`` does, removes the nets' global-routing
wires, and for each pin stacks vias from the router's preferred access point
(li1 pad inside the pin) up to met3. Between the stacks it routes on met3
horizontal and met4 vertical tracks, clear of the reserved met4 tracks, the
SRAM outlines, supply shapes, obstructions and 1.5 um around other nets'
port pins. The wires are written with type FIXED.

A small design (the flow's gcd) showed first how the router treats wiring
that is already in the database:

* ROUTED wiring is read as the net's routing, left alone in the first pass
  and ripped up wherever a marker sits. The clock came back with 2.55 um of
  met2 at a buffer pin.
* FIXED wiring is kept exactly as drawn.
* The router never completes a partial pre-route. A piece that it does not
  see joined to a pin is deleted without a message, or stops the run
  (``DRT-0206 checkConnectivity error``), and a FIXED net left open still
  counts as routed. A join must be a via whose bottom shape overlaps the pin,
  or a wire end without extension inside a port pin.
* Its final count leaves out violations between two fixed shapes. A FIXED
  run that ended at 0 violations held two met3 shorts with a port pin's
  escape, which the router's checker found once the wires were written as
  ROUTED. The port keep-out came from that.

Route18's global-routing database (``5_1_grt.odb``) with the pre-route was
then routed in full with the flow's settings at 6 threads:

=========  ===========================  ===========================
Pass       Violations, pre-routed       Violations, route18's own
=========  ===========================  ===========================
0          78,513                       78,468
3          5,155                        5,893
6          20                           35
9          0                            0
=========  ===========================  ===========================

==========================  ==================  =================
Trunk wire (um)             route18's own       pre-routed
==========================  ==================  =================
met1                        120.8               0
met2                        264.1               17.6
met3                        457.9               517.8
met4                        1,401.5             1,653.8
Off met3 and met4           353.1 on 35 nets    0.0
==========================  ==================  =================

The 17.6 um of met2 are jogs inside 1 um of a pin, which the check counts
as the pin's via stack. The pre-routed block took 54 min at 6 threads
(8.3 GB) against 43 min at 8 threads for route18's own route, with 0.2%
less wire. The router's checker, with the trunk written as ROUTED, found 13
li1 markers inside cells and none on a trunk net (route18's own database
gives 17 of the same kind). ``scripts/clock_report.py`` on the routed trial
reads skew 0.644 ns and insertion 3.443 ns at ss (route18's own route
0.647 and 3.445 ns before the ECO's clock pads), so the pre-route does not
move the clock tree's balance.

Not yet run on the trial: the ECO stage, antenna repair and any sign-off
check. The trunk nets carry the tree's non-default rule (0.6 um spacing on
met3 and met4), and the pre-route keeps only the default spacing to other
shapes. An ECO that resizes a trunk cell would leave a FIXED wire that no
longer meets its pin, which the ECO does not yet handle.

The pre-route is now the flow's step after global routing (``make route``
runs it on ``5_1_grt.odb`` with the arguments above and stops on a net
that it cannot draw). The router's checker on the trunk written as ROUTED
and an open-pin check are not steps of the flow; sign-off's drc, lvs and
routing checks judge the final layout. Run eco19 (runs/eco19.rst) takes
this trial's routed database through the ECO stage and sign-off. Until a
full run with the step is signed off, the trunk stays open in
``signoff/pending`` (``clock_report``).
