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
