Run route3b: route3 detail-routed with the SRAM obstructions cut back
======================================================================

Route3b is the first routed ppmrx with a GDS and a full ``signoff run``.
It took the global-routing database of run route3 (netlist of commit
cf7b41a, placement at NUM_CORES = 14, tree, repair and antenna diodes)
and routed it in detail with the SRAM LEF copies of commit 481f595, whose
met3 and met4 obstructions are cut back to the drawn metal within 2 um of
the port edges. The masters of a database cannot be changed in place, so
the database went out as DEF and route guides and was read back with the
new LEFs in a scratch session (``detailed_route``, met1 to met4, 10
threads, 64 iterations, 1 h 1 min). The stock ORFS steps then filled,
extracted and streamed it as flow variant ``route3b``
(``do-5_3_fillcell`` to ``do-gds``). The Makefile does not rebuild this
database: a rebuild reads the cut-back LEFs from the start.

Detailed routing
----------------

======================  =====================  ==========================
Iteration               met3 cut back only     met3 and met4 cut back
======================  =====================  ==========================
0                       86,436                 86,324
3                       9,163                  9,032
6                       306                    247
12                      211 (stopped)          132
64                                             147
======================  =====================  ==========================

The met3-only trial ran 12 iterations at 6 threads on the same database.
With met4 cut back too, the extrinsic banks' edges went from 36
violations to none, and channel-buffer banks 1 and 3 routed clean. All
147 that remain are on met4 at the bottom and top edges of channel-buffer
banks 0 and 2: 106 against a reserved track's obstruction (67 spacing, 39
short) and 41 between wires. The pins there still leave downwards beside
the track instead of sideways inside the macro. The guides came from
route3's global routing with the old obstructions, and a global route that
sees the new ones has not been run.

Sign-off
--------

``signoff run signoff/ppmrx.toml -D variant=route3b -j 8 --record``::

  PASS  equiv, rtl, gatesim (24), bench (16), coverage, mutants, structure,
        crossings, placement, macros, parasitics, power, corners, sdc,
        constrained, exceptions
  FAIL  slack        38 of 45 items passed
          setup/func/ss_100C_1v60: -0.51308 ns, u_decoder/u_pass_control/inner_pass
            to backward_line[93]; 53 of 43168 endpoints miss, by 12.58 ns in all
          hold/func/ss_100C_1v60: -0.13317 ns, ap0_count[0] to u_slot_input/slot_counts[0];
            7 endpoints, 0.4395 ns in all (tt -0.043, ff -0.023; shift the same)
          setup passes at tt (+3.314) and ff (+4.131), and in shift
          (+6.543, +9.662, +10.848 ns at ss, tt, ff)
  FAIL  electrical   slew: 1790 pins over at ss, worst 21.15 ns on a nor2_1 in
          u_pass_control driving 66 loads and 6 antenna diodes
  FAIL  clocks       port skew 0.531 ns at ss (at most 0.5); 309 clock pins over
          150 ps of slew at tt
  FAIL  antenna      221 nets, the worst on clock nets (ratio 2,324 on met3)
  FAIL  routing      107 met4 spacing and 40 met4 shorts (the router's count),
          1 short between two nets
  FAIL  drc          37 of 'm4.2 : min. m4 spacing : 0.3um', at the bottom edges of banks 0 and 2
  FAIL  lvs          1 short: u_channel_buffer/u_bank0 din0[11] with dout0[3] on met4
  FAIL  grid         1,587,164 supply pins on no net
  ERROR ir           the supply pins of the antenna diodes are on no net
  OPEN  size         142,270 cells against 114,000
  SIGNOFF FAIL ppmrx (not signed off): 19 passed; failed: grid, routing, antenna,
    ir, drc, lvs, slack, clocks, electrical; open: size

The run took about 46 minutes at ``-j 8``, most of it in KLayout's DRC (2,718 s
to its result). Power at full load is 198 mW (an estimate, since the SRAMs
have typical views only), and wire length 6.07 m. The run's figures are in
``runs/signoff.csv`` (``--record``).

The rtl check now passes: the constant bits of commit 4f3c26e were the 96
registers that route3 left unmatched. Grid and IR fail on the DEF round
trip, which drops the database's global-connect rules, so the final report's
``global_connect`` connected nothing. The slew, antenna and hold misses
come from a database that had no repair after detailed routing.

With the global-connect rules applied to a copy of the final database
(flow variant ``route3c``, connectivity only) and
``signoff run ... -D variant=route3c --only grid,ir``::

  PASS  grid         7 of 7 items passed, 93 s
  PASS  ir           2 of 2 items passed, 659 s
          note: static, with ideal supplies: VDD at the 74 points of power.sources;
          VSS at the 72 points of power.sources

The worst static drop is 0.57% (10.2 mV), with the SRAMs at 5 mW each (an
estimate).

Own checks
----------

``FLOW_VARIANT=route3b scripts/own_checks.sh``: bank proof, four-state
run, W = 1 and 3, scan shift on ``6_final.v`` (all eight chains, 128 s),
padding (0 pairs closer than their padding) and idle power (1.5% of full
load, from RTL activity, an estimate) pass. Utilisation at the end is
47.6% (1,435,238 um2 of cells over 3,017,994 um2 of rows, taps, fill and
decap aside). Open:

* clock_report (routed wires): insertion 5.934 ns and skew 2.028 ns at
  ss, 2.122 and 0.666 ns at ff. Clock wire 289,745 um on slot_clk (met1
  104,582, met2 95,356, met3 54,392, met4 35,415), and 715 um of trunk
  wire off met3 and met4 at the root gates (67.6 um of it pin access).
  This is route3's tree, not the tree of run cts2.
* reserved_tracks: 106 met4 shapes on reserved tracks outside SRAM
  outlines, all at channel-buffer banks 0 and 2.

Views
-----

``make handoff RESULTS=... SIGNOFF_OUT=build/signoff/route3b`` wrote the
LEF abstract, netlist, functional SDC, and the SPEF and a Liberty model
for ss, tt and ff, with no SPEF name left unmatched. A first version read
the flow's own ``6_final.spef`` against ``6_final.odb`` and left over a
thousand nets and pins unmatched, as does the flow's final report; the
target now reads sign-off's database copy and extraction.

Not run
-------

No repair or ECO followed detailed routing, and antenna repair after it
stayed off. The new tree of run cts2 and the hold repair of the
global-route hook are not in this database.
