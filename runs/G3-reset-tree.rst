G3: reset tree of the grade
===========================

In runs G1 and G2 the synchronized core reset reaches its far registers
through chains of small repair buffers, and sign-off times ``rst_n`` only up
to the synchronizer. The grade's reset nets now get a tree of their own before
the placement's repairs (``flow/reset_tree.tcl``), and
``make g130-reset-timing`` times the functional assertion from the port
through the synchronizer's clear arc and the ``scan_mode`` multiplexer to
every reset pin, against one 7.692 ns period less the input delay (0 ns) and
the pin's recovery time. Of the 6,759 registers, 438 have a reset on ``clk``
and 41 on ``cfg_clk``; the rest have their reset pin tied off.

The tree of the core reset has 82, 11, 2 and 1 buffers from the pins up and
a root beside the multiplexer, 97 buffers and 9 repeaters in all, the deepest
pin 8 buffers below the multiplexer. The configuration reset's has 8 buffers
and 1 repeater. The same 116 cells stand at every stage from placement to the
routed layout, because their cells and nets are held from later repairs; in a
trial without that hold, repair shrank 18 of them and buffered 19 of their
nets again. Commit ``a2d2980``, with the names of ``e25ed59``.

Worst core reset pin at the slow corner, in ns from ``rst_n``, on the layout
of G2 and on this run's:

=======================  ======  =======  ========  ======  =================
Stage                    Layout  Arrival  Required  Slack   Buffers in series
=======================  ======  =======  ========  ======  =================
placement, estimates     before  3.106    7.404     +4.298  9 and 2 inverters
placement, estimates     after   1.871    7.471     +5.599  8
clock tree, estimates    before  3.320    7.399     +4.079  14
clock tree, estimates    after   2.035    7.481     +5.446  9
routed, flow extraction  before  4.022    7.407     +3.384  21
routed, flow extraction  after   2.357    7.480     +5.123  9
=======================  ======  =======  ========  ======  =================

The check passes on both layouts: at 130 MHz the chain of G2 was a margin
loss, not a failure. With the period set to 4.0 ns on the layout before the
tree it failed on ``m_axis_tlast``, over by 0.308 ns. On the sign-off
extraction of this run the worst core pin has +5.054 ns and the worst
configuration pin +17.764 ns::

  rst_n: 438 pins on clk, worst slack 5.054 at u_out_stream.item_sof[0]$_DFFE_PP0P_/RESET_B, most buffers and inverters in series 9
  PASS every reset pin's assertion within its requirement, worst slack 5.054 ns

With the clear arcs enabled, the same ``rst_n`` bound would also cover paths
from the registers' reset-to-output arcs into logic. Those fail it (-0.961 ns
at placement before the tree). Sign-off leaves them untimed, as does this
report, which bounds only the reset pins.

The worst path of each family that sets the grade, on this run's layout
(``make g130-families g130-families-signoff``; setup slack in ns at slow):

==================  =========  ==========  ============  ===========  ===========
Family              Placement  Clock tree  Global route  Routed       Sign-off
                                                         (flow RC)    extraction
==================  =========  ==========  ============  ===========  ===========
bank read           +0.140     +0.450      +0.428        +0.432       +0.431
window select       +2.131     +2.246      +0.379        +0.848       +0.655
row-pass product    +0.558     +0.959      +0.478        +0.438       +0.631
descan product      +0.556     +0.862      +0.437        +0.400       +0.639
==================  =========  ==========  ============  ===========  ===========

The full sign-off of this layout, without the release bars so that every rule
of the kit's deck ran, and with ``--record``::

  PASS  drc          3 of 3 items passed, 1364 s
  SIGNOFF PASS gangway_dcr_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: synth_cells=34410 power_mw=48.015 period_ns=7.692 setup_slack_ns=0.43091 hold_slack_ns=0.039008

Density was not checked. Mutants of revision 2's draw: 93.3% of all and 90% of
control caught, the survivors of release 1.1 (8, 29, 95 and 103); lines 100%,
branches 99.72%. Scan flush passed on all eight chains of the final netlist,
the four-state reset check passed on it, and the equivalence checker proved
it equal to revision 2's RTL.

