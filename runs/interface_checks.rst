===================================================
Run record: requests that meet and the drop counter
===================================================

1. Result
=========

*Acquisition engine: ports and registers* now gives, in its section 6, the
outcome or a free order for 22 cases in which two requests meet on one
register or resource. They were found by reading ``axi_regs``,
``result_queue``, ``window_reader``, ``presence`` and ``clock_reset``.
Three unit benches were added for them, and the config run of the engine's
bench now holds ``CTRL.GATE_OPEN`` across two pass starts. The RTL is
unchanged. Every row with a single outcome has a check, listed in the design
document, section 11.1, and every new check was seen to fail on an edit of
a copy of the RTL.

``make test`` passes from an empty build folder with 4 threads
(``collisions-1``, commit b53ff41) in 4 min 44 s. The branch point a6dc674,
run the same way directly after it in a worktree of its own, took 3 min
55 s. Other jobs held the machine at a load of 21 to 25 on 15 cores during
both, so the figures carry that noise, and the branch point took 3 min 5 s
in an earlier run of this work. The added 49 s are the three benches' builds
and the probe harness, whose seven rows now run in two rounds of four.
At the last commit of the work, 03689f1, which changed only documents,
the record and the listed miss outside ``make test`` since then, it took
4 min 4 s at a load of 12 to 17 (``collisions-2``). The new runs themselves
take 2.8 s::

    PASS  result_queue_1       0.50 s
    PASS  axi_regs_1           0.20 s
    PASS  window_reader_1      0.22 s
    ...
    SURVIVORS CAUGHT 7 of 7

The sign-off's function checks were run at commit 0b66866 with 4 cores,
each group into a folder of its own (``function-iface-1``). ``design``
(14 of 14 items) and ``bench`` (15 of 15, 37 s, latency 39 cycles and 508
cycles per symbol) pass with the new config case, and ``coverage`` (773 of
773 lines, 340 of 340 branches) and ``mutants`` (28 of 30 caught, 18 of 20
in control logic, 893 s) pass with the same four survivors as before (6,
22, 93 and 95). ``lock`` fails, because the two limits files at the branch
point differ from the locked ones, which changed after it::

    fail files: 2 of 2 locked files are missing or changed: signoff/tile.limits.toml, signoff/top.limits.toml

2. Benches
==========

The figures of seed 1 are given in the following table. Seeds 2 and 3 give
figures of the same size.

====================  ======================================================================
Bench                 Seed 1
====================  ======================================================================
``result_queue_tb``   71,092 drops, 215 records stored at a full queue as one is taken, 59
                      and 58 clears in a drop's AXI cycle (drop one and two core cycles
                      before), 59 clears while a record leaves, 341 reads in a drop's AXI
                      cycle, 15 records offered in a core reset, 18 drops in an AXI reset,
                      18 reads at saturation
``axi_regs_tb``       4,738 writes and 6,704 reads, 982 taken at one edge (184 at one
                      address), 499 reads just after a write of their address, 13 ``APPLY``
                      writes at the edge of ``apply_taken``, 1,807 reads while ``BVALID``
                      waits, 1,717 writes while ``RVALID`` waits, 12 transfers offered
                      through an AXI reset release
``window_reader_tb``  118 passes, 55 that take the staging registers, 9 with ``APPLY``
                      raised in the cycle before the start, 8 with it raised at the start,
                      86 dwell ends, 11 and 5 clears of ``REPLAY`` or ``ENABLE`` before and
                      at a pass start, three core resets
====================  ======================================================================

Each bench fails when a figure of its coverage line is zero, so a change of
stimulus that no longer reaches a collision does not pass unseen.

The result queue's bench drives the queue and the register file together,
as the engine wires them, and reads ``DROP_COUNT`` through the AXI port. It
drops records two or three core cycles apart with ``det_ready`` low until
65,535 + 2,000 drops have passed since a clear, reads the count on every
AXI read from 65,495 drops on, and requires 65,535 and ``OVERFLOW`` at the
end, then a small count after a clear with drops still coming, and 0 after
one without. The saturation that the README lists as not simulated is
simulated here, at the unit's own ports, in 0.5 s a seed.

