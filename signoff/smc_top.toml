include = "signoff/smc_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/smc_top/synth.v"
odb = "build/flow/smc_top/final.odb"
gds = "build/flow/smc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_top.shift.sdc"]

# PORT BUDGETS
# Scan ports keep their shift share in functional mode, and the tester takes 40% at every port in shift.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["rpt_*", "prec_*", "apb_*", "irq"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "smc_engine"
lef = "build/flow/smc_engine/views/smc_engine.lef"
gds = "build/flow/smc_engine/final.gds"
lib = { slow = "build/flow/smc_engine/views/smc_engine_slow.lib", typical = "build/flow/smc_engine/views/smc_engine_typical.lib", fast = "build/flow/smc_engine/views/smc_engine_fast.lib" }

[[macro]]
name = "smc_expander"
lef = "build/flow/smc_expander/views/smc_expander.lef"
gds = "build/flow/smc_expander/final.gds"
lib = { slow = "build/flow/smc_expander/views/smc_expander_slow.lib", typical = "build/flow/smc_expander/views/smc_expander_typical.lib", fast = "build/flow/smc_expander/views/smc_expander_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after floorplan and stitches the top's five chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in both clock domains by smc_reset_sync (asynchronous assertion, release on the second flop)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable", "u_regs.tones", "u_regs.lat_clear_toggle", "u_cdc.u_error_sync.q"]
reason = "pclk to clk through smc_sync: the ENABLE level, the TONES word taken once two samples agree, the LAT_CLEAR toggle and the acknowledge of the error toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.toggle", "busy", "u_expander.sts_soundings", "u_engine*.sts_lat_min", "u_engine*.sts_lat_max"]
reason = "clk to pclk through smc_sync: one toggle per error bit, the busy level, and the sounding count and latency figures taken once two samples agree"


