G1: the 130 MHz grade on the stages of 1.0
==========================================

Revision 2's patched sources were synthesized at 7.692 ns with the grade's
own constraints and laid out by the stages of release 1.0 in its outline
(commit ``9d37316``, ``make g130-gds``). Synthesis gave 34,418 cells, 6,759
of them registers, and estimated the clock met with 0.10 ns to spare; release
1.0 had 34,156 at 8.695 ns. The stages reach GDS in about a minute on eight
threads.

The worst path of each family that sets the grade (``make g130-families``;
setup slack in ns at slow, the flow's estimates up to global route, then
extracted):

==================  =========  ==========  ============  ===========  ===========
Family              Placement  Clock tree  Global route  Routed       Sign-off
                                                         (flow RC)    extraction
==================  =========  ==========  ============  ===========  ===========
bank read           +0.140     +0.229      +0.104        +0.107       +0.119
window select       +2.131     +2.368      +0.663        +0.982       +0.827
row-pass product    +0.558     +0.993      +0.364        +0.394       +0.668
descan product      +0.556     +0.752      +0.329        +0.238       +0.438
==================  =========  ==========  ============  ===========  ===========

The last column is timed on the sign-off extraction with the libraries that
sign-off reads. The flow reads the kit's standard-cell Liberty and sign-off
the flow platform's, which is why the flow is 0.2 to 0.3 ns more pessimistic
on the multiplier paths. The sign-off command gave, with ``--only
slack,electrical``::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  figures: period_ns=7.692 setup_slack_ns=0.11947 hold_slack_ns=0.04402

The worst setup path is the bank read of bank 2. The clock tree of the routed
layout (flow extraction, slow) spans 1.590 to 1.881 ns with 0.291 ns of skew,
and every bank clock pin comes after some of its capture registers:

====  =======  ==================  =======
Bank  Pin      Earliest capture    Ahead
====  =======  ==================  =======
0     1.756    1.615               -0.141
1     1.757    1.615               -0.143
2     1.768    1.732               -0.035
3     1.767    1.734               -0.032
====  =======  ==================  =======

``scripts/clock_tree.py`` fails this layout on all four banks. The layout
meets the limits, but not the plan's bank clocks (run G2) or its reset tree
(run G3).
