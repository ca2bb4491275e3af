source flow/lib/flow.tcl
source flow/[flow_env BLOCK]/setup.tcl

# The routed layout at a resolution that fits the README, in um a pixel
read_lefs
read_def [flow_env PICTURE_DEF]
save_image -resolution [flow_env PICTURE_RESOLUTION 1.28] [flow_env PICTURE_FILE]
