===================================
Acquisition engine: design and plan
===================================

1. Design
=========

The acquisition engine searches the preamble of IEEE 802.15.4z HRP frames
that use a ternary code of length 127. The code is spread by 4, so a preamble
symbol is 508 chips long and lasts 1,017.6 ns at the ADC's 499.2 MHz chip
rate. The ADC delivers one chip per cycle as four 6-bit samples. The core runs
at 1.125 GHz, 2.25 times the chip rate, so it can test all 508 code phases of
a symbol in 508 core cycles and then wait for the next data.

The engine is built from eight identical correlator tiles (``acq_tile``) and a
top (``acq_top``). The tile is hardened once and placed eight times. The top
holds the ADC interface, the sample window, the broadcast and reduction
paths, the detector, the register file and the result link. What the engine
shows at its ports and registers is specified in the companion document
*Acquisition engine: ports and registers*, which this document does not
repeat.

1.1 Data flow
-------------

The data flow runs from west to east. Chips enter at the west edge, cross an
asynchronous FIFO into the core domain and are written, two chips to a word,
into a sample window of four SRAM banks. The banks form two ping-pong pairs
that each hold two symbols. While one pair fills, the other is read back at
one chip per core cycle and broadcast along a central spine to all eight
tiles. Each tile correlates the chip stream against 64 code phases, squares
the coherent sums at the end of each symbol and accumulates the squares over
a dwell. At the end of a dwell each tile reduces its 64 energies to a peak,
an index and a total, and a reduction chain along the spine merges the eight
results towards the east edge. The detector there forms the noise floor,
applies the threshold test and sends one 64-bit record on the result link.

In parallel the top correlates the second symbol of each pair against the
first (delay and correlate). This presence check needs no code, and its last
result goes into every record.

1.2 Search rate
---------------

The main rates follow from the chip rate and the core clock. They are given
in the following table.

=======================================  ================  ==================
Quantity                                 Value             Derivation
=======================================  ================  ==================
Core cycles per chip                     2.2536            1,125 / 499.2
Pair (two symbols)                       1,016 chips       2 x 508
Time to fill a pair                      2,290 cycles      1,016 x 2.2536
Search of a pair in real time            1,080 cycles      64 preroll + 1,016
Reader busy in real time                 47%               1,080 / 2,290
Symbol period in replay                  508 cycles        no preroll
=======================================  ================  ==================

A pair is searched in less than half of the time that the next pair takes to
fill, so the reader never holds up the writer and no chip is lost in real
time. The 64-cycle preroll loads the tiles' code shift registers before the
first chip of a pass.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The engine has three functional clock domains. Their clocks are listed in
the following table, with the names used in the constraints.

==============  ==============================  ==========  =================================
SDC clock       Source                          Period      Domain
==============  ==============================  ==========  =================================
``core_clk``    port ``core_clk``               0.8889 ns   window, broadcast, tiles,
                                                            reduction, detector, result link
``axi_clk``     ``core_clk`` divided by 2       1.7778 ns   AXI4-Lite slave, register file
``s_axi_aclk``  ``axi_clk`` at the output port  1.7778 ns   AXI master outside the engine
``adc_clk``     port ``adc_clk``                2.0032 ns   ADC capture, FIFO write side
``scan_clk``    port ``core_clk``, mode shift   10 ns       every scan chain
==============  ==============================  ==========  =================================

``axi_clk`` is synchronous to ``core_clk``, so the core reads the register
file directly and the two clocks are timed together. ``adc_clk`` is
asynchronous to both, and only the sample FIFO and the reset synchronizers
cross it.

2.2 Clock wrapper
-----------------

All clock logic sits in one wrapper in cavity 0, next to the central logic.
It contains the following cells:

* The divider, a flop on ``core_clk`` that toggles every cycle. ``axi_clk``
  is defined on the cell that follows it. The divider is reset only while
  ``core_rst_n`` and ``axi_rst_n`` are both asserted, through its own
  synchronizer on ``core_clk``. A reset of one domain alone therefore neither
  stops nor shifts ``axi_clk``. The divider is held at 0 in reset, so
  ``s_axi_aclk`` stops low.
* Two test clock muxes. In mode shift, ``test_mode`` switches the ADC domain
  and the AXI domain onto ``core_clk``, so a single clock shifts every chain.
* The output driver of ``s_axi_aclk``, which forwards the divided clock from
  the root of the AXI tree to the south edge.

The top's scan runs take their flops domain by domain, with the core domain
between the ADC and AXI domains, and a lockup latch that is open while the
launching clock is low stands at each step between domains. The banks'
clock pins are hung on the register tree next to each bank after the tree
is built, and so are the test inputs of the clock muxes, so that the tree
builder treats neither as a sink of its own.

The AXI ports are timed against the forwarded clock at its pin, and the port
budgets count from the mean clock arrival at the registers. An input then
has 1.7778 - 0.8 - 0.027 = 0.95 ns inside the engine, and an output has the
same, less the difference between the clock's arrival at the pin and at the
AXI registers. The clock tree balances the ``s_axi_aclk`` pin as one more
sink of the AXI tree so that both directions keep about 0.95 ns. Without the
forwarded clock, a master clocked from the other edge of ``core_clk`` would
leave 0.062 ns for an input path.

The result link has 0.8889 - 0.355 - 0.027 = 0.507 ns from the clock of its
register to the pin, and the same into a register. The result queue therefore
sits in cavity 3 at the east edge, a few micrometres from its pins. The ADC
inputs have 2.0032 - 1.0 - 0.027 = 0.976 ns to the capture registers, which
sit in the west channel at the spine.

2.3 Modes
---------

The engine has two modes. They are set by the static inputs in the following
table.

=========  ==============  ===========  ============================================
Mode       ``test_mode``   ``scan_en``  Clocking
=========  ==============  ===========  ============================================
func       0               0            three domains as in section 2.1
shift      1               1            every domain on ``core_clk`` at 100 MHz
=========  ==============  ===========  ============================================

Both modes are timed at the slow and the fast corner. The shift mode is timed
with the real trees of all three domains, so a hold path between the trees of
two domains on one chain is found and repaired like any other.

2.4 Reset synchronizers
-----------------------

Each domain has its own active-low reset port. A port is asserted
asynchronously into a two-flop synchronizer with asynchronous clear, in its
own domain. The synchronized reset then passes two more flops of that domain
before it drives any logic. The ASAP7 scan flops have no asynchronous reset,
so all other flops use synchronous reset, and a reset that reached them
straight from the asynchronous clear could change their inputs close to a
clock edge and make them metastable. The two further flops make the
assertion synchronous as well.

With this structure the logic of a domain is held from the third rising edge
after the reset port falls, and takes its first step out of reset at the fifth
rising edge at which the port is high. The logic that each reset holds is
listed in the following table, with the edges that the reset takes to reach it
and the minimum length from the interface specification.

===============  ======  ===============================  ==================  ==============
Reset            Domain  Logic held                       Held after          Minimum length
===============  ======  ===============================  ==================  ==============
``adc_rst_n``    adc     capture, FIFO write side         3 ``adc_clk``       16 ``adc_clk``
                 core    FIFO read side, window writer    3 ``core_clk``      (32 ns)
