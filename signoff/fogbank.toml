include = "signoff/fogbank.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "slink_rx"
lef = "views/slink_rx.lef"
lib = { slow = "views/slink_rx_slow_1p08V_125C.lib", typical = "views/slink_rx_typ_1p20V_25C.lib", fast = "views/slink_rx_fast_1p32V_m40C.lib" }
model = ["views/slink_rx_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
