set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(u_store.u_ram.clk)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(u_core.u_gate.u_cell.CLK)" {2e+09 0.5}
set "::so::activity(u_core.count_q\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_core.count_q\[1\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_core.total_q\[0\]\$_DFF_P_.CLK)" {1.2e+08 0.03}
foreach name [array names ::so::activity] {
    puts "$name $::so::activity($name)"
}
