# Placed lane with planted faults for scripts/check_floorplan.tcl:
# core 1,380 um wide, history SRAM 1 in R0, the template SRAM off the 5 nm grid and a buffer in its
# halo, ctl_run on the west edge, a flop with no VSS, an adc_clk to clk_core step without a lock-up
# latch, chains 1 to 7 unstitched, a signal wire on TopMetal1, and a starting utilization of 0.32.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1387680 608580 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 2875 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 3840 601020 FS DO 2875 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - u_history.u_sram0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 23840 447830 ) N ;
    - u_history.u_sram1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 23840 23780 ) N ;
    - u_template.u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 767363 466020 ) N ;
    - u_sample_fifo.storage\[0\]\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 800160 302400 ) N ;
    - u_baseline.sample_y_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 820320 302400 ) N ;
    - u_intruder sg13g2_buf_1 + PLACED ( 760320 460530 ) N ;
    - u_tie sg13g2_tiehi + PLACED ( 1300320 302400 ) N ;
    - g_scan\[0\].u_lockup.u_cell sg13g2_dllrq_1 + PLACED ( 1320000 200340 ) N ;
    - g_scan\[1\].u_lockup.u_cell sg13g2_dllrq_1 + PLACED ( 1320000 207900 ) N ;
    - g_scan\[2\].u_lockup.u_cell sg13g2_dllrq_1 + PLACED ( 1320000 215460 ) N ;
    - g_scan\[3\].u_lockup.u_cell sg13g2_dllrq_1 + PLACED ( 1320000 223020 ) N ;
    - g_scan\[4\].u_lockup.u_cell sg13g2_dllrq_1 + PLACED ( 1320000 230580 ) N ;
    - g_scan\[5\].u_lockup.u_cell sg13g2_dllrq_1 + PLACED ( 1320000 238140 ) N ;
    - g_scan\[6\].u_lockup.u_cell sg13g2_dllrq_1 + PLACED ( 1320000 245700 ) N ;
    - g_scan\[7\].u_lockup.u_cell sg13g2_dllrq_1 + PLACED ( 1320000 253260 ) N ;
END COMPONENTS
PINS 23 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER TopMetal1 ( -1500 -300000 ) ( 1500 300000 )
      + FIXED ( 1200000 304290 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER TopMetal1 ( -1500 -300000 ) ( 1500 300000 )
      + FIXED ( 1100000 304290 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 304290 ) N ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 360 304290 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 360 300510 ) N ;
    - ctl_run + NET ctl_run + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 360 296730 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 296730 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 200340 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 202230 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 207900 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 209790 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 215460 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 217350 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 223020 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 224910 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 230580 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 232470 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 238140 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 240030 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 245700 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 247590 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 253260 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 1387320 255150 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_history.u_sram0.u_macro VDD! ) ( u_history.u_sram1.u_macro VDD! ) ( u_template.u_sram.u_macro VDD! ) ( u_sample_fifo.storage\[0\]\[0\]$_DFFE_PP_ VDD ) ( u_baseline.sample_y_q\[0\]$_DFF_PN0_ VDD ) ( u_intruder VDD ) ( u_tie VDD ) ( g_scan\[0\].u_lockup.u_cell VDD ) ( g_scan\[1\].u_lockup.u_cell VDD ) ( g_scan\[2\].u_lockup.u_cell VDD ) ( g_scan\[3\].u_lockup.u_cell VDD ) ( g_scan\[4\].u_lockup.u_cell VDD ) ( g_scan\[5\].u_lockup.u_cell VDD ) ( g_scan\[6\].u_lockup.u_cell VDD ) ( g_scan\[7\].u_lockup.u_cell VDD ) ( u_history.u_sram0.u_macro VDDARRAY! ) ( u_history.u_sram1.u_macro VDDARRAY! ) ( u_template.u_sram.u_macro VDDARRAY! ) + USE POWER ;
    - VSS ( PIN VSS ) ( u_history.u_sram0.u_macro VSS! ) ( u_history.u_sram1.u_macro VSS! ) ( u_template.u_sram.u_macro VSS! ) ( u_sample_fifo.storage\[0\]\[0\]$_DFFE_PP_ VSS ) ( u_intruder VSS ) ( u_tie VSS ) ( g_scan\[0\].u_lockup.u_cell VSS ) ( g_scan\[1\].u_lockup.u_cell VSS ) ( g_scan\[2\].u_lockup.u_cell VSS ) ( g_scan\[3\].u_lockup.u_cell VSS ) ( g_scan\[4\].u_lockup.u_cell VSS ) ( g_scan\[5\].u_lockup.u_cell VSS ) ( g_scan\[6\].u_lockup.u_cell VSS ) ( g_scan\[7\].u_lockup.u_cell VSS ) + USE GROUND ;
