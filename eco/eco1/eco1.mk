# ==============================================================================
# eco1.mk  ECO 1 on the routed release levels
# ==============================================================================

# The ECO's databases live in the patched tree's own build folder, where the
# release's flow scripts and make rules run unchanged with the patched RTL.
# A make call in that tree takes the patched, routed lane as its routed
# database and the release top's final views as its own, so that none of the
# stages before them is run again there.
ECO1_LANE    := $(ECO1_ROOT)/build/agave_lane
ECO1_TOP     := $(ECO1_ROOT)/build/agave_top
ECO1_KEPT    := build/agave_lane/7_route.odb $(addprefix build/agave_top/final.,odb def v spef)
ECO1_MAKE    := $(MAKE) -C $(ECO1_ROOT) -f $(CURDIR)/Makefile $(addprefix -o ,$(ECO1_KEPT))
ECO1_IN_ROOT := cd $(ECO1_ROOT) &&
ECO1_LEFS    := $(foreach vt,L SL R,$(KIT_LEF_$(vt)))

.PHONY: eco1 eco1-lane eco1-top eco1-lane-synth

eco1: eco1-lane eco1-top

# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------
# Release and patched RTL are matched by name. The signals that stay
# unproven lead to the registers whose cones the patch replaces.
$(ECO1)/changed/equiv_status.txt: $(ECO1_SOURCES) eco/eco1/changed.tcl $(KIT_LIBS)
	mkdir -p $(@D)
	$(RUN) $(ECO1)/logs/changed.log env KIT_LIBS=build/kit/lib TOP=agave_lane RELEASE_ROOT=. \
	    ECO_ROOT=$(ECO1_ROOT) OUTPUT_DIR=$(@D) $(YOSYS) eco/eco1/changed.tcl
	grep -E 'Found|Unproven' $@

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------
# The release's synthesis rule, run in the patched tree, which leaves the
# netlist's date alone while its inputs' content stands.
$(ECO1_LANE)/synth.v: $(ECO1_SOURCES) FORCE
	$(ECO1_MAKE) build/agave_lane/synth.v

eco1-lane-synth: $(ECO1_LANE)/synth.v

# Cones of the changed registers, from the patched netlist
$(ECO1_LANE)/patch_plan.txt: $(ECO1)/changed/equiv_status.txt $(ECO1_LANE)/synth.v $(LANE)/synth.v \
	    $(LANE)/final.v eco/eco1/cone.py
	mkdir -p $(ECO1_LANE)/reports
	python3 eco/eco1/cone.py --status $< --design $(ECO1)/changed/gate.json \
	    --old $(LANE)/synth.v --new $(ECO1_LANE)/synth.v --layout $(LANE)/final.v \
	    --lef $(ECO1_LEFS) --plan $@ --report $(ECO1_LANE)/reports/patch_cone.txt

# Patch and incremental route of the release lane. The routed result takes
# the place of the lane's routed database, so every database after it in the
# tree is removed.
#
# ECO1_ROUTING chooses the routing:
# - release (the default, and the rule of the run of record): the timing
#   ECO's routing session, which runs a second time only after DRT-1231;
# - held: route.tcl. Every net that kept its wires is held while the
#   patched nets are routed, then the held nets beside the violations left
#   are freed and routed; then, up to four times, a check with every net
#   plain (the router's rule checker) names the nets of the violations
#   that the router does not see against held wiring, counting only
#   corner-to-corner spacing that release 1.2's routed lane does not
#   have, and a repair routes those nets with the others held, for a few
#   rounds and then, with the held nets that the violations left name
#   freed, to the end; a last session repairs with no net held unless the
#   last check was clean, and fills.
#   It has not been signed off (eco1_layout.rst, sections 2.1 to 2.3),
#   so it is not part of make signoff.
ECO1_ROUTING ?= release
ECO1_ROUTE   := env BLOCK=agave_lane KIT_LIBS=$(ECO_LIB_DIR) ECO_FROM=7_patch
ECO1_ROUTE_SCRIPTS := $(if $(filter held,$(ECO1_ROUTING)),eco/eco1/route.tcl,flow/lib/eco.tcl)