# POWER
# The chip feeds the block at M9 bumps on a 50 um grid for each rail, VDD at 25 + 50i um and VSS at
# 50 + 50i um on both axes of the planned 357 x 286 um outline. Each bump is modeled as five points, 4 um
# apart, on its rail's M9 strap under a 16 um pad, so the grid needs a strap of each rail on those columns.
[power]
sources.VDD = [
  ["M9", 25, 17], ["M9", 25, 21], ["M9", 25, 25], ["M9", 25, 29], ["M9", 25, 33],
  ["M9", 25, 67], ["M9", 25, 71], ["M9", 25, 75], ["M9", 25, 79], ["M9", 25, 83],
  ["M9", 25, 117], ["M9", 25, 121], ["M9", 25, 125], ["M9", 25, 129], ["M9", 25, 133],
  ["M9", 25, 167], ["M9", 25, 171], ["M9", 25, 175], ["M9", 25, 179], ["M9", 25, 183],
  ["M9", 25, 217], ["M9", 25, 221], ["M9", 25, 225], ["M9", 25, 229], ["M9", 25, 233],
  ["M9", 25, 267], ["M9", 25, 271], ["M9", 25, 275], ["M9", 25, 279], ["M9", 25, 283],
  ["M9", 75, 17], ["M9", 75, 21], ["M9", 75, 25], ["M9", 75, 29], ["M9", 75, 33],
  ["M9", 75, 67], ["M9", 75, 71], ["M9", 75, 75], ["M9", 75, 79], ["M9", 75, 83],
  ["M9", 75, 117], ["M9", 75, 121], ["M9", 75, 125], ["M9", 75, 129], ["M9", 75, 133],
  ["M9", 75, 167], ["M9", 75, 171], ["M9", 75, 175], ["M9", 75, 179], ["M9", 75, 183],
  ["M9", 75, 217], ["M9", 75, 221], ["M9", 75, 225], ["M9", 75, 229], ["M9", 75, 233],
  ["M9", 75, 267], ["M9", 75, 271], ["M9", 75, 275], ["M9", 75, 279], ["M9", 75, 283],
  ["M9", 125, 17], ["M9", 125, 21], ["M9", 125, 25], ["M9", 125, 29], ["M9", 125, 33],
  ["M9", 125, 67], ["M9", 125, 71], ["M9", 125, 75], ["M9", 125, 79], ["M9", 125, 83],
  ["M9", 125, 117], ["M9", 125, 121], ["M9", 125, 125], ["M9", 125, 129], ["M9", 125, 133],
  ["M9", 125, 167], ["M9", 125, 171], ["M9", 125, 175], ["M9", 125, 179], ["M9", 125, 183],
  ["M9", 125, 217], ["M9", 125, 221], ["M9", 125, 225], ["M9", 125, 229], ["M9", 125, 233],
  ["M9", 125, 267], ["M9", 125, 271], ["M9", 125, 275], ["M9", 125, 279], ["M9", 125, 283],
  ["M9", 175, 17], ["M9", 175, 21], ["M9", 175, 25], ["M9", 175, 29], ["M9", 175, 33],
  ["M9", 175, 67], ["M9", 175, 71], ["M9", 175, 75], ["M9", 175, 79], ["M9", 175, 83],
  ["M9", 175, 117], ["M9", 175, 121], ["M9", 175, 125], ["M9", 175, 129], ["M9", 175, 133],
  ["M9", 175, 167], ["M9", 175, 171], ["M9", 175, 175], ["M9", 175, 179], ["M9", 175, 183],
  ["M9", 175, 217], ["M9", 175, 221], ["M9", 175, 225], ["M9", 175, 229], ["M9", 175, 233],
  ["M9", 175, 267], ["M9", 175, 271], ["M9", 175, 275], ["M9", 175, 279], ["M9", 175, 283],
  ["M9", 225, 17], ["M9", 225, 21], ["M9", 225, 25], ["M9", 225, 29], ["M9", 225, 33],
  ["M9", 225, 67], ["M9", 225, 71], ["M9", 225, 75], ["M9", 225, 79], ["M9", 225, 83],
  ["M9", 225, 117], ["M9", 225, 121], ["M9", 225, 125], ["M9", 225, 129], ["M9", 225, 133],
  ["M9", 225, 167], ["M9", 225, 171], ["M9", 225, 175], ["M9", 225, 179], ["M9", 225, 183],
  ["M9", 225, 217], ["M9", 225, 221], ["M9", 225, 225], ["M9", 225, 229], ["M9", 225, 233],
  ["M9", 225, 267], ["M9", 225, 271], ["M9", 225, 275], ["M9", 225, 279], ["M9", 225, 283],
  ["M9", 275, 17], ["M9", 275, 21], ["M9", 275, 25], ["M9", 275, 29], ["M9", 275, 33],
  ["M9", 275, 67], ["M9", 275, 71], ["M9", 275, 75], ["M9", 275, 79], ["M9", 275, 83],
  ["M9", 275, 117], ["M9", 275, 121], ["M9", 275, 125], ["M9", 275, 129], ["M9", 275, 133],
  ["M9", 275, 167], ["M9", 275, 171], ["M9", 275, 175], ["M9", 275, 179], ["M9", 275, 183],
  ["M9", 275, 217], ["M9", 275, 221], ["M9", 275, 225], ["M9", 275, 229], ["M9", 275, 233],
  ["M9", 275, 267], ["M9", 275, 271], ["M9", 275, 275], ["M9", 275, 279], ["M9", 275, 283],
  ["M9", 325, 17], ["M9", 325, 21], ["M9", 325, 25], ["M9", 325, 29], ["M9", 325, 33],
  ["M9", 325, 67], ["M9", 325, 71], ["M9", 325, 75], ["M9", 325, 79], ["M9", 325, 83],
  ["M9", 325, 117], ["M9", 325, 121], ["M9", 325, 125], ["M9", 325, 129], ["M9", 325, 133],
  ["M9", 325, 167], ["M9", 325, 171], ["M9", 325, 175], ["M9", 325, 179], ["M9", 325, 183],
  ["M9", 325, 217], ["M9", 325, 221], ["M9", 325, 225], ["M9", 325, 229], ["M9", 325, 233],
  ["M9", 325, 267], ["M9", 325, 271], ["M9", 325, 275], ["M9", 325, 279], ["M9", 325, 283]
]
sources.VSS = [
  ["M9", 50, 42], ["M9", 50, 46], ["M9", 50, 50], ["M9", 50, 54], ["M9", 50, 58],
  ["M9", 50, 92], ["M9", 50, 96], ["M9", 50, 100], ["M9", 50, 104], ["M9", 50, 108],
  ["M9", 50, 142], ["M9", 50, 146], ["M9", 50, 150], ["M9", 50, 154], ["M9", 50, 158],
  ["M9", 50, 192], ["M9", 50, 196], ["M9", 50, 200], ["M9", 50, 204], ["M9", 50, 208],
  ["M9", 50, 242], ["M9", 50, 246], ["M9", 50, 250], ["M9", 50, 254], ["M9", 50, 258],
  ["M9", 100, 42], ["M9", 100, 46], ["M9", 100, 50], ["M9", 100, 54], ["M9", 100, 58],
  ["M9", 100, 92], ["M9", 100, 96], ["M9", 100, 100], ["M9", 100, 104], ["M9", 100, 108],
  ["M9", 100, 142], ["M9", 100, 146], ["M9", 100, 150], ["M9", 100, 154], ["M9", 100, 158],
  ["M9", 100, 192], ["M9", 100, 196], ["M9", 100, 200], ["M9", 100, 204], ["M9", 100, 208],
  ["M9", 100, 242], ["M9", 100, 246], ["M9", 100, 250], ["M9", 100, 254], ["M9", 100, 258],
  ["M9", 150, 42], ["M9", 150, 46], ["M9", 150, 50], ["M9", 150, 54], ["M9", 150, 58],
  ["M9", 150, 92], ["M9", 150, 96], ["M9", 150, 100], ["M9", 150, 104], ["M9", 150, 108],
  ["M9", 150, 142], ["M9", 150, 146], ["M9", 150, 150], ["M9", 150, 154], ["M9", 150, 158],
  ["M9", 150, 192], ["M9", 150, 196], ["M9", 150, 200], ["M9", 150, 204], ["M9", 150, 208],
  ["M9", 150, 242], ["M9", 150, 246], ["M9", 150, 250], ["M9", 150, 254], ["M9", 150, 258],
  ["M9", 200, 42], ["M9", 200, 46], ["M9", 200, 50], ["M9", 200, 54], ["M9", 200, 58],
  ["M9", 200, 92], ["M9", 200, 96], ["M9", 200, 100], ["M9", 200, 104], ["M9", 200, 108],
  ["M9", 200, 142], ["M9", 200, 146], ["M9", 200, 150], ["M9", 200, 154], ["M9", 200, 158],
  ["M9", 200, 192], ["M9", 200, 196], ["M9", 200, 200], ["M9", 200, 204], ["M9", 200, 208],
  ["M9", 200, 242], ["M9", 200, 246], ["M9", 200, 250], ["M9", 200, 254], ["M9", 200, 258],
  ["M9", 250, 42], ["M9", 250, 46], ["M9", 250, 50], ["M9", 250, 54], ["M9", 250, 58],
  ["M9", 250, 92], ["M9", 250, 96], ["M9", 250, 100], ["M9", 250, 104], ["M9", 250, 108],
  ["M9", 250, 142], ["M9", 250, 146], ["M9", 250, 150], ["M9", 250, 154], ["M9", 250, 158],
  ["M9", 250, 192], ["M9", 250, 196], ["M9", 250, 200], ["M9", 250, 204], ["M9", 250, 208],
  ["M9", 250, 242], ["M9", 250, 246], ["M9", 250, 250], ["M9", 250, 254], ["M9", 250, 258],
  ["M9", 300, 42], ["M9", 300, 46], ["M9", 300, 50], ["M9", 300, 54], ["M9", 300, 58],
  ["M9", 300, 92], ["M9", 300, 96], ["M9", 300, 100], ["M9", 300, 104], ["M9", 300, 108],
  ["M9", 300, 142], ["M9", 300, 146], ["M9", 300, 150], ["M9", 300, 154], ["M9", 300, 158],
  ["M9", 300, 192], ["M9", 300, 196], ["M9", 300, 200], ["M9", 300, 204], ["M9", 300, 208],
  ["M9", 300, 242], ["M9", 300, 246], ["M9", 300, 250], ["M9", 300, 254], ["M9", 300, 258],
  ["M9", 350, 42], ["M9", 350, 46], ["M9", 350, 50], ["M9", 350, 54], ["M9", 350, 58],
  ["M9", 350, 92], ["M9", 350, 96], ["M9", 350, 100], ["M9", 350, 104], ["M9", 350, 108],
  ["M9", 350, 142], ["M9", 350, 146], ["M9", 350, 150], ["M9", 350, 154], ["M9", 350, 158],
  ["M9", 350, 192], ["M9", 350, 196], ["M9", 350, 200], ["M9", 350, 204], ["M9", 350, 208],
  ["M9", 350, 242], ["M9", 350, 246], ["M9", 350, 250], ["M9", 350, 254], ["M9", 350, 258]
]
