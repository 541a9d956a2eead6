B1: testbench of both levels
============================

``signoff run signoff/gangway_dcr.toml --only lock,design,bench`` and the same
for ``gangway_pair`` were run on commit ``96fdd37`` (``TAPS`` = 4, cases
regenerated for 4 taps).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        14 of 14 items passed, 14 s
  figures: bench_frame_cycles=4352 bench_latency_cycles=4191

The pair's bench passed its one run (six output frames, three a lane, checked
beat by beat against the model).

Before this run the ``resets`` run failed once at ``TAPS`` = 4: after a
coefficient read it expected ``COEF_ADDR`` + 1, which holds only while the tap
stays below ``TAPS``. The bench now computes the next address as the
interface specification states it (the tap wraps to 0 after ``TAPS`` - 1 and
the phase counts up). The pair bench first failed to compile in Verilator
(``__Vfork_1__sync`` not declared) when its main ``initial`` block held
``fork`` statements and was split into several functions; the two lane senders
are now ``initial`` blocks of their own.

The latency of 4,191 cycles leaves 309 cycles below the limit of 4,500, and
frames leave exactly at the input interval of 4,352 cycles.
