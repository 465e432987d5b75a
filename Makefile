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

.PHONY: synth floorplan taps pdn scan global_place scan_stitch place cts scan_restitch hold global_route detail_route eco final gds
.PHONY: ci-place check-floorplan clean-flow

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
taps: $(BUILD)/taps.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
scan_restitch: $(BUILD)/scan_restitch.odb
hold: $(BUILD)/hold.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco_swaps.txt
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Each stage depends on a digest of its sources, which changes only with
# their content, so a fresh checkout over a kept build/ reruns only the
# stages whose sources changed.
define digest
$(BUILD)/$(1).sum: FORCE
	@mkdir -p $(BUILD)
	@cat $(2) | sha1sum > $$@.new; cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

.PHONY: FORCE
FORCE:

$(eval $(call digest,synth,$(sort $(RTL)) flow/synth.tcl flow/abc_speed.script flow/settings.tcl))
$(eval $(call digest,floorplan,flow/floorplan.tcl $(SETTINGS)))
$(foreach name,taps pdn scan_swap global_place scan_stitch place cts scan_restitch hold global_route detail_route final,\
    $(eval $(call digest,$(name),flow/$(name).tcl $(SETTINGS))))
$(eval $(call digest,eco,flow/eco.tcl $(SETTINGS)))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(LOGS)
	@start=$$SECONDS; \
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl > /dev/null || { tail -n 40 $(LOGS)/synth.log; exit 1; }; \
	echo "synth took $$((SECONDS - start)) s" | tee -a $(LOGS)/synth.log
	@tail -n 1 $(BUILD)/reports/synth_modules.rpt

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.sum
	$(call stage,floorplan)

$(BUILD)/taps.odb: $(BUILD)/floorplan.odb $(BUILD)/taps.sum
	$(call stage,taps)

$(BUILD)/pdn.odb: $(BUILD)/taps.odb $(BUILD)/pdn.sum
	$(call stage,pdn)

$(BUILD)/scan.odb: $(BUILD)/pdn.odb $(BUILD)/scan_swap.sum
	$(call stage,scan_swap)

$(BUILD)/global_place.odb: $(BUILD)/scan.odb $(BUILD)/global_place.sum
	$(call stage,global_place)

$(BUILD)/scan_stitch.odb: $(BUILD)/global_place.odb $(BUILD)/scan_stitch.sum
	$(call stage,scan_stitch)

$(BUILD)/place.odb: $(BUILD)/scan_stitch.odb $(BUILD)/place.sum
	$(call stage,place)

$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/cts.sum
	$(call stage,cts)

$(BUILD)/scan_restitch.odb: $(BUILD)/cts.odb $(BUILD)/scan_restitch.sum
	$(call stage,scan_restitch)

$(BUILD)/hold.odb: $(BUILD)/scan_restitch.odb $(BUILD)/hold.sum
	$(call stage,hold)

$(BUILD)/global_route.odb: $(BUILD)/hold.odb $(BUILD)/global_route.sum
	$(call stage,global_route)

$(BUILD)/detail_route.odb: $(BUILD)/global_route.odb $(BUILD)/detail_route.sum
	$(call stage,detail_route)

$(BUILD)/eco_swaps.txt: $(BUILD)/detail_route.odb $(BUILD)/eco.sum
	$(call stage,eco)

$(BUILD)/final.odb: $(BUILD)/eco_swaps.txt $(BUILD)/final.sum
	$(call stage,final)

# GDS from the final DEF, with the kit's cell layouts merged in
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM)/lef/fakeram_256x128.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
    $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

STREAM_GDS = $${PYTHON_EXE:-python3} scripts/stream_gds.py $(1) $(2) challis_tsvad \
    $(PLATFORM)/KLayout/asap7.lyt $(GDS_LEFS) -- $(CELL_GDS) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.py
	$(call STREAM_GDS,$(BUILD)/final.def,$@,$(LOGS)/gds.log)
	@tail -n 1 $(LOGS)/gds.log

