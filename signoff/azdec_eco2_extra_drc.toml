# The kit's extra DRC rules on release 2.2's layout, run once (block level)
#
# The release bars leave the extra rules out at this size, and both grades'
# configurations say so. This configuration runs them with the main rules
# on ECO 2's GDS:
#   signoff run signoff/azdec_eco2_extra_drc.toml --only drc --out build/extra_drc_eco2
# They run on one core and take over an hour.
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
