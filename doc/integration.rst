Gangway-DCR integration notes
=============================

``gangway_dcr`` is delivered as a hard macro. Four copies are stacked in one
column of the processor at the same orientation, each abutting the next, so
that the lanes pass from the north edge of one copy to the south edge of the
copy above it without routing. ``make handoff`` gathers the views of release
1.1 listed in the last section into ``build/eco1/handoff``. Figures in these
notes are from run R5 (release 1.0) unless another run is named (see the runs
table). Where release 1.1 gives another figure, the section below says so.

Release 1.1
-----------

Release 1.1 is revision 2 of the block, made as a functional ECO on the
routed layout of release 1.0 (run E1). The three drop counters hold at 0xFFFF
instead of wrapping, and ``ID`` reads version 2 (0x4757_02TT). The interface
specification gives both revisions.

For chip integration, these files change:

- The GDS and the netlist hold 25 more standard cells. Each stands on sites
  that fill cells held in 1.0, no other cell moved, and 116 nets were routed
  again. The scan chains keep their flops and their order.
- The Liberty views and the parasitics are written from the new layout's
  sign-off extraction. Their arcs differ from 1.0's by a few picoseconds at
  most (the input windows below).
- Software that reads ``ID`` sees version 2.

These stay as they are:

===================================== ================================================
Item                                  Release 1.1 against 1.0
===================================== ================================================
pins, outline, obstructions (LEF)     equal, 271 pins, 319 pin shapes, 6 obstructions
                                      (``make lef-compare``)
die, orientation, pitch               2,419.20 x 1,209.60 um, R0, 1,209.60 um
clock tree                            same cells, places and sinks; mean arrival
                                      1.503 ns at slow, insertion 1.504 to 1.795 ns
input windows at slow                 ``cfg_*`` setup 4.814 ns and hold -1.212 ns
                                      (1.0: 4.811 and -1.211), ``lane_s_*`` hold
                                      0.767 ns (1.0: 0.766)
timing at sign-off                    setup +1.041 ns, hold +0.033 ns at fast
power on the workload, static drop    42.96 mW, 0.054%
pair                                  flat timing and lane comparison as in 1.0
===================================== ================================================

These figures are from runs E1 and R8 (release 1.1, commit ``52de073``).

Release 1.2, the 130 MHz grade
------------------------------

Release 1.2 holds release 1.1 and adds a 130 MHz grade, revision 2 of the
block laid out again for a core clock of 130 MHz. The grade has the function and the ``ID`` of release 1.1 and keeps the
module and macro name ``gangway_dcr``, the abstract and the placement of its
memories, so that chip integration swaps one part for the other without
touching its floorplan. The sections below give the figures of the 115 MHz
part, and where the grade differs this section says so. Releases 1.0 and 1.1
are unchanged and keep building.

For chip integration, these change:

- ``clk`` runs at 7.692 ns. The lane budgets (``lane_s_*`` in, ``lane_n_*``
  out) are 3.846 ns, half the period as before, and the stream budgets
  (``m_axis_tready`` in, ``m_axis_t*`` out) are 3.45 ns, the share of the
  period that 3.9 ns had at 115 MHz. The minimum budgets stay at 0.0 ns.
- The block's clock tree is new. At slow on its sign-off extraction the
  insertion from the ``clk`` pin spans 1.473 to 1.796 ns, a skew of
  0.323 ns (run G3), against 1.504 to 1.795 ns and 0.291 ns for release 1.1
  (run R8). The corner-turn bank clock pins come 0.166 to 0.199 ns ahead of
  their capture registers and at most 0.207 ns ahead of the mean (run G3). The chip balances its lane and stream logic to the mean
  register arrival as before. The mean at each corner is the sign-off
  command's figure (``clock_arrival_*``) in the package's sign-off summary.
- The GDS and the netlist are those of a new layout, synthesized at the
  grade's period (34,418 cells, 6,759 of them registers, run G1). The scan
  chains keep their structure, and their lengths and order come from the new
  netlist (``gangway_dcr.scan.txt``).
- The Liberty views and the parasitics are written from the grade's
  sign-off extraction at slow, typical and fast, and the input windows follow
  from them (``make port-window RELEASE=1.2``).
- Sign-off at slow gives +0.431 ns of setup slack on a corner-turn bank read,
  and the worst hold slack is +0.039 ns at fast (run G3).
- The power on the bench's workload at the typical corner is 48.02 mW at
  130 MHz, against 42.96 mW at 115 MHz, and the static drop in the block is
  0.066% per rail (run G3).
- The synchronized resets reach their pins through trees of their own, the
  core reset at most 9 buffers deep; the worst assertion keeps +5.054 ns at
  slow against one period less the recovery time (run G3).

These stay as they are:

===================================== ================================================
Item                                  Release 1.2 against 1.1
===================================== ================================================
module and macro name                 ``gangway_dcr``
pins                                  every pin with its layer, place and order
                                      (``make g130-lef-compare``)
die, core, orientation, pitch         2,419.20 x 1,209.60 um, core 2,374.08 x
                                      1,186.92 um, R0, 1,209.60 um
SRAMs                                 places and orientation
power grid                            TopMetal1 straps and the feed points of the drop
                                      analysis
