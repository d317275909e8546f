include = "signoff/rpu_top.limits.toml"
design = "designs/rpu_top.json"

[files]
synth = "build/rpu_top/results/asap7/rpu_top/base/1_2_yosys.v"
odb = "build/rpu_top/results/asap7/rpu_top/base/6_final.odb"
gds = "build/rpu_top/results/asap7/rpu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpu_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rpu_slice"
lef = "build/rpu_slice/views/base/rpu_slice.lef"
gds = "build/rpu_slice/results/asap7/rpu_slice/base/6_final.gds"
lib = { slow = "build/rpu_slice/views/base/rpu_slice_WC.lib", fast = "build/rpu_slice/views/base/rpu_slice_BC.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement"
