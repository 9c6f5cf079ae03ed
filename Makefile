# Rampion-CTX build

SHELL := /bin/bash
TOP := rampion_ctx
CONFIG := signoff/$(TOP).toml
BUILD := build
VIEWS := $(BUILD)/views
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

.PHONY: all ci ci-rtl ci-layout function unit deep-bench macro-test model formal signoff signoff-run signoff-record xprop-final unit-cells views clean

all: place

include flow/flow.mk
include scripts/checks.mk

# Run the CI checks
# The RTL checks and the flow share no files, so they run as two lanes side by side, each in order.
ci:
	@$(MAKE) --no-print-directory -j 2 --output-sync=line ci-rtl ci-layout
	@echo "ci: all checks passed"

ci-rtl:
	@for goal in function unit deep-bench macro-test xprop; do $(MAKE) --no-print-directory $$goal || exit 1; done

ci-layout:
	@$(MAKE) --no-print-directory globalplace
	@$(MAKE) --no-print-directory early floorplan-check

# Check the bench, coverage and mutants on the RTL
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

# Run the unit tests and the macro test
unit:
	tests/unit/run.sh

# Run the bench at LOG_ENTRIES = 48
deep-bench:
	tests/deep/run.sh

macro-test:
	tests/macro/run.sh

# Prove the miss-queue waiter mutant equivalent at the ports, and the merge beside each store macro equivalent to
# the shared merge (outside CI)
formal:
	@status=0; tests/formal/run.sh || status=1; tests/formal/store_merge.sh || status=1; exit $$status

# Run the protocol models (outside CI)
model:
	$(MAKE) -C models model

# Build to GDS and run every sign-off check and script
# The steps run side by side and each runs even when another fails; IR drop comes last, since it reads the workload
# that the sign-off run simulates. The target fails if any step did.
SIGNOFF_STEPS := views signoff-run scan-sim bist-sim xprop-final reports $(if $(filter 1,$(SIGNOFF_RELEASE)),signoff-record)
signoff: final
	@failed=""; \
	$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_STEPS)) $(SIGNOFF_STEPS) || failed="one of $(SIGNOFF_STEPS)"; \
	$(MAKE) --no-print-directory ir || failed="$$failed ir"; \
	echo "signoff: sign-off verdict in $(BUILD)/signoff/$(TOP)/report.json"; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every step ran and passed"

# Run the sign-off command and record its figures in runs/signoff.csv
# SIGNOFF_RELEASE=1 applies the release bars, under which an open item fails.
# The command takes the release bars and the record in separate runs, so a release records in a second run of its
# own beside the first.
signoff-run: final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(if $(filter 1,$(SIGNOFF_RELEASE)),--release,--record)

signoff-record: final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/record

# Run the four-state reset check on the final netlist
xprop-final: final
	$(MAKE) --no-print-directory xprop XPROP_NETLIST=$(CHECK_NETLIST)

# Count cells by unit in a hierarchical run of the flow's synthesis
unit-cells:
	scripts/report/unit_cells.sh

# Write the hand-off views and check the timing model against the block
# VIEWS_RESULTS may name the results of another run, which are then taken as they stand.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_FROM = $(abspath $(VIEWS_RESULTS))
VIEWS_INTO = $(abspath $(VIEWS))
views: $(if $(filter $(FLOW_RESULTS),$(VIEWS_FROM)),final)
	mkdir -p $(VIEWS)/logs
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS)/$(TOP).gds
	$${PYTHON_EXE:-python3} scripts/views/check_gds.py $(VIEWS)/$(TOP).gds
	for corner in slow fast; do \
		VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_INTO) VIEWS_ODB=$(VIEWS_FROM)/6_final.odb VIEWS_SDC=constraints/func.sdc \
			openroad -exit -no_init -threads 3 flow/views.tcl > $(VIEWS)/logs/$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS)/logs/$$corner.log; exit 1; }; \
		grep '^views:' $(VIEWS)/logs/$$corner.log; \
	done
	for mode in func shift; do \
		VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS_INTO) VIEWS_ODB=$(VIEWS_FROM)/6_final.odb VIEWS_SDC=constraints/$$mode.sdc \
			VIEWS_SPEF=$(VIEWS_INTO)/$(TOP)_slow.spef openroad -exit -no_init -threads 3 scripts/views/mode_sdc.tcl \
			> $(VIEWS)/logs/$$mode.log 2>&1 || { tail -20 $(VIEWS)/logs/$$mode.log; exit 1; }; \
		grep '^views:' $(VIEWS)/logs/$$mode.log; \
	done
	for corner in slow fast; do \
		CHECK_CORNER=$$corner CHECK_LIBERTY=$(VIEWS_INTO)/$(TOP)_$$corner.lib CHECK_ODB=$(VIEWS_FROM)/6_final.odb \
			CHECK_SPEF=$(VIEWS_INTO)/$(TOP)_$$corner.spef CHECK_SDC=constraints/func.sdc \
			openroad -exit -no_init -threads 3 scripts/views/check_model.tcl > $(VIEWS)/logs/check_$$corner.log 2>&1; \
		status=$$?; grep '^check_model:' $(VIEWS)/logs/check_$$corner.log; \
		test $$status -eq 0 || { tail -5 $(VIEWS)/logs/check_$$corner.log; exit 1; }; \
	done
	@echo "views: written to $(VIEWS) and checked"

clean:
	rm -rf $(BUILD)/*