``core_rst_n``   core    all core logic                   3 ``core_clk``      32 ``core_clk``
                 core    tiles of column 3                9 ``core_clk``      (28.4 ns)
                 adc     FIFO write side                  3 ``adc_clk``
``axi_rst_n``    axi     AXI slave, register file         3 ``axi_clk``       32 ``core_clk``
                                                          (6 ``core_clk``)    (28.4 ns)
both core, AXI   core    divider                          3 ``core_clk``
===============  ======  ===============================  ==================  ==============

The longest chain is the core reset into the ADC domain, which holds its logic
at most four ``adc_clk`` periods (8.0 ns, nine core cycles) after the
assertion. The core reset holds the tiles of column 3 from the ninth edge,
because it travels with the chips through the origin register, the four
spine stages and the tile's own port register.
Every minimum length is therefore more than three times the longest chain
that it must clear.

Either ``adc_rst_n`` or ``core_rst_n`` resets both sides of the sample FIFO,
because a reset of one side alone would leave the other side with a Gray
pointer that has jumped several bits at once. After the reset the two sides
leave reset through a handshake, and the window writer restarts at a pair
boundary.

An AXI reset holds the register file like the rest of the domain, except
``CTRL.ENABLE``, ``CTRL.REPLAY`` and ``CTRL.GATE_OPEN``, which the core
follows. These three keep their values through the reset and are cleared at
its last edge, at which the domain's reset flops release. The first of the
two further flops marks that edge, because it rises one edge before the reset
does. The clear also needs the synchronizer output high, because the further
flops have no reset and keep their power-up values while ``axi_clk`` is
stopped. The core therefore follows the bits until the AXI domain has left
reset and sees 0 from then on, while the AXI port takes nothing in between.
A core reset does not touch them, since it keeps the register file.

The core reads the three bits through one ``core_clk`` flop each in the top
(``core_enable``, ``core_replay``, ``core_gate_open``), one core cycle after
the register file, so that no register of the AXI clock feeds the enable of
a core clock gate (section 9.3). These flops take no reset: after a combined
reset the core leaves reset two ``core_clk`` cycles after the AXI domain's
hold ends, when they have already taken the cleared bits.

When ``core_rst_n`` and ``axi_rst_n`` are both asserted, the divider stops and
``axi_clk`` with it. The divider's reset passes its own synchronizer and two
further flops, so ``s_axi_aclk`` stops low from the third rising edge of
``core_clk`` after the later assertion, and its first rising edge after the
earlier release comes at the fifth. Both lie well inside the 16 cycles that
the interface specification allows. The AXI domain is still reset correctly, because its
synchronizer flops were cleared asynchronously and pass the reset through the
two further flops once the clock runs again. The core's release is held until
the AXI domain has left reset, so the core never runs on register values that
a stopped AXI domain could not yet reset.

The hold is set while the divider is in reset. It ends when the AXI
synchronizer output, taken into ``core_clk`` through two flops, is high and
the AXI domain's last reset flop is high too. The further flops can hold any
power-up value while ``axi_clk`` is stopped, so they are read only after the
synchronizer output has risen, which takes two ``axi_clk`` edges in which
they are clocked with the reset. The core then leaves reset three
``core_clk`` edges after the AXI domain, with ``CTRL`` already clear.

3. Units
========

3.1 Top
-------

The top contains the units in the following table.

==================  ============  ==========================================================
Unit                Domain        Function
==================  ============  ==========================================================
``adc_capture``     adc           registers ``adc_sample`` and ``adc_valid``, counts chips,
                                  writes the FIFO
``sample_fifo``     adc to core   asynchronous FIFO, 8 entries of 25 bits (chip and
                                  pair-start marker), Gray pointers (section 4.4)
``window_writer``   core          packs two chips into a word, fills the pair being written
``window_reader``   core          reads the full pair at one chip per cycle, and the chip
                                  508 back for the presence check
``code_generator``  core          spread code from the active set, one stream per tile,
                                  each 64 chips behind the previous tile's
``broadcast``       core          four spine stages for chip, code and control
``presence``        core          sum of products of symbol 1 against symbol 0
``reduce_stage``    core          one per column, merges the west result with its two tiles
``detector``        core          noise floor and threshold test, builds the record
``result_queue``    core          four records, valid/ready link, drop counter
``axi_regs``        axi           AXI4-Lite slave, staging and control registers
==================  ============  ==========================================================

The SRAM banks, the clock gates, the clock muxes and the reset synchronizers
are reached only through wrappers, one module each.

3.2 Tile
--------

The tile contains the units in the following table.

=====================================  ===================================================
Unit                                   Function
=====================================  ===================================================
``tile_input``                         port registers, chip sum of the four samples, one
                                       registered copy of the sum for each group
``code_shift``                         64-stage shift register of ternary code chips
``correlator_group`` (8 per tile)      8 correlators with 16-bit coherent sums and
                                       shadow registers that shift into the lane
``energy_lane`` (8 per tile)           squarer in two stages, 36-bit energies of its 8
                                       hypotheses, loaded on a dwell's first symbol
``tile_reduce``                        peak, index and total of the 64 hypotheses,
                                       output registers
=====================================  ===================================================

At the end of a symbol the coherent sums move into the shadow registers, so
the correlators start the next symbol at once. The shadows then shift eight
values through each lane. The dwell flags travel with the shadow values, and
a lane loads the square instead of adding it on a dwell's first symbol. A new
dwell therefore never clears energies that the previous dwell has not yet
reduced.

3.3 Hypotheses per tile
-----------------------

The number of hypotheses per tile is ``HYPOTHESES``, planned at 64 and set
after the first synthesis within 48 to 64. With 64 the eight tiles hold 512
hypotheses, and tile 7 masks its last four, because only 508 phases exist.
Below 64 a window must be searched in two passes, and each lane then needs 16
energy entries (640 more flops per tile), so the tile grows instead of
shrinking.

The first synthesis exceeded the planned size. It gave 47,554 cells, and the
RTL as placed synthesizes to 46,180 cells and 5,728 um^2 with 5,749 flops,
against 27,000 cells and 4,700 flops in the plan. Fewer hypotheses would not
make the tile smaller, for the reason above, so ``HYPOTHESES`` stays at 64 and
the outline is derived again from the measured area (section 7.1). A two-pass
design would be reviewed again before its RTL. The RTL accepts only the value
that it implements.

4. Sample window
================

4.1 Banks and pairs
-------------------

The window is four ``fakeram_256x64`` macros (256 words of 64 bits, single
port, 16.72 x 42.0 um). A word holds two chips in bits 47 to 0. Within a pair,
even words go to the first bank and odd words to the second, so the 508 words
of a pair take 254 words of each bank. The banks are assigned as in the
following table.

