R14: release 1.9 from a clean checkout
======================================

Release 1.9 is commit ``d4a61c6``. ``RUN_NAME=R14 make signoff``
(``SIGNOFF_JOBS`` = 7, the pairs' sign-offs at 4) was run in a fresh clone of
that commit beside the project's checkout, with no build folder: releases 1.0
to 1.3 as in run R13, then revision 6 at full size, the compact derivative of
revision 6 and the four-SRAM derivative of revision 7, each from its own
synthesis to GDS, its sign-off with the release bars, its views, pair and
pair sign-off, the project's own checks on it (among them the register unit
benches of revisions 6 and 7, the LEF against the part it stands in for, the
spare cells, the corner-turn read, the stall margins, the floorplan check and
the clock tree at every corner) and its hand-off with the read-back. It took
171 minutes (10,268 s) and passed every one of its 153 steps::

  153 passed, 0 failed, 0 open

  SIGNOFF PASS gangway_dcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_rev6: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS gangway_dcr_compact: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS gangway_dcr_sram4: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF OPEN gangway_pair (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_eco1 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_130 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_lp (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_rev6 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_compact (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_sram4 (not signed off): 29 passed; open: slack

``record`` passed in all fourteen configurations, so every recorded figure of
runs R8, G3, G4, L2 and M1 came out again. Each pair is open only on the two
pending rows of its input hold against the pair's pin clock, functional and
shift; on ``gangway_pair_rev6`` that is -1.7365 ns at slow in both modes.

Layouts
-------

The final DEFs of releases 1.0 to 1.3 are byte for byte those of run R13, and
those of releases 1.7 to 1.9 are run M1's:

======= =============================== ====================
Release Final DEF                       sha256 (first 16)
======= =============================== ====================
1.0     ``build/flow/gangway_dcr``      ``d695e002bc0db8cd``
1.1     ``build/eco1/flow/11_eco1``     ``d50293129b53791d``
1.2     ``build/g130/flow/10_final``    ``bad22c0799ca3ed0``
1.3     ``build/lp/flow/10_final``      ``9e0572d2d88510df``
1.7     ``build/rev6/flow/10_final``    ``344ab7ed288cb8da``
1.8     ``build/compact/flow/10_final`` ``93b90b78e93261f8``
1.9     ``build/sram4/flow/10_final``   ``4c06762e590d6e20``
======= =============================== ====================

Pairs
-----

Every pair's ``slack`` fails the same six items, hold in functional and in
shift mode at slow, typical and fast, and both rows of ``signoff/pending``
cover them. In every pair's tables at fast, each failing endpoint of both modes
is a block input fed straight from a pair input, and the lane inputs of
``u_lane1`` meet hold, by +0.346 ns (``gangway_pair_lp``) to +0.575 ns
(``gangway_pair_compact``). Flat timing of each pair meets every endpoint of both
modes at the three corners, and the lanes through the views agree with it
within 150 ps, with the figures of the integration notes (section Pair
sign-off figures).

Hand-offs
---------

The packages of releases 1.7, 1.8 and 1.9 hold 72 files each, with the
manifests "release 1.7, revision 6, run R14", "release 1.8, revision 6, run
R14" and "release 1.9, revision 7, run R14" on commit ``d4a61c6``, and their
read-backs passed 888, 888 and 877 items. Those of releases 1.0 to 1.3 (70,
71, 71 and 72 files) read back with 411, 412, 412 and 888 items passed. The
block faults that put ``STATUS`` back on two edges were caught in all three
new sign-offs, and the stall margins came out at 286 cycles (compact
derivative, revision 6) and 270 cycles (four-SRAM derivative). The run took 39
minutes longer than run R13; for part of it the project's checkout ran flat
timing and checks of run M1 on the same cores.

Not checked
-----------

Density was checked in no run. The release bars run 590 of the deck's 862
rules on these blocks; all 862 ran on the three new blocks and their pairs in
run M1 with no marker.
