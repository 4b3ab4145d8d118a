Run cts2: slot_clk tree grown again above the builder's leaves
================================================================

Cts2 is a series of six tree steps on the placed database of run route3
(``4_1_cts`` only, NUM_CORES = 4), judged by ``scripts/clock_report.py``
with placement parasitics over all 17,008 register and SRAM clock pins.
It changed ``flow/post_cts.tcl`` and ``CTS_CLUSTER_SIZE``.

Cause
-----

In route3 the latest decoder path ran from its gate through a 1.8 mm trunk
of four clkbuf_16 and then eight binary levels of the builder's tree at 0.4
to 0.5 ns each at ss, 6.0 ns after the gate and 7.4 ns after the pin. A
sink 1.2 mm from the pin was reached over 4.35 mm of zig-zag. The pad
chains of the hook only brought the other four subtrees up to the decoder,
so the earliest sink already sat at 6.59 ns::

  clkbuf_2_0_0_clk_front/X (sky130_fd_sc_hd__clkbuf_16)   0.533    5.947
  u_front_end/u_window0/window[54]$_DFFE_PN0P_/CLK          0.019    5.966

Fix
---

Only the builder's leaf buffers are kept. Above them the hook grows each
gate's subtree, and the free registers under the entry buffer, again from
its driver: the leaves are split into quarters (eighths above 96 loads),
the drivers of the quarters stand side by side where the paths to the
quarters part, and each drives a single wire. Branch drivers are inv_16,
which at ss passes 1,200 um and three loads in 0.48 ns against 0.64 ns for
a buf_16, and the hook stops if any slot_clk register would take the
falling edge. SRAM clock pins get a clkbuf_16 leaf each. Early branches
are padded to one target, first whole subtrees, then every last branch,
with a clkbuf_16 tried first and clkbuf_4 steps after it. Leaf clusters of
24 in place of 30 keep every register clock pin under the 0.15 ns slew
limit at typical (193 pins were over it on 30-sink leaves).

======  ==============================================  ===============  ===============  ========  =============================
Step    Change                                          ss ins / skew    ff ins / skew    Buffers   Setup / hold WNS after step
======  ==============================================  ===============  ===============  ========  =============================
0       route3 hook (reproduces route3)                 7.526 / 0.932    2.948 / 0.424    1,743     -1.356 / +0.051 (214 hold)
1       own tree above the leaves                       3.288 / 0.512    1.299 / 0.236    1,335     +0.085 / +0.051 (5 hold)
2       padding by subtree, then by branch              3.211 / 0.427    1.302 / 0.261    1,377     +0.135 / +0.050
3       each driver held near 0.4 pF                    3.211 / 0.440    1.303 / 0.262    1,390     +0.135 / +0.053
4       CTS_CLUSTER_SIZE 30 to 24                       3.275 / 0.469    1.288 / 0.234    1,508     +0.254 / +0.054
5       stricter leaf test, own leaves for the rest     3.275 / 0.469    1.288 / 0.230    1,514     +0.254 / +0.052 (10 hold)
======  ==============================================  ===============  ===============  ========  =============================

Times are ns, from placement parasitics (estimates). Setup and hold are
the flow SDC's after the hook's repair; the only setup endpoint left was
the decoder gate's scan enable, which ``func`` holds low. Step 3 was made
because one net had reached 0.80 ns of slew at ss, over the SDC's 0.75 ns.

Not run
-------

The tree of step 5 has not been routed or extracted, and no sign-off
check has judged it. One branch finished 0.17 ns over the padding target
and sets the ss skew, and the clock pin of extrinsic bank 3 reads 0.1502
ns of slew at typical. The tree now holds inverters, whose pulse width and
crossing checks have not been run.
