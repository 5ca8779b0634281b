# ==============================================================================
# top.mk  agave_top flow through placement
# ==============================================================================

TOP         := build/agave_top
TOP_RTL     := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_RUN     := BLOCK=agave_top
TOP_OPEN    := flow/lib/kit.tcl flow/lib/open.tcl flow/agave_top/setup.tcl
TOP_VIEWS   := $(TOP)/lane_views
TOP_LANE_DB ?= build/agave_lane/final.odb
TOP_LANE_VIEW_SPEF := $(if $(filter %final.odb,$(TOP_LANE_DB)),LANE_SPEF=$(TOP_LANE_DB:.odb=.spef))

.PHONY: top top-views top-synth top-floorplan top-place top-cts top-groute top-route top-final clean-top

top: top-final
top-views: $(TOP_VIEWS)/agave_lane.lef $(TOP_VIEWS)/agave_lane_TT.lib $(TOP_VIEWS)/agave_lane_FF.lib
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/3_pdn.odb
top-place: top-views $(TOP)/4_place.odb $(TOP)/place.png

# ------------------------------------------------------------------------------
# Lane views
# ------------------------------------------------------------------------------
# Abstract and timing views of the placed lane, one corner per session.
$(TOP)/views.stamp: FORCE
	@$(STAMP) $@ =$(TOP_LANE_DB) flow/lib/kit.tcl flow/agave_top/setup.tcl flow/agave_top/lane_views.tcl \
	    constraints/agave_lane_func.sdc

$(TOP_VIEWS)/agave_lane.lef $(TOP_VIEWS)/agave_lane_SS.lib &: $(TOP)/views.stamp $(TOP_LANE_DB) $(KIT_LIBS)
	$(RUN) $(TOP)/logs/0_views_SS.log env $(TOP_RUN) CORNER=SS LANE_DATABASE=$(TOP_LANE_DB) $(TOP_LANE_VIEW_SPEF) \
	    $(OPENROAD) flow/agave_top/lane_views.tcl

$(TOP_VIEWS)/agave_lane_TT.lib $(TOP_VIEWS)/agave_lane_FF.lib: $(TOP_VIEWS)/agave_lane_%.lib: \
	    $(TOP)/views.stamp $(TOP_LANE_DB) $(KIT_LIBS)
	$(RUN) $(TOP)/logs/0_views_$*.log env $(TOP_RUN) CORNER=$* LANE_DATABASE=$(TOP_LANE_DB) $(TOP_LANE_VIEW_SPEF) \
	    $(OPENROAD) flow/agave_top/lane_views.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The lane's view gives synthesis only the lane's ports, which its RTL
# sets, so the view is needed first but a new one does not redo synthesis.
$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) rtl/lane/agave_lane.sv flow/lib/kit.tcl flow/lib/synth.tcl \
	    flow/agave_top/setup.tcl flow/agave_top/synth.tcl

$(TOP)/synth.v: $(TOP)/synth.stamp $(KIT_LIBS) | $(TOP_VIEWS)/agave_lane_SS.lib
	$(RUN) $(TOP)/logs/1_synth.log env $(TOP_RUN) SYNTH_OUT=$(TOP) $(YOSYS) flow/agave_top/synth.tcl
	grep -E ' cells$$|Chip area' $(TOP)/synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan and power grid
# ------------------------------------------------------------------------------
# The floorplan follows the lane abstract's content, not its date, because
# the abstract is written again with every new lane database.
$(TOP)/floorplan.stamp: FORCE $(TOP_VIEWS)/agave_lane.lef
	@$(STAMP) $@ $(TOP_OPEN) flow/lib/pins.tcl flow/lib/scan.tcl flow/agave_top/floorplan.tcl \
	    constraints/agave_top_func.sdc $(TOP_VIEWS)/agave_lane.lef

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp $(TOP)/synth.v
	$(RUN) $(TOP)/logs/2_floorplan.log env $(TOP_RUN) $(OPENROAD) flow/agave_top/floorplan.tcl
	cat $(TOP)/reports/floorplan.txt

$(TOP)/pdn.stamp: FORCE
	@$(STAMP) $@ $(TOP_OPEN) flow/agave_top/pdn.tcl

$(TOP)/3_pdn.odb: $(TOP)/pdn.stamp $(TOP)/2_floorplan.odb
	$(RUN) $(TOP)/logs/3_pdn.log env $(TOP_RUN) $(OPENROAD) flow/agave_top/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
$(TOP)/place.stamp: FORCE
	@$(STAMP) $@ $(TOP_OPEN) flow/lib/scan.tcl flow/agave_top/scan.tcl flow/agave_top/place.tcl constraints/agave_top_func.sdc

$(TOP)/4_place.odb: $(TOP)/place.stamp $(TOP)/3_pdn.odb
	$(RUN) $(TOP)/logs/4_place.log env $(TOP_RUN) $(OPENROAD) flow/agave_top/place.tcl
	cat $(TOP)/reports/place_timing.txt $(TOP)/reports/place_cells.txt

