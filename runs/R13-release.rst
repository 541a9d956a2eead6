R13: release 1.6 from a clean checkout
======================================

Release 1.6 is commit ``d7e0e4a``. ``RUN_NAME=R13 make signoff``
(``SIGNOFF_JOBS`` = 7, the pairs' sign-offs at 4) was run in a fresh clone of
that commit beside the project's checkout, with no build folder: everything
of run R12 (releases 1.0 to 1.5, their views, pairs, own checks and
hand-offs), then the four-SRAM derivative from its own synthesis to GDS, its
sign-off with the release bars, its views, pair and pair sign-off, the
project's own checks on it (among them its unit benches, the corner-turn
read, the stall margins of releases 1.5 and 1.6, the floorplan check and the
LEF against release 1.5) and its hand-off with the read-back. It took 132
minutes (7,924 s) and passed every one of its 155 steps::

  155 passed, 0 failed, 0 open

  SIGNOFF PASS gangway_dcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_eco2: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS gangway_dcr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr_sram4: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN gangway_pair (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_eco1 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_130 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_lp (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_eco2 (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_compact (not signed off): 29 passed; open: slack
  SIGNOFF OPEN gangway_pair_sram4 (not signed off): 29 passed; open: slack

``record`` passed in all fourteen configurations, so every recorded figure of
runs R8, G3, G4, L2, E2, C3 and F3 came out again. Each pair is open only on
the pending row of its input hold against the pair's pin clock, whose reason
now names the integration notes' table of each pair's figures; on
``gangway_pair_sram4`` that is -1.6466 ns at slow.

Layouts
-------

The scripts that releases 1.0 to 1.5 use changed for the derivative (the SRAM
list in ``SRAM_MASTERS``, ``flow/floorplan.tcl``, ``flow/setup.tcl``,
``flow/route.tcl``, ``flow/image.tcl``, ``flow/pair_flat.tcl``,
``tools/synth.tcl``), with defaults or settings that keep those releases as
they were. The final DEFs that this run rebuilt are byte for byte those of
run R12, and the derivative's is run F3's:

======= =============================== ====================
Release Final DEF                       sha256 (first 16)
======= =============================== ====================
1.0     ``build/flow/gangway_dcr``      ``d695e002bc0db8cd``
1.1     ``build/eco1/flow/11_eco1``     ``d50293129b53791d``
1.2     ``build/g130/flow/10_final``    ``bad22c0799ca3ed0``
1.3     ``build/lp/flow/10_final``      ``9e0572d2d88510df``
1.4     ``build/eco2/flow/11_eco2``     ``6a33ee7736686f6d``
1.5     ``build/compact/flow/10_final`` ``656d323ff08e57f8``
1.6     ``build/sram4/flow/10_final``   ``ca8610d4ed802e62``
======= =============================== ====================

The derivative's GDS has the size of run F3's and differs from it in 2,004
bytes, starting in the library header's time stamp.

Four-SRAM derivative
--------------------

============================================ ===========================================
Figure                                       R13
============================================ ===========================================
die, core                                    release 1.5's, 2,207.52 x 1,103.76 um, core
                                             2,162.40 x 1,081.08 um
power on the workload, typical, 115 MHz      32.25 mW (goal at most 37.0 mW)
sign-off setup, hold                         +0.253 ns (slow), +0.027 ns (fast)
corner-turn read, sign-off RC                +0.342 / +0.410 ns (slow), hold +2.425 ns
                                             at least (fast)
clock insertion and skew, sign-off RC        slow 1.709 to 2.050 ns, 0.341 ns, frame
                                             SRAM pins 0.230 ns ahead of the mean
stall margin, latency                        270 cycles (release 1.5: 286), 4,199 cycles
floorplan check, final DEF                   28,305 passed, 0 failed (derivative's
                                             targets)
LEF against release 1.5                      outline, pins and obstructions equal
mutants, coverage                            90% / 85%, 100% / 99.73% (block)
scan flush, four-state reset, equivalence    pass on the final netlist; 8 chains, 6,575
                                             flops; EQUIVALENT to revision 5's RTL
spare cells                                  420 in 42 clusters, all free
pair flat timing, lanes                      every endpoint met, hold +0.045 ns (fast);
                                             lanes within 19 ps (slow), 8 ps (fast)
power by group                               32.25 against 33.11 mW in total, corner-turn
                                             SRAMs 7.18 against 6.39 mW
hand-off                                     72 files, release 1.6, revision 5, run
                                             R13, tree clean; read-back 877 passed
============================================ ===========================================

The bench's gate-level runs on the final netlist check every cycle that
north lane k is south lane k + 1 of the cycle before, so the feedthrough is
one register, and run the margin case with the stall of 271 cycles that
drops exactly one frame. The hand-off packages of releases 1.0 to 1.5 were
built again from this run, and each manifest names run R13 and commit
``d7e0e4a``.

Under the release bars the sign-off command ran 590 of the deck's 862 rules on
each block. Every rule ran on the derivative's and its pair's GDS in run F3
with no marker; density was checked in no run.
