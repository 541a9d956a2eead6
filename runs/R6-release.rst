R6: release 1.0 from a clean checkout
=====================================

``RUN_NAME=R6 make signoff`` (8 threads) was run in a fresh clone of commit
``e2ffc18``, with no build folder: synthesis, the block's flow
to GDS and its sign-off, the views from the sign-off extraction, the pair's
flow to GDS and its sign-off, the project's own checks and the hand-off
package with its read-back. It took 59 minutes.

::

  --- build_block passed     --- signoff_block passed   --- build_views passed
  --- build_pair passed      --- signoff_pair passed    --- scan_flush passed
  --- reset_known passed     --- clock_tree passed      --- utilization passed
  --- floorplan passed       --- tm2_spacing passed     --- pair_flat passed
  --- lane_slack passed      --- port_window passed     --- handoff passed
  --- handoff_check passed
  16 passed, 0 failed, 0 open

  SIGNOFF PASS gangway_dcr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  OPEN  slack        30 of 36 items passed
  SIGNOFF OPEN gangway_pair (not signed off): 28 passed; open: slack; not applicable: lock, frozen, rebuilt, goals, faults

The ``signoff_pair`` step counts as passed because the command exits 0 on
OPEN. The open items are the pending rows of input hold against the pair's
pin clock, as in run R5. The ``record`` check passed on both levels (17 and 15
items), so every recorded figure of run R5 came out again. The ``lock`` check
had nothing to judge in the clone, which has no locked limits beside it, and
passed in run R5 in the project's own checkout.

Comparison with the README
--------------------------

=================================== ==================================== ===============================
Figure                              README (run R5)                      R6
=================================== ==================================== ===============================
logic cells                         31,654                               31,654
frame interval, latency             4,352, 4,191 cycles                  4,352, 4,191 cycles
die                                 2,419.20 x 1,209.60 um               2,926,264 um2, goal met
setup slack, slow                   +1.041 ns                            +1.0411 ns
hold slack, fast                    +0.033 ns                            +0.032963 ns
static drop                         0.054%                               0.054%
power on the workload               42.96 mW                             42.959 mW
DRC, LVS                            0, 0                                 drc and lvs pass
mutants, all / control (block)      93.3% / 90%                          mutants pass, same survivors
scan chains                         8 chains, 6,759 flops                scan flush passes
pair flat timing                    met, hold +0.024 ns (fast)           identical table
lane slack                          within 24 ps slow, 7 ps fast         identical table
TopMetal2 spacing                   no run closer                        passes
pair sign-off                       open, -1.213 ns at slow              open, -1.2134 ns at slow
=================================== ==================================== ===============================

The README's clock insertion (1.504 to 1.794 ns at slow, skew 0.291 ns) is
from ``make clock-tree-corners`` on the sign-off extraction, which ``make
signoff`` does not run. Its own clock check, on the flow's extraction, gave
1.488 to 1.776 ns with a skew of 0.288 ns, against 2.7 ns and 0.6 ns.

The hand-off package was written from the clean tree (``commit e2ffc18...,
tree clean`` in its manifest). Its constraints with the resolved clock
reference gave the committed constraints' port slacks to 0.000 ps at every
mode and corner, and the read-back passed with 410 items (outline 2,419.20 x
1,209.60 um in the DEF, LEF and GDS, 271 pins, obstructions on Metal1 to
TopMetal1).

Not run in this release run: ``make check`` (run by continuous integration on
every change), the equivalence proof of the final netlist outside the
sign-off command's own, ``make clock-tree-corners`` and ``make
bench-four-state``.
