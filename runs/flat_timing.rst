=============================
Run record: flat timing
=============================

1. Method
=========

The top's netlist is linked with the tile's final netlist, so that every
one of the eight instances ``g_column[c].g_row[r].u_tile`` is timed
through its own cells. The tile's SPEF of each corner is read once for
each instance (``read_spef -path``), and the top's SPEF, when it exists, is
read for the top's own nets. Each mode is timed at each corner in its own
OpenSTA session, with one corner loaded, because generated clock latencies
mix corners when several are loaded. ``make flat-timing`` runs the four
sessions, two at a time, and writes ``build/flat_timing/summary.txt``.

The inputs of ``make flat-timing`` are given in the following table.

===========================  =============================================  ========================================
Variable                     Default                                        Use
===========================  =============================================  ========================================
``FLAT_TOP_NETLIST``         ``build/top/signoff/layout/final.v``           top netlist, tiles as instances
``FLAT_TOP_PARASITICS``      ``build/top/signoff/parasitics``               ``SS.spef`` and ``FF.spef``, or ``none``
``FLAT_TILE_NETLIST``        ``build/tile/signoff/layout/final.v``          tile netlist
``FLAT_TILE_PARASITICS``     ``build/tile/signoff/parasitics``              ``SS.spef`` and ``FF.spef``
``FLAT_UNANNOTATED_LIMIT``   10                                             judged nets without parasitics
``FLAT_SCAN_CASE``           ``flops``                                      ``port`` keeps the SDC's case in shift
``FLAT_EXTRA_SDC``           empty                                          constraints read after the mode's SDC
===========================  =============================================  ========================================

The run fails on a missing input, a session that stops, a figure that does
not parse, more judged unannotated nets than the limit, a register whose
active clock edge arrives nowhere, and any negative setup or hold slack.
Slack is read at both corners for both checks. ``make flat-timing-placed``
runs the same check on the placed top, and ``make flat-timing-negative``
shows the stop on a missing tile SPEF.

2. Constraints
==============

The flat run reads the top's SDC of each mode (``constraints/top_func.sdc``
or ``constraints/top_shift.sdc``) and sets ``clock_tree_built``, so every
clock is propagated and each port budget counts from the register nearest
the mean clock arrival. The tile's own SDC is not read. Its clock,
uncertainty and derates are the same as the top's, and its port budgets are
replaced by the real paths through the top. The tile has no generated clock
of its own, only clock gates, which need no setting.

The tile's SDC holds ``scan_en`` at its port. Flat, the top's case analysis
on its own ``scan_en`` port reaches the tile's ``scan_en_buffer`` in all
eight instances, and each session checks that value (0 in func, 1 in
shift). The top's ``test_mode`` does not enter the tile.

The flat run differs from the level runs in the following points.

=========================================  ================================================
Point                                      Flat run
=========================================  ================================================
tile port budgets (60% in, 65% out)        not used, real top paths instead
tile clock pin                             driven by the top's clock net, not a BUFx4
mean clock arrival of the port budgets     over the top's and the tiles' registers
scan enable in mode shift                  held at 1 on every scan flop SE pin
top SPEF                                   read again after the SDC, for its port loads
=========================================  ================================================

OpenSTA passes no rising clock edge through a clock gate whose SE input is
held at 1. With the top's case analysis at the ``scan_en`` port, 38,788 of
the 49,492 registers have no clock arrival in mode shift, so every path
into or out of them goes untimed, and ``check_setup`` does not count them.
The flat run therefore moves the case in shift from the port to the SE pins
of the 49,461 scan flops and leaves the gates' SE pins free. The run with
``FLAT_SCAN_CASE=port`` shows the fault::

    FAIL shift-SS: 38788 registers without clock arrival
    FLAT TIMING FAIL

The scan flops' D inputs are still timed in shift, as in the tile's own
reports of mode shift, because the kit's Liberty gives each D input an
unconditional setup and hold check beside those under ``!SE``.

