# Sign-off configuration of azdec, 175 MHz grade (block level)
include = ["signoff/azdec_175mhz.limits.toml", "signoff/azdec_layout.toml"]
design  = "build/grades/design_175mhz.json"

# About 125,000 cells on 4.4 mm2: tool time-outs are doubled
patience = 2

[files]
synth = "build/flow/synth/azdec.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/azdec.gds"

# Modes: the first is the main one. The func SDC is the grade's own; it
# sources azdec_func_common.sdc beside it.
[[mode]]
name = "func"
sdc  = ["constraints/azdec_func_175mhz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/azdec_shift.sdc"]

# The hold of SAT_COUNT at 0xFFFF needs more beats than the twelve runs
# together, so its bench of its own also counts for coverage and mutants
[[extra_bench]]
top      = "azdec_saturation_tb"
files    = ["tb/azdec_saturation_tb.sv"]
plusargs = ["+seed=1"]

# Decks as at a release: the kit's extra rules run on one core and take
# over an hour at this size
[decks]
extra_rules = false
