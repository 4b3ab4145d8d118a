Run route2: channel-buffer SRAMs at R0 with 81.6 um channels
============================================================

Route2 is the first run of the whole flow from a clean synthesis with the
scan hook in global placement, the tree settings of run route1 and the
floorplan change that route1 called for (all four channel-buffer SRAMs at
R0, 81.6 um between them). It reached global routing at NUM_CORES = 8 up
to the tree and 14 after it, and was stopped in global routing.

The tree step left three setup endpoints in the flow SDC, the worst the
scan enable of ``u_gate_decoder`` at -0.856 ns, and added 198 hold buffers.

Global routing again overflowed only in the channel-buffer cluster, about
half as much as in route1, and the overflow grew from iteration 5 to 20::

  congestion-5.rpt   11704 gcells  overflow 29587  no capacity 10127
  congestion-20.rpt   9838 gcells  overflow 48456  no capacity  8911

The 328 nets in gcells without capacity were mostly decoder nets
(``u_decoder/g_window[0].u_window/u_inner/...``). The placer had filled the
free middle of the new channels with decoder cells, counted in the tree
database::

  middle channel    u_decoder   3123
  vertical channel  u_decoder   2122

Those islands are tied to the decoder east of the cluster, so their nets
crossed the SRAMs. The soft blockages now reach from each SRAM to the
centre of every channel that it shares, as they already did between the
extrinsic banks. The die grows to 2,978.50 by 1,993.76 um.
