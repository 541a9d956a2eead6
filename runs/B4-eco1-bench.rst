B4: testbench of revision 2
===========================

Revision 2 of ``gangway_dcr`` holds the three drop counters at 0xFFFF and reads
version 2 in ``ID``. Its bench is the 1.0 bench with ``eco/eco1/tb.patch``
applied, which ``make eco1-source`` does together with the RTL and model
patches in a copy under ``build/eco1/src``. The bench under ``tb/`` stays as
released. The runs below used the RTL patch of commit ``74f1b03``.

The patch changes the bench in four places:

- Every ``ID`` check of the block bench and the pair bench expects
  0x4757_02TT.
- The counter checks of both benches expect the drop counters to stop at
  0xFFFF, while ``FRAMES_IN`` and ``FRAMES_OUT`` still wrap.
- A new run, ``saturate``, is the twelfth of the block's bench list. With the
  output stalled, one-word frames on consecutive cycles take ``DROP_MALFORMED``
  to 0xFFFE and ``FRAMES_IN`` to 0xFFFF. The good frame that ends the sequence
  is numbered 0xFFFF and wraps ``FRAMES_IN``, and three more one-word frames and
  a good frame numbered 3 take ``DROP_MALFORMED`` three drops past 0xFFFF. After
  ``CLEAR_COUNTS``, both buffers are still held by the stalled output, so
  65,537 further ``first`` words are dropped for lack of a buffer.
  ``DROP_NO_BUFFER`` is read at 0xFFFE, at 0xFFFF and two drops past it. The
  held frames then leave, ``CLEAR_COUNTS`` clears ``DROP_NO_BUFFER`` from
  0xFFFF, and a last frame leaves numbered 0. The run ends with ``ABORT``
  written together with each clear while a frame is received. All five
  counters are read at every step, and each output frame, its header included,
  is compared with the model beat by beat.
- A second new run, ``saturate_abort``, writes ``ABORT`` 65,537 times. Each write
  drops a one-word frame that was started on the lane when the write before it
  was acknowledged. ``DROP_ABORT`` is read at 0xFFFE, at 0xFFFF, two drops past
  it and after ``CLEAR_COUNTS``. The run needs 65,537 accesses of about 18
  ``clk`` cycles each, so it stands as an ``[[extra_bench]]`` of the ECO's
  sign-off configuration, where it counts for coverage and mutants but is not
  repeated at gate level. Its watchdog is 15 ms instead of 3 ms.

================== ============ ============== ================
Run                clk cycles   simulated time Verilator CPU
================== ============ ============== ================
``saturate``       170,801      1.49 ms        0.99 s
``saturate_abort`` 1,205,950    10.49 ms       6.5 s
================== ============ ============== ================

At about 5,000 cycles a second, ``saturate`` adds some 34 s to each of the
eight gate-level simulations of the bench list, and ``saturate_abort`` would add
four minutes to each.

Sign-off
--------

::

  signoff run signoff/gangway_dcr_eco1.toml --only lock,design,bench -j 4
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 24 s
  figures: bench_frame_cycles=4352 bench_latency_cycles=4191

  signoff run signoff/gangway_dcr_eco1.toml --only mutants,coverage -j 4
  PASS  coverage     3 of 3 items passed, 85 s
  PASS  mutants      2 of 2 items passed, 436 s

  signoff run signoff/gangway_pair_eco1.toml --only design,bench -j 4
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        13 of 13 items passed, 55 s

The draw of mutants is the same 55 as that of release 1.0, with the same
verdicts, because no drawn expression lies on the changed lines. The four
survivors are survivors 8, 29, 95 and 103 of run B3, which no input sequence
reaches.

=================================== ============== ==============
Figure                              B3 (1.0)       B4 (rev. 2)
=================================== ============== ==============
block mutants caught, all           28 of 30       28 of 30
block mutants caught, control       18 of 20       18 of 20
block line / branch coverage        100% / 99.72%  100% / 99.72%
block bench runs                    11             12 and 1 extra
pair bench runs                     9              9
=================================== ============== ==============

The pair bench also passes all nine runs in ``make bench-pair-verilator
PAIR_DESIGN=designs/gangway_pair_eco1.json``, and the 1.0 configuration
``signoff/gangway_dcr.toml`` still passes lock, design and bench (15 of 15)
on the unchanged ``tb/``.

Mutations of the new logic
--------------------------

Each line that revision 2 changes in ``gw_regs.sv`` was mutated once in a
scratch copy of ``build/eco1/src/rtl/gw_regs.sv``, and the bench was built on
that copy with Verilator as ``tools/sim.mk`` builds it, with the include path
set to ``build/eco1/src/tb``. Each bench ran ``+test=saturate`` and
``+test=saturate_abort``, and the ``ID`` mutation also ``+test=config``.

