include = "signoff/smc_expander.limits.toml"
design = "designs/smc_expander.json"

[files]
synth = "build/flow/smc_expander/synth.v"
odb = "build/flow/smc_expander/final.odb"
gds = "build/flow/smc_expander/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smc_expander.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_expander.shift.sdc"]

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

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after floorplan and stitches four chains after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the expander has no reset synchronizer for scan_mode to bypass, since its rst_n is a registered synchronous input; the port stays so that the top wires every partition's test pins alike"

[[allow]]
what = "constant_output"
names = ["wr_data[240]", "wr_data[241]", "wr_data[242]", "wr_data[243]", "wr_data[244]", "wr_data[245]", "wr_data[246]", "wr_data[247]", "wr_data[248]", "wr_data[249]", "wr_data[250]", "wr_data[251]", "wr_data[252]", "wr_data[253]", "wr_data[254]", "wr_data[255]", "sts_error[6]", "sts_error[7]"]
reason = "the last antenna's entries of V are real, so their Q parts are tied low, and error bits 6 and 7 are reserved"