======  ======  ========  ============================
Bank    Pair    Cavity    Words of the pair
======  ======  ========  ============================
0       A       0         even (chips 4m and 4m + 1)
1       A       1         odd (chips 4m + 2 and 4m + 3)
2       B       2         even
3       B       3         odd
======  ======  ========  ============================

The writer fills one pair while the reader searches the other. In replay the
writer stores nothing, and the reader searches the last full pair again and
again.

4.2 Bank access schedule
------------------------

The reader sends one chip per cycle, so it needs one word every two cycles,
and the words alternate between the two banks of the pair. Each bank is
therefore read once in every four-cycle slot. In symbol 1 of a pass the
presence path also needs chip k - 508 for each chip k. That chip lies 254
words back, and 254 is even, so it is in the same bank as chip k. It is read
in another cycle of the same slot. The slot is given in the following table,
for slot m of symbol 1 with w = 2m.

=====  ===========  ===========  ====================================
Cycle  Bank         Word         Use
=====  ===========  ===========  ====================================
4m     first        w            broadcast, chips 2w and 2w + 1
4m+1   first        w - 254      presence, the same chips 508 back
4m+2   second       w + 1        broadcast, chips 2w + 2 and 2w + 3
4m+3   second       w - 253      presence
=====  ===========  ===========  ====================================

In symbol 0 the presence cycles are empty. No access collides, for these
reasons:

* Each single-port bank is accessed at most twice in a slot, in different
  cycles.
* The read command bus carries one read per cycle, and the reads of a slot
  fall in four different cycles.
* A bank drives the read return chain only in the cycle after its own read,
  so the chain carries at most one word per cycle.
* The writer addresses only the pair that the reader does not use, and in
  replay it writes nothing.

The writer packs two chips into a word, so it writes one word every 4.5 core
cycles on average, alternating between the banks of its pair.

4.3 Buses and bank model
------------------------

All four banks share one write bus (two chips, word address and one write
select per bank) and one read command bus (word address and one read select
per bank), both driven from the window controller in cavity 0. The read data
return on a chain from cavity to cavity towards cavity 0, where the reader
registers them in the cycle after the read. The read command is registered
in cavity 0 and reaches every bank in the same cycle. A bank's read data
leave the macro 218 ps after the clock, which leaves about 0.6 ns for the
three cavity hops from cavity 3. This is the path to watch in the top's
timing. If it must be registered on the way, it is registered at one point
that every bank's data pass (the entry to cavity 0, with a matching register
after bank 0), so that every word still takes the same number of cycles and
the chain still carries one word per cycle.

The banks are reached through a wrapper whose own simulation model overwrites
a word, as the macro's Liberty declares, because the kit's model ORs new data
into the old word and starts unknown. The reader uses only words written since
its pair was last filled.

4.4 Sample FIFO
---------------

The sample FIFO carries chips from the ADC domain into the core. Its eight
entries are 25 bits wide, the chip and a marker that is set on the first chip
of a pair. The pointers cross in Gray code through two-flop synchronizers,
and the read side takes one entry in every core cycle in which the FIFO is
not empty.

The pair's start count (31 bits) does not travel through the entries. It is
held in a register on the ADC side, loaded when the marked chip is written
and kept until the next pair starts, 1,016 chips later. The core reads it in
the cycle in which it reads the marked entry. That entry becomes visible only
through the synchronized write pointer, which changes after the register was
loaded, so the pointer qualifies the count and the count needs no
synchronizer of its own.

A pair's last chip reaches the reader with a fixed delay. It is captured at
the ADC edge that offers it and written into the FIFO at the next ADC edge,
2.25 core cycles later. The first synchronizer stage takes the write pointer
at the next core edge, after which the second stage, the read register, the
writer's completion and the reader's start each take one cycle. The origin
register then holds the first preroll cycle four cycles later. In the terms
of the interface specification, the preroll therefore starts 10.3 to 11.3
core cycles after the ADC edge, or up to 12.3 cycles when the first
synchronizer stage misses the pointer by one core cycle. This lies inside
the contract's range of 4 to 16 cycles.

5. Pipeline and latency
=======================

Cycle 0 is the cycle in which the broadcast origin register holds the last
chip of a dwell's last symbol. The detection record must be valid on
``det_valid`` by cycle 40. The RTL's pipeline from the origin to
``det_valid`` is given in the following table.

================================================================  ======  ==========
Step                                                              Cycles  Reached at
================================================================  ======  ==========
spine stages 0 to 3, to the tile ports of column 3                4       4
tile port register                                                1       5
chip sum and group copy, last accumulate into the shadow          2       7
eight values through each lane (squarer in 2 stages, add)         10      17
tile reduction, running peak and output register (``res_valid``)  3       20
column 3 compares its two tiles                                   1       21
column 3 registers its choice and its tiles' totals               1       22
wait for column 2's result in column 3's west register            3       25
merge with the west result, totals in carry-save form             1       26
detector, noise sum in carry-save form and exponent               1       27
detector, noise sum added and mantissa                            1       28
detector, partial products and scaled peak in two words           1       29
detector, final add, ``HIT`` and record                           1       30
result queue to ``det_valid``                                     1       31
================================================================  ======  ==========

The tile's own share, from ``bc_last`` at its ports to ``res_valid``, is the
16 cycles of ``TILE_LATENCY``. The detection latency is therefore
15 + ``TILE_LATENCY`` = 31 cycles, which leaves 9 cycles of the 40 as margin.
The plan had 26 cycles, with a single reduction stage per column.

Each column's reduction stage compares its two tiles in the cycle in which
they report and registers the winner's peak and phase and both tiles' totals
in the next cycle, so that the tiles' outputs end in a register of the
column. Columns 1 to 3 also register the west result as it arrives, so that
the wires from the previous column and the merge's compare lie in different
cycles. Column 0 takes the chain's constant origin as its west result,
without a register. The totals travel as a sum and a carry word, so no stage
of the chain holds a carry-propagate add, and only the detector adds them.
The cycles of the chain, counted from cycle 0 as above, are given in the
following table.

======  ============  =================  ===============  ===============  ============
Column  Tiles report  Choice registered  West result in   West registered  Result valid
======  ============  =================  ===============  ===============  ============
0       17            19                 every cycle      no register      20
1       18            20                 20               21               22
2       19            21                 22               23               24
3       20            22                 24               25               26
======  ============  =================  ===============  ===============  ============

Column k receives its chips one cycle after column k - 1, and its result
leaves two cycles after that of column k - 1, so each of columns 1 to 3 adds
one cycle of waiting. The tiles hold their results until they report again,
at least a symbol later, so the wait needs no storage beyond the column's own
registers. In general, column k (1 to 3) takes the west result k + 1 cycles
after its tiles report, and its ``valid`` rises k + 3 cycles after the
report. Column 0 takes the origin two cycles after the report, and its
``valid`` rises three cycles after it. A report without a west result in that
cycle gives no result, and a core reset in any cycle from the report to the
merge drops it. The outputs hold between two rises of ``valid``. On equal
peaks the chain keeps the lower hypothesis, which is the south tile within a
column and the west result across columns, as the interface specification
requires.

