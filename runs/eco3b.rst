Run eco3b: first trial of the ECO stage, on route3b's database
================================================================

Eco3b ran ``flow/eco.tcl`` of commit 0a057b4 on a copy of route3b's
routed database (``5_2_route_drt.odb`` with ``5_1_grt.sdc``, flow
variant ``eco3b``), before commit 328d884's RTL change. It stopped in
legalisation.

Before repair
-------------

With the platform's single extraction rule set, both corners in one
session: 292 slew and capacitance violations, setup -0.241 ns, hold
-0.541 ns (slot_counts paths, ss), 221 nets over the antenna rule.

Sign-off had read 1,790 slew and capacitance misses on the same database
with the kit's OpenRCX rules for each corner, so ``flow/eco.tcl`` now
extracts with the kit's maximum rules at the slow corner and its minimum
rules at the fast one, as sign-off does. The trial has not been repeated
with them.

Repair
------

Antenna repair inserted 767 diodes. Repair of slew and capacitance
mended 3 violations (the constant cone of the pass-control gate was not
touched, as in the flow), setup repair worked 1 endpoint and hold repair
inserted 124 buffers. Legalisation then failed the padding check
(DPL-0033) on 56 cells. The log went with the machine it ran on, so
these figures are the ones noted at the time. The diodes stood beside padded flops: the script had taken its record of
the unchanged cells after the antenna repair, so the diodes were locked
with them and could not move. Commit c84a3be takes the record before the
repair, so that diodes count as new cells. The stage has not run to the
end since.
