# ==============================================================================
# shift_exception.mk  proof of the shift-mode cuts on final netlists
# ==============================================================================

FLOW_HOME          ?= /opt/orfs/flow
PYTHON             ?= python3
SHIFT_LANE_NETLIST ?= build/agave_lane/final.v
SHIFT_TOP_NETLIST  ?= build/agave_top/final.v
SHIFT_LANE_VIEW    ?= build/agave_top/lane_views/agave_lane_SS.lib
SHIFT_KIT_LIBS     ?= build/kit/lib

# The next state does not change with the corner, so the SS views serve.
SHIFT_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
                     OA_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123 SIMPLE_$(vt)_SS_nldm_211120, \
                     $(SHIFT_KIT_LIBS)/asap7sc7p5t_$(group).lib))
SHIFT_SRAM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

.PHONY: check-shift-exception check-shift-exception-lane check-shift-exception-top

check-shift-exception: check-shift-exception-lane check-shift-exception-top

check-shift-exception-lane: $(KIT_LIBS)
	$(PYTHON) scripts/check_shift_exception.py --netlist $(SHIFT_LANE_NETLIST) --top agave_lane \
	    --sdc constraints/agave_lane_shift.sdc --liberty $(SHIFT_LIBERTY)

check-shift-exception-top: $(KIT_LIBS)
	$(PYTHON) scripts/check_shift_exception.py --netlist $(SHIFT_TOP_NETLIST) --top agave_top \
	    --sdc constraints/agave_top_shift.sdc --liberty $(SHIFT_LIBERTY) $(SHIFT_SRAM) $(SHIFT_LANE_VIEW)
