# Release 1.1: the gain floor as an ECO on release 1.0's final database.
# The release's RTL and scripts stay as they are. eco/gain_floor.patch is
# applied to a copy of the tree, which is synthesized; the new and changed
# logic goes into the released layout, and only its nets are routed.

ECO := build/eco
ECO_TREE := $(ECO)/tree
ECO_FLOW := $(ECO)/flow
ECO_LOGS := $(ECO_FLOW)/logs
ECO_PATCH := eco/gain_floor.patch
ECO_CONFIG := signoff/challis_tsvad_eco.toml
ECO_LIBS = $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)
ECO_CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef

.PHONY: eco-tree eco-synth eco-patch eco-place eco-route eco-final eco-gds eco-views eco eco-bench eco-checks eco-signoff

eco-tree: $(ECO)/design.json
eco-synth: $(ECO_FLOW)/synth.v
eco-patch: $(ECO)/patch.tcl
eco-place: $(ECO_FLOW)/place.odb
eco-route: $(ECO_FLOW)/spliced.def
eco-final: $(ECO_FLOW)/final.odb
eco-gds: $(ECO_FLOW)/final.gds
eco: eco-gds eco-views

# One OpenROAD stage of the ECO
define eco_stage
	@mkdir -p $(ECO_LOGS)
	@start=$$SECONDS; \
	$(2) $(OPENROAD) eco/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 40 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "eco_$(1) took $$((SECONDS - start)) s" >> $(ECO_LOGS)/$(1).log
	@grep -E "^eco_$(1)(:| took)" $(ECO_LOGS)/$(1).log
endef

# the patched tree
# Every tracked file but build/ is copied, and the patch must apply cleanly.
# The design description for sign-off is the tree's, with its paths taken
# from the project root.
ECO_SOURCES := $(ECO_PATCH) $(shell git ls-files 2>/dev/null | grep -E '^(rtl|flow|constraints|model|tb|sim|tests|scripts)/|^design.json$$')
$(eval $(call digest,eco_tree,$(ECO_SOURCES)))
$(ECO)/design.json: $(BUILD)/eco_tree.sum
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	git ls-files -z | grep -z -v -e '^build/' | xargs -0 cp --parents -t $(ECO_TREE)
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	    d["bench"]["data"] = [sys.argv[2] + "/" + f for f in d["bench"]["data"]]; \
	    d["spec"] = sys.argv[2] + "/" + d["spec"]; d["model"] = sys.argv[2] + "/" + d["model"]; \
	    d["flow"]["sdc"] = d["flow"]["sdc"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO_TREE)/design.json $(ECO_TREE) $@

