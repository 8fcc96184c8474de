# the kit's extra DRC rules on the final layout, which the release run leaves out at this size;
# run alone: signoff run signoff/mignonette_eq_extra_rules.toml --only drc
include = "signoff/mignonette_eq.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/mignonette_eq.v"
def = "build/final/mignonette_eq.def"
gds = "build/final/mignonette_eq.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[decks]
extra_rules = true
