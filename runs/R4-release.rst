R4: make signoff from a clean checkout
======================================

``make signoff`` (8 threads) was run in a fresh clone of commit ``33e1434``,
with an empty build folder: synthesis, the block's flow to GDS, its views, the
pair's flow to GDS, the hand-off views, the project's own checks and the
sign-off command on both levels. It took 60 minutes.

::

  --- build_block passed     --- build_views passed    --- build_pair passed
  --- handoff passed         --- scan_flush passed     --- reset_known passed
  --- clock_tree passed      --- utilization passed    --- floorplan passed
  --- lane_slack passed      --- tm2_spacing passed    --- signoff_block passed
  --- signoff_pair FAILED
  12 passed, 1 failed, 0 open

The block gave SIGNOFF PASS with 30 checks passed, its ``record`` check among
them: every recorded figure of run R2 came out again unchanged (setup slack
1.1677 ns, hold slack 0.042572 ns, power 42.885 mW, wire length 2.8972e+06 um),
so the flow rebuilds the signed-off block exactly from the committed files.

The pair gave SIGNOFF FAIL on ``record`` alone, besides the open input hold:
that commit was cut before the pair's figures were added to
``runs/signoff.csv`` (commit after ``33e1434``, run R3). Its figures equal the
row recorded since (setup slack 0.53775 ns, hold slack -1.3902 ns, power
86.124 mW), so on the current commit the pair's verdict is the OPEN of run R3.
The release run was not repeated on the later commit.
