=======================================
Acquisition engine: ports and registers
=======================================

The acquisition engine (module ``acq_top``) takes ADC chips, searches all 508
code phases of an IEEE 802.15.4z HRP preamble code and sends one 64-bit
record for each completed dwell.

1. Ports
========

1.1 Engine ports
----------------

The engine's ports are listed in the following table. Every input except the
clocks and resets is sampled on the rising edge of the clock named in the
table.

=====================  ====  =====  ==========  ===========================================
Port                   Dir   Width  Clock       Function
=====================  ====  =====  ==========  ===========================================
``core_clk``           in    1                  core clock, 1.125 GHz
``core_rst_n``         in    1      async       core reset, active low
``adc_clk``            in    1                  ADC clock, 499.2 MHz, asynchronous to core
``adc_rst_n``          in    1      async       ADC reset, active low
``adc_sample``         in    24     adc_clk     one chip, four 6-bit samples
``adc_valid``          in    1      adc_clk     ``adc_sample`` holds a chip
``axi_rst_n``          in    1      async       AXI reset, active low
``s_axi_aclk``         out   1                  ``core_clk`` divided by 2, for the AXI master
``s_axi_awaddr``       in    12     s_axi_aclk  write address
``s_axi_awvalid``      in    1      s_axi_aclk
``s_axi_awready``      out   1      s_axi_aclk
``s_axi_wdata``        in    32     s_axi_aclk
``s_axi_wstrb``        in    4      s_axi_aclk  byte enables
``s_axi_wvalid``       in    1      s_axi_aclk
``s_axi_wready``       out   1      s_axi_aclk
``s_axi_bresp``        out   2      s_axi_aclk  OKAY (00) or SLVERR (10)
``s_axi_bvalid``       out   1      s_axi_aclk
``s_axi_bready``       in    1      s_axi_aclk
``s_axi_araddr``       in    12     s_axi_aclk  read address
``s_axi_arvalid``      in    1      s_axi_aclk
``s_axi_arready``      out   1      s_axi_aclk
``s_axi_rdata``        out   32     s_axi_aclk
``s_axi_rresp``        out   2      s_axi_aclk  OKAY (00) or SLVERR (10)
``s_axi_rvalid``       out   1      s_axi_aclk
``s_axi_rready``       in    1      s_axi_aclk
``det_valid``          out   1      core_clk    ``det_data`` holds a record
``det_ready``          in    1      core_clk    the synchronizer takes the record
``det_data``           out   64     core_clk    detection record (section 4)
``test_mode``          in    1      static      0 in functional mode
``scan_en``            in    1      static      0 in functional mode
``scan_in``            in    16     core_clk    scan chain inputs
``scan_out``           out   16     core_clk    scan chain outputs
=====================  ====  =====  ==========  ===========================================

A chip holds four samples in two's complement, the earliest in
``adc_sample[5:0]``, then ``[11:6]``, ``[17:12]`` and ``[23:18]``. The chip
sum is the sum of the four samples, from -128 to 124.

1.2 Tile ports
--------------

The correlator tile (module ``acq_tile``) is placed eight times. Its ports
are listed in the following table. Every input is registered inside the tile
before use, and every output comes from a register.

===================  ====  =====  ===========================================
Port                 Dir   Width  Function
===================  ====  =====  ===========================================
``core_clk``         in    1      core clock
``rst_n``            in    1      synchronous reset, active low
``scan_en``          in    1      scan shift enable
``scan_in``          in    8      scan chain inputs
``scan_out``         out   8      scan chain outputs
``bc_chip``          in    24     chip, as at the ADC port
``bc_code``          in    2      code chip of this tile's stream
``bc_valid``         in    1      the code stream advances and the chip counts
``bc_first``         in    1      first chip of a symbol
``bc_last``          in    1      last chip of a symbol
``bc_dwell_first``   in    1      marks, with ``bc_last``, a dwell's first symbol
``bc_dwell_last``    in    1      marks, with ``bc_last``, a dwell's last symbol
``bc_gate_open``     in    1      forces every clock gate of the tile open
``hyp_active``       in    7      number of active hypotheses, 0 to 64 (static)
``res_valid``        out   1      one-cycle pulse, the result below is new
``res_peak``         out   36     largest energy of the active hypotheses
``res_index``        out   6      lowest local index that holds ``res_peak``
``res_total``        out   42     sum of the energies of the active hypotheses
===================  ====  =====  ===========================================

