# ==============================================================================
# measure.mk  project measurements of the routed levels
# ==============================================================================

MEASURE          := build/checks
MEASURE_STA      := sta -no_init -exit -threads 4
MEASURE_OPENROAD := openroad -threads 4 -no_init -exit
MEASURE_MODES    := func shift
MEASURE_CORNERS  := SS TT FF

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Sign-off writes the final netlists and extracts the parasitics that flat
# timing reads. MEASURE_PARASITICS = none times the netlists without wires,
# and its parasitics figure then fails.
MEASURE_TOP_NETLIST   ?= build/signoff/agave_top/layout/final.v
MEASURE_LANE_NETLIST  ?= build/signoff/agave_lane/layout/final.v
MEASURE_TOP_SPEF_DIR  ?= build/signoff/agave_top/parasitics
MEASURE_LANE_SPEF_DIR ?= build/signoff/agave_lane/parasitics
MEASURE_PARASITICS    ?= spef
MEASURE_TOP_DATABASE  ?= build/agave_top/final.odb
MEASURE_LANE_DATABASE ?= build/agave_lane/final.odb

measure_mode   = $(word 1,$(subst _, ,$(1)))
measure_corner = $(word 2,$(subst _, ,$(1)))

# ------------------------------------------------------------------------------
# Sessions and summaries
# ------------------------------------------------------------------------------
# Every session runs again on each call, so the figures are those of the
# current databases, and the scripts name any missing input. A session that
# stops on an error writes no figures, and its recipe fails. One that only
# misses a target leaves its figures for the summary to judge. The old
# summary is removed first, so that a failed call leaves none behind.
define measure_session
	rm -f $@ $(2)
	mkdir -p $(@D)
	-$(1) > $(@:.txt=.log) 2>&1
	test -s $@ || { tail -n 20 $(@:.txt=.log); echo "measure.mk: $@ was not written" >&2; exit 1; }
endef

# Every line is KEY VALUE TARGET PASS or FAIL. The summary fails on a FAIL,
# on any other line and on an empty file.
define measure_summary
	cat $^ > $(1)
	cat $(1)
	test -s $(1)
	awk 'NF != 4 || ($$4 != "PASS" && $$4 != "FAIL") { print "measure.mk: unread line " NR ": " $$0; bad = 1 } \
	     $$4 == "FAIL" { bad = 1 } END { exit bad }' $(1)
endef

.PHONY: measure measure-flat measure-lane measure-top measure-always

measure: measure-lane measure-top measure-flat

# ------------------------------------------------------------------------------
# Flat timing, one session for each mode and corner
# ------------------------------------------------------------------------------
MEASURE_FLAT := $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/flat/$(mode)_$(corner).txt))

measure-flat: $(MEASURE_FLAT)
	$(call measure_summary,$(MEASURE)/flat.txt)

$(MEASURE)/flat/%.txt: measure-always $(ECO_LIBS)
	$(call measure_session,env DESIGN=agave_top MODE=$(call measure_mode,$*) CORNER=$(call measure_corner,$*) \
	    KIT_LIBS=$(ECO_LIB_DIR) \
	    TOP_NETLIST=$(MEASURE_TOP_NETLIST) LANE_NETLIST=$(MEASURE_LANE_NETLIST) \
	    TOP_SPEF=$(MEASURE_TOP_SPEF_DIR)/$(call measure_corner,$*).spef \
	    LANE_SPEF=$(MEASURE_LANE_SPEF_DIR)/$(call measure_corner,$*).spef \
	    PARASITICS=$(MEASURE_PARASITICS) OUTPUT=$@ $(MEASURE_STA) scripts/flat_timing.tcl,$(MEASURE)/flat.txt)

# ------------------------------------------------------------------------------
# Lane: cell area and its own clock trees at each corner
# ------------------------------------------------------------------------------
MEASURE_LANE := $(MEASURE)/lane/area.txt $(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/lane/func_$(corner).txt)

measure-lane: $(MEASURE_LANE)
	$(call measure_summary,$(MEASURE)/lane.txt)

$(MEASURE)/lane/area.txt: measure-always
	$(call measure_session,env DESIGN=agave_lane DATABASE=$(MEASURE_LANE_DATABASE) OUTPUT=$@ \
	    $(MEASURE_OPENROAD) scripts/hold_area.tcl,$(MEASURE)/lane.txt)

$(MEASURE)/lane/func_%.txt: measure-always $(ECO_LIBS)
	$(call measure_session,env DESIGN=agave_lane MODE=func CORNER=$* KIT_LIBS=$(ECO_LIB_DIR) \
	    LANE_NETLIST=$(MEASURE_LANE_NETLIST) \
	    LANE_SPEF=$(MEASURE_LANE_SPEF_DIR)/$*.spef PARASITICS=$(MEASURE_PARASITICS) OUTPUT=$@ \
	    $(MEASURE_STA) scripts/flat_timing.tcl,$(MEASURE)/lane.txt)

# ------------------------------------------------------------------------------
# Top: cell area, chip SLVT share and channels
# ------------------------------------------------------------------------------
measure-top: $(MEASURE)/top/area.txt
	$(call measure_summary,$(MEASURE)/top.txt)

$(MEASURE)/top/area.txt: measure-always
	$(call measure_session,env DESIGN=agave_top DATABASE=$(MEASURE_TOP_DATABASE) \
	    LANE_DATABASE=$(MEASURE_LANE_DATABASE) OUTPUT=$@ $(MEASURE_OPENROAD) scripts/hold_area.tcl,$(MEASURE)/top.txt)
