include = "signoff/cymbal_rcb.limits.toml"

# release 3.2: the 3.1 RTL with the UPDATE held behind posted sequence writes and the revision 0x05, laid out anew on
# the 2.2 floorplan with spare cell groups, signed off by cymbal_rcb_3_2.toml at 1.1 GHz and by cymbal_rcb_3_2_1ghz.toml
# at 1.0 GHz; each sets grade_suffix to pick its mode files
[files]
synth = "build/rel_3_2/flow/synth/cymbal_rcb.v"
def = "build/rel_3_2/flow/final.def"
gds = "build/rel_3_2/flow/final.gds"

[[mode]]
name = "func_hs"
sdc = ["constraints/func_hs$grade_suffix.sdc"]

[[mode]]
name = "func_ls"
sdc = ["constraints/func_ls$grade_suffix.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift$grade_suffix.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture$grade_suffix.sdc"]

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

# tester budgets in scan shift and capture, from the scan constraints
[[timing.port]]
name = ["scan_in*", "adc_*", "paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "rst_n", "presetn"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["m_axis_*", "lo_*", "prdata*", "pready", "pslverr", "irq"]
modes = ["scan_capture"]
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

# bumps over the block on a 43.2 um checkerboard, VDD at (12.16, 18.0) and every second site from there, VSS on
# the others. Each 20 um pad feeds the M9 straps of its own rail beneath it (VDD at x = 6.76 + 10.8 k, VSS at
# 4.16 + 10.8 k) at seven points 2.8 um apart along each strap.
[power]
mode = "func_hs"
sources.VDD = [["M9", 6.76, 9.6], ["M9", 6.76, 12.4], ["M9", 6.76, 15.2], ["M9", 6.76, 18], ["M9", 6.76, 20.8], ["M9", 6.76, 23.6], ["M9", 6.76, 26.4],
               ["M9", 17.56, 9.6], ["M9", 17.56, 12.4], ["M9", 17.56, 15.2], ["M9", 17.56, 18], ["M9", 17.56, 20.8], ["M9", 17.56, 23.6], ["M9", 17.56, 26.4],
               ["M9", 93.16, 9.6], ["M9", 93.16, 12.4], ["M9", 93.16, 15.2], ["M9", 93.16, 18], ["M9", 93.16, 20.8], ["M9", 93.16, 23.6], ["M9", 93.16, 26.4],
               ["M9", 103.96, 9.6], ["M9", 103.96, 12.4], ["M9", 103.96, 15.2], ["M9", 103.96, 18], ["M9", 103.96, 20.8], ["M9", 103.96, 23.6], ["M9", 103.96, 26.4],
               ["M9", 179.56, 9.6], ["M9", 179.56, 12.4], ["M9", 179.56, 15.2], ["M9", 179.56, 18], ["M9", 179.56, 20.8], ["M9", 179.56, 23.6], ["M9", 179.56, 26.4],
               ["M9", 49.96, 52.8], ["M9", 49.96, 55.6], ["M9", 49.96, 58.4], ["M9", 49.96, 61.2], ["M9", 49.96, 64], ["M9", 49.96, 66.8], ["M9", 49.96, 69.6],
               ["M9", 60.76, 52.8], ["M9", 60.76, 55.6], ["M9", 60.76, 58.4], ["M9", 60.76, 61.2], ["M9", 60.76, 64], ["M9", 60.76, 66.8], ["M9", 60.76, 69.6],
               ["M9", 136.36, 52.8], ["M9", 136.36, 55.6], ["M9", 136.36, 58.4], ["M9", 136.36, 61.2], ["M9", 136.36, 64], ["M9", 136.36, 66.8], ["M9", 136.36, 69.6],
               ["M9", 147.16, 52.8], ["M9", 147.16, 55.6], ["M9", 147.16, 58.4], ["M9", 147.16, 61.2], ["M9", 147.16, 64], ["M9", 147.16, 66.8], ["M9", 147.16, 69.6],
               ["M9", 6.76, 96], ["M9", 6.76, 98.8], ["M9", 6.76, 101.6], ["M9", 6.76, 104.4], ["M9", 6.76, 107.2], ["M9", 6.76, 110], ["M9", 6.76, 112.8],
               ["M9", 17.56, 96], ["M9", 17.56, 98.8], ["M9", 17.56, 101.6], ["M9", 17.56, 104.4], ["M9", 17.56, 107.2], ["M9", 17.56, 110], ["M9", 17.56, 112.8],
               ["M9", 93.16, 96], ["M9", 93.16, 98.8], ["M9", 93.16, 101.6], ["M9", 93.16, 104.4], ["M9", 93.16, 107.2], ["M9", 93.16, 110], ["M9", 93.16, 112.8],
               ["M9", 103.96, 96], ["M9", 103.96, 98.8], ["M9", 103.96, 101.6], ["M9", 103.96, 104.4], ["M9", 103.96, 107.2], ["M9", 103.96, 110], ["M9", 103.96, 112.8],
               ["M9", 179.56, 96], ["M9", 179.56, 98.8], ["M9", 179.56, 101.6], ["M9", 179.56, 104.4], ["M9", 179.56, 107.2], ["M9", 179.56, 110], ["M9", 179.56, 112.8]]
sources.VSS = [["M9", 47.36, 9.6], ["M9", 47.36, 12.4], ["M9", 47.36, 15.2], ["M9", 47.36, 18], ["M9", 47.36, 20.8], ["M9", 47.36, 23.6], ["M9", 47.36, 26.4],
               ["M9", 58.16, 9.6], ["M9", 58.16, 12.4], ["M9", 58.16, 15.2], ["M9", 58.16, 18], ["M9", 58.16, 20.8], ["M9", 58.16, 23.6], ["M9", 58.16, 26.4],
               ["M9", 133.76, 9.6], ["M9", 133.76, 12.4], ["M9", 133.76, 15.2], ["M9", 133.76, 18], ["M9", 133.76, 20.8], ["M9", 133.76, 23.6], ["M9", 133.76, 26.4],
               ["M9", 144.56, 9.6], ["M9", 144.56, 12.4], ["M9", 144.56, 15.2], ["M9", 144.56, 18], ["M9", 144.56, 20.8], ["M9", 144.56, 23.6], ["M9", 144.56, 26.4],
               ["M9", 4.16, 52.8], ["M9", 4.16, 55.6], ["M9", 4.16, 58.4], ["M9", 4.16, 61.2], ["M9", 4.16, 64], ["M9", 4.16, 66.8], ["M9", 4.16, 69.6],
               ["M9", 14.96, 52.8], ["M9", 14.96, 55.6], ["M9", 14.96, 58.4], ["M9", 14.96, 61.2], ["M9", 14.96, 64], ["M9", 14.96, 66.8], ["M9", 14.96, 69.6],
               ["M9", 90.56, 52.8], ["M9", 90.56, 55.6], ["M9", 90.56, 58.4], ["M9", 90.56, 61.2], ["M9", 90.56, 64], ["M9", 90.56, 66.8], ["M9", 90.56, 69.6],
               ["M9", 101.36, 52.8], ["M9", 101.36, 55.6], ["M9", 101.36, 58.4], ["M9", 101.36, 61.2], ["M9", 101.36, 64], ["M9", 101.36, 66.8], ["M9", 101.36, 69.6],
               ["M9", 176.96, 52.8], ["M9", 176.96, 55.6], ["M9", 176.96, 58.4], ["M9", 176.96, 61.2], ["M9", 176.96, 64], ["M9", 176.96, 66.8], ["M9", 176.96, 69.6],
               ["M9", 187.76, 52.8], ["M9", 187.76, 55.6], ["M9", 187.76, 58.4], ["M9", 187.76, 61.2], ["M9", 187.76, 64], ["M9", 187.76, 66.8], ["M9", 187.76, 69.6],
               ["M9", 47.36, 96], ["M9", 47.36, 98.8], ["M9", 47.36, 101.6], ["M9", 47.36, 104.4], ["M9", 47.36, 107.2], ["M9", 47.36, 110], ["M9", 47.36, 112.8],
               ["M9", 58.16, 96], ["M9", 58.16, 98.8], ["M9", 58.16, 101.6], ["M9", 58.16, 104.4], ["M9", 58.16, 107.2], ["M9", 58.16, 110], ["M9", 58.16, 112.8],
               ["M9", 133.76, 96], ["M9", 133.76, 98.8], ["M9", 133.76, 101.6], ["M9", 133.76, 104.4], ["M9", 133.76, 107.2], ["M9", 133.76, 110], ["M9", 133.76, 112.8],
               ["M9", 144.56, 96], ["M9", 144.56, 98.8], ["M9", 144.56, 101.6], ["M9", 144.56, 104.4], ["M9", 144.56, 107.2], ["M9", 144.56, 110], ["M9", 144.56, 112.8]]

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
from = ["rst_n", "u_rate_switch.restart"]
to = ["u_core.u_datapath.m_axis_tvalid", "u_core.u_datapath.m_axis_tuser", "u_core.u_sequencer.lo_hop"]
reason = "tvalid, tuser and lo_hop clear asynchronously because the core clock stops while both resets are low, and because a lost clock gives no edge while RESTART holds the core in reset; at release their next value is 0 for two more cycles, held by the synchronized core reset, so a late release cannot set them"

[[crossing]]
scheme = "reset"
modes = ["func_hs", "func_ls"]
from = ["u_core_reset_sync.u_stage2", "u_rate_switch.clear_hs", "u_rate_switch.clear_ls", "u_rate_switch.restart"]
reason = "RESTART and the timeout clears come from pclk registers and act only as asynchronous clears of synchronizer chains"

# in capture the core reset synchronizer's output is bypassed by rst_n itself, so its flops, which RESTART still
# clears, reach no scanned register
[[crossing]]
scheme = "reset"
modes = ["scan_capture"]
from = ["u_rate_switch.restart"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
reason = "in scan_mode the core reset is rst_n through the bypass, so the synchronizer that RESTART clears asynchronously is observed by no register in capture; RESTART itself is a scanned pclk-tree register"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.halted", "u_core.loaded", "u_core.ready", "u_core.seq_enable", "u_core.u_command_dst.ack", "u_core.u_config_dst.ack", "u_core.u_event_src.req", "u_core.u_sequencer.running", "u_core.u_sequencer.swap_pending", "u_rate_switch.drain", "u_regs.u_command_src.req", "u_regs.u_config_src.req", "u_regs.u_event_dst.ack"]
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

# a physical drop-in for 2.2: its outline, pins and their order, the places of the eight macros, and the M8 and M9
# feed mesh under the bumps stay as in the routed 2.2 DEF. The standard cells are new, so the start's cells are named
# here by the patterns of their names, and placement is compared for the macros, the tap cells and the fill that
# stands where it stood
[frozen]
start = "build/eco_2_2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
except = [
    "_*_", "rebuffer*", "hold*", "clkbuf_*", "eco*", "input*", "output*", "load_slew*", "scan_*", "*_port*", "*$*",
    "*.u_icg", "*.u_stage*", "*.u_macro_*",
    "u_apb_reset_sync.*", "u_clock_mux.*", "u_core_reset_sync.*", "u_enable_sync.*", "u_pclk_mux.*",
    "u_rate_switch.*", "u_regs.*", "u_status_sync.*"
]
reason = "3.2 is a new layout of the gated RTL with spare cells, so every standard cell of 2.2 is removed or moved; what the block shows to the chip (outline, pins, macro places, the mesh under the bumps) is kept"

# the planted fault of 2.2, on the 3.2 sources
[[fault]]
name = "window_oldest_beat"
patch = "tests/faults/window_oldest_beat.patch"
build = "make --no-print-directory eco-sources eco22-sources rel32-sources"
fails = "bench:run/test=detector,seed=8"

# the 3.2 sources without the mend of the UPDATE order, as in 3.1
[[fault]]
name = "update_before_posted_writes"
patch = "tests/faults/update_before_posted_writes.patch"
build = "make --no-print-directory eco-sources eco22-sources rel32-sources"
fails = "bench:run/test=sequence,seed=7"