scan                                  8 chains, chains 0 to 6 on ``clk`` and chain 7 on
                                      ``cfg_clk``, shift at 40 ns with 8 ns at every
                                      port
``cfg_clk``                           20 ns, ``cfg_*`` budgets 8 ns
resets                                asynchronous assertion, release through the
                                      block's synchronizers, minimum lengths as in the
                                      interface specification (section Resets)
===================================== ================================================

``make handoff HANDOFF_RELEASE=1.2 RUN_NAME=NAME`` builds the grade's
package in ``build/g130/handoff``, with the files listed under Hand-off
views. Its manifest names release 1.2, revision 2 and grade 130 MHz, and its
``gangway_dcr.lef_compare.txt`` compares the LEF with that of release 1.1.
``make handoff-check HANDOFF_RELEASE=1.2`` reads the package back.

Release 1.3, revision 3
-----------------------

Release 1.3 holds release 1.2 and adds revision 3 of the 115 MHz part, which
draws 33.28 mW on the bench's workload at the typical corner against
42.96 mW for release 1.1 (runs L2 and R8). It has the function, the cycle
behaviour at every port and the ``ID`` (version 2) of release 1.1, so chip
integration can put it in place of that part. Releases 1.0 to 1.2 are
unchanged and keep building.

For chip integration, these change:

- The supply current falls with the power: 33.28 mW on the workload, of
  which 11.70 mW in the SRAMs, against 16.92 mW. The static drop in the
  block is 0.061% on VDD and 0.046% on VSS (run L2).
- The block gates its clocks more finely: 266 clock gates against 18, all
  ``sg13g2_slgcp_1`` with their test enable on ``scan_en``. In scan shift
  every register is clocked as before.
- The block's clock tree is new and deeper. At slow on its sign-off
  extraction the insertion from the ``clk`` pin spans 1.886 to 2.295 ns, a
  skew of 0.409 ns, and the mean register arrival is 1.883 ns at slow,
  1.189 ns at typical and 0.792 ns at fast, against 1.503, 0.952 and
  0.636 ns for release 1.1. The chip balances its lane and stream logic to
  that mean, as before.
- The GDS and the netlist are those of a new layout, synthesized from
  revision 3's sources (35,329 cells, 6,905 of them registers, run L2). The
  scan chains keep their structure; their lengths and order come from the
  new netlist (``gangway_dcr.scan.txt``).
- The layout carries 430 spare cells in 43 clusters, about 1% of its
  standard cells, for later fixes in the metal layers only: ``nand2``,
  ``nor2``, ``inv_2``, ``buf_2``, ``and2``, ``o21ai`` and ``mux2`` with their
  inputs on a tie-low cell of their cluster and their outputs open. Their
  names start with ``spare_``, and ``gangway_dcr.spares.txt`` in the package
  gives each one's master, place and orientation.
- The Liberty views and parasitics are written from revision 3's sign-off
  extraction at slow, typical and fast, with the flow platform's Liberty that
  sign-off reads, and the input windows follow from them (``make port-window
  RELEASE=1.3``).
- Sign-off at slow gives +0.874 ns of setup slack (``u_descan`` product) and
  +1.065 ns on the corner-turn bank read, and the worst hold slack is
  +0.022 ns at fast (run L2).
- At the pair, the blocks' registers are reached 2.136 ns after the pair's
  ``clk`` pin at slow and 0.914 ns at fast (``make pair-flat RELEASE=1.3``).
  Flat timing of the pair meets every endpoint of both modes at the three
  corners, with +0.015 ns of hold at fast inside the blocks and +0.040 ns from
  the pair's inputs, and the lane paths through the views agree with it
  within 40 ps at slow and 28 ps at fast (run L2).

These stay as they are:

===================================== ================================================
Item                                  Release 1.3 against 1.1
===================================== ================================================
module and macro name                 ``gangway_dcr``
pins                                  every pin with its layer, place and order, and
                                      the obstructions (``make lp-lef-compare``)
die, core, orientation, pitch         2,419.20 x 1,209.60 um, core 2,374.08 x
                                      1,186.92 um, R0, 1,209.60 um
SRAMs                                 places and orientation
power grid                            TopMetal1 straps and the feed points of the drop
                                      analysis
scan                                  8 chains, chains 0 to 6 on ``clk`` and chain 7 on
                                      ``cfg_clk``, shift at 40 ns with 8 ns at every
                                      port
clocks and budgets                    115 MHz and 50 MHz, every port budget of release 1.0
registers and ``ID``                  the register map of the interface specification,
                                      ``ID`` version 2
===================================== ================================================

``make handoff HANDOFF_RELEASE=1.3 RUN_NAME=NAME`` builds revision 3's
package in ``build/lp/handoff``, with the files listed under Hand-off views
and the spare-cell list. Its manifest names release 1.3 and revision 3, and
``make handoff-check HANDOFF_RELEASE=1.3`` reads it back and checks every
listed spare against the final layout.

Release 1.4, revision 4
-----------------------

Release 1.4 is revision 4 of the 115 MHz part, made as a change of the
routed layout of release 1.3 in the metal and via layers only (run E2). It
adds ``STATUS.SATURATED`` (bit 12), which reads 1 while a drop counter holds
0xFFFF, and reads ``ID`` version 3 (0x4757_03TT). The interface
specification gives every revision. The base layers of release 1.3 are
reused: every cell keeps its master, place and orientation, fill included,
and the new logic is ten of revision 3's spare cells.

