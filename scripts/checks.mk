# The project's own checks, for what sign-off does not measure. Each prints
# one line "CHECK name PASS|FAIL figure" and exits non-zero on a miss.

CHECKS_DIR := build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4
CHECK_ODB ?= build/flow/final.odb
CHECK_SPEF ?=
CHECK_LEF ?= build/views/challis_tsvad.lef
CHECK_NETLIST ?= build/views/challis_tsvad.v
RESET_XCHECK_NETLIST ?=

.PHONY: checks reset_xcheck slvt_share m7_tracks lef_tracks stall_broadcast clock_tree scan_shift
.PHONY: checks-bad reset_xcheck_bad slvt_share_bad m7_tracks_bad lef_tracks_bad stall_broadcast_bad clock_tree_bad scan_shift_bad

checks: reset_xcheck slvt_share m7_tracks lef_tracks stall_broadcast clock_tree scan_shift

# The tool's output goes to build/checks/NAME.log and the script's own lines
# to the terminal. A run that ends without its verdict line fails.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -v -E '^\[(INFO|WARNING) [A-Z]+-[0-9]+\]' $(CHECKS_DIR)/$(1).log; \
	grep -q '^CHECK $(1) ' $(CHECKS_DIR)/$(1).log || { echo "CHECK $(1) FAIL no verdict, see $(CHECKS_DIR)/$(1).log"; exit 1; }; \
	exit $$status
endef

# RTL, or the netlist that RESET_XCHECK_NETLIST names (build/flow/synth.v)
reset_xcheck:
	$(call run_check,reset_xcheck,python3 scripts/reset_xcheck.py \
	    $(if $(RESET_XCHECK_NETLIST),--netlist $(RESET_XCHECK_NETLIST) --work $(CHECKS_DIR)/reset_xcheck_netlist,--work $(CHECKS_DIR)/reset_xcheck))

slvt_share:
	$(call run_check,slvt_share,ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

m7_tracks:
	$(call run_check,m7_tracks,ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/m7_tracks.tcl)

# the abstract from make views
lef_tracks:
	$(call run_check,lef_tracks,LEF=$(CHECK_LEF) NETLIST=$(CHECK_NETLIST) UPF=constraints/challis_tsvad.upf \
	    $(CHECK_OPENROAD) scripts/lef_tracks.tcl)

stall_broadcast:
	$(call run_check,stall_broadcast,ODB=$(CHECK_ODB) $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) \
	    REPORT=$(CHECKS_DIR)/stall_broadcast.rpt $(CHECK_OPENROAD) scripts/stall_broadcast.tcl)

clock_tree:
	$(call run_check,clock_tree,ODB=$(CHECK_ODB) $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) \
	    REPORT=$(CHECKS_DIR)/clock_tree.rpt $(CHECK_OPENROAD) scripts/clock_tree.tcl)

# Verilator on the netlist written from CHECK_ODB, three threads
scan_shift:
	$(call run_check,scan_shift,python3 scripts/scan_shift.py --odb $(CHECK_ODB) --work $(CHECKS_DIR)/scan_shift $(SCAN_SHIFT_ARGS))

# Bad cases
# Each plants a fault in a scratch copy and passes only when its check fails
# on that copy for the planted reason.
BAD_DIR := $(CHECKS_DIR)/bad
BAD_ODB ?= $(CHECK_ODB)
BAD_CTS_ODB ?= $(CHECK_ODB)

checks-bad: reset_xcheck_bad slvt_share_bad m7_tracks_bad lef_tracks_bad stall_broadcast_bad clock_tree_bad scan_shift_bad

# A lost reset on the write response of the control port
reset_xcheck_bad:
	@rm -rf $(BAD_DIR)/reset_xcheck && mkdir -p $(BAD_DIR)/reset_xcheck
	@cp -r rtl $(BAD_DIR)/reset_xcheck/rtl
	@sed -i '/^ *s_axil_bresp <= OKAY;$$/d' $(BAD_DIR)/reset_xcheck/rtl/tsvad_csr.sv
	@! cmp -s rtl/tsvad_csr.sv $(BAD_DIR)/reset_xcheck/rtl/tsvad_csr.sv || { echo "no reset of s_axil_bresp to remove"; exit 1; }
	@! python3 scripts/reset_xcheck.py --sources $(BAD_DIR)/reset_xcheck/rtl --work $(BAD_DIR)/reset_xcheck \
	    > $(BAD_DIR)/reset_xcheck.log 2>&1 || { cat $(BAD_DIR)/reset_xcheck.log; echo "reset_xcheck passed a lost reset"; exit 1; }
	@grep -E '^  s_axil_bresp|^CHECK' $(BAD_DIR)/reset_xcheck.log
	@grep -q '^  s_axil_bresp' $(BAD_DIR)/reset_xcheck.log || { echo "reset_xcheck failed for another reason"; exit 1; }

