# ==============================================================================
# top.mk  agave_top flow through placement
# ==============================================================================

TOP         := build/agave_top
TOP_RTL     := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_RUN     := BLOCK=agave_top
TOP_OPEN    := flow/lib/kit.tcl flow/lib/open.tcl flow/agave_top/setup.tcl
TOP_VIEWS   := $(TOP)/lane_views
TOP_LANE_DB ?= build/agave_lane/4_place.odb

.PHONY: top top-views top-synth top-floorplan top-place clean-top

top: top-place
top-views: $(TOP_VIEWS)/agave_lane.lef $(TOP_VIEWS)/agave_lane_TT.lib $(TOP_VIEWS)/agave_lane_FF.lib
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/3_pdn.odb
top-place: top-views $(TOP)/4_place.odb $(TOP)/place.png

# ------------------------------------------------------------------------------
# Lane views
# ------------------------------------------------------------------------------
# Abstract and timing views of the placed lane, one corner per session.
$(TOP)/views.stamp: FORCE
	@$(STAMP) $@ flow/lib/kit.tcl flow/agave_top/setup.tcl flow/agave_top/lane_views.tcl \
	    constraints/agave_lane_func.sdc

$(TOP_VIEWS)/agave_lane.lef $(TOP_VIEWS)/agave_lane_SS.lib &: $(TOP)/views.stamp $(TOP_LANE_DB) $(KIT_LIBS)
	$(RUN) $(TOP)/logs/0_views_SS.log env $(TOP_RUN) CORNER=SS LANE_DATABASE=$(TOP_LANE_DB) \
	    $(OPENROAD) flow/agave_top/lane_views.tcl

$(TOP_VIEWS)/agave_lane_TT.lib $(TOP_VIEWS)/agave_lane_FF.lib: $(TOP_VIEWS)/agave_lane_%.lib: \
	    $(TOP)/views.stamp $(TOP_LANE_DB) $(KIT_LIBS)
	$(RUN) $(TOP)/logs/0_views_$*.log env $(TOP_RUN) CORNER=$* LANE_DATABASE=$(TOP_LANE_DB) \
	    $(OPENROAD) flow/agave_top/lane_views.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/lib/kit.tcl flow/lib/synth.tcl flow/agave_top/setup.tcl \
	    flow/agave_top/synth.tcl

$(TOP)/synth.v: $(TOP)/synth.stamp $(KIT_LIBS) $(TOP_VIEWS)/agave_lane_SS.lib
	$(RUN) $(TOP)/logs/1_synth.log env $(TOP_RUN) SYNTH_OUT=$(TOP) $(YOSYS) flow/agave_top/synth.tcl
	grep -E ' cells$$|Chip area' $(TOP)/synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan and power grid
# ------------------------------------------------------------------------------
$(TOP)/floorplan.stamp: FORCE
	@$(STAMP) $@ $(TOP_OPEN) flow/lib/pins.tcl flow/agave_top/floorplan.tcl constraints/agave_top_func.sdc

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp $(TOP)/synth.v $(TOP_VIEWS)/agave_lane.lef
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
	@$(STAMP) $@ $(TOP_OPEN) flow/agave_top/place.tcl constraints/agave_top_func.sdc

$(TOP)/4_place.odb: $(TOP)/place.stamp $(TOP)/3_pdn.odb
	$(RUN) $(TOP)/logs/4_place.log env $(TOP_RUN) $(OPENROAD) flow/agave_top/place.tcl
	cat $(TOP)/reports/place_timing.txt $(TOP)/reports/place_cells.txt

$(TOP)/place.png: $(TOP)/4_place.odb flow/agave_top/picture.tcl
	$(RUN) $(TOP)/logs/4_picture.log env $(TOP_RUN) QT_QPA_PLATFORM=offscreen $(OPENROAD) \
	    flow/agave_top/picture.tcl

clean-top:
	rm -rf $(TOP)
