Run eco8: the ECO stage on route8's database, stopped in its routing
=====================================================================

Eco8 ran the ECO stage by hand on route8's router database (RTL 328d884),
with the SRAM views of commit 32a07a4 onwards, whose edge pins sit inside
the macro (runs/pinaccess.rst). It did not finish: the routing session ran
into this router's misreading of stored wires, and was stopped. Route8 has
no final database.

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

Open
----

* The router cannot be relied on to read back wires in a later session,
  from the database or from DEF. Writing each wire again as plain
  two-point segments before routing, or repairing within the routing
  session before the router writes its result, are the next things to try.
* The source of the 258,734 violations is not known.
* The reshaped SRAM pins have not yet been routed on a whole design.
