R10: release 1.3 from a clean checkout
======================================

Release 1.3 is commit ``a9b00c0``. ``RUN_NAME=R10 make signoff``
(``SIGNOFF_JOBS`` = 7, the pairs' sign-offs at 4) was run in a fresh clone of
that commit beside the project's checkout, with no build folder: revision 3
from its own synthesis to GDS beside release 1.0's block, then everything of
run R9 (release 1.0, ECO 1, the 130 MHz grade, their views, pairs, own checks
and hand-offs), revision 3's sign-off with the release bars, its views, pair
and pair sign-off, the project's own checks on it and its hand-off with the
read-back. It took 78 minutes and passed every one of its 84 steps::

  84 passed, 0 failed, 0 open

  SIGNOFF PASS gangway_dcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN gangway_pair (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_eco1 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_130 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_lp (not signed off): 29 passed; open: slack

All four block reports say ``"release": true``, and ``record`` passed in all
eight configurations, so every recorded figure of runs R8, G3, G4 and L2 came
out again. Revision 3's final DEF and layout picture are byte for byte those
of run L2; its GDS has the same size and differs in 2,040 bytes, starting in
the library header's time stamp. Each pair is open only on the pending row of
its input hold against the pair's pin clock; on ``gangway_pair_lp`` that is
-1.7266 ns at slow, with flat timing met at every endpoint (input hold +0.264
ns at slow, +0.040 ns at fast) and the lanes within 150 ps of it.

Revision 3
----------

============================================ ===========================================
Figure                                       R10
============================================ ===========================================
power on the workload, typical, 115 MHz      33.28 mW (goal at most 37.0 mW)
sign-off setup, hold                         +0.874 ns (slow), +0.022 ns (fast)
bank read on the sign-off extraction         +1.065 ns
clock insertion and skew, slow, sign-off RC  1.886 to 2.295 ns, 0.409 ns
unit benches                                 9 of 9 runs
scan flush, four-state reset, counters,      pass on the final netlist and sources
equivalence
spare cells                                  430 with 43 tie cells, 0.97% of 44,400
utilization, floorplan check                 56.9%, 28,849 passed
LEF against release 1.1                      pins, order, outline and obstructions equal
power groups against release 1.1             as in run L2 (``make lp-power-groups``)
hand-off                                     72 files, release 1.3, revision 3, run R10,
                                             tree clean; read-back 888 passed
============================================ ===========================================

The hand-off packages of releases 1.0, 1.1 and 1.2 were built again from this
run, and each manifest names run R10 and commit ``a9b00c0`` with a clean tree.

Under the release bars the sign-off command ran 590 of the deck's 862 rules on
each block. Every rule ran on revision 3's GDS in run L2 with no violation;
density was checked in no run.