The testbench sees only the ports, so it counts from the ``adc_clk`` edge of
the pass's last chip and assumes the earliest preroll start that the
interface specification allows (4 cycles). Its figure can therefore exceed
the true latency by up to 12 cycles. The reader starts the preroll 10.3 to
12.3 cycles after that edge (section 4.4). The virus run of ``make test``
reports 39 cycles, the RTL's 31 cycles plus the 8 cycles by which the preroll
started later than the testbench assumes. A preroll that starts one cycle
later, within the range of section 4.4, would give 40, the bound itself.

6. Arithmetic widths
====================

The widths follow from the sample range and the code. A code symbol has at
most 127 nonzero chips after spreading, and a dwell has at most 256 symbols.
The widths are derived in the following table.

=======================================  ==================================  ======
Quantity                                 Largest magnitude                   Bits
=======================================  ==================================  ======
sample                                   -32 to 31                           6
chip sum (four samples)                  -128 to 124                         8
coherent sum (127 nonzero chips)         127 x 128 = 16,256                  16
square                                   16,256^2 = 264,257,536 < 2^28       28
energy (256 symbols)                     6.765 x 10^10 < 2^36                36
tile total (64 energies)                 < 2^42                              42
engine total (508 energies)              3.437 x 10^13 < 2^45                45
presence sum (508 products, each 2^14)   8,323,072 < 2^23                    24
peak x 507 x 256                         < 2^36 x 2^9 x 2^8                  53
THRESHOLD x (total - peak)               < 2^16 x 2^45                       61
=======================================  ==================================  ======

Both sides of the detection test fit in 64 bits with three bits to spare. The
energy of a 256-symbol dwell fits with 1.6% to spare, so it needs no
saturation. The
record's exponent is at most 20, because the peak is below 2^36, and fits its
5 bits.

7. Partitions and floorplan
===========================

The tile (level ``tile``) is hardened and placed eight times by the top
(level ``top``). Both levels run their own sign-off, and the top is also timed
flat. The sizes in this section are derived from the cell area that the
tile's first synthesis measured (*Tile run record: outline from area*). The
planned values are kept only where the text explains the change.

7.1 Tile outline
----------------

The tile's outline is sized from its measured cell area, with every flop
counted as a scan flop. The measured figures and the plan's estimate are
given in the following table.

=============================  ==========  ==========
Figure                         Plan        Measured
=============================  ==========  ==========
cells after synthesis          27,000      46,180
flops                          4,700       5,749
cell area after synthesis      3,715 um^2  5,728 um^2
scan flops (SDFH for DFFHQN)   included    +419 um^2
cell area with scan            3,715 um^2  6,147 um^2
=============================  ==========  ==========

The width of the bounding box is the 100 um tile pitch less one 12 um
channel, 88 um. The tile height plus half the spine must lie on a 25 um line
of the bump grid (section 7.3). At 119 um the box alone would be filled to
56% with no notch, so the height is 144 um, and the spine's centre line lies
150 um above the tile's origin. The notch is 36 um wide, which lets the
cavity, with the 12 um channel, hold a bank (16.72 um) and the column's
stages side by side.

The depth of the notch sets the starting utilization. The project's
floorplan check counts the synthesized cells, every flop as a scan flop and
without taps, against the area of the L. On the floorplan that is
5,867 um^2, so a depth d gives 5,867 / (12,672 - 36 d). The check allows 56%
within one percent, which limits the depth to 66.1 um. A notch of a fifth
(70.4 um) would give 57.9%. The depth is 65 um, 18.5% of the box, which
leaves the figure 0.2% inside its bound. The outline is given in the
following table (run ``tile-floorplan-1``).

==============================  ===================  ==================
Item                            Size                 Area
==============================  ===================  ==================
bounding box                    88 x 144 um          12,672 um^2
notch (spine edge, east side)   36 x 65 um           2,340 um^2 (18.5%)
L                                                    10,332 um^2
arm (spine edge)                52 x 65 um           3,380 um^2
body (full width)               88 x 79 um           6,952 um^2
core rows (about 1 um inside)                        9,837 um^2
starting utilization            5,867 um^2           56.8%
==============================  ===================  ==================

The plan's box of 88 x 94 um, with a notch of about a fifth, came from an
estimated 3,715 um^2. The tile holds 58% more, and the height is fixed by
the bump rule, so the notch is somewhat less than a fifth of the box.

The tile's local origin is the south-west corner of its box, with the spine
edge to the north. The arm is the part of the L along the spine, and its end,
52 um long, is the spine edge that holds every tile pin.

7.2 Placement of the tiles
--------------------------

The tiles sit in two rows of four, with a spine between the rows and a
12 um channel to the east of each column. A 12 um channel on the west edge
holds the ADC capture registers and the test port buffers. Column c
(0 to 3) holds tiles 2c and 2c + 1, so that hypotheses grow from west to east
along the reduction chain. The placements are given in the following table,
in micrometres from the south-west corner of the die. The local origin of a
north tile maps to the north-west corner of its box.

=========================  ==================  ==================  ===========
Item                       Local origin        Box lower left      Orientation
=========================  ==================  ==================  ===========
tile 2c (south row)        (12 + 100c, 0)      (12 + 100c, 0)      R0
tile 2c + 1 (north row)    (12 + 100c, 300)    (12 + 100c, 156)    MX
=========================  ==================  ==================  ===========

The spine runs from y = 144 to 156 with its centre line at y = 150. The
channel east of column c starts at x = 100 + 100c and is 12 um wide, and the
west channel runs from x = 0 to 12.

The die is 4 x 100 + 12 = 412 um wide and 2 x 144 + 12 = 300 um high. The
eight tiles' L outlines take 67% of it. The floorplan reads the tile's height
from its abstract and stops if the spine's centre line falls off the 25 um
lines of the bump grid.

7.3 Bump grid
-------------

The power bumps lie on a 50 um pitch, with VDD bumps at (50i, 50j) and VSS
bumps at (50i + 25, 50j + 25) from the bump origin, and a pad of 16 um. The
bump origin is placed at the origin of tile 0, (12, 0) on the die, and every
tile origin lies on a multiple of 50 um from it, so every south tile sees the
same bump pattern.

The north row is the south row mirrored about the spine's centre line. A
mirror about a horizontal line at height a maps the VDD rows 50j to 2a - 50j
and the VSS rows to 2a - 50j - 25, and keeps each on its own kind of row
exactly when a is a multiple of 25 um. The tile height plus half the spine
is that axis, so it must lie on a 25 um line. With 144 + 6 = 150 um the
condition holds, the north tiles' origins at y = 300 lie on the grid, and
every north tile sees the south pattern mirrored. The centre line lies on a
VDD row.

The bumps over one south tile are listed in the following table, in the
tile's local coordinates.

======  ===================================  ==========================
Supply  Positions                            Over
======  ===================================  ==========================
VDD     (0, 0), (50, 0), (0, 50), (50, 50)   body
VDD     (0, 100), (50, 100)                  arm
VSS     (25, 25), (75, 25), (25, 75),        body
        (75, 75)
