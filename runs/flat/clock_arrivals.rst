====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
sink                                                  kind   count  SS (ps)         SS late  SS assumed  FF (ps)         FF late  FF assumed
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
u_slice0/clk                                          port   1      231.0           246.5    250         145.6           155.1    150
u_slice1/clk                                          port   1      230.6           246.2    250         145.3           154.8    150
u_slice2/clk                                          port   1      237.8           253.9    250         151.5           161.5    150
u_slice3/clk                                          port   1      237.2           253.3    250         151.0           161.0    150
u_correlator/clk                                      port   1      119.2           127.0    120         68.3            72.6     75
u_slice0 flops                                        flops  2122   413.1 to 451.3  484.1                252.9 to 282.0  301.5
u_slice0/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      411.9           440.3                253.6           270.2
u_slice0/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      412.3           440.7                253.9           270.6
u_slice0/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      417.9           447.1                259.9           277.4
u_slice0/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      418.2           447.4                260.2           277.6
u_slice1 flops                                        flops  2122   412.7 to 451.0  483.8                252.6 to 281.7  301.2
u_slice1/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      411.6           440.0                253.3           269.9
u_slice1/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      412.0           440.4                253.6           270.2
u_slice1/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      417.6           446.8                259.6           277.1
u_slice1/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      417.8           447.0                259.9           277.3
u_slice2 flops                                        flops  2122   419.9 to 458.2  491.5                258.9 to 287.9  308.0
u_slice2/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      418.8           447.7                259.5           276.6
u_slice2/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      419.2           448.2                259.9           277.0
u_slice2/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      424.8           454.6                265.9           283.8
u_slice2/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      425.0           454.8                266.1           284.1
u_slice3 flops                                        flops  2122   419.4 to 457.6  491.0                258.4 to 287.4  307.4
u_slice3/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      418.2           447.2                259.0           276.1
u_slice3/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      418.6           447.6                259.4           276.5
u_slice3/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      424.2           454.0                265.4           283.3
u_slice3/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      424.5           454.3                265.6           283.5
u_correlator flops                                    flops  4373   376.7 to 483.3  516.7                228.4 to 305.5  326.1
u_correlator/g_accum_ram[0].u_ram.u_macro/clk         macro  1      402.4           429.3                245.9           261.7
u_correlator/g_accum_ram[1].u_ram.u_macro/clk         macro  1      419.0           448.0                257.5           274.6
u_correlator/g_accum_ram[2].u_ram.u_macro/clk         macro  1      435.4           464.4                270.0           287.4
u_correlator/g_accum_ram[3].u_ram.u_macro/clk         macro  1      438.2           467.5                272.6           290.3
u_correlator/g_accum_ram[4].u_ram.u_macro/clk         macro  1      422.2           450.8                264.0           281.4
u_correlator/g_accum_ram[5].u_ram.u_macro/clk         macro  1      413.7           441.3                256.0           272.5
u_correlator/u_detect/u_idft.u_rf0.u_macro/rclk       macro  1      404.9           433.4                250.4           267.3
u_correlator/u_detect/u_idft.u_rf0.u_macro/wclk       macro  1      406.0           434.5                251.4           268.3
u_correlator/u_detect/u_idft.u_rf1.u_macro/rclk       macro  1      401.6           429.5                247.1           263.5
u_correlator/u_detect/u_idft.u_rf1.u_macro/wclk       macro  1      400.4           427.0                240.4           255.8
top flops                                             flops  4525   426.3 to 529.7  566.6                255.2 to 354.6  378.4
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