# synthesis of the patched tree, with the release's script, in the tree,
# again only when the patched RTL or the synthesis settings change
$(ECO)/rtl.sum: $(ECO)/design.json FORCE
	@cat $(sort $(wildcard $(ECO_TREE)/rtl/*.sv)) $(ECO_TREE)/flow/synth.tcl $(ECO_TREE)/flow/abc_speed.script \
	    $(ECO_TREE)/flow/settings.tcl | sha1sum > $@.new; cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(ECO_FLOW)/synth.v: $(ECO)/rtl.sum
	@mkdir -p $(ECO_LOGS) $(ECO_TREE)/build/flow
	@start=$$SECONDS; \
	( cd $(ECO_TREE) && yosys -q -l build/flow/synth.log -c flow/synth.tcl > /dev/null ) || { tail -n 40 $(ECO_TREE)/build/flow/synth.log; exit 1; }; \
	echo "eco_synth took $$((SECONDS - start)) s"
	@tail -n 1 $(ECO_TREE)/build/flow/reports/synth_modules.rpt
	cp $(ECO_TREE)/build/flow/synth.v $@

# the functional patch: cones of the changed registers, proved against the release
$(ECO)/patch.tcl: $(ECO_FLOW)/synth.v $(BUILD)/final.odb eco/netlist_patch.py eco/gain_floor.changes
	@mkdir -p $(ECO)/proofs
	PYTHONHASHSEED=0 python3 eco/netlist_patch.py --new $(ECO_FLOW)/synth.v --released $(BUILD)/final.v \
	    --changes eco/gain_floor.changes --lef $(ECO_CELL_LEFS) --lib $(ECO_LIBS) --work $(ECO)/proofs --out $@

$(ECO_FLOW)/place.odb: $(ECO)/patch.tcl eco/place.tcl $(SETTINGS)
	$(call eco_stage,place)

# Under make signoff, the ECO's layout waits for release 1.0's sign-off and
# own checks. Beside them, the route's marker check (39 GB) or a route
# attempt (22 GB) would not fit in 48 GB.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(ECO_FLOW)/place.odb: | release-signoff
endif

# routing of the touched nets alone, every other net held as special wiring
# The first attempt routes the touched nets from their pins and is spliced
# into the patched DEF. The router's checker then runs on the spliced DEF,
# where every net is regular, over the ECO's wires. Where it finds markers
# on nets of the ECO, or the route left violations, the next attempt starts
# from the spliced DEF and keeps every net of the ECO and every net that
# they name as regular wiring. An attempt that stops on a pin without an
# access point (DRT-1231) runs again with that pin's net laid afresh.
ECO_ROUTE_ATTEMPTS := 8
$(ECO_FLOW)/spliced.def: $(ECO_FLOW)/place.odb eco/guides.tcl eco/route.tcl eco/markers.tcl eco/splice_def.py eco/held_wires.py \
    eco/pin_net.py
	ODB=$(ECO_FLOW)/place.odb DEF=$(ECO_FLOW)/place.def $(OPENROAD) scripts/write_def.tcl > $(ECO_LOGS)/place_def.log 2>&1
	$(call eco_stage,guides,ECO_DEF=$(ECO_FLOW)/place.def GUIDES=$(ECO_FLOW)/route.guides)
	@rm -f $@.new $@.last $(ECO_FLOW)/route.keep.txt $(ECO_FLOW)/route.fresh.txt $(ECO_LOGS)/markers_*.log $(ECO_LOGS)/route_*.log
	@input=$(ECO_FLOW)/place.def; nets=""; \
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	    for retry in 1 2 3 4; do \
	        $(MAKE) --no-print-directory eco-route-once ECO_ROUTE_INPUT=$$input ECO_ROUTE_KEEP="$$nets" && break; \
	        pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/route.log | head -n 1); \
	        [ -n "$$pin" ] && [ $$retry -lt 4 ] || exit 1; \
	        python3 eco/pin_net.py $$input "$$pin" >> $(ECO_FLOW)/route.fresh.txt || exit 1; \
	        echo "eco_route: no access point on $$pin, whose net is laid afresh"; \
	    done; \
	    rm -f $(ECO_FLOW)/route.fresh.txt; \
	    cp $(ECO_LOGS)/route.log $(ECO_LOGS)/route_$$attempt.log; \
	    python3 eco/splice_def.py $(ECO_FLOW)/place.def $(ECO_FLOW)/route.def $(ECO_FLOW)/route.rerouted.txt $@.new \
	        --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef || exit 1; \
	    SPLICED_DEF=$@.new REROUTED=$(ECO_FLOW)/route.rerouted.txt NAMED=$(ECO_FLOW)/route.named.txt \
	        MARKER_REPORT=$(ECO_FLOW)/route.markers.rpt MARKED=$(ECO_FLOW)/route.marked.txt \
	        $(OPENROAD) eco/markers.tcl > $(ECO_LOGS)/markers_$$attempt.log 2>&1 \
	        || { tail -n 40 $(ECO_LOGS)/markers_$$attempt.log; exit 1; }; \
	    grep "^eco_markers:" $(ECO_LOGS)/markers_$$attempt.log; \
	    [ -s $(ECO_FLOW)/route.marked.txt ] || break; \
	    if [ $$attempt -eq $(ECO_ROUTE_ATTEMPTS) ]; then \
	        [ -s $(ECO_FLOW)/route.named.txt ] && { echo "eco_route: router violations are left after $$attempt attempts"; exit 1; }; \
	        echo "eco_route: markers are left after $$attempt attempts, and the route is spliced with them"; \
	        break; \
	    fi; \
	    sort -u $(ECO_FLOW)/route.rerouted.txt $(ECO_FLOW)/route.marked.txt -o $(ECO_FLOW)/route.keep.txt; \
	    mv $@.new $@.last; input=$@.last; nets=$(ECO_FLOW)/route.keep.txt; \
	    echo "eco_route: the next attempt keeps the routed nets and the nets named"; \
	done
	python3 eco/held_wires.py $(BUILD)/final.def $@.new $(ECO_FLOW)/route.rerouted.txt > $(ECO_FLOW)/held_wires.txt \
	    || { grep -v '^  ' $(ECO_FLOW)/held_wires.txt; exit 1; }
	@grep -v '^  ' $(ECO_FLOW)/held_wires.txt
	mv $@.new $@
	rm -f $@.last

$(ECO_FLOW)/routed.odb: $(ECO_FLOW)/spliced.def eco/routed.tcl
	$(call eco_stage,routed)

# one detailed route, with the nets that earlier attempts keep
ECO_ROUTE_INPUT ?= $(ECO_FLOW)/place.def
ECO_ROUTE_KEEP ?=
.PHONY: eco-route-once
eco-route-once:
	$(call eco_stage,route,ECO_DEF=$(ECO_ROUTE_INPUT) TOUCHED=$(ECO_FLOW)/touched_nets.txt GUIDES=$(ECO_FLOW)/route.guides \
	    NEW_CELLS=$(ECO_FLOW)/new_cells.txt $(if $(ECO_ROUTE_KEEP),KEEP=$(ECO_ROUTE_KEEP)) FRESH=$(ECO_FLOW)/route.fresh.txt \
	    ROUTED_DEF=$(ECO_FLOW)/route.def)

# Vt swaps of new cells on the routed wires, the final database, and the
# slow corner's figures on it
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/routed.odb eco/timing.tcl
	$(call eco_stage,timing,CORNER=slow)
	@mv $(ECO_LOGS)/timing.log $(ECO_LOGS)/timing_slow.log
	$(call eco_stage,timing,CORNER=fast)
	@mv $(ECO_LOGS)/timing.log $(ECO_LOGS)/timing_fast.log
	$(call eco_stage,timing,CORNER=slow FINAL=1)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb scripts/stream_gds.py
	$(call STREAM_GDS,$(ECO_FLOW)/final.def,$@,$(ECO_LOGS)/gds.log)
	@tail -n 1 $(ECO_LOGS)/gds.log

# Hand-off views of release 1.1, with the release's view script run in the
# patched tree on the ECO database. The tree's make must not build its own
# database (-o), and so would take older views as current: they are
# removed first.
ECO_VIEWS := $(ECO_TREE)/build/views
eco-views: $(ECO_FLOW)/final.gds
	mkdir -p $(ECO_TREE)/build/flow
	cp $(ECO_FLOW)/final.odb $(ECO_TREE)/build/flow/final.odb
	rm -rf $(ECO_VIEWS)
	cd $(ECO_TREE) && $(MAKE) --no-print-directory -o build/flow/final.odb -o build/flow/final.gds \
	    build/views/challis_tsvad_ss.lib build/views/challis_tsvad_ff.lib \
	    build/views/challis_tsvad_func.sdc build/views/challis_tsvad_shift.sdc
	cp $(ECO_FLOW)/final.gds $(ECO_VIEWS)/challis_tsvad.gds
	{ echo '# Copied by make views from constraints/challis_tsvad.upf; do not edit.'; cat constraints/challis_tsvad.upf; } > $(ECO_VIEWS)/challis_tsvad.upf

# the bench of the patched tree, for CI
eco-bench: $(ECO)/design.json
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff/eco_bench

# sign-off of release 1.1 and the own checks on its database; the reset
# check simulates the patched RTL in the tree, and the chains may be 1%
# apart, as the plan allows the ECO
ECO_CHECKS := slvt_share m7_tracks lef_tracks stall_broadcast clock_tree scan_shift
eco-checks: eco
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) CHECKS_DIR=build/checks/eco CHECK_ODB=$(ECO_FLOW)/final.odb \
	    CHECK_SPEF=$(ECO_FLOW)/routed.spef CHECK_LEF=$(ECO_VIEWS)/challis_tsvad.lef \
	    CHECK_NETLIST=$(ECO_VIEWS)/challis_tsvad.v SCAN_SHIFT_ARGS="--balance-percent 1" || status=1; \
	( cd $(ECO_TREE) && $(MAKE) --no-print-directory reset_xcheck ) || status=1; \
	exit $$status

eco-signoff: eco
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status
