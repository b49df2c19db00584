# ============================================================================
# route_markers.mk  --  router markers of a routed layout
# ============================================================================

include tools/route_markers.mk

ROUTED_DIR        ?= $(FLOW_DIR)
ROUTE_MARKER_NAME ?= azdec
ROUTE_PENDING     ?= signoff/pending
ROUTE_MARKER_WORK ?= $(CHECK_DIR)/route_markers_$(notdir $(ROUTED_DIR))

.PHONY: check-route-markers check-route-markers-test

# Reads the routed folder as it is and never starts a flow stage
check-route-markers:
	checks/route_markers.py --name $(ROUTE_MARKER_NAME) --pending $(ROUTE_PENDING) --work $(ROUTE_MARKER_WORK) $(ROUTED_DIR)

# A planted marker, an unread line, a missing report, an unexplained count
# and a stale pending row must fail, and the planted marker once listed pass
check-route-markers-test:
	checks/route_markers.py --self-test --name $(ROUTE_MARKER_NAME) --pending $(ROUTE_PENDING) \
	    --work $(ROUTE_MARKER_WORK)_test $(ROUTED_DIR)