# DEF and GDS of an earlier routed stage, for a sign-off run with
# -D stage=NAME while the later stages go on
$(BUILD)/%.def: $(BUILD)/%.odb
	ODB=$< DEF=$@ $(OPENROAD) scripts/write_def.tcl > $(LOGS)/$*_def.log 2>&1 || { tail -n 20 $(LOGS)/$*_def.log; exit 1; }

$(BUILD)/%.gds: $(BUILD)/%.def scripts/stream_gds.py
	$(call STREAM_GDS,$<,$@,$(LOGS)/$*_gds.log)
	@tail -n 1 $(LOGS)/$*_gds.log

# Hand-off views: one session for each corner and for each mode
VIEWS := build/views
VIEW_MODES := func shift

views: $(VIEWS)/challis_tsvad_ss.lib $(VIEWS)/challis_tsvad_ff.lib $(VIEW_MODES:%=$(VIEWS)/challis_tsvad_%.sdc) $(BUILD)/final.gds
	cp $(BUILD)/final.gds $(VIEWS)/challis_tsvad.gds
	{ echo '# Copied by make views from constraints/challis_tsvad.upf; do not edit.'; cat constraints/challis_tsvad.upf; } > $(VIEWS)/challis_tsvad.upf

$(VIEWS)/challis_tsvad_ss.lib $(VIEWS)/challis_tsvad_ss.spef $(VIEWS)/challis_tsvad.lef $(VIEWS)/challis_tsvad.v &: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	CORNER=slow $(OPENROAD) flow/views.tcl > $(LOGS)/views_slow.log 2>&1 || { tail -n 20 $(LOGS)/views_slow.log; exit 1; }
	@grep "^views:" $(LOGS)/views_slow.log

$(VIEWS)/challis_tsvad_ff.lib $(VIEWS)/challis_tsvad_ff.spef &: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	CORNER=fast $(OPENROAD) flow/views.tcl > $(LOGS)/views_fast.log 2>&1 || { tail -n 20 $(LOGS)/views_fast.log; exit 1; }
	@grep "^views:" $(LOGS)/views_fast.log

# Each mode's SDC is written from the sign-off constraints, then read alone
# in a fresh STA session on the views' netlist
$(VIEWS)/challis_tsvad_%.sdc: constraints/%.sdc constraints/boundary.sdc $(VIEWS)/challis_tsvad_ss.spef $(VIEWS)/challis_tsvad.v flow/views.tcl
	MODE=$* $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -n 20 $(LOGS)/views_$*.log; exit 1; }
	SDC=$@ sta -no_init -no_splash -exit flow/views.tcl > $(LOGS)/views_$*_sta.log 2>&1 || { tail -n 30 $(LOGS)/views_$*_sta.log; exit 1; }
	@grep -h "^views:" $(LOGS)/views_$*.log $(LOGS)/views_$*_sta.log

# CI: the flow through the stitched global placement and its gate, then the
# floorplan check on the legal placement
ci-place: $(BUILD)/place.odb
	$(call stage,ci_checks)
	PLACED=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place.odb
	PLACED=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)

# Verification, CI and sign-off
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/challis_tsvad.toml
SIGNOFF_JOBS ?= 8
# --record here renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=

.PHONY: ci model-check function early signoff views picture

model-check:
	python3 model/test_model.py

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD)/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/scan_stitch.odb --out build/signoff/early

ci: model-check function ci-place early

# The whole sign-off from a clean checkout: every stage to GDS, the views,
# the sign-off command and the project's own checks. Every verdict counts.
.PHONY: release-signoff
signoff: release-signoff

release-signoff: $(BUILD)/final.gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_ODB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/eco.spef || status=1; \
	exit $$status

# layout picture for the README and runs/, from the routed database
PICTURE_ODB ?= $(BUILD)/final.odb
picture: $(PICTURE_ODB)
	echo 'read_db $(PICTURE_ODB); write_def $(BUILD)/picture.def' | $(OPENROAD) > $(LOGS)/picture.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD)/picture.def runs/layout.png
