G4: the grade's views and pair
==============================

The views of the grade were written from the sign-off extraction of run G3 at
slow, typical and fast, one corner a session (``make views RELEASE=1.2``), and
``gangway_pair_130`` was routed on them (``make pair RELEASE=1.2``) with no
routing violation. The figures below are from commit ``88eb216``.

The grade's LEF equals that of release 1.1 in its outline, its 271 pins with
their layers, places and order, its 319 pin shapes and its 6 obstructions
(``make g130-lef-compare``); only the antenna figures of 162 pins differ,
which the comparison does not judge.

Flat timing of the pair (``make pair-flat RELEASE=1.2``), both blocks' final
netlists and sign-off parasitics under the pair's, slack in ns::

  mode   corner  setup   hold   recovery  removal  input hold
  func   slow    0.332   0.139  4.605     1.229    0.420
  func   typ     1.966   0.080  5.679     0.523    0.221
  func   fast    2.657   0.032  6.286     0.146    0.079
  shift  slow    25.486  0.139  26.920    none     0.420
  shift  typ     27.727  0.080  28.836    none     0.221
  shift  fast    28.964  0.032  29.934    none     0.079
  PASS every endpoint of both modes met at slow, typical and fast, every loaded net annotated

The lane paths through the views agree with flat timing within 25 ps at slow
and 8 ps at fast, with no violation (``make lane-slack RELEASE=1.2``), and no
TopMetal2 run of the pair, in its own layout or with the block's GDS merged
in, comes closer than 5 um beside a wide line.

The input window that the grade's views demand, from the block's mean
register arrival (``make port-window RELEASE=1.2``)::

  corner  inputs                                 clock      setup    hold    mean         from mean
  slow    lane_s_*                               clk       -0.015   0.998   1.579  -1.564 to -0.582
  fast    lane_s_*                               clk       -0.138   0.478   0.684  -0.546 to -0.206
  fast    cfg_req, cfg_we, cfg_addr, cfg_wdata   cfg_clk    2.152  -0.462   0.200  -2.352 to -0.663

The sign-off command repeats on the grade's pair the fault that keeps the
115 MHz pair open. It counts the pair's input budgets from the clock at the
pair's pin, because every register sits inside a view, so the blocks' clock
insertion falls on the inputs::

  OPEN  slack        30 of 36 items passed
  fail hold/func/slow_1p08V_125C: -1.3136 ns (at least 0), lane_s_data[7] to u_lane0/lane_s_data[7]
  fail hold/func/fast_1p32V_m40C: -0.64316 ns (at least 0), scan_in[10] to u_lane1/scan_in[2]

The same count from the pin clock leaves the pair's lane outputs +0.012 ns
of setup at slow (``u_lane1/lane_n_data[12]``), where flat timing gives the
pair +0.332 ns. The pending row of ``signoff/pending`` now gives these figures
beside those of release 1.1, with the flat timing above standing in. Every other check of
the pair passed. One mutant of the pair's draw survives, number 17 in the read
data logic of bank 1 of ``u_lane0``, the survivor of run R8.

The full sign-off of the pair took 28 minutes, most of it in the deck's
extra rules, and failed only ``record``, which had no row for the pair yet.
The row was written by a second run with ``--record`` and ``--only`` on the
checks that give the pair's 13 figures, which came out equal to the full
run's (setup +0.0123 ns, hold -1.3136 ns, 96.43 mW for both blocks). The
hand-off of the grade (``make handoff HANDOFF_RELEASE=1.2 RUN_NAME=G4``) holds
71 files, and its read-back passed 412 checks.
