295319f35694053a521d90b950465889542f5069e67aa9740c26152619d1c7d5  build/fdt_top/6_final/final.def
89b492740fa53a076b33ec3c56a77a21c26229fc2b8aa1bb0b0bbee954104787  build/fdt_top/6_final/final.v
2adb443a96eb99b2de78e7f6731d1e799482aa1ea0145643adc8d1a0988c45c5  build/fdt_lane/abstract/fdt_lane.lef
b0bc391d084949c00fcb9f9555d296bdacadef12a33196c0d1ff445635f037b3  build/fdt_lane/abstract/fdt_lane_SS.lib
eb490ad752f8c32c7ba179e5eed2b00e009311e2429c41e36e0cf7a732cc7cb1  build/fdt_lane/abstract/fdt_lane_SS.latency
c2ea25ca79d06ea79280dbcda17ffab8593c95fcafca808a4c1f33e8d7be76db  build/fdt_lane/abstract/fdt_lane_TT.lib
373fa6e41479bb63507306edb65b12fc69fafd27865520252af17d3558576fd4  build/fdt_lane/abstract/fdt_lane_TT.latency
8f4fc8d030d7888e71456a55d696a25df2aae1b03bf5d5a901f29a3d154a0124  build/fdt_lane/abstract/fdt_lane_FF.lib
2a198180d8fcd5d4cfefc3c76488bac51d6d00b8bc5197811d2e144176def594  build/fdt_lane/abstract/fdt_lane_FF.latency
