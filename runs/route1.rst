Run route1: first pass through scan, clock tree and global routing
==================================================================

Route1 took the placement of run place6 (RTL 0fe465a, the same
synthesised netlist) through scan stitching, resizing, detailed placement,
the tree step and global routing. The stitch hook was applied to the
placed database in a session of its own, since global placement was not
repeated. Global routing did not converge, and the run was stopped there.

Scan
----

``flow/scan_stitch.tcl`` strung the 17,111 scan flops into eight chains
(2,427 or 2,428 flops on ``slot_clk``, 119 on ``reg_clk``). In the first
pass every SCE pin hung on ``scan_en`` directly, and repair_design buffered
the net as one serial chain. The timing repair after the tree then started
from::

  0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -20.550 | -125.6 | -228460.1 | 17117 | u_front_end/u_tracker/early_sum\[24\]$_DFFE_PN0P_/SCE

and the path from ``scan_en`` passed about fifty buf_12 and buf_16 stages::

  19  0.103  0.196  0.356  22.858 ^ load_slew38986/X (sky130_fd_sc_hd__buf_12)
  ...
                        27.514   data arrival time
                        -9.325   slack (VIOLATED)

The hook now builds a tree for ``scan_en`` by quadrant bisection (1,365
buffers, leaves of at most 24 pins). The 119 ``reg_clk`` loads still failed
in the flow, because ``scan_en`` was timed from both clocks and its 16 ns
``reg_clk`` budget alone exceeded the 12.8 ns crossing bound. The SDC now
times ``scan_en`` and ``test_mode`` from ``slot_clk`` only. In mode shift
the crossing bound holds between registers only, and in the flow the setup
paths from ``scan_en`` to ``reg_clk`` registers are left to mode shift.

Clock tree
----------

The tree of run cts1 was built again, with the five root gates moved from
the builder's root tree onto the entry buffer's net. Read from placement
parasitics by ``scripts/clock_report.py``:

=============  ===============  ===============  ======
Figure         cts1             route1           Limit
=============  ===============  ===============  ======
Insertion, ss  8.525 ns         7.484 ns         3.5 ns
Skew, ss       1.120 ns         0.810 ns         0.6 ns
Insertion, ff  3.423 ns         3.043 ns         3.5 ns
Skew, ff       0.556 ns         0.415 ns         0.6 ns
=============  ===============  ===============  ======

After the tree, repair left one setup endpoint in the flow SDC,
``u_gate_decoder/u_cell/SCE`` at -1.138 ns (``scan_en``, held low in
``func``), and added 162 hold buffers. The tree step took 5 min 21 s.

Global routing
--------------

Global routing ran past 25 congestion iterations without converging. Every
overflowed gcell in its congestion reports lies in the channel-buffer
cluster (x below 1,750 um, y above 1,000 um), and nearly all have no
capacity at all, because they lie over an SRAM::

  Vertical total 9743 cap0 9424
  Horizontal total 10000 cap0 9221

The north row of the cluster was mirrored, so that its port 0 (32 data
inputs, 32 data outputs and the masks, 72 pins on met4) faced the 33 um
strip between the SRAMs and the core edge, and the channels between the
SRAMs were 30 um wide. Nets from those pins to the front end and the
decoder had no room, and the resizer had put buffer pairs on both sides of
an SRAM (``place29315`` at x = 163 um and ``place29316`` at x = 853 um).

The floorplan now stands all four channel-buffer SRAMs at R0, so that port 0
faces the middle channel or the decoder and only the 35 pins of the north
row's port 1 face the core edge, and widens the channels between SRAMs from
29.92 to 81.6 um.

Not checked
-----------

Detailed routing, extraction, the shift mode and the clock routing were not
reached.
