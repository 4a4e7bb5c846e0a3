# Top-level settings that hold for every layout of the top, each speed grade and the ECOs

# The flow builds on the PDK's own technology and cell views, whose via rules (viaTop1Array among
# them) the stock platform's copy lacks, so its DEF reads only against these.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SRAMs inside the lanes
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and the chains are stitched by location after global placement"

# The register-by-register comparison reads the next states of these registers of the APB port
# as different from the RTL, or cannot pair them once the others are set aside. make signoff proves
# each routed netlist of the top (revision A, the ECO's and revision B's) equal to its RTL at every
# output (top-final-equiv, eco-equiv, revb-equiv).
[[retimed]]
registers = ["u_apb.apb_rdata", "u_apb.apb_ready", "u_apb.apb_slverr", "u_apb.state"]
reason = "response registers and state of the pclk side, cleared by the synchronized presetn; the routed netlists' equivalence proofs in make signoff cover them"

[[retimed]]
registers = ["u_apb.entry_addr", "u_apb.entry_write", "u_apb.entry_wdata", "u_apb.fill", "u_apb.first", "u_apb.aged", "u_apb.write_pointer", "u_apb.write_gray", "u_apb.clearing", "u_apb.settle"]
reason = "the command queue, its counts, pointers and age, which presetn does not clear but whose next states read its synchronized copy; the routed netlists' equivalence proofs in make signoff cover them"

[[retimed]]
registers = ["u_apb.u_read_pointer_sync.stage", "u_apb.u_clearing_echo_sync.stage", "u_apb.u_core.u_write_pointer_sync.stage", "u_apb.u_core.u_clearing_sync.stage", "u_apb.u_core.read_pointer", "u_apb.u_core.read_gray", "u_apb.u_core.clearing_seen", "u_reset.u_core_reset_to_apb.stage"]
reason = "the queue's synchronizers and read pointer, which run through presetn, and the core reset's copy into pclk; the routed netlists' equivalence proofs in make signoff cover them"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lock-up latches at each change of clock domain in a chain"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are word addressed, so the byte address bits are ignored"

# Clock-domain crossings and asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "ro_rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each into its own reset synchronizers in ppu_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n", "ro_rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer's output inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_adc_stretch.hold_n", "u_reset.u_ro_stretch.hold_n", "u_reset.u_core_stretch.hold_n", "u_reset.core_running"]
reason = "stretched and unstretched reset copies for the other side of each crossing FIFO and the APB"

[[crossing]]
scheme = "synchroniser"
from = ["u_ts_mark.request", "u_ts_mark.acknowledge"]
reason = "timestamp mark toggles between clk_core and adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_buffer.write_gray", "u_event_buffer.read_gray"]
reason = "Gray pointers of the event buffer, four stages each way between clk_core and ro_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.write_gray", "u_apb.u_core.read_gray", "u_apb.clearing", "u_apb.u_core.clearing_seen"]
reason = "Gray pointers of the APB command queue between pclk and clk_core, and the pclk side's clearing level after a core reset with its echo"

[[crossing]]
scheme = "qualified"
from = ["u_apb.entry_addr", "u_apb.entry_write", "u_apb.entry_wdata"]
reason = "APB command queue entries, copied into clk_core once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core.rdata", "u_apb.u_core.slverr"]
reason = "APB response, taken into pclk once the synchronized read pointer has passed the command"

[[crossing]]
scheme = "other"
from = ["scan_in*", "u_lane*.scan_out*"]
modes = ["func"]
reason = "scan data into the lanes and between them, which no flop takes while scan_en is low"
