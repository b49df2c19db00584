# DRC of the layout filled with decap wherever it fits, run once to settle
# the fill of the frozen base layers:
#   make decap-trial DECAP_SOURCE_DIR=FOLDER
# The layout is a routed database finished again with the decap fill.
name    = "azdec"
include = ["signoff/azdec.limits.toml", "signoff/azdec_layout.toml"]
design  = "design.json"
patience = 2

[files]
synth = "build/flow/synth/azdec.v"
def   = "build/decap/6_final.def"
gds   = "build/decap/azdec.gds"

[[mode]]
name = "func"
sdc  = ["constraints/azdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/azdec_shift.sdc"]

# The main decks, as at a release
[decks]
extra_rules = false
