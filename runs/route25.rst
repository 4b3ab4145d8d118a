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
Global routing           under way when recorded (begun at
                         4 threads, in its post-routing antenna
                         repair after about 65 min)
=======================  ============================================

State when recorded
-------------------

Global routing had not finished when this record was written, so there
is no pre-route, detailed routing, ECO or sign-off run yet. Once global
routing and the pre-route step have written their databases, the
routing stamp's hash is renewed by make (the clone's update changed the
tree step's and the pre-route's scripts after the make run had hashed
them), the tree and routing stamps are touched, and ``make final`` goes
on from detailed routing.
