# ==============================================================================
# eco.mk  timing ECO on the routed database of each level
# ==============================================================================

# ------------------------------------------------------------------------------
# Liberty for the ECO
# ------------------------------------------------------------------------------
# The kit's clock gate conditions its CLK to GCLK arcs on ENA and SE. With
# SE held by case analysis, OpenSTA drops them, and the scan inputs of the
# flops behind every clock gate go untimed in shift, where sign-off times
# them. The ECO, the shift hold repair and flat timing read a copy of the
# kit's Liberty without that condition.
ECO_LIB_DIR := build/kit/lib_eco
ECO_LIBS    := $(ECO_LIB_DIR)/unpacked.stamp

$(ECO_LIBS): $(KIT_LIBS)
	mkdir -p $(@D)
	for file in $(<D)/*.lib; do \
	    sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";//' $$file > $(@D)/$$(basename $$file) || exit 1; \
	done
	touch $@

$(LANE)/5_hold.odb $(TOP)/5_hold.odb: $(ECO_LIBS)

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# Each report session times one mode at one corner, as sign-off does. Each
# repair session takes one mode at every corner, and writes a database whose
# changed nets have no wires. The routing session routes those nets, and is
# run again only after DRT-1231, twice at most, each time with the wires of
# every net named so far removed (signoff_13's lane met a second pin
# without an access point in its first retry).
ECO_MODES   := func shift
ECO_CORNERS := SS TT FF

# eco_session LEVEL, ENVIRONMENT, LOG, SETTINGS
define eco_session

	$(RUN) $(1)/logs/$(3).log env $(2) KIT_LIBS=$(ECO_LIB_DIR) $(4) $(OPENROAD) flow/lib/eco.tcl
endef

# eco_rules LEVEL, ENVIRONMENT, INPUTS
define eco_rules
$(1)/eco.stamp: FORCE
	@$(STAMP) $$@ $(OPEN_COMMON) flow/lib/eco.tcl $(3)

$(1)/7_eco.odb: $(1)/eco.stamp $(1)/7_route.odb $(ECO_LIBS)
	rm -f $(1)/reports/eco*.txt $(1)/7_route.spef $(1)/7_eco_func.* $(1)/7_eco_placed.* $(1)/7_eco.spef
$(call eco_session,$(1),$(2),7_eco_extract,ECO_STEP=extract ECO_FROM=7_route)
$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(call eco_session,$(1),$(2),7_eco_before_$(mode)_$(corner),\
    ECO_STEP=report ECO_TAG=before ECO_FROM=7_route ECO_MODE=$(mode) CORNERS=$(corner))))
$(call eco_session,$(1),$(2),7_eco_repair_func,\
    ECO_STEP=repair ECO_FROM=7_route ECO_TO=7_eco_func ECO_MODE=func CORNERS="$(ECO_CORNERS)")
$(call eco_session,$(1),$(2),7_eco_extract_func,ECO_STEP=extract ECO_FROM=7_eco_func)
$(call eco_session,$(1),$(2),7_eco_repair_shift,\
    ECO_STEP=repair ECO_FROM=7_eco_func ECO_TO=7_eco_placed ECO_MODE=shift CORNERS="$(ECO_CORNERS)")
	$(RUN) $(1)/logs/7_eco_route.log env $(2) KIT_LIBS=$(ECO_LIB_DIR) ECO_STEP=route ECO_FROM=7_eco_placed \
	    $(OPENROAD) flow/lib/eco.tcl || \
	$(RUN) $(1)/logs/7_eco_route_retry.log env $(2) KIT_LIBS=$(ECO_LIB_DIR) ECO_STEP=route ECO_FROM=7_eco_placed \
	    ECO_RETRY_LOG=$(1)/logs/7_eco_route.log $(OPENROAD) flow/lib/eco.tcl || \
	$(RUN) $(1)/logs/7_eco_route_retry2.log env $(2) KIT_LIBS=$(ECO_LIB_DIR) ECO_STEP=route ECO_FROM=7_eco_placed \
	    ECO_RETRY_LOG="$(1)/logs/7_eco_route.log $(1)/logs/7_eco_route_retry.log" $(OPENROAD) flow/lib/eco.tcl
$(call eco_session,$(1),$(2),7_eco_extract_after,ECO_STEP=extract ECO_FROM=7_eco)
$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(call eco_session,$(1),$(2),7_eco_after_$(mode)_$(corner),\
    ECO_STEP=report ECO_TAG=after ECO_FROM=7_eco ECO_MODE=$(mode) CORNERS=$(corner))))
	cat $(1)/reports/eco.txt
endef

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
OPEN_COMMON := flow/lib/kit.tcl flow/lib/open.tcl

$(eval $(call eco_rules,$(LANE),$(LANE_RUN),flow/agave_lane/setup.tcl \
    constraints/agave_lane_func.sdc constraints/agave_lane_shift.sdc))

$(eval $(call eco_rules,$(TOP),$(TOP_LATE),flow/agave_top/setup.tcl \
    flow/agave_top/route.tcl flow/agave_top/eco.tcl constraints/agave_top_func.sdc \
    constraints/agave_top_shift.sdc))

$(TOP)/7_eco.odb: $(foreach corner,$(ECO_CORNERS),$(TOP_VIEWS)/agave_lane_$(corner).lib)

.PHONY: lane-eco top-eco
lane-eco: $(LANE)/7_eco.odb
top-eco: $(TOP)/7_eco.odb
