# Challis-TSVAD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build/flow
LOGS := $(BUILD)/logs
RTL := $(wildcard rtl/*.sv)
SETTINGS := flow/settings.tcl flow/common.tcl $(wildcard constraints/*.sdc)
OPENROAD := openroad -no_init -no_splash -exit

# One OpenROAD stage: its log goes to build/flow/logs, its summary and run time to the terminal
define stage
	@mkdir -p $(LOGS)
	@start=$$SECONDS; \
	$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) took $$((SECONDS - start)) s" >> $(LOGS)/$(1).log
	@grep -E "^$(1)(:| took)" $(LOGS)/$(1).log
endef

.PHONY: synth floorplan taps pdn scan global_place scan_stitch place ci-place check-floorplan clean-flow

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
taps: $(BUILD)/taps.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.v: $(RTL) flow/synth.tcl flow/abc_speed.script flow/settings.tcl
	@mkdir -p $(LOGS)
	@start=$$SECONDS; \
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl > /dev/null || { tail -n 40 $(LOGS)/synth.log; exit 1; }; \
	echo "synth took $$((SECONDS - start)) s" | tee -a $(LOGS)/synth.log
	@tail -n 1 $(BUILD)/reports/synth_modules.rpt

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS)
	$(call stage,floorplan)

$(BUILD)/taps.odb: $(BUILD)/floorplan.odb flow/taps.tcl
	$(call stage,taps)

$(BUILD)/pdn.odb: $(BUILD)/taps.odb flow/pdn.tcl
	$(call stage,pdn)

$(BUILD)/scan.odb: $(BUILD)/pdn.odb flow/scan_swap.tcl
	$(call stage,scan_swap)

$(BUILD)/global_place.odb: $(BUILD)/scan.odb flow/global_place.tcl
	$(call stage,global_place)

$(BUILD)/scan_stitch.odb: $(BUILD)/global_place.odb flow/scan_stitch.tcl
	$(call stage,scan_stitch)

$(BUILD)/place.odb: $(BUILD)/scan_stitch.odb flow/place.tcl
	$(call stage,place)

# CI: the flow through the stitched global placement, then its gate and the floorplan check
ci-place: $(BUILD)/scan_stitch.odb
	$(call stage,ci_checks)
	PLACED=$(BUILD)/scan_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place.odb
	PLACED=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)

# Verification, CI and sign-off
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/challis_tsvad.toml
SIGNOFF_JOBS ?= 8

.PHONY: ci model-check function early signoff picture

model-check:
	python3 model/test_model.py

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD)/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/scan_stitch.odb --out build/signoff/early

ci: model-check function ci-place early

# layout picture for the README and runs/, from the latest placed database
picture: $(BUILD)/place.odb
	echo 'read_db $(BUILD)/place.odb; write_def $(BUILD)/place.def' | $(OPENROAD) > $(LOGS)/picture.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD)/place.def runs/layout.png
