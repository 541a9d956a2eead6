# layout stages: what laypnr adds to OpenROAD's commands

# estimates that foretell extraction by the given rules
proc predict_extraction {rules} {
  set_extraction_rules_file $rules
}

# Without a bound the tree builder spends skew on data paths. A bound of 0
# builds no skew on purpose and keeps timing repair off the tree.
set tree_options {-max_skew 0}

# Evens out the clock trees on the parasitics at hand. The global routes
# lead some clock nets round congestion that the tree builder did not see.
proc balance_clocks {} {
  repair_clock_tree -max_skew 0.1
}
