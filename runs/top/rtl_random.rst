===========================================
Top run record: the rtl check's random runs
===========================================

1. Cause
========

The sign-off's ``rtl`` check compares the top's final netlist with the RTL.
On the database of ``top-final-10`` its random runs report one difference,
in ``top-signoff-9`` and ``top-signoff-11`` and again when the check is run
alone (``top-rtl-1``)::

    pass registers: 4394 of 4421 registers' next states proved equal to the RTL
    pass clocks: 4393 of 4393 registers' clocks and edges proved equal to the RTL
    fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: u_clocks.axi_reset_n in cycle 0

The check reads the RTL in several ways and keeps each read's script in its
folder. The read in ``rtl/read_slang-optimised`` flattens the design and
runs ``opt -full``, which merges registers that share clock and data. In the
top it merges exactly one pair: ``u_clocks.axi_pipe1_q`` and
``u_axi_regs.reset_ending_q``. Both load ``axi_reset_async_n`` at every edge
of ``axi_clk`` and have no reset. ``reset_ending_q`` was added by commit
75e97a6, which holds ENABLE, REPLAY and GATE_OPEN through an AXI reset, after
``top-signoff-8`` and before ``top-signoff-9``. The optimised read's
``rtl.json``, written again by the check's own command, holds one register
under both names, and that register feeds ``axi_reset_n``::

    _17626_  Q u_axi_regs.reset_ending_q, u_clocks.axi_pipe1_q   D axi_reset_async_n
    _10988_  Q u_clocks.axi_pipe2_q, u_clocks.axi_reset_n         D u_axi_regs.reset_ending_q, u_clocks.axi_pipe1_q

