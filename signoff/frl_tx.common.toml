[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "full"
sdc = ["constraints/frl_tx_full.sdc"]

[[mode]]
name = "fallback"
sdc = ["constraints/frl_tx_fallback.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frl_tx_shift.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = ["vclk", "aclk", "lclk_hi", "lclk_lo", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["vid_*", "isl_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["s_axi_*", "scdc_*", "irq"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["phy_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["vclk_rst_n", "aclk_rst_n", "lclk_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# PORT BUDGETS
[[timing.port]]
name = ["irq"]
modes = ["full", "fallback"]
output_ns = [0.0, 0.67]

[[timing.port]]
name = ["vid_*", "isl_*", "s_axi_*", "scdc_*", "irq", "phy_lane*", "phy_ffe*", "phy_rate*", "scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["vclk_rst_n", "aclk_rst_n", "lclk_rst_n"]
modes = ["full", "fallback"]
reason = "asynchronous resets from the hub, each released through reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["vclk_rst_n", "aclk_rst_n", "lclk_rst_n"]
modes = ["shift"]
reason = "in shift test_mode forces every synchronized reset high, and the raw resets still reach only the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["phy_ready"]
reason = "asynchronous status from the PHY, synchronized on aclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_video_fifo.write_gray*", "u_video_fifo.read_gray*", "u_island_fifo.write_gray*", "u_island_fifo.read_gray*"]
reason = "Gray word pointers and Gray packet counts of the two FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_training.ctrl_req*", "u_link_regs.ctrl_ack*", "u_link_regs.stopped*"]
reason = "request and acknowledge toggles of the control handshake, and the scheduler's stopped level"

[[crossing]]
scheme = "qualified"
from = ["u_training.ctrl_run*", "u_training.ctrl_lanes4*", "u_training.ctrl_lane_en*", "u_training.ctrl_pattern*", "u_training.ctrl_ffe*", "u_training.ctrl_rate*", "u_training.ctrl_sr_period*"]
reason = "control word held on aclk from the request toggle until the acknowledge, loaded on lclk when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.u_hi_enable"]
to = ["u_training.u_on_hi_sync.first_stage*"]
reason = "the clock switch's high side enable returned as status to aclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.u_lo_enable"]
to = ["u_training.u_on_lo_sync.first_stage*"]
reason = "the clock switch's low side enable returned as status to aclk; its path to the lclk reset release (u_on_lo_sync) is timed as synchronous in fallback, where lclk comes from lclk_lo"

[[crossing]]
scheme = "other"
from = ["u_training.sel_hi*", "u_clock_switch.u_hi_sync", "u_clock_switch.u_hi_enable", "u_clock_switch.u_lo_sync", "u_clock_switch.u_lo_enable"]
to = ["u_clock_switch.u_hi_sync", "u_clock_switch.u_lo_sync"]
reason = "glitch-free clock switch: each side's first flop samples the aclk select gated by both flops of the other side, so it is no plain synchronizer, and its behaviour is left to the switch simulation of 1,000 switches each way"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that flow/scan_stitch.tcl puts where a scan chain passes from one clock tree to another; they pass data only in shift"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10) and never EXOKAY or DECERR, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]"]
reason = "registers are 32-bit words at word addresses, so the byte address bits are not decoded; no register field lies in write data bits 15 to 13"

# SCAN AND TEST INPUTS
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after placement; in operation test_mode and scan_en are tied to 0"