3. Run on the placed top
========================

The top is not yet routed, so its placed database stood in
(``3_place.odb`` of the top placement being rerun, written to
``build/flat_timing/placed/top.v`` at 00:29, netlist sha256 ``33d1365a``).
Well taps, which have no timing view, are left out of that netlist. The
tile is the signed-off ``tile-final-4`` (``build/tile/signoff``). The
command was ``make flat-timing-placed``, which failed, as it must on this
input.

The annotation was as follows. Every net inside a tile was annotated from
the tile's SPEF, with no judged net left over. The top's SPEF was not read,
so the top's wires are unannotated: 27,522 drivers have no parasitics and
987 are partly annotated, all of them on top nets or on nets that cross a
tile port. A further 1,896 drivers without parasitics are the clock tree's
dummy loads inside the tiles, which drive no net.

The figures of the run are given in the following table (slack in ps).

=====  ======  =========  ==========  =========  ============  ==========  =========  =======  ======
Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS      Tile setup  Tile hold  Time     Memory
=====  ======  =========  ==========  =========  ============  ==========  =========  =======  ======
func   SS      -1,052.0   -478,900    -1,635.0   -3,152,019    -83.4       -107.9     298 s    5.2 GB
func   FF      -160.2     -450        -721.1     -1,266,092    +359.6      -47.1      286 s    4.9 GB
shift  SS      +877.5     0           -1,635.0   -3,195,002    +9,027.7    -107.9     245 s    5.3 GB
shift  FF      +869.5     0           -721.1     -1,280,566    +9,470.7    -47.1      230 s    5.0 GB
=====  ======  =========  ==========  =========  ============  ==========  =========  =======  ======

Time and memory are per session, with three sessions sharing the machine.
The whole target took 7 to 11 minutes in the runs made. Every session found no unconstrained
endpoint and no register without clock arrival.

The top's misses come from its missing clock tree. The ``core_clk`` port
drives 320 loads, and one clock gate drives 437 registers directly::

    320  279.47 1008.81  476.78  476.78 ^ core_clk (in)
    437  201.63 2833.10 1472.50 1949.27 ^ u_detector/u_data_gate/icg/GCLK (ICGx1_ASAP7_75t_R)

The worst setup path at SS (``u_detector/peak_q[21]`` to ``scan_out[3]``)
leaves the top at a port, and the worst hold paths at both corners lie
inside the top (``u_detector/valid_q[3]`` into the scan input of
``record[32]`` at FF). Paths through a tile port are at worst -24.6 ps for
setup and -1,428.2 ps for hold at SS, from a tile's ``res_peak[7]`` into the
column's reduction and from tile 3's results into the detector's scan
inputs. None of these figures says anything about the routed top.

4. Tile paths against the tile's sign-off
=========================================

Each tile's worst internal path is the same in all eight instances. The
comparison with the tile's own sign-off is given in the following table.

===============================================  ==========  ==========  ==========
Path                                             Alone       Flat        Apart
===============================================  ==========  ==========  ==========
worst setup, func SS (any path)                  +9.8 ps     -83.4 ps    93.2 ps
``pair_peak[17]`` to ``cycle_peak[14]``, SS      +9.8 ps     +9.8 ps     0.0 ps
worst hold, func FF (``lane_first`` to
``product_first``)                               +10.4 ps    -47.1 ps    57.5 ps
worst internal hold, shift FF                    +10.4 ps    -47.1 ps    57.5 ps
===============================================  ==========  ==========  ==========