$(TOP)/place.png: $(TOP)/4_place.odb flow/agave_top/picture.tcl
	$(RUN) $(TOP)/logs/4_picture.log env $(TOP_RUN) QT_QPA_PLATFORM=offscreen $(OPENROAD) \
	    flow/agave_top/picture.tcl

# ------------------------------------------------------------------------------
# Clock trees, routing and final views
# ------------------------------------------------------------------------------
# The stages from the clock tree on load the lanes' views and the SRAM's
# typical view at the slow and the fast corner.
TOP_LATE := $(TOP_RUN) CORNERS="SS FF" \
    BLOCK_LIBERTY="$(TOP_VIEWS)/agave_lane_CORNER.lib $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib"
TOP_LATE_VIEWS := $(TOP_VIEWS)/agave_lane_SS.lib $(TOP_VIEWS)/agave_lane_FF.lib

$(TOP)/cts.stamp: FORCE
	@$(STAMP) $@ $(TOP_OPEN) flow/lib/cts.tcl flow/agave_top/clock.tcl flow/agave_top/fences.tcl \
	    constraints/agave_top_func.sdc

$(TOP)/5_cts.odb: $(TOP)/cts.stamp $(TOP)/4_place.odb $(TOP_LATE_VIEWS)
	$(RUN) $(TOP)/logs/5_cts.log env $(TOP_LATE) $(OPENROAD) flow/lib/cts.tcl
	cat $(TOP)/reports/cts_timing.txt $(TOP)/reports/cts_hold_worst.txt

$(TOP)/hold.stamp: FORCE
	@$(STAMP) $@ $(TOP_OPEN) flow/lib/hold_shift.tcl flow/agave_top/hold.tcl flow/agave_top/fences.tcl \
	    constraints/agave_top_shift.sdc

$(TOP)/5_hold.odb: $(TOP)/hold.stamp $(TOP)/5_cts.odb
	$(RUN) $(TOP)/logs/5_hold.log env $(TOP_LATE) $(OPENROAD) flow/lib/hold_shift.tcl
	cat $(TOP)/reports/hold_shift_before.txt $(TOP)/reports/hold_shift.txt

$(TOP)/groute.stamp: FORCE
	@$(STAMP) $@ $(TOP_OPEN) flow/lib/groute.tcl flow/agave_top/route.tcl flow/agave_top/fences.tcl \
	    constraints/agave_top_func.sdc

$(TOP)/6_groute.odb: $(TOP)/groute.stamp $(TOP)/5_hold.odb
	$(RUN) $(TOP)/logs/6_groute.log env $(TOP_LATE) $(OPENROAD) flow/lib/groute.tcl
	cat $(TOP)/reports/groute_timing.txt

$(TOP)/droute.stamp: FORCE
	@$(STAMP) $@ $(TOP_OPEN) flow/lib/droute.tcl

$(TOP)/7_route.odb: $(TOP)/droute.stamp $(TOP)/6_groute.odb
	$(RUN) $(TOP)/logs/7_route.log env $(TOP_LATE) $(OPENROAD) flow/lib/droute.tcl

$(TOP)/final.stamp: FORCE
	@$(STAMP) $@ $(TOP_OPEN) flow/lib/final.tcl constraints/agave_top_func.sdc

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.stamp $(TOP)/7_eco.odb
	$(RUN) $(TOP)/logs/8_final.log env $(TOP_LATE) $(OPENROAD) flow/lib/final.tcl
	cat $(TOP)/reports/final_timing.txt $(TOP)/reports/final_hold_worst.txt

# The kit ships no layout for the SRAM, so it stays an empty cell in the GDS.
$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds scripts/stream_gds.sh
	$(RUN) $(TOP)/logs/9_gds.log env GDS_ALLOW_EMPTY='fakeram7_256x32' \
	    scripts/stream_gds.sh agave_top $(abspath $(TOP)/final.def) $(abspath $@) \
	    "$(foreach vt,L SL R,$(KIT_LEF_$(vt))) $(KIT_DIR)/lef/fakeram7_256x32.lef $(abspath $(TOP_VIEWS)/agave_lane.lef)" \
	    "$(foreach vt,L SL R,$(KIT_GDS_$(vt))) $(abspath $(LANE)/final.gds)"

top-cts: $(TOP)/5_cts.odb
top-groute: $(TOP)/6_groute.odb
top-route: $(TOP)/7_route.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds

clean-top:
	rm -rf $(TOP)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, abstract and a timing view of the top at each corner, written one
# corner per session, with the netlists, parasitics and constraints of both
# levels. The flow extracts at one corner, so each level has one SPEF.
HANDOFF         := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/agave_top_$(corner).lib)
HANDOFF_COPIES  := $(addprefix $(HANDOFF)/,agave_top.gds agave_top.v agave_top.spef agave_lane.v agave_lane.spef \
    agave_top_func.sdc agave_top_shift.sdc agave_lane_func.sdc agave_lane_shift.sdc)
