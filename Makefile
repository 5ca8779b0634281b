# ==============================================================================
# Makefile  AGAVE-SIC implementation flow
# ==============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# ABC hangs when TMPDIR is long.
export TMPDIR := /tmp

YOSYS    := yosys -q -c
OPENROAD := openroad -threads 4 -no_init -exit
RUN      := scripts/run_stage.sh
STAMP    := scripts/stamp.sh

.PHONY: all lane lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-groute lane-route lane-final \
        lane-taps clean-lane FORCE
all: lane
FORCE:

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
# Run-time copies of the kit's Liberty, unpacked once outside the checkout.
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := build/kit/lib/unpacked.stamp

$(KIT_LIBS):
	mkdir -p $(@D)
	for vt in LVT SLVT RVT; do for corner in SS TT FF; do \
	    for group in AO_$${vt}_$${corner}_nldm_211120 OA_$${vt}_$${corner}_nldm_211120 \
	                 SIMPLE_$${vt}_$${corner}_nldm_211120 INVBUF_$${vt}_$${corner}_nldm_220122; do \
	        gunzip -c $(KIT_NLDM)/asap7sc7p5t_$$group.lib.gz > $(@D)/asap7sc7p5t_$$group.lib || exit 1; \
	    done; \
	    cp $(KIT_NLDM)/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib $(@D)/ || exit 1; \
	done; done
	touch $@

