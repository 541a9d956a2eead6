# settings of the four-SRAM derivative, read by flow/setup.tcl after its own;
# everything not named here is release 1.0's

# floorplan
# The die, core, margins and region widths are release 1.5's, so that the
# pins land at its offsets. Each column holds one coefficient SRAM and one
# frame SRAM, and the multiplier channel keeps release 1.5's height.
set core_size {2162.40 1081.08}
set core_utilization 0.65
set sram_stack four
set west_interface_width 66.0
set lane_corridor {66.0 196.0}
set center_channel 84.0
set east_edge_width 60.0
set multiplier_channel 178.0

# power grid
set metal5_strap_pitch 226.8

# placement
set place_density 0.65

# spare cells, as in revision 3
set spare_cells 1
set spare_prefix spare_
set spare_fraction 0.013
set spare_cluster {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2
  sg13g2_buf_2 sg13g2_and2_1 sg13g2_o21ai_1 sg13g2_mux2_1}

# clock tree
# The frame SRAMs' reads leave the least margin, so their clock pins come one
# buffer ahead of their leaves (flow/route.tcl).
set capture_gates_follow 1
set frame_clock_lead 1
