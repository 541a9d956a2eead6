G2: bank clock subtrees of the grade
====================================

The bank clock pins of run G1 arrive up to 0.14 ns after their capture
registers. The plan asks for each pin at or before its capture registers and
at most 0.35 ns ahead of the mean over all sinks.

The first attempt asked the tree builder for the advance. A clock latency of
-0.2 ns on each bank pin, built as skew, deepened the tree from 6 or 7 levels
to between 9 and 12 and raised insertion at the routed layout to 1.923 to 2.296 ns.
After global routing, bank 0's pin hung at the end of ten single buffers and
came 0.15 ns after its capture registers, so the attempt was dropped.

``flow/cts.tcl`` now builds each bank's subtree itself once the tree is
built. Two trunk buffers, hung on the net that fed the bank's leaf buffer's
parent, each drive four new leaf buffers of eight capture registers, and the
bank pin hangs on the nearer trunk. The pin then comes one leaf buffer ahead
of every capture register, and the capture registers stay as deep as the
others. A first version drove eight leaves and the pin from one trunk, and
sign-off's electrical check failed on a fanout of 9 against the kit's 8. A
second failed sign-off's netlist reader, because each new leaf buffer and its
net had the same name (``bank0_clock_leaf_0_0``). Commit ``d21c048`` holds
the version below.

Clock tree of the routed layout, slow (``make g130-clock-tree-final``)::

  clock     flops srams     min    mean     max    skew flop_dev sram_early
  clk        6675     8   1.455   1.685   1.903   0.448    0.219      0.229
  bank         pin  regs earliest  latest   ahead
  0          1.460    64    1.653   1.671   0.194
  1          1.455    64    1.650   1.661   0.195
  2          1.633    64    1.802   1.843   0.170
  3          1.627    64    1.801   1.832   0.174

On the sign-off extraction the bank pins come 0.165 to 0.193 ns ahead at
slow, 0.100 to 0.117 ns at typical and 0.065 to 0.076 ns at fast, and the
SRAM pins at most 0.220, 0.143 and 0.095 ns ahead of the mean.

Families on the sign-off extraction (``make g130-families-signoff``):

==================  ======  ======
Family              G1      G2
==================  ======  ======
bank read           +0.119  +0.427
window select       +0.827  +0.962
row-pass product    +0.668  +0.702
descan product      +0.438  +0.534
==================  ======  ======

The full sign-off with the release bars passed every check but ``record``,
which had no row for the grade yet::

  SIGNOFF FAIL gangway_dcr_130 (not signed off): 29 passed; failed: record
  figures: synth_cells=34410 power_mw=47.739 period_ns=7.692 setup_slack_ns=0.42786 hold_slack_ns=0.03875

Scan flush passed on all eight chains of the final netlist, and the
equivalence checker proved it equal to revision 2's RTL.
