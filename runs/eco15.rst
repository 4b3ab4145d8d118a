Run eco15: useful skew, diode legalisation and Min Area repair on route12's database
====================================================================================

Eco15 runs two more ECO rounds (4 and 5) on the last ECO database of run
route12 (``5_2_eco_3.odb``) with the ECO of commit a882a1a, by the same
``flow/eco.tcl`` and ``flow/eco_route.tcl`` calls that ``make final``
makes, at NUM_CORES = 8. Round 5 ran only as far as its extraction and
repairs, to read the effect of round 4 on its own extraction; no GDS and
no sign-off run was made. A first start of round 4's routing, in another folder, stopped on a
Tcl error after its script was edited while it ran, and is not counted.

What round 4 did
----------------

* Extraction before the repairs (kit's maximum rules, ss): no slew or
  capacitance miss, setup WNS -0.102 ns and TNS -0.102 ns (route12's
  endpoint u_channel_buffer/u_bank1/p1_rdata[29], 20 wire buffers from its
  macro, on the typical-only SRAM view), hold WNS +0.050 ns.
* Clock balance: 8 pads in front of 8 leaves (sinks 2.842 to 3.270 ns).
* Useful skew (``skew_captures`` in ``flow/clock_balance.tcl``): one
  clkbuf_2 pad in front of the clock pin of that register, whose launched
  paths had 8.326 ns of slack and whose clock arrived at 3.014 ns against
  the latest sink's 3.270 ns.
* One new diode, padded before legalisation. The placement check with
  padding still failed on the four diodes that route12's rounds had left
  in flip-flop padding, since those are locked in the round.
* Routing: the router's own count ended at 0. Its checker, run on the whole
  block afterwards (``drt::check_drc``), found 51 markers: 28 Min Area on
  met3, on 28 nets, and 23 NS Metal on li1. The 28 nets lost their wires
  and were routed again (3 min 35 s); the checker then found the 23 li1
  markers and no Min Area. Sign-off's routing check has not been run on
  this database, and it did not list li1 markers on route11.

Round 5, before its repairs
---------------------------

=====================  ==============  ==============
Figure at ss           round 4 before  round 5 before
=====================  ==============  ==============
Setup WNS              -0.102 ns       +0.069 ns
Setup TNS              -0.102 ns       0
Hold WNS               +0.050 ns       +0.050 ns
Slew and capacitance   0               0
=====================  ==============  ==============

The register above reads +0.07 ns; the next endpoints are the same bank's
p1_rdata[31] at +0.10 ns and bank 0's p1_rdata[26] at +0.12 ns.

Diode legalisation
------------------

The diodes that an ECO's antenna repair adds were placed beside their
pins, and the next round locks the flip-flops beside them. On route12's
round-3 database, the new ``pad_new_diodes`` of ``flow/eco_route.tcl``
was run once by hand with ANTENNA_5409, 5372, 5387 and 5420 taken as new:
it moved them by 0.46 to 4.6 um, and ``scripts/padding_count.py`` then
passed on that database (route12's final database had failed it with 5).

These three changes went into run route13 before its ECO stage began.