For chip integration, these change:

- The metal and via masks. Against the GDS of release 1.3 only Metal2 to
  Metal5 and Via1 to Via4 differ, by 22 to 83 shapes a layer (353 um2 of
  Metal5 at most); every other layer, Metal1 and TopMetal1 included, is
  unchanged (``make eco2-gds-compare``, ``gangway_dcr.gds_compare.txt``).
- The netlist: ten spare cells are connected, and 21 nets were routed
  again. The scan chains keep their flops and their order.
- The Liberty views and parasitics, written from revision 4's sign-off
  extraction. The input windows move by 1 ps at most.
- Software that reads ``ID`` sees version 3, and ``STATUS`` bit 12.
- The spare-cell list marks the ten used spares. 420 stay free in 43
  clusters (``gangway_dcr.spare_use.txt``).

These stay as they are:

===================================== ================================================
Item                                  Release 1.4 against 1.3
===================================== ================================================
pins, outline, obstructions (LEF)     equal, 271 pins, 319 pin shapes, 6 obstructions,
                                      and the antenna figures (``make
                                      eco2-lef-compare``)
base layers                           the same cells in the same places, fill included
power grid                            TopMetal1 and TopVia1 unchanged
clock tree                            the same 2,538 cells in the same places and the
                                      same 6,913 sinks (``make eco2-clock-compare``);
                                      insertion at slow 1.886 to 2.296 ns, skew
                                      0.410 ns, mean register arrival 1.883 ns
input windows at slow                 ``lane_s_*`` setup -0.231 ns and hold 1.431 ns,
                                      ``cfg_*`` setup 5.297 ns and hold -1.164 ns
                                      (1.3: -0.230, 1.431, 5.296 and -1.164)
timing at sign-off                    setup +0.873 ns at slow, hold +0.022 ns at fast
power on the workload, static drop    33.28 mW, 0.061%
pair                                  flat timing met, hold +0.015 ns at fast inside
                                      the blocks and +0.039 ns from the pair's inputs,
                                      lanes within 40 ps of the views
===================================== ================================================

``make handoff HANDOFF_RELEASE=1.4 RUN_NAME=NAME`` builds revision 4's
package in ``build/eco2/handoff``, with the spare-cell list, the spares' use
and the layer comparison. ``make handoff-check HANDOFF_RELEASE=1.4`` reads
it back and checks each spare's use against the final layout.

Release 1.5, compact derivative
-------------------------------

Release 1.5 is the compact derivative of revision 4 (run C3): the function of
release 1.4, synthesized and laid out anew in a smaller outline so that four
copies take 16.7% less of the lane column. It is signed off as
``gangway_dcr_compact`` with the release bars, and its pair
``gangway_pair_compact`` abuts two copies at the new pitch. Every view is new:
the LEF, the GDS, the netlist, the Liberty views at slow, typical and fast
and the parasitics, all written from the derivative's sign-off extraction.
The derivative can replace release 1.4 in a column whose pitch is changed to
the new die height.

For chip integration, these change:

============================= ==========================================================================================================================
Item                          Release 1.5 against 1.4
============================= ==========================================================================================================================
die (LEF SIZE)                2,207.52 x 1,103.76 um (2,436,572 um2), exactly 2:1, against 2,419.20 x 1,209.60 um
core                          2,162.40 x 1,081.08 um, inset 22.56 um east and west and 11.34 um north and south as before
abutment pitch                1,103.76 um, the new die height, with no gap between copies
west and east pins            97 west and 20 east pins, each 52.92 um further south, since the middle of the die is lower
lane pins                     76 south and 76 north, 34.56 to 83.52 um further west, from x = 89.28 um (data[0]) to x = 217.92 um (last[3])
supply pins (TopMetal1)       straps at a 96.28 um pitch (96.71 um before), fed where a chip's TopMetal2 straps cross them
input windows at slow         lane_s_* setup -0.288 ns and hold 1.267 ns, cfg_* setup 4.974 ns and hold -1.177 ns (1.4: -0.231, 1.431, 5.297 and -1.164)
mean register arrival at slow 1.829 ns (1.4: 1.883 ns)
============================= ==========================================================================================================================

``make compact-lef-compare`` holds the LEF against release 1.4's and lists
every pin offset that moved (``gangway_dcr.lef_compare.txt`` in the
package). The lane pin i (0 to 75) sits at x = 88.56 + (i + 0.5) x 130 / 76
um, rounded to the 0.48 um track grid.

These stay as they are:

=========================== ==========================================================================================
Item                        Release 1.5 and 1.4
=========================== ==========================================================================================
pins                        the same 271 pins, names, directions, uses and layers, on the same edges in the same order
lane pins                   each north pin at exactly the x and layer of its south partner
clk                         at mid-height of the west edge
clocks, modes, port budgets unchanged, the constraints of releases 1.3 and 1.4
function, registers, ID     revision 4, ID version 3
scan                        8 chains, 6,905 flops; the order inside a chain follows the new placement
layers                      Metal1 to Metal5 for cells and signals, TopMetal1 supply pins, TopMetal2 left to the chip
=========================== ==========================================================================================