VSS     (25, 125)                            arm
VSS     (75, 125)                            notch (in the cavity)
======  ===================================  ==========================

The notch's inner corner lies at (52, 79). The nearest bumps are the VDD
bump at (50, 100) on the arm and the VSS bump at (75, 75) in the body, 21 and
23 um from the corner, and the next are VSS at (25, 75) and VDD at (50, 50),
27 and 29 um away. Both rails are fed about equally there.

7.4 Cavities
------------

Each column's two notches and the spine between them form a cavity 48 um wide
(notch and channel) and 142 um high (two notches and the spine). The cavity
holds the column's window bank in orientation R0, upright and centred on the
spine, with its pin edge to the west, 6 um from the end of the arm and
towards the column's stages. The bank takes 16.72 of the 48 um and 42 of the
142 um. It blocks M1 to M4, so the spine's nets pass it on M6 or around it in
the cavity, where 50 um remain above and below it. Its supply pins on M4 are
reached by via stacks from the top's M7 straps.

The rest of the cavity holds the column's reduction stage, the broadcast
stage of the next column, and decap. Cavity 0 also holds the central logic
(FIFO, window controller, code generator, presence, register file and clock
wrapper), and cavity 3 holds the detector and the result queue. The four
cavities have 27,264 um^2, of which the banks take 2,809 um^2. A trial
synthesis of the top's own logic gave about 22,000 cells, 2,933 um^2 and
3,479 flops, against the 14,000 cells of the plan. With scan flops it takes
about 3,190 um^2, or 13% of the rest of the cavities. The channels beside
the taller tiles add room outside the cavities.

The tools read a tile as its bounding box, which would leave the cavities
empty. The top's rows are therefore cut by each tile's L, taken from the
abstract's M1 obstructions, and the legalizer reads the tile as a cover cell
while it runs. The spine over each arm has no rows, so that it carries only
nets. Sign-off also reads the tile as its box and reports the banks and the
cavity cells as overlaps, so the project's own cavity check reads each tile
as its L instead (``make check-top-cavities``).

A broadcast stage sits at the west end of the column that it feeds, which for
columns 1 to 3 is the east side of the previous cavity. Column 0 is fed back
across its own arm from cavity 0, which is cheap because arm 0 carries few top
nets.

7.5 Pin edges
-------------

The engine's ports are placed by interface as in the following table.

========================================  ======  =====  ======================================
Interface                                 Edge    Pins   Position
========================================  ======  =====  ======================================
ADC, core clock and reset, test           west    63     at the spine (y = 144 to 156 um), into
                                                         the west channel
AXI4-Lite, ``s_axi_aclk``, ``axi_rst_n``  south   108    in the 12 um of the channel east of
                                                         column 0, below cavity 0
result link                               east    66     along cavity 3 (y = 79 to 221 um)
========================================  ======  =====  ======================================

The south edge can take AXI pins only where the channel meets it, because the
top can cross a tile only on M7 and only north to south. The 12 um there hold
250 M5 tracks, so the 108 pins fit on every second track.

Every tile port lies on the tile's spine edge, 52 um long. The tile has 50
inputs and 93 outputs, 143 pins in all. They sit on M5, six tracks (0.288 um)
apart, so they take 41 um of the edge, with 1 um kept free at each end.
The columns repeat every 100 um, 16 nm more than a whole number of 48 nm
tracks, so the top's M5 tracks cross a pin of column 1 or 2 at 32 or 16 nm
east of the tile's own track. Each pin shape is therefore 56 nm wide, from
12 nm west of its track to 44 nm east of it, and holds a 24 nm wire on any
of the three (``make check-tile-pins``). The
broadcast inputs fill the edge from the west end, and the clock and the
result outputs from the east end, next to the notch and the column's
reduction stage, so neither group crosses the arm. The pin order is written
by the tile's flow and handed over with it.

7.6 Spine track budget
----------------------

Over a tile's arm the top has only the spine's 12 um for east-west nets,
because the tile uses M1 to M6, M7 runs north to south and M8 and M9 carry
power. The nets that cross the arm of column 1, the busiest, are counted
from the RTL in the following table. The scan chains are an estimate.

============================================================  =======
Group                                                         Nets
============================================================  =======
bank write bus (two chips, address, selects of banks 1 to 3)  59
bank read command (address, selects of banks 1 to 3)          11
bank read return chain (two chips)                            48
broadcast (chip, code streams of the columns east, flags)     39
reduction chain (peak, phase, total as sum and carry, valid)  136
dwell threshold, ``TIME`` and presence bits to the detector   49
scan chains to and from the east columns                      24
total                                                         366
============================================================  =======

M4 gives 250 tracks and M6 187 tracks in 12 um, 437 in all. M2 is not
counted, because the spine's repeaters use it for their rails and pins. The
arm is then used at 84%. The plan counted 275 nets (63%), with the total in
one word and without the detector's dwell data, which the RTL holds in the
window reader in cavity 0. A private bank bus from cavity 0 to each bank, as
first planned, put about 700 nets over the arm of column 1, more than even
the 577 routable tracks of M2, M4 and M6 together.

8. Power grid and IR drop
=========================

8.1 Grid
--------

The supply layers of both levels are given in the following table.

=======  ==============================  =====================================
Level    Layers                          Use
=======  ==============================  =====================================
tile     M1, M2                          cell rails
tile     M5, M6                          straps, supply pins on M6
top      M1, M2                          cell rails in the cavities and spine
top      M7                              straps, landing on the tiles' M6 pins
top      M8, M9                          mesh fed by the bumps
=======  ==============================  =====================================

Signals of the tile stay on M6 and below, and signals of the top on M7 and
below. The strap pitches are set by the grid scripts and are given with the
first drop maps in runs/.

8.2 IR-drop split
-----------------

The requirement is a static drop of at most 3% per rail at 1.25 times the
virus power. Drop is linear in current, so at virus power the limit is
3% / 1.25 = 2.4%. The drops of the two levels add, so the 2.4% is shared
between them.

About 4,700 tile flops clocked every cycle take about 6.5 mW on the
6,616 um^2 L, close to 1 W/mm^2 before the clock tree, the data and the
adders. The virus load is therefore above 2 W/mm^2. At that density the path
from the bumps through the M9 and M8 mesh and the M7 straps to the tile pins
drops several times more than the tile's own grid. The planning estimate is
about 1.6% for the path to the pins and about 0.25% inside the tile.

This estimate rests on the planned outline. The measured tile has 5,749
flops on an L of 10,332 um^2, which at the same power per flop is about
0.8 W/mm^2 before the tree, the data and the adders. The estimate above is
therefore on the safe side, and the split below stands until the first virus
power run replaces it.

The limit is shared as 0.5% for the tile, from its M6 pins, and 1.9% for the
top, from the bumps to the tile pins. The top keeps a margin of about 0.3%
over its estimate. The tile keeps twice its estimate, because the hot spot at
the arm and the inner corner is not part of an average estimate, and because
the tile's ECO can add straps and vias but cannot move the bumps. The split
is checked against the first virus power run of the routed tile before RTL
freeze. At the 0.7 V of the typical corner, at which the drop is analysed,
the shares are 3.5 mV and 13.3 mV.

