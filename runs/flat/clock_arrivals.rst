====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
sink                                                  kind   count  SS (ps)         SS late  SS assumed  FF (ps)         FF late  FF assumed
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
u_slice0/clk                                          port   1      235.5           251.3    250         149.7           159.5    150
u_slice1/clk                                          port   1      235.9           251.6    250         150.0           159.8    150
u_slice2/clk                                          port   1      234.4           250.0    250         148.7           158.4    150
u_slice3/clk                                          port   1      233.6           249.2    250         148.0           157.7    150
u_correlator/clk                                      port   1      134.0           142.5    120         78.8            83.7     75
u_slice0 flops                                        flops  2122   443.9 to 465.0  499.8                274.8 to 291.2  311.0
u_slice0/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      433.5           462.6                268.1           285.5
u_slice0/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      433.2           462.4                267.8           285.2
u_slice0/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      438.1           467.9                273.0           291.1
u_slice0/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      438.1           467.8                273.0           291.0
u_slice1 flops                                        flops  2122   444.3 to 465.4  500.2                275.1 to 291.6  311.4
u_slice1/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      433.8           463.0                268.4           285.8
u_slice1/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      433.6           462.7                268.1           285.6
u_slice1/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      438.5           468.3                273.4           291.4
u_slice1/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      438.4           468.2                273.3           291.3
u_slice2 flops                                        flops  2122   442.8 to 463.9  498.6                273.8 to 290.3  310.0
u_slice2/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      432.4           461.4                267.1           284.4
u_slice2/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      432.1           461.1                266.9           284.2
u_slice2/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      437.0           466.7                272.1           290.0
u_slice2/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      437.0           466.6                272.0           289.9
u_slice3 flops                                        flops  2122   442.0 to 463.1  497.7                273.1 to 289.6  309.2
u_slice3/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      431.6           460.5                266.4           283.7
u_slice3/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      431.3           460.3                266.2           283.4
u_slice3/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      436.2           465.8                271.4           289.3
u_slice3/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      436.2           465.7                271.3           289.2
u_correlator flops                                    flops  4373   388.5 to 465.0  497.8                238.0 to 305.1  325.8
u_correlator/g_accum_ram[0].u_ram.u_macro/clk         macro  1      413.4           440.8                254.9           271.2
u_correlator/g_accum_ram[1].u_ram.u_macro/clk         macro  1      429.7           459.1                266.0           283.5
u_correlator/g_accum_ram[2].u_ram.u_macro/clk         macro  1      446.9           476.5                279.4           297.3
u_correlator/g_accum_ram[3].u_ram.u_macro/clk         macro  1      449.8           479.6                282.0           300.2
u_correlator/g_accum_ram[4].u_ram.u_macro/clk         macro  1      433.8           462.8                273.5           291.3
u_correlator/g_accum_ram[5].u_ram.u_macro/clk         macro  1      440.3           470.9                280.6           299.6
u_correlator/u_detect/u_idft.u_rf0.u_macro/rclk       macro  1      416.5           445.5                259.7           277.1
u_correlator/u_detect/u_idft.u_rf0.u_macro/wclk       macro  1      417.6           446.6                260.7           278.1
u_correlator/u_detect/u_idft.u_rf1.u_macro/rclk       macro  1      413.1           441.6                256.4           273.3
u_correlator/u_detect/u_idft.u_rf1.u_macro/wclk       macro  1      411.6           438.7                249.6           265.4
top flops                                             flops  4525   417.3 to 488.3  525.8                246.7 to 313.6  336.8
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