Let n count the cycles in which ``bc_valid`` is high. Correlator j (0 to 63)
of a tile multiplies the chip sum of cycle n by the code value that entered
on ``bc_code`` in cycle n - j, and adds it to its coherent sum. ``bc_first``
starts a new sum, and ``bc_last`` ends it. At each ``bc_last`` the energy of
hypothesis j becomes the square of its coherent sum if ``bc_dwell_first`` is
high, and grows by that square otherwise. ``res_valid`` rises exactly
``TILE_LATENCY`` (16) cycles after the cycle in which ``bc_last`` and
``bc_dwell_last`` are high at the tile's input ports, and the result outputs
hold their values until the next ``res_valid``. Hypotheses j >=
``hyp_active`` take part in neither result. Consecutive ``bc_last`` pulses are
at least 508 cycles apart.

The flags ``bc_first``, ``bc_last``, ``bc_dwell_first`` and ``bc_dwell_last``
act only in cycles in which ``bc_valid`` is high. ``hyp_active`` is static and
must not change during a dwell. ``res_peak``, ``res_index`` and ``res_total``
are unknown until the first ``res_valid`` after power-up.

2. Operation
============

2.1 Code and hypotheses
-----------------------

The code registers hold 127 ternary chips c[0] to c[126], each 2 bits:
00 is 0, 01 is +1, 11 is -1, and 10 is reserved, acts as 0 and reads back as
written. The spread code of a symbol is s[k] = c[k/4] for k mod 4 = 0 and 0
otherwise, for k = 0 to 507.

Let x[k] be the chip sum of chip k of a symbol. Hypothesis h (0 to 507) forms
the coherent sum

    C[h] = sum over k = 0..507 of x[k] * s[(k - h) mod 508]

so a received code that is delayed by d chips from the symbol start peaks at
h = d. Hypothesis h lies in tile h / 64 as local index h mod 64. Tile 7
carries hypotheses 448 to 507 and masks its last four.

2.2 Window and pairs
--------------------

The ADC side counts chips. The chip count is 0 for the first chip that
``adc_valid`` offers at or after the fifth rising edge of ``adc_clk`` at
which ``adc_rst_n`` is high, and it grows by one for every later chip offered,
modulo 2^31. Only an ADC reset restarts the count. A pair is the 1,016 chips
from a count that is a multiple of 1,016. Its first 508 chips are symbol 0
and the rest symbol 1.

While ``CTRL.ENABLE`` is set and ``CTRL.REPLAY`` is clear, the window writer
stores every complete pair into the pair of banks that the reader does not
use. It starts at the first pair boundary that it sees after ``ENABLE``
rises, and drops the chips before it. After a core reset it may start at a
pair boundary offered within 16 ``core_clk`` cycles after the release of
``core_rst_n``, and otherwise starts at the first one offered later. A pair
is full when its last chip is written. The reader then searches it with a
preroll of 64 cycles, followed by 1,016 cycles at one chip per core cycle.

A pass starts at the ``core_clk`` edge three cycles before the broadcast
origin register holds its first preroll cycle, or its first chip when it has
no preroll. The reader starts the pass of every pair that the writer fills,
in real time or for replay, and the origin holds the pass's first preroll
cycle between 4 and 16 core cycles after the rising edge of ``adc_clk`` at
which ``adc_valid`` offered the pair's last chip. In real-time operation a
pair is therefore searched long before the next one is full.

While ``CTRL.REPLAY`` is set, the writer stores nothing, and the reader
searches the most recently filled pair again and again, with no gap between
passes. If no pair has been filled since ``ENABLE`` rose or since a core
reset, the writer first fills one. When ``REPLAY`` is set during a real-time
pass, the first replay pass follows it directly, with no gap and no preroll.
When ``REPLAY`` is set with the reader idle and a pair already filled, the
first replay pass starts, with a preroll, at the second ``core_clk`` edge
after the write.