3. Edits seen to fail
=====================

Each edit was applied to a copy of the RTL by the probe harness, outside
make, with the lists kept in the build folder (``collision-probes-1``,
commit 36bdd4c).
The first line of each failing run is given in the following table. The
three rows marked with a star stand in ``tests/units/probes.txt`` and run
in every ``make test``.

==========================  ===================================================  ====================================================
Edit                        Change                                               First failing line
==========================  ===================================================  ====================================================
``drop_wrap`` (*)           ``DROP_COUNT`` adds 1 without saturating             read of 014 gives 00000001, expected 0000ffff
``clear_first``             ``CLEAR`` loses the drop of its own cycle            read of 014 gives 00000007, expected 00000008
``short_pulse``             drop pulse of one core cycle                         drop 0, expected 1
``full_pop``                a full queue drops a record as one is taken          drop 1, expected 0
``async_head``              ``det_valid`` ignores the asynchronous core reset    det_valid 1, expected 0 (2 records held, resets 0 1)
``apply_lost`` (*)          ``apply_taken`` wins over a new ``APPLY``            apply_pending 0, expected 1
``bypass``                  a write shows through to a read of the same edge     read data 000000e1 00, expected 000000d6 00
``channels``                reads wait while ``BVALID`` is high                  a read offered for 2 cycles is not taken
``taken_initial``           ``apply_taken`` also for the first pass after reset  apply_taken high in 110 cycles, expected 106
``dwell_kept``              a dwell continues across an ``APPLY``                symbol 0 of a dwell of 3: dwell_first 0 dwell_last 1
``apply_preroll`` (*)       an ``APPLY`` pass in replay without its preroll      pass started at edge 47822 without a preroll
``every_start``             the active set loads at every pass start             presence threshold b395d7 after the pass start
``start_disabled``          a pass starts with ``ENABLE`` low                    ENABLE cleared at edge 30028: the pass planned for
                                                                                 edge 30030 starts at edge 30030
``dwell_through_disable``   a dwell continues after ``ENABLE`` was cleared       symbol 0 of a dwell of 3: dwell_first 0 dwell_last 0
``code_ungated``            the active code loads whenever its gate is open      record 2 ... exp 3 mant 40898, expected ... exp 6
                            (``test=config``)                                    mant 41006
``check_not_in_dwell``      a check ending a dwell never counts inside it        record 6 ... in_dwell 0, expected ... in_dwell 1
                            (``test=presence``)
``regs_core_reset``         the core reset also clears the register file         read of 008 gives 00000000, expected 00000002
                            (``test=reset_each``)
==========================  ===================================================  ====================================================

Three edits passed a first version of their bench, and each led to a
stronger check. The before-and-after is given in the following table.

=========================  ======================================  ==============================================
Edit                       First version                           After
=========================  ======================================  ==============================================
``channels``               passes: it only counted reads taken     caught: each channel must take its transfer at
                           while ``BVALID`` waited                 the second edge that it is offered
``taken_initial``          passes: the only first pass after a     caught: three core resets, one with and two
                           reset came with an ``APPLY`` pending    without an ``APPLY`` pending
``dwell_through_disable``  passes: dwells of one or two symbols    caught: the steps run with three-symbol dwells
                           end with every pass
=========================  ======================================  ==============================================

The edit ``code_ungated`` passes all eleven runs of the engine's bench with
the config case from before this change, and fails the new config run, so
the ``GATE_OPEN`` step is what catches it. The records of that case did not
change.

4. The divided clock in simulation
==================================

