F1: four-SRAM derivative, first layout
======================================

Revision 5 synthesized at 8.695 ns with the derivative settings of release
1.5 and the Liberty that sign-off reads (``make sram4-synth``, commit
``977556d``), and laid out to GDS (``make sram4-gds``) in release 1.5's die,
core, margins, pins and region widths, with one coefficient SRAM (MX) at the
core's south edge and one frame SRAM (R0) at its north edge in each column,
no corner-turn channel and the multiplier channel of release 1.5 (178 um).
The frame SRAMs' clock pins stayed on the tree's leaves.

Synthesis and floorplan
-----------------------

================================== ====================== ======================
Figure                             Release 1.5 (run C3)   F1
================================== ====================== ======================
cells from synthesis               35,274                 34,096
logic cells (buffers, ties aside)  32,769                 31,568
flops                              6,905                  6,575
clock gates                        266                    262
standard-cell area, synthesis      610,772 um2            587,820 um2
with scan twins                    711,294 um2            683,550 um2
SRAM area                          802,366 um2            628,871 um2
utilization at the floorplan       64.7%                  56.1%
================================== ====================== ======================

The regions keep release 1.5's sizes. Release 1.5's placed area by region
(``make sram4-budget``, run C3) puts 55.8 and 63.9 thousand um2 in the
multiplier channels and 131.7 and 143.2 thousand um2 in the middle bands,
plus 11.9 and 11.5 thousand in the corner-turn channels, whose capture
registers now sit at the top of the middle band. The SRAM stack of a column
is 400.82 um instead of 511.40 um, so the column between the coefficient SRAM
and the frame SRAM is 680.26 um high, against 569.68 um of channels and band
before. With the multiplier channel kept at 178 um the middle band takes the
other 502.26 um, and both stay under 62% with the placer's spread (below).
The full-height regions keep their widths, since release 1.5 placed them at
51 to 59%.

Placement and global routing
----------------------------

Placed timing at slow with ideal clocks, scan flops, clock gates, OCV and
uncertainty was +0.133 ns, on a frame SRAM read into its capture register
before the registers move to the pins. The tree step moved 256 capture
registers to their SRAMs' pins and 4 capture gates after them. Global routing
ended 17 tracks over the adjusted capacity on 17 gcell edges (release 1.5:
439), 0.4% of the die above 100%, the tightest area at the west end of
column L. Setup at global routing was +0.196 ns and hold +0.062 ns after
repair. Detailed routing had no violation and no antenna fault.

The placer drew much of the west interface, lane corridor and west logic into
the columns, which now have room, and left the corners of the west regions
almost empty:

========================== ============= ============= =============
Region                     C3 placed     F1 placed     F1 routed
========================== ============= ============= =============
west interface             50.6%         17.9%         21.5%
lane corridor              55.2%         28.6%         30.7%
west logic                 58.9%         34.5%         39.0%
center channel             59.0%         31.9%         32.3%
east edge                  32.4%         12.2%         13.1%
multiplier channel L / R   51.5 / 59.0%  55.7 / 30.7%  58.8 / 32.2%
middle band L / R          61.8 / 67.2%  56.7 / 56.2%  61.4 / 58.7%
corner-turn channel L / R  38.1 / 36.7%  none          none
whole core                 66.0%         57.2%         59.4%
========================== ============= ============= =============

Sign-off figures
----------------

A sign-off run of this layout (``signoff run signoff/gangway_dcr_sram4.toml
-j 6``) passed every check that it reached except bench, coverage and
mutants, which failed on the bench's margin run, whose constant was still the
locked 278. It was stopped during the deck once run F3 had replaced the
layout. Its timing, on the sign-off extraction:
setup +0.204 ns at slow, hold +0.027 ns at fast. ``make sram4-read-path``
gave the corner-turn reads +0.204 ns (frame 0) and +0.278 ns (frame 1) at
slow, the closest paths of the block, and the frame SRAM pins came 0.089 ns
before the mean arrival at slow. The clock tree at slow ran from 1.822 to
1.995 ns (skew 0.173 ns). Power on the workload, summed from the per-instance
report, was 32.29 mW.

The read path met, with about half of the 0.45 ns that the plan expects at
zero skew. Run F2 moves the frame SRAMs' clock pins ahead to widen it.
