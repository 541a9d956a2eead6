R9: release 1.2 from a clean checkout
=====================================

Release 1.2 is commit ``834ebd3``. ``RUN_NAME=R9 make signoff``
(``SIGNOFF_JOBS`` = 7, the pairs' sign-offs at 4) was run in a fresh clone of
that commit beside the project's checkout, with no build folder: release 1.0
from the sources to GDS and its sign-off, ECO 1 on its routed database and the
ECO's sign-off, the 130 MHz grade from its own synthesis to GDS and its
sign-off, all three blocks with the sign-off command's release bars
(``--release``), the views of each release's block, the three pairs on them
and their sign-offs, the project's own checks on each release and each pair,
and the three hand-off packages with their read-back. It took 59 minutes and
passed every one of its 60 steps::

  60 passed, 0 failed, 0 open

  SIGNOFF PASS gangway_dcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN gangway_pair (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_eco1 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_130 (not signed off): 29 passed; open: slack

All three block reports say ``"release": true``. ``lock`` and ``record``
passed in all six configurations (17 recorded items in each block, 15 in each
pair), so every figure of runs R8, G3 and G4 came out again; the grade's GDS,
DEF and layout picture are byte for byte those of run G3. Each pair is open
only on the pending row of its input hold against the pair's pin clock:

=====================  =========  ========  =========  ============================
Pair                   Slow (ns)  Typ (ns)  Fast (ns)  Flat input hold, slow / fast
=====================  =========  ========  =========  ============================
``gangway_pair``       -1.2134    -0.80284  -0.56781   +0.441 / +0.084 ns
``gangway_pair_eco1``  -1.2138    -0.80309  -0.56796   +0.441 / +0.084 ns
``gangway_pair_130``   -1.3136    -0.88593  -0.64316   +0.420 / +0.079 ns
=====================  =========  ========  =========  ============================

Flat timing met every endpoint of both modes at all three corners on each
pair, and the lane paths through the views agree with it within 24 ps at slow
and 7 ps at fast for the 115 MHz part and within 25 and 8 ps for the grade.

The grade
---------

============================================ ===========================================
Figure                                       R9
============================================ ===========================================
sign-off setup, hold                         +0.431 ns (slow), +0.039 ns (fast)
power on the workload, typical, 130 MHz      48.02 mW
clock insertion and skew, slow, sign-off RC  1.473 to 1.796 ns, 0.323 ns
bank pins ahead of their earliest capture    0.166 to 0.199 ns (slow), 0.068 to 0.079 ns
                                             (fast)
worst reset pin, sign-off RC                 +5.054 ns, 9 buffers deep
families: bank read, window select,          +0.431, +0.655, +0.631, +0.639 ns
row product, descan product
scan flush, four-state reset, equivalence    pass on the final netlist
LEF against release 1.1                      pins, order, outline and obstructions equal
hand-off                                     71 files, release 1.2, revision 2, grade
                                             130 MHz, run R9, tree clean; read-back 412
                                             passed
============================================ ===========================================

The hand-off packages of releases 1.0 (70 files, read-back 411 passed) and
1.1 (71 files, 412 passed) were built again from this run, and each manifest
names run R9 and commit ``834ebd3`` with a clean tree.

Under the release bars the sign-off command ran 590 of the deck's 862 rules on
each block. Every rule ran on the grade's layout in run G3 and on the grade's
pair in this run and in G4, with no violation; density was checked in no run.

A first start of this run, on commit ``a521827``, was stopped after its
first two steps, once the full sign-off of the grade's pair (run G4) had shown
that ``runs/signoff.csv`` held no row for it, which would have failed
``record``. Commit ``834ebd3`` adds the row.
