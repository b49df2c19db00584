# Sign-off configuration of azdec after ECO 3, 155 MHz grade (block level)
include = ["signoff/azdec_eco2.limits.toml", "signoff/azdec_layout.toml"]
design  = "build/eco3/src/design.json"

# About 125,000 cells on 4.4 mm2: tool time-outs are doubled
patience = 2

# The patched RTL's synthesis, and the layout of the metal-only change
[files]
synth = "build/eco3/synth/azdec.v"
def   = "build/eco3/6_final.def"
gds   = "build/eco3/azdec.gds"

# Release 2.1's modes
[[mode]]
name = "func"
sdc  = ["constraints/azdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/azdec_shift.sdc"]

# The patched copy of the saturation bench
[[extra_bench]]
top      = "azdec_saturation_tb"
files    = ["build/eco3/src/tb/azdec_saturation_tb.sv"]
plusargs = ["+seed=1"]

# ECO 3's clear of the toggles and the held read data, which each end's
# reset synchronizer drives into flops of the other domain
[[crossing]]
scheme = "other"
from   = ["u_reg_port.u_front_rst_sync.stage[1]", "u_reg_port.u_back_rst_sync.stage[1]"]
to     = ["u_reg_port.held_rdata", "u_reg_port.return_toggle", "u_reg_port.request_toggle"]
reason = "the clear asserts with the later of the two ends' resets, when the flops' own end is already held and they keep their value, and either end's release lifts it while the other end is still held, so their next state is their own value (specification, section 3.2)"

# Decks as at a release: the kit's extra rules run on one core and take
# over an hour at this size
[decks]
extra_rules = false

# ECO 3 is made in metal only on release 2.2's routed layout
[frozen]
start  = "build/eco/6_final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "ECO 3 takes spare cells of release 2.2 and changes only Metal1 to TopMetal1 and their vias"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The ECO stage's count of rerouted nets: the 29 nets that its edit
# touches, none of the held nets released (run 048)
[[goal]]
figure = "nets_rerouted"
max    = 29
