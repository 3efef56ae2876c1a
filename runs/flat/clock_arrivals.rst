====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
sink                                                  kind   count  SS (ps)         SS late  SS assumed  FF (ps)         FF late  FF assumed
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
u_slice0/clk                                          port   1      246.6           263.2    250         156.0           166.3    150
u_slice1/clk                                          port   1      246.9           263.6    250         156.3           166.6    150
u_slice2/clk                                          port   1      242.8           259.2    250         152.7           162.8    150
u_slice3/clk                                          port   1      242.2           258.5    250         152.2           162.2    150
u_correlator/clk                                      port   1      119.1           126.9    120         68.3            72.6     75
u_slice0 flops                                        flops  2122   428.8 to 467.1  501.0                263.4 to 292.4  312.7
u_slice0/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      427.7           457.1                264.0           281.4
u_slice0/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      428.1           457.6                264.4           281.7
u_slice0/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      433.7           464.0                270.4           288.6
u_slice0/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      433.9           464.2                270.7           288.8
u_slice1 flops                                        flops  2122   429.1 to 467.3  501.2                263.7 to 292.7  313.0
u_slice1/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      427.9           457.4                264.3           281.6
u_slice1/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      428.3           457.8                264.7           282.0
u_slice1/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      433.9           464.2                270.7           288.8
u_slice1/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      434.2           464.5                270.9           289.1
u_slice2 flops                                        flops  2122   424.9 to 463.2  496.8                260.1 to 289.2  309.3
u_slice2/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      423.8           453.0                260.8           277.9
u_slice2/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      424.2           453.4                261.1           278.3
u_slice2/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      429.8           459.9                267.1           285.1
u_slice2/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      430.0           460.1                267.4           285.3
u_slice3 flops                                        flops  2122   424.3 to 462.6  496.2                259.6 to 288.6  308.7
u_slice3/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      423.2           452.4                260.2           277.3
u_slice3/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      423.5           452.8                260.6           277.7
u_slice3/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      429.1           459.2                266.6           284.5
u_slice3/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      429.4           459.4                266.8           284.8
u_correlator flops                                    flops  4373   376.2 to 452.8  484.7                228.1 to 294.9  315.0
u_correlator/g_accum_ram[0].u_ram.u_macro/clk         macro  1      401.5           428.3                245.1           260.9
u_correlator/g_accum_ram[1].u_ram.u_macro/clk         macro  1      418.3           447.2                257.0           274.0
u_correlator/g_accum_ram[2].u_ram.u_macro/clk         macro  1      434.5           463.5                269.3           286.7
u_correlator/g_accum_ram[3].u_ram.u_macro/clk         macro  1      437.3           466.6                271.9           289.5
u_correlator/g_accum_ram[4].u_ram.u_macro/clk         macro  1      421.3           449.9                263.4           280.6
u_correlator/g_accum_ram[5].u_ram.u_macro/clk         macro  1      428.1           458.2                270.6           289.1
u_correlator/u_detect/u_idft.u_rf0.u_macro/rclk       macro  1      404.5           432.8                250.0           266.8
u_correlator/u_detect/u_idft.u_rf0.u_macro/wclk       macro  1      405.5           434.0                251.0           267.9
u_correlator/u_detect/u_idft.u_rf1.u_macro/rclk       macro  1      401.1           428.9                246.7           263.1
u_correlator/u_detect/u_idft.u_rf1.u_macro/wclk       macro  1      399.5           426.0                239.6           254.9
top flops                                             flops  4525   407.5 to 514.5  550.6                241.3 to 334.9  357.6
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
