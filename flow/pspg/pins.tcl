# south edge from west to east in the neighbors' order, bits ascending
set south_pin_groups {
    edge_stream {
        edge_in_data[0:255]
        edge_in_valid edge_in_ready
    }
    register_bus {
        s_axil_awaddr[0:11] s_axil_awprot[0:2] s_axil_awvalid s_axil_awready
        s_axil_wdata[0:31] s_axil_wstrb[0:3] s_axil_wvalid s_axil_wready
        s_axil_bresp[0:1] s_axil_bvalid s_axil_bready
        s_axil_araddr[0:11] s_axil_arprot[0:2] s_axil_arvalid s_axil_arready
        s_axil_rdata[0:31] s_axil_rresp[0:1] s_axil_rvalid s_axil_rready
    }
    shot_stream {
        shot_out_data[0:127]
        shot_out_valid shot_out_ready
    }
}

# north edge from west to east, centered on the die
set north_pins {
    scan_in[0:11] scan_en scan_mode rst_n clk clk_axi axi_rst_n irq scan_out[0:11]
}

set south_pin_count 500
set north_pin_count 31
set interface_gap_tracks 24
