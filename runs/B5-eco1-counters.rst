B5: unit bench of the counters of revision 2
============================================

Run B4 left two rules of revision 2 that no block bench run reaches from the
ports: ``FRAMES_OUT`` wrapping past 0xFFFF, which needs 65,536 output frames
(about 285 million cycles), and an event in the very cycle of
``CLEAR_COUNTS``, which the request synchronizer and the lane register keep
apart. A mutation that made ``FRAMES_OUT`` hold at 0xFFFF passed every run.

The bench patch now adds ``tb/tb_gw_regs_counters.sv``, a unit bench of the
register unit ``gw_regs``. It drives the unit's five event inputs directly and
reads every register through the unit's request and acknowledge handshake:

- ``ID`` reads 0x4757_0204.
- Each counter alone is taken to 0xFFFE, to 0xFFFF and two events past it;
  every counter and the frame number output are read at each step. The drop
  counters must read 0xFFFF, ``FRAMES_IN`` and ``FRAMES_OUT`` 0x0001.
- All five inputs together for 65,540 cycles.
- ``CLEAR_COUNTS`` with all five inputs raised in the cycle of the clear
  (every counter must read 0), from wrapped values and from drop counters at
  0xFFFF; with the inputs raised in the cycle after it (every counter reads 1);
  and alone.

The clear's cycle is taken from the unit's own ``clear_counts`` to time the
events; the verdicts come from register reads alone. ``make eco1-counters``
patches the copy of the sources and runs the bench in the simulator in four
states; continuous integration and ``make signoff`` run it.

Result on revision 2 (commit ``27b11df``)::

  make eco1-counters
  test=counters                    pass      5.4 s
  BENCH PASS: 133 checks

Bad inputs
----------

The bench was run on the 1.0 register unit and on fourteen mutations of the
changed and neighbouring lines of the patched ``gw_regs.sv``, each in a scratch
copy given to ``make bench-counters COUNTERS_RTL=...``. Each failed:

========================================= =========== =====================================================================
Register unit                             Checks      First error
========================================= =========== =====================================================================
release 1.0 (``rtl/gw_regs.sv``)          16 of 133   ID reads 47570104
``DROP_MALFORMED`` hold removed           8 of 133    two events past 0xFFFF, reads 00000001
``DROP_NO_BUFFER`` hold removed           5 of 133    two events past 0xFFFF, reads 00000001
``DROP_ABORT`` hold removed               2 of 133    two events past 0xFFFF, reads 00000001
``DROP_MALFORMED`` hold inverted          12 of 133   at 0xFFFE, reads 00000000
``DROP_NO_BUFFER`` hold inverted          9 of 133    at 0xFFFE, reads 00000000
``DROP_ABORT`` hold inverted              6 of 133    at 0xFFFE, reads 00000000
``DROP_MALFORMED`` hold on bits 14 to 0   11 of 133   at 0xFFFE, reads 00007fff
``DROP_NO_BUFFER`` hold on bits 14 to 0   8 of 133    at 0xFFFE, reads 00007fff
``DROP_ABORT`` hold on bits 14 to 0       5 of 133    at 0xFFFE, reads 00007fff
hold applied to ``FRAMES_IN``             28 of 133   two events past 0xFFFF, reads 0000ffff
hold applied to ``FRAMES_OUT``            11 of 133   two events past 0xFFFF, reads 0000ffff
``ID`` version 1                          1 of 133    ID reads 47570104
``DROP_MALFORMED`` counts in the clear    2 of 133    event in the cycle of CLEAR_COUNTS, reads 00000001
``FRAMES_OUT`` counts in the clear        3 of 133    event in the cycle of CLEAR_COUNTS, reads 00000001
========================================= =========== =====================================================================

The mutation that B4 left uncaught, the hold on ``FRAMES_OUT``, is caught
here. The event in the cycle of a clear is now checked at the unit, though
still not through the block's ports.

Not run
-------

- The unit bench on a gate-level netlist: the block's netlists are flat, and
  the unit has no netlist of its own.
- The sign-off command's mutant draw does not use this bench, which has
  another top than the block bench. Its figures stay those of run B4.
