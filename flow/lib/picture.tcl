source flow/lib/flow.tcl
source flow/[flow_env BLOCK]/setup.tcl

read_lefs
read_def [flow_env PICTURE_DEF]
save_image -resolution 0.1 [flow_env PICTURE_FILE]
