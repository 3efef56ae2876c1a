====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
sink                                                  kind   count  SS (ps)         SS late  SS assumed  FF (ps)         FF late  FF assumed
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
u_slice0/clk                                          port   1      233.2           248.7    250         147.3           156.9    150
u_slice1/clk                                          port   1      233.0           248.6    250         147.2           156.8    150
u_slice2/clk                                          port   1      229.9           245.1    250         144.1           153.4    150
u_slice3/clk                                          port   1      229.8           245.0    250         144.0           153.3    150
u_correlator/clk                                      port   1      133.7           142.2    120         78.7            83.5     75
u_slice0 flops                                        flops  2122   436.2 to 476.6  511.0                267.5 to 298.0  318.3
u_slice0/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      433.5           463.3                267.9           285.4
u_slice0/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      433.8           463.6                268.1           285.6
u_slice0/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      439.8           470.4                274.3           292.6
u_slice0/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      440.0           470.7                274.5           292.8
u_slice1 flops                                        flops  2122   436.1 to 476.5  510.9                267.5 to 297.9  318.3
u_slice1/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      433.4           463.2                267.8           285.3
u_slice1/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      433.7           463.5                268.0           285.5
u_slice1/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      439.7           470.3                274.2           292.5
u_slice1/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      439.9           470.5                274.5           292.8
u_slice2 flops                                        flops  2122   433.0 to 473.3  507.4                264.3 to 294.7  314.9
u_slice2/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      430.2           459.7                264.7           281.9
u_slice2/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      430.5           460.0                264.9           282.1
u_slice2/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      436.5           466.8                271.1           289.1
u_slice2/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      436.7           467.0                271.3           289.4
u_slice3 flops                                        flops  2122   432.8 to 473.2  507.2                264.2 to 294.6  314.7
u_slice3/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      430.1           459.5                264.5           281.8
u_slice3/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      430.4           459.8                264.7           282.0
u_slice3/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      436.3           466.6                270.9           289.0
u_slice3/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      436.6           466.9                271.2           289.2
u_correlator flops                                    flops  4373   388.2 to 464.7  497.6                237.9 to 305.0  325.6
u_correlator/g_accum_ram[0].u_ram.u_macro/clk         macro  1      413.1           440.5                254.7           271.0
u_correlator/g_accum_ram[1].u_ram.u_macro/clk         macro  1      429.4           458.9                265.9           283.4
u_correlator/g_accum_ram[2].u_ram.u_macro/clk         macro  1      446.7           476.2                279.3           297.2
u_correlator/g_accum_ram[3].u_ram.u_macro/clk         macro  1      449.5           479.3                281.9           300.0
u_correlator/g_accum_ram[4].u_ram.u_macro/clk         macro  1      433.5           462.5                273.3           291.1
u_correlator/g_accum_ram[5].u_ram.u_macro/clk         macro  1      440.0           470.6                280.5           299.5
u_correlator/u_detect/u_idft.u_rf0.u_macro/rclk       macro  1      416.2           445.2                259.6           276.9
u_correlator/u_detect/u_idft.u_rf0.u_macro/wclk       macro  1      417.3           446.3                260.6           277.9
u_correlator/u_detect/u_idft.u_rf1.u_macro/rclk       macro  1      412.8           441.3                256.2           273.1
u_correlator/u_detect/u_idft.u_rf1.u_macro/wclk       macro  1      411.3           438.4                249.4           265.3
top flops                                             flops  4525   416.5 to 487.7  522.2                247.6 to 310.9  332.6
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
