include = "signoff/smc_engine.limits.toml"
design = "designs/smc_engine.json"

[files]
synth = "build/flow/smc_engine/synth.v"
odb = "build/flow/smc_engine/final.odb"
gds = "build/flow/smc_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_engine.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The banks stand in the top's RTL, which the bench runs around this block.
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

# ENGINE BENCH
# The top never sends an engine a second job while the first one loads, and its ports do not show when an
# engine requests, so a bench on the engine's own ports runs beside the top's.
[[extra_bench]]
top = "engine_tb"
files = ["tb/engine_tb.sv"]
plusargs = ["+jobs=8 +strict", "+jobs=6 +stall=90 +seed=2", "+jobs=2 +reset_at=2600"]

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the engine has no reset synchronizer for scan_mode to bypass, since its rst_n is a registered synchronous input; the port stays so that the top wires every partition's test pins alike"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after floorplan and stitches four chains after global placement"
