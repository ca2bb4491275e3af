190d158bf677fae8bb07e9153bb187387578feecd97b60f8af459ea5024f3f8f  build/fdt_top/6_final/final.def
c9ec2f167727b17ecd514df6f26bbdebf295204990f78cf886429dfc76a592ba  build/fdt_top/6_final/final.v
