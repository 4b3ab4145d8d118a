Mutant runs of the bench
========================

``signoff run signoff/ppmrx.toml --only mutants`` draws 30 mutants over all
modules (bar 26 caught) and 20 more in control logic (bar 14). The first
draw on the full RTL caught 21 of 30 and 16 of 20. Most cases were bright
then, so any decoder decoded them, and a wrong metric bit, boundary,
interleaver step or read enable changed no frame.

The cases of gaps, resync, backpressure, stall, slot_reset and reg_reset
moved to light levels at which some codewords decode cleanly and others keep
7 to 271 bit errors, so every frame depends on the decoder's exact
arithmetic, and the bench got tracker situations and a second stall.

=============================  ===========  ===========
Figure                         before       after
=============================  ===========  ===========
All modules                    21 of 30     26 of 30
Control logic                  16 of 20     18 of 20
Line coverage                  99.6%        99.6%
Branch coverage                98.2%        98.3%
Simulation of all runs         3.7 s        5.4 to 7.9 s
=============================  ===========  ===========

The survivors that remain, and why no run at the ports can show them at
W = 2:

* Pass control boundary capture: every interim capture is overwritten by
  the right one at the end of its sub-window, and the extra entry is never
  read.
* Extrinsic bank selects: at W = 2 the two windows run in lockstep and
  window 1 always reads the same address in the other half, so a lane that
  picks the wrong bank reads the same data.
* Channel buffer read enable of window 1 towards macro 0, which window 1
  never reads at W = 2.
* Interleaver bit 0 of the reverse step, which is always even
  (1702 + 1680 k mod 2520).
* Outer alpha correction in idle cycles: the forward recursion has no idle
  cycle inside a window at W = 2.
* ``front_busy`` stuck high only keeps two clock gates open, which no port
  shows.

Commit 4f3c26e stopped storing the interleaver's constant low bits, which
took the reverse-step survivor out of the RTL and redrew both samples. On
the RTL of run route3b the draw caught 26 of 30 and 19 of 20. Its
survivors are the boundary capture, an extrinsic bank select, the channel
buffer read enable and ``front_busy`` above, and in control logic the
outer forward step stuck high in the alpha correction of window 1.

Commit 328d884 ties the stall signal inside each decoder module below
W = 3. The draw on it (``signoff run --only lock,design,bench,coverage,mutants``)
again caught 26 of 30 and 19 of 20 with the same five survivors. One
drawn mutant was proved to change no output and one in control logic was
set aside, and both were replaced.

The all-modules figure sits exactly at the bar. A W = 1 or W = 3 bench run
inside the sign-off draw would reach some of these, but a bench may not
override parameters, so ``scripts/bench_windows.sh`` covers those widths
outside it.

Survivors at other widths
-------------------------

The draw on the frozen RTL (328d884) leaves mutants 2, 25, 26 and 30 of the
all-modules sample and 109 of the control sample. We put each one by hand
into a copy of the RTL, as close to the drawn change as the source allows,
and ran ``scripts/bench_windows.sh`` with the runs that pass at every width
(workload, csr, ack_reset and limit).

======  ===========================================  ========  ========  ========
Mutant  Change                                       W = 1     W = 2     W = 3
======  ===========================================  ========  ========  ========
2       Window 0 captures outer boundary betas in    survives  survives  survives
        every cycle of the outer pass
25      Extrinsic bank 1 takes its read address      survives  survives  caught
        from window 0 in either half
26      Window 1 never reads channel-buffer macro 0  absent    survives  caught
30      ``front_busy`` stuck high                    survives  survives  survives
109     Window 1 updates its outer alpha correction  absent    survives  survives
        in every advancing cycle
======  ===========================================  ========  ========  ========

At W = 3 the workload, csr and limit runs all fail on mutants 25 and 26, with
wrong frame bytes from the first frame on. The windows check, which runs the
same script at W = 1 and 3, therefore already covers both. The sign-off draw
cannot reach them, because its bench sets no parameter and at W = 2 the two
windows read the same bank address and window 1 never reads macro 0.

The other three change nothing at the ports at any width, so no test can
show them. The logic behind them does no work that a port sees:

* Mutant 2. In the outer pass each boundary entry is read when the
  sub-window before its own starts, and the mutant writes it only while its
  own sub-window runs, two cycles behind. The last write is the right beta,
  so the entries end the same. The ``last`` term of ``boundary_capture`` in
  the outer branch of ``ppmrx_pass_control`` only saves register writes.
