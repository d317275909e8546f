include = "signoff/rpu_slice.limits.toml"
design = "designs/rpu_slice.json"

[files]
synth = "build/rpu_slice/results/asap7/rpu_slice/base/1_2_yosys.v"
odb = "build/rpu_slice/results/asap7/rpu_slice/base/6_final.odb"
gds = "build/rpu_slice/results/asap7/rpu_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpu_slice.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# Slice port budgets: the spine register of every link stands beside the
# slice, so each side of the boundary gets 40% of the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
