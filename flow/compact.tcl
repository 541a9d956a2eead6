# settings of the compact derivative of revision 4, read by flow/setup.tcl
# after its own; everything not named here is release 1.0's

# floorplan
# The core is fixed at 4,505 sites by 286 rows, which with the margins of the
# earlier releases gives the 2:1 die of 2,207.52 x 1,103.76 um (the plan,
# "Compact derivative"). The region widths and band heights come from the
# placed cell area of revision 3 by region.
set core_size {2162.40 1081.08}
set core_utilization 0.65
set west_interface_width 66.0
set lane_corridor {66.0 196.0}
set center_channel 84.0
set east_edge_width 60.0
set multiplier_channel 178.0

# power grid
set metal5_strap_pitch 226.8

# placement
# The corner-turn channels take the capture registers, their gates and hold
# buffers after placement, so global placement fills them to 40% at most.
set place_density 0.65
set corner_turn_density 0.40

# spare cells, as in revision 3
set spare_cells 1
set spare_prefix spare_
set spare_fraction 0.013
set spare_cluster {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2
  sg13g2_buf_2 sg13g2_and2_1 sg13g2_o21ai_1 sg13g2_mux2_1}

# clock tree
set capture_gates_follow 1
