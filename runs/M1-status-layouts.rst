M1: revisions 6 and 7, STATUS at one edge, laid out and signed off
===================================================================

Revisions 4 and 5 showed ``RECEIVING`` in ``STATUS`` one ``clk`` edge before
the admitted frame's buffer bit, so a read served at that edge returned
``RECEIVING`` with no buffer in use. ``status/rtl.patch`` (commit ``ae4f17e``)
makes revisions 6 and 7 from them, ``status/tb.patch`` (``64fe26f``,
``50de919``) adds the sweep that finds the fault, and the three parts of
revisions 4 and 5 were laid out anew from their own synthesis with the flows
of commit ``2df130f`` (``make rev6-gds``, ``make compact-gds``, ``make
sram4-gds``). Each block was signed off with ``--record``, its views written
from that extraction, and its pair built and signed off with ``--record``.

Cause and fix
-------------

``gw_frame_in`` sets ``in_frame`` at the edge that admits a frame, and its
``receiving`` output rises with it; the corner turn marks the buffer as filling
on the registered ``admit`` one edge later, and ``gw_regs`` built ``STATUS``
from both. Drops did not show the lag, because ``recent`` holds ``receiving``
until ``buf_free`` has taken the drop. ``STATUS`` now takes ``in_frame`` as
``RECEIVING`` and, for each buffer, the frame input's own last admission or
drop until the corner turn has taken it (the view that the admission
decision already uses); the idle flag keeps ``receiving``.

The status run reads ``STATUS`` with the first word of a frame moved one
``clk`` edge at a time against the read, from offset -12 to +12, from idle and
beside a frame leaving buffer 0. On revision 4 and revision 5 as released it
fails in both simulators (Verilator and the four-state simulator), and on a
netlist synthesized from revision 4::

  status from idle, 26 reads: 00000000 at -12 to -2, 00000002 at -1, 00000006 at 0 to 12
  status beside a leaving frame, 26 reads: 00000004 at -12 to -2, 00000006 at -1, 0000000e at 0 to 12
  BENCH FAIL: 4 errors

With ``status/rtl.patch`` both revisions pass, and so do the final netlists
of revisions 6 and 7 (four-state simulator, 3.9 and 3.1 s)::

  status from idle, 26 reads: 00000000 at -12 to -2, 00000006 at -1 to 12
  status beside a leaving frame, 26 reads: 00000004 at -12 to -2, 0000000e at -1 to 12
  BENCH PASS

The sign-off command takes at most twelve bench runs, so the sweep ends the
admission run of the block bench (``design`` failed with ``13 runs (at most
12)`` while it was a run of its own). The admission run passes on revision 6
and fails on revision 4 with the same four errors. Each block configuration
plants ``tests/faults/status_lag_*.patch``, which puts the two fields back on
two edges, and ``faults`` passed in all three: the bench catches it.

Blocks
------

``signoff run signoff/gangway_dcr_NAME.toml --record -j 5`` on commit
``50de919`` gave SIGNOFF PASS for all three (30 passed; not applicable:
frozen, rebuilt, levels, record), with the whole deck (862 rules) and no
marker; density was not checked. Figures against the releases that they
replace (runs E2, C3 and F3):

================================ ========== ========== ========== ========== ========== ==========
Figure                           1.4 (E2)   1.7        1.5 (C3)   1.8        1.6 (F3)   1.9
================================ ========== ========== ========== ========== ========== ==========
cells from synthesis             release    35,119     35,274     35,123     34,096     34,128
                                 1.3's
utilization routed               56.9%      56.8%      68.7%      68.5%      59.4%      59.1%
global routing overflow          475        262        439        648        16         44
(tracks, last report)            (1.3)
setup at slow                    +0.873 ns  +0.903 ns  +0.908 ns  +0.736 ns  +0.253 ns  +0.196 ns
hold at fast                     +0.022 ns  +0.028 ns  +0.030 ns  +0.042 ns  +0.027 ns  +0.033 ns
clock at slow, min to max        1.886 to   2.007 to   1.833 to   1.804 to   1.709 to   1.616 to
                                 2.296 ns   2.340 ns   2.095 ns   2.325 ns   2.050 ns   1.943 ns
skew at slow, typical, fast      0.410, -,  0.333,     0.262,     0.521,     0.341,     0.327,
                                 -          0.216,     0.221,     0.334,     0.275,     0.203,
                                            0.189      0.179      0.236      0.221      0.130
power on the workload, typical   33.28 mW   32.97 mW   33.11 mW   33.26 mW   32.25 mW   32.53 mW
static IR drop                   0.061%     0.059%     0.047%     0.052%     0.034%     0.038%
latency, stall margin (cycles)   4,191, 286 4,191, 286 4,191, 286 4,191, 286 4,199, 270 4,199, 270
mutants (all / control)          93.3/90    93.3/90    93.3/90    93.3/90    90/85      90/90
lines / branches covered         100/99.73  100/99.73  100/99.73  100/99.73  100/99.73  100/99.73
detailed routing violations      0          0          0          0          0          0
================================ ========== ========== ========== ========== ========== ==========

