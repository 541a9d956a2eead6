B2: mutants, coverage and the frame order fault
===============================================

``signoff run signoff/gangway_dcr.toml --only lock,design,bench,coverage,mutants``
was first run on commit ``96fdd37``. Mutants failed the bar over all modules:

::

  mutants all      80 % (at least 85), 24 of 30 caught
  mutants control  80 % (at least 70), 16 of 20 caught

Tests were added for the survivors that an input sequence can reach: a one-word
frame followed on the next word by a good frame while the other buffer is held
(``gw_frame_in`` buffer release), odd header gaps in the mirrored frames
(``gw_descan`` scan x), and ``ABORT`` swept over the cycles around the last pixel
of row 0 (``gw_row_pass`` push). Draws with seeds 2 and 3 led to further cases:
positions far outside the frame (case ``far``), the north lanes around the core
reset release, the configuration outputs during a configuration reset, and a
frame dropped from buffer 1.

One new run, ``order``, holds the output while two frames are written, twice.
It failed on the RTL:

::

  ERROR at 304025.023 ns: frame 2 (case workload slot 2, number 2) beat 0: data ffa0 user 1 last 0, expected 0060 1 0

The header ``ffa0`` belongs to the next frame. The corner turn kept an
oldest-buffer mark that moved only when the other buffer was not written, so
after a second pair of written buffers it named the newer one. Commit
``0e21a5d`` sets the mark to the other buffer whenever that one is already
written. The same run on that commit:

::

  PASS  bench        15 of 15 items passed, 28 s
  PASS  coverage     3 of 3 items passed, 29 s
  PASS  mutants      2 of 2 items passed, 62 s

============================= ========== ==========
Figure                        96fdd37    0e21a5d
============================= ========== ==========
mutants caught, all           24 of 30   26 of 30
mutants caught, control       16 of 20   17 of 20
line coverage                 not run    100%
branch coverage               not run    99.72%
bench runs (Verilator)        10, 5.2 s  11, 6.2 s
============================= ========== ==========

The one branch not reached is the ``scan_mode`` arm of the reset bypass in
``gw_reset_sync``, which acts only in scan mode. Seven survivors of the default
draw remain. Each was read against the RTL, and none was found to change an
output that the bench can reach in a short run: the ``ready`` flag of a side
store entry is cleared at the next admission anyway (4), a drop of the other
buffer in the cycle of the scan y word cannot happen (8), all ``bank_lane``
registers load the same value (27), every use of ``current_v`` (29) and of
``word_buf`` (95) is gated by flops with a reset, the per-frame terms settle
before row 0 (103), and the coefficient address is held during the access
(105). The prover did not try them for equivalence, because the design holds
memories that it cannot model, so these remain survivors rather than proved
equivalent.

The same bench passes in the four-state simulator (``make bench-four-state``), and the reset runs pass
from three random two-state starts (``make bench-random-start``). The new
four-state check ``make bench-reset-known`` passes on the RTL and fails on two
copies of it without the reset of ``cfg_ack`` and of ``m_axis_tvalid``.
