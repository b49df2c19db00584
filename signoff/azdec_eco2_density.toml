# The kit's density rules on release 2.2's layout, run once (block level)
#
# The macro carries no metal or active fill: the chip adds it. This
# configuration runs the kit's density rules on the block's GDS as it
# stands, with the main DRC rules, so that the chip's fill knows what each
# layer holds:
#   signoff run signoff/azdec_eco2_density.toml --only drc --out build/density_eco2
include = ["signoff/azdec_eco2.limits.toml", "signoff/azdec_layout.toml"]
design  = "build/eco/src/design.json"
patience = 2

[files]
synth = "build/eco/synth/azdec.v"
def   = "build/eco/6_final.def"
gds   = "build/eco/azdec.gds"

[[mode]]
name = "func"
sdc  = ["constraints/azdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/azdec_shift.sdc"]

[decks]
density     = true
extra_rules = false
