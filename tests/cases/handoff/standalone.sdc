current_design oeiras_iommu
create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
create_clock -name axi_clk -period 2000.0000 [get_ports {axi_clk}]
set_propagated_clock [get_clocks {axi_clk}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_walker.u_miss_queue.head[27]$_SDFFE_PN0P_/CLK}] [get_ports {rp0_req_valid}]
set_output_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_walker.u_miss_queue.head[27]$_SDFFE_PN0P_/CLK}] [get_ports {rp0_rsp_valid}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {core_rst_n}] 1000.0000
set_case_analysis 0 [get_ports {scan_en}]