9. Clock structure
==================

9.1 Tile tree
-------------

Each tile builds its own tree from its ``core_clk`` pin on the spine edge near
the notch. The upper buffers of the tree are spread along the arm towards the
body, instead of being clustered at the pin, because the notch's inner corner
already carries the densest current of the tile. The tile's insertion delay
and skew are measured after its clock tree and given in runs/.

9.2 Top tree
------------

The top builds one core tree from the ``core_clk`` pin along the spine, to the
tiles' clock pins and to its own flops. It is balanced against the tiles'
internal insertion delay, so that a spine register and the tile port register
that it feeds are clocked together. The window banks are clocked from the
same tree as the registers around them, so the bank and the reader need no
separate balancing.

The tree builder's H-tree reaches all of its taps within about 10 ps, but
its branches from the last taps to some regions run through long wires
into heavily loaded leaf buffers. Each leaf buffer that its clock reaches
later than 520 ps at SS, and each tile clock pin, is therefore fed from
the tree's first level through a chain of BUFx16f cells, one every 35 um.
A clock gate whose own subtree is longer than 120 ps at SS then becomes a
buffer of the tree, and the registers of each leaf net of its subtree move
behind a copy of the gate at their centre, so that every gate stands
close to its registers. Every group of core registers (the free registers
of a leaf, the registers behind a clock gate or copy, a tile with the
270 ps of its own tree, a bank) is then delayed by a chain of small buffers
to the latest clock gate's registers, a bank 60 ps less. Setup is repaired after this balance
and hold after it in sessions of one corner each. The ADC and AXI domains have their own trees from the
clock wrapper, and the ``s_axi_aclk`` pin is balanced as a sink of the AXI
tree (section 2.2). The chain that brings the AXI domain onto the core's
target stands ahead of the divider's clock pin, so that the divider flop
is not clocked at the root, far ahead of the core register that feeds its
scan input.

9.3 Clock gating
----------------

Clock gates are coarse, one for each register bank (correlator array,
shadows, energy banks, code and configuration registers), always behind the
clock-gate wrapper. In mode shift ``scan_en`` opens every gate. Each gated
register keeps its load condition in its data path as well, so
``CTRL.GATE_OPEN``, which forces every functional gate open, changes power
and never results. The tile receives it as ``bc_gate_open``. The energy banks
load only at symbol ends, so they are gated in most cycles, and the virus
opens them to reach the worst case.

A clock gate is clocked ahead of its registers by the depth of its own
subtree, and the registers that feed its enable come with the rest of the
balanced tree, so a path into an enable loses that depth of the cycle. The
tree stage therefore moves every gate with a subtree over 120 ps at SS to
its leaves (section 9.2). The AXI clock reaches its registers later still,
through the divider and the balance chains, so every enable of a gate
starts at registers and ports of the gate's own clock, the core's control
bits at their core copies (section 2.4). ``make check-gate-enables`` traces each enable of the top's
database to its start points and fails on any of another clock; on a layout
of the RTL before the copies (the release run's global route of f35f75b) it
fails on 14 start points, 12 gates' paths from ``GATE_OPEN`` and two from
``ENABLE`` and ``REPLAY``. Its negative run joins one gate's enable to the
AXI register again and must fail.

Three groups of the top's registers have no clock gate: the window writer's
write bus (the held even chip, word, address and the pairs' start counts),
the window reader's dwell registers (the pass's and the dwell's ``TIME`` and
the threshold held for the detector) and every column's reduction stage. They
take the free ``core_clk`` and load through enables. Behind a gate they were
clocked later than the registers that feed them, and the hold cells that this
skew called for lay on their own setup paths (*Acquisition engine: design
review*, row C4). ``CTRL.GATE_OPEN`` does not act on them.

10. Risks
=========

The requirements name four risks, where the tile's current meets the
geometry. They are handled as in the following table.

=======================================  ===============================================
Risk                                     Handling
=======================================  ===============================================
narrow arm and inner corner, few bumps   The top's M7 straps run over the arm and land
                                         on the tile's M6 pins, with extra vias at the
                                         corner. The tile's drop map is read there
                                         first, VSS before VDD (section 7.3). The ECO
                                         adds straps and vias.
clock buffers clustered near the notch   The tile's clock root sits near its pin beside
                                         the notch, and the upper buffers are spread
                                         along the arm. The ECO spreads them further
                                         where the map shows a hot spot.
24-bit chip bus to 64 correlators        The port register feeds one chip sum, and eight
                                         registered copies of the 8-bit sum each serve
                                         the 8 correlators of one group, placed with it.
                                         Each net drives 8 loads instead of 64.
symbol-end reduction within latency      The reduction is pipelined in the lanes, the
                                         tile and the spine, and reaches ``det_valid``
                                         in 31 of the 40 cycles (section 5).
=======================================  ===============================================

11. Verification and sign-off
=============================

11.1 Model and testbench
------------------------

The specification and a bit-exact Python reference model come before the
RTL. The model writes the expected records for the testbench's stimulus into
``tests/cases/``. The self-checking testbench is written from the
specification by an engineer other than the RTL's author, and compares every
record with the model. It has at most twelve runs, which together take less
than 40 seconds. The runs are listed in the following table.

=======================  ===========================================================
Run                      Content
=======================  ===========================================================
``test=detect``          real-time search with ``DWELL`` = 1, peaks at phases 0, 63,
                         64, 447, 448 and 507, noise, silence and a full-scale symbol,
                         then two-symbol dwells with near ties and thresholds one step
                         either side of the test's edge
``test=replay``          back-to-back replay with ``DWELL`` of 1, 2 and 256
``test=backpressure``    ``det_ready`` held low, full queue, drops, ``DROP_COUNT``,
                         ``CTRL.CLEAR``, a core reset that keeps the registers
``test=config``          staging registers written while enabled, ``APPLY`` in real
                         time and in replay, the threshold travelling with its dwell,
                         ``GATE_OPEN`` set across pass starts with half a code staged
``test=presence``        presence check with ``DWELL`` of 1, 2 and 3, and a threshold
                         above every sum
``test=realtime``        three-symbol dwells across passes, ``ENABLE`` and
                         ``REPLAY`` set and cleared with a dwell open, an ADC reset
                         in replay
``test=reset_each``      each reset alone in the middle of a pass or of AXI
                         traffic, and an access in the first cycle after release
``test=reset_sweep``     ADC and core resets swept across the cycles of a FIFO
                         transfer, from a start with every flop and memory at 0
``test=reset_all``       all three resets from a random start at their minimum
                         lengths, and together in the middle of a pass
``test=axi``             AXI4-Lite handshakes in either order, errors, byte strobes,
                         a read and a write in one cycle, reserved code values
``test=axi_reset_fill``  an AXI reset 8 ADC edges before the last chip of a pair,
                         which is still searched in full
``test=virus``           the power virus (section 11.2), throughput and latency
=======================  ===========================================================

In every run the testbench also checks that ``det_valid`` and the AXI ready
and valid outputs stay low while their resets are asserted, and that
``s_axi_aclk`` stops while ``core_rst_n`` and ``axi_rst_n`` are both asserted
and runs otherwise. The virus run prints ``FIGURE cycles_per_symbol`` (at
most 508) and ``FIGURE detect_latency_cycles`` (at most 40). It also prints
``FIGURE virus_start_ns`` when ``STATUS.STATE`` first reads 3 after the
``REPLAY`` write, and ``FIGURE virus_end_ns`` 20,000 core cycles later. Power
and drop are taken between the two marks only.

The tile has a bench of its own (``tile_tb``, run ``test=tile``), which
drives the tile ports directly and computes the expected results from their
contract in *Acquisition engine: ports and registers*, section 1.2. It covers
what the engine never applies: ``hyp_active`` counts other than 60 and 64,
gaps in ``bc_valid`` within a symbol, ``bc_gate_open`` set during such gaps,
and dwell flags that change away from ``bc_last``. It checks every result on
its ``res_valid`` pulse, requires that pulse exactly 16 cycles after the
dwell's last chip, and requires the result outputs to hold between pulses.
The tile's sign-off runs it beside the engine's testbench.

Seven units have benches of their own, which drive the unit's ports where
the engine cannot. They are listed in the following table. Each runs from
three seeds in ``make test``.

====================  ==========================================================
Bench                 Content
====================  ==========================================================
``clock_gate_tb``     the gated clock stays low with both enables low, follows
                      the clock with either high, and takes an enable only at a
                      rising edge
``sample_fifo_tb``    read clock 1.1 to 3.5 times slower than the write clock,
                      so the FIFO runs full: order kept, no chip dropped while
                      the write side can see space, none written over a full
                      FIFO, each entry read as soon as its crossing allows, the
                      pair's count with its marked entry, also with marked
                      chips 2 to 12 chips apart, dropped when full or offered
                      in reset, resets of both sides in mid-traffic
``broadcast_tb``      origin and column outputs one and c + 2 cycles after the
                      inputs, flags cleared in reset, ``column_gate_open`` and
                      ``column_rst_n`` of every column
``reduce_stage_tb``   column 1's ``valid`` only four cycles after both tiles
                      report with the west valid two cycles after the report,
                      and never after a core reset in between, peak, phase and
                      tie rules, the total of both words, results held between
                      merges
``result_queue_tb``   the result queue and the register file's drop counter,
                      records at least two cycles apart, ``det_ready`` low,
                      random or high, about 70,000 drops with the count read
                      near 65,535 and beyond, ``CTRL.CLEAR`` in a drop's cycle
                      and while a record leaves, a record stored at a full
                      queue as one is taken, each domain reset in mid-traffic
``axi_regs_tb``       the register file's AXI port with a write and a read
                      master side by side, addresses that meet, responses held
                      back, ``APPLY`` against ``apply_taken`` at either phase
                      of the divided clock, AXI resets with transfers offered
                      through the release, the ``CTRL`` outputs held through
                      each AXI reset and 0 from its last edge on
``window_reader_tb``  ``apply_pending`` raised a few cycles either side of a
                      pass start in real time and in replay, ``REPLAY`` and
                      ``ENABLE`` cleared the same way, core resets with and
                      without an ``APPLY`` pending, the preroll, the dwell
                      flags and the active set of every pass
====================  ==========================================================

The top's mutant draw on this RTL (the sign-off's function checks) leaves
four mutants that no input at the engine's ports can show in specified
operation. Mutants 6 and 93 only open clock gates, and every gated register
keeps its load condition in its data path. Mutant 22 acts only when the
FIFO's write side sees five or more entries, which the reader, taking a chip
in every core cycle, never allows. Mutant 95 makes one tile report at every
symbol end, and its column merges only when both of its tiles report. Each
is applied as a text edit to a copy of the RTL (``tests/units/survivors.txt``),
and ``make test-survivors`` requires its bench to pass on the unmutated copy
and to fail on the mutated one. The benches and their mutants are given in the following table.