KIT_DIR   := $(FLOW_HOME)/platforms/asap7
$(foreach vt,L SL R,$(eval KIT_LEF_$(vt) := $(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef))
$(foreach vt,L SL R,$(eval KIT_GDS_$(vt) := $(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds))

# ------------------------------------------------------------------------------
# agave_lane
# ------------------------------------------------------------------------------
LANE      := build/agave_lane
LANE_RTL  := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
LANE_RUN  := BLOCK=agave_lane
OPEN_LIB  := flow/lib/kit.tcl flow/lib/open.tcl flow/agave_lane/setup.tcl

lane: lane-final
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/3_pdn.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb $(LANE)/place.png
lane-taps: $(LANE)/taps_sweep.txt

# Synthesis
$(LANE)/synth.stamp: FORCE
	@$(STAMP) $@ $(LANE_RTL) flow/lib/kit.tcl flow/lib/synth.tcl flow/agave_lane/setup.tcl

$(LANE)/synth.v: $(LANE)/synth.stamp $(KIT_LIBS)
	$(RUN) $(LANE)/logs/1_synth.log env $(LANE_RUN) SYNTH_OUT=$(LANE) $(YOSYS) flow/lib/synth.tcl
	grep -E ' cells$$|Chip area' $(LANE)/synth_stat.txt

# Floorplan and power grid
$(LANE)/floorplan.stamp: FORCE
	@$(STAMP) $@ $(OPEN_LIB) flow/lib/pins.tcl flow/lib/scan.tcl flow/agave_lane/floorplan.tcl constraints/agave_lane_func.sdc

$(LANE)/2_floorplan.odb: $(LANE)/floorplan.stamp $(LANE)/synth.v
	$(RUN) $(LANE)/logs/2_floorplan.log env $(LANE_RUN) $(OPENROAD) flow/agave_lane/floorplan.tcl
	cat $(LANE)/reports/floorplan.txt

$(LANE)/pdn.stamp: FORCE
	@$(STAMP) $@ $(OPEN_LIB) flow/agave_lane/pdn.tcl

$(LANE)/3_pdn.odb: $(LANE)/pdn.stamp $(LANE)/2_floorplan.odb
	$(RUN) $(LANE)/logs/3_pdn.log env $(LANE_RUN) $(OPENROAD) flow/agave_lane/pdn.tcl

# Placement
$(LANE)/place.stamp: FORCE
	@$(STAMP) $@ $(OPEN_LIB) flow/lib/place.tcl flow/lib/scan.tcl flow/agave_lane/scan.tcl constraints/agave_lane_func.sdc

$(LANE)/4_place.odb: $(LANE)/place.stamp $(LANE)/3_pdn.odb
	$(RUN) $(LANE)/logs/4_place.log env $(LANE_RUN) $(OPENROAD) flow/lib/place.tcl
	cat $(LANE)/reports/place_timing.txt $(LANE)/reports/place_cells.txt

$(LANE)/place.png: $(LANE)/4_place.odb flow/lib/picture.tcl
	$(RUN) $(LANE)/logs/4_picture.log env $(LANE_RUN) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/picture.tcl

# Clock trees and timing repair
LANE_LATE := $(LANE_RUN) CORNERS="SS FF"

$(LANE)/cts.stamp: FORCE
	@$(STAMP) $@ $(OPEN_LIB) flow/lib/cts.tcl flow/agave_lane/clock.tcl constraints/agave_lane_func.sdc

$(LANE)/5_cts.odb: $(LANE)/cts.stamp $(LANE)/4_place.odb
	$(RUN) $(LANE)/logs/5_cts.log env $(LANE_LATE) $(OPENROAD) flow/lib/cts.tcl
	cat $(LANE)/reports/cts_timing.txt $(LANE)/reports/cts_hold_worst.txt

# Hold repair in scan shift
$(LANE)/hold.stamp: FORCE
	@$(STAMP) $@ $(OPEN_LIB) flow/lib/hold_shift.tcl constraints/agave_lane_shift.sdc

$(LANE)/5_hold.odb: $(LANE)/hold.stamp $(LANE)/5_cts.odb
	$(RUN) $(LANE)/logs/5_hold.log env $(LANE_LATE) $(OPENROAD) flow/lib/hold_shift.tcl
	cat $(LANE)/reports/hold_shift_before.txt $(LANE)/reports/hold_shift.txt

# Routing
$(LANE)/groute.stamp: FORCE
	@$(STAMP) $@ $(OPEN_LIB) flow/lib/groute.tcl constraints/agave_lane_func.sdc

$(LANE)/6_groute.odb: $(LANE)/groute.stamp $(LANE)/5_hold.odb
	$(RUN) $(LANE)/logs/6_groute.log env $(LANE_LATE) $(OPENROAD) flow/lib/groute.tcl
	cat $(LANE)/reports/groute_timing.txt

$(LANE)/droute.stamp: FORCE
	@$(STAMP) $@ $(OPEN_LIB) flow/lib/droute.tcl

$(LANE)/7_route.odb: $(LANE)/droute.stamp $(LANE)/6_groute.odb
	$(RUN) $(LANE)/logs/7_route.log env $(LANE_LATE) $(OPENROAD) flow/lib/droute.tcl

# Final views
$(LANE)/final.stamp: FORCE
	@$(STAMP) $@ $(OPEN_LIB) flow/lib/final.tcl constraints/agave_lane_func.sdc

$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef &: $(LANE)/final.stamp $(LANE)/7_eco.odb
	$(RUN) $(LANE)/logs/8_final.log env $(LANE_LATE) $(OPENROAD) flow/lib/final.tcl
	cat $(LANE)/reports/final_timing.txt $(LANE)/reports/final_hold_worst.txt

$(LANE)/final.gds: $(LANE)/final.def scripts/stream_gds.sh
	$(RUN) $(LANE)/logs/9_gds.log scripts/stream_gds.sh agave_lane $(abspath $(LANE)/final.def) \
	    $(abspath $@) "$(foreach vt,L SL R,$(KIT_LEF_$(vt)))" "$(foreach vt,L SL R,$(KIT_GDS_$(vt)))"

lane-cts: $(LANE)/5_cts.odb
lane-groute: $(LANE)/6_groute.odb
lane-route: $(LANE)/7_route.odb
lane-final: $(LANE)/final.odb $(LANE)/final.gds

# TAPS sweep
TAPS_VALUES := 12 13 14 15 16

$(LANE)/taps/%/synth_stat.txt: $(LANE)/synth.stamp $(KIT_LIBS)
	$(RUN) $(LANE)/logs/taps_$*.log env $(LANE_RUN) SYNTH_OUT=$(LANE)/taps/$* \
	    SYNTH_PARAMETERS=TAPS=$* $(YOSYS) flow/lib/synth.tcl

$(LANE)/taps_sweep.txt: $(foreach taps,$(TAPS_VALUES),$(LANE)/taps/$(taps)/synth_stat.txt)
	scripts/taps_table.sh $^ > $@
	cat $@

clean-lane:
	rm -rf $(LANE)

# ------------------------------------------------------------------------------
# agave_top
# ------------------------------------------------------------------------------
include flow/agave_top/top.mk

# ------------------------------------------------------------------------------
# Timing ECO on both routed levels
# ------------------------------------------------------------------------------
include flow/lib/eco.mk

# ------------------------------------------------------------------------------
# Testbench with 16-tap lanes
# ------------------------------------------------------------------------------
# The top sets no parameter of its lanes, so the bench is built from a copy of
# the RTL whose lane default is rewritten to 16. Only the taps16 run is made,
# since every other case is generated for the default.
BENCH16      := build/bench_taps16
BENCH16_RTL  := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
BENCH16_TB   := tb/models/asap7_cells.sv tb/models/fakeram7_256x32.v tb/agave_top_tb.sv
BENCH16_LINT := -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: bench-taps16

$(BENCH16)/build.stamp: FORCE
	@$(STAMP) $@ $(BENCH16_RTL) $(BENCH16_TB) $(wildcard tb/*.svh)

$(BENCH16)/obj/bench: $(BENCH16)/build.stamp
	rm -rf $(BENCH16)/rtl $(BENCH16)/obj
	mkdir -p $(BENCH16)/rtl
	cp $(BENCH16_RTL) $(BENCH16)/rtl/
	sed -i 's/^\(    parameter int TAPS = \)[0-9]*$$/\116/' $(BENCH16)/rtl/agave_lane.sv
	grep -q '^    parameter int TAPS = 16$$' $(BENCH16)/rtl/agave_lane.sv
	$(RUN) $(BENCH16)/build.log verilator --binary --timing --assert --timescale 1ns/1ps $(BENCH16_LINT) \
	    --x-initial unique --x-assign unique --top-module agave_top_tb -Itb -j 2 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	    --Mdir $(BENCH16)/obj -o bench \
	    $(addprefix $(BENCH16)/rtl/,$(notdir $(BENCH16_RTL))) $(BENCH16_TB)

# The run passes on BENCH PASS with no failed assertion or error line.
bench-taps16: $(BENCH16)/obj/bench
	$(BENCH16)/obj/bench +test=taps16 +period_ns=0.888 > $(BENCH16)/taps16.log 2>&1; \
	status=$$?; grep -E 'ERROR|BENCH|taps16:|%Error|Assertion' $(BENCH16)/taps16.log | head -n 40; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(BENCH16)/taps16.log && \
	    ! grep -qE '%Error|Assertion failed|BENCH FAIL' $(BENCH16)/taps16.log

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The steps run side by side and all of them run, so one failure does not
# hide another.
CI_OUT     := build/ci
SIGNOFF    := signoff run -j 5
CI_CHECKS  := lock,design,bench,mutants,coverage
LANE_VIEWS := $(foreach corner,SS TT FF,build/agave_top/lane_views/agave_lane_$(corner).lib)

.PHONY: ci ci-lane ci-top ci-lane-early ci-top-early ci-lane-floorplan

# CI takes the top's lane views from the placed lane, since it does not route.
ci:
	$(MAKE) -k -j 3 TOP_LANE_DB=$(LANE)/4_place.odb ci-lane ci-top ci-lane-early ci-top-early ci-lane-floorplan \
	    check-floorplan-top bench-taps16

ci-lane:
	$(SIGNOFF) signoff/agave_lane.toml --only $(CI_CHECKS) --out $(CI_OUT)/agave_lane

ci-top:
	$(SIGNOFF) signoff/agave_top.toml --only $(CI_CHECKS) --out $(CI_OUT)/agave_top

ci-lane-early: $(LANE)/4_place.odb
	$(SIGNOFF) signoff/agave_lane.toml --early $(LANE)/4_place.odb --out $(CI_OUT)/agave_lane.early

# The top is judged with the placed lane's timing views at all three corners,
# since a partial set of views stops the run.
ci-top-early: build/agave_top/synth.v $(LANE_VIEWS)
	$(SIGNOFF) signoff/agave_top.toml --early build/agave_top/synth.v --out $(CI_OUT)/agave_top.early

ci-lane-floorplan: $(LANE)/4_place.odb
	BLOCK=agave_lane DATABASE=$(LANE)/4_place.odb FLOORPLAN=$(LANE)/2_floorplan.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every check on both levels. The lane's run goes side by side with the top's
# flow, and the top's run follows, since it reads the lane. Each run records
# its figures in runs/signoff.csv. The project's own checks come last,
# because flat timing reads the netlists and parasitics that the sign-off
# runs write, and every step runs even when one before it fails.
.PHONY: signoff signoff-lane signoff-top
signoff:
	$(MAKE) -k -j 2 signoff-lane top; first=$$?; \
	$(MAKE) -k signoff-top; second=$$?; \
	$(MAKE) -k checks; third=$$?; \
	exit $$(( first || second || third ))

signoff-lane: lane
	signoff run signoff/agave_lane.toml -j 8 --record --out build/signoff/agave_lane

signoff-top: top
	signoff run signoff/agave_top.toml -j 8 --record --out build/signoff/agave_top

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
# What the sign-off command does not measure: flat timing across the levels,
# clock insertion and skew, hold-buffer area, SLVT share, utilization and
# channels, the scan shift simulation and the four-state reset simulation.
include scripts/measure.mk
include scripts/checks.mk
include scripts/floorplan.mk
include scripts/shift_exception.mk

.PHONY: checks
checks:
	$(MAKE) -k measure check-scan-lane check-scan-top check-reset-lane check-reset-top check-floorplan-top \
	    check-shift-exception

# ------------------------------------------------------------------------------
# Pictures of the routed levels
# ------------------------------------------------------------------------------
build/%/final.png: build/%/final.odb flow/lib/route_picture.tcl
	$(RUN) build/$*/logs/9_picture.log env BLOCK=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/route_picture.tcl

.PHONY: pictures
pictures: $(LANE)/final.png build/agave_top/final.png
