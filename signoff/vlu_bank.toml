include = "signoff/vlu_bank.limits.toml"
design = "designs/vlu_bank.json"

[files]
synth = "build/vlu_bank/1_synth.v"
odb = "build/vlu_bank/6_final.odb"
gds = "build/vlu_bank/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/vlu_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vlu_bank/shift.sdc"]

# Port budgets of the distribution and steering cycles, derived in the functional SDC.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.011, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and the RTL ties scan_out low"

[[extra_bench]]
top = "vlu_bank_tb"
files = ["tb/vlu_bank_tb.sv"]
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2"]
