# The kit's extra DRC rules on the release layout, run once (block level)
#
# The release bars leave the extra rules out at this size, and both grades'
# configurations say so. This configuration runs them with the main rules:
#   signoff run signoff/azdec_extra_drc.toml --only drc --out build/extra_drc
# They run on one core and take over an hour.
name    = "azdec"
include = ["signoff/azdec.limits.toml", "signoff/azdec_layout.toml"]
design  = "design.json"
patience = 2

[files]
synth = "build/flow/synth/azdec.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/azdec.gds"

[[mode]]
name = "func"
sdc  = ["constraints/azdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/azdec_shift.sdc"]
