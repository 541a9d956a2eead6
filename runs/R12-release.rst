R12: release 1.5 from a clean checkout
======================================

Release 1.5 is commit ``3b3f19c``. ``RUN_NAME=R12 make signoff``
(``SIGNOFF_JOBS`` = 7, the pairs' sign-offs at 4) was run in a fresh clone of
that commit beside the project's checkout, with no build folder: everything
of run R11 (releases 1.0 to 1.4, their views, pairs, own checks and
hand-offs), then the compact derivative from its own synthesis to GDS, its
sign-off with the release bars, its views, pair and pair sign-off, the
project's own checks on it and its hand-off with the read-back. It took 103
minutes (6,200 s) and passed every one of its 130 steps::

  130 passed, 0 failed, 0 open

  SIGNOFF PASS gangway_dcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_eco2: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS gangway_dcr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN gangway_pair (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_eco1 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_130 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_lp (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_eco2 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_compact (not signed off): 29 passed; open: slack

All six block reports say ``"release": true``, and ``record`` passed in all
twelve configurations, so every recorded figure of runs R8, G3, G4, L2, E2
and C3 came out again. Each pair is open only on the pending row of its input
hold against the pair's pin clock; on ``gangway_pair_compact`` that is
-1.5797 ns at slow, with flat timing met at every endpoint (input hold
+0.353 ns at slow, +0.060 ns at fast) and the lanes within 37 ps of it.

Layouts
-------

The scripts that releases 1.0 to 1.4 use changed for the derivative
(``flow/setup.tcl``, ``flow/place.tcl``, ``flow/route.mk``,
``flow/flow.mk``, ``tools/synth.tcl``), with settings that those releases do
not set. The final DEFs that this run rebuilt are byte for byte those of run
R11, and the derivative's is run C3's:

======= =============================== ====================
Release Final DEF                       sha256 (first 16)
======= =============================== ====================
1.0     ``build/flow/gangway_dcr``      ``d695e002bc0db8cd``
1.1     ``build/eco1/flow/11_eco1``     ``d50293129b53791d``
1.2     ``build/g130/flow/10_final``    ``bad22c0799ca3ed0``
1.3     ``build/lp/flow/10_final``      ``9e0572d2d88510df``
1.4     ``build/eco2/flow/11_eco2``     ``6a33ee7736686f6d``
1.5     ``build/compact/flow/10_final`` ``656d323ff08e57f8``
======= =============================== ====================

The derivative's GDS has the size of run C3's and differs from it in 2,028
bytes, starting in the library header's time stamp.

Compact derivative
------------------

============================================ ===========================================
Figure                                       R12
============================================ ===========================================
die, core                                    2,207.52 x 1,103.76 um (2,436,572 um2, goal
                                             at most 2,436,573), core 2,162.40 x
                                             1,081.08 um
power on the workload, typical, 115 MHz      33.11 mW (goal at most 37.0 mW)
sign-off setup, hold                         +0.908 ns (slow), +0.030 ns (fast)
clock insertion and skew, sign-off RC        slow 1.833 to 2.095 ns, 0.262 ns
floorplan check, final DEF                   29,376 passed, 0 failed (derivative's
                                             targets)
LEF against release 1.4                      size as given, pins on the same edges in
                                             the same order, lane pins aligned
mutants, coverage                            93.3% / 90%, 100% / 99.73% (block)
scan flush, four-state reset, equivalence    pass on the final netlist; 8 chains, 6,905
                                             flops; EQUIVALENT to revision 4's RTL
spare cells                                  430 in 43 clusters, all free
pair flat timing, lanes                      every endpoint met, hold +0.027 ns (fast);
                                             lanes within 37 ps (slow), 26 ps (fast)
hand-off                                     72 files, release 1.5, revision 4, run
                                             R12, tree clean; read-back 888 passed
============================================ ===========================================

The bench's gate-level runs on the final netlist check every cycle that
north lane k is south lane k + 1 of the cycle before, so the feedthrough is
one register. The hand-off packages of releases 1.0 to 1.4 were built again
from this run, and each manifest names run R12 and commit ``3b3f19c`` with a
clean tree.

Under the release bars the sign-off command ran 590 of the deck's 862 rules on
each block. Every rule ran on the derivative's GDS in run C3 with no marker;
density was checked in no run.
