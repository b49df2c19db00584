# Sign-off configuration of azdec (block level)
include = "signoff/azdec.limits.toml"
design  = "design.json"

# About 125,000 cells on 4.4 mm2: tool time-outs are doubled
patience = 2

[files]
synth = "build/flow/synth/azdec.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/azdec.gds"

# Modes: the first is the main one
[[mode]]
name = "func"
sdc  = ["constraints/azdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/azdec_shift.sdc"]

# Partial-sum memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan is inserted in the layout flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_toggle", "u_reg_port.return_toggle"]
reason = "request and return toggles of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.held_rdata"]
gated_by = ["u_reg_port.u_request_sync.stable", "u_reg_port.u_return_sync.stable"]
reason   = "held request and read data, stable while their toggle crosses and is used only after it"

# Reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through two-flop reset synchronizers in each domain"

# Decks as at a release: the kit's extra rules run on one core and take
# over an hour at this size
[decks]
extra_rules = false

