# settings of the 130 MHz grade of gangway_dcr, read by flow/setup.tcl after
# its own; everything not named here is the 115 MHz part's

# The grade takes over the outline of releases 1.0 and 1.1, which was derived
# from the first synthesis at 53% (the plan, "Outline"), so that chip
# integration can swap one part for the other: core 2,374.08 x 1,186.92 um in
# a die of 2,419.20 x 1,209.60 um.
set core_size {2374.08 1186.92}

# clock tree
set bank_clock_subtree 1
