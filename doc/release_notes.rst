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
tile (``acq_tile``)        SIGNOFF PASS, 27 checks                        ``tile-signoff-10``
top (``acq_top``)          layout of the present RTL: partial sign-off    ``top-signoff-18``
                           fails on setup at SS (-49.0 ps), hold, slew
                           and 16 router markers; LVS passes, no short
                           between signal nets; power, IR drop and the
                           other checks last run on the ninth pass        ``top-signoff-16``
tile hot-spot ECO          not signed off: own drop goal missed (0.322%   ``tile-eco-22``
                           against 0.316%), 27 checks pass
release run                not completed: reached the top's detailed      ``make-signoff-3``
                           route
top, eleventh pass         clock gates moved to their leaves: route       ``top-grt-40``
                           gate met (setup +6.6 ps at SS, hold +8.2 ps
                           at FF); ECO sessions close setup at SS and      ``top-eco-31``
                           hold at FF on the detailed route's wires; the
                           ECO's route not finished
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
and in the review table (doc/design_review.rst). The top's rows describe
its layout of the present RTL (``top-final-17``, commit e329c55); the
misses that are new on it have no row and fail. runs/top/closure.rst,
section 6.8, gives each with its cause. Two rows are items of
the ``signoff`` command (the ``placement`` and ``macros`` checks, which
read each tile as its box), with a check of the project's own standing
in. The README's table gives each figure with its run.

4. Not run
==========

The release run, ``make -j2 signoff`` from a clean checkout at commit
f35f75b, rebuilt the tile and passed its sign-off, rebuilt the tile's ECO
and ended its sign-off in SIGNOFF OPEN, and built the top through the route
gate, with the figures of ``tile-signoff-10`` and ``tile-eco-22`` and, at the
top's route gate, those of ``top-grt-37`` (``make-signoff-3``). The top's detailed route, its ECO rounds, final
stage and sign-off and the own checks were not reached in that run. ``make views`` was last run on the layout of ``top-final-16``
(run ``views-5``).