Timing at sign-off is +0.908 ns of setup at slow and +0.030 ns of hold at
fast, and the block draws 33.11 mW on the workload with a static drop of
0.047%. ``make handoff HANDOFF_RELEASE=1.5 RUN_NAME=NAME`` builds its
package in ``build/compact/handoff``, with its own spare-cell list (430 cells
in 43 clusters, all free), and ``make handoff-check HANDOFF_RELEASE=1.5``
reads it back. The tables under Placement below give releases 1.0 to 1.4;
the derivative's outline, pitch and lane pins are those above.

Release 1.6, four-SRAM derivative
---------------------------------

Release 1.6 is revision 5, the four-SRAM derivative (run F3): the data of
revision 4 in four SRAMs instead of eight, synthesized and laid out anew in
the outline, pins and pin offsets of release 1.5, so that it can take the
compact derivative's place in the lane column with no change to the column's
pitch or wiring. It is signed off as ``gangway_dcr_sram4`` with the release
bars, and its pair ``gangway_pair_sram4`` abuts two copies at 1,103.76 um.
Two port figures change, because the corner turn loads a column in 16 reads
instead of 8: latency is 8 cycles longer and the stall margin 16 cycles
shorter, so a chip whose output can stall for more than 270 cycles in the
worst legal pattern drops a frame with this release where it did not with
release 1.5.

For chip integration, these change:

===================== ==========================================================================================================================
Item                  Release 1.6 against 1.5
===================== ==========================================================================================================================
memories              two 64 x 64 and two 1024 x 64 SRAMs (628,870 um2) in place of four 64 x 64 and four 512 x 64 (802,366 um2)
stall margin          270 cycles in the worst legal pattern, against 286 (the locked bench holds releases 1.0 to 1.5 to 278)
latency               4,199 cycles from the last pixel in to the last pixel out, against 4,191 (limit 4,500)
power on the workload 32.25 mW at typical, against 33.11 mW
input windows at slow lane_s_* setup -0.403 ns and hold 1.341 ns, cfg_* setup 4.657 ns and hold -1.147 ns (1.5: -0.288, 1.267, 4.974 and -1.177)
mean register arrival 1.825 ns at slow (1.5: 1.829 ns)
GDS and views         all new: LEF, GDS, netlist, Liberty at slow, typical and fast, and parasitics from the derivative's sign-off
===================== ==========================================================================================================================

``make sram4-lef-compare`` holds the LEF against release 1.5's and finds the
outline, pins and obstructions equal; only the pins' antenna figures differ
(``gangway_dcr.lef_compare.txt`` in the package).

These stay as they are:

=========================== ======================================================================================
Item                        Release 1.6 and 1.5
=========================== ======================================================================================
outline                     2,207.52 x 1,103.76 um, core inset 22.56 um east and west and 11.34 um north and south
pins and offsets            the same 271 pins, names, directions, layers and places, to the nanometre
abutment pitch              1,103.76 um
supply pins                 TopMetal1 straps at a 96.28 um pitch, fed at the same points
clocks, modes, port budgets unchanged, the constraints of releases 1.3 to 1.5
function, registers, ID     revision 4's function and register map, ID version 3
frame interval              4,352 cycles
scan                        8 chains, 6,575 flops; the order inside a chain follows the new placement
=========================== ======================================================================================

Timing at sign-off is +0.253 ns of setup at slow and +0.027 ns of hold at
fast, and the block drops 0.034% statically. ``make handoff
HANDOFF_RELEASE=1.6 RUN_NAME=NAME`` builds its package in
``build/sram4/handoff``, with its own spare-cell list (420 cells in 42
clusters, all free), and ``make handoff-check HANDOFF_RELEASE=1.6`` reads it
back.

Releases 1.7 to 1.9, revisions 6 and 7
--------------------------------------

Releases 1.7, 1.8 and 1.9 replace releases 1.4, 1.5 and 1.6 with the same
three parts carrying revisions 6 and 7 (run M1): the full-size part, the
compact derivative and the four-SRAM derivative. Each was synthesized and laid
out anew in the outline, pins, SRAM places and settings of the release that it
replaces, and is signed off with the release bars as ``gangway_dcr_rev6``,
``gangway_dcr_compact`` and ``gangway_dcr_sram4``, with its pair
``gangway_pair_rev6``, ``gangway_pair_compact`` or ``gangway_pair_sram4``. The
one change of function is in ``STATUS``: at an admission the frame's buffer
bit changes at the same edge as ``RECEIVING``, so a read no longer returns
``RECEIVING`` with the frame's buffer free. At a drop both still change one
edge before the sticky bit, and a frame admitted and dropped by one word
reads its buffer in use without ``RECEIVING`` for one edge, which releases
1.10 to 1.12 mend (interface specification, sections Registers and
Revisions). Releases 1.4 to 1.6 are built and packaged at commit
``d7e0e4a``, and releases 1.7 to 1.9 at commit ``d4a61c6``, where the
commands of their sections run.

For chip integration, these change:

============================= ====================== ====================== ======================
Item                          1.7 against 1.4        1.8 against 1.5        1.9 against 1.6
============================= ====================== ====================== ======================
cells, placement, tree,       all new                all new                all new
routing, GDS and views
mean register arrival at slow 1.997 ns (1.883)       1.829 ns (1.829)       1.728 ns (1.825)
input windows at slow,        -0.436, 1.468 ns       -0.023, 1.003 ns       -0.393, 1.185 ns
``lane_s_*`` setup and hold   (-0.231, 1.431)        (-0.288, 1.267)        (-0.403, 1.341)
input windows at slow,        4.493, -1.226 ns       3.988, -1.301 ns       4.361, -1.219 ns
``cfg_*`` setup and hold      (5.297, -1.164)        (4.974, -1.177)        (4.657, -1.147)
timing at sign-off, setup at  +0.903, +0.028 ns      +0.736, +0.042 ns      +0.196, +0.033 ns
slow and hold at fast         (+0.873, +0.022)       (+0.908, +0.030)       (+0.253, +0.027)
power on the workload         32.97 mW (33.28)       33.26 mW (33.11)       32.53 mW (32.25)
static drop                   0.059% (0.061%)        0.052% (0.047%)        0.038% (0.034%)
spare cells                   430 in 43 clusters,    430 in 43 clusters,    420 in 42 clusters,
                              all free (10 used)     all free               all free
scan                          8 chains, 6,905 flops, 8 chains, 6,905 flops, 8 chains, 6,575 flops,
                              order of the new       order of the new       order of the new
                              placement              placement              placement
============================= ====================== ====================== ======================

The figures of the release replaced are in parentheses. The chip's clock tree
must be balanced to the new mean arrival. Outline, pins and pin offsets,
abutment pitch, supply pins, clocks, modes and port budgets, the register map
and ``ID`` version 3, latency, stall margin and frame interval are those of
the release replaced. ``make handoff HANDOFF_RELEASE=1.7`` (``1.8``, ``1.9``)
``RUN_NAME=NAME`` builds each package in ``build/rev6/handoff``,
``build/compact/handoff`` or ``build/sram4/handoff``, and ``make
handoff-check`` with the same release reads it back. Each part's LEF is
compared with the one it stands in for (``make rev6-lef-compare`` against
release 1.3, ``compact-lef-compare`` against 1.7, ``sram4-lef-compare``
against 1.8).

Releases 1.10 to 1.12, revisions 8 and 9
----------------------------------------

Releases 1.10, 1.11 and 1.12 replace releases 1.7, 1.8 and 1.9 with the same
three parts carrying revisions 8 and 9 (run M2). Each was synthesized and laid
out anew in the outline, pins, SRAM places and settings of the release that it
replaces, and is signed off with the release bars as ``gangway_dcr_rev8``,
``gangway_dcr_compact`` and ``gangway_dcr_sram4``, with its pair
``gangway_pair_rev8``, ``gangway_pair_compact`` or ``gangway_pair_sram4``. The
one change of function is in ``STATUS``: every field of an admission or a drop
(``RECEIVING``, the frame's buffer bit and the drop's sticky bit) changes at
one edge, and a frame admitted and dropped by one word reads as received for
one edge (interface specification, sections Registers and Revisions).
A ``STATUS`` read therefore never returns a dropped frame's buffer free
without the drop's sticky bit.

For chip integration, these change:

============================= ====================== ====================== ======================
Item                          1.10 against 1.7       1.11 against 1.8       1.12 against 1.9
============================= ====================== ====================== ======================
cells, placement, tree,       all new                all new                all new
routing, GDS and views
mean register arrival at slow 1.994 ns (1.997)       1.866 ns (1.829)       1.709 ns (1.728)
input windows at slow,        -0.489, 1.176 ns       -0.308, 1.379 ns       -0.377, 1.159 ns
``lane_s_*`` setup and hold   (-0.436, 1.468)        (-0.023, 1.003)        (-0.393, 1.185)
input windows at slow,        4.161, -1.250 ns       3.939, -1.171 ns       4.977, -1.192 ns
``cfg_*`` setup and hold      (4.493, -1.226)        (3.988, -1.301)        (4.361, -1.219)
timing at sign-off, setup at  +0.845, +0.030 ns      +0.513, +0.027 ns      +0.388, +0.035 ns
slow and hold at fast         (+0.903, +0.028)       (+0.736, +0.042)       (+0.196, +0.033)
power on the workload         33.53 mW (32.97)       33.26 mW (33.26)       32.44 mW (32.53)
static drop                   0.062% (0.059%)        0.064% (0.052%)        0.047% (0.038%)
spare cells                   430 in 43 clusters,    430 in 43 clusters,    410 in 41 clusters,
                              all free               all free               all free
scan                          8 chains, 6,906 flops, 8 chains, 6,906 flops, 8 chains, 6,576 flops,
                              order of the new       order of the new       order of the new
                              placement              placement              placement
============================= ====================== ====================== ======================

The figures of the release replaced are in parentheses. The chip's clock tree
must be balanced to the new mean arrival. Outline, pins and pin offsets,
abutment pitch, supply pins, clocks, modes and port budgets, the register map
and ``ID`` version 3, latency, stall margin and frame interval are those of
the release replaced. ``make handoff HANDOFF_RELEASE=1.10`` (``1.11``,
``1.12``) ``RUN_NAME=NAME`` builds each package in ``build/rev8/handoff``,
``build/compact/handoff`` or ``build/sram4/handoff``, and ``make
handoff-check`` with the same release reads it back. Each part's LEF is
compared with the one it stands in for (``make rev8-lef-compare`` against
release 1.3, ``compact-lef-compare`` against 1.10, ``sram4-lef-compare``
against 1.11).