* Mutant 109. The outer forward recursion has no advancing cycle without a
  step between its load and its last step. A trace of the limit run at W = 3
  shows no cycle between the last step and the end of the pass in which the
  correction would change, and the updates in the inner pass are cleared by
  the next forward load. The ``forward_step`` term of the
  ``alpha_correction`` enable in ``ppmrx_outer_window`` only saves register
  writes.
* Mutant 30. ``front_busy`` keeps the front-end and tracker clock gates
  open. Every pulse that enters or leaves those units is a term of their
  enables, so they behave the same with the gates always open. Only idle
  power shows it.

Flush and tracker cases
-----------------------

The gaps run now goes on, after a slot reset each, with the track_start and
flush_return cases. Both fail on the frozen RTL, and with a failing run the
sign-off command runs neither coverage nor mutants ("with no mutant on, run
test=gaps of ppmrx_tb does not pass on the RTL"). The W = 2 figures after
come from a copy whose gaps run plays the gaps case alone, and the draw is
unchanged.

=====================================  ============  ===============
Figure                                 before        after
=====================================  ============  ===============
All modules, W = 2 draw                26 of 30      26 of 30
Control logic, W = 2 draw              19 of 20      19 of 20
Survivors caught at W = 1 or 3         not checked   2 of 5 (25, 26)
Survivors with no effect at any width  not checked   3 of 5 (2, 30, 109)
Mutant check on the repository         runs          cannot run
=====================================  ============  ===============

The mutant check runs again once the RTL passes both cases.

Draw on the RTL of commit 46c8ea4
---------------------------------

The flush and tracker-start fix changed the RTL, so the draw changed with
it. A clean-clone run of the test command on commit 46c8ea4 read::

  FAIL  mutants      1 of 2 items passed, 645 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control sample caught 18 of 20. The survivors:

======  =====================================================  ============================
Mutant  Change                                                 Reading
======  =====================================================  ============================
1       ``accumulate_b`` stuck at 1 (step control)             no effect, below
2       outer boundary capture, as mutant 2 above              no effect at any W
25      extrinsic bank 1 read address, as above                caught at W = 3 only
26      window 1 never reads channel-buffer macro 0, as above  caught at W = 3 only
30      ``front_busy`` stuck high, as above                    no effect at the ports
107     extrinsic bank 0 ``index >= 1260`` stuck at 0          no effect at any W (control)
109     outer alpha-correction enable, as above                no effect at any W
======  =====================================================  ============================

Mutant 1 is new. The tracker's taps now read zero unless a step is summed
(``sum_b``), and ``sum_b`` implies ``accumulate_b``, so an accumulation on
any other cycle adds zero products, and the interval's first and last flags
are gated by the taken slot on their own. ``accumulate_b`` therefore does
no work that a port sees, and no test can catch the mutant. With 25 of 30
the all-modules figure misses its bar, and ``signoff/pending`` lists it.

Mutants 25, 26 and 107 at each width
------------------------------------

A second draw on the RTL of 46c8ea4 (``--only mutants``, 4 jobs, 440 s)
gave the same survivors. Mutant 107 belongs to the control sample, whose
bar (14 of 20) is met, so it does not move the all-modules figure. Each
mutant was applied by hand to a copy of the RTL, with a monitor beside the
mutated term that counts the cycles where the term differs and where the
bank's read pins differ.

* Mutant 107 (``ppmrx_extrinsic``, bank 0, window 1's even lane). At
  W = 2 both windows read in the same cycles, 1,260 indices apart: in the
  inner pass window 0 reads 0 to 1,259 and window 1 reads 1,260 to 2,519,
  and in the outer pass the interleaver keeps the distance, since
  pi(i + 1260) = pi(i) + 1260 (mod 2520) for every i (checked for all
  2,520). Whenever the mutated term sends window 1 to bank 0, window 0
  holds bank 0 at the same address and wins the crossbar. The term differs
  on 20,256 read cycles of the workload run, and bank 0's pins differ on
  none, in all 12 runs. At W = 3 the pins differ on 1,296 cycles of the
  workload run, each an extra read of an idle bank whose data no lane
  takes, and the workload, limit and csr runs pass. At W = 1 there is no
  lane 2. No test can catch it at any width.
* Mutant 25 (bank 1, window 0's odd lane). At W = 2 the same distance
  gives window 1 bank 1 at the same address: 0 pin differences in all 12
  runs. At W = 1 the pins differ on 16,380 workload cycles, all unused
  reads. At W = 3 it overrides real reads (3,618 cycles) and the workload
  run fails ("frame 0 byte 9: expected 6e, seen ee").
* Mutant 26 (``ppmrx_channel_access``). At W = 2 window 1 reads symbols
  420 to 839, all in the upper macro, so it never asks for macro 0 (0
  requests in all 12 runs). At W = 3 1,120 of window 1's workload reads of
  macro 0 are lost and the run fails ("frame 0 byte 48: expected 8d, seen
  0d").

Of the five all-modules survivors (1, 2, 25, 26, 30), none changes a port
at W = 2, so no bench run at the design's width can raise the figure to
26. Mutants 25 and 26 are caught by ``scripts/bench_windows.sh`` at W = 3
only, which the draw does not run.

Proof time of the survivors
---------------------------

Sign-off replaces a mutant that its proof shows to change no output. The
proofs of all seven survivors of the draw on 46c8ea4 (1, 2, 25, 26, 30,
107 and 109) end undecided: each runs ABC's ``dprove`` under a CPU limit
of 20 s (``prlimit --cpu=20`` in the proof's command file) and leaves an
empty log. A run of ``--only mutants`` from a copy of the configuration
with ``patience = 40`` in place of 4 gave the same limit, the same
survivors and 25 of 30, so the setting does not reach the proof, and the
configuration keeps 4.

The proofs without the limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each proof's command file reads ``proofN.blif``, the folder's
``proof.blif`` with the constant ``.names onN`` of mutant N set to 1, and
runs ABC with::

  read_blif proofN.blif; strash; miter proof.aig; scleanup; &get; &lcorr;
  &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500

The same files were made by hand from the ``mutants/proofs`` folder of a
sign-off run, and the same ABC script was run with a longer CPU limit or
none (signoff 1.6d):

======  ==============================  ==================================
Mutant  RTL of 46c8ea4 (release run      RTL of 697fbdf (``--only``
        of route20)                      function run, draw unchanged)
======  ==============================  ==================================
1       not equivalent, frame 2 (67 s)   not equivalent, frame 2 (61.1 s)
2       undecided at a 600 s limit       not run
25      undecided (dprove ends, 149 s)   not run
26      equivalent, 79.6 s of CPU        equivalent, 72.0 s of CPU
30      not equivalent, frame 1 (71 s)   not equivalent, frame 1 (57.7 s)
107     undecided (dprove ends, 144 s)   not run
109     undecided at a 600 s limit       not run
======  ==============================  ==================================

Mutants 1 and 30 differ in the prover's model, which compares every
register clock and every input of a cut-out cell, so they differ at the
enables of the clock gates (``accumulate_b`` drives the tracker's busy
term, ``front_busy`` the front-end and tracker gates). No port shows it,
as above.

Mutant 26 changes no output under any input, by sign-off's own proof
script, given three to four times its 20 s. Sign-off would then set it
aside and draw another mutant in its place, whose verdict is unknown: the
all-modules figure would be 25 of 29 decided and one more to judge.
signoff's help says that patience multiplies every tool's time-out, and
the mutants help that a proof still undecided after about a minute leaves
a survivor; the prover's limit is a fixed 20 s of CPU that patience does
not change. ``signoff/pending`` therefore lists the mutant check as a
``tool:`` row.

Draw on the RTL of commit d891368
---------------------------------

The tracker's evidence bound, aperture 0's group rule and the pending
codeword drop changed the step control, the tracker, the front end and the
decoder control. ``signoff run --only lock,design,bench,coverage,mutants``
(4 jobs, 13 min) on the working tree of commit 82ffe8a, with the five new
cases in the bench, read:

=============================  ===========  ===========
Figure                         All modules  Control
=============================  ===========  ===========
Caught                         25 of 30     18 of 20
Proved equivalent              9            none
Set aside by rule              none         107
Survivors                      1, 2, 25,    97, 109
                               26, 30
=============================  ===========  ===========

The all-modules survivors are the same five as before, so the ``tool:``
row stands. Control survivor 97 inverts the first six terms of the
tracker's ``busy`` output. ``busy`` keeps the front end's ``front_busy``
level, and with it the tracker's clock gate, open while a decision is in
flight. Inverted, the gate stays open whenever the tracker is idle, and
while a decision is in flight it is held open only by the steps and the
other front-end stages, which close a few cycles after the last slot. A
decision whose interval ends on the last slot before the link goes down
then stalls until the flush restarts the tracker, so a refused candidate
there would set no ``EVENTS.STEP_REFUSED``. The bench passed 16 of 16 and
coverage read 99.8% of lines and 98.5% of branches.

Case ``track_flush`` (commit 00fa2fd) is one tracker interval of 2^14
steps whose only decision falls on the last slot, 20 cycles before the
link-down flush, and refuses aperture 3 (preset +16, true +17). With
survivor 97 put into a copy of the RTL by hand, the dim_track run fails::

  BENCH FAIL at 2005429.3 ns: EVENTS.STEP_REFUSED 0, expected 1

``signoff run --only mutants`` (2 jobs, 20 min) on a clone of commit
00fa2fd then read 25 of 30 with the same five all-modules survivors, and
19 of 20 in control (97 caught by the dim_track run; 109 survives). The
``tool:`` row stands.

The same case showed a gap: with ``LINK_TIMEOUT`` at 7 or less, the RTL
of 00fa2fd lost a refusal decided on the last slot before the flush,
where the model still sets ``STEP_REFUSED`` (that RTL's bench binary,
cases regenerated at 4, 5, 6 and 7 fail; 8, 12 and the case's 20 pass).

The refusal kept through a restart
----------------------------------

That gap is closed by the RTL of commit b4bfb86, and the specification
does settle it: a flush clears the pending step, not the decision of an
interval that has ended. The cases ``track_short_flush`` and
``track_short_low`` (aperture 3 at +16 for a true +17, and the mirror)
play the refusal before a flush at ``LINK_TIMEOUT`` 1 to 6. All twelve
plays fail on the RTL before the mend, and the plays at 1 and 2 still
failed on the partial mend of c34ad37, which left ``last_b`` and
``last_t0`` cleared by the restart. The cases ``track_step_flush`` and
``track_step_write`` (commit 537bb26) show that a step decided on the
last slot before a flush or an OFFSETS write is still dropped. With the
step control's ``& ~overtaken`` taken out by hand, all twelve of their
plays fail::

  BENCH FAIL at 2207069.3 ns: OFFSETS at the end: 0x14 read 053f0200, expected 043f0200

``signoff run --only lock,design,bench,coverage,mutants`` (2 jobs, 27 min)
on the tree of commit 7dfb3e7 read:

=============================  ===========  ===========
Figure                         All modules  Control
=============================  ===========  ===========
Caught                         25 of 30     17 of 20
Proved equivalent              9            none
Survivors                      1, 2, 25,    97, 107, 109
                               26, 30
=============================  ===========  ===========

The bench passed 16 of 16, and coverage read 99.8% of lines and 98.5% of
branches. The all-modules survivors are the same five, so the ``tool:``
row stands. Control mutant 97 survives again: with the decision kept
through a restart, a decision that stalls behind the closed clock gate is
completed by the flush that reopens it, and ``track_flush`` no longer
sees the difference. Control mutant 107, set aside by rule in the draw of
82ffe8a, survives in this one.

Case ``track_late_flush`` (commit 6a61ac2) is one interval of 256 steps
whose decision refuses aperture 3 on the last slot, with ``LINK_TIMEOUT``
at 400. The bench reads EVENTS at cycle 288, before the flush, and
expects ``STEP_REFUSED`` set and ``FLUSHED`` clear, as the interface
description promises the refusal a few cycles after the interval's last
step. With survivor 97 put into a copy of the RTL by hand, the dim_track
run fails::

  BENCH FAIL at 2378309.3 ns: EVENTS at cycle 288 of the case, before the flush: 0x1c read 00000000, expected 00000001 under mask 00000009

``signoff run --only design,bench,coverage,mutants`` (2 jobs, 29 min) on
the tree of commit 6a61ac2 then read 25 of 30 with the same five
all-modules survivors, and 18 of 20 in control (97 caught by the
dim_track run; 107 and 109 survive). The bench passed 16 of 16, and
coverage read 99.8% of lines and 98.5% of branches. The ``tool:`` row
stands.
