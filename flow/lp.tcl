# settings of revision 3 of gangway_dcr, read by flow/setup.tcl after its
# own; everything not named here is release 1.0's

# floorplan
# Revision 3 keeps the outline of releases 1.0 and 1.1 (the plan, "Outline"):
# core 2,374.08 x 1,186.92 um in a die of 2,419.20 x 1,209.60 um.
set core_size {2374.08 1186.92}

# placement
# spare cells for metal-only fixes: about 1% of the final cells (1.3% of
# those at global placement, which repair and the tree grow by a third), in clusters of
# gates, inverters, buffers and a multiplexer, inputs tied low
set spare_cells 1
set spare_prefix spare_
set spare_fraction 0.013
set spare_cluster {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2
  sg13g2_buf_2 sg13g2_and2_1 sg13g2_o21ai_1 sg13g2_mux2_1}

# clock tree
set capture_gates_follow 1