Placement
---------

============================ ========================================================
Item                         Value
============================ ========================================================
Die (LEF ``SIZE``)           2,419.20 x 1,209.60 um, 2.926 mm2, exactly 2:1
Core                         2,374.08 x 1,186.92 um, inset 22.56 um east and west and
                             11.34 um north and south
Orientation                  R0 (``N``) for every copy; no copy is mirrored
Abutment pitch               1,209.60 um, the die height, with no gap between copies
Halo kept by the chip        20 um on the west and east edges, for the escapes of the
                             Metal3 pins; none at a joint between two copies; 20 um
                             south of the lowest copy and north of the highest
Layers used by the block     Metal1 to Metal5 for cells and signals, TopMetal1 for the
                             supply pins; TopMetal2 is left to the chip
============================ ========================================================

The lane pins lie in the lane corridor on Metal4, 0.2 um wide and 0.72 um
deep, on the south edge (``lane_s_*``) and the north edge (``lane_n_*``). Each
north pin lies at exactly the x of its south partner, so a copy placed at the
pitch above another joins its ``lane_s_*`` pins to the lower copy's
``lane_n_*`` pins by abutment alone. The pins are taken lane by lane, 16 data
bits and then ``valid``, ``first`` and ``last``, and pin i (0 to 75) sits at
x = 122.56 + (i + 0.5) x 180 / 76 um, rounded to the 0.48 um track grid. The
first pin (``data[0]``) is at x = 123.84 um and the last (``last[3]``) at
x = 301.44 um, with steps of 2.40 um and five of 1.92 um. The LEF gives every
pin exactly.

.. image:: images/gangway_pair_routed.png
   :alt: routed gangway_pair, u_lane0 to the south and u_lane1 abutted to its north

The abutment top ``gangway_pair`` (run R5) holds two copies, ``u_lane1``
directly above ``u_lane0``, with the 76 lane nets joined pin to pin and the
chip's TopMetal2 straps across both. Its stream and register ports are two-wide
buses, and index 0 of each (``m_axis_*[0]``, ``m_axis_tdata[15:0]``,
``cfg_req[0]``, ``cfg_we[0]``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``,
``cfg_ack[0]``, ``cfg_rdata[31:0]``, ``scan_in[7:0]``, ``scan_out[7:0]``)
belongs to ``u_lane0`` and index 1 to ``u_lane1``.

==================== ========== ================================================================
Pins                 Layer      Place
==================== ========== ================================================================
``lane_s_*``         Metal4     south edge, x 123.84 to 301.44 um
``lane_n_*``         Metal4     north edge, bit i at the x of bit i of the south port
``m_axis_*``         Metal3     east edge, at 4.2 um pitch around mid-height
``clk``              Metal3     west edge, y = 604.80 um
other west pins      Metal3     ``cfg_*``, ``cfg_clk``, resets and ``scan_*``, 4.2 um pitch
                                around ``clk``
``VDD``, ``VSS``     TopMetal1  vertical straps 6 um wide over the full height
==================== ========== ================================================================

Clock
-----

``clk`` (115 MHz) and ``cfg_clk`` (50 MHz) are asynchronous. The block's own
tree delivers ``clk`` from its pin to every register and SRAM clock pin. Its
port budgets count from the mean clock arrival at the block's registers, so
the chip's lane logic, stream logic and clock tree must be balanced to that
mean, at the block's ``clk`` pin, at every corner.

========= =========================== ============================= =====================
Corner    Mean arrival, ``clk``       Insertion range, ``clk``      Mean, ``cfg_clk``
========= =========================== ============================= =====================
slow      1.503 ns                    1.504 to 1.794 ns             0.464 ns
typical   0.952 ns                    0.940 to 1.129 ns             0.292 ns
fast      0.636 ns                    0.621 to 0.773 ns             0.198 ns
========= =========================== ============================= =====================

The mean arrivals are the sign-off command's figures (``clock_arrival_*``),
taken without derates. The insertion ranges are late arrivals with the 5%
derate over all 6,675 flop and eight SRAM clock pins, from ``make
clock-tree-corners`` on the sign-off extraction. The skew is 0.291 ns at slow
against the limit of 0.6 ns. The eight SRAM clock pins arrive within 16 ps of
the mean, against the limit that none comes more than 0.35 ns before it.

At the pair, where the chip's tree reaches both blocks through its own
buffers, the mean arrival of the blocks' registers from the pair's ``clk``
pin is 1.743 ns at slow and 0.757 ns at fast (``make pair-flat``).

Port budgets
------------

Each budget is the time outside the block, on the port's clock, counted from
that clock's mean register arrival, in functional mode. The chip must meet the
budget at its side for setup, and launch no earlier than the mean arrival for
hold. In scan shift every port has 8.0 ns at 25 MHz.

