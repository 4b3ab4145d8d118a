PPMRX integration notes
=======================

PPMRX is one flat block with two clocks, two resets and eight SRAM macros
inside it. These notes give what the chip needs to place, clock, power and
time it. The ports and registers are specified in the interface description.

Placement and pins
------------------

================  ==========================================================
Edge              Pins
================  ==========================================================
west              ``ap0_count`` .. ``ap3_count``, ``ap0_valid`` ..
                  ``ap3_valid`` in aperture order from north to south,
                  ``slot_sync`` last
east              ``dec_data``, ``dec_valid``, ``dec_start``, ``dec_ready``
north             ``csr_*``, ``slot_clk``, ``reg_clk``, ``slot_rst_n``,
                  ``reg_rst_n``
south             ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
================  ==========================================================

Pins are on met2 (north and south) and met3 (east and west) and never on a
reserved track. The outline follows the netlist (see the specification's
floorplan section); the die of run route20 is 2,929.28 by 1,961.12 um.

Reserved tracks
---------------

Every met4 track with index k = 0 mod 4 (x = 0.46 + 3.68 n um from the die
origin) is reserved for the chip's routing across the block. The block puts
a met4 routing obstruction on each of them over the full height outside the
SRAM outlines. Over an SRAM the macro's own met4 covers the track, so a
track crosses the block end to end only where no macro lies under it: in the
front-end slice and in the gaps of the extrinsic row. The list of those
tracks is written by ``scripts/reserved_tracks.py`` from the routed database.
In run route20, 173 of the 796 tracks are clear of every macro
(``scripts/reserved_tracks.py`` on its final database):

===========  =====================
Tracks       x (um)
===========  =====================
0 to 45      0.46 to 166.06
232 to 250   854.22 to 920.46
440 to 456   1,619.66 to 1,678.54
581 to 662   2,138.54 to 2,436.62
787 to 795   2,896.62 to 2,926.06
===========  =====================

The block has no met4 shape on a reserved track outside the SRAM outlines
(route20). Inside the outlines the script lists 355 access shapes at the
SRAMs' met4 edge pins, which the run-time LEF copies declare from 0.45 um
inside the macro edge. A track whose span ends at a macro is therefore
usable by the chip router up to that macro's outline.

Clocks and resets
-----------------

* ``slot_clk`` (78.125 MHz) and ``reg_clk`` (25 MHz) are asynchronous. Both
  are 40 ns in scan shift.
* ``slot_rst_n`` takes effect two to three ``reg_clk`` cycles after it falls,
  because the register side first withdraws ``csr_ack``. Hold it low for at
  least four ``reg_clk`` cycles, with both clocks running.
* ``reg_rst_n`` resets only the register port.
* Both resets are released inside the block by synchronisers. Under
  ``test_mode`` they drive the flops directly.

``slot_clk`` enters at the north edge through a clkbuf_16 beside the pin,
which drives the five root clock gates (``u_gate_front``,
``u_gate_tracker``, ``u_gate_decoder``, ``u_gate_output``, ``u_gate_csr``)
placed side by side two rows under the pin, and the free registers. On run
route20's final database, with sign-off's extraction rules, the insertion
delay to the latest register or SRAM clock pin is 3.418 ns at ss and
1.329 ns at ff, and the skew over all of them 0.397 ns and 0.232 ns
(``scripts/clock_report.py``). Sign-off's mean arrival at the ``slot_clk``
port registers is 3.012 ns at ss, 1.685 ns at tt and 1.135 ns at ff; at
the ``reg_clk`` port registers it is 1.016, 0.576 and 0.391 ns. The ECO
can put clock pads in front of the clock pins of registers that read SRAM
data late (none on route20); they stay within the latest sink's arrival.
The trunk from the pin to each subtree's first buffer is pre-routed on
met3 and met4; on route20, 38.2 um of one trunk net (``clock_net_92``)
lay on met1 and met2, and run route20b, which draws that net again after
the ECO, has none (skew 0.403 ns and insertion 3.424 ns at ss,
runs/route20b.rst). The chip's
balancing should use these figures; the SRAM clock pins count in them, and
their arrivals rest on the kit's typical-only SRAM view.