When ``REPLAY`` is cleared, the reader completes the pass in progress, and
the writer restarts at the next pair boundary. If the writer is still filling
the pair for replay at that time, it completes that pair instead, and the
reader searches it in real time.

When ``ENABLE`` is cleared, the writer stops at once and drops its partly
filled pair, and the reader completes the pass in progress. No dwell
continues after that. A pair whose last chip is offered less than 16
``core_clk`` cycles before ``ENABLE`` is cleared or ``REPLAY`` is set may be
searched or dropped.

A pass that the reader completes in these cases is searched in full, and a
dwell that ends inside it is reported as usual. After an ADC reset the
writer's first pair is the one at chip count 0, because the minimum length of
the reset lets the core side finish its own reset first.

The reader runs a preroll before a pass when it starts from idle or when an
``APPLY`` takes effect at that pass (section 2.5). A pass that follows another
directly, which happens only while ``REPLAY`` is set, has none.

2.3 Dwells
----------

A dwell is ``DWELL.LENGTH`` + 1 consecutive symbols (1 to 256). A dwell starts
with symbol 0 of a pass in each of these cases: the first pass after
``ENABLE`` rises, after a core or ADC reset, or after an ``APPLY`` takes
effect, and every pass that does not continue the previous one. A pass
continues the previous one if it searches the pair that was filled directly
after it, with no chip lost between them, or if it repeats the same pair in
replay with no ADC reset between them. A dwell that is still open when a new
dwell starts this way is abandoned, and no record is sent for it. Otherwise
each dwell starts with the symbol after the previous dwell's last symbol,
which may lie in the middle of a pass.

The energy of hypothesis h over a dwell is the sum over its symbols of
C[h]^2. The peak is the largest energy, the phase is the lowest h with that
energy, and the total is the sum of all 508 energies.

2.4 Detection test
------------------

With N = 508 hypotheses, the noise floor is (total - peak) / (N - 1). A dwell
is a hit when

    peak * 507 * 256 > THRESHOLD * (total - peak)

where ``THRESHOLD`` is the value of the dwell's active set, an unsigned
multiple of the noise floor with 8 fraction bits.

2.5 Staging and APPLY
---------------------

``CODE0`` to ``CODE7``, ``DWELL``, ``THRESHOLD`` and ``PRESENCE_THRESHOLD``
are staging registers. Writing 1 to ``CTRL.APPLY`` sets
``STATUS.APPLY_PENDING``. At the start of the next pass the core copies all
of them into its active set as one, a new dwell starts, and ``APPLY_PENDING``
clears. A pass in replay at which an ``APPLY`` takes effect gets a preroll,
because the tiles' code shift registers must be loaded with the new code. The
first pass after a core reset takes the staging registers as if an ``APPLY``
were pending. Each dwell uses the active set of its first symbol, threshold
included. Writes to the staging registers take effect only through an
``APPLY``, so software writes them first and waits for ``APPLY_PENDING`` to
clear before it writes them again. An AXI reset clears ``APPLY_PENDING`` and
leaves the active set as it is. A core reset leaves ``APPLY_PENDING`` set,
and the first pass after it clears the bit.

2.6 Presence check
------------------

Every pass also forms P, the sum over k = 0..507 of x1[k] * x0[k], where x0
and x1 are the chip sums of symbols 0 and 1 of the pair. The check is
positive when P, a signed value, is greater than ``PRESENCE_THRESHOLD`` of
the pass's active set. The check is complete at the end of symbol 1.
``STATUS.PRESENCE`` shows the result of the last complete check, from at
most 8 ``core_clk`` cycles after the broadcast origin register holds the last
chip of symbol 1. Each record shows the result of the last check that
was complete when the dwell's last symbol ended, and the record says whether
both symbols of that check lie inside the dwell. Before any check after a
core reset, both bits are 0.

2.7 Result queue
----------------