A path whose launch and capture clocks part inside the tile, such as the
reduction's peak compare, times exactly as in the tile's own run (measured
by hand in a func SS session on the placed netlist of 23:38). The paths
that lose slack flat run between the tile's two clock roots
(``clkbuf_0_core_clk``, which feeds the clock gates, and
``delaybuf_5_core_clk``, which feeds the ungated registers). Both roots hang
on the top's unbuffered clock net, so their clocks part at the ``core_clk``
port. OpenSTA removes no reconvergence pessimism at a clock source, so the
spread between late and early arrival at the tile pin counts in full, 120.0
ps at SS and 49.1 ps at FF. The rest, about 8 ps at FF, is the root
buffers' delay spread at 410 to 480 ps input slew.
Once the top's tree drives each tile pin through a buffer, the two clocks
part at that buffer and the pessimism is removed. The flat hold against the
tile's own margin (4 to 6 ps worse flat) can therefore only be judged on the
routed top.

5. Run on the routed top
========================

``make flat-timing`` ran on the routed top of the first pass
(``flat-timing-2``): the top's final netlist and the sign-off run's SPEF
of each corner (``top-signoff-1``), with the signed-off tile by instance.
It fails, as it must on this layout. The four sessions are given in the
following table (ps).

=====  ======  =========  =========  =========  =========  =========  =========
Mode   Corner  setup      hold       tile       tile       port       port
                                     setup      hold       setup      hold
=====  ======  =========  =========  =========  =========  =========  =========
func   SS      -442.3     -388.3     +9.8       +29.0      0.0        +8.0
func   FF      -11.3      -275.6     +369.9     +6.6       0.0        -41.5
shift  SS      +563.6     -388.3     +9,120.9   +29.0      +4,210.9   +8.0
shift  FF      +676.9     -275.6     +9,481.0   +6.6       +4,458.6   -41.5
=====  ======  =========  =========  =========  =========  =========  =========

The worst ends of both checks lie inside the top and equal the top's own
sign-off figures. The paths that start and end inside a tile keep the
tile's sign-off slack (setup +9.8 ps at SS, hold +6.6 ps at FF, 0.1 ps
below the tile's own +6.7 ps). A path through a tile port misses hold by
41.5 ps at FF. The clock reaches the tile pins 322.2 to 474.8 ps late at
SS, 56.3 ps apart at most. 2,064 judged nets of the top, driven by 2,112
drivers, have no SPEF annotation, more than the limit of 10, so the
figures of those nets rest on no wire load. Each session needed about
5 GB and 5 minutes.

6. Run on the second pass
=========================

``make flat-timing`` on the routed top of the second pass
(``flat-timing-3``, the sign-off run ``top-signoff-2``'s netlist and SPEF)
fails with the top's own misses. The four sessions are given in the
following table (ps).

=====  ======  =========  =========  =========  =========  =========  =========
Mode   Corner  setup      hold       tile       tile       port       port
                                     setup      hold       setup      hold
=====  ======  =========  =========  =========  =========  =========  =========
func   SS      -293.5     -19.5      +9.8       +29.1      -16.6      -19.5
func   FF      -76.6      -19.2      +369.9     +6.7       0.0        -19.2
shift  SS      +415.7     -134.3     +9,120.9   +29.1      +4,240.9   -19.5
shift  FF      +578.7     -128.2     +9,481.0   +6.7       +4,496.1   -19.2
=====  ======  =========  =========  =========  =========  =========  =========

The paths inside each tile keep the tile's sign-off slack. Paths through a
tile port miss hold by 19.5 ps at SS and 19.2 ps at FF (41.5 ps at FF in
the first pass), and setup by 16.6 ps at SS. Sign-off, which reads the
tiles by their timing views, finds no hold miss worse than 2.8 ps at FF
and none at SS, so the views read these paths at least 16 ps better than
the flat netlist does; the cause was not traced. The clock reaches the tile pins 290.4 to 423.5 ps late at SS,
51.1 ps apart at most. 2,059 judged top nets have no SPEF annotation.
Each session needed about 5 GB and 6 to 7 minutes.

7. Run on the fifth pass
========================

On the fifth pass's sign-off netlist and SPEF (``flat-timing-4``, run
``top-signoff-4``), the check fails with the top's own misses. The four
sessions are given in the following table (ps).

