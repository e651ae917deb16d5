=====================================
Acquisition engine: integration notes
=====================================

1. Block
========

The acquisition engine (``acq_top``) is delivered as a hard block of
412 x 300 um in ASAP7. It contains eight placements of the hardened correlator
tile (``acq_tile``) and four ``fakeram_256x64`` window banks. Its behaviour at
the ports and registers is given in *Acquisition engine: ports and registers*,
and its structure in *Acquisition engine: design and plan*, where the die
size is derived from the tile's measured area. The final cell counts and
timing figures are given in runs/ and the README.

2. Views
========

Both levels are delivered as the views in the following table. The Makefile
builds them with ``make views`` into ``build/views/tile/`` and
``build/views/top/``. The built files are not kept in the repository.

==============  ==========================  ====================================
View            Files                       Notes
==============  ==========================  ====================================
layout          ``LEVEL.gds``               final routed layout; for the tile
                                            the hot-spot ECO's layout, signed
                                            off in its own configuration
abstract        ``LEVEL.lef``               pins, obstructions and supply pins
timing model    ``LEVEL_CORNER.lib``        one per corner (SS, TT and FF)
netlist         ``LEVEL.v``                 final netlist with scan
parasitics      ``LEVEL_CORNER.spef``       extracted from the final layout
constraints     ``LEVEL_func.sdc``,         one file per mode
                ``LEVEL_shift.sdc``
==============  ==========================  ====================================

The tile's abstract has the 88 x 144 um box of the L as its size, with
obstructions only over the L, so the notch stays open for the top's banks and
cells. The engine's own abstract is a rectangle. It uses every layer up to
M9, so no chip signal may be routed over it.

The virus IR maps of the tile before and after the ECO, and the pin order of
both levels, are handed over with the views (sections 7 and 9).

The tile's views are written from the ECO's database, one corner a session.
Its abstract is the frozen tile's, which ``make views`` checks byte for byte,
and its timing model differs from the frozen tile's by up to 8.4 ps at SS
(the ECO moves clock buffers). The engine's flow places, routes and times it
on the ECO tile's views and merges the ECO tile's layout into its GDS. The
engine's last layout was built from an earlier RTL on the frozen tile's
views, so no engine views of the present RTL exist yet.

2.1 Use of the views
--------------------

Each check of the chip should read the views given in the following table.

========================  ========================================  ==================================================
Check                     Views                                     Limits
========================  ========================================  ==================================================
chip STA, block level     ``acq_top_CORNER.lib``                    the model is written with an ideal edge of 40 ps
                                                                    on the clock ports and 150 ps on the inputs, and
                                                                    the chip must deliver no slower edges
chip STA, flat            ``acq_top.v`` and                         the window banks have a typical model only, which
                          ``acq_top_CORNER.spef``, with             the engine's SDC derates by 10% at every corner
                          ``acq_tile.v`` and
                          ``acq_tile_CORNER.spef`` for each tile
tile in another top       ``acq_tile_CORNER.lib``,                  each view has an ideal 40 ps edge on the tile's
                          ``acq_tile.lef``                          clock pin, and its input pins carry the edges it
                                                                    was characterized at as ``max_transition``; in
                                                                    this engine the clock pins of the four tiles of
                                                                    columns 1 and 2 see up to 70.6 ps at SS (run
                                                                    ``top-signoff-13``), so its
                                                                    flat timing, not the views, covers them
placement and routing     ``acq_top.lef``, ``acq_tile.lef``         the engine's abstract blocks every layer to M9
physical verification     ``acq_top.gds``, which holds the tiles'   the banks are empty cells in the GDS, since the
                          layout                                    kit has no layout for them; the tiles there are
                                                                    the frozen tile's layout
power and IR              ``acq_top.v`` with the virus activity     each bank is counted at an estimated 3 mW
gate-level simulation     ``acq_top.v``, ``acq_tile.v``             the banks need the project's own simulation model
========================  ========================================  ==================================================

3. Clocks
=========

The engine has two clock inputs and forwards one clock. They are listed in
the following table.

==============  =====  ===========  ===============================================
Port            Dir    Frequency    Use
==============  =====  ===========  ===============================================
``core_clk``    in     1.125 GHz    core clock, and the scan clock at 100 MHz in
                                    mode shift
``adc_clk``     in     499.2 MHz    ADC clock, asynchronous to ``core_clk``
``s_axi_aclk``  out    562.5 MHz    ``core_clk`` divided by 2, for the AXI master
==============  =====  ===========  ===============================================

