include = "signoff/mshr_bank.limits.toml"
design = "designs/mshr_bank.json"

[files]
synth = "build/mshr_bank/1_synth.v"
odb = "build/mshr_bank/6_final.odb"
gds = "build/mshr_bank/6_final.gds"

# the kit's model of this macro has other ports
# The partition's own port budgets. South ports get the die's 500 ps and 40 ps for the top's port buffer and
# the 5 um strip. North ports leave 600 ps outside the partition for the top's wires and logic.
[[timing.port]]
name = ["req_*", "ld_*", "fill_*"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/mshr_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mshr_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/mshr_bank.sdc"]
vars = { MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/mshr_bank.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by placement after synthesis"

[[coverage.exclude]]
module = "mshr_drain"
text = ["default: state <= IDLE;"]
reason = "the drain's state register is only ever loaded with its seven named states, so no input reaches code 7"
