set lef_dir $::env(PLATFORM_DIR)/lef
set build_dir $::env(PAIR_BUILD)

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $::env(VIEWS_DIR)/gangway_dcr.lef
read_def $build_dir/6_final.def

save_image -width 2400 $build_dir/6_final.png
save_image -width 480 $build_dir/6_final_small.png