=======  =====================================================  ==================
Mutant   Change                                                 Caught by
=======  =====================================================  ==================
6        a tile's array clock gate opened by its test enable    ``clock_gate_tb``
22       bit 1 of the FIFO's synchronized read pointer at 0     ``sample_fifo_tb``
93       column 3's gate-open flag stuck at 0                   ``broadcast_tb``
95       a tile's dwell-end flag stuck at 1                     ``tile_tb``
=======  =====================================================  ==================

Further edits are listed in ``tests/units/probes.txt`` and must be caught in
the same way (``make test-probes``). In the first, the held count is loaded
from a marked chip that the full FIFO drops (``sample_fifo_tb``). The next
three are caught by ``reduce_stage_tb``: column 1's merge enable stuck at 1,
a merge one cycle early, and a report kept in flight through a reset. The
last three are caught by the benches of the requests that meet: a
``DROP_COUNT`` that wraps (``result_queue_tb``), an ``APPLY`` lost when it is
written at the edge at which the core takes the pending one
(``axi_regs_tb``), and a replay pass that takes an ``APPLY`` without its
preroll (``window_reader_tb``).

The outcomes where requests meet (*Acquisition engine: ports and
registers*, section 6) are checked as in the following table. A row whose
order is free has no check of its own, because either outcome passes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Requests
     - Checked by
   * - A write and a read at one edge, a read after a write
     - ``axi_regs_tb``, ``test=axi``
   * - A write while a read waits, and the other way round
     - ``axi_regs_tb``
   * - ``APPLY`` at the edge of a pass start, none pending
     - ``window_reader_tb``, ``axi_regs_tb``
   * - ``APPLY`` while one is pending, before the pass start
     - ``axi_regs_tb``, ``window_reader_tb``
   * - ``APPLY`` at the first AXI edge after a pass start that takes a pending
       one
     - ``axi_regs_tb``
   * - Staging writes with no ``APPLY`` pending
     - ``window_reader_tb``, ``test=config``
   * - ``ENABLE`` or ``REPLAY`` cleared during a pass or at its start
     - ``window_reader_tb``, ``test=realtime``
   * - ``GATE_OPEN`` written at any time
     - ``test=config``, ``test=virus``, ``window_reader_tb``,
       ``result_queue_tb``
   * - ``CTRL.CLEAR`` and a drop at its edge, or more than two core cycles
       before it
     - ``result_queue_tb``, ``test=backpressure``
   * - ``CTRL.CLEAR`` while records are held or taken
     - ``result_queue_tb``
   * - A new record at a full queue, with and without a record taken, and the
       count's saturation at 65,535
     - ``result_queue_tb``, ``test=backpressure``
   * - A presence check that completes at a dwell's end
     - ``test=presence``
   * - A core reset with records in the queue
     - ``result_queue_tb``, ``test=backpressure``
   * - A pair that completes while the AXI domain is in reset
     - ``test=axi_reset_fill``, ``axi_regs_tb``
   * - An AXI reset while records are dropped
     - ``result_queue_tb``
   * - An AXI access during a core reset
     - ``test=reset_each``
   * - An AXI transfer offered through the release of ``axi_rst_n``
     - ``axi_regs_tb``, ``test=reset_each``

