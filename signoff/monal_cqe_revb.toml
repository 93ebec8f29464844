# Monal-CQE revision B sign-off configuration: the ECO on revision A's routed database
include = ["signoff/monal_cqe_revb.limits.toml", "signoff/monal_cqe.power.toml"]
design = "design.json"
patience = 4

# Revision A's build folder and revision B's folder within it; others can be judged with -D flow=... -D revb=...
[vars]
flow = "build/flow"
revb = "build/flow/revb"

[files]
synth = "$flow/synth.v"
odb = "$revb/final.odb"
gds = "$revb/final.gds"

# What the ECO keeps from revision A's routed database. The 38 PHY pins move from the east edge to the north edge,
# which changes their shapes (pins) and their edge and order (pin_order). Nothing else may change but new
# repeaters and resized or new cells of the AXI repair, which logic allows and placement does not count.
[frozen]
start = "$flow/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["phy_*"]
reason = "phy_*: revision B moves the PHY bus to the north edge, over the east corridor, for the new top-level floorplan"

# Cells added or moved by the ECO, at most 3% of revision A's. The count is taken from the run, as revision A's
# placed cells (this run's less those added, plus those removed); for run 13 it is 36,127 (sign-off figure
# placed_cells), which allows 1,083.
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# AXI fields that never vary (Monal-CQE interface, AXI4 master): beats are 4 bytes, so address bits 1:0 are zero;
# bursts have 1 to 16 beats, so the length's bits 7:4 are zero; and the IDs in use (the context number, or 8 for a
# list read) leave these ID bits at zero.
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
         "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
         "axi_awid[2]", "axi_awid[3]", "axi_arid[2]"]
reason = "fixed AXI fields: 4-byte beats, bursts of at most 16 beats, and the IDs in use"

# SLVERR and DECERR end a task alike, so only bit 1 of a response is read (EXOKAY is never asked for).
[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "only bit 1 of an AXI response is read: SLVERR and DECERR are handled alike"

[[mode]]
name = "func"
sdc = ["constraints/revb/monal_cqe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/monal_cqe_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Clock and reset pins in functional mode: the limits name no driver for
# them, so they take the same buffer as every other port.
[[timing.port]]
name = ["core_clk", "card_clk", "core_rst_n", "card_rst_n"]
modes = ["func"]
driver = "sg13g2_buf_4"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["card_cmd_busy", "card_dat_busy", "ident_mode", "phy_reset", "u_cdc.cmd_toggle", "u_cdc.exe_toggle", "u_cdc.flush_hold", "u_cdc.hold_level", "u_cdc.phase_toggle", "u_cdc.rsp_toggle", "u_cdc.timeout_seen", "u_cdc.timeout_toggle"]
reason = "busy, mode and hold levels and event toggles, each into a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.card_gray", "u_cdc.core_gray", "card_count", "core_count"]
reason = "Gray-coded block counts, each into a two-flop synchronizer of the receiving domain. The top bit of a Gray count equals the top bit of its binary value, so the netlist names that register after the binary count (card_count[3], [7], [11] and core_count[3], [7], [11])"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_link", "u_cdc.u_card_up_sync.d"]
reason = "the core side's link level and the card side's refill level, each into a two-flop synchronizer of the other domain, which together reopen the crossing after a reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "core_rst_n is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["card_rst_n"]
to = ["u_card_reset_sync.stages"]
reason = "card_rst_n is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_card_reset_sync.stages[1]", "u_core_reset_sync.stages[1]"]
reason = "either domain's synchronized reset clears both link flags asynchronously, and each flag is released by a reset synchronizer in its own domain"

[[crossing]]
scheme = "qualified"
from = ["card_cmd_response", "card_cmd_argument", "card_exe_slot", "card_exe_read", "card_exe_context", "card_exe_blocks", "card_cmd_index", "u_cdc.read_timeout_hold", "u_cdc.busy_timeout_hold"]
reason = "command, execute and timeout words are held in the core domain and loaded on the card side only after the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["card_rsp_status", "card_rsp_argument", "card_rsp_data", "card_phase_error"]
reason = "response and phase-end words are held in the card domain and loaded on the core side only after the synchronized toggle arrives"
