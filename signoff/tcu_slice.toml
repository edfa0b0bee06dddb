include = "signoff/tcu_slice.limits.toml"
design = "designs/tcu_slice.json"

# The slice flow's results; another folder with -D results=FOLDER
[vars]
results = "build/flow/tcu_slice/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_slice_shift.sdc"]

# Partition budget: 55% of the period outside the slice, 45% inside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.519]
output_ns = [0.0, 0.519]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Shift mode: the tester's budget, 30% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The SRAM views state no power, since each SRAM counts a fixed figure
# (make sram-views writes them from the kit's)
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
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties scan_out low"

# The slice's owed load credits counted in the wrong cycles: the bench's
# weight rate check at the load port catches it
[[fault]]
patch = "tests/faults/load_credit_count.patch"
fails = "bench"

[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeram7_256x32 = 0.6