=====  ======  =========  =========  =========  =========  =========  =========
Mode   Corner  setup      hold       tile       tile       port       port
                                     setup      hold       setup      hold
=====  ======  =========  =========  =========  =========  =========  =========
func   SS      -263.5     -27.0      +9.8       +29.1      -3.6       -27.0
func   FF      -109.8     -14.1      +369.9     +6.7       0.0        -8.0
shift  SS      +477.9     -135.9     +9,120.9   +29.1      +4,212.8   -27.0
shift  FF      +630.8     -129.1     +9,481.0   +6.7       +4,470.0   -8.0
=====  ======  =========  =========  =========  =========  =========  =========

Setup at SS matches sign-off. The paths inside each tile keep the tile's
sign-off slack. Through a tile port, hold read -27.0 ps at SS and -8.0 ps
at FF, and 2,059 judged top nets had no SPEF annotation. Both came from
the run itself. It read the top's SPEF after the tiles' SPEFs, and the
top's SPEF then left every net across a tile port without wire (18.8 fF
in the SPEF for ``scan_chain_5_head``, none in the timer). With the top's
SPEF read first, the worst of those paths reads +49.6 ps at SS against
+53.6 ps through the views, and no judged net is left without
parasitics. The script reads them in that order since commit 8cab642.

8. Run on the sixth pass
========================

On the sixth pass's sign-off netlist and SPEF (``flat-timing-5``, run
``top-signoff-5``), with the corrected read order, the check fails with
the top's misses and no judged net without parasitics. The four sessions
are given in the following table (ps).

=====  ======  =========  =========  =========  =========  =========  =========
Mode   Corner  setup      hold       tile       tile       port       port
                                     setup      hold       setup      hold
=====  ======  =========  =========  =========  =========  =========  =========
func   SS      -259.7     +24.8      +9.8       +25.2      -151.7     +63.0
func   FF      -30.3      -5.7       +369.9     +6.0       0.0        -5.7
shift  SS      +489.1     -140.2     +9,120.9   +25.2      +4,027.7   +63.0
shift  FF      +638.4     -132.3     +9,481.0   +6.0       +4,315.2   -5.7
=====  ======  =========  =========  =========  =========  =========  =========

Setup and shift hold at SS match sign-off. Three ends miss hold at FF by
up to 5.7 ps on paths from the top into a tile (the worst from
``u_broadcast/column_code[11]`` into the tile of column 2, north row),
where sign-off through the views reads +4.9 ps at worst. Through a tile
port, setup at SS reads -151.7 ps flat. The views read such paths more
kindly, mostly because the view is written with an ideal edge on the
tile's clock pin, where the top delivers 58 to 91 ps of slew. On the
fifth pass, a trial view written with 70 ps there read two such paths at
-53.6 and -43.5 ps against -55.0 and -51.5 ps flat (-35.6 and -27.5 ps
through the views), but its output hold was 15 to 18 ps too kind, since one
clock-to-output arc serves both checks. The views are therefore left as
they are, and boundary paths are judged by this run. The clock reaches
the tile pins 313.7 to 459.2 ps late at SS, 55.4 ps apart at most.

9. Run on the eighth pass
=========================

``make flat-timing`` on the eighth pass's final top (``top-checks-10``,
after the ECO rounds ``top-eco-20`` and ``top-eco-21``), with every tile by
instance and the sign-off's SPEF of the top, reads as follows (slack in ps).

.. code-block:: text

   mode  corner setup_wns   setup_tns  hold_wns    hold_tns tile_setup tile_hold port_setup port_hold
   func  SS         -73.4      -691.8      10.0         0.0       10.1      25.2      -22.4      53.1
   func  FF          30.7         0.0      -4.5      -126.1      384.2       8.1       30.7      -2.9
   shift SS         373.0         0.0      10.0         0.0     9121.2      25.2     4440.4      52.7
   shift FF         594.2         0.0     -33.8      -566.4     9495.3       8.1     4586.3      -1.9

   func  SS  clock at the tile pins: late arrival 401.2 to 485.2 ps, late less early at most 60.7 ps
   func  FF  clock at the tile pins: late arrival 248.6 to 320.4 ps, late less early at most 40.2 ps

