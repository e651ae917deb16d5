=============================
Tile run record: IR drop maps
=============================

1. Result
=========

The static drop of the routed tile (``tile-final-4``) under the power virus
was drawn with ``make ir-map-tile`` (1.7 s) from the voltage files of the
sign-off run ``tile-signoff-4``. That run analyses the drop at the typical
corner (0.70 V), at the virus power of 17.7 mW, with each rail fed at its 27
pin shapes on M6. Each file holds the voltage of 94,081 cell pins. No ECO has
touched the tile, so these maps are the ones before the ECO.

The worst drop of each rail is given in the following table, as the map
script reads it from the voltage files and as the sign-off report gives it.

====  ==================  ==============  ============================================  ====================
Rail  Own figure          Place (um)      Cell                                          Sign-off report
====  ==================  ==============  ============================================  ====================
VDD   1.936 mV, 0.2766%   (63.40, 58.59)  ``clkbuf_3_3_0_core_clk_regs``                0.27657%, 1.94 mV
VSS   2.064 mV, 0.2949%   (19.76, 13.50)  ``clkbuf_0_group[2].correlators/array_clk``   0.29486%, 2.06 mV
====  ==================  ==============  ============================================  ====================

The figure of the level, ``ir_drop_pct`` in the sign-off report, is
0.29486%, and the map script gives the same from the files. Both worst
points lie in the body at clock buffers, away from the arm and the notch.
Within 10 um of the notch's inner corner (52, 98) the worst drop is 1.29 mV
on VDD and 1.35 mV on VSS. On the arm the worst is 1.72 mV on VDD and
1.73 mV on VSS, both at a clock buffer near the west end of the spine edge.

.. figure:: ir_vdd.png
   :width: 45%

   VDD drop under the virus, worst point ringed.

.. figure:: ir_vss.png
   :width: 45%

   VSS drop under the virus, worst point ringed.

Both maps share one colour scale, from 0 to the worst drop of either rail,
and show the worst pin drop in each 1 um square. The drop follows the cell
rows, with the hottest rows in the correlator and lane groups of the body.

2. IR split
===========

The specification allows 3% per rail at 1.25 times the virus power, which
is 2.4% at virus power. The plan shares it as 0.5% inside the tile, from its
M6 pins, and 1.9% in the top, from the bumps to the tile pins. The map
script reads both shares from the limits of the two levels and checks that
they add up to 2.4%::

    split: tile 0.5% + top 1.9% = 2.40% against 2.4% at virus power
    tile uses 0.2949% of its 0.5% share (59%); the share itself is judged by the sign-off ir check

The split is checked against this first virus run in the following table.

==============================  ===============  ===================  ==================
Figure                          Plan             Measured             Share
==============================  ===============  ===================  ==================
power density of the virus      above 2 W/mm^2   1.61 W/mm^2          
drop inside the tile            about 0.25%      0.295% (VSS)         0.5%
drop from bumps to tile pins    about 1.6%       not yet measured     1.9%
==============================  ===============  ===================  ==================

The density is 17.7 mW over the L's 11,016 um^2. The tile uses 59% of its
share, 18% more than the planning estimate, and keeps 0.205% for the ECO
and the hot spot that an average estimate misses. The virus is lighter than
planned. Drop is linear in current, so the plan's 1.6% for the top's path
at 2 W/mm^2 scales to about 1.3% of its 1.9% at the measured density. The split therefore stands. The top's half is
checked when the top has a sign-off run, by ``make ir-map-top``, which adds
the top's worst drop at the tile pins to the tile's own worst drop and fails
above 2.4%.

3. Checks of the script
=======================

The map fails on a missing or unreadable voltage file. This was seen with
``make ir-map-tile-negative``, which writes one value of the VSS file as
``nan-volts``::

    FAIL  build/final_checks/negative/ir/VSS.voltage.csv line 1000: cannot read ['9.2340', '138.2400', 'nan-volts']

4. Not run
==========

The top has no sign-off output yet (``build/top/signoff`` does not exist),
so ``make ir-map-top`` fails and the drop across both levels is not checked::

    FAIL  build/top/orfs/results/asap7/top/base/6_final.def does not exist

The drop is static only. Current density is not judged, and the window
banks' 3 mW, which enters only at the top, is an estimate.
