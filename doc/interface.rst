PPMRX interface
===============

PPMRX takes four streams of slot counts on the west edge and delivers decoded
frames on the east edge. A register port on the north edge sets the decoder
and tracker and reads their status. This document gives what is seen at the
ports and registers, with the outcome wherever two requests can meet.

Ports
-----

==============================  ===  =====  ========  =====
Port                            Dir  Width  Clock     Edge
==============================  ===  =====  ========  =====
``ap0_count`` .. ``ap3_count``  in   4      slot_clk  west
``ap0_valid`` .. ``ap3_valid``  in   1      slot_clk  west
``slot_sync``                   in   1      slot_clk  west
``dec_data``                    out  8      slot_clk  east
``dec_valid``                   out  1      slot_clk  east
``dec_start``                   out  1      slot_clk  east
``dec_ready``                   in   1      slot_clk  east
``csr_req``                     in   1      reg_clk   north
``csr_we``                      in   1      reg_clk   north
``csr_addr``                    in   8      reg_clk   north
``csr_wdata``                   in   32     reg_clk   north
``csr_ack``                     out  1      reg_clk   north
``csr_rdata``                   out  32     reg_clk   north
``slot_clk``, ``reg_clk``       in   1      clock     north
``slot_rst_n``, ``reg_rst_n``   in   1      reset     north
``scan_en``, ``test_mode``      in   1      static    south
``scan_in``                     in   8      scan      south
``scan_out``                    out  8      scan      south
==============================  ===  =====  ========  =====

West pins are in aperture order from north to south, ``slot_sync`` last.
Inputs are sampled on the rising edge of their clock and outputs change
after it. ``scan_out`` is low in the RTL; the chains are inserted by the
flow. In functional use ``scan_en`` and ``test_mode`` are held low.

Slot counts
-----------

A cycle in which any ``apN_valid`` is high carries one slot. The count of an
aperture whose valid is low is taken as zero in that slot. There is no
backpressure: a slot is taken in every cycle in which it is offered.
``slot_sync`` is high with slot 0 of symbol 0 of a codeword, in the timing of
aperture 0, and is read only in cycles that carry a slot. It may be high at
the start of every codeword or only once.

Apertures 1 to 3 may arrive up to 16 slots before or after aperture 0.
``OFFSETS`` must be written to within one slot of each aperture's offset. The
tracker then follows it one slot at a time. Aperture 0 is the reference.

Link down and flush
-------------------

When the count of cycles with every ``apN_valid`` low reaches or passes
``LINK_TIMEOUT``, the front end flushes. The timer flushes only once a slot
has been taken since the last reset or flush. The front end performs 35 steps
with every count zero and ``slot_sync`` low, which empty the delay windows.
The framer takes the first 17 of them, which bring the last slot taken before
the link went down to the prompt tap of aperture 0. A codeword whose slots all
arrived before the link went down is therefore completed, decoded and
delivered. A codeword that still lacks slots after those 17 steps is dropped
without being counted, and the framer waits for ``slot_sync``.
``EVENTS.FLUSHED`` is set.

There is no backpressure, so a slot in any cycle after the timeout is taken,
even while flush steps remain. The outcome is the same as if the flush had
finished in the cycle before that slot:

* the codeword completed before the link went down is delivered,
* window entries from before the link went down read as zero, for the
  combiner and for the tracker,
* framing starts at the first delayed ``slot_sync`` of the new slots, and no
  ``EVENTS.RESYNC`` is set,
* the tracker starts again as after a reset.

If the link goes down again within 17 steps of the first timeout (flush
steps and slots taken since), the outcome is that of two flushes, each
finished at once: the first delivers the codeword completed before it, the
second drops the partial codeword of the slots taken in between, and no
``EVENTS.RESYNC`` is set.

We chose this outcome so that the frames delivered depend only on what
arrived at the pins, not on how far the 35 flush steps had got when the link
came back.

Tracker start
-------------

