L1: first layout of revision 3
==============================

The first version of revision 3 (commit ``57c403f``) was synthesized at
8.695 ns and laid out with ``flow/lp.tcl`` (commit ``dd1134e``): the outline
of release 1.1, the flow platform's Liberty, spare cells after global
placement and the capture gates placed again after the capture registers
moved. Its row slots held every register through a multiplexer behind the
gate of its group of four pixels.

Stages
------

Synthesis gave 38,255 cells, 6,905 of them registers, against 34,156 for
release 1.0. Global placement added 460 spare cells in 46 clusters, 1.31% of
35,179 placed cells. The tree step moved 512 capture registers (four
corner-turn banks and four coefficient SRAMs, 64 each) to the SRAM pins and
then their eight gates.

The power figures are the flow's estimate from the workload's activity on
each stage's own netlist (``make stage-power``) at the typical corner, beside
those of the 130 MHz grade's layout run at the same 8.695 ns (revision 2).
The estimate reads about 4.9 mW below sign-off on release 1.1's final
layout, nearly all of it in the router's sequential internal power, so the
stages are compared with each other only.

=================================== ========== ========== ==========
Figure                              6_dpl      7_cts      8_grt
=================================== ========== ========== ==========
worst setup slack at slow           +0.782 ns  no miss    +0.977 ns
worst hold slack                    n/a        +0.102 ns  +0.060 ns
power estimate, revision 3          23.29 mW   29.25 mW   29.79 mW
power estimate, grade at 8.695 ns   30.71 mW   38.08 mW   38.40 mW
=================================== ========== ========== ==========

Placement slack is on ideal clocks.

The clock tree on placement estimates spanned 1.343 to 1.566 ns at slow, a
skew of 0.223 ns. Global routing left 1,445 tracks over the adjusted capacity
on 1,272 gcell edges, all with free tracks, and its tightest area, at
(360, 648) um in the west logic, was at 117% of what detailed routing can
fill. Detailed routing was clean (0 violations, 0 antennas), with +0.996 ns
of setup at slow and +0.054 ns of hold at fast in the flow.

Sign-off and own checks
-----------------------

A sign-off run without the release bars was stopped during the deck and the
mutants, once three results were known:

- The power on the workload at the typical corner summed to 33.42 mW in
  the sign-off's per-instance report, under the goal of 37.0 mW.
- The rtl check stopped with an error: ``read_slang: these cells are in no
  Liberty file and no [[macro]]: $mem_v2``. The capture registers of the four
  banks were one unpacked array, ``bank_capture [4]``, now loaded on four
  clocks, which sign-off's RTL reader took for a memory.
- The floorplan check failed on the final DEF: ``utilization 58.4% is not
  within 5 points of 53%``. It had passed at placement (55.9%).

Cause and fix
-------------

Against the grade's final layout the cell area grew by 75,100 um2. The hold
multiplexers became 2,160 more ``sg13g2_a21o_1`` cells (27,400 um2), and
the pixel bus and select of each slot, which reach all 768 registers of the
slot, took 1,039 more ``sg13g2_buf_4`` (15,100 um2) and 1,095 more
``sg13g2_buf_1``. The same nets made the congestion at the row pass.

Commit ``c89f988`` gives each pixel a gate of its own behind its group gate,
so that no register needs a hold multiplexer and the select reaches 16 gate
enables per slot instead of 192 register pins, and packs ``bank_capture``
into one vector. Synthesis then gave 35,329 cells, placement 54.8%, and
global routing 123 tracks over the adjusted capacity (run L2).
