# clk_ctrl is clk_core divided by two outside the block, with aligned rising edges
# (interface description, clocks table); the SDC times them together
related_clocks = [["clk_core", "clk_ctrl"]]

# the kit's extra DRC rules take 80 of the run's 82 minutes on this die and found nothing
# in signoff-reva-1; a release run of a block over 10,000 cells leaves them out too
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func", "shift"]
output_ns = [0.0, 8.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 12.7]
output_ns = [0.0, 12.7]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

# scan is stitched after global placement (flow/scan_replace.tcl, flow/scan_stitch.tcl);
# the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; functional mode holds scan_en and test_mode low"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "interface description, address map: bits 1 and 0 of an address are ignored; the port list marks axi_awprot and axi_arprot as ignored"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n", "rst_adc_n"]
reason = "each reset pin enters its domain through reset_sync: asynchronous assertion, two-flop release, and a second two-flop chain for the synchronously asserted reset (specification, resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_intake.framing_count_gray", "u_front.u_intake.round_gray"]
reason = "Gray-coded round and framing counts of the converter domain, read in the core domain (round) and the control domain (framing) through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_adc_reset.hold_q"]
reason = "the converter domain's reset state reaches the core and control domains through a two-flop synchronizer in each, and each acts on that flag only (specification, resets)"

# registers that synthesis folds away: their start states are free, so what they feed is
# judged by the random runs
[[retimed]]
registers = ["u_back.u_echo.product_fourth[139]", "u_back.u_echo.product_fourth[419]", "u_back.u_echo.product_fourth[699]", "u_back.u_echo.product_fourth[979]", "u_control.u_trainer.distance_q[0]"]
reason = "synthesis merges bit 34 of each echo unit's saved row 3 into bit 33, which loads the same value in every cycle, and removes bit 0 of the trainer's ring distance, which no comparison reads because every bound it is compared with is even; none of these registers has a reset"
