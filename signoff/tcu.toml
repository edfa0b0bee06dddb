include = ["signoff/tcu.limits.toml", "signoff/tcu_base_budgets.limits.toml", "signoff/tcu_power.toml"]
design = "designs/tcu.json"

[files]
synth = "build/flow_top/results/asap7/tcu/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/tcu/base/6_final.odb"
gds = "build/flow_top/results/asap7/tcu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_shift.sdc"]

# Scan ports in function mode take the parent port's budget, since the
# chains are quiet there and the pins sit beside the buses
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# Shift mode: the tester's budget, 30% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The hardened slice; its views are the abstract of its latest database
[[macro]]
name = "tcu_slice"
lef = "build/flow_top/slice_abstract/tcu_slice.lef"
gds = "build/flow/tcu_slice/results/6_final.gds"
lib = { slow = "build/flow_top/slice_abstract/tcu_slice_slow.lib", typical = "build/flow_top/slice_abstract/tcu_slice_typical.lib", fast = "build/flow_top/slice_abstract/tcu_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
lib = "build/views/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_256x32"
lib = "build/views/fakeram7_256x32.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties the top chains' outputs low"

# The workload and the supply feed points are in the generated
# signoff/tcu_power.toml (make power-sources).
