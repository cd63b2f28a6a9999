set "::so::activity(clk)" {1.8e+09 0.5}
set "::so::activity(u_epoch_store.g_macro\[0\].u_sram.u_macro.rclk)" {5.4e+08 0.15}
set "::so::activity(u_epoch_store.g_macro\[0\].u_sram.u_macro.wclk)" {1.6e+09 0.45}
foreach name [array names ::so::activity] {}
