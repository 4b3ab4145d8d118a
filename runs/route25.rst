Run route25: the layout of the refusal mend
===========================================

Route25 is the build of the current RTL (commit b4bfb86). It began as a
clean clone of commit f465879 run by ``make build/flow/stamps/grt.done
NUM_CORES=4``, from an empty build folder, and the clone was brought
forward twice before the tree step that used each change:

=====================  =========================================================
Change                 Cause and result
=====================  =========================================================
d060800, then fd8423d  d060800 left each SRAM's clock leaf at its pin, fed
                       from the nearest register leaf's input net, and let the
                       pre-route draw the nets into SRAM clock pins. With it
                       the tree step read branches from 3.027 to 3.337 ns at
                       placement, target 3.264 ns. fd8423d put the leaves
                       back and the tree step ran again: 2.994 to 3.337 ns,
                       target 3.228 ns. The late branch is the same without
                       the change, so fd8423d's message, which blamed the
                       change for it, is wrong. The change only raised the
                       target by 36 ps. The pre-route still draws SRAM-only
                       clock nets that pass the antenna check.
99a2065                The late branch is one of the six subtrees under the
                       clock gates, padded 0.11 ns past the target by the
                       balance's third round, whose step the second round
                       had misjudged. A round that overshoots is now taken
                       back and the subtree settled. The tree step ran a
                       third time: branches 2.995 to 3.256 ns, target
                       3.228 ns.
=====================  =========================================================

In the third tree step the first balance, over the six subtrees, ended
with "18 pad buffers, 6 branches from 1.824 to 3.244 ns, target 3.228 ns"
(4_1_cts.log), and the second balance, over the 158 branches, padded the
early subtree's branches one by one (469 pads in all). The logs and the
scripts were read for the cause; no database was opened. The cell counts
during the first balance show 5 pads in its first round, 5 in its second,
and 21 in its third, 13 of which were then taken back. The pre-route log's
list of pad nets puts 7 of those 13 ahead of u_gate_csr and 6 ahead of
u_gate_output. So the take-back of 99a2065 fired on two subtrees: each
had overshot the target by more than 0.03 ns, lost every pad of that
round and was settled, which left it at its second-round level. The log
gives no level per round, so which of the two stood at 1.824 ns, and by
how much each overshot, is not known. The tree still ended within 2.995
to 3.256 ns. A better take-back would remove one pad at a time until the
subtree is within the band, and leave it open for later rounds. That is
not in this run's flow.

Flow
----

=======================  ============================================
Stage                    Result
=======================  ============================================
Synthesis                4 min 32 s, 148,204 cells with the eight SRAMs
                         (route22: 148,378)
Global placement         37 min 59 s at 4 threads, 47.1% utilisation
Resizing                 18 min 2 s
Clock tree               third run: 253 tree cells, 469 pads, branches
                         2.995 to 3.256 ns at placement
Global routing           1 h 11 min at 4 threads with its repairs
Trunk pre-route          stopped with the session; run again by hand at
                         13 threads (11 min): 27 trunk nets drawn, 0
                         failed; 204 branch nets drawn, 2 left to the
                         router (clock_net_36, antenna ratio at the SRAM
                         pin; clock_net_324, no clear via stack)
Detailed routing         1 h 3 min at 13 threads, 82,318 violations after
                         pass 0, 0 at the end
=======================  ============================================

After the pre-route the routing stamp's hash was renewed by make (the
clone's update had changed the tree step's and the pre-route's scripts
after the make run hashed them), the tree and routing stamps were
touched, and ``make final NUM_CORES=13`` went on from detailed routing,
with the clone brought forward to aaa7339 (the ECO routing reads the
database again after a stopped attempt).

ECO stop
--------

The first ECO round's routing session stopped with signal 6 in the
router's guide step (``GuideProcessor::genGuides``, a vector index out of
range), as runs eco19 and route21 had. Run under gdb on the same files,
the stopped thread held net ``u_decoder/u_channel_access/net24289``. The
net's driver ``place24290``, a ``sky130_fd_sc_hd__buf_6`` in the router's
database, had been sized up by the round's repair to
``sky130_fd_sc_hd__probec_p_8``, whose output pin lies on met4 and met5,
above the routing layers. The platform bars the probe cells
(DONT_USE_CELLS), and every stock step sets that bar itself, but the ECO
session did not. Commit e52572f sets it there, and the ECO began again
from the router's database. The nets of eco19's and route21's stops were
not traced.

ECO rounds
----------

Each round's figures are from its own extraction at ss (``eco.tcl``), on
the database that the round before wrote.

=====  ===========================  =========================================
Round  Before the repair            Result
=====  ===========================  =========================================
1      31 slew and capacitance       156 new or resized cells, 119 nets routed
       misses; setup -0.553 ns      again, no clock pad (spread 0.494 ns under
       (TNS -0.780), hold +0.035    the 0.5 ns band); the repair's own
       ns; 46 antenna nets          estimate ended at -0.076 ns. Routing: 0
                                    violations, 35 then 0 antenna nets, 38
                                    Min Area nets routed again; 24 markers
                                    left (22 li1 NS Metal, 2 met4 shorts)
