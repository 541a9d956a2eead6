L2: revision 3, layout and sign-off
===================================

Revision 3 with a clock gate for each row-slot pixel and the packed
corner-turn capture array (commit ``c89f988``), laid out with ``flow/lp.tcl``
and signed off as ``gangway_dcr_lp`` (configuration of commit ``548a58e``).

Stages
------

Synthesis at 8.695 ns gave 35,329 cells, 6,905 of them registers and 266
clock gates (release 1.1: 18). Global placement added 430 spare cells in 43
clusters, 1.31% of 32,860 placed cells. Power figures are the flow's estimate
on each stage's own netlist (``make stage-power``), which reads about 4.9 mW
below sign-off (run L1).

=================================== ========== ========== ==========
Figure                              6_dpl      7_cts      8_grt
=================================== ========== ========== ==========
worst setup slack at slow           +0.858 ns  no miss    +0.890 ns
worst hold slack                    n/a        +0.100 ns  +0.061 ns
utilization                         54.8%      n/a        n/a
power estimate                      23.30 mW   29.08 mW   29.59 mW
of it, SRAMs                        11.72 mW   11.72 mW   11.72 mW
of it, clock network                0.23 mW    5.58 mW    5.74 mW
=================================== ========== ========== ==========

Placement slack is on ideal clocks. After the tree the clock spanned 1.499 to
1.777 ns at slow on placement estimates, a skew of 0.278 ns.

Global routing left 143 tracks over the adjusted capacity on 131 gcell
edges, all with free tracks (1,445 in run L1). Detailed routing was clean, with
no antenna violation. The routed utilization is 56.9%, and the floorplan check
passes 28,849 items on the final DEF.

Sign-off
--------

``signoff run signoff/gangway_dcr_lp.toml -j 8`` gave every check a pass but
``record``, which needs the level's row in ``runs/signoff.csv``; a run with
``--record`` wrote it. Figures::

  figures: bench_frame_cycles=4352 bench_latency_cycles=4191 synth_cells=35321 die_area_um2=2.9263e+06
    cell_area_um2=8.0009e+05 power_mw=33.283 period_ns=8.695 setup_slack_ns=0.87419 hold_slack_ns=0.021791
  PASS  power   33.28 mW on the run test=workload, mode func, corner typ_1p20V_25C
  PASS  goals   power_mw 33.283 (at most 37)
  PASS  ir      drop/VDD 0.060917 % (at most 1.5), drop/VSS 0.046 %
  PASS  mutants all 93.333 % (28 of 30), control 90 % (18 of 20)
  PASS  coverage lines 100 % (700 of 700), branches 99.733 % (373 of 374)
  PASS  clocks  slew/func/typ_1p20V_25C 68.94 ps (at most 150); 0 of 6905 pins over

The worst setup path at slow is ``u_descan.step[2]`` to ``u_descan.product[31]``
at +0.874 ns. The worst path of each family of the 130 MHz grade, on the
sign-off extraction at slow with the libraries that sign-off reads (``make
lp-families-signoff``)::

  bank_read          1.065  u_corner_turn.u_ct_bank2.u_macro/A_DOUT[11] -> u_corner_turn.bank_capture[139]$_DFF_P_/D
  window_select      1.289  u_col_pass.select_index[2][4]$_DFFE_PP_/Q -> u_col_pass.sample[41]$_DFFE_PP_/D
  row_product        1.367  u_row_pass.u_coef_row.g_whole.coef_high[34]$_DFF_P_/Q -> u_row_pass.u_filter.product[2][27]$_DFF_P_/D
  descan_product     0.874  u_descan.step[2]$_DFFE_PP0P_/Q -> u_descan.product[31]$_DFF_P_/D

Revision 3 is timed with the functional and shift constraints of release
1.0, unchanged. The enables of all 266 clock gates are timed by the gate
cell's own setup and hold checks. On the sign-off extraction at slow, the
worst enable setup is +2.65 ns (a row-slot pixel gate,
``u_row_pass.g_slot[2].g_group[3].g_pixel[3].u_gate.u_cell/GATE``) and the
worst enable hold +0.88 ns (``u_corner_turn.g_bank[3].u_gate.u_cell/GATE``),
from a session of the router on the final database with the sign-off
Liberty and SPEF.

