# ==============================================================================
# checks.mk  scan shift and reset simulations on gate-level netlists
# ==============================================================================

CHECK_OUT    ?= build/checks
LANE_NETLIST ?= build/agave_lane/final.v
TOP_NETLIST  ?= build/agave_top/final.v
PYTHON       ?= python3

# The lanes of the top run are models of their traced chains, because the
# flat netlist takes about 45 minutes in Icarus against 2 with the models.
# The lane netlist itself is shifted by check-scan-lane. Set it empty to
# simulate every cell.
SCAN_TOP_MODEL ?= --model agave_lane

.PHONY: check-scan-lane check-scan-top check-reset-lane check-reset-top

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
check-scan-lane:
	$(PYTHON) scripts/scan_shift_sim.py --name scan-lane --out $(CHECK_OUT) \
	    --netlist $(LANE_NETLIST)

# The lane module of the top netlist comes from the lane netlist.
check-scan-top:
	$(PYTHON) scripts/scan_shift_sim.py --name scan-top --out $(CHECK_OUT) \
	    --netlist $(TOP_NETLIST) --netlist $(LANE_NETLIST) $(SCAN_TOP_MODEL)

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
check-reset-lane:
	$(PYTHON) scripts/reset_xsim.py --name reset-lane --out $(CHECK_OUT) \
	    --netlist $(LANE_NETLIST)

check-reset-top:
	$(PYTHON) scripts/reset_xsim.py --name reset-top --out $(CHECK_OUT) \
	    --netlist $(TOP_NETLIST) --netlist $(LANE_NETLIST)
