C3: compact derivative, layout and sign-off
===========================================

The floorplan of run C1 with the corner-turn channels held to 40% at global
placement by a partial blockage that is removed after it
(``corner_turn_density`` in ``flow/compact.tcl``, commit ``e0abff1``), laid
out to GDS (``make compact-gds``) and signed off as ``gangway_dcr_compact``.
This is the layout of release 1.5.

Cause and fix
-------------

In run C1 global placement filled the corner-turn channels to about 60% with
row-pass cells and repair buffers. The tree step then moved the capture
registers and their gates to the SRAM pins there, and hold repair added
buffers beside them, so channel L ended at 86.5% and the floorplan check on
the final DEF failed. A partial blockage at 40% keeps that logic out of the
channels at global placement only. The capture registers still move in at
the tree step, and detailed placement and the later stages see no blockage.

Stages
------

=================================== ============== ==============
Figure                              C1             C3
=================================== ============== ==============
utilization at the floorplan        64.7%          64.7%
placed slack, ideal clocks, slow    +0.799 ns      +0.652 ns
utilization placed                  66.1%          66.0%
corner-turn channel L / R, placed   61.2 / 59.5%   38.1 / 36.7%
clock after the tree, estimates     1.586 to       1.464 to
                                    1.814 ns       1.685 ns
global route overflow (last figure) 600 tracks     439 tracks
worst setup at global routing       +0.395 ns      +0.949 ns
detailed routing violations         0              0
utilization routed                  68.5%          68.7%
corner-turn channel L / R, routed   86.5 / 67.5%   70.0 / 57.3%
middle band R, routed (the fullest)  71.0%          71.1%
=================================== ============== ==============

The placed slack is an SRAM read into a bank capture register before the
registers move to the SRAM pins. The overflow is over the global router's
adjusted capacity; revision 3's layout gave 475 tracks by the same figure
(run L2). What is left of it lies vertically in the west logic (104 tracks)
and the center channel (65), and horizontally at the west end of corner-turn
channel R (39). Detailed routing was clean, with no antenna violation. The
floorplan check passes 29,376 items on the final DEF with the derivative's
targets (``make block-floorplan RELEASE=1.5``), among them these, read from
the final DEF:

=================================== ==========================================
Item                                Final DEF
=================================== ==========================================
die (``DIEAREA``)                   (0, 0) to (2,207.52, 1,103.76) um, exactly
                                    2:1
core                                (22.56, 11.34) to (2,184.96, 1,092.42) um,
                                    4,505 sites by 286 rows
output fence ``stream_output``      (2,144.96, 521.64) to (2,184.96, 582.12)
                                    um, 40 um by 16 rows, exclusive
registers in the output fence       19 of 19, each wholly inside, with two
                                    tie cells and two repair buffers
=================================== ==========================================


Sign-off
--------

``signoff run signoff/gangway_dcr_compact.toml --record -j 7`` (commit
``e0abff1``, with the configurations of ``e6e336a``) gave SIGNOFF PASS and
wrote the level's row in ``runs/signoff.csv``; without ``--release`` it ran
the whole deck, 862 rules, with no marker. A second run with ``--only drc``
gave the same in 1,545 s on the GDS of sha256 ``1433538c25caf5b6``.
Density was not checked. Figures::

  figures: bench_frame_cycles=4352 bench_latency_cycles=4191 synth_cells=35274 die_area_um2=2.4366e+06
    core_area_um2=2.3377e+06 cell_area_um2=8.0451e+05 wire_length_um=3.182e+06 power_mw=33.112
    setup_slack_ns=0.90822 hold_slack_ns=0.029762
  SIGNOFF PASS gangway_dcr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  goals   die_area_um2 2.4366e+06 (at most 2.4366e+06), power_mw 33.112 (at most 37)
  PASS  ir      drop/VDD 0.041667 % (at most 1.5), drop/VSS 0.046667 %
  PASS  mutants all 93.333 % (28 of 30), control 90 % (18 of 20)
  PASS  coverage lines 100 % (700 of 700), branches 99.733 % (373 of 374)
  PASS  clocks  slew/func/typ_1p20V_25C 56.675 ps (at most 150); 0 of 6905 pins over