The bank read keeps +1.065 ns with its capture registers behind their gates
and without bank subtrees (release 1.1: +1.041 ns). The worst hold slack is
+0.022 ns at fast (release 1.1: +0.033 ns).

Clock tree on the sign-off extraction (``make block-clock-tree-corners
RELEASE=1.3``), late arrivals with the 5% derate over 6,821 flop and eight
SRAM clock pins, gated ones included:

========= ================== ======= ====================
Corner    Insertion          Skew    SRAM pins before mean
========= ================== ======= ====================
slow      1.886 to 2.295 ns  0.409   at most 0.095 ns
typical   1.181 to 1.502 ns  0.321   at most 0.063 ns
fast      0.773 to 1.040 ns  0.268   at most 0.036 ns
========= ================== ======= ====================

The SDC sets no slew limit on clock paths, so none is measured by the
project; sign-off holds every clock pin to 150 ps at typical (68.94 ps).

Own checks
----------

On the final netlist and DEF: the scan flush passes through all eight chains
(6,905 flops, 2,989 shift cycles), the four-state reset check passes, the
equivalence checker proves the netlist equal to revision 3's RTL (8 SRAMs as
boxes), ``make lp-spares`` lists 430 spares with 43 tie cells, 0.97% of 44,400
standard cells, and the LEF equals release 1.1's in pins, order, outline and
obstructions (antenna figures of 237 pins differ and are not judged). The
counters' unit bench and the unit benches of revision 3 pass on its sources.

Pair
----

The views were written from the sign-off extraction at slow, typical and
fast, with the flow platform's Liberty (``make views RELEASE=1.3``), and
``gangway_pair_lp`` was routed on them (``make pair RELEASE=1.3``, 0 routing
violations). Its sign-off gave::

  SIGNOFF OPEN gangway_pair_lp (not signed off): 29 passed; open: slack
  OPEN  slack  hold/func/slow_1p08V_125C: -1.7266 ns, lane_s_data[9] to u_lane0/lane_s_data[9]

which is the pending row's fault of the command (budgets counted from the
pair's pin clock), larger than on the other pairs because the blocks' mean
arrival is now 1.883 ns at slow. Mutants of the pair's draw: 93.3% of all
(28 of 30) and 100% of control; the two survivors are in the new slot logic
and are caught by a unit bench (run B6). Lines 100%, branches 99.20%. The
row was recorded by a run with ``--record`` and ``--only`` on the checks that
give the 13 figures, equal to the full run's.

Flat timing of the pair (``make pair-flat RELEASE=1.3``) meets every endpoint
of both modes at the three corners:

====== ======= ======= ======= ==========
Corner Setup   Hold    Input   ``clk``
                       hold    arrival
====== ======= ======= ======= ==========
slow   +0.486  +0.150  +0.264  2.136 ns
typ    +2.441  +0.093  +0.129  1.358 ns
fast   +3.161  +0.015  +0.040  0.914 ns
====== ======= ======= ======= ==========

The lane paths through the views agree with flat timing within 40 ps at slow
and 28 ps at fast, with no violation (``make lane-slack RELEASE=1.3``), and the
pair's TopMetal2 straps pass the spacing check in its DEF and merged GDS.

Power by group
--------------

See the table in ``doc/plan.rst`` (section Revision 3) and the README; both
come from ``make lp-power-groups`` on the sign-offs of release 1.1 and of
this layout.

Full deck
---------

The sign-off ran 590 of the deck's rules (a block of over 10,000 cells). The
``drc`` check alone, without the release bars, ran every rule on the same
GDS, 7 threads, 27 minutes::

  signoff run signoff/gangway_dcr_lp.toml --only drc -j 7 --out build/signoff_drc_all/gangway_dcr_lp
  PASS  drc          3 of 3 items passed, 1622 s      (deck: ran 862 KLayout rules, 0 violations)

Density was not checked in any run.
