include = "signoff/apurimac_l2.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/apurimac_l2/base/1_2_yosys.v"
odb = "build/flow/results/asap7/apurimac_l2/base/6_final.odb"
gds = "build/flow/results/asap7/apurimac_l2/base/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"
