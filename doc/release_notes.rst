==============================================
Acquisition engine: release notes, release 1.0
==============================================

1. State
========

Release 1.0 has not been made. A release is the commit at which ``make
signoff``, run from a clean checkout with an empty build folder, rebuilds
both levels, gives SIGNOFF PASS in both sign-off configurations and in the
tile ECO's, and passes every own check, with that run recorded in
runs/runs.csv. No such run exists. The candidate is the commit that the
README names, and its state is the following.

=========================  =============================================  ==================
Part                       State                                          Run
=========================  =============================================  ==================
tile (``acq_tile``)        SIGNOFF PASS, 28 checks                        ``tile-signoff-9``
top (``acq_top``)          not signed off; the misses are listed in       ``top-signoff-14``
                           ``signoff/pending`` and below
tile hot-spot ECO          SIGNOFF PASS, 29 checks, own configuration     ``tile-eco-19``
release run                not run                                        none
=========================  =============================================  ==================

2. Contents
===========

The repository holds everything from which ``make`` rebuilds every result:

* the RTL of both levels and its wrappers (``rtl/``), the window bank's
  simulation model (``sim/``), the bit-exact reference model and case
  generator (``model/``);
* the engine's self-checking testbench, its cases, the unit benches and
  the four-state X check (``tb/``, ``tests/``);
* the SDC of both levels in modes ``func`` and ``shift``
  (``constraints/``);
* the flow configuration and hooks of both levels (``flow/``), and the
  tile's hot-spot ECO (``eco/``);
* the sign-off configurations and the specification's limits
  (``signoff/``), with the pending list of every open item;
* the documents: interface, design and plan, design review, integration
  notes and these notes (``doc/``);
* the run table, run records, layout pictures, drop maps and report
  excerpts (``runs/``).

The hand-off views (GDS, LEF abstract, Liberty per corner, netlist, SPEF
per corner, SDC per mode) are built by ``make views`` into
``build/views/`` and are not committed. doc/integration.rst says which
view serves which check and the limits of each.

3. Open items
=============

Each open item stands in ``signoff/pending`` with its figure and cause,
and in the review table (doc/design_review.rst). At the top they are
setup at SS on three scan outputs, hold in mode shift at FF on three
ends, slew on 48 pins, one clock pin's slew, 11 router spacing markers,
and flat timing; three rows are items of the ``signoff`` command (the
``rtl`` check's random runs, and the ``placement`` and ``macros`` checks,
which read each tile as its box), each with a check of the project's own
standing in. The top's run record (runs/top/closure.rst, section 5.9)
gives each open class with the work done on it, its cause and a remedy.
The README's table gives each figure with its run.

4. Not run
==========

The release run was not run. The top was not rebuilt on the tile of the
hot-spot ECO: it is built and timed on the frozen tile's views, whose
abstract the ECO keeps. ``make views`` was last run on the layout of
``top-final-14`` (run ``views-4``).
