Run eco8: the ECO stage on route8's database
============================================

Eco8 ran the ECO stage by hand on route8's router database (RTL 328d884),
with the SRAM views of commit 32a07a4 onwards, whose edge pins sit inside
the macro (runs/pinaccess.rst). The first routing sessions stopped on this
router's misreading of stored wires. The last one, from a DEF written with
one segment or via a path (commit 64a8bda), routed to zero violations, and
fill, the final report and GDS followed by the stock steps.

Repair on the router's database
-------------------------------

The first layout of the stage read the router's result as DEF and repaired
it there. Its timer saw 18 slew and capacitance misses, where a session on
the database itself, with the same SPEF, saw 1,166. The DEF session could
not attach the parasitics of about 2,000 instances::

  [WARNING STA-1648] ... 5_2_eco_slow.spef line 389410, instance u_decoder/g_window\[0\].u_window/u_store/entry\[2316\]$_DFFE_PP_:CLK not found.

Commit 9ee97cd therefore repairs in a session on the database
(``flow/eco.tcl``) and routes in a second session from the DEF and guides
that it writes (``flow/eco_route.tcl``). The repair session read::

  eco before: 1171 slew and capacitance violations
  worst slack max 0.007
  worst slack min 0.043

and then inserted 393 diodes on 87 antenna nets, resized 799 cells and
inserted 154 buffers for 973 slew and 22 capacitance misses (margins of
20%), found one setup endpoint and inserted 6 hold buffers. 1,353 cells
were new or resized, and 2,764 nets and the 552 nets on SRAM met4 pins lost
their wires. An earlier try that let ``repair_antennas`` add jumpers ended
with the router stopping on 76 nets that they had split (DRT-1010), so the
stage repairs with diodes only (commit e39270d).

Routing from DEF
----------------

The router stopped with DRT-1010 on wires read from the DEF that it had not
been asked to change, as it had on route7's database read back directly::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(50.83, 1380.57) end=(51.29, 1380.23), layer met1 on net net26303

It names such nets only as its workers reach them. ``flow/eco_route.tcl``
removes their wires and starts the router again. Over two sessions the
attempts stopped on 74, 22, 6, 4 and 1 nets, and after the 105 known nets
were removed up front, on 1, 50 and 11 more. Most are long reset nets with
staircase met1 wires. From the second attempt of the last session on, the
router reported 258,734 violations at 30% of its first pass, and twice that
in the next attempt, since the markers of a stopped attempt stay in the
session. Route7's DEF trial (run table, eco7-def) read 423 after its whole
first pass. We stopped the run after about two hours of routing sessions.

Pin access was computed once per session (12 min). Every attempt reported
all macro access points planar and none missing::

  #macroGenAp            = 409
  #macroValidPlanarAp    = 409
  #macroNoAp             = 0

Routing from a DEF of plain segments
------------------------------------

The router's reader ends a path only at a point without a wire extension,
so a path that turns at a point with one comes out as one segment from the
point before the turn to the point after it, which it reports as
non-orthogonal. ``flow/def_segments.py`` writes every routed net of the DEF
again with one segment or one via a path (155,663 nets, 1,105,845 segments
and 1,087,833 vias, in 15 s). Read from that DEF the router stopped on no
net, and its passes read::

  pass        0       1      2     3     4     5     6     7     8     9    10   11
  violations  18,251  4,892  4,580  536   232   147   143   129   128   128  30   0

Antenna checking then found 88 nets, and repair added 220 diodes. Routing
again took the violations from 2,962 to 0 in four passes, and 10 antenna
nets were left (for example ``net33770`` to
``u_channel_buffer/u_bank3/u_macro/addr0[5]``, on met3 and met4). The
routing session took 1 h 24 min at 8 threads, 12 min of it for each of
its two pin-access runs, beside a placement run and a CI run.

On the final database ``scripts/reserved_tracks.py`` read::

  shapes on reserved tracks outside SRAM outlines: 0
  access shapes on reserved tracks inside SRAM outlines: 354

against 177 outside the outlines on route7. The reshaped SRAM pins thus
routed clean on a whole design, with the router stopping at no pin.

Sign-off checks on the final database
-------------------------------------

Sign-off ran in parts on eco8's final database (its own checkout, commit
e39270d with the routing scripts of 64a8bda)::

  PASS  placement    4 of 4 items passed
  OPEN  antenna      0 of 1 items passed      10 nets
  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   7 of 19 items passed
  FAIL  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -2.0957 ns (at least 0), u_decoder/u_control/decode_pair$_DFFE_PN0P_/Q to u_gate_decoder/u_cell/GATE; 55 of 43084 endpoints miss, by 34.2 ns in all

Slew misses at ss fell from route7's 1,334 pins to 682, but the worst are
now SRAM pins whose nets the stage routed again after its repairs
(``u_channel_buffer/u_bank0/u_macro/addr1[1]`` at 5.334 ns), and 36 pins
miss capacitance. Setup at ss in mode ``func`` misses by 2.096 ns at the
decoder's clock gate, where route7 met timing by +0.239 ns, and the own
clock check reads 1.292 ns of skew at ss (route7 1.096 ns). The stage
routes every net on an SRAM met4 pin again, the SRAM clock pins included,
and does not repair after that routing, which fits both misses; we have not
traced the setup path further. Hold is met in both modes at every corner.
Sign-off's drc check had not finished when this record was written, and
routing, LVS and the rest were not run.

Open
----

* Repair after the ECO's own routing (extract, repair, route again), and
  leave the SRAM clock nets out of the nets routed again.
* The 10 antenna nets that the second round left; a third round is not in
  the stage.
* The source of the 258,734 violations of the earlier sessions, which
  read the unsplit DEF, is not known.
* Route8's final database has the RTL of 328d884, which is no longer the
  frozen RTL; its figures show what the stage does, and route9 must show
  it on the RTL of 46c8ea4.
