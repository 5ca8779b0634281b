# ==============================================================================
# floorplan.mk  floorplan check of the top before placement
# ==============================================================================

FLOORPLAN_TOP_DATABASE ?= build/agave_top/3_pdn.odb

.PHONY: check-floorplan-top

check-floorplan-top: $(FLOORPLAN_TOP_DATABASE)
	@start=$$(date +%s); status=0; \
	BLOCK=agave_top STAGE=floorplan DATABASE=$(FLOORPLAN_TOP_DATABASE) \
	    $(OPENROAD) scripts/check_floorplan.tcl || status=$$?; \
	echo "check-floorplan-top: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# The check must fail on a floorplan with a turned SRAM, a lane off its
# tracks and an open keep-out layer, and name each of the three.
FLOORPLAN_FAULTS := build/checks/floorplan_top_faults

.PHONY: check-floorplan-top-faults

check-floorplan-top-faults: $(FLOORPLAN_TOP_DATABASE) tests/cases/floorplan_top_faults.tcl
	mkdir -p $(dir $(FLOORPLAN_FAULTS))
	DATABASE=$(FLOORPLAN_TOP_DATABASE) OUTPUT=$(FLOORPLAN_FAULTS).odb $(OPENROAD) tests/cases/floorplan_top_faults.tcl \
	    > $(FLOORPLAN_FAULTS)_write.log 2>&1
	! BLOCK=agave_top STAGE=floorplan DATABASE=$(FLOORPLAN_FAULTS).odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_FAULTS).log 2>&1
	grep -E '^FAIL' $(FLOORPLAN_FAULTS).log
	for check in macros/orientation macros/grid keepout/layers; do \
	    grep -q "^FAIL $$check:" $(FLOORPLAN_FAULTS).log || { echo "check-floorplan-top-faults: $$check passed"; exit 1; }; \
	done
