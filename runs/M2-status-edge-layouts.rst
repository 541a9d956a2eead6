M2: revisions 8 and 9, every STATUS field of an event at one edge
===================================================================

Revisions 6 and 7 moved ``RECEIVING`` and the admitted frame's buffer bit to
one edge, but at a drop both still changed one ``clk`` edge before the sticky
bit and the drop counter, and a word with ``first`` and ``last`` showed its
buffer in use without ``RECEIVING``. ``status_edge/rtl.patch`` (commit
``3921e2d``) makes revisions 8 and 9 from them, ``status_edge/tb.patch``
(``a9debd0``) adds the sweeps that find it, and the three parts were laid out
anew from their own synthesis with the flows of commit ``9afdc95`` (``make
rev8-gds``, ``make compact-gds``, ``make sram4-gds`` with ``SYNTH_THREADS=7``,
as ``make signoff`` runs them). Each
block was signed off with ``--record``, its views written from that
extraction, and its pair built and signed off with ``--record``.

Cause and fix
-------------

The frame input decides an admission or a drop at the edge after the lane-0
entry register takes the word, and ``in_frame`` changes there. The corner
turn's ``buf_free`` and the sticky bits in ``gw_regs`` take the registered
``admit``, ``drop`` and count outputs one edge later. Revisions 6 and 7 built
``RECEIVING`` from ``in_frame`` and each buffer bit from the frame input's own
last action, so both moved at the decision, one edge ahead of the sticky bit
at a drop. A word with ``first`` and ``last`` never sets ``in_frame``, since it
is dropped by the pending kill one edge after its admission, so its buffer bit
showed alone. Revision 8 takes the buffer bits from ``buf_free`` again and
``RECEIVING`` from ``in_frame`` or the pending kill, registered once, so every
field of an admission or a drop moves at the second edge after the word. The
change adds one flop (6,906 scan flops instead of 6,905).

The status run now sweeps a read from offset -3 to +8 across an early
``last`` (word 299) and across pixel 4,095 without ``last``, each with
``ENABLE`` set and with ``ENABLE`` cleared inside the frame, and across a word
with ``first`` and ``last`` from no frame and cutting a frame in buffer 0. The
pixel 4,095 sweep with ``ENABLE`` set stops at +3, because every read of it
sends a whole frame first. Each read must be the state before or after one
edge, the values must come in order, and the one-word frame must read as
received at exactly one offset. IDLE may follow a drop by up to nine edges
(interface specification, section Registers), so 0x100 may stand between
0x006 and 0x101. On revision 8 (``gangway_dcr_rev8`` bench, run admission)::

  status from idle, 26 reads: 00000000 at -12 to -1, 00000006 at 0 to 12
  status beside a leaving frame, 26 reads: 00000004 at -12 to -1, 0000000e at 0 to 12
  status at an early last, 13 reads: 00000006 at -3 to -1, 00000100 at 0 to 8
  status at pixel 4095 without last, 10 reads: 00000006 at -3 to -1, 00000100 at 0 to 3
  status at an early last, ENABLE 0, 13 reads: 00000006 at -3 to -1, 00000100 at 0, 00000101 at 1 to 8
  status at pixel 4095 without last, ENABLE 0, 17 reads: 00000006 at -3 to -1, 00000100 at 0, 00000101 at 1 to 8
  status at first and last, 13 reads: 00000000 at -3 to -1, 00000006 at 0, 00000100 at 1 to 8
  status at first and last inside a frame, 13 reads: 00000006 at -3 to -1, 00000106 at 0, 00000100 at 1 to 8