Synthesis keeps ``clock_reset`` and ``axi_regs`` apart, so the synthesized
and final netlists hold both flops on one clock net. The flop of
``axi_reset_n`` reads the copy in ``u_clocks`` (``net8259`` is that copy's
output through ``hold8260``, ``u_clocks/_45_`` and ``hold8261``)::

    SDFHx1_ASAP7_75t_L \u_axi_regs/reset_ending_q$_DFF_P_  (.CLK(balance_257_pins_net), .QN(\u_axi_regs/_0005_ ), .D(axi_reset_async_n), ...
    SDFHx1_ASAP7_75t_L \u_clocks/axi_pipe1_q$_DFF_P_  (.CLK(balance_257_pins_net), .QN(\u_clocks/_10_ ), .D(axi_reset_async_n), ...
    SDFHx1_ASAP7_75t_L \u_clocks/axi_reset_n$_DFF_P_  (.CLK(balance_255_pins_net), .QN(\u_clocks/_11_ ), .D(net8259), ...

The proofs take both netlist copies as the merged register and pass. The
random runs start from random states, and the two copies do not start with
the merged register's one value. Both copies load the same value at the first
edge of ``axi_clk`` and agree from then on. The difference is therefore seen
only at that edge, where ``axi_reset_n`` takes the start value of the copy
in ``u_clocks``, which is why the one point is ``axi_reset_n`` and the cycle
is 0. The check does not write the start states of its random runs, so this
last step is inferred from the netlists and from the runs of section 2 and
was not seen directly.

The clock tree is not the cause. With the AXI divider clocked from a core
leaf again, or without the buffer chain at the AXI clock's root, the check
reports the same difference. With one flop for the pair, as in the optimised
read, every item passes.

2. Runs
=======

Every run is ``signoff run signoff/top.toml --only rtl -j 4`` in a folder of
its own, on the database of ``top-final-10`` (commit 41b7d79) and the RTL of
commit 5a150a1. The edited databases are copies, changed in an OpenROAD
session for diagnosis only. None of them is a fix, and none is kept. The
results are given in the following table.

=========== ==================================================== ========================== ===========================================
Run         Database                                             registers item             random item
=========== ==================================================== ========================== ===========================================
top-rtl-1   as built                                             4394 of 4421 proved        1 difference, ``axi_reset_n`` in cycle 0
top-rtl-2   divider clocked from ``balance_176_pins_net``        4394 of 4421 proved        1 difference, ``axi_reset_n`` in cycle 0
top-rtl-3   ``balance_axi_root_1`` to ``_4`` removed             4394 of 4421 proved        1 difference, ``axi_reset_n`` in cycle 0
top-rtl-4   ``axi_reset_n`` fed from the ``reset_ending_q`` copy 50 of 4488 differ          not failed
top-rtl-5   CTRL clear fed from the ``axi_pipe1_q`` copy         51 of 4488 differ          not failed
top-rtl-6   as built, ``--seed 2``                               4394 of 4421 proved        1 difference, ``axi_reset_n`` in cycle 0
top-rtl-7   as built, ``--seed 3``                               4394 of 4421 proved        1 difference, ``axi_reset_n`` in cycle 0
top-rtl-8   one flop for the pair, the ``axi_pipe1_q`` copy gone 4393 of 4420 proved        0 differences
=========== ==================================================== ========================== ===========================================

Runs ``top-rtl-4`` and ``top-rtl-5`` keep both flops and move the load of one
side only. The check then builds another register map (4488 points, with
``u_detector.noise_q`` and four ``column_phase`` bits unmatched) and fails
the moved load in its proof, so these two runs say nothing about the random
item. Run ``top-rtl-8`` differs from ``top-rtl-1`` only in that flop and its
wiring, and its clocks item counts 4392 registers instead of 4393.

3. Fix
======

The design is correct. The two flops hold the same value from the first
``axi_clk`` edge on, and they differ only in power-up state, which the check
states that it does not judge. The item is a fault of the check, which
merges a register pair in its reference but starts the netlist's two copies
apart. The pending row is therefore a tool item, with this cause as its
reason.

The redundant flop can also be removed. ``axi_regs`` would then take
``axi_pipe1_q`` from ``clock_reset`` through a port in place of its own
``reset_ending_q``, with the same value in every cycle and no change at the
AXI port. That is an RTL change after the freeze in ``clock_reset.sv``,
``axi_regs.sv`` and ``acq_top.sv``. It needs the engine's and the unit
benches, coverage and mutants again, and the top from synthesis through
placement, tree, route, ECO rounds and final, with a whole sign-off run. The
tile is not affected. It is best made with the next rebuild of the top.

4. Stand-in check
=================

The random item cannot serve this pair, so ``make check-rtl-duplicates``
stands in for it. In the RTL, read with ``read_slang`` as synthesis reads it,
flattened and with enables and synchronous resets folded into the cell type,
both registers must be plain ``$dff`` cells on the same clock and edge with
the same D signal. No ``opt_merge`` runs there, since it would merge the pair.
In the final netlist, read by OpenSTA with the slow libraries, both flops'
CLK pins must be on one net, and their D pins must reach one net through
buffers only. The SE pins are compared in the same way because a scan flop
takes D only while its scan enable is low. The two copies then hold the same
value from the first ``axi_clk`` edge on, and ``axi_reset_n`` agrees with the
merged register from then. A missing input, an unparsed line or a register
that is not found fails the check. The netlist defaults to the export of the
top's sign-off run (``build/top/signoff/layout/final.v``).

``make check-rtl-duplicates-negative`` runs the same check on
``u_clocks.axi_pipe1_q`` and ``u_clocks.axi_pipe2_q`` (whose netlist flop
is named after ``axi_reset_n``). It passes only if the check fails on the
data in the RTL and on both clock and data in the netlist. Its first run
failed on its own, because the flop names lost their ``$`` on the way to
the inner make and the netlist side reported only missing cells. The
quoting was fixed before the runs below.

Both runs read the RTL of commit c745b64, which has no RTL change since
``top-final-10``, and the netlist that ``top-signoff-11`` exported on that
layout (``build/top/signoff_10b/layout/final.v``). That file is the same
(sha256 ``c6304441``) as the export in ``build/top/signoff/layout``. The
positive run reports::

    PASS both clocked by \u_axi_regs.clk, same edge
    PASS both D inputs are \u_clocks.u_axi_reset_sync.stage2_q
    DUPLICATE RTL PASS
    PASS both CLK pins on balance_257_pins_net
    PASS both D pins reach axi_reset_async_n through buffers only
    PASS both SE pins reach scan_en through buffers only
    DUPLICATE NETLIST PASS

and the negative run::

    FAIL D inputs differ: \u_clocks.u_axi_reset_sync.stage2_q and \u_clocks.axi_pipe1_q
    FAIL CLK pins on balance_257_pins_net and balance_255_pins_net
    FAIL D pins reach axi_reset_async_n and u_clocks/axi_pipe1_q
    negative run failed on data and clock, as it must

The two runs are summarized in the following table.

============ ================================================ ================ ====================
Run          Pair                                             RTL              Netlist
============ ================================================ ================ ====================
top-rtl-9    ``axi_pipe1_q`` and ``reset_ending_q``           pass             pass
top-rtl-10   ``axi_pipe1_q`` and ``axi_pipe2_q`` (negative)   fails on D       fails on CLK and D
============ ================================================ ================ ====================

Each run takes about 10 s and 0.4 GB.

5. Not checked
==============

The start values of the random runs were not seen, since the check does not
write them. The netlists of the sixth pass were not run again with the
present version of the check. The edited databases were checked by the
``rtl`` check alone. ``top-rtl-8`` breaks one scan chain, and none of the
edited databases was timed, routed or simulated.

The stand-in check does not look at the power-up state itself, which no
check here observes. Its unparsed-line path was not driven by a bad input.

6. Later finding
================

Section 3 called the item a fault of the check. The two flops did differ
only in power-up state, but that state mattered: with ``axi_clk`` stopped
by a combined reset, the core's hold read the pipeline flops' power-up
values as an AXI reset that had been seen and left (runs/top/power_up.rst).
The random item had shown a reset decision taken from flops without reset.
Commit 8925089 removes the pair. ``axi_regs`` takes ``axi_pipe1_q`` through
its port ``reset_ending``, so the check's optimised read has nothing to
merge, and the stand-in check is gone with its subject. The ``rtl`` check
has not yet been run on a layout of that RTL, and its pending row stays
until it is.
