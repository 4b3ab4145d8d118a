Pin-access trials: SRAM edge pins beside reserved tracks
=========================================================

Route8's 206 markers all stood at channel-buffer SRAM pins on or beside a
reserved track. To try pin shapes in minutes rather than hours, we cut a
small design out of route8's global-routing database: the SRAMs named
below, every net on one of their met4 pins with the cells on those nets,
the power grid and the reserved-track obstructions, at their route8
positions. Each trial read it as DEF with one set of SRAM LEF copies, ran
global routing and detailed routing (met1 to met4, 6 or 8 threads), and
counted the router's markers.

The router's pin-access statistics explain the base case::

  #macroGenAp            = 352
  #macroValidPlanarAp    = 352
  #macroValidViaAp       = 0

Every macro access point is planar, judged against the macro's own shapes
only, so the reserved tracks' obstructions do not count against it. The
on-grid point of a 1.06 um met4 pin lies on a met5 track, 0.04 um inside
the edge, and the wire leaves there on met4 straight across the edge.

=======  ==========================================================  ======  =======
Trial    SRAM views                                                  Passes  Markers
=======  ==========================================================  ======  =======
base     route8's (kit pins, edge bands as drawn metal), 2 SRAMs      20      56
v1       pins start 0.45 um inside the edge                           20      46
v3       v1, and a 0.2 um obstruction between pin and edge            20      42
v4       v1, and a 0.45 um obstruction between pin and edge           12      6
v5       pins from 0.65 um, 0.3 um obstruction                        12      75
v6       v4 with pins reaching 1.5 um into the macro                   12      667
v7       v4 with the drawn-metal bands 3 um deep                      12      348
v8       v4, and the pin column obstructed from 1.5 to 2 um           4       0
=======  ==========================================================  ======  =======

Trials v1 to v8 hold three SRAMs (channel-buffer banks 0 and 1 and
extrinsic bank 0) and 243 nets.

* With the pin set back (v1), the access point moves to the pin's centre
  and top-edge pins drop to met3 inside the pin. Bottom-edge pins went to
  the met3 track 0.34 um from the edge, whose via broke met4 spacing to the
  track's obstruction.
* The obstruction between pin and edge (v3, v4) stops that; at 0.45 um it
  abuts the pin, so a via inside the pin no longer counts against it.
* Longer pins (v6) move the access point up to where the via's met3 meets
  the macro's met3 band at 1.36 um. Deeper drawn-metal bands (v7) expose
  met3 pieces that the kit's obstruction had covered.
* In v4 two nets climbed the free pin column to 1.70 um and jogged there,
  0.15 um from the inner obstruction. Obstructing the column from 1.5 um
  (v8) leaves the jog at 1.02 um, and no marker.

``flow/views.py`` makes the v8 shapes for both SRAM types and checks that
the drawn met4 fills every column that it obstructs. The trials were run by
hand on route8's database; their scripts are not part of the flow.