On the RTL of revisions 6 and 7 every drop sweep fails, and no other (``make
status-edge-misses``; it fails when handed revision 8's RTL instead)::

  status at an early last, offset -1: STATUS reads 00000000, expected 00000006 or 00000100, buffer 0 free without MALFORMED
  status at first and last, offset -1: STATUS reads 00000004, expected 00000000, 00000006 or 00000100, buffer 0 without RECEIVING
  status at first and last: STATUS reads 00000006 at 0 offsets between 00000000 and 00000100, at least 1 required
  status at first and last inside a frame, offset -1: STATUS reads 00000004, expected 00000006, 00000106 or 00000100, buffer 0 without RECEIVING

The status run grew from about 24,000 to 137,000 cycles, so the admission run
that it ends now takes about 413,000 cycles, and its watchdog was raised to
5,000 us. Each block configuration plants three faults, and ``faults`` caught
all three in every block: RECEIVING one edge ahead of the buffer bit at an
admission (``status_lag``, 3 errors), the view of revision 6 (``status_early``,
10 errors) and RECEIVING without the pending kill (``status_edge``, 4
errors).

Blocks
------

``signoff run signoff/gangway_dcr_NAME.toml --record -j 4`` on commit
``7467cc8`` gave SIGNOFF PASS for all three (30 passed; not applicable:
frozen, rebuilt, levels, record), with the whole deck (862 rules) and no
marker; density was not checked. The bench, its four-state and gate-level
runs (``gatesim``, 24 items) and the mutant draws ran with the new sweeps.
Figures against the releases that they replace (run M1):

================================ ========== ========== ========== ========== ========== ==========
Figure                           1.7 (M1)   1.10       1.8 (M1)   1.11       1.9 (M1)   1.12
================================ ========== ========== ========== ========== ========== ==========
cells from synthesis             35,119     35,370     35,123     35,210     34,128     34,062
utilization routed               56.8%      56.9%      68.5%      68.5%      59.1%      59.1%
global routing overflow          262        288        648        327        44         27
(tracks, last report)
setup at slow                    +0.903 ns  +0.845 ns  +0.736 ns  +0.513 ns  +0.196 ns  +0.388 ns
hold at fast                     +0.028 ns  +0.030 ns  +0.042 ns  +0.027 ns  +0.033 ns  +0.035 ns
clock at slow, min to max        2.007 to   1.996 to   1.804 to   1.826 to   1.616 to   1.611 to
                                 2.340 ns   2.275 ns   2.325 ns   2.209 ns   1.943 ns   1.902 ns
skew at slow, typical, fast      0.333,     0.279,     0.521,     0.383,     0.327,     0.291,
                                 0.216,     0.219,     0.334,     0.239,     0.203,     0.183,
                                 0.189      0.183      0.236      0.190      0.130      0.162
power on the workload, typical   32.97 mW   33.53 mW   33.26 mW   33.26 mW   32.53 mW   32.44 mW
static IR drop                   0.059%     0.062%     0.052%     0.064%     0.038%     0.047%
latency, stall margin (cycles)   4,191, 286 4,191, 286 4,191, 286 4,191, 286 4,199, 270 4,199, 270
mutants (all / control)          93.3/90    93.3/90    93.3/90    93.3/90    90/90      90/90
lines / branches covered         100/99.73  100/99.73  100/99.73  100/99.73  100/99.73  100/99.73
spare cells                      430 (43)   430 (43)   430 (43)   430 (43)   420 (42)   410 (41)
detailed routing violations      0          0          0          0          0          0
================================ ========== ========== ========== ========== ========== ==========

The clock figures are every flop and SRAM clock pin on the sign-off
extraction (``make block-clock-tree-corners``); all three pass the limits of
2.7 ns and 0.6 ns, with the SRAM pins at most 0.008, 0.087 and 0.206 ns ahead
of the mean at slow. The closest setup path of release 1.12 is again the
descan multiplier, and its corner-turn reads are +0.463 and +0.394 ns at
slow, +2.471 and +2.481 ns of hold at fast (``make sram4-read-path``). Stall
margins are 286 and 270 cycles (``make bench-stall-margin`` on the compact
and four-SRAM design descriptions). The mutant survivors are those of run M1:
8, 29, 95 and 103 in revision 8's draws, 7, 22, 26, 95 and 103 in revision
9's. Equivalence (eqcheck) of each final netlist against its RTL is
EQUIVALENT, the scan flush passes on 8 chains (6,906 flops, 6,576 in the
four-SRAM part), the four-state reset check passes, the floorplan check
passes with each part's targets, and the LEFs equal those of releases 1.7,
1.8 and 1.9 in pins, outline and obstructions (``scripts/compare_lef.py`` on
release 1.7's LEF from run M1 for 1.10, since release 1.3's views were not
built in this run; ``make rev8-lef-compare`` failed on the missing file). The final
DEFs' sha256 begin ``1f6c923cbeec0ce7`` (1.10), ``360ec18f54c00ab8`` (1.11)
and ``e069e524e9c66908`` (1.12).

Pairs
-----

The pairs were built on the views of these sign-offs (``make views pair
synth-pair pair-image RELEASE=1.10``, ``1.11``, ``1.12``) and signed off with
``--record -j 4``. Each gives SIGNOFF OPEN, 28 passed and open only on
``slack``, whose six failing items are the two pending rows'::

  fail hold/func/slow_1p08V_125C: -1.6302 ns (at least 0), scan_in[10] to u_lane1/scan_in[2]; 92 of 235 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.74997 ns (at least 0), m_axis_tready[1] to u_lane1/m_axis_tready; 170 of 235 endpoints miss

That is ``gangway_pair_rev8``. Every failing hold endpoint of both modes at
slow, typical and fast in the command's timing tables (``timing/*/*/sta.tsv``
of each pair) starts at a pair input, in all three pairs, and the 57 lane
inputs of ``u_lane1`` meet hold there by at least +0.432, +0.440 and
+0.407 ns at fast. The pairs' figures, recorded earlier in the run from
``--record --only`` on the layout, timing and deck checks and on ``power``,
came out the same in the whole runs:

==================== ============= ============ ============== ===========
Pair                 Input hold    Mutants      Lines /        Whole deck
                     (slow)        all/control  branches
==================== ============= ============ ============== ===========
gangway_pair_rev8    -1.630 ns     93.3/100     100/99.47      0 markers
gangway_pair_compact -1.646 ns     93.3/100     100/99.47      0 markers
gangway_pair_sram4   -1.489 ns     96.7/100     100/99.46      0 markers
==================== ============= ============ ============== ===========

The survivors are the pair's 2 and 22 in revision 8's draws and 21 in
revision 9's, as in run M1. Flat timing of each pair on these sign-off
outputs (``make pair-flat lane-slack port-window RELEASE=1.10``, ``1.11``,
``1.12``) meets every endpoint of both modes at the three corners:

======= ============================ ============================ ===========
Release Hold, slow / typical / fast  Input hold                   Lanes against
                                                                  flat timing
======= ============================ ============================ ===========
1.10    +0.144 / +0.086 / +0.030 ns  +0.524 / +0.309 / +0.114 ns  22 ps / 8 ps
1.11    +0.119 / +0.071 / +0.027 ns  +0.383 / +0.197 / +0.080 ns  6 ps / 4 ps
1.12    +0.130 / +0.077 / +0.045 ns  +0.390 / +0.225 / +0.072 ns  11 ps / 6 ps
======= ============================ ============================ ===========

The blocks' mean register arrival at slow is 1.994, 1.866 and 1.709 ns, and
the input windows are in the integration notes (section Releases 1.10 to
1.12). TopMetal2 spacing passes on each pair.

Not run here
------------

The hand-off packages and the LEF of release 1.10 against release 1.3 are
left to the release run. The register unit benches of revisions 8 and 9
(``make rev8-units rev9-units``) and of revision 5 (``make sram4-units``)
passed. Density was not checked.
