# ============================================================================
# route_markers.mk  --  router report formats for the route marker check
# ============================================================================

# Router session that checks a routed database afresh
export ROUTE_CHECK_CMD = $(CHECK_PNR_CMD) tools/route_check.tcl

# ----------------------------------------------------------------------------
# Report formats
# ----------------------------------------------------------------------------

# A marker of the rule report takes three lines: rule, sources, box and layer
export ROUTE_DRC_RULE     := ^violation type: (.+)$$
export ROUTE_DRC_SOURCES  := ^\tsrcs: (.*)$$
export ROUTE_DRC_BOX      := ^\tbbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$$

# Wiring faults are Loop, Open or DeadEnd, then net, layer and point in um.
# The router does not count a loop as a violation (DRT-9951), because the
# ring is metal of one net.
export ROUTE_WIRING_FAULT := ^(\w+) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$$
export ROUTE_LOG_NOTE     := ^\[(INFO|WARNING) [A-Z]+-[0-9]+\]
export ROUTE_NOT_COUNTED  := Loop

# Marker that the check's self-test plants, with \n and \t for line breaks and tabs
export ROUTE_DRC_SAMPLE   := violation type: Metal Spacing\n\tsrcs: net:planted_net\n\tbbox = (100.0000, 20.0000) - (100.0500, 20.2000) on Layer Metal2\n
