=====================================
Tile run record: outline from area
=====================================

1. First synthesis
==================

The first synthesis of the tile RTL (run ``tile-synth-1``) gave 47,554 cells
and 5,851 um^2, against the 27,000 cells and 3,715 um^2 of the plan. The RTL
as placed (``3df373c``) synthesizes to 46,180 cells and 5,728 um^2. The
registers are 5,749 flops, not the 4,700 planned. Synthesis maps the adders
with ABC (no adder map) on LVT, RVT and SLVT at the slow corner.

=============================  ==========  ==========
Figure                         Plan        Measured
=============================  ==========  ==========
cells after synthesis          27,000      46,180
flops                          4,700       5,749
cell area after synthesis      3,715 um^2  5,728 um^2
scan flops (SDFH for DFFHQN)   included    +419 um^2
cell area with scan            3,715 um^2  6,147 um^2
=============================  ==========  ==========

2. Outline
==========

The L is sized for 56% of its own area at the cell area with scan,
6,147 / 0.56 = 10,977 um^2. The width stays at 88 um, the 100 um tile pitch
less one 12 um channel. The notch stays at 36 x 46 um, because its size is
set by what the cavity holds (a 16.72 x 42 um bank and the column's stages),
not by the tile's logic. The height then needs (10,977 + 1,656) / 88 =
143.6 um. The tile height plus half the spine (6 um) must lie on a 25 um line
of the bump grid, so the height is 144 um (150 um).

=============================  ===================  ==============
Item                           Size                 Area
=============================  ===================  ==============
bounding box                   88 x 144 um          12,672 um^2
notch (spine edge, east side)  36 x 46 um           1,656 um^2
L                                                   11,016 um^2
arm (spine edge)               52 x 46 um           2,392 um^2
core (1.08 um inside the L)                         10,517 um^2
utilization of the L           6,147 / 11,016       55.8%
=============================  ===================  ==============

The next lower height on the bump grid, 119 um, gives an L of 8,816 um^2 and
70% utilization. The notch is now 13% of the box instead of a fifth, and the
die grows from 200 to 2 x 144 + 12 = 300 um in height. The spine's centre
line lies at 150 um, still a VDD bump row.

3. Not checked
==============

The cavity's area budget and the top's floorplan for the taller die were not
derived again here.

4. Notch of 36 x 65 um
======================

The specification asks for an L at 56% starting utilization, notched by
about a fifth of its box. With the 36 x 46 um notch the project's floorplan
check read 53.3% of the L, and the notch was 13% of the box. The box stays
at 88 x 144 um, which the locked limits now hold as the tile's largest die
area (12,672 um^2), and the notch stays 36 um wide. Only its depth changes.

The floorplan check divides the synthesized cells, with every flop swapped
to a scan flop and without taps, by the area of the L. That area is
5,867 um^2 on the floorplan of this synthesis. The depth d of the notch then
sets the utilization to 5,867 / (12,672 - 36 d), as the following table
shows for the depths that were considered.

=====  =============  ==============  ===========
Depth  Notch area     Share of box    Utilization
=====  =============  ==============  ===========
46 um  1,656 um^2     13.1%           53.3%
61 um  2,196 um^2     17.3%           56.0%
65 um  2,340 um^2     18.5%           56.8%
66 um  2,376 um^2     18.8%           57.0%
70 um  2,520 um^2     19.9%           57.8%
=====  =============  ==============  ===========

A fifth of the box would need 70.4 um and 57.9%. The check must read 56%
within one percent, so the notch may be at most 66.1 um deep. At 66 um the
check would read 56.98%, with room for only 2 um^2 more of cell area,
so the depth is 65 um. The notch's inner corner moves from (52, 98) to
(52, 79) in the tile's coordinates. The core's edge along the notch lies on
the 285th row boundary, at y = 78.03 um, 0.97 um inside the die. The
floorplan of flow ``adf26f6`` (run ``tile-floorplan-1``) reads::

    PASS  L outline 88 x 144 um, notch 36 x 65 um (18% of the box)
    PASS  starting utilization 56.8% of the L (5867 of 10332 um2)
    PASS  the notch holds no instance
    PASS  ports on the spine edge of the arm, broadcast inputs west, results east
    FLOORPLAN CHECK PASS

The outline before and after is given in the following table.

=============================  ===================  ===================
Item                           Notch 36 x 46 um     Notch 36 x 65 um
=============================  ===================  ===================
bounding box                   88 x 144 um          88 x 144 um
notch area (share of box)      1,656 um^2 (13.1%)   2,340 um^2 (18.5%)
L                              11,016 um^2          10,332 um^2
arm (spine edge)               52 x 46 um           52 x 65 um
body (full width)              88 x 98 um           88 x 79 um
core rows                      10,517 um^2          9,837 um^2
utilization of the L           53.3%                56.8%
=============================  ===================  ===================

Every script of the tile's flow that uses the notch finds it on the die
polygon: the pin placement (the northmost edge), the clock keep-out and the
tree report (the one vertex inside the box), the abstract's L-shaped
obstructions, and the floorplan check. The flow's log shows the keep-out at
the new corner::

    [INFO FLW-0962] Clock keep-out of 8 um around the inner corner (52.0, 79.0).

The power grid and the taps follow the core polygon. The top reads a
tile's L from the abstract's M1 obstructions. Each cavity is now 142 um
high (two notches and the spine). Neither the top's floorplan nor its
cavity budget was run again for this record.