The result queue holds four records. ``det_valid`` is high while it holds one,
and ``det_data`` shows the oldest. A record is taken when ``det_valid`` and
``det_ready`` are both high at a rising edge of ``core_clk``. A new record
arrives at the edge after which ``det_valid`` would rise for it at an empty
queue. It is stored if the queue holds fewer than four records or if a record
is taken at that edge. Otherwise it is dropped at that edge, ``DROP_COUNT``
grows by one (saturating at 65,535) and ``STATUS.OVERFLOW`` is set. The core
never stalls.

2.8 Latency and throughput
--------------------------

``det_valid`` rises at most 40 core cycles after the broadcast origin register
holds the last chip of the dwell's last symbol, provided the queue is empty.
In real-time operation the origin holds chip k of a pass 64 + k cycles after
it holds the pass's first preroll cycle. In replay, symbols follow each other
every 508 core cycles.

At the ports this gives a bound that can be measured. In real-time
operation, ``det_valid`` for a dwell whose last chip is chip k of its pass
rises at most 4 + 64 + k + 40 core cycles after the rising edge of
``adc_clk`` that offered the pass's last chip. The testbench reports the
detection latency from this bound, so its figure can exceed the true latency
by up to 12 cycles and never falls below it.

3. Registers
============

The registers are 32 bits wide at word-aligned byte addresses, listed in the
following table. Fields that the table does not name read as 0 and ignore
writes.

======  ======================  ====  =============================================
Offset  Register                Kind  Fields
======  ======================  ====  =============================================
0x000   ``CTRL``                RW    [0] ENABLE, [1] REPLAY, [2] GATE_OPEN,
                                      [3] CLEAR (write 1, reads 0),
                                      [4] APPLY (write 1, reads 0)
0x004   ``STATUS``              RO    [1:0] STATE, [2] PRESENCE, [3] OVERFLOW,
                                      [4] APPLY_PENDING
0x008   ``DWELL``               RW    [7:0] LENGTH, symbols per dwell minus 1
0x00C   ``THRESHOLD``           RW    [15:0] multiple of the noise floor, 8.8 bits
0x010   ``PRESENCE_THRESHOLD``  RW    [23:0] unsigned
0x014   ``DROP_COUNT``          RO    [15:0] dropped records, saturating
0x040   ``CODE0``..``CODE7``    RW    ``CODE``\ n at 0x040 + 4n, chip i in
                                      ``CODE(i/16)`` bits
                                      [2(i mod 16)+1 : 2(i mod 16)],
                                      ``CODE7`` [31:30] read 0
======  ======================  ====  =============================================

The reset values are 0, except ``THRESHOLD`` (0x0800, 8.0) and
``PRESENCE_THRESHOLD`` (0x004000). ``STATUS.STATE`` is 0 while ``ENABLE`` is
clear. With ``ENABLE`` set it is 1 while the reader is idle (also while the
writer fills the pair for replay, and during a core reset), and while a pass
runs it is 3 if ``REPLAY`` is set and 2 if it is clear. Writing 1 to
``CTRL.CLEAR`` clears ``DROP_COUNT`` and ``STATUS.OVERFLOW``, and reading them
clears nothing. ``CTRL.GATE_OPEN`` forces every clock gate open, which changes
power only.

3.1 AXI4-Lite behaviour
-----------------------

The slave takes a write when both ``AWVALID`` and ``WVALID`` are high, in
either order, and raises ``AWREADY`` and ``WREADY`` together for one cycle.
It sends ``BVALID`` in the next cycle and takes no new write until ``BREADY``
is seen. A read is taken with ``ARREADY`` for one cycle, ``RVALID`` follows
in the next cycle with the data, and no new read is taken until ``RREADY`` is
seen. The write and read channels are independent. A write is offered while
``AWVALID`` and ``WVALID`` are both high, and a read while ``ARVALID`` is
high. Each channel takes a transfer at the second rising edge of
``s_axi_aclk`` at which it is offered, counted from the edge after its
previous response was accepted, whatever the other channel does. ``WSTRB``
enables each byte of a RW register. An address that is not in the table or
not word-aligned gives SLVERR, read data 0 and no effect. A write to a RO
register is ignored and gives OKAY.