END SPECIALNETS
NETS 25 ;
    - clk_core ( PIN clk_core ) ( u_baseline.sample_y_q\[0\]$_DFF_PN0_ CLK ) ( g_scan\[0\].u_lockup.u_cell GATE_N ) ( g_scan\[1\].u_lockup.u_cell GATE_N ) ( g_scan\[2\].u_lockup.u_cell GATE_N ) ( g_scan\[3\].u_lockup.u_cell GATE_N ) ( g_scan\[4\].u_lockup.u_cell GATE_N ) ( g_scan\[5\].u_lockup.u_cell GATE_N ) ( g_scan\[6\].u_lockup.u_cell GATE_N ) ( g_scan\[7\].u_lockup.u_cell GATE_N ) + USE SIGNAL ;
    - adc_clk ( PIN adc_clk ) ( u_sample_fifo.storage\[0\]\[0\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - adc_data[0] ( PIN adc_data[0] ) ( u_sample_fifo.storage\[0\]\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - ctl_run ( PIN ctl_run ) ( u_baseline.sample_y_q\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_sample_fifo.storage\[0\]\[0\]$_DFFE_PP_ SCE ) ( u_baseline.sample_y_q\[0\]$_DFF_PN0_ SCE ) + USE SIGNAL ;
    - tie_high ( u_tie L_HI ) ( u_sample_fifo.storage\[0\]\[0\]$_DFFE_PP_ RESET_B ) ( u_baseline.sample_y_q\[0\]$_DFF_PN0_ RESET_B ) ( g_scan\[0\].u_lockup.u_cell RESET_B ) ( g_scan\[1\].u_lockup.u_cell RESET_B ) ( g_scan\[2\].u_lockup.u_cell RESET_B ) ( g_scan\[3\].u_lockup.u_cell RESET_B ) ( g_scan\[4\].u_lockup.u_cell RESET_B ) ( g_scan\[5\].u_lockup.u_cell RESET_B ) ( g_scan\[6\].u_lockup.u_cell RESET_B ) ( g_scan\[7\].u_lockup.u_cell RESET_B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sample_fifo.storage\[0\]\[0\]$_DFFE_PP_ SCD ) + USE SIGNAL ;
    - sample_q ( u_sample_fifo.storage\[0\]\[0\]$_DFFE_PP_ Q ) ( u_baseline.sample_y_q\[0\]$_DFF_PN0_ SCD ) ( u_intruder A ) + USE SIGNAL ;
    - baseline_q ( u_baseline.sample_y_q\[0\]$_DFF_PN0_ Q ) ( g_scan\[0\].u_lockup.u_cell D ) + USE SIGNAL
      + ROUTED TopMetal1 ( 830000 304290 ) ( 1300000 * ) ;
    - intruder_x ( u_intruder X ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( g_scan\[0\].u_lockup.u_cell Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g_scan\[1\].u_lockup.u_cell D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( g_scan\[1\].u_lockup.u_cell Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( g_scan\[2\].u_lockup.u_cell D ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( g_scan\[2\].u_lockup.u_cell Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( g_scan\[3\].u_lockup.u_cell D ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( g_scan\[3\].u_lockup.u_cell Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( g_scan\[4\].u_lockup.u_cell D ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( g_scan\[4\].u_lockup.u_cell Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( g_scan\[5\].u_lockup.u_cell D ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( g_scan\[5\].u_lockup.u_cell Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( g_scan\[6\].u_lockup.u_cell D ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( g_scan\[6\].u_lockup.u_cell Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( g_scan\[7\].u_lockup.u_cell D ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( g_scan\[7\].u_lockup.u_cell Q ) + USE SIGNAL ;
END NETS
END DESIGN