After a reset or a flush the delay windows hold no counts. The tracker sums
a step only when every entry of every window holds a count taken since
then, which is from the 35th slot on. Earlier steps still advance the step
number, so an interval that ends before the 35th slot makes no decision. With
``INTERVAL`` 4 the first interval that can step an aperture is the third, and
with ``INTERVAL`` 5 the second. A write of ``OFFSETS`` restarts the step
numbering but leaves the windows as they are.

Without this rule the far taps read zero in the first interval. With
apertures 1 and 2 preset at +15 for a true +16, aperture 0 would then step up
at step 31 (``INTERVAL`` 5) and move both to +14.

Tracker decisions
-----------------

The tracker steps an aperture only when the interval's sums show a margin
well above their counting noise (specification, Correlation tracker), so
the offsets hold through a fade. At low light a longer ``INTERVAL`` gives
each decision more photons. A step that would take an offset outside
-16 .. +16 is refused and sets ``EVENTS.STEP_REFUSED`` a few cycles after
the interval's last step. Another aperture can still step in that interval.

Decoded data
------------

A byte is transferred on a rising edge of ``slot_clk`` at which ``dec_valid``
and ``dec_ready`` are both high. ``dec_start`` is high with the first byte of
a frame and low with the others. While ``dec_valid`` is high and
``dec_ready`` low, ``dec_data``, ``dec_valid`` and ``dec_start`` hold. A
frame is 158 bytes, byte n holding information bits 8n to 8n+7 with the
lowest in bit 0. Frames are sent whole and in codeword order. A codeword
that could not be decoded in time is dropped whole and counted in
``FRAMES.DROPPED``. ``dec_ready`` may be low for any time.

Register port
-------------

A four-phase handshake on ``reg_clk``.

1. The master raises ``csr_req`` with ``csr_addr``, ``csr_we`` and, for a
   write, ``csr_wdata``, and holds them until ``csr_ack`` is high.
2. PPMRX performs the access in the slot domain and raises ``csr_ack``. For
   a read, ``csr_rdata`` is valid while ``csr_ack`` is high.
3. The master drops ``csr_req``.
4. PPMRX drops ``csr_ack``. The master may raise the next request in the
   cycle after it sees ``csr_ack`` low.

An access takes about eight ``reg_clk`` cycles. Addresses are byte addresses
of 32-bit registers. Reads of an address that is not listed return 0 and
writes to it are ignored. Reserved bits read 0. RW fields read back the value
written, also where a value acts as another (``INTERVAL`` below 4,
``LINK_TIMEOUT`` 0).

Registers
---------

=======  ================  ======  ============================================
Address  Name              Access  Fields
=======  ================  ======  ============================================
0x00     ``ID``            RO      31:8 ``0x50504D``, 7:4 zero,
                                   3:0 ``WINDOWS``
0x04     ``CONTROL``       RW      3:0 ``ITER_LIMIT`` (reset 6 for W >= 2,
                                   3 for W = 1), 8 ``TRACK_EN`` (reset 1)
0x08     ``SCALE``         RW      3:0 slot metric scale (reset 4)
0x0C     ``TRACK``         RW      3:0 ``INTERVAL``, the tracker interval is
                                   2^INTERVAL steps, values below 4 act as 4
                                   (reset 8)
0x10     ``LINK_TIMEOUT``  RW      15:0 cycles with every valid low before the
                                   front end flushes, 0 acts as 1 (reset 256)
0x14     ``OFFSETS``       RW      5:0 aperture 0 (reads 0), 13:8 aperture 1,
                                   21:16 aperture 2, 29:24 aperture 3, each a
                                   signed offset
0x18     ``STATUS``        RO      0 link up (set by a taken slot, cleared by
                                   reset and when the link-down timer
                                   expires), 1 framing, 2 decoder busy,
                                   3 output busy, 4 codeword pending
0x1C     ``EVENTS``        W1C     0 ``STEP_REFUSED``, 1 ``RESYNC``,
                                   2 ``DROPPED``, 3 ``FLUSHED``
