Run place6: global placement without routability mode
=====================================================

A second clean-clone CI run (commit 984e0e4) placed with the same settings
as place5 but a different netlist. That netlist came from a later RTL
(commit cf7b41a split an output-unit select), not from a change in ABC's
mapping: synthesis repeats exactly (see the note below). Its routability mode reverted
every iteration, as in every earlier run, and after the last timing-driven
repair the placement did not converge::

  [INFO GPL-0047] Routability iteration weighted routing congestion: 1.2449
  [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
     10320 |   0.3453 |  1.623530e+08 |   +2.20% |  1.53e-07 |
     10330 |   0.3112 |  1.625645e+08 |   +0.13% |  1.78e-07 |

We stopped it after 70 minutes. Since routability mode lowered the
congestion in no run and can hold CI past its time limit, commit 0fe465a
sets ``GPL_ROUTABILITY_DRIVEN = 0``. Place6 is that setting on the same
RTL.

=====================================  ===========  ===========
Figure                                 place5       place6
=====================================  ===========  ===========
Global placement time                  1,745 s      1,376 s
Final overflow                         0.204        0.180
Setup WNS / TNS, ss                    +0.847 / 0   +1.124 / 0
Hold WNS                               +0.378       +0.380
Worst recursion loop                   +3.483       +3.645
Utilisation (rows)                     45.1%        44.9%
=====================================  ===========  ===========

The worst paths are the same family as before (registered store read
address into the outer window's branch difference). The layout picture
shows the logic packed at the target density of 0.6 with empty rows in the
west slice and the north-east corner. Congestion was not read here; it
must be judged at global routing, where the closing notes for sky130hd
advise layer adjustments of 0.45, 0.35 and 0.1 for a flat block with
SRAMs.

Synthesis repeats
-----------------

We first took the difference between the place5 and place6 netlists
(44,363 lines) for run-to-run variation in ABC. It is not. Synthesising
both RTL versions again gives 145,755 and 145,880 cells (145,747 and
145,872 without the SRAMs, the two runs' counts). Five syntheses of the
RTL of commit 328d884 in fresh worktrees, with other paths, TMPDIR,
PYTHONHASHSEED, locale and NUM_CORES, and with yosys's cache empty or
filled, gave byte-identical ``1_2_yosys.v`` (sha256 49e39140d01f...,
145,563 cells), equal to the netlists of runs route7 and the CI clone.
The three-line RTL edit remapped six modules, five of which it did not
touch. An unused module that only declares some internal wire names in
another order also changed the netlist (16,620 lines), so yosys's mapping
depends on the order in which it meets names across the design. That is
deterministic: the same RTL gives the same netlist on this machine's yosys
(0.69+post), whose version each synthesis log records.
