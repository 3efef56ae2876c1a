====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
sink                                                  kind   count  SS (ps)         SS late  SS assumed  FF (ps)         FF late  FF assumed
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
u_slice0/clk                                          port   1      266.6           283.5    250         163.9           174.2    150
u_slice1/clk                                          port   1      268.4           285.4    250         165.6           176.0    150
u_slice2/clk                                          port   1      279.9           297.4    250         174.8           185.5    150
u_slice3/clk                                          port   1      278.2           295.6    250         173.2           183.8    150
u_correlator/clk                                      port   1      135.0           143.6    120         78.6            83.4     75
u_slice0 flops                                        flops  2051   468.5 to 500.5  535.4                284.1 to 308.1  328.7
u_slice0/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      469.0           500.2                285.4           303.6
u_slice0/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      469.3           500.6                285.7           304.0
u_slice0/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      475.4           507.5                292.1           311.2
u_slice0/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      474.9           507.0                291.6           310.6
u_slice1 flops                                        flops  2051   470.3 to 502.2  537.2                285.9 to 309.9  330.6
u_slice1/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      470.7           502.1                287.2           305.5
u_slice1/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      471.1           502.4                287.5           305.8
u_slice1/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      477.2           509.4                293.9           313.0
u_slice1/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      476.7           508.8                293.4           312.5
u_slice2 flops                                        flops  2051   481.9 to 513.9  549.3                295.0 to 319.0  340.0
u_slice2/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      482.4           514.2                296.3           315.0
u_slice2/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      482.7           514.5                296.6           315.3
u_slice2/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      488.8           521.4                303.0           322.5
u_slice2/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      488.3           520.9                302.5           322.0
u_slice3 flops                                        flops  2051   480.2 to 512.2  547.5                293.4 to 317.4  338.4
u_slice3/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      480.7           512.3                294.7           313.3
u_slice3/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      481.0           512.7                295.0           313.6
u_slice3/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      487.1           519.6                301.4           320.8
u_slice3/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      486.6           519.1                300.9           320.3
u_correlator flops                                    flops  4373   418.4 to 555.8  596.0                254.2 to 366.8  392.7
u_correlator/g_accum_ram[0].u_ram.u_macro/clk         macro  1      424.2           452.2                254.8           271.1
u_correlator/g_accum_ram[1].u_ram.u_macro/clk         macro  1      422.6           450.3                251.7           267.6
u_correlator/g_accum_ram[2].u_ram.u_macro/clk         macro  1      510.9           546.3                327.5           349.8
u_correlator/g_accum_ram[3].u_ram.u_macro/clk         macro  1      518.6           554.9                334.9           357.8
u_correlator/g_accum_ram[4].u_ram.u_macro/clk         macro  1      541.6           580.5                357.1           382.4
u_correlator/g_accum_ram[5].u_ram.u_macro/clk         macro  1      541.3           580.2                356.8           382.0
u_correlator/u_detect/u_idft.u_rf0.u_macro/rclk       macro  1      416.9           445.1                252.2           268.5
u_correlator/u_detect/u_idft.u_rf0.u_macro/wclk       macro  1      417.3           445.5                252.5           268.9
u_correlator/u_detect/u_idft.u_rf1.u_macro/rclk       macro  1      451.8           482.4                275.4           293.5
u_correlator/u_detect/u_idft.u_rf1.u_macro/wclk       macro  1      451.6           482.2                275.2           293.3
top flops                                             flops  4520   435.7 to 574.0  614.6                268.1 to 389.4  416.0
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
