include = ["signoff/dve.limits.toml", "signoff/dve_bumps_$outline.toml"]
name = "dve-$outline"
design = "designs/dve.json"

[vars]
outline = "base"
lane_views = "build/dve_lane/handoff"

# The netlist is frozen at the base outline's synthesis and serves both outlines.
[files]
synth = "build/dve/synth.v"
odb = "build/dve-$outline/final.odb"
gds = "build/dve-$outline/final.gds"

# The locked budgets leave the scan ports free in functional mode, where they
# carry nothing. The SDC gives them half a main clock period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The register map (Interface of the dedup byte-verify engine, Registers)
# writes only LANE_EN[LANES-1:0] and SNAP bit 0; unlisted addresses ignore
# writes. At LANES = 3 no register takes reg_wdata[31:3].
[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits that no register of the map takes at LANES = 3 (LANE_EN[2:0], SNAP[0])"

[[mode]]
name = "func"
sdc = ["constraints/dve_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dve_shift.sdc"]

# SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/sram/fakeram7_64x28.v"]

# Inside the lanes only, but named at both levels.
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

# HARDENED LANE
# The top is placed with the placed lane's abstract, which the routed lane's
# abstract must equal. The timing views are the routed lane's.
[[macro]]
name = "dve_lane"
lef = "build/dve_lane/views/dve_lane.lef"
gds = "build/dve_lane/final.gds"
lib = { slow = "$lane_views/dve_lane_ss.lib", typical = "$lane_views/dve_lane_tt.lib", fast = "$lane_views/dve_lane_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# CROSSINGS
# Each reset is asserted at the first two stages of its synchronizer (u_rst_sync on clk,
# u_reg_rst_sync on reg_clk) and released on that clock.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the clear of the main reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the clear of the register domain's reset synchronizer"

# In test mode both resets bypass their synchronizers and are driven by the
# tester, which holds them high through the shift.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode reset bypass, held inactive by the tester while shifting"

# Synthesis names these registers after the nets that they drive: the lane
# enables (lane_en_q of u_regs) after the synchronizers' inputs, and the
# register domain's snapshot copy after the port that it feeds.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane_en[*].u_sync.d_reg"]
reason = "lane enables, one dve_sync2 per bit, taking effect at the next routing"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_snap.request_reg", "u_cdc_snap.acknowledge_reg"]
reason = "four-phase snapshot request and acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_snap.hold[*]_reg"]
to = ["snapshot[*]_reg"]
reason = "counter snapshot held stable by the main domain while the synchronized acknowledge enables its copy"

# FAULTS
# Each of the three mends of the table's acknowledge order, undone in a copy
# of the project, must fail the bench's stale_ack run, which plays the cases
# that found them (specification, section Table pipeline).
[[fault]]
patch = "tests/cases/faults/ack_tag_unseen.patch"
fails = "bench:run/test=stale_ack"

[[fault]]
patch = "tests/cases/faults/ack_overtaken.patch"
fails = "bench:run/test=stale_ack"

[[fault]]
patch = "tests/cases/faults/ack_burst_order.patch"
fails = "bench:run/test=stale_ack"
