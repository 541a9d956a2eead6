F3: four-SRAM derivative, layout and sign-off
=============================================

The floorplan of run F1 with each frame SRAM's clock pin moved one buffer up
the tree after the trees are balanced at global routing
(``frame_clock_lead`` in ``flow/sram4.tcl``, ``flow/route.tcl``, commit
``4f6d78b``), laid out to GDS (``make sram4-gds``) and signed off as
``gangway_dcr_sram4``. This is the layout of release 1.6.

Cause and fix
-------------

In run F1 the corner-turn read was the closest path at +0.204 ns, with the
frame SRAM pins 0.089 ns before the mean arrival. Moving the pins at the tree
step (run F2) made the balancer spend the lead on the whole tree. Here the
balancer sees F1's tree and undoes its round as in F1, and the pins move
after it, before the repairs at global routing. The stages up to the tree
are F1's, byte for byte.

Stages and sign-off
-------------------

=================================== ==================== ==================== ====================
Figure                              Release 1.5 (C3)     F1                   F3
=================================== ==================== ==================== ====================
utilization at the floorplan        64.7%                56.1%                56.1%
utilization placed, routed          66.0%, 68.7%         57.2%, 59.4%         57.2%, 59.4%
global routing overflow             439 tracks           17 tracks            16 tracks
detailed routing violations         0                    0                    0
corner-turn read, slow              bank read +1.3 ns    +0.204 / +0.278 ns   +0.342 / +0.410 ns
frame SRAM pins before the mean     0.05 ns at most      0.089 ns             0.230 ns
setup at slow (sign-off)            +0.908 ns            +0.204 ns            +0.253 ns
hold at fast (sign-off)             +0.030 ns            +0.027 ns            +0.027 ns
clock at slow, sign-off extraction  1.833 to 2.095 ns    1.822 to 1.995 ns    1.709 to 2.050 ns
                                                         (flow extraction)
skew at slow, typical, fast         0.262, 0.221, 0.179  0.173 at slow        0.341, 0.275, 0.221
power on the workload, typical      33.11 mW             32.29 mW             32.25 mW
static IR drop, VDD and VSS         0.042%, 0.047%       not reached          0.033%, 0.034%
wire length                         3.182 m              not reached          2.408 m
standard-cell area routed           804,512 um2          not reached          759,473 um2
=================================== ==================== ==================== ====================

The read path figures are frame 0 and frame 1 on the block's sign-off
extraction (``make sram4-read-path``); their hold at fast is +2.465 and
+2.425 ns. The clock tree spans every flop and SRAM clock pin (``make
block-clock-tree-corners RELEASE=1.6``); typical runs from 1.059 to 1.334 ns
and fast from 0.689 to 0.911 ns, with the SRAM pins at most 0.230 ns before
the mean at slow, under the 0.35 ns allowed. The skew against F1 is the lead
itself; the flops alone deviate from their mean by at most 0.116 ns at slow.
The closest setup path is now the descan multiplier (``u_descan.step`` to
``u_descan.product``), and the closest hold path a ``cfg_clk`` input.
Detailed routing was clean, with no antenna violation. The floorplan check
passes 28,305 items on the final DEF with the derivative's targets (``make
block-floorplan RELEASE=1.6``).

``signoff run signoff/gangway_dcr_sram4.toml --record -j 7`` (commit
``592fbec``) gave SIGNOFF PASS and wrote the level's row in
``runs/signoff.csv``. Without ``--release`` it ran the whole deck, 862 rules,
with no marker, on the GDS of sha256 ``c65d43283323d9c4``. Density was not
checked. Figures::

  figures: bench_frame_cycles=4352 bench_latency_cycles=4199 synth_cells=34096 die_area_um2=2.4366e+06
    core_area_um2=2.3377e+06 cell_area_um2=7.5947e+05 wire_length_um=2.4082e+06 power_mw=32.247
    period_ns=8.695 setup_slack_ns=0.2532 hold_slack_ns=0.027
  SIGNOFF PASS gangway_dcr_sram4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  goals   power_mw 32.247 (at most 37), bench_latency_cycles 4199 (at most 4500)
  PASS  ir      drop/VDD 0.033 % (at most 1.5), drop/VSS 0.033583 %
  PASS  mutants all 90 % (27 of 30 caught), control 85 % (17 of 20)
  PASS  coverage lines 100 % (688 of 688), branches 99.728 % (367 of 368)

Macro grids
-----------

