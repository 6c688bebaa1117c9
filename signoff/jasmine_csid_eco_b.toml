include = "signoff/jasmine_csid.limits.toml"
design = "build/jasmine_csid/eco_b/design.json"

# rtl pairs registers by instance name, so make eco-b-rtl-names runs it again with final = "names/6_final", a copy
# whose taken spare flops carry their registers' names (scripts/rtl_names.tcl)
[vars]
final = "6_final"

# the patched netlist names its new registers as the spare flops that carry them (flow/spare_names.py), since
# equiv pairs registers by instance name and a taken spare keeps its own
[files]
synth = "build/jasmine_csid/eco_b/synth_spares.v"
odb = "build/jasmine_csid/eco_b/$final.odb"
gds = "build/jasmine_csid/eco_b/6_final.gds"

# the parity hold wires spare cells of the rounding revision's islands; its eight registers are spare flops that
# were clock sinks and chain members of the base already
[frozen]
start = "build/jasmine_csid/eco_a/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 200

# 1% of the rounding revision's 120,705 instances, taps and fill aside
[[goal]]
figure = "cells_moved"
max = 1207

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/jasmine_csid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jasmine_csid_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every register for its scan twin and stitches sixteen chains after placement"

# the rtl check pairs registers by instance name, which the spare flops that carry the change's new registers keep
[[retimed]]
registers = ["parity_hold", "u_status_cdc.u_hold_sync.first_stage", "hold_level", "u_ahb_regs.hold_seen", "u_ahb_regs.hold_status", "u_cfg_cdc.cmd_queue[2]", "u_cfg_cdc.cmd_carried[2]", "cmd_resume"]
reason = "the change implements these registers on spare flops of the base, which keep their instance names so that the base's cells and clock tree stay as frozen; equiv proves them against the patched netlist under the spare names"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave answers SEQ as NONSEQ and BUSY as IDLE, so only the upper bit of the transfer type is read"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer of csid_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the port bypasses its synchronizer and resets the clk domain directly, timed as a clk input"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.prof_request", "u_cfg_cdc.cmd_request", "u_cfg_cdc.refresh", "u_status_cdc.status_request"]
reason = "four-phase handshake requests, each held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.prof_request_synced", "u_cfg_cdc.cmd_request_synced", "u_status_cdc.status_request_synced"]
reason = "handshake acknowledges, the synchronized request sent back"

[[crossing]]
scheme = "synchroniser"
from = ["parity_hold"]
reason = "the walker's hold level, read in hclk through the two-stage synchronizer u_hold_sync and only as a level or its rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.prof_index", "u_cfg_cdc.prof_carried_valid", "u_cfg_cdc.prof_carried_fields", "u_cfg_cdc.cmd_carried", "status_counts"]
reason = "handshake data, held stable while the request is high and taken on the synchronized request"

[power]
sources.VDD = [["M9", 7.080, 15.000], ["M9", 17.080, 15.000], ["M9", 7.080, 55.000], ["M9", 17.080, 55.000], ["M9", 7.080, 95.000], ["M9", 17.080, 95.000], ["M9", 47.080, 15.000], ["M9", 57.080, 15.000], ["M9", 47.080, 55.000], ["M9", 57.080, 55.000], ["M9", 47.080, 95.000], ["M9", 57.080, 95.000], ["M9", 87.080, 15.000], ["M9", 97.080, 15.000], ["M9", 87.080, 55.000], ["M9", 97.080, 55.000], ["M9", 87.080, 95.000], ["M9", 97.080, 95.000], ["M9", 127.080, 15.000], ["M9", 137.080, 15.000], ["M9", 127.080, 55.000], ["M9", 137.080, 55.000], ["M9", 127.080, 95.000], ["M9", 137.080, 95.000], ["M9", 167.080, 15.000], ["M9", 177.080, 15.000], ["M9", 167.080, 55.000], ["M9", 177.080, 55.000], ["M9", 167.080, 95.000], ["M9", 177.080, 95.000], ["M9", 207.080, 15.000], ["M9", 217.080, 15.000], ["M9", 207.080, 55.000], ["M9", 217.080, 55.000], ["M9", 207.080, 95.000], ["M9", 217.080, 95.000], ["M9", 247.080, 15.000], ["M9", 257.080, 15.000], ["M9", 247.080, 55.000], ["M9", 257.080, 55.000], ["M9", 247.080, 95.000], ["M9", 257.080, 95.000]]
sources.VSS = [["M9", 22.080, 35.000], ["M9", 32.080, 35.000], ["M9", 22.080, 75.000], ["M9", 32.080, 75.000], ["M9", 22.080, 115.000], ["M9", 32.080, 115.000], ["M9", 62.080, 35.000], ["M9", 72.080, 35.000], ["M9", 62.080, 75.000], ["M9", 72.080, 75.000], ["M9", 62.080, 115.000], ["M9", 72.080, 115.000], ["M9", 102.080, 35.000], ["M9", 112.080, 35.000], ["M9", 102.080, 75.000], ["M9", 112.080, 75.000], ["M9", 102.080, 115.000], ["M9", 112.080, 115.000], ["M9", 142.080, 35.000], ["M9", 152.080, 35.000], ["M9", 142.080, 75.000], ["M9", 152.080, 75.000], ["M9", 142.080, 115.000], ["M9", 152.080, 115.000], ["M9", 182.080, 35.000], ["M9", 192.080, 35.000], ["M9", 182.080, 75.000], ["M9", 192.080, 75.000], ["M9", 182.080, 115.000], ["M9", 192.080, 115.000], ["M9", 222.080, 35.000], ["M9", 232.080, 35.000], ["M9", 222.080, 75.000], ["M9", 232.080, 75.000], ["M9", 222.080, 115.000], ["M9", 232.080, 115.000]]