HANDOFF_TIMING  := $(foreach level,agave_top agave_lane,$(foreach mode,func shift,$(HANDOFF)/checks/timing_$(level)_$(mode).txt))
HANDOFF_CHECKS  := $(HANDOFF)/checks/views.txt $(HANDOFF)/checks/gds.txt $(HANDOFF_TIMING)
HANDOFF_SRAM_LIB := $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib
HANDOFF_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: handoff handoff-views handoff-checks

handoff: handoff-views handoff-checks
	ls -l $(HANDOFF)
	cat $(HANDOFF_CHECKS)

handoff-views: $(HANDOFF_LIBS) $(HANDOFF)/agave_top.lef $(HANDOFF_COPIES)
handoff-checks: $(HANDOFF_CHECKS)

$(HANDOFF)/agave_top.lef $(HANDOFF)/agave_top_SS.lib &: $(TOP)/final.odb $(TOP)/final.spef \
	    $(TOP_VIEWS)/agave_lane_SS.lib flow/agave_top/handoff.tcl
	$(RUN) $(TOP)/logs/10_handoff_SS.log env $(TOP_RUN) CORNER=SS HANDOFF=$(HANDOFF) \
	    $(OPENROAD) flow/agave_top/handoff.tcl

$(HANDOFF)/agave_top_TT.lib $(HANDOFF)/agave_top_FF.lib: $(HANDOFF)/agave_top_%.lib: \
	    $(TOP)/final.odb $(TOP)/final.spef $(TOP_VIEWS)/agave_lane_%.lib flow/agave_top/handoff.tcl
	$(RUN) $(TOP)/logs/10_handoff_$*.log env $(TOP_RUN) CORNER=$* HANDOFF=$(HANDOFF) \
	    $(OPENROAD) flow/agave_top/handoff.tcl

$(HANDOFF)/agave_top.%: $(TOP)/final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/agave_lane.%: $(LANE)/final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Hand-off read-back
# ------------------------------------------------------------------------------
# Each view is loaded by the tool that would consume it, and a view that
# does not load fails its check. A check writes its summary only when it
# passes.
define handoff_check
	rm -f $@
	mkdir -p $(@D)
	$(RUN) $(@:.txt=.log) $(1)
	grep -E '^(PASS|FAIL|NOTE) |: [0-9]+ passed' $(@:.txt=.log) > $@
endef

$(HANDOFF)/checks/views.txt: $(HANDOFF_LIBS) $(HANDOFF)/agave_top.lef flow/agave_top/handoff_views.tcl
	$(call handoff_check,env HANDOFF=$(HANDOFF) $(OPENROAD) flow/agave_top/handoff_views.tcl)

$(HANDOFF)/checks/gds.txt: $(HANDOFF)/agave_top.gds $(HANDOFF)/agave_top.lef scripts/handoff_gds.py
	$(call handoff_check,$(HANDOFF_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF)/agave_top.gds \
	    --lef $(HANDOFF)/agave_top.lef --layers $(KIT_DIR)/KLayout/asap7.lyp)

# Each netlist is timed with its own parasitics at SS in both modes. In func
# its worst setup slack is compared with the last recorded sign-off figure
# of its level, which comes from the same netlist, parasitics, views and
# constraints, so only the rounding of the SPEF and of the recorded figure
# separate the two (0.15 ps on lane_route_3, none on top_route_4). The 2 ps
# tolerance allows that and is far below the delay of one buffer (about
# 20 ps at SS), so one buffer more or less on the worst path fails. The top
# reads the same lane view as its sign-off.
HANDOFF_TOLERANCE_PS := 2
HANDOFF_STA          := sta -no_init -exit -threads 4
HANDOFF_BLOCKS_agave_top  := $(TOP_VIEWS)/agave_lane_SS.lib $(HANDOFF_SRAM_LIB)
HANDOFF_BLOCKS_agave_lane :=

define handoff_timing
$(HANDOFF)/checks/timing_$(1)_$(2).txt: $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef $(HANDOFF)/$(1)_$(2).sdc \
	    $(HANDOFF_BLOCKS_$(1)) runs/signoff.csv flow/agave_top/handoff_timing.tcl
	$$(call handoff_check,env LEVEL=$(1) MODE=$(2) NETLIST=$(HANDOFF)/$(1).v SPEF=$(HANDOFF)/$(1).spef \
	    SDC=$(HANDOFF)/$(1)_$(2).sdc FIGURES=runs/signoff.csv TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	    BLOCK_LIBERTY="$(HANDOFF_BLOCKS_$(1))" $(HANDOFF_STA) flow/agave_top/handoff_timing.tcl)
endef

$(foreach level,agave_top agave_lane,$(foreach mode,func shift,$(eval $(call handoff_timing,$(level),$(mode)))))
