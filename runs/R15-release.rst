R15: release 1.12 from a clean checkout
=======================================

Release 1.12 is commit ``fc9c80f``. ``RUN_NAME=R15 make signoff``
(``SIGNOFF_JOBS`` = 7, the pairs' sign-offs at 4) was run in a fresh clone of
that commit beside the project's checkout, with no build folder: releases 1.0
to 1.3 as in run R14, then revision 8 at full size, the compact derivative of
revision 8 and the four-SRAM derivative of revision 9, each from its own
synthesis to GDS, its sign-off with the release bars, its views, pair and
pair sign-off, the project's own checks on it (among them the register unit
benches of revisions 8 and 9, the status sweeps on the RTL of revisions 6 and
7, the LEF against the part it stands in for, the spare cells, the corner-turn
read, the stall margins, the floorplan check and the clock tree at every
corner) and its hand-off with the read-back. It took 135 minutes (8,084 s)
and passed every one of its 154 steps::

  154 passed, 0 failed, 0 open

  SIGNOFF PASS gangway_dcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_rev8: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS gangway_dcr_compact: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS gangway_dcr_sram4: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF OPEN gangway_pair (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_eco1 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_130 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_lp (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_rev8 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_compact (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_sram4 (not signed off): 29 passed; open: slack

``record`` passed in all fourteen configurations, so every recorded figure of
runs R8, G3, G4, L2 and M2 came out again. Each pair is open only on the two
pending rows of its input hold against the pair's pin clock, functional and
shift; on ``gangway_pair_rev8`` that is -1.6302 ns at slow in both modes. The
three faults that put ``STATUS`` fields of one event on two edges were caught
in each new block sign-off, and ``make status-edge-misses`` found every drop
sweep failing on revisions 6 and 7 and nothing else::

  revision 6: every drop sweep misses, as expected
  revision 7: every drop sweep misses, as expected

Layouts
-------

The final DEFs of releases 1.0 to 1.3 are byte for byte those of runs R13 and
R14, and those of releases 1.10 to 1.12 are run M2's:

======= =============================== ====================
Release Final DEF                       sha256 (first 16)
======= =============================== ====================
1.0     ``build/flow/gangway_dcr``      ``d695e002bc0db8cd``
1.1     ``build/eco1/flow/11_eco1``     ``d50293129b53791d``
1.2     ``build/g130/flow/10_final``    ``bad22c0799ca3ed0``
1.3     ``build/lp/flow/10_final``      ``9e0572d2d88510df``
1.10    ``build/rev8/flow/10_final``    ``1f6c923cbeec0ce7``
1.11    ``build/compact/flow/10_final`` ``360ec18f54c00ab8``
1.12    ``build/sram4/flow/10_final``   ``e069e524e9c66908``
======= =============================== ====================

The LEF of release 1.10 equals that of release 1.3 in pins, outline and
obstructions (``make rev8-lef-compare``); the antenna figures of 158 of its
271 pins differ, which the comparison does not judge.

Pairs
-----

Every pair's ``slack`` fails the same six items, and both rows of
``signoff/pending`` cover them. In every pair's tables at slow, typical and
fast, each failing endpoint of both modes starts at a pair input, and the
lane inputs of ``u_lane1`` meet hold at fast by +0.346 ns
(``gangway_pair_lp``) to +0.440 ns (``gangway_pair_compact``). Flat timing of
each pair meets every endpoint of both modes at the three corners with the
figures of run M2 and the integration notes (section Pair sign-off figures),
and the lanes through the views agree with it within 150 ps.

Hand-offs
---------

The packages of releases 1.10, 1.11 and 1.12 hold 72 files each, with the
manifests "release 1.10, revision 8, run R15", "release 1.11, revision 8, run
R15" and "release 1.12, revision 9, run R15" on commit ``fc9c80f``, and their
read-backs passed 888, 888 and 866 items. Those of releases 1.0 to 1.3 (70,
71, 71 and 72 files) read back with 411, 412, 412 and 888 items passed. The
four-SRAM package's read-back has 11 items fewer than in run R14 (877),
because its spare-cell list holds 410 cells in 41 clusters instead of 420 in
42. The stall margins came out at 286 cycles (compact derivative, revision 8)
and 270 cycles (four-SRAM derivative). Continuous integration ran on the same
cores for 28 minutes of the run.

Not checked
-----------

Density was checked in no run. The release bars run 590 of the deck's 862
rules on these blocks; all 862 ran on the three new blocks and their pairs in
run M2 with no marker.
