# rpu_top sign-off settings of both revisions

design = "$design_file"
# The top holds about 500,000 flat cells, so every tool of sign-off gets three
# times its usual time.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/rpu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpu_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement"

# Shift mode keeps the functional budgets on the functional ports, and
# functional mode keeps the tester's budget on the scan ports.
[[timing.port]]
name = "m*_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.5]

# In func the reset pins' paths to the handshake outputs that they gate are
# port paths of their own domain.
[[timing.port]]
name = "*_rst_n"
modes = ["func"]
input_ns = [0.0, 0.05]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

# The decoder's rest after a configuration write keeps two waiting accesses
# from losing the second one; the config run must catch its removal.
[[fault]]
patch = "tests/cases/decoder_no_rest.patch"
fails = "bench"

# Job control clears its count of idle cycles while a unit is busy; the
# config run must catch a count that goes on from the last job.
[[fault]]
patch = "tests/cases/job_quiet_kept.patch"
fails = "bench"

# AXI fields that the interface fixes
[[allow]]
what = "constant_output"
names = ["m0_axi_araddr[0]", "m0_axi_araddr[1]", "m0_axi_araddr[2]", "m0_axi_araddr[3]", "m0_axi_araddr[4]", "m0_axi_araddr[5]", "m0_axi_arlen[0]", "m0_axi_arlen[1]", "m0_axi_arlen[2]", "m0_axi_arlen[3]", "m0_axi_arlen[4]", "m0_axi_arlen[5]", "m0_axi_arlen[6]", "m0_axi_arlen[7]", "m0_axi_arsize[0]", "m0_axi_arsize[1]", "m0_axi_arsize[2]", "m0_axi_arburst[0]", "m0_axi_arburst[1]", "m0_axi_arid[2]", "m0_axi_arid[3]", "m0_axi_awaddr[0]", "m0_axi_awaddr[1]", "m0_axi_awaddr[2]", "m0_axi_awaddr[3]", "m0_axi_awaddr[4]", "m0_axi_awaddr[5]", "m0_axi_awlen[0]", "m0_axi_awlen[1]", "m0_axi_awlen[2]", "m0_axi_awlen[3]", "m0_axi_awlen[4]", "m0_axi_awlen[5]", "m0_axi_awlen[6]", "m0_axi_awlen[7]", "m0_axi_awsize[0]", "m0_axi_awsize[1]", "m0_axi_awsize[2]", "m0_axi_awburst[0]", "m0_axi_awburst[1]", "m0_axi_awid[2]", "m0_axi_awid[3]", "m0_axi_wlast", "m1_axi_araddr[0]", "m1_axi_araddr[1]", "m1_axi_araddr[2]", "m1_axi_araddr[3]", "m1_axi_araddr[4]", "m1_axi_araddr[5]", "m1_axi_arlen[0]", "m1_axi_arlen[1]", "m1_axi_arlen[2]", "m1_axi_arlen[3]", "m1_axi_arlen[4]", "m1_axi_arlen[5]", "m1_axi_arlen[6]", "m1_axi_arlen[7]", "m1_axi_arsize[0]", "m1_axi_arsize[1]", "m1_axi_arsize[2]", "m1_axi_arburst[0]", "m1_axi_arburst[1]", "m1_axi_arid[2]", "m1_axi_arid[3]", "m1_axi_awaddr[0]", "m1_axi_awaddr[1]", "m1_axi_awaddr[2]", "m1_axi_awaddr[3]", "m1_axi_awaddr[4]", "m1_axi_awaddr[5]", "m1_axi_awlen[0]", "m1_axi_awlen[1]", "m1_axi_awlen[2]", "m1_axi_awlen[3]", "m1_axi_awlen[4]", "m1_axi_awlen[5]", "m1_axi_awlen[6]", "m1_axi_awlen[7]", "m1_axi_awsize[0]", "m1_axi_awsize[1]", "m1_axi_awsize[2]", "m1_axi_awburst[0]", "m1_axi_awburst[1]", "m1_axi_awid[2]", "m1_axi_awid[3]", "m1_axi_wlast"]
reason = "every AXI transfer is one 64 B beat at a 64 B aligned address (AxLEN 0, AxSIZE 6, AxBURST INCR, WLAST 1, address bits 5:0 zero), and AxID is the slice number, whose bits 3:2 are fixed for each port"

[[allow]]
what = "unread_input"
names = ["m0_axi_rlast", "m0_axi_bid[0]", "m0_axi_bid[1]", "m0_axi_bid[2]", "m0_axi_bid[3]", "m0_axi_rid[2]", "m0_axi_rid[3]", "m1_axi_rlast", "m1_axi_bid[0]", "m1_axi_bid[1]", "m1_axi_bid[2]", "m1_axi_bid[3]", "m1_axi_rid[2]", "m1_axi_rid[3]"]
reason = "every read is one beat, so RLAST is not read; write responses are counted whatever their ID; and RID bits 3:2 are fixed for each port, since each port serves four slices"

# Clock domain crossings of the command and response paths
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.read_gray", "u_cmd_fifo.write_gray", "u_rsp_fifo.read_gray", "u_rsp_fifo.write_gray"]
reason = "the FIFOs' Gray pointers cross between core_clk and sched_clk through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage[*].word", "u_rsp_fifo.storage[*].word"]
to = ["u_decoder.word_q", "u_packet_state.rsp_data_n", "u_packet_state.rsp_last", "u_packet_state.skid_word_n"]
reason = "the decoder's word register, the response skid entry and the response output register load a FIFO word only while the reader's registered empty flag, which compares against the synchronized write pointer, is low, and rsp_last takes the word's last bit only through an AND with that flag; the writer overwrites an entry only after the synchronized read pointer has freed it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sched_rst_n"]
to = ["u_reset.u_core_in_core.stage_first", "u_reset.u_core_in_sched.stage_first", "u_reset.u_sched_in_core.stage_first", "u_reset.u_sched_in_sched.stage_first"]
modes = ["func"]
reason = "each reset pin is synchronized into both clock domains, which gives the cross-domain reset of the plan"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
reason = "scan_in reaches only the slices' scan chains, whose scan multiplexers pass it only while scan_en is high, and func holds scan_en low"
