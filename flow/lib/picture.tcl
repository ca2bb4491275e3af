source flow/lib/flow.tcl
source flow/[flow_env BLOCK]/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def [flow_env PICTURE_DEF]
save_image -resolution 0.1 [flow_env PICTURE_FILE]
