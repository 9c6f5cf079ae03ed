# Rampion-CTX flow stages

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_REPO := $(abspath .)
FLOW_BUILD ?= build/flow
FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/rampion_ctx/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_OUTLINE := $(FLOW_WORK)/outline.sh
FLOW_RTL ?= $(addprefix $(FLOW_REPO)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN. SDF cells are freed after synthesis for sizing the swapped flops.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
FLOW_DONT_USE_SYNTH := $(FLOW_DONT_USE) SDF*
# From the clock tree on, the HB delay cells are freed for hold repair: each gives several buffers' delay in one site.
FLOW_DONT_USE_LATE := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
	X*xp*_ASAP7* ICG* DFFHQx4*

# An optional cap on the router's iterations, for a run that has to end by a set time: FLOW_ROUTE_END_ITER = N stops
# the router after its iteration N, the first being 0. Empty (the default) routes to zero violations. The route and ECO stages hash it, so a capped database is never taken for an uncapped one.
FLOW_ROUTE_END_ITER ?=
FLOW_ROUTE_CAP := $(if $(strip $(FLOW_ROUTE_END_ITER)),-droute_end_iter $(strip $(FLOW_ROUTE_END_ITER)))

# The standalone stages legalize with the detailed placement's padding.
FLOW_DP_PAD := $(shell sed -n 's/^export CELL_PAD_IN_SITES_DETAIL_PLACEMENT *= *//p' flow/config.mk)

# The flow's goals of one call depend on each other's files without saying so, so its make runs one job at a time
# even under a parallel caller such as CI.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_REPO)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_REPO=$(FLOW_REPO) FLOW_RTL="$(FLOW_RTL)" NUM_CORES=$(FLOW_THREADS)

flow_section = awk -v name='$(1)' '/^\#\# /{on = ($$0 == "\#\# " name)} on' flow/config.mk
flow_header = awk '/^\#\# /{exit} 1' flow/config.mk

.PHONY: synth floorplan globalplace place cts ctsrepair globalroute route eco final floorplan-check early picture FORCE

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
globalplace: $(FLOW_STAMPS)/globalplace.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
ctsrepair: $(FLOW_STAMPS)/ctsrepair.done
globalroute: $(FLOW_STAMPS)/globalroute.done
route: $(FLOW_STAMPS)/route.done
eco: $(FLOW_STAMPS)/eco.done
final: $(FLOW_STAMPS)/final.done

# Hash stage inputs
# A hash file is rewritten only when its content changes, so a stage reruns on changed content and never on a touched date.
$(FLOW_STAMPS)/synth.hash: FORCE
	@mkdir -p $(@D)
	@{ $(flow_header); $(call flow_section,Synthesis); $(call flow_section,Corners); \
	   cat $(FLOW_RTL) flow/outline.tcl; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.hash FORCE
	@{ cat $<; $(call flow_section,Floorplan); \
	   sha256sum flow/rampion_ctx.sdc flow/outline.tcl flow/pins.tcl flow/macro_place.tcl flow/pdn.tcl flow/bumps.tcl flow/scan_swap.tcl; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/globalplace.hash: $(FLOW_STAMPS)/floorplan.hash FORCE
	@{ cat $<; $(call flow_section,Placement); sha256sum flow/scan_stitch.tcl; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.hash FORCE
	@{ cat $<; $(call flow_section,Placement); sha256sum flow/scan_stitch.tcl flow/place_repair.tcl; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.hash FORCE
	@{ cat $<; $(call flow_section,Clock tree); echo '$(FLOW_DONT_USE_LATE)'; sha256sum flow/cts_pre.tcl flow/cts_post.tcl; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/ctsrepair.hash: $(FLOW_STAMPS)/cts.hash FORCE
	@{ cat $<; sha256sum flow/cts_repair.tcl flow/corners.tcl; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/globalroute.hash: $(FLOW_STAMPS)/ctsrepair.hash FORCE
	@{ cat $<; $(call flow_section,Routing); echo '$(FLOW_DONT_USE_LATE)'; sha256sum flow/global_route.tcl flow/grt_rc.tcl; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/globalroute.hash FORCE
	@{ cat $<; $(call flow_section,Detailed routing); echo 'cap $(FLOW_ROUTE_CAP)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/eco.hash: $(FLOW_STAMPS)/route.hash FORCE
	@{ cat $<; echo '$(FLOW_DONT_USE_LATE)'; sha256sum flow/eco_extract.tcl flow/cut_rc.tcl flow/eco.tcl flow/corners.tcl flow/rampion_ctx.sdc; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/final.hash: $(FLOW_STAMPS)/eco.hash FORCE
	@{ cat $<; $(call flow_section,Final); sha256sum flow/layer_rc.tcl flow/port_nets.tcl; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesize and derive the outline
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	@echo "flow: synthesis of $(words $(FLOW_RTL)) files"
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) synth DONT_USE_CELLS="$(FLOW_DONT_USE_SYNTH)"
	cd $(FLOW_HOME) && RESULTS_DIR=$(FLOW_RESULTS) FLOW_OUTLINE=$(FLOW_OUTLINE) openroad -exit -no_init $(FLOW_REPO)/flow/outline.tcl
	touch $@

# Floorplan, macros, power grid and scan flops
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash $(FLOW_STAMPS)/synth.done
	@echo "flow: floorplan"
	cp flow/rampion_ctx.sdc $(FLOW_RESULTS)/1_synth.sdc
	. $(FLOW_OUTLINE) && $(ORFS) do-floorplan DONT_USE_CELLS="$(FLOW_DONT_USE)"
	touch $@

# Place globally and stitch chains
$(FLOW_STAMPS)/globalplace.done: $(FLOW_STAMPS)/globalplace.hash $(FLOW_STAMPS)/floorplan.done
	@echo "flow: global placement"
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp DONT_USE_CELLS="$(FLOW_DONT_USE)"
	touch $@

# Resize, legalize and repair
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/globalplace.done
	@echo "flow: detailed placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc DONT_USE_CELLS="$(FLOW_DONT_USE)"
	touch $@

# Build the clock tree and repair
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/place.done
	@echo "flow: clock tree"
	$(ORFS) do-cts DONT_USE_CELLS="$(FLOW_DONT_USE_LATE)"
	touch $@

# Repair timing against the built tree
# Reads 4_1_cts.odb, the tree as built, and writes 4_cts.odb in place of the flow's copy of it.
$(FLOW_STAMPS)/ctsrepair.done: $(FLOW_STAMPS)/ctsrepair.hash $(FLOW_STAMPS)/cts.done
	@echo "flow: timing repair after the clock tree"
	mkdir -p $(FLOW_WORK)/logs/asap7/rampion_ctx/base
	RESULTS_DIR=$(FLOW_RESULTS) FLOW_HOME=$(FLOW_HOME) FLOW_REPO=$(FLOW_REPO) \
		CTS_REPAIR_DONT_USE="$(FLOW_DONT_USE_LATE)" CELL_PAD_IN_SITES_DETAIL_PLACEMENT=$(FLOW_DP_PAD) openroad -exit -no_init -threads $(FLOW_THREADS) flow/cts_repair.tcl \
		2>&1 | tee $(FLOW_WORK)/logs/asap7/rampion_ctx/base/4_2_cts_repair.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# Route globally and repair on the routes
$(FLOW_STAMPS)/globalroute.done: $(FLOW_STAMPS)/globalroute.hash $(FLOW_STAMPS)/ctsrepair.done
	@echo "flow: global routing and repair"
	mkdir -p $(FLOW_WORK)/logs/asap7/rampion_ctx/base $(FLOW_WORK)/reports/asap7/rampion_ctx/base
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_WORK)/reports/asap7/rampion_ctx/base FLOW_HOME=$(FLOW_HOME) \
		FLOW_REPO=$(FLOW_REPO) GRT_DONT_USE="$(FLOW_DONT_USE_LATE)" CELL_PAD_IN_SITES_DETAIL_PLACEMENT=$(FLOW_DP_PAD) openroad -exit -no_init -threads $(FLOW_THREADS) flow/global_route.tcl \
		2>&1 | tee $(FLOW_WORK)/logs/asap7/rampion_ctx/base/5_1_grt.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# Route in detail and fill
# The router takes its arguments from flow/config.mk, with the cap of FLOW_ROUTE_END_ITER when one is set.
FLOW_ROUTE_ARGS = $(shell sed -n 's/^export DETAILED_ROUTE_ARGS *= *//p' flow/config.mk)
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/globalroute.done
	@echo "flow: detailed routing"
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc DONT_USE_CELLS="$(FLOW_DONT_USE_LATE)" \
		DETAILED_ROUTE_ARGS="$(FLOW_ROUTE_ARGS) $(FLOW_ROUTE_CAP)"
	touch $@

# Repair the routed database
# Reads 5_3_fillcell.odb, the router's filled output, and writes 5_route.odb in place of the flow's copy of it. The
# extraction runs in a session of its own, which writes only the SPEF (flow/eco_extract.tcl).
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.hash $(FLOW_STAMPS)/route.done
	@echo "flow: post-route ECO"
	mkdir -p $(FLOW_WORK)/logs/asap7/rampion_ctx/base $(FLOW_WORK)/reports/asap7/rampion_ctx/base
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_WORK)/reports/asap7/rampion_ctx/base FLOW_HOME=$(FLOW_HOME) \
		FLOW_REPO=$(FLOW_REPO) openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco_extract.tcl \
		2>&1 | tee $(FLOW_WORK)/logs/asap7/rampion_ctx/base/5_4_eco_extract.log; test $${PIPESTATUS[0]} -eq 0
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_WORK)/reports/asap7/rampion_ctx/base FLOW_HOME=$(FLOW_HOME) \
		FLOW_REPO=$(FLOW_REPO) ECO_DONT_USE="$(FLOW_DONT_USE_LATE)" \
		openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco.tcl \
		2>&1 | tee $(FLOW_WORK)/logs/asap7/rampion_ctx/base/5_4_eco.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# Write the final database, netlist, parasitics and GDS
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash $(FLOW_STAMPS)/eco.done
	@echo "flow: final"
	$(ORFS) do-finish do-gds DONT_USE_CELLS="$(FLOW_DONT_USE_LATE)"
	touch $@

# Check the floorplan after global placement
floorplan-check: globalplace
	CHECK_DATABASE=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_STAGE=global CHECK_OUTLINE=$(FLOW_OUTLINE) CHECK_CONFIG=flow/config.mk \
		openroad -exit -no_init scripts/check_floorplan.tcl

# Check constraints after global placement
early: globalplace
	signoff run signoff/rampion_ctx.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb

# Draw the routed layout and the router's markers into runs/ (generated pictures, committed with this rule)
# Naming another database on the command line draws that one and leaves the flow alone.
picture: $(if $(PICTURE_ODB),,final)
	PICTURE_ODB=$(or $(PICTURE_ODB),$(FLOW_RESULTS)/6_final.odb) \
		PICTURE_DRC_REPORT=$(or $(PICTURE_DRC_REPORT),$(FLOW_WORK)/reports/asap7/rampion_ctx/base/5_route_drc.rpt) \
		PICTURE_PNG=$(abspath $(or $(PICTURE_PNG),runs/final_layout.png)) \
		PICTURE_MARKERS_PNG=$(abspath $(or $(PICTURE_MARKERS_PNG),runs/final_markers.png)) \
		QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads 2 flow/picture.tcl
