====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
sink                                                  kind   count  SS (ps)         SS late  SS assumed  FF (ps)         FF late  FF assumed
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
u_slice0/clk                                          port   1      246.8           263.6    250         156.7           167.1    150
u_slice1/clk                                          port   1      247.4           264.3    250         157.2           167.7    150
u_slice2/clk                                          port   1      246.2           263.0    250         156.1           166.4    150
u_slice3/clk                                          port   1      245.3           262.1    250         155.3           165.5    150
u_correlator/clk                                      port   1      119.2           127.0    120         68.3            72.6     75
u_slice0 flops                                        flops  2122   428.9 to 467.2  501.3                264.1 to 293.1  313.5
u_slice0/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      427.8           457.4                264.7           282.2
u_slice0/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      428.2           457.9                265.1           282.6
u_slice0/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      433.7           464.3                271.1           289.4
u_slice0/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      434.0           464.5                271.3           289.6
u_slice1 flops                                        flops  2122   429.5 to 467.8  501.9                264.6 to 293.7  314.1
u_slice1/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      428.4           458.1                265.3           282.8
u_slice1/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      428.8           458.6                265.7           283.1
u_slice1/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      434.4           465.0                271.7           290.0
u_slice1/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      434.6           465.2                271.9           290.2
u_slice2 flops                                        flops  2122   428.4 to 466.6  500.6                263.5 to 292.5  312.8
u_slice2/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      427.2           456.8                264.1           281.4
u_slice2/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      427.6           457.3                264.5           281.8
u_slice2/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      433.2           463.7                270.5           288.6
u_slice2/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      433.5           463.9                270.7           288.9
u_slice3 flops                                        flops  2122   427.4 to 465.7  499.7                262.7 to 291.7  312.0
u_slice3/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      426.3           455.9                263.3           280.6
u_slice3/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      426.7           456.3                263.6           281.0
u_slice3/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      432.3           462.7                269.6           287.8
u_slice3/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      432.5           463.0                269.9           288.1
u_correlator flops                                    flops  4373   376.7 to 483.3  516.7                228.4 to 305.5  326.1
u_correlator/g_accum_ram[0].u_ram.u_macro/clk         macro  1      402.4           429.3                245.9           261.7
u_correlator/g_accum_ram[1].u_ram.u_macro/clk         macro  1      419.0           448.0                257.5           274.6
u_correlator/g_accum_ram[2].u_ram.u_macro/clk         macro  1      435.4           464.4                270.0           287.4
u_correlator/g_accum_ram[3].u_ram.u_macro/clk         macro  1      438.2           467.5                272.6           290.3
u_correlator/g_accum_ram[4].u_ram.u_macro/clk         macro  1      422.2           450.8                264.0           281.4
u_correlator/g_accum_ram[5].u_ram.u_macro/clk         macro  1      413.7           441.3                256.0           272.5
u_correlator/u_detect/u_idft.u_rf0.u_macro/rclk       macro  1      405.0           433.4                250.4           267.3
u_correlator/u_detect/u_idft.u_rf0.u_macro/wclk       macro  1      406.0           434.5                251.4           268.3
u_correlator/u_detect/u_idft.u_rf1.u_macro/rclk       macro  1      401.6           429.5                247.1           263.5
u_correlator/u_detect/u_idft.u_rf1.u_macro/wclk       macro  1      400.4           427.0                240.4           255.8
top flops                                             flops  4525   417.1 to 492.2  526.8                248.3 to 321.8  343.3
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
