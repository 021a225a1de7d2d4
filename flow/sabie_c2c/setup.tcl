set design_name sabie_c2c
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set thread_count 6

# synthesis
set synth_corner SS
set synth_vts {LVT RVT SLVT}
set synth_delay_target_ps 889
set slvt_share_max 0.28

# yosys would map every flop to DFFHQx4, which has no scan twin, so all of them stay DFFHQNx1
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3*}
set flop_cell DFFHQNx1
set scan_flop_cell SDFHx1

# floorplan; the outline was frozen with the rtl at 54% starting utilization and 1.6:1
set die_size {95.968 153.548}
set core_utilization 0.54
set aspect_ratio 1.6
set core_margin 1.0
set site_name asap7sc7p5t
set signal_layers {M2 M7}
set pin_layers {horizontal M4 vertical M5}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set macro_spacing 1.0
set short_row_min 14.0

# macro pairs, first the one placed south or west
set west_strip 20.0
set west_bottom 4.0
set return_pair {u_retbuf_lo u_retbuf_hi}
set remap_pair {u_remap_rd u_remap_wr}
set east_inset 20.0
set tx_pair {u_txfifo_lo u_txfifo_hi}
set rx_pair {u_rxfifo_lo u_rxfifo_hi}

# pins by interface: edge, span as fractions of the edge from south or west, ports
set pin_groups {
    west {0.60 0.99} {s_axi_aw* s_axi_w*}
    west {0.42 0.58} {s_axi_ar* core_clk core_rst_n}
    west {0.01 0.40} {s_axi_r* s_axi_b* mbox_irq}
    east {0.52 0.99} {phy_tx_data* link_clk link_rst_n}
    east {0.01 0.48} {phy_rx_data* rx_clk rx_rst_n}
    north {0.02 0.60} {ring_*}
    north {0.62 0.98} {scan_clk test_mode scan_en scan_in* scan_out*}
}

# spare clusters: rows from spare_edge inside the core's south edge to spare_edge inside its north
# edge, and clusters spread over each row's spans outside the macro keep-outs, at most spare_pitch apart
set spare_module c2c_spare_cluster
set spare_rows 8
set spare_pitch 24.0
set spare_edge 1.0
set spare_lower_cells {u_flop_reset u_flop u_tie_low u_tie_high u_inv_0 u_inv_1 u_buf}
set spare_upper_cells {u_nand_0 u_nand_1 u_nor_0 u_nor_1 u_aoi21 u_oai21 u_aoi22 u_oai22 u_xor}

# revision bits beside the csr block's read mux, one group of cells every revision_step along a row
set revision_module c2c_revision_bit
set revision_cells {u_tie_high u_driver u_tie_low}
set revision_origin {45.0 120.0}
set revision_step 1.62

# M7 tracks reserved for the chip's mesh wiring, symmetric about the vertical center line
set m7_band_width 2.048
set m7_band_pitch 6.144

# power grid
set supply_pin_layer M9

# scan, chains numbered in this order of domains
set scan_chains {core_clk 12 link_clk 1 rx_clk 2 ring_clk 1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_excluded_modules {c2c_occ}
set sync_first_stage_pattern *first_stage*
set scan_strip_height 10.0
set scan_enable_fanout 16

# decap in the row gaps before detailed routing, widest first; filler takes the gaps narrower than
# the smallest
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}

# placement
set place_density 0.70
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
