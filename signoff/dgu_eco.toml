include = ["signoff/dgu_eco.limits.toml", "signoff/dgu.limits.toml"]
design = "design.json"

[files]
synth = "build/dgu/1_synth.v"
odb = "build/dgu-eco/6_final.odb"
gds = "build/dgu-eco/6_final.gds"

# The ECO moves the dictionary pins and the buffers behind them, buffers the nets that they
# lengthen, and reroutes those nets.
[frozen]
start = "build/dgu/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the ECO changes no function, no clock buffer and no macro, and only the dictionary pins move"

[[mode]]
name = "func"
sdc = ["constraints/dgu_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode only selects the timing mode at the chip level, and no logic of the block reads it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each timed to its own clock by a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.descriptor_request_reg", "u_cdc.map_request_reg", "u_cdc.snapshot_request_reg"]
reason = "four-phase requests from the register side, each a register into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.descriptor_ack_reg", "u_cdc.descriptor_armed_reg", "u_cdc.map_ack_reg", "u_cdc.map_armed_reg", "u_cdc.snapshot_ack_reg", "u_cdc.snapshot_armed_reg", "map_lost_reg", "u_cdc.width_error_level_reg", "core_busy_reg"]
reason = "acknowledges and status levels from the core, each a register into a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.descriptor_data_reg", "u_cdc.map_data_reg", "counter_select_reg"]
gated_by = ["u_cdc.descriptor_request_sync_reg", "u_cdc.map_request_sync_reg", "u_cdc.snapshot_request_sync_reg"]
reason = "descriptor, mirror map and counter select are loaded only while request and acknowledge are low, and the core takes them after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["snapshot_value_reg"]
gated_by = ["u_cdc.snapshot_ack_sync_reg"]
reason = "the counter snapshot is held while its acknowledge passes the synchronizer, and the register side reads it only after that"

# Feed points on the M9 straps under each rail's bumps, as printed by flow/feed_points.tcl.
[power]
mode = "func"
sources.VDD = [["M9", 11.880, 12.400], ["M9", 5.880, 12.400], ["M9", 11.880, 62.400], ["M9", 5.880, 62.400], ["M9", 11.880, 112.400], ["M9", 5.880, 112.400], ["M9", 11.880, 162.400], ["M9", 5.880, 162.400], ["M9", 59.880, 12.400], ["M9", 53.880, 12.400], ["M9", 47.880, 12.400], ["M9", 59.880, 62.400], ["M9", 53.880, 62.400], ["M9", 47.880, 62.400], ["M9", 59.880, 112.400], ["M9", 53.880, 112.400], ["M9", 47.880, 112.400], ["M9", 59.880, 162.400], ["M9", 53.880, 162.400], ["M9", 47.880, 162.400], ["M9", 107.880, 12.400], ["M9", 101.880, 12.400], ["M9", 107.880, 62.400], ["M9", 101.880, 62.400], ["M9", 107.880, 112.400], ["M9", 101.880, 112.400], ["M9", 107.880, 162.400], ["M9", 101.880, 162.400]]
sources.VSS = [["M9", 33.080, 37.400], ["M9", 27.080, 37.400], ["M9", 21.080, 37.400], ["M9", 33.080, 87.400], ["M9", 27.080, 87.400], ["M9", 21.080, 87.400], ["M9", 33.080, 137.400], ["M9", 27.080, 137.400], ["M9", 21.080, 137.400], ["M9", 33.080, 187.400], ["M9", 27.080, 187.400], ["M9", 21.080, 187.400], ["M9", 81.080, 37.400], ["M9", 75.080, 37.400], ["M9", 81.080, 87.400], ["M9", 75.080, 87.400], ["M9", 81.080, 137.400], ["M9", 75.080, 137.400], ["M9", 81.080, 187.400], ["M9", 75.080, 187.400], ["M9", 129.080, 37.400], ["M9", 123.080, 37.400], ["M9", 129.080, 87.400], ["M9", 123.080, 87.400], ["M9", 129.080, 137.400], ["M9", 123.080, 137.400], ["M9", 129.080, 187.400], ["M9", 123.080, 187.400]]