0x20     ``FRAMES``        RO      15:0 ``DELIVERED``, 31:16 ``DROPPED``
0x24     ``ITERATIONS``    RO      3:0 iterations of the last decoded codeword
                                   (reset 0), 7:4 fewest iterations of any
                                   decoded codeword (reset 15), 31:16 longest
                                   iteration in cycles (reset 0)
=======  ================  ======  ============================================

``OFFSETS`` writes set apertures 1 to 3. A field outside -16 .. +16 is not
taken: that aperture keeps its offset and ``EVENTS.STEP_REFUSED`` is set.
The aperture 0 field is ignored. Counters saturate at their top value.
``EVENTS`` bits are set by their event and cleared by writing 1; an event in
the same cycle as the clearing write wins.

Concurrent requests
-------------------

====================================  ======================================
Case                                  Outcome
====================================  ======================================
``CONTROL.ITER_LIMIT`` written while  The decoder compares with the new
decoding                              limit before its next iteration. An
                                      iteration in progress finishes.
``SCALE`` written while decoding      Sampled when a codeword starts, so
                                      the codeword in progress keeps the old
                                      scale.
``TRACK`` written mid-interval        Used from the next interval. The
                                      interval length is read at the first
                                      step of each interval.
``OFFSETS`` written while slots flow  Taken at the next step. Step numbering
                                      and the tracker's sums restart there.
                                      A read returns the written value at
                                      once, and a field out of range sets
                                      ``EVENTS.STEP_REFUSED`` when the write
                                      is performed.
``CONTROL.TRACK_EN`` cleared          With ``TRACK_EN`` low no step is
                                      decided. A step decided before
                                      ``TRACK_EN`` was cleared still
                                      applies.
``LINK_TIMEOUT`` written              Compared with the running count from
                                      the next cycle.
``EVENTS`` write in the cycle of an   The event wins and the bit stays set.
event
``slot_sync`` mid-codeword            Partial codeword dropped, framing
                                      restarts there, ``EVENTS.RESYNC``.
``slot_sync`` at a codeword start     Confirms framing, no event.
Link down (every valid low)           After ``LINK_TIMEOUT`` cycles the
                                      delay windows are flushed, the
                                      codeword that completed is decoded
                                      and delivered, the partial one is
                                      dropped (not counted) and the framer
                                      waits for ``slot_sync``,
                                      ``EVENTS.FLUSHED``.
Link up again                         Slots are taken from the first valid
                                      cycle. Framing starts at the next
                                      delayed ``slot_sync``.
Slot during the 35 flush steps        Taken. The outcome is that of a flush
                                      finished before it.
Gap of any length below the timeout   No effect on the data.
``dec_ready`` low for a long time     Frames wait. A codeword that cannot
                                      start its first iteration before the
                                      framer completes the next one is
                                      dropped whole and counted.
Slot reset alone                      Ingest, framing and decoding stop,
                                      ``dec_valid`` falls, a partly sent
                                      frame is lost, registers return to
                                      their reset values, framing restarts
                                      at the next ``slot_sync``.
                                      ``csr_ack`` is withdrawn on a
                                      ``reg_clk`` edge before the slot
                                      domain enters reset, and is never
                                      high while it is in reset. A request
                                      still raised when the reset ends is
                                      performed on the reset registers.
Register access during a slot reset   Not acknowledged until the slot
                                      domain is out of reset, then
                                      performed.
Register reset alone                  Only the register port is reset.
                                      ``csr_ack`` falls, a request in
                                      flight is either performed once or
                                      not at all, and the slot side is
                                      left idle. Slot traffic continues.
Access in the first cycle after a     Performed normally.
reset ends
====================================  ======================================

Reset timing
------------

A slot reset takes effect after the ``reg_clk`` side has granted it, which is
two to three ``reg_clk`` cycles after ``slot_rst_n`` falls, or at once when
``reg_rst_n`` is low too. ``slot_rst_n`` must be held low for at least four
``reg_clk`` cycles. Both clocks run during resets. Release is synchronised to
each domain's clock, so the first slot taken is the one sampled at the third
rising edge of ``slot_clk`` after ``slot_rst_n`` rises (the fourth if the rise
falls in an edge's setup window). Earlier slots are ignored.
