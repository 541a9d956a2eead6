T1: the pair's input hold rows run again
========================================

The two pending rows of the pairs (input hold, functional and scan shift,
counted from the pair's pin clock) were run again with the sign-off command of
this session (1.6d), at commit ``5f0e6f1``, on the pair of release 1.10 as
run M2 left it (block final DEF sha256 ``1f6c923c…``, the views written one
corner a session by ``flow/views.tcl``):

::

  signoff run signoff/gangway_pair_rev8.toml --only timing -j 4 --out build/retry/pair_rev8

The timing group gave the setup (+0.13832 ns) and hold (-1.63019 ns) figures
that run M2 recorded for this pair in ``runs/signoff.csv``, and failed only on
the pending rows:

::

  OPEN  slack        30 of 36 items passed, 7 s
          fail hold/func/slow_1p08V_125C: -1.6302 ns (at least 0), scan_in[10] to u_lane1/scan_in[2]; 92 of 235 endpoints miss
          fail hold/func/typ_1p20V_25C: -1.0614 ns (at least 0), scan_in[10] to u_lane1/scan_in[2]; 92 of 235 endpoints miss
          fail hold/func/fast_1p32V_m40C: -0.74997 ns (at least 0), m_axis_tready[1] to u_lane1/m_axis_tready; 170 of 235 endpoints miss
          fail hold/shift/slow_1p08V_125C: -1.6302 ns (at least 0), scan_in[10] to u_lane1/scan_in[2]; 92 of 235 endpoints miss
          fail hold/shift/typ_1p20V_25C: -1.0614 ns (at least 0), scan_in[10] to u_lane1/scan_in[2]; 92 of 235 endpoints miss
          fail hold/shift/fast_1p32V_m40C: -0.74997 ns (at least 0), m_axis_tready[1] to u_lane1/m_axis_tready; 170 of 235 endpoints miss
  PASS  electrical   19 of 19 items passed, 7 s
  PASS  clocks       2 of 2 items passed, 8 s
  PASS  constrained  19 of 19 items passed, 8 s
  PASS  exceptions   3 of 3 items passed, 8 s
  PASS  sdc          21 of 21 items passed, 8 s
  SIGNOFF PARTIAL gangway_pair_rev8 (not signed off): 7 passed; open: slack

The port budgets still count from the pair's pin clock: the command's
``at_mean_arrival`` leaves out the clock pins of hardened blocks, and every
register of the pair sits in a block, so it returns ``-clock clk`` with no
reference pin. The rows keep their ``tool:`` reasons; the flat timing of the
pair stands in for them as before (integration notes, section "Pair sign-off
figures"). Only the pair of release 1.10 was run; the other six pairs were
not run again in this session, and their last figures are those of run R15.
