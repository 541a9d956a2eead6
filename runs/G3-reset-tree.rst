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