ifeq ($(ECO1_ROUTING),held)
define eco1_route
	$(ECO1_IN_ROOT) { $(RUN) build/agave_lane/logs/7_patch_route.log $(ECO1_ROUTE) ROUTE_PASS=1 $(OPENROAD) eco/eco1/route.tcl || \
	    $(RUN) build/agave_lane/logs/7_patch_route_retry.log $(ECO1_ROUTE) ROUTE_PASS=1 \
	    ECO_RETRY_LOG=build/agave_lane/logs/7_patch_route.log $(OPENROAD) eco/eco1/route.tcl; }
	$(ECO1_IN_ROOT) $(RUN) build/agave_lane/logs/7_patch_route_2.log $(ECO1_ROUTE) ROUTE_PASS=2 $(OPENROAD) eco/eco1/route.tcl
	$(ECO1_IN_ROOT) $(RUN) build/agave_lane/logs/7_patch_check_release.log $(ECO1_ROUTE) ROUTE_PASS=0 \
	    RELEASE_DATABASE=$(CURDIR)/$(LANE)/final.odb $(OPENROAD) eco/eco1/route.tcl
	$(ECO1_IN_ROOT) for round in $(ECO1_CHECK_ROUNDS); do \
	    $(RUN) build/agave_lane/logs/7_patch_check_$$round.log $(ECO1_ROUTE) ROUTE_PASS=3 ROUTE_ROUND=$$round \
	        $(OPENROAD) eco/eco1/route.tcl || exit 1; \
	    cat build/agave_lane/reports/eco_route_check_$$round.txt; \
	    [ -s build/agave_lane/reports/eco_route_check.txt ] || break; \
	    $(RUN) build/agave_lane/logs/7_patch_repair_$$round.log $(ECO1_ROUTE) ROUTE_PASS=4 ROUTE_ROUND=$$round \
	        $(OPENROAD) eco/eco1/route.tcl || exit 1; \
	    cat build/agave_lane/reports/eco_route_repair_$$round.txt; \
	    [ -s build/agave_lane/reports/eco_route_repair_$$round.list ] || continue; \
	    $(RUN) build/agave_lane/logs/7_patch_repair_$${round}_2.log $(ECO1_ROUTE) ROUTE_PASS=4 ROUTE_ROUND=$$round \
	        ROUTE_PART=2 $(OPENROAD) eco/eco1/route.tcl || exit 1; \
	    cat build/agave_lane/reports/eco_route_repair_$${round}_2.txt; \
	done
	$(ECO1_IN_ROOT) $(RUN) build/agave_lane/logs/7_patch_route_5.log $(ECO1_ROUTE) ROUTE_PASS=5 $(OPENROAD) eco/eco1/route.tcl
endef
ECO1_CHECK_ROUNDS := 1 2 3 4
ECO1_PATCH_ACCESS := PATCH_PIN_ACCESS=1
else ifeq ($(ECO1_ROUTING),release)
define eco1_route
	$(ECO1_IN_ROOT) { $(RUN) build/agave_lane/logs/7_patch_route.log $(ECO1_ROUTE) ECO_STEP=route $(OPENROAD) flow/lib/eco.tcl || \
	    $(RUN) build/agave_lane/logs/7_patch_route_retry.log $(ECO1_ROUTE) ECO_STEP=route \
	    ECO_RETRY_LOG=build/agave_lane/logs/7_patch_route.log $(OPENROAD) flow/lib/eco.tcl; }
endef
ECO1_PATCH_ACCESS :=
else
$(error ECO1_ROUTING is release or held, not $(ECO1_ROUTING))
endif

$(ECO1_LANE)/7_route.odb: $(ECO1_LANE)/patch_plan.txt $(LANE)/final.odb eco/eco1/patch.tcl \
	    $(ECO1_ROUTE_SCRIPTS) $(ECO_LIBS)
	rm -rf $(ECO1_LANE)/reports/eco* $(ECO1_LANE)/reports/patch $(ECO1_LANE)/7_* $(ECO1_LANE)/final.* \
	    $(ECO1_TOP)/lane_views
	$(ECO1_IN_ROOT) $(RUN) build/agave_lane/logs/7_patch.log env BLOCK=agave_lane $(ECO1_PATCH_ACCESS) \
	    RELEASE_DATABASE=$(CURDIR)/$(LANE)/final.odb PATCH_PLAN=build/agave_lane/patch_plan.txt \
	    $(OPENROAD) eco/eco1/patch.tcl
	$(eco1_route)
	mkdir -p $(ECO1_LANE)/reports/patch
	mv $(ECO1_LANE)/reports/eco_* $(ECO1_LANE)/reports/patch/
	mv $(ECO1_LANE)/7_eco.odb $@
	cat $(ECO1_LANE)/reports/patch/eco_route.txt

