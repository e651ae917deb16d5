==================================
Tile run record: routed clock tree
==================================

1. Result
=========

The routed tile of ``tile-final-4`` was measured with
``make -k -j3 clock-report-tile``. Each corner and mode ran in its own
OpenSTA session on 4 threads, with the final database, the sign-off SPEF of
that corner and ``constraints/tile.sdc``. The six sessions took 56 s of wall
time and about 0.9 GB each. Both modes pass at SS, TT and FF. The first
run failed mode shift at every corner, because 4,495 of the 5,749 registers
had no clock arrival there (section 3); the report now moves the case of
``scan_en`` onto the scan flops, and the rerun at commit 796fe0f passes.

The figures are given in the following table. Insertion delay is taken at
every register clock pin, midway between the early and the late arrival,
which takes out the 5% derate. Skew is the spread of that latency. Slews
are the worst rise or fall at any pin of the tree, the core_clk port and
the root buffer's input included.

=====  ======  ==========  =========================  ========  ===========  ===========
Mode   Corner  Registers   Insertion min/mean/max     Skew      Slew, sinks  Slew, tree
=====  ======  ==========  =========================  ========  ===========  ===========
func   SS      5,749       234.7 / 254.7 / 279.6 ps   44.9 ps   43.0 ps      61.5 ps
func   TT      5,749       168.9 / 185.1 / 203.1 ps   34.2 ps   33.1 ps      45.5 ps
func   FF      5,749       132.1 / 146.1 / 160.3 ps   28.2 ps   28.7 ps      38.0 ps
shift  SS      5,749       234.7 / 254.7 / 279.6 ps   44.9 ps   43.0 ps      61.5 ps
shift  TT      5,749       168.9 / 185.1 / 203.1 ps   34.2 ps   33.1 ps      45.5 ps
shift  FF      5,749       132.1 / 146.1 / 160.3 ps   28.2 ps   28.7 ps      38.0 ps
=====  ======  ==========  =========================  ========  ===========  ===========

The report of func at SS reads::

    clock core_clk, period 888.9 ps
      register clock pins                    5749
      insertion delay                       234.7    254.7    279.6 ps (min, mean, max)
      skew                                   44.9 ps, earliest group[5].correlators/shadow[31]$_DFFE_PP_/CLK, latest group[6].lane/bank[198]$_DFFE_PP_/CLK
      derated extremes                      216.1    300.6 ps (early, late)
      pins in the clock network              7440
      worst slew at a register               43.0 ps at group[0].lane/square[4]$_SDFF_PN0_/CLK
      worst slew in the tree                 61.5 ps at clkbuf_0_core_clk/A (tree)

The mean latency and the skew of mode func equal the clock figures of the
sign-off run (254.7, 185.1 and 146.1 ps, skew 44.9 ps at SS). The worst
tree slew at every corner is the root buffer's input, which the port's
driving cell (``BUFx4_ASAP7_75t_R``) drives over the wire from the pin.

2. Clock slew limits
====================

Neither ``constraints/tile.sdc`` nor the top's two constraint files set
``set_max_transition``, with or without ``-clock_path``. The report writes
the constraints back with ``write_sdc`` and reads every transition limit
from there, so a limit set through a variable or a helper is found as well.
Each session therefore prints::

    NOTE  the constraints of mode func set no clock transition limit; slews are reported, none is judged

The judgement was seen to work with ``make clock-report-tile-negative``,
which adds ``set_max_transition -clock_path 20`` on every clock through
``CLOCK_SLEW_LIMIT`` and must fail (28 s)::

    FAIL  core_clk: 6088 clock pins over the 20.0 ps transition limit, worst 61.5 ps at clkbuf_0_core_clk/A

3. Mode shift
=============

In mode shift the SDC sets ``scan_en`` to 1. The timer then disables the
clock arc of every one of the 26 clock gates, as ``report_disabled_edges``
shows::

    code_stage/shift_gate/icg CLK GCLK constant SE=1

The kit's gate holds its enable in a latch described by a state table, and
the timer takes the gated clock for a constant once ``SE`` is tied high.
Every register behind a gate is then without a clock, and the report
fails::

    FAIL  4495 register clock pins have no clock arrival, first {code_stage/code[0]$_DFFE_PP_/CLK} ...
    CLOCK REPORT FAIL: tile SS shift, 1 faults

A session of the same mode with ``check_setup -unconstrained_endpoints``
lists 5,069 unconstrained endpoints, so shift timing of the gated
registers is not seen by an OpenSTA session that reads this SDC as it
stands. For its own sessions of mode shift, the report therefore removes
the case from the ``scan_en`` port and sets it on the 5,749 scan flops'
``SE`` pins, leaving the 26 gates' ``SE`` pins free. The clock then reaches
every register, and the figures above are from that rerun. The constraints
themselves are not changed; the sign-off command times these registers on
its own.

4. Not run
==========

The top's report (``make clock-report-top``) fails at once, because the top
has no routed database and no sign-off SPEF yet::

    FAIL  build/top/orfs/results/asap7/top/base/6_final.odb does not exist
    FAIL  build/top/signoff/parasitics/SS.spef does not exist

Its path through the tiles' clock pins, which adds the insertion of the
tile's view of the corner (198.9 to 257.1 ps at SS), was only run on the
placed top with estimated wires, to see it work. Those figures are before
any tree and are not recorded. No clock tree slew limit was judged,
since none is set.