4. Detection record
===================

One record is sent for each completed dwell, hit or miss. Its fields are
listed in the following table.

=======  ================  =========================================================
Bits     Field             Meaning
=======  ================  =========================================================
[63]     HIT               the detection test passed
[62:54]  PHASE             hypothesis of the peak, 0 to 507
[53]     PRESENCE          result of the last complete presence check
[52]     IN_DWELL          both symbols of that check lie in this dwell
[51:47]  PEAK_EXP          e, the smallest value with peak < 2^(16+e)
[46:31]  PEAK_MANT         peak >> e
[30:0]   TIME              chip count of the first chip of the dwell's first symbol
=======  ================  =========================================================

In replay, ``TIME`` is the chip count that the replayed chip had when it was
written.

5. Resets
=========

Each reset port is asserted asynchronously and released through the
synchronizer of its own domain. The minimum lengths are given in the
following table. They cover every synchronizer, pipeline and handshake that a
reset must clear, with every clock running. A shorter reset has no defined
result.

=================  =====================================  ====================
Reset              Minimum length                         Clears
=================  =====================================  ====================
``adc_rst_n``      16 ``adc_clk`` cycles                  ADC side, both FIFO
                                                          sides, chip count
``core_rst_n``     32 ``core_clk`` cycles                 both FIFO sides,
                                                          window, tiles,
                                                          detector, queue,
                                                          active set
``axi_rst_n``      32 ``core_clk`` cycles                 register file and
                                                          AXI slave
=================  =====================================  ====================

The effects of each reset alone are these:

* An ADC reset restarts the chip count and empties the FIFO. The writer drops
  its partly filled pair and restarts at the next pair boundary. A pair whose
  last chip is offered less than 16 ``core_clk`` cycles before the assertion
  may be searched or dropped, and an earlier one is searched. The pass in
  progress ends normally. The reset acts on the core from its assertion until
  16 ``core_clk`` cycles after its release, and a pass that starts in that
  time may begin a new dwell. The next pass continues neither of these
  passes, so an open dwell is abandoned.
* A core reset empties the FIFO, the window, the tiles, the detector and the
  queue, and abandons every dwell. The chip count goes on. The register file
  keeps its contents, and the first pass after the reset takes the staging
  registers.
* An AXI reset restores every register to its reset value and ends any AXI
  transfer without a response. ``ENABLE``, ``REPLAY`` and ``GATE_OPEN`` then
  read 0, and the core follows them once the AXI domain has left reset. The
  active set is kept until the next ``APPLY``, and ``STATUS.PRESENCE`` keeps
  the last result.