The clock figures are every flop and SRAM clock pin on the sign-off
extraction (``make block-clock-tree-corners``); all three pass the limits of
2.7 ns and 0.6 ns, with the SRAM pins at most 0.070, 0.052 and 0.220 ns ahead
of the mean at slow. The compact derivative's skew at slow, 0.521 ns, is the
largest of any release; its latest pins are 0.384 ns after the mean. The
closest setup path of release 1.9 is the descan multiplier (``u_descan.step``
to ``u_descan.product``), as in release 1.6, and its corner-turn reads are
+0.331 and +0.414 ns at slow, +2.482 and +2.467 ns of hold at fast (``make
sram4-read-path``). Stall margins are ``make bench-stall-margin`` on the
compact and four-SRAM design descriptions; the full-size part has the RTL of
the compact one. The final DEFs' sha256 begin ``344ab7ed288cb8da`` (1.7),
``93b90b78e93261f8`` (1.8) and ``4c06762e590d6e20`` (1.9).

Pairs
-----

With the pending row narrowed to ``hold/func/*``, each pair's shift-mode hold
items fail too, on the same count as the functional ones::

  FAIL  slack        30 of 36 items passed
        fail hold/shift/slow_1p08V_125C: -1.6208 ns (at least 0), scan_in[12] to u_lane1/scan_in[4]; 92 of 235 endpoints miss
        fail hold/shift/typ_1p20V_25C: -1.0556 ns (at least 0), scan_in[12] to u_lane1/scan_in[4]; 92 of 235 endpoints miss
        fail hold/shift/fast_1p32V_m40C: -0.73164 ns (at least 0), scan_in[12] to u_lane1/scan_in[4]; 176 of 235 endpoints miss

That is ``gangway_pair_compact``; ``gangway_pair_sram4`` gives -1.5306,
-1.0043 and -0.70214 ns. Every failing endpoint of both modes, read from the
command's timing tables at slow and fast, is a block input fed straight from
a pair input (``lane_s_*``, ``scan_in``, ``cfg_addr``, ``cfg_wdata``,
``cfg_we``, ``m_axis_tready``); none is a lane input of ``u_lane1``. The
shift items were hidden by the wide key before: run G4's record quotes two
functional lines under ``30 of 36 items passed``, the same six failing items
as here. ``signoff/pending`` therefore holds a second row,
``gangway_pair*:slack:hold/shift/*``, with the same cause and stand-in, and
both rows name the lane inputs of ``u_lane1`` as what they would also hide.

The lane inputs of ``u_lane1``, fed by ``u_lane0``'s north lane outputs, meet
hold in the command's own tables in both modes: +0.416 ns at fast on the
full-size pair, +0.575 ns on the compact pair and +0.409 ns on the four-SRAM
pair (57 endpoints each). The full-size pair fails the same six items
(-1.7365 / -1.1142 / -0.7698 ns), again only at block inputs fed from pair
inputs. Run
again with both rows, ``--only slack`` on ``gangway_pair_sram4`` reads OPEN
with all six items on the rows. The pairs' own sign-offs here were started
before the shift row existed and so end in FAIL on ``slack``, with every
other check passed and their figures recorded:

==================== ============= ============ ============== ===========
Pair                 Input hold    Mutants      Lines /        Whole deck
                     (slow)        all/control  branches
==================== ============= ============ ============== ===========
gangway_pair_rev6    -1.736 ns     93.3/100     100/99.47      0 markers
gangway_pair_compact -1.621 ns     93.3/100     100/99.47      0 markers
gangway_pair_sram4   -1.531 ns     96.7/100     100/99.46      0 markers
==================== ============= ============ ============== ===========

The pair of release 1.9 keeps mutant 21 (revision 3's slot-group gate, which
``make lp-units`` catches).

Flat timing of each pair on these sign-off outputs (``make pair-flat
lane-slack port-window RELEASE=1.7``, ``1.8``, ``1.9``) meets every endpoint
of both modes at the three corners:

======= ============================ ============================ ===========
Release Hold, slow / typical / fast  Input hold                   Lanes against
                                                                  flat timing
======= ============================ ============================ ===========
1.7     +0.152 / +0.082 / +0.028 ns  +0.420 / +0.249 / +0.108 ns  10 ps / 5 ps
1.8     +0.131 / +0.075 / +0.042 ns  +0.368 / +0.218 / +0.106 ns  14 ps / 7 ps
1.9     +0.197 / +0.108 / +0.040 ns  +0.363 / +0.198 / +0.069 ns  9 ps / 5 ps
======= ============================ ============================ ===========

The blocks' mean register arrival at slow is 1.997, 1.829 and 1.728 ns, and
the input windows are in the integration notes (section Releases 1.7 to 1.9).
