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
different attempts, none near zero. The wire stays open in
``signoff/pending`` (``clock_report``) with route13's figure. A trunk
that is routed before detailed routing, by a script that draws the via
stacks and met3 and met4 segments and leaves them fixed, has not been
tried.
