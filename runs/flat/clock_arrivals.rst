====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
sink                                                  kind   count  SS (ps)         SS late  SS assumed  FF (ps)         FF late  FF assumed
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
u_slice0/clk                                          port   1      245.6           262.2    250         155.5           165.8    150
u_slice1/clk                                          port   1      245.9           262.6    250         155.8           166.1    150
u_slice2/clk                                          port   1      239.2           255.2    250         152.7           162.8    150
u_slice3/clk                                          port   1      238.6           254.6    250         152.2           162.3    150
u_correlator/clk                                      port   1      135.0           143.6    120         79.6            84.5     75
u_slice0 flops                                        flops  2122   427.7 to 466.0  499.8                262.9 to 291.9  312.2
u_slice0/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      426.6           456.0                263.5           280.9
u_slice0/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      427.0           456.4                263.9           281.3
u_slice0/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      432.6           462.8                269.9           288.1
u_slice0/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      432.8           463.1                270.1           288.3
u_slice1 flops                                        flops  2122   428.0 to 466.3  500.2                263.2 to 292.2  312.5
u_slice1/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      426.9           456.4                263.8           281.2
u_slice1/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      427.3           456.8                264.2           281.6
u_slice1/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      432.9           463.2                270.2           288.4
u_slice1/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      433.1           463.5                270.4           288.6
u_slice2 flops                                        flops  2122   418.8 to 457.0  490.0                259.2 to 288.2  308.2
u_slice2/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      417.6           446.1                259.8           276.8
u_slice2/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      418.0           446.6                260.1           277.2
u_slice2/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      423.6           453.0                266.1           284.0
u_slice2/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      423.8           453.2                266.4           284.3
u_slice3 flops                                        flops  2122   418.3 to 456.5  489.4                258.8 to 287.7  307.7
u_slice3/u_weights.g_macro[0].u_weights.u_macro/rclk  macro  1      417.1           445.6                259.3           276.3
u_slice3/u_weights.g_macro[0].u_weights.u_macro/wclk  macro  1      417.5           446.1                259.7           276.7
u_slice3/u_weights.g_macro[1].u_weights.u_macro/rclk  macro  1      423.1           452.5                265.7           283.5
u_slice3/u_weights.g_macro[1].u_weights.u_macro/wclk  macro  1      423.3           452.7                265.9           283.8
u_correlator flops                                    flops  4373   389.6 to 466.1  499.1                238.8 to 305.9  326.6
u_correlator/g_accum_ram[0].u_ram.u_macro/clk         macro  1      414.6           442.0                255.7           272.0
u_correlator/g_accum_ram[1].u_ram.u_macro/clk         macro  1      430.8           460.4                266.8           284.4
u_correlator/g_accum_ram[2].u_ram.u_macro/clk         macro  1      448.1           477.7                280.2           298.2
u_correlator/g_accum_ram[3].u_ram.u_macro/clk         macro  1      450.9           480.8                282.8           301.0
u_correlator/g_accum_ram[4].u_ram.u_macro/clk         macro  1      434.9           464.0                274.3           292.1
u_correlator/g_accum_ram[5].u_ram.u_macro/clk         macro  1      441.4           472.1                281.4           300.5
u_correlator/u_detect/u_idft.u_rf0.u_macro/rclk       macro  1      417.6           446.7                260.5           277.9
u_correlator/u_detect/u_idft.u_rf0.u_macro/wclk       macro  1      418.7           447.8                261.5           278.9
u_correlator/u_detect/u_idft.u_rf1.u_macro/rclk       macro  1      414.2           442.8                257.2           274.1
u_correlator/u_detect/u_idft.u_rf1.u_macro/wclk       macro  1      412.7           439.9                250.4           266.3
top flops                                             flops  4525   420.0 to 483.0  517.9                249.0 to 308.1  330.4
====================================================  =====  =====  ==============  =======  ==========  ==============  =======  ==========
