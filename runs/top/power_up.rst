==================================================
Top run record: power-up reset order and the core
==================================================

1. Fault
========

At power-up all three resets are asserted together with both clocks
running and may be released in any order. After a combined core and AXI
reset the core must stay in reset until the AXI domain has left reset. In
the RTL of commit f44a28d it did not, for some power-up states.

The divider stops while the two resets overlap. From three of the eight
power-up states of the divider's flop and its two reset pipeline flops, it
gives no rising edge of ``axi_clk`` before its reset holds it, so the AXI
reset pipeline flops (``axi_pipe1_q``, ``axi_pipe2_q``), which have no reset,
keep their power-up values. When ``core_rst_n`` was released first, the core's
hold took ``axi_pipe2_q`` = 0 as the AXI reset seen, and the first
``axi_clk`` edge, which moved ``axi_pipe1_q`` = 1 into ``axi_pipe2_q``, as
its release. The core then left reset while ``axi_rst_n`` was still low,
followed the power-up value of ``ENABLE`` and sent records before any
register had been written.

2. Runs
=======

The X check gained ten runs with ``adc_rst_n`` released at 34 ns,
``core_rst_n`` at 49 ns and ``axi_rst_n`` at 5.5 us, chips offered
throughout and ``det_ready`` high: one from all X and eight from the states
of ``divide_q``, ``divider_pipe1_q`` and ``divider_pipe2_q``, with
``axi_pipe1_q`` = 1, ``axi_pipe2_q`` = 0 and ``ENABLE``, ``REPLAY`` and
``GATE_OPEN`` at 1. Each requires every control output known, ``det_valid``
low until ``ENABLE`` is written, ``CTRL`` read as 0 after the AXI reset and
two records after ``ENABLE``. On the RTL before the change (run
``xcheck-1``)::

    FAIL  order_000: 9881 cycles, 2 records, 0 unknown outputs, 6 faults
          FAULT at 4656.428 ns: det_valid is high before ENABLE was written
          FAULT at 4656.872 ns: det_valid is high before ENABLE was written
          FAULT at 5107.532 ns: det_valid is high before ENABLE was written
    XCHECK FAIL: 3 runs

Runs ``order_000``, ``order_100`` and ``order_101`` failed alike. The run
from all X passed, because Icarus takes the else branch of an ``if`` on X,
which hides the case.

3. Fix
======

The hold is still set while the divider is in reset. It now ends when the
AXI synchronizer output, which the reset clears asynchronously, has been
taken into ``core_clk`` through two flops and shows the release, and
``axi_pipe2_q`` is high. The synchronizer output rises only after two
``axi_clk`` edges, which clock the pipeline flops with the reset, so they
are read only once they hold reset values. The clear of ``ENABLE``,
``REPLAY`` and ``GATE_OPEN`` at the AXI reset's last edge takes
``axi_pipe1_q`` from ``clock_reset``, gated by the synchronizer output, in
place of a copy of that flop in ``axi_regs``. The core leaves reset three
core edges after the AXI domain, as before.

With the change all eleven X check runs pass (``xcheck-2``), and so do
``make test`` and the ``lock``, ``design`` and ``bench`` checks of the top.

4. Not done
===========

The top has not yet been laid out on this RTL, so none of its sign-off
checks has read it beyond the function checks. No run from random
power-up states of every flop was made, and no gate-level run of the power-up
order.