# Every third logic cell swapped to SLVT
slvt_share_bad:
	@mkdir -p $(BAD_DIR)
	@ODB=$(BAD_ODB) PLANTED=$(BAD_DIR)/slvt_share.odb $(CHECK_OPENROAD) tests/cases/slvt_share_bad/plant.tcl \
	    > $(BAD_DIR)/slvt_share_plant.log 2>&1 || { tail -n 20 $(BAD_DIR)/slvt_share_plant.log; exit 1; }
	@! ODB=$(BAD_DIR)/slvt_share.odb $(CHECK_OPENROAD) scripts/slvt_share.tcl > $(BAD_DIR)/slvt_share.log 2>&1 \
	    || { cat $(BAD_DIR)/slvt_share.log; echo "slvt_share passed a 33% share"; exit 1; }
	@grep '^CHECK' $(BAD_DIR)/slvt_share.log
	@grep -q '^CHECK slvt_share FAIL [0-9]* of [0-9]* cells SLVT' $(BAD_DIR)/slvt_share.log

# A signal wire, a strap and a supply via on reserved tracks, a signal via
# to M8, and an M7 obstruction in the SRAM
m7_tracks_bad:
	@mkdir -p $(BAD_DIR)
	@ODB=$(BAD_ODB) PLANTED=$(BAD_DIR)/m7_tracks.odb $(CHECK_OPENROAD) tests/cases/m7_tracks_bad/plant.tcl \
	    > $(BAD_DIR)/m7_tracks_plant.log 2>&1 || { tail -n 20 $(BAD_DIR)/m7_tracks_plant.log; exit 1; }
	@! ODB=$(BAD_DIR)/m7_tracks.odb $(CHECK_OPENROAD) scripts/m7_tracks.tcl > $(BAD_DIR)/m7_tracks.log 2>&1 \
	    || { cat $(BAD_DIR)/m7_tracks.log; echo "m7_tracks passed planted metal"; exit 1; }
	@grep -E '^  [0-9]|^CHECK' $(BAD_DIR)/m7_tracks.log
	@for kind in "signal wire:" "signal wire via:" "supply wire:" "supply wire via:" "signal above M7:" "cell or macro obstruction:"; do \
	    grep -q "^  [0-9]* $$kind" $(BAD_DIR)/m7_tracks.log || { echo "m7_tracks missed the planted $$kind"; exit 1; }; \
	done

# An M7 obstruction on reserved track 100, the track east of reserved track
# 200 left open, and no VDD pin
lef_tracks_bad:
	@mkdir -p $(BAD_DIR)
	@LEF=$(CHECK_LEF) PLANTED=$(BAD_DIR)/lef_tracks.lef tclsh tests/cases/lef_tracks_bad/plant.tcl \
	    > $(BAD_DIR)/lef_tracks_plant.log 2>&1 || { cat $(BAD_DIR)/lef_tracks_plant.log; exit 1; }
	@! LEF=$(BAD_DIR)/lef_tracks.lef NETLIST=$(CHECK_NETLIST) UPF=constraints/challis_tsvad.upf \
	    $(CHECK_OPENROAD) scripts/lef_tracks.tcl > $(BAD_DIR)/lef_tracks.log 2>&1 \
	    || { cat $(BAD_DIR)/lef_tracks.log; echo "lef_tracks passed planted faults"; exit 1; }
	@grep -E '^  [0-9]|^CHECK' $(BAD_DIR)/lef_tracks.log
	@grep -q '^  1 reserved tracks under M7 obstruction: x = 19.216 ' $(BAD_DIR)/lef_tracks.log \
	    || { echo "lef_tracks missed the obstruction on reserved track 100"; exit 1; }
	@grep -q '^  1 M7 tracks not obstructed: x = 38.480 from y = 0.000$$' $(BAD_DIR)/lef_tracks.log \
	    || { echo "lef_tracks missed the open track"; exit 1; }
	@grep -q '^  1 supply ports without a pin: VDD$$' $(BAD_DIR)/lef_tracks.log \
	    || { echo "lef_tracks missed the missing VDD pin"; exit 1; }

