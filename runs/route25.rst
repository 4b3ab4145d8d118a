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
