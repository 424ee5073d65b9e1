include = "signoff/cymbal_rcb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cymbal_rcb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func_hs"
sdc = ["constraints/func_hs.sdc"]

[[mode]]
name = "func_ls"
sdc = ["constraints/func_ls.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# drivers and loads, from the floorplan document
[[timing.port]]
name = ["clk_hs", "clk_ls", "pclk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["adc_*", "paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "rst_n", "presetn", "scan_mode", "scan_en", "scan_in*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["m_axis_*", "scan_out*"]
load_ff = 5

[[timing.port]]
name = ["lo_*"]
load_ff = 15

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
load_ff = 10

# tester budgets in scan shift, from the scan constraints
[[timing.port]]
name = ["scan_in*", "adc_*", "paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "rst_n", "presetn"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the core tree to the pclk tree"

# bumps over the block on a 43.2 um pitch, with VDD and VSS rows alternating. Each bump feeds the M9 strap of
# its own rail beneath it (VDD straps at x = 6.76 + 21.6 k, VSS at 4.16 + 21.6 k). The VSS bump at x = 197.4
# lies past the die's east edge, over no strap, and feeds nothing.
[power]
mode = "func_hs"
sources.VDD = [["M9", 6.76, 22.0], ["M9", 49.96, 22.0], ["M9", 93.16, 22.0], ["M9", 136.36, 22.0], ["M9", 179.56, 22.0],
               ["M9", 6.76, 108.4], ["M9", 49.96, 108.4], ["M9", 93.16, 108.4], ["M9", 136.36, 108.4], ["M9", 179.56, 108.4]]
sources.VSS = [["M9", 25.76, 65.2], ["M9", 68.96, 65.2], ["M9", 112.16, 65.2], ["M9", 155.36, 65.2]]

# word addresses only: APB accesses are 32 bits wide and the interface ignores paddr[1:0]
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers and memory windows are addressed by word, so the byte offset bits are unused"

# crossings between pclk and the core clock, and between the two converter clocks at the mux
[[crossing]]
scheme = "reset"
modes = ["func_hs", "func_ls"]
from = ["presetn", "rst_n"]
to = ["u_apb_reset_sync.u_stage1", "u_apb_reset_sync.u_stage2", "u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2", "u_clock_mux.u_sync1_hs", "u_clock_mux.u_sync1_ls"]
reason = "both reset ports assert asynchronously and release through two-stage synchronizers; together they clear the first mux enable stages"

[[crossing]]
scheme = "other"
modes = ["func_hs", "func_ls"]
from = ["rst_n"]
to = ["u_core.u_datapath.m_axis_tvalid", "u_core.u_sequencer.lo_hop"]
reason = "tvalid and lo_hop clear asynchronously because the core clock stops while both resets are low; at release their next value is 0 for two more cycles, held by the synchronized core reset, so a late release cannot set them"

[[crossing]]
scheme = "reset"
modes = ["func_hs", "func_ls"]
from = ["u_core_reset_sync.u_stage2", "u_rate_switch.clear_hs", "u_rate_switch.clear_ls", "u_rate_switch.restart"]
reason = "RESTART and the timeout clears come from pclk registers and act only as asynchronous clears of synchronizer chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.halted", "u_core.loaded", "u_core.ready", "u_core.u_command_dst.ack", "u_core.u_config_dst.ack", "u_core.u_event_src.req", "u_core.u_sequencer.running", "u_core.u_sequencer.swap_pending", "u_rate_switch.drain", "u_regs.u_command_src.req", "u_regs.u_config_src.req", "u_regs.u_event_dst.ack"]
reason = "four-phase request and acknowledge levels and slow status levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_switch.req_hs", "u_rate_switch.req_ls"]
gated_by = ["u_clock_mux.u_sync2_hs", "u_clock_mux.u_sync2_ls"]
reason = "each mux request from pclk enters the enable synchronizer of its clock, gated by the other side's enable so that one enable falls before the other rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_sync2_hs", "u_clock_mux.u_sync2_ls"]
gated_by = ["u_rate_switch.req_hs", "u_rate_switch.req_ls"]
reason = "each enable is synchronized into pclk for status, and into the other side's first stage, where it gates that side's request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_command_src.req_data", "u_regs.u_config_src.req_data", "u_core.u_command_dst.ack_data", "u_core.u_command_dst.ack_accepted", "u_core.u_config_dst.ack_accepted", "u_core.u_event_src.req_data"]
reason = "held handshake data, stable from before its request or acknowledge rises until the other side has answered; it is read only after the synchronized level"