=========================================== ==================== =======================================================
Mutation                                    Run that fails       First error
=========================================== ==================== =======================================================
``DROP_MALFORMED`` hold removed             ``saturate``         two malformed drops past 0xFFFF, reads 00000001
``DROP_NO_BUFFER`` hold removed             ``saturate``         two no-buffer drops past 0xFFFF, reads 00000001
``DROP_ABORT`` hold removed                 ``saturate_abort``   two aborts past 0xFFFF, reads 00000001
``DROP_MALFORMED`` hold inverted            ``saturate``         FRAMES_IN at 0xFFFF, DROP_MALFORMED reads 00000000
``DROP_NO_BUFFER`` hold inverted            ``saturate``         DROP_NO_BUFFER at 0xFFFE, reads 00000000
``DROP_ABORT`` hold inverted                ``saturate_abort``   DROP_ABORT at 0xFFFE, reads 00000000
``DROP_MALFORMED`` hold on bits 14 to 0     ``saturate``         FRAMES_IN at 0xFFFF, DROP_MALFORMED reads 00007fff
``DROP_NO_BUFFER`` hold on bits 14 to 0     ``saturate``         DROP_NO_BUFFER at 0xFFFE, reads 00007fff
``DROP_ABORT`` hold on bits 14 to 0         ``saturate_abort``   DROP_ABORT at 0xFFFE, reads 00007fff
hold applied to ``FRAMES_IN``               both                 DROP_MALFORMED at 0xFFFF, FRAMES_IN reads 0000ffff
``ID`` version 1                            every run            ID reads 47570104
hold applied to ``FRAMES_OUT``              none                 (not caught)
=========================================== ==================== =======================================================

The other eleven runs pass on all three mutants without the hold, so only the
new runs see it. On the 1.0 RTL, with the ``ID`` checks set back to version 1,
``saturate`` fails where the counters wrap:

::

  ERROR at 718742.000 ns: two malformed drops past 0xFFFF, DROP_MALFORMED: register 0x05 reads 00000001, expected 0000ffff
  ERROR at 1330742.000 ns: two no-buffer drops past 0xFFFF, DROP_NO_BUFFER: register 0x06 reads 00000001, expected 0000ffff

``FRAMES_OUT`` would need 65,536 output frames, about 285 million cycles, to
reach 0xFFFF, and no run tries it. The mutants were built and run with these
commands:

::

  make eco1-source
  verilator <the flags of tools/sim.mk, with -Ibuild/eco1/src/tb in place of -Itb> \
    --top-module tb_gangway_dcr <kit models> <ECO RTL with the mutated gw_regs.sv> \
    build/eco1/src/tb/tb_gangway_dcr.sv
  bench +verilator+seed+1 +test=saturate +period_ns=8.695
  bench +verilator+seed+1 +test=saturate_abort +period_ns=8.695

A clear in the cycle of an event
--------------------------------

The first version of ``saturate`` wrote ``ABORT`` and ``CLEAR_COUNTS`` in one
``CTRL`` write while a frame was received, and expected ``DROP_ABORT`` to read
0. It failed on revision 2, and with the same line on the 1.0 RTL:

::

  ERROR at 1406282.000 ns: ABORT in the write of CLEAR_COUNTS, DROP_ABORT: register 0x07 reads 00000001, expected 00000000

That expectation was wrong. The interface specification did not then give the
outcome of the write, and the check was taken out because it tested more than
the specification said, not to hide a failure. The specification now gives the
outcome (Register port, Requests that meet): the clear acts in the cycle of the
write and the drop follows it, so ``DROP_ABORT`` reads 1 and ``ABORTED`` is set.

``saturate`` now checks both forms at its end, which adds 329 cycles. With
``MALFORMED`` set and ``DROP_ABORT`` at 0, a write of ``ABORT`` and
``CLEAR_STATUS`` must leave ``ABORTED`` as the only sticky bit and
``DROP_ABORT`` at 1. A write of ``ABORT`` and ``CLEAR_COUNTS`` on the next
frame must leave every counter at 0 except ``DROP_ABORT``, which reads 1, with
``ABORTED`` set. ``RECEIVING`` is read as set before each write. Both checks
pass. With one expected value changed in each of two scratch copies of the
bench (no increment of ``DROP_ABORT`` after the clear, and ``ABORTED``
expected clear), the run fails at the changed check:

::

  ERROR at 1483242.000 ns: ABORT with CLEAR_COUNTS, DROP_ABORT: register 0x07 reads 00000001, expected 00000000
  ERROR at 1481962.000 ns: ABORT with CLEAR_STATUS: STATUS 00000400, expected 00000000 under mask 00000f02

No other event can be placed on the cycle of a clear from the ports, because
the clear comes through the request synchronizer and lane words through the
lane register and the frame parser. The rule that an event in the same cycle
as ``CLEAR_COUNTS`` is lost is therefore not checked by any run.

Not run
-------

- The gate-level runs and the four-state runs (``make bench-four-state``,
  ``make bench-random-start``) of the two new runs.
- Mutants and coverage of the pair.
- Mutants and coverage of the block after the checks of ``ABORT`` with a clear
  were added to ``saturate``. Their figures above come from the bench before
  these checks.
- ``make bench-block-verilator`` and ``make bench-pair-verilator`` with an ECO
  design before commit ``eeb10ea``. ``tools/sim.mk`` then passed ``-Itb``
  alone, so the included files came from the 1.0 bench and the block build
  failed (``Can't find definition of task/function: 'test_saturate'``). The
  design's own include folders now come first, and the block bench of the ECO
  design passes its twelve runs there. The sign-off command takes the include
  path from the design, and was not affected.
