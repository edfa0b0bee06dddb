include = ["signoff/tcu.limits.toml", "signoff/tcu_base_budgets.limits.toml"]
design = "designs/tcu.json"

[files]
synth = "build/flow/tcu/results/1_synth.v"
odb = "build/flow/tcu/results/6_final.odb"
gds = "build/flow/tcu/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_shift.sdc"]

# Shift mode: the tester's budget, 30% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties the top chains' outputs low"

[power]
workload = "test=workload"
