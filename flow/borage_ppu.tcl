# Top settings, by stage

# Floorplan
set core_margin {3.78 3.84}
set lane_block ppu_lane
set event_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set row_min_width 10.0
set logic_band_units {u_merge u_event_buffer u_stream_out}
set strip_north_units {u_apb}
set strip_north_height 300.0
set lane_link_units {u_link0 u_link1 u_link2 u_link3}

# Pins
set north_pins {apb_* pclk presetn core_rst_n ctl_* test_* scan_*}
set east_pins {evt_* ro_clk ro_rst_n}
set clock_pin clk_core
set adc_shared_pins {adc_clk adc_rst_n}
set adc_bus_pattern adc_data%d*
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set north_pins_span 600.0

# Routing
set signal_layers Metal1-TopMetal1

# Power grid
set rail_width 0.44
set topmetal1_width 3.0
set topmetal1_pitch 70.0
set west_margin_strap {-width 3.0 -spacing 4.0 -pitch 200.0 -offset 6.0 -number_of_straps 1}
set metal5_strap {-width 2.0 -spacing 16.9 -pitch 37.8 -offset 1.89}
set sram_cells {RM_IHPSG13_.*}
set sram_grid_halo 5.0
set sram_metal5_strap {-width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0}
set lane_pin_clearance 10.0

# Scan
set scan_chains 8
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_cell sg13g2_dllrq_1
# The chains end in clk_core, against which func mode times the scan outputs.
set domain_order {adc_clk ro_clk pclk clk_core}
set scan_after_block ppu_lane
set scan_tap_domain clk_core
# A scan link clocked more than this late (ns, slow corner) gets a lock-up
# latch (flow/scan_late.tcl), once the tree is built and again on the routed
# wires: 0.05 ns under the specification's 0.3 ns, for the last repairs.
set scan_late_limit 0.25
set scan_link_limit 0.3
set scan_latch_reach 300.0

# Placement
set place_density 0.40
# The strip and the west margin route within a few tracks of what detailed
# routing can fill, so the placer swells cells until demand is 85% of the
# routes' capacity rather than 100%.
set place_options {-routability_driven -routability_target_rc_metric 0.85}
set max_fanout 8
set setup_margin 0.0
set repair_max_utilization 95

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
set spare_area strips

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 80
set cts_buffer_distance 200
# Spare flops join a leaf of this clock's tree once it is built, one whose
# driver lies within the reach, or else a leaf buffer of their own.
set spare_clock clk_core
set spare_clock_reach 250.0
set clock_port_names {clk_core adc_clk ro_clk pclk test_clk}
set port_clock_buffer sg13g2_buf_8
set sram_clock_pins {A_CLK B_CLK}
# The event SRAMs' read port takes evt_ready directly and counts among the
# event port's registers, which must lie within 0.5 ns of each other with
# the derates, so it takes no lead.
set sram_clock_lead {clk_core 0.9 ro_clk 0.0}
set sram_clock_buffer sg13g2_buf_8
set sram_clock_drivers {sg13g2_buf_(8|16)}
set hold_margin 0.1
set repair_modes {func shift}
set clock_trunk flow/top_trunk.tcl
set trunk_buffer sg13g2_buf_16
set pin_buffer sg13g2_buf_8
set delay_cell sg13g2_dlygate4sd1_1
set fine_delay_cell sg13g2_buf_2
set adc_margin_x 10.0
set adc_lane_arrival {0.7 0.9}
set feed_reach 700.0
set trunk_reach 500.0

# Global route
set route_allow_congestion 1
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_slew_margin 20
set route_cap_margin 20
# The routed top's worst paths are the scan links from the last lane to the
# chains' first flops, up to 3 mm long. Repair on the routes keeps 0.5 ns,
# since at 0.3 ns one of them ended 0.04 ns short of the slack the top had
# reached before.
set route_setup_margin 0.5
set route_hold_margin 0.05
set route_max_wire_length 1000
set repair_dont_use {sg13g2_buf_1}
set sram_input_load 0.06
set sram_input_buffer sg13g2_buf_4
set block_input_slew 0.5
set block_input_buffer sg13g2_buf_4

# Route repair
# Flat timing counts the shift budgets of these ports from the mean test_clk
# arrival over the registers of both levels, and at 125 MHz the lanes' own
# registers bring that mean 0.39 ns ahead of the top's at the slow corner.
# The repair on the routes holds these ports against a mean earlier by the
# lead. The release grade's one such path is delayed by its ECO.
set shift_input_ports {ctl_* evt_ready apb_sel apb_enable apb_write apb_addr* apb_wdata*}
set shift_input_lead [dict get {g115 0.0 g125 0.4} [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : "g115"}]]

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal changes
# The changed nets route below Metal5. Nets with wires on Metal5 and above
# give way last, and TopMetal2 with its vias must stay as it was.
set metal_eco_layers Metal1-Metal4
set metal_eco_held_layers {Metal5 TopMetal1 TopMetal2}
set metal_eco_kept_layers {TopMetal2}