The AXI master must run on ``s_axi_aclk``. The engine divides ``core_clk``
itself and times its AXI ports against the forwarded clock at its pin, so a
master on ``core_clk`` or on another divided copy is not supported.
``s_axi_aclk`` runs through a reset of either the core or the AXI domain
alone. It stops low while ``core_rst_n`` and ``axi_rst_n`` are both asserted.

Both clock inputs must run during every reset, because each reset is
released through a synchronizer of its own domain.

4. Resets
=========

Each domain has its own active-low reset, asserted asynchronously and
released through a synchronizer. The minimum lengths are given in the
following table. A shorter reset has no defined result.

==============  ==========================  =====================================
Reset           Minimum length              Clears
==============  ==========================  =====================================
``adc_rst_n``   16 ``adc_clk`` cycles       ADC side, both FIFO sides, chip count
``core_rst_n``  32 ``core_clk`` cycles      FIFO, window, tiles, detector, result
                                            queue, active configuration
``axi_rst_n``   32 ``core_clk`` cycles      register file and AXI slave
==============  ==========================  =====================================

At power-up all three resets are asserted together with both clocks running,
held for at least their minimum lengths and released in any order. After a
combined core and AXI reset, the core stays in reset until the AXI domain has
left reset. The AXI ready outputs stay low until the AXI domain has left
reset, so the master can start as soon as it sees them.

Software then writes ``CODE0`` to ``CODE7``, ``DWELL``, ``THRESHOLD`` and
``PRESENCE_THRESHOLD`` and sets ``CTRL.ENABLE``. The first pass after a core
reset takes the staging registers without an ``APPLY``. Later changes are
written to the staging registers and take effect with ``CTRL.APPLY``. Software
waits for ``STATUS.APPLY_PENDING`` to clear before it writes them again.

A reset of one domain alone can be used in operation. Its effects are given
in the interface specification, section 5.

5. Scan
=======

The engine has full scan with 16 chains, ``scan_in[15:0]`` and
``scan_out[15:0]`` on the west edge. Each chain threads four tile chains, one
in each column from west to east, and then a share of the top's own flops on
its way back to the west edge. A chain holds 3,088 to 3,093 flops, and one
load takes about 31 us at 100 MHz. The exact lengths are given in runs/. The
reset synchronizer flops are not scanned, because their clear is
asynchronous, and neither is the first stage of each data synchronizer. The
shift settings are given in the following table.

============================================  ==============================================
Input                                         Shift setting
============================================  ==============================================
``test_mode``                                 1, held for the whole test
``scan_en``                                   1 while shifting
``core_clk``                                  100 MHz, the only clock needed in shift
``adc_clk``                                   not used, the ADC domain runs on ``core_clk``
``core_rst_n``, ``adc_rst_n``, ``axi_rst_n``  1, held for the whole shift
============================================  ==============================================

In mode shift the clock muxes put the ADC and AXI domains on ``core_clk``,
and ``scan_en`` opens every clock gate. The reset ports must be held high
during shift, because a low port would clear its synchronizers outside the
control of the chains and hold off the port enables that follow them. With
the ports high the synchronizers reach the released state within two shift
clocks. In functional operation ``test_mode`` and ``scan_en`` must be tied
to 0.

6. Power
========

The engine takes its supply from the chip's power bumps, on a 50 um pitch,
with VDD bumps at (50i, 50j) and VSS bumps at (50i + 25, 50j + 25) from the
bump origin, each with a 16 um pad. The engine's supply pins are on M9, over a
mesh on M8 and M9 that feeds M7 straps down to the tiles. M8 and M9 carry
power only.

The static drop limit of the requirements, 3% per rail at 1.25 times the
power of the virus workload, is 2.4% at virus power and belongs entirely to
the engine, from its bump positions to the cells. It is shared as 1.9% for
the top and 0.5% inside each tile. The drop in the package and in the chip
above the bumps is outside this budget. The engine's power on the virus
workload is given in runs/ and the README. It is an estimate, because the
window SRAMs have no power model and are counted at 3 mW each.

7. Placement on the bump grid
=============================

The engine must be placed so that the point (12, 0) of its own coordinates,
the origin of tile 0 measured from the engine's south-west corner, lies on a
VDD bump of the chip's grid. Every tile then sees the bump pattern for which
its grid and its drop figures were made. The engine may be placed in R0 or
MX, because the spine's centre line, 150 um above the engine's south edge,
lies on a VDD bump row and the two rows mirror each other about it. MX
exchanges the north and south edges. Other orientations change the bump
pattern over the tiles and are not supported.

8. Ports and budgets
====================

The ports leave on the edges in the following table.

==========================================  ======  ==================================
Interface                                   Edge    Position
==========================================  ======  ==================================
ADC, ``core_clk``, ``core_rst_n``, test     west    across the spine, 144 to 156 um
                                                    from the south edge
