# Lane partition settings, by stage

# Floorplan
set utilization 0.52
set core_margin {3.78 3.84}
set north_edge_min_width 1400.0
set row_min_width 74.0
set history_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set template_sram RM_IHPSG13_1P_256x48_c2_bm_bist

# Pins
set west_pins {adc_*}
set east_pins {clk_core rst_* ctl_* cfg_* tpl_* evt_* wm_* stat_* test_* scan_*}
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}

# Routing
set signal_layers Metal1-Metal5

# Power grid
set rail_width 0.44
set topmetal1_strap {-width 3.0 -spacing 32.0 -pitch 70.0 -offset 20.0}
set sram_cells {RM_IHPSG13_.*}
set sram_grid_halo 5.0
set sram_metal5_strap {-width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0}

# Scan
set scan_chains 8
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_cell sg13g2_dllrq_1
set domain_order {adc_clk clk_core}
set scan_after_block {}

# Placement
set place_density 0.60
set place_options {}
set max_fanout 8
set setup_margin 0.0
set repair_max_utilization 70

# A spare group holds what a small fix usually needs, on a grid whose
# points lie at most about 150 um from any cell of the area.
set spare_mix {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  buf sg13g2_buf_2 1
  flop sg13g2_dfrbpq_1 1
  tiehi sg13g2_tiehi 1
  tielo sg13g2_tielo 3
}
set spare_pitch 210.0
set spare_reach 140.0
set spare_macro_clearance 40.0
set spare_area core

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 80
# Spare flops join a leaf of this clock's tree once it is built, one whose
# driver lies within the reach, or else a leaf buffer of their own.
set spare_clock clk_core
set spare_clock_reach 250.0
set clock_port_names {clk_core adc_clk test_clk}
set port_clock_buffer sg13g2_buf_8
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_lead 0.9
set sram_clock_buffer sg13g2_buf_8
set sram_clock_drivers {sg13g2_buf_(8|16)}
set delay_cell sg13g2_dlygate4sd1_1
set hold_margin 0.1
set repair_modes {func shift}

# Global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_slew_margin 0
set route_cap_margin 0
set route_setup_margin 0.0
# Hold is repaired again on the routed wires. Repaired only at the tree
# stage, fast-corner hold came out at 0.04 to 0.05 ns in sign-off, and flat
# timing reads the lane's hold about 0.013 ns worse than the lane alone.
set route_hold_margin 0.1
set route_max_wire_length 0
set repair_dont_use {}

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
