Run route10: the whole flow on the RTL of 46c8ea4 to a routed database
=======================================================================

Route10 runs ``make final`` (NUM_CORES = 8) on commit b6a312f, then on
c8b122d and later commits for the ECO stage alone, in a fresh build folder.
Its inputs up to detailed routing are route9's.

Figures read from the logs
--------------------------

* Synthesis to placement start: 4 min. Global placement (timing-driven):
  18 min, converged at iteration 842 (``GPL-1001``), as route9.
* Resizing: 3,722 slew and 245 capacitance misses, 3,369 cells resized,
  2,232 buffers, as route9.
* Global routing: 35.53% usage, 7,730,214 um, no overflow, as route9;
  6 nets over the antenna rule after its repairs.
* Detailed routing: 36 min 35 s, violations 76,938 after iteration 0,
  589 after iteration 4, 13 after iteration 8, and **0** at the end. This
  is the first routed database of the reshaped SRAM pins (runs/pinaccess.rst)
  on a whole design straight from the router.

ECO stage
---------

The first round stopped in its extraction check, which looked drivers up
with their bracket escapes removed (fixed in c8b122d). The second try read
10,810 unannotated drivers at the slow corner, none of them with a load
(unused flip-flop outputs, unused input ports, clock-tree load cells, SRAM
tie outputs), and then::

  eco round 1 before: 28 slew and capacitance violations
  worst slack max -0.130
  worst slack min 0.034

The worst setup endpoints at ss on the kit's maximum extraction rules were
``u_channel_buffer/u_bank1/p1_rdata[29]`` (-0.13 ns) and
``u_gate_decoder/u_cell/GATE`` (-0.07 ns); the read-data paths start at an
SRAM and rest on its typical-only timing view, so they are estimates. The
round inserted 226 diodes on 73 antenna nets, resized 16 cells for setup
(WNS -0.080 ns left at ``p1_rdata[29]``, RSZ-0062) and inserted 2 hold
buffers, then stopped in ``check_placement`` on the padding of 4
flip-flops (DPL-0011, DPL-0033). The stage now lists such a breach and
checks legality without the padding. The run was stopped there; no
routed ECO result, final database or sign-off run came from it.
