include = "signoff/l2p_update.limits.toml"
design = "designs/l2p_update.json"

[files]
synth = "build/l2p_update/1_synth.v"
odb = "build/l2p_update/3_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/l2p_update/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2p_update/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"