# The release's timing ECO, final views, GDS and lane views, run in the
# patched tree
eco1-lane: $(ECO1_LANE)/7_route.odb
	$(ECO1_MAKE) build/agave_lane/final.gds top-views

# Layout picture of the patch
.PHONY: eco1-picture
eco1-picture: $(ECO1_LANE)/patch.png

$(ECO1_LANE)/patch.png: $(ECO1_LANE)/final.odb eco/eco1/picture.tcl
	$(ECO1_IN_ROOT) $(RUN) build/agave_lane/logs/9_patch_picture.log env PICTURE=build/agave_lane/patch.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/eco1/picture.tcl

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The top keeps its released netlist, placement and routing. Its GDS is
# streamed again with the ECO's lane.
ECO1_TOP_FINAL := $(addprefix $(ECO1_TOP)/final.,odb def v spef)

$(ECO1_TOP_FINAL) &: $(addprefix $(TOP)/final.,odb def v spef)
	mkdir -p $(ECO1_TOP)
	cp $^ $(ECO1_TOP)/

eco1-top: eco1-lane $(ECO1_TOP_FINAL)
	$(ECO1_MAKE) build/agave_top/synth.v build/agave_top/final.gds

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
.PHONY: signoff-eco1 signoff-lane-eco1 signoff-top-eco1

signoff-eco1:
	$(MAKE) -k signoff-lane-eco1 eco1-top; first=$$?; \
	$(MAKE) -k signoff-top-eco1 checks-eco1; second=$$?; \
	exit $$(( first || second ))

signoff-lane-eco1: eco1-lane
	signoff run signoff/agave_lane_eco1.toml -j 8 --record --out build/signoff/agave_lane_eco1

signoff-top-eco1: eco1-top
	signoff run signoff/agave_top_eco1.toml -j 8 --record --out build/signoff/agave_top_eco1

# ------------------------------------------------------------------------------
# Project checks on the ECO's design
# ------------------------------------------------------------------------------
# The release's measurements and simulations, pointed at the ECO's netlists,
# parasitics and databases. The top's floorplan is the release's, so its
# check is not repeated.
ECO1_CHECKS := build/checks_eco1

.PHONY: checks-eco1
checks-eco1:
	$(MAKE) -k measure check-scan-lane check-scan-top check-reset-lane check-reset-top \
	    MEASURE=$(ECO1_CHECKS) CHECK_OUT=$(ECO1_CHECKS) \
	    MEASURE_TOP_NETLIST=build/signoff/agave_top_eco1/layout/final.v \
	    MEASURE_LANE_NETLIST=build/signoff/agave_lane_eco1/layout/final.v \
	    MEASURE_TOP_SPEF_DIR=build/signoff/agave_top_eco1/parasitics \
	    MEASURE_LANE_SPEF_DIR=build/signoff/agave_lane_eco1/parasitics \
	    MEASURE_TOP_DATABASE=$(ECO1_TOP)/final.odb MEASURE_LANE_DATABASE=$(ECO1_LANE)/final.odb \
	    TOP_NETLIST=$(ECO1_TOP)/final.v LANE_NETLIST=$(ECO1_LANE)/final.v

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The release's hand-off rules, run in the patched tree. Their read-back
# compares each level's timing with its last recorded sign-off figure, which
# for the ECO's levels stands under their own names.
ECO1_FIGURES := $(ECO1_ROOT)/runs/signoff.csv

$(ECO1_FIGURES): runs/signoff.csv
	mkdir -p $(@D)
	awk -F, 'NR == 1 { print; next } $$1 ~ /_eco1$$/ { sub(/_eco1$$/, "", $$1); print }' OFS=, $< > $@

# The tree's make takes the views and their checks by name, since its
# handoff target would call this one again.
.PHONY: handoff-eco1
handoff-eco1: $(ECO1_FIGURES) eco1-top
	$(ECO1_MAKE) handoff-views handoff-checks
	ls -l $(ECO1_ROOT)/build/handoff
	cat $(ECO1_ROOT)/build/handoff/checks/*.txt
