include = "signoff/dpb.limits.toml"
design = "build/eco/sram_scan_hold/src/design.json"
patience = 3

# The engineering change sram_scan_hold: the patched copy's synthesis, and the
# layout that the change script made on the base's routed database.
[files]
synth = "build/eco/sram_scan_hold/1_synth.v"
def = "build/eco/sram_scan_hold/6_final.def"
gds = "build/eco/sram_scan_hold/6_final.gds"

# Only metal may change: every cell of the base, fill included, stays where it
# was, and so do the clock tree, the pins and the outline.
[frozen]
start = "build/dpb/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "The change is made in metal on spare cells that the base layers carry."

# Targets of the change: no cell of the base added, removed, resized or moved,
# and the router's work kept near the nets that the change touches (144 in
# the change script's log), at most about twice that.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["build/eco/sram_scan_hold/src/tb/dpb_sram_plan_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco/sram_scan_hold/src/tb/dpb_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/eco/sram_scan_hold/src/tb/dpb_sram_plan_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco/sram_scan_hold/src/tb/dpb_sram_models.sv"]
[[mode]]
name = "func"
sdc = ["constraints/dpb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpb.shift.sdc"]

# The extra rules add about half an hour to drc at this size.
[decks]
extra_rules = true

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_apb.response_toggle", "u_apb.core_alive"]
reason = "The APB request toggle, the core's response toggle and the core-ready flag each enter the other clock through a two-flop dpb_sync. Each toggle passes two more registers before the decision register (accept on the core side, arrived on the APB side), and each end of a pair is cleared on its own clock by its domain's crossing_live, one edge after peer_up has blocked the decision."

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata", "u_apb.response_rdata", "u_apb.response_error"]
reason = "The request word and the response word are held without a reset from the edge that flips their toggle, and the other clock takes them only once the synchronized toggle has passed two more registers and changed."

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "Each reset pin clears its own domain's reset synchronizer and peer reset synchronizer, and the other domain's peer reset synchronizer samples it as data on its own clock. The crossing_live registers after the peer synchronizers are cleared by the synchronized own resets, so no raw pin clears a crossing flop."

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "In scan test scan_mode bypasses the own reset synchronizers and the crossing_live registers, so the tester holds the resets directly and keeps them inactive while the chains shift. The peer reset synchronizers then sample a pin that stays high."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops, chain wiring and lockup latches are added after synthesis by the floorplan and placement steps; with scan_en low every scan flop takes its functional input."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each lockup latch passes a scan chain from one clock's flip-flops to the other's and is transparent while the launching clock is low."

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "Every register is a 32-bit word, so the byte offset within a word is ignored."


# The change's own faults: each takes a hold out of the patched copy's
# wrappers (the lane buffers', the coefficient SRAMs', or the BIST port's in
# both), and the loader run's test-mode sequence must fail.
[[fault]]
patch = "tests/cases/faults/eco_no_buffer_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_no_coef_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_no_bist_hold.patch"
fails = "bench"
