====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
sink                                                  kind   count  SS (ps)         SS late  SS assumed  FF (ps)         FF late  FF assumed
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
u_slice0/clk                                          port   1      247.7           264.4    250         157.2           167.6    150
u_slice1/clk                                          port   1      247.7           264.5    250         157.3           167.7    150
u_slice2/clk                                          port   1      243.4           259.7    250         156.2           166.5    150
u_slice3/clk                                          port   1      242.9           259.1    250         155.7           165.9    150
u_correlator/clk                                      port   1      119.2           127.0    120         68.3            72.6     75
u_slice0 flops                                        flops  2122   429.8 to 468.0  502.0                264.6 to 293.6  314.1
u_slice0/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      428.6           458.2                265.2           282.7
u_slice0/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      429.0           458.6                265.6           283.1
u_slice0/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      434.6           465.1                271.6           289.9
u_slice0/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      434.9           465.3                271.9           290.2
u_slice1 flops                                        flops  2122   430.0 to 468.2  502.2                264.7 to 293.7  314.2
u_slice1/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      428.8           458.4                265.3           282.8
u_slice1/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      429.2           458.8                265.7           283.2
u_slice1/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      434.8           465.2                271.7           290.0
u_slice1/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      435.0           465.5                271.9           290.3
u_slice2 flops                                        flops  2122   423.0 to 461.2  494.5                262.7 to 291.6  311.9
u_slice2/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      421.8           450.7                263.2           280.5
u_slice2/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      422.2           451.1                263.6           280.9
u_slice2/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      427.8           457.5                269.6           287.7
u_slice2/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      428.1           457.8                269.8           288.0
u_slice3 flops                                        flops  2122   422.5 to 460.7  494.0                262.2 to 291.2  311.4
u_slice3/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      421.3           450.2                262.8           280.0
u_slice3/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      421.7           450.6                263.1           280.4
u_slice3/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      427.3           457.0                269.1           287.2
u_slice3/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      427.6           457.3                269.4           287.5
u_correlator flops                                    flops  4373   376.7 to 453.5  485.5                228.6 to 295.7  315.9
u_correlator/g_accum_ram[0].u_ram.u_macro/clk         macro  1      401.9           428.8                245.4           261.2
u_correlator/g_accum_ram[1].u_ram.u_macro/clk         macro  1      417.9           446.8                256.6           273.6
u_correlator/g_accum_ram[2].u_ram.u_macro/clk         macro  1      435.4           464.5                270.0           287.4
u_correlator/g_accum_ram[3].u_ram.u_macro/clk         macro  1      438.3           467.6                272.6           290.3
u_correlator/g_accum_ram[4].u_ram.u_macro/clk         macro  1      422.3           450.8                264.1           281.4
u_correlator/g_accum_ram[5].u_ram.u_macro/clk         macro  1      428.8           458.9                271.2           289.7
u_correlator/u_detect/u_idft.u_rf0.u_macro/rclk       macro  1      404.8           433.2                250.3           267.1
u_correlator/u_detect/u_idft.u_rf0.u_macro/wclk       macro  1      405.8           434.3                251.3           268.2
u_correlator/u_detect/u_idft.u_rf1.u_macro/rclk       macro  1      401.4           429.3                246.9           263.4
u_correlator/u_detect/u_idft.u_rf1.u_macro/wclk       macro  1      400.1           426.7                240.1           255.5
top flops                                             flops  4525   419.4 to 485.6  520.1                248.4 to 309.5  331.5
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