==================================================== =========== ========== ==========
Ports                                                Clock       Max (ns)   Min (ns)
==================================================== =========== ========== ==========
``lane_s_*`` in, ``lane_n_*`` out                    ``clk``     4.35       0.0
``m_axis_tready`` in, ``m_axis_t*`` out              ``clk``     3.9        0.0
``cfg_req``, ``cfg_we``, ``cfg_addr``,               ``cfg_clk`` 8.0        0.0
``cfg_wdata`` in, ``cfg_ack``, ``cfg_rdata`` out
``scan_in[0..6]``, ``scan_out[0..6]``                ``clk``     8.0        0.0
``scan_in[7]``, ``scan_out[7]``                      ``cfg_clk`` 8.0        0.0
``rst_n``, ``cfg_rst_n``                             none        one period of their clock,
                                                                            asynchronous
==================================================== =========== ========== ==========

The views then demand the following windows at the inputs (``make
port-window``, at 0.1 ns of clock and data transition, worst over the pins of
each interface). Setup and hold are from the clock edge at the block's pin. The
window is the time, from the mean register arrival of the capturing edge, in
which the data must be stable. A launch at the mean arrival with a clock to
output of at least 0 meets hold at every corner.

========= ================================= =========== ========= ======== ====================
Corner    Inputs                            Clock       Setup     Hold     Stable, from mean
========= ================================= =========== ========= ======== ====================
slow      ``lane_s_*``                      ``clk``     0.134     0.766    -1.637 to -0.736
slow      ``m_axis_tready``                 ``clk``     1.696     0.518    -3.198 to -0.984
slow      ``cfg_*`` inputs                  ``cfg_clk`` 4.811     -1.211   -5.275 to -1.676
typical   ``lane_s_*``                      ``clk``     0.014     0.539    -0.966 to -0.412
typical   ``m_axis_tready``                 ``clk``     1.003     0.350    -1.955 to -0.602
typical   ``cfg_*`` inputs                  ``cfg_clk`` 2.944     -0.727   -3.237 to -1.020
fast      ``lane_s_*``                      ``clk``     -0.052    0.395    -0.583 to -0.241
fast      ``m_axis_tready``                 ``clk``     0.641     0.256    -1.277 to -0.379
fast      ``cfg_*`` inputs                  ``cfg_clk`` 1.922     -0.466   -2.119 to -0.664
========= ================================= =========== ========= ======== ====================

Power
-----

The straps on TopMetal1 are the block's supply pins, VDD and VSS pairs of
6 um straps 8 um apart at a pitch of 96.71 um, set so that one pair lies on
the center channel. The chip runs TopMetal2 straps across them in VDD
and VSS pairs every 200 um, VDD a quarter of that pitch above the core's south
edge and VSS three quarters, and joins them at every crossing. Those 150 + 150
crossings are the feed points of the block's drop analysis
(``signoff/gangway_dcr.power.toml``, written by the grid stage). The block
keeps its static drop within 1.5% per rail (0.054% in run R5), and the chip's
own grid may take 0.5%. Beside a TopMetal2 line wider than 5 um, a parallel
run of more than 50 um keeps 5 um of spacing; the pair's straps pass that
check (``make tm2-spacing``).

Reset, scan and the idle lane
-----------------------------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and are released
inside the block through synchronizers. Their minimum lengths (60 ns and 40 ns)
and the outcome of each reset alone are given in the interface specification
(section Resets).

In functional operation ``scan_en`` and ``scan_mode`` must be tied low, and
``scan_out`` is not observed. In scan shift both clocks run at 25 MHz with
``scan_en`` and ``scan_mode`` high. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``cfg_clk``, with lengths of 953, 954, 953, 954, 953, 954, 954 and
84 flops. ``gangway_dcr.scan.txt`` in the hand-off lists each chain's ports,
length, clock and flops in shift order.

Lane 3 carries no data into the north neighbour, since each copy takes lane 0
and forwards lanes 1 to 3 shifted down by one. The block drives its 19 north
lane 3 outputs (``lane_n_data[48..63]``, ``lane_n_valid[3]``,
``lane_n_first[3]``, ``lane_n_last[3]``) low from one tie cell, and their
views have no arc.

Hand-off views
--------------

``make handoff RUN_NAME=NAME`` builds ``build/eco1/handoff`` from the
signed-off block of release 1.1 (``HANDOFF_RELEASE=1.0`` builds the package
of release 1.0 in ``build/handoff``). Its manifest names the release and the
revision. It refuses a layout whose GDS, DEF or constraints differ from those
that the block's sign-off read. ``MANIFEST.txt`` gives each file's commit,
run, size and digest. ``make handoff-check`` reads the package back with the
timer and the layout viewer, and compares the pins, outline and obstructions
with the final layout.

========================================== ====================================================
File                                       Contents
========================================== ====================================================
``gangway_dcr.gds``                        merged layout with the standard cells and SRAMs
``gangway_dcr.lef``                        abstract, with obstructions on Metal1 to TopMetal1
``gangway_dcr.v``                          final netlist with its scan chains
``gangway_dcr_{slow,typ,fast}.lib``        timing views, each written in a session of its own
                                           without a driving cell on the clocks
``gangway_dcr_{slow,typ,fast}.spef``       the sign-off extraction at each corner
``gangway_dcr.{func,shift}.CORNER.sdc``    constraints of each mode, with the clock
                                           reference resolved to a register clock pin, which
                                           a standard timer reads with nothing else
