R11: release 1.4 from a clean checkout
======================================

Release 1.4 is commit ``8042ed9``. ``RUN_NAME=R11 make signoff``
(``SIGNOFF_JOBS`` = 7, the pairs' sign-offs at 4) was run in a fresh clone of
that commit beside the project's checkout, with no build folder: everything
of run R10 (releases 1.0 to 1.3, their views, pairs, own checks and
hand-offs), then ECO 2 on revision 3's routed layout, judged at global
routing and routed, its sign-off with the release bars, its views, pair and
pair sign-off, the project's own checks on revision 4 and its hand-off with
the read-back. It took 90 minutes (5,377 s) and passed every one of its 109
steps::

  109 passed, 0 failed, 0 open

  SIGNOFF PASS gangway_dcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_eco2: 32 passed; not applicable: rebuilt, levels
  SIGNOFF OPEN gangway_pair (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_eco1 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_130 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_lp (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_eco2 (not signed off): 29 passed; open: slack

All five block reports say ``"release": true``, and ``record`` passed in all
ten configurations, so every recorded figure of runs R8, G3, G4, L2 and E2
came out again. Each pair is open only on the pending row of its input hold
against the pair's pin clock; on ``gangway_pair_eco2`` that is -1.7273 ns at
slow, with flat timing met at every endpoint (input hold +0.268 ns at slow,
+0.039 ns at fast) and the lanes within 40 ps of it.

Layouts of the earlier releases
-------------------------------

No script that releases 1.0 to 1.3 use changed their layouts. The final DEFs
that this run rebuilt are byte for byte those in the project's build folder:

=========== ============================= =========================
Release     Final DEF                     sha256 (first 16)
=========== ============================= =========================
1.0         ``build/flow/gangway_dcr``    ``d695e002bc0db8cd``
1.1         ``build/eco1/flow/11_eco1``   ``d50293129b53791d``
1.2         ``build/g130/flow/10_final``  ``bad22c0799ca3ed0``
1.3         ``build/lp/flow/10_final``    ``9e0572d2d88510df``
1.4         ``build/eco2/flow/11_eco2``   ``6a33ee7736686f6d``
=========== ============================= =========================

Revision 3's DEF is that of runs L2 and R10 (run R10 found its DEF byte for
byte L2's). The DEFs of releases 1.0 to 1.2 in the project's build folder
were written on 2026-12-25 by the scripts of that time; R10's own build
folder is gone, so they were not compared with R10's files directly.
Revision 4's DEF and its picture of the changed nets are those of run E2, and
its GDS has the same size and differs in 2,040 bytes, starting in the library
header's time stamp.

Revision 4
----------

============================================ ===========================================
Figure                                       R11
============================================ ===========================================
frozen check against release 1.3             9 of 9; 0 cells added, removed, resized or
                                             moved; 21 nets rerouted (goal at most 42)
power on the workload, typical, 115 MHz      33.28 mW (goal at most 37.0 mW)
sign-off setup, hold                         +0.873 ns (slow), +0.022 ns (fast)
clock insertion and skew, sign-off RC        slow 1.886 to 2.296 ns, 0.410 ns; typical
                                             1.181 to 1.502 ns, 0.321 ns; fast 0.773 to
                                             1.041 ns, 0.268 ns
clock tree against release 1.3               the same cells, places and sinks
mask layers against release 1.3              Metal2 to Metal5 and Via1 to Via4 only
LEF against release 1.3                      pins, order, outline and obstructions equal
faults planted in the new logic              4 of 4 caught
mutants, coverage                            93.3% / 90%, 100% / 99.73% (block)
unit benches, model                          counters and STATUS pass; model tests pass
scan flush, chains, four-state reset,        pass on the ECO netlist; same flops in the
equivalence                                  same order as revision 3
spare cells                                  10 used in clusters 16 and 17, 420 free
hand-off                                     74 files, release 1.4, revision 4, run R11,
                                             tree clean; read-back 1,842 passed
============================================ ===========================================

The hand-off packages of releases 1.0 to 1.3 were built again from this run,
and each manifest names run R11 and commit ``8042ed9`` with a clean tree.

Under the release bars the sign-off command ran 590 of the deck's 862 rules on
each block. Every rule ran on revision 4's GDS in run E2 with no violation;
density was checked in no run.