``make test-misses`` runs the engine runs that the RTL fails against the
specification, listed in ``tests/cases/misses.txt``, and fails when one of
them fails. The list is empty, and the target then says so.

The benches of the register file and the result queue make the AXI clock's
rising edge in the same simulation step as the core clock's, so each flop
samples the other domain's values from before the edge, as the balanced
trees of the layout do. In the engine's RTL simulation the divided clock
rises one step later, behind the divider flop, so the register file there
takes a drop, ``apply_taken`` or a ``STATUS`` field that the core changes at
a coincident edge at that same edge, where the layout takes it at the next
AXI edge. The pulses last two core cycles, so each is still taken exactly
once, and the engine's testbench judges these rows by the order of events
only (the clear sweep of ``test=backpressure``), never by the cycle. The
difference decides two cases, which is why the interface specification
leaves their order free. An ``APPLY`` written at the edge at which a pass
takes a pending one stays pending in the RTL simulation and clears in the
layout. A drop at the AXI edge before the one that takes ``CTRL.CLEAR`` is
counted at its own edge in the RTL simulation, so the clear removes it, and
at the clear's edge in the layout, so it counts after the clear.

11.2 Power virus
----------------

The virus is a 20,000-cycle replay of a stored pair with every clock gate open
(``CTRL.GATE_OPEN`` set). It is the power workload of both levels. Its
stimulus is defined as follows:

* All four samples of a chip carry one full-scale value, +31 or -32, so the
  chip sum is +124 or -128.
* The sign alternates from chip to chip. A pair holds an even number of
  chips, so the sign still alternates where a replayed pass starts again.
* The code has no zero chip, so every code chip is +1 or -1.

With these values every bit of the chip bus changes in every chip, because
011111 and 100000 differ in all six bits, and the sums, squares and energies
change in every symbol. Samples that alternate within a chip would give a
constant chip sum of -2 and a nearly idle data path. The testbench checks that
every bit of the chip at ``adc_sample`` toggles from one chip to the next.

11.3 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
the tile and the top, with the limits of each level in its limits file. The
tile is signed off on its own and is then a hardened block of the top. The
SRAM banks have no power model, so 3 mW per macro is used, and every power
and drop figure of the top is an estimate.

CI runs ``make test``, the ``lock``, ``design``, ``bench`` and ``mutants``
checks of both levels, the tile's flow through placement with its early
sign-off, and the top's synthesis and floorplan with its early sign-off on
every landing, the flow's steps under ``make -j2``. ``make signoff`` rebuilds both
levels from a clean checkout to GDS, the tile's ECO included, and runs the
command and the project's scripts. With ``make -j2 signoff`` the tile ECO's
sign-off run goes beside the top's flow, which reads only the ECO tile's
views; the tile's own run comes first, because the ECO reads its drop map.
The flow of OpenROAD-flow-scripts is always run in a serial make (``-j1``):
its steps name no prerequisites among themselves, and its composite
targets hand several of them to one make, so under a jobserver they would
run side by side. ``make check-make-order`` checks that the ECO tile's
views, which are compared with the frozen tile's abstract, follow it under
``make -jN``. A sign-off run that ends in SIGNOFF FAIL stops ``make
signoff`` with exit 2; ``make signoff-checks`` then runs the scripts.
Like every stage, a sign-off run is redone only when the content of what it
reads changes: the RTL, the benches and their cases, the constraints, the
configurations, the level's layout and the command's version. The design is
signed off when one such run passes at both levels and the scripts pass.

The project's own scripts measure what the command does not. They are listed
in the following table, and their figures are recorded in runs/ and the
README.

=======================================  ================================================
Script                                   Measures
=======================================  ================================================
L utilization                            cell area over the L's area, against 56%
SLVT share                               SLVT cells over all cells, at most 35% at each
                                         level
clock skew and insertion delay           each tile's tree and the top's tree, and the
                                         balance at the tile clock pins
scan shift                               a pattern shifted through every one of the 16
                                         chains in mode shift
X check after reset                      four-state simulations in which no control output
                                         is unknown after reset: all resets released
                                         together, and the core released 5.5 us before
                                         the AXI domain from all X and from each of the
                                         eight states of the divider's flops, with
                                         ``det_valid`` low until ``ENABLE`` is written
flat timing                              the top with each tile's final netlist and
                                         parasitics, at both corners
clock-tree slew                          the slew at every pin of every clock tree, at each
                                         corner and mode, wherever the constraints limit it
=======================================  ================================================

Each of the 16 scan chains threads four tile chains and then a share of the
top's own flops. Chain j (0 to 7) passes tile chain j of the four south
tiles from west to east, and chain 8 + j that of the north tiles. The top's
flops are stitched in after placement, in 16 bands of equal count from south
to north, each run from east to west back to its ``scan_out`` port on the
west edge. The reset synchronizer flops, whose clear is asynchronous, and the
first stage of each data synchronizer stay off the chains. A tile chain holds
718 or 719 flops, and in the top's first placement each chain takes 216 or
217 of the top's flops. A top chain therefore holds 3,088 to 3,093 flops, and
one load takes about 31 us at 100 MHz.

The scan shift script simulates a level's final netlist with cell models
written from the kit's Liberty function attributes. Every chain receives a
random pattern, its complement and a fresh pattern. A chain passes when its
``scan_out`` repeats its ``scan_in`` after exactly the chain's length, with
no unknown bit from then on and with the polarity of the traced netlist.
Every clock gate must be open through its test enable. The tile is simulated
in four states by Icarus. The top is simulated by Verilator, because an
Icarus run there takes hours. Verilator is two-state, so its model is run
three times, with every flop, latch and undriven net starting at 0, at 1 and
at random. A bit on which the runs differ counts as unknown, and a clock gate
counts as open only if it is open in all three. A net with two drivers stops
the Verilator build, because Icarus would see an unknown where the drivers
disagree. The make variable ``SCAN_SIMULATOR`` selects either simulator at
either level.

11.4 Tile ECO
-------------

Hot spots on the routed tile are cleared by an ECO on the frozen tile, which
adds straps and vias and spreads clock buffers. The frozen tile's RTL and
scripts stay as they are, so ``make`` still rebuilds its database, and the ECO
is a script on that database. It has its own sign-off configuration with the
same limits and a ``[frozen]`` table, and timing must still close at both
corners. The virus drop maps of the tile before and after the ECO are kept
in runs/ and handed over.

11.5 Planned values
-------------------

The plan's sizes were estimates, and they are derived again after the
tile's first synthesis. ``HYPOTHESES`` stays at 64 (section 3.3). The tile
outline and the die size (section 7), the spine net count (section 7.6) and
the chain lengths (section 11.3) now follow the measured area, the RTL and
the first placements. The power estimate of section 8.2 still rests on the
planned outline until the first virus power run. The measured figures stand
in runs/ and the README.
