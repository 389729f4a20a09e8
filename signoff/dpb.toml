include = "signoff/dpb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dpb.v"
def = "build/final/dpb.def"
gds = "build/final/dpb.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dpb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpb.shift.sdc"]

[decks]
extra_rules = false