The check fails. Paths inside the tiles meet. Through a tile port, setup
at SS misses by 22.4 ps and hold at FF by 2.9 ps in mode func and 1.9 ps
in mode shift, so the boundary is not closed against flat timing on this
pass. The worst setup path at SS runs from the top into an output port,
and the worst hold paths lie inside the top. The sign-off run of the same
layout was ended before its verdict (``top-signoff-10``), so how its view
figures compare at the boundary was not read.

10. Run after the third ECO round
=================================

``make flat-timing`` on the layout of ``top-final-14``, with the netlist
and parasitics that ``top-signoff-14`` wrote (run ``top-checks-12``):

.. code-block:: text

   mode  corner setup_wns   setup_tns  hold_wns    hold_tns tile_setup tile_hold port_setup port_hold
   func  SS         -52.5       -67.7      18.1         0.0       10.1      25.2        0.0      51.6
   func  FF          30.7         0.0      -3.0        -3.0      384.2       8.1       30.7      -3.0
   shift SS         373.0         0.0       5.3         0.0     9121.2      25.2     4420.6      52.4
   shift FF         594.2         0.0      -8.3       -16.1     9495.3       8.1     4586.3      -1.7

The check fails. Paths inside the tiles meet, and setup at SS through a
tile port now meets (0.0 ps, from -22.4 ps). The worst setup path runs
from the top to an output port (sign-off reads -65.1 ps on the scan
outputs). Hold at FF misses through a tile port by 3.0 ps in mode func,
on ``scan_in[12]`` into a scan input of tile c0r1, whose budget counts
from the core's mean arrival and which the tile's view reads kinder, and
by 1.7 ps in mode shift. The worst hold path in mode shift, -8.3 ps, lies
inside the top and is sign-off's figure.

11. Run on the ninth pass
=========================

``make flat-timing`` on the layout of ``top-final-16``, the present RTL,
with the netlist and parasitics that ``top-signoff-16`` wrote (run
``top-checks-13``):

.. code-block:: text

   mode  corner setup_wns   setup_tns  hold_wns    hold_tns tile_setup tile_hold port_setup port_hold
   func  SS         -99.7      -272.8      14.1         0.0       10.4      27.8        0.0      20.7
   func  FF          96.1         0.0      -3.4        -4.9      384.5       4.6       96.1      -3.4
   shift SS         518.2         0.0      14.1         0.0     9121.5      27.8     4540.6      20.7
   shift FF         690.2         0.0     -10.4       -54.9     9495.6       4.6     4651.6      -3.4

   func  SS  clock at the tile pins: late arrival 455.9 to 508.5 ps, late less early at most 65.6 ps
   func  FF  clock at the tile pins: late arrival 285.1 to 334.9 ps, late less early at most 42.6 ps

The check fails. Paths inside the tiles meet, and setup at SS through a
tile port meets (0.0 ps). The worst setup path, -99.7 ps, lies inside the
top and is sign-off's worst end (REPLAY into the window reader's clock
gate). Hold at FF misses through a tile port by 3.4 ps in mode func,
from ``res_total[11]`` of tile c2r1 into ``tile_b[11]`` of column 2's
reduction, where the tile's view reads the path as met (sign-off +5.8 ps
in mode func). The worst hold path in mode shift, -10.4 ps, runs from
the input ``adc_sample[4]`` into the ADC capture register; sign-off reads
-5.3 ps there with the tiles as views.

12. Not run
===========

The corners SS and FF
read the same tile SPEF, because the kit has one RC set. The typical corner
was not timed.