AXI4-Lite, ``s_axi_aclk``, ``axi_rst_n``    south   within the 12 um channel that
                                                    starts 100 um from the west edge
result link                                 east    along cavity 3, 98 to 202 um from
                                                    the south edge
==========================================  ======  ==================================

The port budgets are given in the following table. They count from the mean
clock arrival at the engine's registers. Setup uncertainty is 27 ps and hold
uncertainty 8 ps on every clock.

=======================================  ==============  =================  ========
Ports                                    Clock           Outside delay      Dir
=======================================  ==============  =================  ========
``adc_sample``, ``adc_valid``            ``adc_clk``     1.0 ns             in
``s_axi_*`` inputs                       ``s_axi_aclk``  0.8 ns             in
``s_axi_*`` outputs                      ``s_axi_aclk``  0.8 ns             out
``det_ready``                            ``core_clk``    0.355 ns           in
``det_valid``, ``det_data``              ``core_clk``    0.355 ns           out
=======================================  ==============  =================  ========

Every input is budgeted for a ``BUFx4_ASAP7_75t_R`` driver and every output
for a 10 fF load. ``test_mode`` and ``scan_en`` are static in functional
operation, and the three resets are asynchronous.

9. Pin order
============

The pin order of both levels follows the data flow, which runs from west to
east. Samples enter the engine at the west edge, are broadcast along the
spine to the tiles, and the tiles' results are reduced along the spine
towards the east edge, where detections leave. The placed order and
positions of every port are listed in *Tile pin order* and *Engine pin
order* (``runs/tile/pin_order.rst`` and ``runs/top/pin_order.rst``). Both
tables are generated from each level's final database by ``make pin-order``
(``scripts/pin_order.tcl``), and each names the run that it was read from.
They are regenerated after every rebuild of a level and are not edited by
hand.

9.1 Tile
--------

Every tile port lies on the tile's spine edge, the 52 um end of its arm, on
M5 and six tracks (0.288 um) apart. The ports are grouped along the edge as
in the following table, from west to east.

=======================  ==============================================  ==========================
Group                    Ports, in placed order                          Position on the spine edge
=======================  ==============================================  ==========================
broadcast inputs         ``bc_chip``, ``bc_code``, ``bc_valid``,         from the west end
                         ``bc_first``, ``bc_last``, ``bc_dwell_first``,
                         ``bc_dwell_last``, ``bc_gate_open``
static and test inputs   ``hyp_active``, ``rst_n``, ``scan_en``,         after the broadcast inputs
                         ``scan_in``
result and scan outputs  ``res_valid``, ``res_index``, ``res_peak``,     towards the east end
                         ``res_total``, ``scan_out``
clock                    ``core_clk``                                    east end, beside the notch
=======================  ==============================================  ==========================

The broadcast stage that feeds a column sits at the column's west end, in
the previous cavity (cavity 0 for column 0). The broadcast inputs therefore
start at the west end of the edge, in the order of the stage's outputs, so
the broadcast bus reaches the tile without running along the arm.
The results go to the column's reduction stage in its own cavity, east of
the arm, so the result outputs fill the edge from the east end. The clock
pin is the last pin before the notch, where the tile's tree has its root,
and the scan outputs lie between it and the results. Buses are placed in bit
order, lowest bit to the west.

9.2 Engine
----------

The engine's ports lie on three edges, as in the following table.

=======================  ==============================================  =================================
Edge                     Ports, in placed order                          Position
=======================  ==============================================  =================================
west, south to north     ``scan_out``, ``scan_in``, ``test_mode``,       across the spine
                         ``scan_en``, ``core_rst_n``, ``core_clk``,
                         ``adc_clk``, ``adc_rst_n``, ``adc_valid``,
                         ``adc_sample``
south, west to east      ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``,      in the channel east of column 0,
                         ``s_axi_aclk``, ``axi_rst_n``, ``s_axi_ar*``,   below cavity 0
                         ``s_axi_r*``
east, south to north     ``det_valid``, ``det_ready``, ``det_data``      along cavity 3, at the spine
=======================  ==============================================  =================================

The ADC ports enter at the spine on the west edge, next to the capture
registers in the west channel and to cavity 0, where the FIFO and the
window controller sit. The clock and reset ports and the scan ports sit
beside them, so the core tree starts where the spine does. The AXI ports
come in on the south edge through the channel beside cavity 0, which holds
the register file, with the forwarded clock and the AXI reset in the middle
of the interface. The result link leaves on the east edge beside cavity 3,
which holds the detector and the result queue. Buses are placed in bit
order, lowest bit first along the edge.
