kind = "block"
kit = "asap7"

[[timing.port]]
name = "par_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