2      7 slew and capacitance       16 new or resized cells, 26 nets routed
       misses; setup -0.854 ns      again; estimate -0.079 ns. The round
       (TNS -0.934), hold +0.051    first stopped (signal 11) in the
       ns                           useful-skew step, mended by 8b2ac9f, and
                                    was run again from round 1's database.
                                    Routing: 0 violations, the same 24
                                    markers left
3      0 slew and capacitance       stopped in the setup repair (RSZ-0074,
       misses; setup -0.961 ns,     rebuffering from the global routes of
       hold +0.051 ns               u_decoder/decode_pair); a9d90aa runs the
                                    repair again without rebuffering, and
                                    f0819a6 routes again any fixed net in a
                                    short. Round 3 was run again with both
=====  ===========================  =========================================

Rounds 2 and 3 were run by hand from the database of the round before
(``5_2_eco_1.odb``, then ``5_2_eco_2.odb``) with the same commands as the
Makefile's loop, since the mends above do not change what the rounds
before them did: round 1 had one useful-skew miss, so 8b2ac9f leaves it as
it was, and neither earlier round stopped in the setup repair. Round 1's
routing ran without f0819a6, so its two shorts stood through round 2. A
clean build runs every round with all three mends, so its result can
differ from this run's.

The setup miss grows from round to round: each round's repair meets its
own estimate, and the routing of the nets it changes takes the miss back
further. The path, read at ss on round 2's database with round 3's
extraction, runs from ``u_decoder/u_control/decode_pair`` (clock
3.168 ns) through eleven buffers and wire buffers across the channel
access logic to ``u_clock_control``'s decoder enable and the clock-gating
check at ``u_gate_decoder/u_cell/GATE``, whose clock arrives at 0.295 ns
at the root: 13.128 ns of arrival against 12.167 ns required, -0.961 ns.
The enable is ``buffer_request``, the decoder's SRAM read enables ORed
into ``enable_decoder`` in the same cycle. In run route24 the worst path
before the ECO was -0.103 ns elsewhere, so the placement decides it. The
ECO cannot close it, since each repair is undone by the routing.

Where the cells stand (round 2's database, um): ``decode_pair`` at
(1,978, 1,493); the channel access cells of the enable, which also drive
the channel buffer's SRAM pins, at x 131 to 162 beside those SRAMs on the
west side; ``u_clock_control``'s last gate at (2,012, 1,485); the clock
gate at (2,322, 1,942). The path crosses the die twice, about 3.7 mm of
wire. Before the tree is built the clocks are ideal, so the placer and the
resizer time this check with the whole 12.8 ns period; once built, the
launch comes 3.17 ns late and the gate's clock 0.30 ns late, and about
2.9 ns are gone. Placement timed with that loss (for example a
clock-gating setup of about 3 ns at the root gates until the tree is
built), a copy of the enable logic near the gate, or a change to the
enable's timing is needed; none is in this run.

The two met4 shorts are between the pre-routed SRAM clock nets
``clock_net_40`` and ``clock_net_42`` and their macros' met4 obstruction:
the drawn landing runs from the pin (top at 1,414.33 um for clk1 of
``u_channel_buffer/u_bank3``) to the macro's edge (1,414.78 um). The main
router counted no violation there, since both shapes are fixed; the
router's check after each ECO round finds them. The pre-route's macro-pin
landings (d060800) need the same fix at the source.

Final database and sign-off
---------------------------

Round 3 ran again with a9d90aa and f0819a6: the setup repair stopped on
RSZ-0074 and ran again without rebuffering (6 cells resized, its estimate
+0.096 ns), and the routing check's two shorts went with
``clock_net_40`` and ``clock_net_42`` routed again (22 markers left, all
li1 NS Metal). ``make final NUM_CORES=13`` then wrote the GDS: the redraw
after the ECO found every trunk net still fixed and left
``clock_net_324`` to the router, as the pre-route had.

``scripts/clock_report.py`` on ``6_final.odb``: ``slot_clk`` skew
0.495 ns and insertion 3.358 ns at ss, 0.206 and 1.261 ns at ff;
``reg_clk`` 0.032 and 1.190 ns at ss, 0.015 and 0.457 ns at ff; both
trunks 0.0 um off met3 and met4 (PASS).

A whole ``signoff run signoff/ppmrx.toml -j 14`` began on the final
database at 19:35 and had not ended when this record was written. Its
lines by then: PASS design, structure, bench (16 of 16), equiv, coverage,
crossings, gatesim (24 of 24: the bench on route25's final netlist),
antenna, placement and grid; OPEN size and mutants (pending rows);
ERROR rebuilt, since the hand-off views had not been built for this
database. Slack, DRC, LVS and the rest had not reported. The setup miss
at the decoder gate is expected to fail slack.
