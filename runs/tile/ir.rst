=============================
Tile run record: IR drop maps
=============================

1. Result
=========

The static drop of the routed tile (``tile-final-8``, a rebuild of
``tile-final-7``) under the power virus was drawn with ``make ir-map-tile``
(3.5 s) from the voltage files of the sign-off run ``tile-signoff-10``. That
run analyses the drop at the typical corner (0.70 V), at the power of the
virus's 20,000 replay cycles alone (18.92 mW, from ``virus_start_ns`` 3,622
to ``virus_end_ns`` 21,400), with each rail fed at its 27 pin shapes on M6.
Each file holds the voltage of 91,459 cell pins. These are the maps before
the hot-spot ECO.

The worst drop of each rail is given in the following table, as the map
script reads it from the voltage files and as the sign-off report gives it.

====  ==================  ==============  ================================================  ====================
Rail  Own figure          Place (um)      Cell                                              Sign-off report
====  ==================  ==============  ================================================  ====================
VDD   2.317 mV, 0.3310%   (16.25, 52.65)  ``clkbuf_0_group[3].correlators/array_clk``       0.331%, 2.32 mV
VSS   2.409 mV, 0.3441%   (86.51, 75.60)  ``clkbuf_leaf_9_group[7].lane/bank_clk``          0.34414%, 2.41 mV
====  ==================  ==============  ================================================  ====================

Over the whole virus run, lead-in included, the same tile gave 18.29 mW
and 0.342% on VSS (``tile-signoff-9``). The window raises power by 3.5% and
the worst drop by 0.8%. The worst points are the same cells.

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
    tile uses 0.3441% of its 0.5% share (69%); the share itself is judged by the sign-off ir check

The tile uses 69% of its share before the ECO. The top's half is checked
by ``make ir-map-top``, which adds the top's worst drop at the tile pins to
the tile's own worst drop and fails above 2.4%. No top layout of the
present RTL exists, so that sum over the virus window has not been formed.

3. Checks of the script
=======================

The map fails on a missing or unreadable voltage file. This was seen with
``make ir-map-tile-negative``, which writes one value of the VSS file as
``nan-volts``::

    FAIL  build/final_checks/negative/ir/VSS.voltage.csv line 1000: cannot read ['9.2340', '138.2400', 'nan-volts']

4. Not run
==========

The top has no sign-off run over the virus window, so ``make ir-map-top``
was not run and the drop across both levels is not checked for it.

The drop is static only. Current density is not judged, and the window
banks' 3 mW, which enters only at the top, is an estimate.
