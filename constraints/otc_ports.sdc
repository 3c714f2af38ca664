# ------------------------------------------------------------------
# otc_ports.sdc : port groups of otc, by clock and interface
# ------------------------------------------------------------------

# ==================================================================
# core_clk
# ==================================================================

# Retire port, west edge
set retire_inputs  [get_ports {retire_valid retire_count[*] retire_uop[*] retire_pc[*] retire_taken[*]}]
set retire_outputs [get_ports retire_ready]

# Fetch request and response, north edge
set fetch_inputs  [get_ports {fetch_req_valid fetch_req_pc[*]}]
set fetch_outputs [get_ports {fetch_req_ready fetch_rsp_*}]

# Scan enable and chains 0 to 14, south edge
set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_inputs  "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set core_south_inputs  [get_ports [concat scan_en $core_chain_inputs]]
set core_south_outputs [get_ports $core_chain_outputs]

# ==================================================================
# axi_clk
# ==================================================================

# AXI4-Lite, south edge
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*]
                            s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
                            s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Both resets and chain 15, which holds the axi_clk flops, south edge.
# The SoC changes either reset only after a rising edge of axi_clk, and
# the core reset's pin register is an axi_clk flop.
set axi_south_inputs  [get_ports {core_rst_n axi_rst_n scan_in[15]}]
set axi_south_outputs [get_ports {scan_out[15]}]
