include = "signoff/rpu_slice.limits.toml"
design = "designs/rpu_slice.json"

[files]
synth = "build/rpu_slice/results/asap7/rpu_slice/base/1_synth.v"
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