The worst setup path at slow is ``u_col_pass.sample[50]`` to
``u_col_pass.u_filter.product[3][31]`` at +0.908 ns, and the worst hold at
fast is the ``cfg_rdata[18]`` output at +0.030 ns. The mutant survivors are
those of revision 4 (8, 29, 95 and 103).

The project's own checks on the final layout all passed. The clock tree is
measured on the sign-off extraction (``make block-clock-tree-corners
RELEASE=1.5``).

=================================== ==========================================
Check                               Result
=================================== ==========================================
clock tree at every corner          slow 1.833 to 2.095 ns, skew 0.262 ns;
                                    typ 1.141 to 1.361 ns, skew 0.221 ns;
                                    fast 0.754 to 0.934 ns, skew 0.179 ns;
                                    SRAM pins at most 0.051 ns early
scan flush of the final netlist     8 chains, 6,905 flops, 0 bits wrong
four-state reset                    no control output unknown after reset
equivalence with revision 4's RTL   EQUIVALENT
spare cells                         430 in 43 clusters, 0.96% of 44,779 cells
LEF against release 1.4             size as given, the same pins on the same
                                    edges in the same order, lane pins aligned
=================================== ==========================================

Against release 1.4 (run E2) the derivative has 16.7% less die, 0.5% more
cell area, the same wire length within 0.1%, 0.16 mW less power (the clock
network 0.26 mW less), and a shallower clock tree (mean arrival 1.829 ns
against 1.883 ns, skew 0.262 against 0.410 ns), since the lane corridor and
the columns are shorter. The plan's section Compact derivative gives the
whole table.

Pair
----

The views were written from the sign-off extraction, one corner a session
(``make views RELEASE=1.5``), and ``gangway_pair_compact`` abuts two copies
at the new pitch, 76 lane nets joined pin to pin (``make pair
RELEASE=1.5``). Its sign-off passed every check but two: ``record``, which
had no row yet, and the pending row of the pairs, input hold counted from
the pair's pin clock, -1.580, -1.038 and -0.718 ns at slow, typical and fast
(-1.727, -1.136 and -0.803 ns on release 1.4's pair). The ten worst paths of
each corner in its reports all start at pair inputs. A run with
``--record`` wrote its row. Flat timing of the pair (``make pair-flat
RELEASE=1.5``)::

  mode   corner  setup   hold   recovery  removal  input hold
  func   slow    0.609   0.121  3.716     1.192    0.353
  func   typ     2.304   0.067  5.547     0.502    0.179
  func   fast    3.087   0.027  6.578     0.128    0.060
  PASS every endpoint of both modes met at slow, typical and fast, every loaded net annotated

The lane paths through the views agree with flat timing within 37 ps at
slow and 26 ps at fast, with no violation (``make lane-slack RELEASE=1.5``).
The TopMetal2 straps keep 5 um beside every wide line, in the pair's DEF and
in its GDS. The mutants of the pair's draw are caught at 93.3% (all) and
100% (control), with revision 4's survivors 2 and 22, and coverage is 100%
of lines and 99.47% of branches.

The LEF against release 1.4's (``make compact-lef-compare``)::

  size             as given    2419.2 x 1209.6  to  2207.52 x 1103.76
  pins             same        271
  pin layers       same        117 on Metal3, 152 on Metal4, 2 on TopMetal1
  pin edges        same        97 west, 20 east, 76 south, 76 north, 2 inside
  pin order        same        along every edge
  lane offsets     same        76 of 76 north lane pins at the x and layer of their south partner
  pin offsets      not judged  269 of 269 edge pins moved along their edge

  edge   pins  moved  least change  most change
  west     97     97       -52.920      -52.920
  east     20     20       -52.920      -52.920
  south    76     76       -83.520      -34.560
  north    76     76       -83.520      -34.560

A trial package (``make handoff HANDOFF_RELEASE=1.5 RUN_NAME=C3``) read back
with 888 items passed and 0 failed.