While a domain is in reset its port accepts nothing. ``AWREADY``,
``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` are low from the assertion
of ``axi_rst_n`` until the AXI domain has left reset, ``det_valid`` is low
from the assertion of ``core_rst_n`` until the core has left reset, and chips
offered while the FIFO is held in reset are dropped.
``s_axi_aclk`` runs through a reset of either domain alone. It stops low
while ``core_rst_n`` and ``axi_rst_n`` are both asserted, and the core then
stays in reset until the AXI domain has left reset, so that the core sees only
reset values. The clock has stopped at most 16 ``core_clk`` cycles after the
later of the two assertions, and it runs again at most 16 ``core_clk`` cycles
after the earlier of the two releases.

6. Requests that meet
=====================

A write is taken, and acts, at the rising edge of ``s_axi_aclk`` at which
its handshake completes, which is also a rising edge of ``core_clk``. The
core sees ``APPLY`` and the staging registers from the next ``core_clk``
edge on, and ``ENABLE``, ``REPLAY`` and ``GATE_OPEN`` from the second, so a
pass that starts at the edge of the write, or earlier, still sees the old
values, and for ``ENABLE`` and ``REPLAY`` also a pass that starts at the
next edge.
The outcomes where two requests can meet on one register or resource are
given in the following table. Where the order is free, either outcome is
correct and software must not depend on one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A write and a read taken at one edge
     - The read returns the value from before the write, whatever their
       addresses.
   * - A read taken after a write
     - The read returns the written value.
   * - A read of ``STATUS`` or ``DROP_COUNT`` taken at the edge of a core
       event (a drop, a pass start, a completed check), or at one of the two
       ``core_clk`` edges after it
     - The order is free. The read returns the value from before or after the
       event, and a later read shows it.
   * - A write offered while a read waits for ``RREADY``, or a read while a
       write waits for ``BREADY``
     - Each is taken as section 3.1 gives, and neither waits for the other.
   * - ``CTRL.APPLY`` at the edge at which a pass starts, with no ``APPLY``
       pending
     - That pass does not take it. ``APPLY_PENDING`` stays set, and the next
       pass takes the staging registers, with a preroll and a new dwell.
   * - ``CTRL.APPLY`` while ``APPLY_PENDING`` is set, before the pass start
     - One pass start takes both.
   * - ``CTRL.APPLY`` at the edge at which a pass starts and takes a
       pending ``APPLY``
     - The order is free. That pass takes the staging registers as they were
       before the edge, and ``APPLY_PENDING`` either clears with it or stays
       set for the next pass. An ``APPLY`` is never lost, since the staging
       registers written before it reach a pass that starts at its edge or
       later.
   * - ``CTRL.APPLY`` at the first AXI edge after a pass start that takes a
       pending ``APPLY``
     - ``APPLY_PENDING`` stays set, and the next pass takes the staging
       registers, with a preroll and a new dwell.
   * - Staging writes while ``APPLY_PENDING`` is set, or, with ``ENABLE`` set,
       after a core reset until the first pass has started
     - The order is free. Each write on its own may or may not be taken, so the
       active set can mix old and new values.
   * - Staging writes with no ``APPLY`` pending
     - No effect on any pass or record until an ``APPLY``.
   * - ``ENABLE`` or ``REPLAY`` cleared during a pass, at the edge at which
       it starts, or at the edge before
     - The pass runs to its end (section 2.2). A clear taken at an earlier edge
       keeps the pass from starting.
   * - ``GATE_OPEN`` written at any time
     - No effect on records, registers or port timing.
   * - ``CTRL.CLEAR`` and a drop at or shortly before the edge at which it is
       taken
     - A drop at the edge at which ``CTRL.CLEAR`` is taken counts after the
       clear, so ``DROP_COUNT`` and ``OVERFLOW`` read 1. For a drop at either
       of the two ``core_clk`` edges before it the order is free, and the drop
       may be cleared or counted after the clear. An earlier drop is cleared.
   * - ``CTRL.CLEAR`` while records are held or one is taken
     - The queue and ``det_data`` are unchanged.
   * - A new record at a full queue, and a record taken in the same cycle
     - The new record is stored (section 2.7).
   * - A new record at a full queue, none taken
     - The record is dropped and counted (section 2.7). The count stays at
       65,535 from that many drops after a clear on, and never wraps.
   * - A presence check that completes at the end of a dwell's last symbol
     - The check counts as complete for that dwell, and ``IN_DWELL`` is 1 when
       both of its symbols lie in the dwell.
   * - A core reset with records in the queue
     - The records are discarded and not counted as drops, and ``det_valid`` is
       low from the assertion (section 5).
   * - A record dropped within a few core cycles of the assertion of
       ``core_rst_n``
     - The order is free. It may or may not be counted.
   * - A pair whose last chip arrives while the AXI domain is in reset, with
       ``ENABLE`` set
     - The pair is searched in full, since the core follows ``ENABLE`` only
       once the AXI domain has left reset (section 5).
   * - A pass that starts at most six core cycles after the assertion of
       ``axi_rst_n``
     - The order is free. The pass may take a pending ``APPLY`` and the
       staging registers from before the reset.
   * - An AXI reset while records are dropped
     - ``DROP_COUNT`` restarts at 0 and counts only the drops after the AXI
       domain has left reset.
   * - An AXI access during a core reset
     - Taken as usual, since the register file keeps running.
   * - An AXI transfer offered through the release of ``axi_rst_n``
     - Taken after the release, at the latency of section 3.1.

Which transfers a port takes or refuses is given in sections 3.1 and 5, and
the table does not change it.