The unit benches of the register file make the AXI clock's rising edge in
the same simulation step as the core clock's, as the balanced trees of the
layout do. In the engine's RTL the divided clock comes from a divider flop
and rises one step after ``core_clk``, so the AXI domain there takes a core
value that changes at a coincident edge at that same edge. A two-clock
bench of the register file, kept outside the repository, wrote an
``APPLY`` at the edge at which a pass took a pending ``APPLY`` under both
clockings::

    write fires at core edge 23
    pass starts at core edge 23
    lockstep: pending after: 0
     derived: pending after: 1

The interface specification therefore leaves that order free. Every other
row of its section 6 has the same outcome under both clockings, because
the drop and ``apply_taken`` pulses last two core cycles.

5. Listed miss
==============

Reading the resets against the register file found one place where the
RTL differs from the interface specification. Section 5 of the
specification lets the core follow ``ENABLE``, ``REPLAY`` and
``GATE_OPEN`` only once the AXI domain has left reset, and the model does
so. In the RTL ``CTRL`` resets with the rest of the register file, so the
core sees ``ENABLE`` low from the third ``s_axi_aclk`` edge after
``axi_rst_n`` falls. ``test=axi_reset_fill`` (commit df46c58) asserts the
AXI reset for its minimum length 8 ADC edges before the last chip of pair 1
with ``ENABLE`` set. The model completes that pair and searches it in full
after ``ENABLE`` falls (``gen_cases.py --show``, records 2 and 3), and the
RTL's writer drops it (the bench)::

    9ee2d911000003f8 {'hit': 1, 'phase': 123, 'presence': 1, 'in_dwell': 0,
        'exponent': 5, 'mantissa': 45602, 'time': 1016} at cycle 5637
    9ee2f2b9000005f4 {'hit': 1, 'phase': 123, 'presence': 1, 'in_dwell': 0,
        'exponent': 5, 'mantissa': 58738, 'time': 1524} at cycle 6145

    ERROR at 7773.875 ns, core cycle 8745: 2 records came, 4 expected
    BENCH FAIL: 1 errors

The same reset asserted 40 or 100 ADC edges before that chip gives 2
records in both, since the core then follows ``ENABLE`` before the pair
completes. The RTL was not changed. The run stays out of ``make test`` and
the sign-off's bench, and ``make test-misses`` runs it and fails. Either
the RTL keeps the core's view of ``CTRL`` through the AXI reset, or the
specification lets the core follow it from the third edge of the reset.

6. The miss fixed
=================

The specification was read again against the requirements' rule that it
says what a reset of one domain alone does and that no port accepts a
transfer while the logic behind it is in reset. Section 5 meets both. An
AXI reset alone leaves the core running, the AXI port takes nothing until
the domain has left reset, and the core keeps following the control bits
that it already had. The RTL was changed, and the specification was not.

In ``axi_regs`` the three bits are now cleared only at the reset's last
edge, where ``rst_n`` is still low and a new flop, ``reset_ending_q``, which
follows the synchronizer output, is already high. Through the rest of the
reset the bits keep their values, and from the edge at which the domain
leaves reset they read 0 and the core follows 0 (commit 75e97a6). No write
can reach ``CTRL`` during the reset, because the port is closed, and a core
reset never acted on these bits. The outputs that the core reads come
straight from the same three flops as before, so the change adds a gate
only in front of their clear. ``test=axi_reset_fill`` then moved from
``tests/cases/misses.txt`` into the engine's runs, which are now twelve, and
into the sign-off's bench (commit a6b8144). Its case file did not change.

The run before and after the fix is compared in the following table. The
``make test`` figure is from 3 threads on a machine at a load of about 20
(``axi-reset-fix-1``).

=========================  ================================  ==================================
Check                      Before (c5efbe2)                  After (a6b8144)
=========================  ================================  ==================================
``test=axi_reset_fill``    FAIL, 2 records of 4              PASS, 4 records, 0 errors
``axi_regs_tb``, 3 seeds   PASS, ``CTRL`` expected 0 in      PASS, 10, 10 and 9 resets taken
                           reset                             with ``CTRL`` set
