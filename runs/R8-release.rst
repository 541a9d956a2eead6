R8: release 1.1 from a clean checkout
=====================================

Release 1.1 is commit ``52de073``. ``RUN_NAME=R8 make signoff``
(``SIGNOFF_JOBS`` = 7) was run in a fresh clone of that commit beside the
project's checkout, with no build folder: release 1.0 from the sources to GDS
and its sign-off, ECO 1 on its routed database and the ECO's sign-off, both
blocks with the sign-off command's release bars (``--release``), the views of
the patched block, the pair on them and its sign-off, the views of 1.0 and the
LEF comparison, the project's own checks on release 1.1 and its hand-off
package with the read-back. It took 45 minutes.

::

  --- build_block passed         --- build_eco1 passed         --- signoff_eco1 passed
  --- build_views_eco1 passed    --- build_pair passed         --- signoff_block passed
  --- signoff_pair passed        --- build_views passed        --- lef_compare passed
  --- scan_flush passed          --- scan_chains passed        --- reset_known passed
  --- counters passed            --- clock_tree passed         --- clock_tree_corners passed
  --- utilization passed         --- floorplan passed          --- tm2_spacing passed
  --- pair_flat passed           --- lane_slack passed         --- port_window passed
  --- equivalence_eco1 passed    --- handoff passed            --- handoff_check passed
  24 passed, 0 failed, 0 open

  SIGNOFF PASS gangway_dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  OPEN  slack        30 of 36 items passed, 49 s
  SIGNOFF OPEN gangway_pair_eco1 (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, goals, faults

Both block reports say ``"release": true``. ``lock`` passed in all three
configurations (0 of 22 locked files missing or changed), and ``record`` in
all three (17, 17 and 15 items), so every recorded figure came out again.
``signoff_pair`` counts as passed because the command exits 0 on OPEN; the six
open items are the pending row of the pair's input hold against its pin
clock, the figures of runs R5 and R7 to the picosecond (-1.2138, -0.80309 and
-0.56796 ns at slow, typical and fast).

The frozen check of ECO 1
-------------------------

::

  PASS  frozen       ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
        cells_added 25, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 116
  PASS  goals        cells_moved 0 (at most 0), cells_added 25 (at most 50)

Estimate: 25 cells (run E1). The frozen check counts no removed cell; the
ECO stage took out 50 fill cells to free the sites of the new cells
(``flow/eco1.tcl``).

Checks of revision 2
--------------------

::

  PASS  equiv        (files.synth: the patched RTL synthesized with the operator choices of 1.0)
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 249 of 22654 compare points rest on 20000 random cycles
  PASS  bench        16 of 16 (block, with saturate), 14 of 14 (pair, with saturate)
  PASS  gatesim      24 of 24 (block), passes from seed1, seed2, seed3, ones
  PASS  coverage     100% / 99.72% (block), 100% / 99.16% (pair)
  PASS  mutants      93.3% / 90% (block; survivors 8, 29, 95, 103), 96.7% / 100% (pair; survivor 17)

  equivalence, ECO netlist against the patched RTL: equivalent (exit 0)      (make eco1-equivalence)
  CHAINS PASS: 8 chains, 6759 flops, same flops in the same order     (make eco1-chains)
  SCAN FLUSH PASS: 8 chains, 6759 flops, 2926 shift cycles             (on 11_eco1.v)
  test=reset_known pass                                                 (on 11_eco1.v)
  test=counters pass                                                    (make eco1-counters)

The pair's mutant on the hold of ``DROP_NO_BUFFER``, which survived in run R7,
is caught by the pair run ``saturate``. The pair's survivor 17 and the block's
four are those of runs B3, R5 and R7.

Under the release bars, coverage and mutants count the design's own bench
alone, without the ``[[extra_bench]]`` run ``saturate_abort``. The ``drc``
check ran 590 of the deck's rules, with the note ``the kit's extra rules were
not run: this is a release of over 10,000 cells``, and did not check density.
The full deck was run on the layouts of R8 afterwards (below).

Full deck on the layouts of R8
------------------------------

On the build of R8, the ``drc`` check of both blocks was run again without
the release bars, each with its own ``--out`` folder, 7 threads each, side by
side (22 minutes)::

  signoff run signoff/gangway_dcr_eco1.toml --only drc -j 7 --out build/signoff_drc_all/gangway_dcr_eco1
  PASS  drc          3 of 3 items passed, 1322 s      (deck: ran 862 KLayout rules, 0 violations)
  signoff run signoff/gangway_dcr.toml --only drc -j 7 --out build/signoff_drc_all/gangway_dcr
  PASS  drc          3 of 3 items passed, 1325 s      (deck: ran 862 KLayout rules, 0 violations)

Both note that density was not checked. A run with ``--only`` is no sign-off
(SIGNOFF PARTIAL); it judges the same GDS files that the release sign-offs
read.

Figures of R8 against the README
--------------------------------

=================================== ==================================== ======================================
Figure                              README before R8 (run)               R8
=================================== ==================================== ======================================
frame interval, latency             4,352, 4,191 cycles (R5)             4,352, 4,191 cycles (both blocks)
die                                 2,926,264 um2 (R5)                   2.9263e+06 um2, both blocks
setup slack, slow (1.1)             +1.041 ns (E1)                       +1.0414 ns
hold slack, fast (1.1)              +0.033 ns (E1)                       +0.032963 ns
setup, hold of 1.0                  +1.041, +0.033 ns (R5)               +1.0411, +0.032963 ns
static drop, power (1.1)            0.054%, 42.96 mW (E1)                0.0543%, 42.962 mW
DRC, LVS                            clean (E1)                           0 markers, 0 opens, both blocks
mutants, all / control (block)      93.3% / 90% (E1)                     93.3% / 90%
mutants, all / control (pair)       96.7% / 100% (R5, 1.0 draw)          96.7% / 100% (draw of revision 2)
coverage, block and pair            100% / 99.72%, 100% / 99.16%         the same
ECO cells added / removed /         25 / 0 / 0 / 0, 116 nets (E1)        25 / 0 / 0 / 0, 116 nets rerouted
resized / moved
scan chains                         8 chains, 6,759 flops (R5)           flush passes on the ECO netlist; same
                                                                         flops in the same order as 1.0
clock insertion at slow (1.1)       1.504 to 1.794 ns, 0.291 ns (R5)     1.504 to 1.795 ns, skew 0.291 ns
clock insertion at typ, fast        0.940 to 1.129, 0.621 to 0.773 ns    the same
pair flat timing                    hold +0.024 ns fast, input hold      the same, every endpoint met
                                    +0.084 ns fast (R5)
lane slack                          within 24 ps slow, 7 ps fast (R5)    the same
input windows at slow (1.1)         cfg setup 4.814, hold -1.212;        the same
                                    lane_s hold 0.767 ns
LEF of 1.1 against 1.0              equal                                equal: 271 pins, 319 shapes,
                                                                         6 obstructions
=================================== ==================================== ======================================

The hand-off package names release 1.1, revision 2, run R8 and ``commit
52de073..., tree clean``; its read-back passed 412 items.

Not run in this run: ``make check`` (run by continuous integration), ``make
bench-four-state`` and ``make bench-random-start`` on revision 2, and the
equivalence proof of the 1.0 netlist outside the sign-off command's own.