Timing budgets
--------------

================================  ==========================================
Interface                         Budget
================================  ==========================================
slot counts, ``slot_sync``        5.1 ns input delay on ``slot_clk``
``dec_data``, ``dec_valid``,      5.8 ns output delay on ``slot_clk``
``dec_start``
``dec_ready``                     5.8 ns input delay on ``slot_clk``; it
                                  reaches the output registers' load enable
                                  without a register
register port                     18 ns each way on ``reg_clk``
scan and test ports               40% of the 40 ns shift period
================================  ==========================================

Budgets count from the mean clock arrival at the port registers. Inputs are
assumed driven by ``sky130_fd_sc_hd__buf_4`` and outputs loaded with 20 fF.

Power
-----

The grid follows the chip grid on met5: horizontal VDD and VSS straps,
3.2 um wide, alternating at a pair pitch of 54.4 um with VDD centred 13.6 um
above the die origin. The chip feeds them at the west and east ends. The
SRAMs are counted at 5 mW each, an estimate, since the kit gives them no
power view. With the grid fed at the 72 strap ends of each rail, sign-off's
static analysis of run route20 reads a worst drop of 0.55% (9.90 mV),
against the 2% limit, at sign-off's workload power of 197.0 mW (an
estimate, through the SRAMs' share). The block adds no fill; the chip fills after routing over the
reserved tracks.

Scan
----

Eight chains, seven on ``slot_clk`` (``scan_in[6:0]``) and one on ``reg_clk``
(``scan_in[7]``). In the RTL ``scan_out`` is tied low; the chains are
inserted by the flow after global placement. Chains 0 to 6 hold 2,428 or
2,429 flops, chain 7 holds 119 (run route20); on route20's
final netlist all eight chains shift (``scripts/scan_shift.sh``). Shift with ``test_mode`` and
``scan_en`` high and both clocks at 40 ns. A chain's first bit appears at
its ``scan_out`` after as many shift clocks as the chain has flops.

Views
-----

``make handoff``, run after ``make signoff``, writes the GDS with the SRAM
layouts merged, the LEF abstract, sign-off's netlist, the SDC of each mode
and corner, and for ss, tt and ff the SPEF of sign-off's extraction and a
Liberty timing model in mode ``func``, each corner in a session of its own.

* The abstract has the outline, the pins with their layers and positions,
  obstructions over the block's wiring on met1 to met4, and the supply pins
  on the met5 straps. Its met4 obstruction leaves every reserved track open
  over 0.45 um each side of its centre, outside the SRAM outlines and
  wherever the block has no met4 of its own on the track.
* The models are timed from the SDC with the driving cell on the data
  inputs only, since ``write_timing_model`` would count the clock port's
  driving cell into every arc. They carry no OCV derate, and their
  clock-to-output arcs come from maximum delays only, so a hold check at
  the chip's outputs against them is optimistic. Paths through the SRAMs
  are estimates.
* ``make handoff-views`` copies the abstract and the three models into
  ``views/``. ``make handoff-check`` compares the abstract with the final
  database: outline, every pin's name, direction, layer and rectangle, the
  met5 straps against the chip grid, full obstruction of met1 to met3, and
  the reserved tracks.

``views/`` holds the views of run route20b (``make handoff`` from
sign-off's parasitics-only run of that database: the abstract, 65,790
bytes, and the ss, tt and ff models, about 97 kB each), and sign-off's
``rebuilt`` check passed them against route20b's build. They differ from
route20's in 2 to 3 timing checks of ``scan_in[6]``. ``make
handoff-check`` passes on route20 and route20b: pins, outline, obstructions, the reserved tracks (796 open, no
block met4 on them outside the SRAM outlines) and the supply pins, 36 met5
straps of each supply, all on the chip grid. Detailed routing differs from
run to run, so the models of another build differ: route20's rebuilt
models differ from eco19's in 157 to 248 entries by more than sign-off's
1%. Neither run is signed off (the README lists what is open), so no
view is delivered as signed off.