``gangway_dcr.scan.txt``                   scan chains
``gangway_dcr.lef_compare.txt``            the LEF against that of release 1.0 (1.1 for the
                                           130 MHz grade and revision 3)
``gangway_dcr.spares.txt``                 revision 3's spare cells, with master, place and
                                           orientation (in release 1.4 also cluster and use)
``gangway_dcr.spare_use.txt``              release 1.4: spares used and free by cluster and kind
``gangway_dcr.gds_compare.txt``            release 1.4: each GDS layer against release 1.3
``abutment/``                              the pair's flat timing, lane comparison, TopMetal2
                                           spacing and sign-off summary
``signoff/``                               the block's sign-off report and summary
========================================== ====================================================

Pair sign-off figures
---------------------

The pair's sign-off command counts the input budgets from the clock at the
pair's pin, because every register of the pair sits inside the blocks'
Liberty views, and so it reports hold misses at block inputs fed straight from
pair inputs, in functional and in shift mode alike. This stays open in
``signoff/pending`` as two rows of the command's, one for each mode.
The project's flat timing of the pair (``make pair-flat``) counts the budgets
from the blocks' mean register arrival and stands in for it, with the views
against flat timing on every lane path (``make lane-slack``). The table gives
each pair's figures at slow, typical and fast, in ns, and the lane comparison
at slow and fast.

==================== ======= ============ ==================== ==================== ====================== =============
Pair                 Release Mean arrival Sign-off command's   Flat timing,         Flat timing, hold      Lanes against
                             at slow      input hold           worst hold           from the pair's inputs flat timing
==================== ======= ============ ==================== ==================== ====================== =============
gangway_pair         1.0     1.503        -1.213/-0.803/-0.568 +0.122/+0.063/+0.024 +0.441/+0.252/+0.084   24 ps/7 ps
gangway_pair_eco1    1.1     1.503        -1.213/-0.803/-0.568 +0.122/+0.063/+0.024 +0.441/+0.252/+0.084   24 ps/7 ps
gangway_pair_130     1.2     1.579        -1.314/-0.886/-0.643 +0.139/+0.080/+0.032 +0.420/+0.221/+0.079   25 ps/8 ps
gangway_pair_lp      1.3     1.883        -1.727/-1.136/-0.803 +0.150/+0.093/+0.015 +0.264/+0.129/+0.040   40 ps/28 ps
gangway_pair_eco2    1.4     1.883        -1.727/-1.136/-0.803 +0.150/+0.093/+0.015 +0.268/+0.126/+0.039   40 ps/28 ps
gangway_pair_compact 1.5     1.829        -1.580/-1.038/-0.718 +0.121/+0.067/+0.027 +0.353/+0.179/+0.060   37 ps/26 ps
gangway_pair_sram4   1.6     1.825        -1.647/-1.071/-0.759 +0.185/+0.113/+0.045 +0.337/+0.204/+0.065   19 ps/8 ps
gangway_pair_rev6    1.7     1.997        -1.736/-1.114/-0.770 +0.152/+0.082/+0.028 +0.420/+0.249/+0.108   10 ps/5 ps
gangway_pair_compact 1.8     1.829        -1.621/-1.056/-0.732 +0.131/+0.075/+0.042 +0.368/+0.218/+0.106   14 ps/7 ps
gangway_pair_sram4   1.9     1.728        -1.531/-1.004/-0.702 +0.197/+0.108/+0.040 +0.363/+0.198/+0.069   9 ps/5 ps
gangway_pair_rev8    1.10    1.994        -1.630/-1.061/-0.750 +0.144/+0.086/+0.030 +0.524/+0.309/+0.114   22 ps/8 ps
gangway_pair_compact 1.11    1.866        -1.646/-1.097/-0.784 +0.119/+0.071/+0.027 +0.383/+0.197/+0.080   6 ps/4 ps
gangway_pair_sram4   1.12    1.709        -1.489/-0.986/-0.730 +0.130/+0.077/+0.045 +0.390/+0.225/+0.072   11 ps/6 ps
==================== ======= ============ ==================== ==================== ====================== =============

The figures come from runs R5 and R7 (releases 1.0 and 1.1), G4 (1.2), L2
(1.3), E2 (1.4), C3 (1.5), F3 (1.6), M1 (1.7 to 1.9) and M2 (1.10 to 1.12),
and the release runs repeat them. The
sign-off command's figures are the same in functional and shift mode. Flat
timing and the lane comparison of releases 1.6 to 1.12 read the Liberty that
the block's sign-off reads, those of releases 1.0 to 1.5 the kit's.

Open items
----------

- The pair's sign-off command counts the input budgets from the clock at the
  pair's pin, since the blocks' registers sit inside their views, and reports
  hold misses at block inputs fed straight from pair inputs (-1.213 ns at slow,
  -0.568 ns at fast, runs R5 and R8). The project's flat timing of the pair,
  which counts them from the blocks' mean register arrival, meets hold there
  by +0.441 ns at slow and +0.084 ns at fast (runs R5 and R8).
- The block's fastest hold figure is +0.033 ns (sign-off, fast corner), and
  +0.024 ns inside the blocks in flat timing of the pair.
- Five mutants of the testbench draws survive (runs B3, R5 and R8). None changes an
  output that an input sequence can reach.
