include = "signoff/dcal_compact.limits.toml"
name = "dcal-compact"
design = "lp/dcal_lp.json"

[files]
synth = "build/compact/synth/dcal.v"
def = "build/compact/final/dcal.def"
gds = "build/compact/final/dcal.gds"

[[mode]]
name = "func"
sdc = ["eco/dcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcal_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dcal_capture.sdc"]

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

# make compact-pins writes the pin order of the final DEF before sign-off runs
[[rebuilt]]
committed = "doc/pins_compact.txt"
built = "build/compact/reports/pins.txt"

# make spare-map-compact writes the spare map of the final DEF before sign-off runs
[[rebuilt]]
committed = "doc/spares_compact.txt"
built = "build/spare-map/spares_compact.txt"
