190d158bf677fae8bb07e9153bb187387578feecd97b60f8af459ea5024f3f8f  build/fdt_top/6_final/final.def
c9ec2f167727b17ecd514df6f26bbdebf295204990f78cf886429dfc76a592ba  build/fdt_top/6_final/final.v
dc48690abed7df62a78c2206ba824597c532553af21899c2d682962c804fa2ed  build/fdt_lane/abstract/fdt_lane.lef
aed20ec17f372db03574780ff872faa8a92387aba5ed0bf0710d03da1faf010e  build/fdt_lane/abstract/fdt_lane_SS.lib
ce5ea28614edc2f276bd67cdf6f5dafb6dd5fae14bcc437260af956c5e99fc68  build/fdt_lane/abstract/fdt_lane_TT.lib
37fd41b8ffa5303768c66dbd927c79dce7c8fdc89e278b18cbd8865ac6002e70  build/fdt_lane/abstract/fdt_lane_FF.lib
5beb039c38db8d6a6d498f78068a27942834267da2fde418911085a5bd62f7aa  build/fdt_lane/abstract/fdt_lane_SS.latency
a199d5b7ca799fda7ce6227cbddbacf96fb578fe05f12fe697e80a23ae516133  build/fdt_lane/abstract/fdt_lane_TT.latency
e8a76da6f941b5ce0345ecf82edaf15b5ee9972952a9cf5fd8212bbb2150bcbc  build/fdt_lane/abstract/fdt_lane_FF.latency
