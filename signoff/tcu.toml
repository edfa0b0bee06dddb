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

# Scan inputs are quiet in function mode and timed for the tester in shift
# mode, so they keep a tenth of the period; their pins stand at the unit's
# west end, away from the buses
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094]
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

# The scan lockup latches at the slice boundaries (the plan's scan
# architecture): one on each chain into slices 1 to 7
[[allow]]
what = "latch"
names = ["gen_slice*u_lockup.u_cell"]
reason = "scan lockup latches between slices, open while the clock is low, used only while shifting"

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk are asynchronous; the reset pins are asynchronous.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "core reset pin into its two-flop synchronizer, which asserts and releases the core reset on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func"]
reason = "ring reset pin into its two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_n_out", "u_ring_reset.rst_n_out"]
modes = ["func"]
reason = "each domain's synchronized reset state enters a two-flop synchronizer in the other domain (u_cdc.u_core_state, u_cdc.u_ring_state)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge"]
reason = "request and acknowledge toggles of the configuration handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_data", "u_cdc.held_index"]
to = ["u_cdc.received_scale", "u_cdc.received_shift"]
reason = "held configuration, stable from the request toggle until its acknowledge; sampled only when the synchronized request differs from the acknowledge"
