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

In the third tree step the first balance left one of the six subtrees at
1.824 ns, against 3.160 ns at the least in the second, and its branches
were then padded one by one (469 pads in all, against 430). Why that
subtree was left so early is not found yet.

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
