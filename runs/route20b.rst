Run route20b: route20 with the trunk drawn again after the ECO
==============================================================

Route20b restarts route20 (runs/route20.rst) from the stage that changed.
Its input is route20's database after the ECO rounds and the supply step
(``5_2_route.odb``, commit a2a8d78). Commit 29ed3f6 adds one step there:
``flow/trunk_preroute.py --unfixed-only --routed`` draws again, as FIXED
met3 and met4 wire, each trunk net whose wire is no longer typed FIXED,
with the routed wiring of every other net near it as an obstacle. The
fill step, the final report, the GDS and the sign-off steps then ran as
in route20 (the whole run at ``-j 8``, beside route20's release run at
``-j 12``; extraction, ``make handoff`` and the own checks side by side).
It is not a clean build.

Why
---

In route20 one trunk net, ``clock_net_92``, lost its pre-routed wire:
round 1 of the ECO gave a copy of ``clock_branch_135`` the far half of
``clock_net_136``'s loads, and the copy's input joined ``clock_net_92``.
The ECO drops the wire of a net whose pins change, and its router drew
the net again as ordinary wire, 38.2 um of it on met1 and met2. The other
35 trunk nets kept their FIXED wire through all three rounds.

The step
--------

The step found one trunk net without fixed wire, ``clock_net_92``, and
drew it with 10 pin landings (1.70 um of met2 within the landings), 30.8 um
of met3, 564.4 um of met4 and 8 met3-met4 vias. Before the step was put
into the flow, the same drawing on route20's final database was read by
the router's own checker (``drt::check_drc``): the same 13 ``NS Metal``
markers on li1 as on route20's database, and no other.

``scripts/clock_report.py`` on route20b's final database:

================  =====================  ======================
Figure            route20b               route20
================  =====================  ======================
Trunk off met3/4  0.0 um (PASS)          38.2 um
Trunk by layer    met2 17.8 (all pin     met1 8.6, met2 46.6,
                  access), met3 535.7,   met3 505.8, met4 1,629.3
                  met4 1,653.8 um
Skew, ss          0.403 ns               0.397 ns
Insertion, ss     3.424 ns               3.418 ns
Skew, ff          0.234 ns               0.232 ns
Insertion, ff     1.330 ns               1.329 ns
================  =====================  ======================

Sign-off
--------

The whole run (``-j 8``, 3,359 s beside route20's release run) read::

  SIGNOFF FAIL ppmrx (not signed off): 28 passed; failed: rebuilt;
  open: mutants; not applicable: lock, frozen, levels, faults

* ``rebuilt`` ran before ``make handoff`` had written the views, as in
  route20. Route20's committed models differ from route20b's rebuilt
  ones in 2 (ff) and 3 (ss) entries by more than 1%, all timing checks of
  ``scan_in[6]``, whose chain runs under ``clock_net_92``; the abstract
  and the tt model agree. With route20b's views in ``views/``, ``signoff
  run --only rebuilt`` passes all four, and those are the committed views.
* ``mutants``: 25 of 30, open as before.
* Every other check passes, ``drc``, ``routing``, ``lvs``, ``antenna``,
  ``electrical``, ``slack`` and ``clocks`` among them.

=====================  =========================================================
Check                  route20b (route20)
=====================  =========================================================
Setup, ``func``        +0.141 ns at ss (+0.142), +2.568 ns at tt, +3.605 ns at
                       ff; TNS 0. Paths through the SRAMs are estimates
Setup, ``shift``       +6.121, +9.132 and +10.417 ns, as route20
Hold, both modes       +0.321 ns at ss, +0.127 ns at tt, +0.057 ns at ff
Clocks                 sign-off skew 0.388 ns (0.382), latency 3.012 ns,
                       port skew 0.254 ns (0.249), clock slew 132 ps
Routing, DRC           0 markers, 0 DRC errors
IR drop (static)       0.55% (9.90 mV), SRAMs at 5 mW each (estimate)
Power                  197.0 mW at tt
Placement              165,617 placed cells
Wire                   5,570,878 um, 1,108,924 vias
=====================  =========================================================

The own checks all pass: ``clock_report`` (above), ``reserved_tracks``,
``padding_count``, ``scan_shift``, ``windows``, ``fourstate``,
``bank_proof``, ``utilisation`` and ``idle_power`` (RTL activity, an
estimate). ``make handoff-check`` passes. The pending row of
``clock_report`` is removed. ``make report`` was not run on route20b.

What it decided
---------------

* Drawing a lost trunk net again on the routed database closes the trunk
  item at its cause, with no router marker and no sign-off figure moved by
  more than 7 ps.
* A clean-checkout ``make signoff`` of commit 29ed3f6 or later has not
  run; route20b is route20's database with the step added.