# Every stall load hung on one register
stall_broadcast_bad:
	@mkdir -p $(BAD_DIR)
	@ODB=$(BAD_ODB) PLANTED=$(BAD_DIR)/stall_broadcast.odb $(CHECK_OPENROAD) tests/cases/stall_broadcast_bad/plant.tcl \
	    > $(BAD_DIR)/stall_broadcast_plant.log 2>&1 || { tail -n 20 $(BAD_DIR)/stall_broadcast_plant.log; exit 1; }
	@! ODB=$(BAD_DIR)/stall_broadcast.odb REPORT=$(BAD_DIR)/stall_broadcast.rpt $(CHECK_OPENROAD) scripts/stall_broadcast.tcl \
	    > $(BAD_DIR)/stall_broadcast.log 2>&1 || { cat $(BAD_DIR)/stall_broadcast.log; echo "stall_broadcast passed"; exit 1; }
	@grep '^CHECK' $(BAD_DIR)/stall_broadcast.log
	@grep -q '^  stall_[a-z_]*[][0-9]* fanout [0-9]*$$' $(BAD_DIR)/stall_broadcast.rpt

# Both modes with a clock-path slew limit of 20 ps, which no tree meets
clock_tree_bad:
	@mkdir -p $(BAD_DIR)
	@! ODB=$(BAD_CTS_ODB) SDC_DIR=tests/cases/clock_tree_bad REPORT=$(BAD_DIR)/clock_tree.rpt \
	    $(CHECK_OPENROAD) scripts/clock_tree.tcl > $(BAD_DIR)/clock_tree.log 2>&1 \
	    || { cat $(BAD_DIR)/clock_tree.log; echo "clock_tree passed a 20 ps clock slew limit"; exit 1; }
	@grep '^CHECK' $(BAD_DIR)/clock_tree.log
	@grep -q '^  func SS: .* ps over 20$$' $(BAD_DIR)/clock_tree.rpt

# Chain 3 cut in the middle into a loop, and one flip-flop of chain 6 held
# out of shift, which only the simulation can see
scan_shift_bad:
	@mkdir -p $(BAD_DIR)
	@ODB=$(BAD_ODB) PLANTED=$(BAD_DIR)/scan_shift.odb openroad -no_init -no_splash -exit -threads 1 \
	    tests/cases/scan_shift_bad/plant.tcl > $(BAD_DIR)/scan_shift_plant.log 2>&1 \
	    || { tail -n 20 $(BAD_DIR)/scan_shift_plant.log; exit 1; }
	@grep -E '^chain [36]:' $(BAD_DIR)/scan_shift_plant.log
	@! python3 scripts/scan_shift.py --odb $(BAD_DIR)/scan_shift.odb --work $(BAD_DIR)/scan_shift \
	    > $(BAD_DIR)/scan_shift.log 2>&1 || { cat $(BAD_DIR)/scan_shift.log; echo "scan_shift passed a broken chain"; exit 1; }
	@grep -E '^  |^CHECK' $(BAD_DIR)/scan_shift.log
	@grep -q '^  chain 3 broken after [0-9]* flops' $(BAD_DIR)/scan_shift.log || { echo "scan_shift missed the break in chain 3"; exit 1; }
	@grep -q '^  loop of [0-9]* scan flops' $(BAD_DIR)/scan_shift.log || { echo "scan_shift missed the loop"; exit 1; }
	@grep -q '^  chain 6 length [0-9]* inverted [01]: [0-9]* of [0-9]* bits wrong' $(BAD_DIR)/scan_shift.log \
	    || { echo "scan_shift missed the flip-flop of chain 6 held out of shift"; exit 1; }
	@! grep -E '^  chain [0-2457] .*bits wrong' $(BAD_DIR)/scan_shift.log || { echo "scan_shift failed an intact chain"; exit 1; }
