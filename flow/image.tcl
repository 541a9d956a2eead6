set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set build_dir $::env(FLOW_BUILD)
set stage $::env(IMAGE_STAGE)

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $lef_dir/$master.lef
}
read_def $build_dir/$stage.def

save_image -width 2400 $build_dir/$stage.png
save_image -width 480 $build_dir/${stage}_small.png
