include = "signoff/dcal.limits.toml"
name = "dcal-m1"
design = "eco/dcal_m1.json"

[files]
synth = "build/metal/synth/dcal.v"
def = "build/metal/final/dcal.def"
gds = "build/metal/final/dcal.gds"

[[mode]]
name = "func"
sdc = ["eco/dcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcal_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dcal_capture.sdc"]

[frozen]
start = "build/eco/final/dcal.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["Metal5", "TopMetal1", "Via4", "TopVia1"]
except = ["spare_g88_dfrbp_0"]
reason = "the spare flop that holds ERROR_SEEN leaves its tie for the ungated ring_clk leaf clknet_leaf_10_ring_clk, the tree's one new sink; Metal5 and TopMetal1 carry the grid and long wires, which the changed nets, routed on Metal2 to Metal4, keep as they are"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops and their eight chains are added after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.cfg_ack", "u_regs.acc_toggle", "u_regs.acc_ack", "u_regs.stat_req", "u_regs.stat_ack"]
reason = "toggle handshakes of the configuration, memory and status transfers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through the reset synchronizer of their own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs.u_main_reset_sync.stage"]
modes = ["shift", "capture"]
reason = "with test_mode high rst_n clears the main domain straight from its pin, and reaches the ring domain only through the two-stage copy there"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_regs.u_ring_reset_sync.stage"]
modes = ["shift", "capture"]
reason = "with test_mode high ring_rst_n clears the ring domain straight from its pin, and reaches the main domain only through the two-stage copy there"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage[1]", "u_rst_ring.stage[1]"]
modes = ["func"]
reason = "each domain's reset reaches the other through a two-stage copy"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_index_held", "u_regs.cfg_value_held", "u_regs.acc_write_held", "u_regs.acc_macro_held", "u_regs.acc_word_held", "u_regs.acc_wdata_held"]
reason = "configuration and memory requests held in the ring domain and taken after the request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ret_busy", "u_regs.ret_rdata", "u_regs.snap_bits", "u_regs.snap_drops", "u_regs.snap_cap_skips", "u_regs.snap_updates", "u_regs.snap_update_cycles", "u_regs.snap_capture_count"]
reason = "memory answers and status snapshots held in the main domain and taken after their toggle"

[[timing.port]]
name = "drv_*"
modes = ["func"]
input_ns = [0.0, 4.35]

[[timing.port]]
name = "prb_*"
modes = ["func"]
output_ns = [0.0, 4.35]

# make pin-order writes the pin order of the final DEF before sign-off runs; metal revision 1 keeps the drive bus revision's
[[rebuilt]]
committed = "doc/pins_eco.txt"
built = "build/views/m1/pins.txt"

# make spare-map writes the spare map of the final DEF before sign-off runs
[[rebuilt]]
committed = "doc/spares_m1.txt"
built = "build/spare-map/spares_m1.txt"
