include = "signoff/l2p_top.limits.toml"
design = "designs/l2p_top.json"

[files]
synth = "build/l2p_top/1_synth.v"
odb = "build/l2p_top/3_place.odb"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/l2p_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2p_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"
