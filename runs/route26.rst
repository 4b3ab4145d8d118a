Run route26: the layout of the decoder-enable mend
==================================================

Route26 is the build of the RTL of commit b5daaee, which takes the decoder
gate's enable from the decoder's granted channel-buffer requests instead
of the crossbar's macro enables (the same function), with the placement
budget of dfe294b for the root gates' enables. It ran from an empty build
folder by ``make final NUM_CORES=12`` on 15 cores, and the checkout was
brought forward twice, each time for the stage that stopped:

=====================  =========================================================
Change                 Cause and result
=====================  =========================================================
bb75217                Comment change only (the placement hook's uncertainty
                       also reaches the registers under the gates). The place
                       stage's hash was renewed by hand and its stamp touched,
                       since the code that ran is the same.
d867956                Detailed placement stopped (DPL-0033): global placement
                       had held ``u_gate_csr`` and ``u_gate_output`` on sites
                       of tap cells. The new detailed placement hook releases
                       the root gates; make ran the tree stage again from
                       resizing.
7d97ccf                The trunk pre-route failed ``u_gate_tracker/net32783``
                       in all three attempts (no clear via stack at the
                       router's access point of ``clock_pad32784/X``). With
                       landings on the pin's other points the pad landed, and
                       one different short net among the pads beside the root
                       gates failed in each of three attempts; with eight
                       attempts all 31 trunk nets drew in attempt 5. The
                       pre-route ran by hand on the global-routing database
                       with the step's own command, the routing stage's hash
                       was renewed and its stamp touched, and make went on
                       from detailed routing.
=====================  =========================================================

Flow
----

=======================  ============================================
Stage                    Result
=======================  ============================================
Synthesis                2 min 27 s, 147,858 cells with the eight SRAMs
                         (route25: 148,204)
Global placement         21 min 8 s at 12 threads, converged at
                         iteration 844; root gates held at the clock pin
Resizing                 8 min at 12 threads
Clock tree               255 tree cells; first balance 19 pads, 6
                         branches from 1.828 to 3.067 ns; second balance
                         381 pads, 155 branches from 2.857 to 3.122 ns,
                         target 3.085 ns, at placement (route25: 2.995 to
                         3.256 ns, target 3.228 ns)
Timing after the tree    setup -1.091 ns before the post-tree repair,
                         -0.228 ns after it (13 endpoints, all read data
                         registers of channel-buffer SRAMs); hold +0.053 ns
Global routing           25 min 33 s at 12 threads, 8,037,968 um; its
                         repair ended at +0.005 ns
Trunk pre-route          31 trunk nets drawn (attempt 5); 201 of 203
                         branch nets drawn, 2 left to the router
                         (clock_net_50 and clock_net_58, antenna ratio at
                         the SRAM pin)
=======================  ============================================

Root gate enables
-----------------

Read on the databases of this run at ss with placement parasitics
(``estimate_parasitics -placement``), by an openroad session of its own:

=====================  ==========================  ===========================
Gate enable            Global placement, ideal      Tree built, propagated
                       clocks, 3.5 ns uncertainty   clocks (4_cts.odb)
                       at the gates (3_3_place_gp)
=====================  ==========================  ===========================
``u_gate_csr``         +5.916 ns                    +6.833 ns
``u_gate_decoder``     +3.207 ns                    +3.961 ns
``u_gate_front``       +4.183 ns                    +4.970 ns
``u_gate_output``      +5.246 ns                    +7.164 ns
``u_gate_tracker``     +6.042 ns                    +7.958 ns
=====================  ==========================  ===========================

The decoder gate's worst enable path at placement starts at
``u_decoder/g_window[0].u_window/port0_valid`` and reaches the gate in
5.62 ns through the decoder's request OR and the clock control, with no
cell of the crossbar on it (route25: -0.961 ns at ss after routing, by
way of the crossbar beside the west SRAMs). The uncertainty that the
placement hook sets at the gates' clock pins reaches every check clocked
through them, so at placement the worst path read -3.73 ns, into a
decoder register (``backward_symbol``), against -0.632 ns without the
hook's uncertainty; the tree stage and all later ones time the built tree.

RTL checks
----------

``signoff run --only design,bench,coverage`` on the tree of b5daaee: bench
16 of 16, coverage passes. ``scripts/bench_windows.sh`` (its default runs
``workload``, ``limit`` and ``csr``) passes at W = 1 and W = 3. With all
twelve bench runs (``TESTS`` set to the bench's list) at W = 1 and W = 3,
the new RTL and the RTL of b4bfb86 give the same result in every run, to
the failing time and message: ``workload``, ``csr``, ``ack_reset`` and
``limit`` pass, and the eight others fail, since their expected frames are
the model's decoding with six iterations (W = 2) and W = 1 and W = 3 make
three and four. The cases of the four RTL mends therefore run at W = 2
only; at W = 1 and 3 their runs stop at an earlier frame.

Detailed routing and ECO
------------------------

Detailed routing took 45 min 7 s at 12 threads: 82,445 violations after
pass 0, 0 at the end. On the router's database ``scripts/clock_report.py``
passes: ``slot_clk`` skew 0.482 ns and insertion 3.240 ns at ss (0.207 and
1.216 ns at ff), ``reg_clk`` 0.072 and 1.229 ns, both trunks (29 and 2
nets) 0.0 um off met3 and met4.

Each ECO round's figures are from its own extraction at ss (``eco.tcl``),
on the database that the round before wrote; all three rounds ran in the
Makefile's loop, about 95 minutes in all.

=====  ===========================  =========================================
Round  Before the repair            Result
=====  ===========================  =========================================
1      18 slew and capacitance      268 new or resized cells, 156 nets routed
       misses; setup -0.126 ns,     again, no clock pad (spread 0.482 ns); the
       hold +0.040 ns; 55 antenna   setup repair's estimate ended at
       nets                         -0.002 ns, with one useful-skew pad.
                                    Routing: ``clock_net_52``, a fixed branch
                                    net in a short, routed again; 12 markers
                                    left, none Min Area
2      0 slew and capacitance       83 new or resized cells, 65 nets routed
       misses; setup -0.111 ns,     again, three useful-skew pads before
       hold +0.051 ns               channel-buffer read-data registers;
                                    estimate -0.035 ns. Routing: 12 markers
                                    left
3      116 slew and capacitance     30 new or resized cells (three drivers
       misses, 111 of them diode    sized up), 17 nets routed again; the
       pins on ``net3`` (driver     setup repair's estimate ended at
       ``wire3``, 1.03 ns against   +0.039 ns. Routing: 12 markers left
       0.75 ns); setup -0.011 ns,
       hold +0.051 ns
=====  ===========================  =========================================

The worst setup endpoint before each round is a channel-buffer read-data
register (``u_channel_buffer/u_bank1/p1_rdata[30]``, ``[29]``, then
``u_bank0/p1_rdata[14]``). The redraw after the ECO found no trunk or
branch net without its fixed wire and drew none. ``make final`` wrote the
GDS at 04:23, 2 h 38 min after detailed routing began.

Final database and sign-off
---------------------------

``scripts/clock_report.py`` on ``6_final.odb``: ``slot_clk`` skew
0.484 ns and insertion 3.241 ns at ss, 0.216 and 1.225 ns at ff;
``reg_clk`` 0.072 and 1.229 ns at ss, 0.030 and 0.471 ns at ff; both
trunks 0.0 um off met3 and met4 (PASS).

A whole ``signoff run signoff/ppmrx.toml -j 10 --record`` began on the
final database at 04:23. The hand-off views were built by ``make handoff``
from that run's extraction once its three SPEF files and its layout copy
were complete (04:51 to 04:54), copied into ``views/`` by ``make
handoff-views``, and ``signoff run --only rebuilt`` in its own folder
then passed 4 of 4; ``make handoff-check`` passed. The whole run's own
``rebuilt`` line is ERROR, since it ran before the views existed.

Lines of the whole run, as read:

::

    PASS lock, design, structure, bench (16 of 16), equiv, coverage,
         antenna, grid, gatesim (24 of 24), placement, rtl, macros, lvs
         (11 of 11), parasitics, slack (45 of 45), corners, crossings,
         exceptions, sdc, constrained, clocks (16 of 16), power, drc,
         routing, ir, goals
    OPEN size (144,260 cells against 57,000), mutants (25 of 30)
    FAIL electrical (17 of 19: slew at ss in func and shift)
    ERROR rebuilt (ran before the views were built)
    SIGNOFF FAIL ppmrx (not signed off): 26 passed; failed: electrical,
         rebuilt; open: mutants, size; not applicable: frozen, levels,
         faults, record

The run took 56 minutes. The electrical pending row was written after
the run had read ``signoff/pending``.

Sign-off's timing reports, worst slack by mode and corner:

=====  ============  ==========  ==========
Mode   Corner        Setup (ns)  Hold (ns)
=====  ============  ==========  ==========
func   ss_100C_1v60  +0.036      +0.314
func   tt_025C_1v80  +2.459      +0.122
func   ff_n40C_1v95  +3.493      +0.052
shift  ss_100C_1v60  +6.632      +0.314
shift  tt_025C_1v80  +9.329      +0.122
shift  ff_n40C_1v95  +10.533     +0.052
=====  ============  ==========  ==========

Paths through the SRAMs rest on their typical-only views, so the setup
figure at ss is an estimate. The electrical miss is one net: ``net712``,
from the buffer ``wire4`` at (1,488, 835) um to the D input of
``u_decoder/g_window[0].u_window/u_outer/backward_alpha[0]`` at (757,
824) um, with 39 antenna diodes on it; 41 pins read 0.793 ns against
0.75 ns at ss in both modes. The ECO's third round read 1.03 ns there
and sized the driver up, and no fourth round ran. The miss stands in
``signoff/pending``.

Own checks (``scripts/own_checks.sh``, run beside sign-off): ``fourstate``
fails to build, since Icarus does not take line 181 of
``rtl/ppmrx_tracker.sv`` (an array index by a loop variable in a constant
expression); that file is as commit b4bfb86 left it.
``bank_proof`` passed; the rest of the own checks had not ended when this
record was written. ``make report`` (routed report and power) passed:
idle 0.9% of the standard cells' 161.673 mW at tt, 201.7 mW in all with
the SRAMs at 5 mW each (an estimate); 0 block shapes on reserved met4
tracks outside the SRAM outlines; 0 of 21,042 padded instances with a
neighbour inside their padding.
