C1: compact derivative, first floorplan
=======================================

The compact derivative of revision 4 synthesized from revision 4's sources
and laid out with ``flow/compact.tcl`` of commit ``e6e336a`` (``make
compact-gds``), then signed off as ``gangway_dcr_compact``. This floorplan
routed clean and met every limit, but its corner-turn channel L ended at
86.5%, so the layout was redone in run C3.

Synthesis and floorplan
-----------------------

Synthesis at 8.695 ns with the platform Liberty that sign-off reads gave
35,274 standard cells (32,769 without buffers and ties), 6,905 of them
registers and 266 clock gates, and 610,772 um2 of cells. With every flop at
the size of its scan twin that is 711,294 um2 (revision 3: 710,748 um2 on
the kit's Liberty), and with the SRAMs' 802,366 um2 the floorplan stage gives
64.7% of the 2,337,727 um2 core::

  cell area 711294 um2 after scan, sram area 802366 um2, core 2162.40 x 1081.08 um, utilization 64.7%
  lane 0 input flops 19, feedthrough flops 57
  east output flops 19
  TopMetal1 straps: pitch 96.28 um, offset 14.28 um

The regions were sized from revision 3's placed cell area (``make
compact-budget``), as the plan derives in the section Compact derivative.

Placement and global routing
----------------------------

=========================== ============== ============== ==============
Region                      Revision 3     C1 placed      C1 routed
=========================== ============== ============== ==============
west interface              34.5%          48.5%          n/a
lane corridor               37.8%          53.1%          n/a
west logic                  34.8%          56.8%          n/a
center channel              45.0%          54.4%          n/a
east edge                   2.6%           28.9%          n/a
multiplier channel L / R    41.2 / 43.9%   49.8 / 58.9%   54.1 / 62.3%
middle band L / R           52.0 / 55.1%   63.1 / 67.2%   65.6 / 71.0%
corner-turn channel L / R   49.1 / 55.4%   61.2 / 59.5%   86.5 / 67.5%
whole core                  54.8%          66.1%          68.5%
=========================== ============== ============== ==============

Placed slack on ideal clocks was +0.799 ns at slow (an SRAM read into a bank
capture register), and after the tree the clock spanned 1.586 to 1.814 ns on
placement estimates. The global route's last overflow figure was 600 tracks
over the adjusted capacity on 524 gcell edges, against 475 for revision 3's
layout (run L2) by the same figure. The congestion report put most of it at
the west end of corner-turn channel R, horizontal (87 tracks), where bank 0
and 1 data cross the center channel to the read multiplexers placed there,
and vertical in the center channel (31 tracks). Detailed routing was clean.

Sign-off
--------

``signoff run signoff/gangway_dcr_compact.toml --release -j 7`` passed every
check but ``record``, which had no row yet::

  figures: bench_frame_cycles=4352 bench_latency_cycles=4191 synth_cells=35274 die_area_um2=2.4366e+06
    core_area_um2=2.3377e+06 cell_area_um2=7.9993e+05 wire_length_um=3.131e+06 power_mw=33.173
    setup_slack_ns=0.31925 hold_slack_ns=0.02033
  PASS  ir      drop/VDD 0.049333 % (at most 1.5), drop/VSS 0.04575 %
  PASS  goals   4 of 4 items passed

The clock tree on the sign-off extraction spanned 1.933 to 2.214 ns at slow,
a skew of 0.280 ns.

What failed
-----------

The floorplan check on the final DEF (``make block-floorplan RELEASE=1.5``)
failed on ``corner_turn_channel_L: utilization 86.5% is over 75%``. Global
placement fills the corner-turn channels to about 60% with logic that has no
place of its own there (80 row-pass cells and 164 repair buffers in channel
L). The tree step then moves the capture registers and their gates to the
SRAM pins, and hold repair adds 177 buffers beside them. Run C2 tried larger
channels, and run C3 keeps the channels partly free at global placement.