The grid stage places each SRAM's Metal5 straps from its ``VDDARRAY!`` pin
shape in the SRAM's orientation and counts the straps that lie wholly over
each supply band (``2_pdn.log``)::

  straps over u_col_pass.u_coef_col.g_whole.u_mem.u_macro (MX): VDD! 3, VDDARRAY! 1, VSS! 2
  straps over u_corner_turn.u_ct_frame0.u_macro (R0): VDD! 14, VDDARRAY! 12, VSS! 13
  straps over u_corner_turn.u_ct_frame1.u_macro (R0): VDD! 14, VDDARRAY! 12, VSS! 13
  straps over u_row_pass.u_coef_row.g_whole.u_mem.u_macro (MX): VDD! 3, VDDARRAY! 1, VSS! 2

The sign-off's grid check passes, and the static drop is 0.033% on VDD and
0.034% on VSS at the 138 and 115 feed points of release 1.5.

Power by group
--------------

From both sign-offs' per-instance power (``make sram4-power-groups``):

========================  =========  ======  =========  ======  =============
Group                     1.5 cells  1.5 mW  1.6 cells  1.6 mW  Difference mW
========================  =========  ======  =========  ======  =============
coefficient SRAMs                 4    5.32          2    5.25          -0.07
corner-turn SRAMs                 4    6.39          2    7.18          +0.79
row-pass slot registers       2,304    0.71      2,304    0.69          -0.02
corner-turn read capture        256    0.11        128    0.10          -0.01
column buffer halves          2,048    0.34      2,048    0.63          +0.28
coefficient capture             256    0.54        128    0.55          +0.01
clock gates                     266    0.19        262    0.19          -0.00
other registers               2,041    9.60      1,967    9.08          -0.52
clock network                 2,267    5.15      2,105    4.71          -0.44
other combinational          85,819    4.76    108,205    3.88          -0.88
total                        95,265   33.11    117,151   32.25          -0.87
========================  =========  ======  =========  ======  =============

The corner-turn SRAMs grow by 12%, not by the 38% that the plan took from
the kit's energies a read and a write, and the block draws 0.87 mW less than
release 1.5 instead of the 2.4 mW more that the plan expected. The column
buffer halves take twice the clock edges, one for each 64-bit word instead
of each 128-bit pair. The other combinational logic loses the 256-bit read
mux and the wide coefficient selects, and the clock network four SRAM pins
and the shorter trunks of a less crowded core. The cell counts of the other
combinational group include the fill and tap cells.

Checks
------

Equivalence of the placed and final netlists with revision 5's RTL (``make
sram4-equivalence``): EQUIVALENT. Scan flush of the final netlist: 8 chains,
6,575 flops, 0 bits wrong. Four-state reset: no control output unknown.
Spare cells: 420 in 42 clusters, 1.01% of 41,400 standard cells, all free.
LEF against release 1.5 (``make sram4-lef-compare``): outline, 271 pins and
obstructions equal; only the antenna figures of 198 pins differ.

Pair
----

``gangway_pair_sram4``, routed on the views written from this sign-off's
extraction, gave SIGNOFF OPEN with ``--record``: 28 checks passed, the whole
deck (862 rules) with no marker, and only the pending row of the pairs open,
input hold against the pair's pin clock -1.647, -1.071 and -0.759 ns at
slow, typical and fast. Every failing path that the report lists starts at a
pair input (``lane_s_data``, ``cfg_addr``, ``cfg_wdata``) and ends at a block
input. Flat timing of the pair (``make pair-flat RELEASE=1.6``, with the
Liberty that sign-off reads) meets every endpoint of both modes at every
corner, hold +0.185, +0.113 and +0.045 ns and hold from the pair's inputs
+0.337, +0.204 and +0.065 ns; the lane paths through the views are within 19
ps of flat timing at slow and 8 ps at fast, with no violation; TopMetal2
spacing passes. Mutants 96.7% / 100%, coverage 100% / 99.46% (the branch
that offers the older of two written frames is not reached by the pair's
bench). The same command run again on the compact derivative's pair, with
the pending row as it was, gave the same -1.5797 ns at slow. The hand-off
package (``make handoff HANDOFF_RELEASE=1.6``) holds 72 files and reads back
with 877 items passed.

Surviving mutants
-----------------

The block's draws leave six survivors. Four are those of revision 4's draws,
each changing no output that an input sequence reaches (run B3): 7
(``drop_buf == hdr_buf`` inverted in ``u_descan.start``), 26 (``current_v``
never reset), 95 (``word_buf`` never reset) and 103 (entry 0 of the frame
store takes terms without ``terms_valid``). Two are new: 22 enables frame SRAM
1 on every idle cycle, which costs power only, and 111 clears entry 0's
ready terms on a drop of either buffer. The frame-buffer bench catches 22 at
the SRAM pins, and a new unit bench of the frame store
(``sram4/bench/tb_gw_frame_store.sv``) catches 111 and 103. The sign-off's
draw runs the block bench only, so they still survive there.