``make test``              not run                           PASS, 12 engine runs and the X
                                                             check, 21 unit runs, 4 of 4
                                                             survivors and 7 of 7 probes
                                                             caught, 5 min 7 s
=========================  ================================  ==================================

The bench's lines before and after::

    ERROR at 7773.875 ns, core cycle 8745: 2 records came, 4 expected
    BENCH FAIL: 1 errors

    axi_reset_fill: 4 records compared, 0 errors
    BENCH PASS

The engine's runs take 25.4 s together, and the virus run still gives
``detect_latency_cycles 39`` and ``cycles_per_symbol 508``.

The register file's bench now holds the ``CTRL`` outputs through each AXI
reset and expects 0 from the reset's last edge on. It was seen to fail, on
all three seeds, on four copies of the RTL: ``CTRL`` cleared through the
whole reset as before, cleared one edge early or one edge late, and never
cleared. The first failing line of seed 1 is given in the following table.

=====================  ================================================================
Edit                   First failing line, seed 1
=====================  ================================================================
cleared in reset       core cycle 11094: CTRL outputs 000, expected 001
one edge early         core cycle 11096: CTRL outputs 000, expected 001
one edge late          core cycle 11098: CTRL outputs 001, expected 000
never cleared          core cycle 11098: CTRL outputs 001, expected 000
=====================  ================================================================

``make test-misses`` says ``no listed misses`` when the list holds no run.
It fails when the list is missing, and with a list that names a case file
that does not exist it runs that line and fails::

    FAIL  no_such_case         0.02 s
          BENCH FAIL: watchdog
    0 passed, 1 failed

The sign-off's function checks were run at commit a6b8144 with 3 cores,
into a folder of their own (``function-axi-reset-1``, 16 min 56 s). ``lock``
(2 of 2 items), ``design`` (14 of 14) and ``bench`` (16 of 16, 142 s,
latency 39 cycles and 508 cycles per symbol) pass, with the new run among
the bench's. ``coverage`` passes with 775 of 775 lines and 340 of 340
branches, two lines more than before. ``mutants`` passes with 28 of 30
caught (18 of 20 in control logic, 1,012 s). The survivors are the same
four as before::

    survivor 6 (all): rtl/lib/clock_gate.sv:12: ... test_enable inverted at pin SE of ...
    survivor 22 (all): rtl/lib/synchronizer.sv:16: u_sample_fifo.u_read_pointer_sync.stage1_q[1] stuck at 0
    survivor 93 (control): rtl/top/broadcast.sv:166: u_broadcast.g_stage[3].gate_open_q stuck at 0
    survivor 95 (control): rtl/tile/tile_input.sv:54: ... u_tile.input_stage.dwell_last_port stuck at 1

Each is caught by its unit bench in ``make test`` (section 11.1 of the
design document), so no new test was needed. The tile's RTL did not change.

7. Not checked
==============

* The engine's testbench does not time an ``APPLY`` or a ``CLEAR`` to the
  cycle of a pass start or a drop, because the model refuses stimulus that
  lies that close. Those rows are checked at the units' ports, and at the
  engine only by the order of events (the clear sweep).
* No bench joins the register file and the window reader, so the free
  order of the previous section is shown by the throwaway bench alone.
* The window reader's bench drives the pair inputs directly and checks no
  read command, chip or ``TIME`` output. The engine's bench covers those.
* The result queue's bench drops records at most every second core cycle,
  the length of the drop pulse. Records closer together are counted once
  per AXI cycle, which the engine never produces, since it sends one record
  a symbol at most.
* The rows whose order is free have no check.
* ``make test`` was timed once on each side of the change, on a loaded
  machine, and not on an idle one.
* The fix was not synthesized or timed. It adds one flop and a gate on the
  clear of three flops in the AXI domain, and leaves the path from those
  flops into the core as it was.
* The engine's bench asserts the AXI reset at one place in a pair only.
  The register file's bench checks the ``CTRL`` outputs at every AXI edge,
  through 29 resets taken with ``CTRL`` set over its three seeds.
