# settings of the 130 MHz grade of gangway_dcr, read by flow/setup.tcl after
# its own; everything not named here is the 115 MHz part's

# The grade takes over the outline of releases 1.0 and 1.1, which was derived
# from the first synthesis at 53% (the plan, "Outline"), so that chip
# integration can swap one part for the other: core 2,374.08 x 1,186.92 um in
# a die of 2,419.20 x 1,209.60 um.
set core_size {2374.08 1186.92}

# clock tree
set bank_clock_subtree 1

# reset tree
# clusters of at most eight pins within 150 um, and a repeater on any wire
# over 500 um
set reset_tree 1
set reset_tree_synchronizers {u_rst_sync_core u_rst_sync_cfg}
set reset_tree_fanout 8
set reset_tree_leaf_diameter 150.0
set reset_tree_max_wire 500.0
set reset_tree_leaf_buffer sg13g2_buf_4
set reset_tree_buffer sg13g2_buf_8
set reset_tree_side_buffer sg13g2_buf_2
