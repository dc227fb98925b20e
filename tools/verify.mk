# Scan shift and reset simulations

# This file is read before Makefile.flow names the levels' folders, so targets and prerequisites are
# spelled from BUILD_DIR alone. The recipes use the flow's variables, which exist by the time they run.
SIM_TOOL := poppy
SIM_SEED ?= 1
SIM_CELLS := $(BUILD_DIR)/sim_cells
# The scan shift runs on the placed netlists in CI and on the final ones at sign-off (SCAN_STAGE=final).
SCAN_STAGE ?= place
SCAN_DB_place := 3_place
SCAN_DB_final := 6_final
SCAN_LANE := $(BUILD_DIR)/apc_lane/scan/$(SCAN_STAGE)
SCAN_TOP := $(BUILD_DIR)/entiat_apc/scan/$(SCAN_STAGE)
XCHECK_DIR := $(BUILD_DIR)/xcheck
SCAN_CHECK_FILES := scripts/scan_chains.py tests/scan/scan_shift_tb.sv tools/verify.mk

# Shift phase of each lane, since group k holds lanes k and k+4
LANE_PHASES := u_lane0=0,u_lane1=1,u_lane2=2,u_lane3=3,u_lane4=0,u_lane5=1,u_lane6=2,u_lane7=3

# Kit cell models under every flavor's name
$(SIM_CELLS)/stamp: tests/scan/kit_models.sh
	@rm -rf $(SIM_CELLS)
	@tests/scan/kit_models.sh $(PLATFORM_DIR)/verilog/stdcell $(SIM_CELLS)
	@touch $@

# $(call netlist_view,LEVEL,OUT,EXTRA_LEFS,EXTRA_LIBS): the database of LEVEL at SCAN_STAGE as a netlist
define netlist_view
	@mkdir -p $(dir $(2))
	@echo "writing the $(SCAN_STAGE) netlist of $(1)"
	@STAGE_DB=$(call orfs_results,$(1),$(BUILD_DIR)/$(1)/orfs)/$(SCAN_DB_$(SCAN_STAGE)).odb OUT=$(abspath $(2)) \
		TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS) $(3)' SLOW_LIBS='$(SLOW_LIBS) $(4)' \
		$(call layout,flow/scripts/netlist_view.tcl) > $(basename $(2)).log 2>&1 \
		|| { tail -20 $(basename $(2)).log; exit 1; }
endef

# $(call scan_shift,FOLDER,NETLISTS,DEFINES): shift every chain of FOLDER/chains.txt through the netlists
# The simulator runs the netlist from X with the kit's models and without their timing paths.
define scan_shift
	rm -f $(1)/shift.log; \
	ports=$$(grep -vcs '^#' $(1)/chains.txt); \
	echo "simulating $${ports:-no} chains in shift mode"; \
	start=$$(date +%s); \
	[ "$${ports:-0}" -gt 0 ] && $(SIM_TOOL) sim $(SIM_CELLS)/*.v rtl/models/fakeram_256x64.sv $(2) tests/scan/scan_shift_tb.sv -nospecify \
		--top scan_shift_tb -G SCAN_CHAINS=$$ports $(3) +chains=$(abspath $(1))/chains.txt --seed $(SIM_SEED) \
		--threads $(NUM_CORES) > $(1)/shift.log 2>&1; \
	simulated=$$?; \
	grep -sv ': PASS$$' $(1)/shift.log | grep '^scan_shift: chain\|SCAN SHIFT\|^ERROR' | head -40; \
	echo "simulated in $$(( $$(date +%s) - start )) s, log in $(1)/shift.log"
endef

# ---------------------------------------------------------------- lane scan shift

$(SCAN_LANE)/apc_lane.v: $(BUILD_DIR)/apc_lane/$(SCAN_STAGE)/apc_lane.def flow/scripts/netlist_view.tcl
	$(call netlist_view,apc_lane,$@,$(SRAM_LEF),)

$(SCAN_LANE)/pass: $(SCAN_LANE)/apc_lane.v $(BUILD_DIR)/apc_lane/place/apc_lane.scan_chains.txt $(SIM_CELLS)/stamp \
		$(SCAN_CHECK_FILES)
	@rm -f $@ $(SCAN_LANE)/chains.txt
	@python3 scripts/scan_chains.py --netlist $(SCAN_LANE)/apc_lane.v --listing $(LANE)/place/apc_lane.scan_chains.txt \
		--out $(SCAN_LANE)/chains.txt; \
	traced=$$?; \
	$(call scan_shift,$(SCAN_LANE),$(SCAN_LANE)/apc_lane.v,); \
	if [ $$traced -ne 0 ] || [ $$simulated -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_LANE)/shift.log; then \
		echo "scan shift of the lane at $(SCAN_STAGE): FAIL"; exit 1; fi
	@echo "scan shift of the lane at $(SCAN_STAGE): PASS"
	@touch $@

scan-shift-lane: $(SCAN_LANE)/pass
.PHONY: scan-shift-lane

# Bad case: one flop's scan input tied low in a copy of the lane
# The trace and the simulation must both refuse that chain, and only that chain.
SCAN_BAD_CHAIN ?= 7
SCAN_BAD_POSITION ?= 115
scan-shift-lane-bad: $(SCAN_LANE)/apc_lane.v $(SIM_CELLS)/stamp $(SCAN_CHECK_FILES) tests/scan/break_chain.py
	@rm -rf $(SCAN_LANE)/bad
	@mkdir -p $(SCAN_LANE)/bad
	@python3 tests/scan/break_chain.py $(SCAN_LANE)/apc_lane.v $(LANE)/place/apc_lane.scan_chains.txt \
		$(SCAN_LANE)/bad/apc_lane.v --chain $(SCAN_BAD_CHAIN) --position $(SCAN_BAD_POSITION)
	@python3 scripts/scan_chains.py --netlist $(SCAN_LANE)/bad/apc_lane.v \
		--listing $(LANE)/place/apc_lane.scan_chains.txt --out $(SCAN_LANE)/bad/chains.txt; \
	traced=$$?; \
	$(call scan_shift,$(SCAN_LANE)/bad,$(SCAN_LANE)/bad/apc_lane.v,); \
	failed=$$(grep -c '^scan_shift: chain .*: FAIL' $(SCAN_LANE)/bad/shift.log); \
	if [ $$traced -ne 1 ]; then echo "the trace ended with $$traced on the broken chain, not 1"; exit 1; fi; \
	if [ $$simulated -eq 0 ]; then echo "the simulation passed the broken chain"; exit 1; fi; \
	if ! grep -q '^scan_shift: chain $(SCAN_BAD_CHAIN) (.*: FAIL' $(SCAN_LANE)/bad/shift.log || [ $$failed -ne 1 ]; then \
		echo "the simulation failed $$failed chains, not chain $(SCAN_BAD_CHAIN) alone"; exit 1; fi
	@echo "the broken chain was refused"
	@python3 scripts/scan_chains.py --netlist $(SCAN_LANE)/apc_lane.v --listing $(LANE)/place/apc_lane.scan_chains.txt \
		--out $(SCAN_LANE)/bad/balance.txt --balance 0.001 > $(SCAN_LANE)/bad/balance.log; \
	if [ $$? -ne 1 ] || ! grep -q 'longer than the shortest, over 0.1%' $(SCAN_LANE)/bad/balance.log; then \
		echo "the trace passed the lane's chains against a spread of 0.1%"; cat $(SCAN_LANE)/bad/balance.log; exit 1; fi
	@echo "chains spread over a limit that they exceed were refused"
.PHONY: scan-shift-lane-bad

# ---------------------------------------------------------------- top scan shift

# The top is simulated with the lane's netlist of the same stage in all eight places, so the lanes' chains are
# shifted through the top's ports and phases as well.
$(SCAN_TOP)/entiat_apc.v: $(BUILD_DIR)/entiat_apc/$(SCAN_STAGE)/entiat_apc.def flow/scripts/netlist_view.tcl
	$(call netlist_view,entiat_apc,$@,$(SRAM_LEF) $(LANE_ABSTRACT_LEF),$(LANE_SLOW_LIB))

$(SCAN_TOP)/pass: $(SCAN_TOP)/entiat_apc.v $(BUILD_DIR)/entiat_apc/place/entiat_apc.scan_chains.txt $(SCAN_LANE)/pass \
		$(SCAN_CHECK_FILES)
	@rm -f $@ $(SCAN_TOP)/chains.txt
	@python3 scripts/scan_chains.py --netlist $(SCAN_TOP)/entiat_apc.v \
		--listing $(TOP)/place/entiat_apc.scan_chains.txt --block apc_lane $(SCAN_LANE)/chains.txt \
		--block-phases $(LANE_PHASES) --out $(SCAN_TOP)/chains.txt; \
	traced=$$?; \
	$(call scan_shift,$(SCAN_TOP),$(SCAN_LANE)/apc_lane.v $(SCAN_TOP)/entiat_apc.v,-D SCAN_TOP); \
	if [ $$traced -ne 0 ] || [ $$simulated -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_TOP)/shift.log; then \
		echo "scan shift of the top at $(SCAN_STAGE): FAIL"; exit 1; fi
	@echo "scan shift of the top at $(SCAN_STAGE): PASS"
	@touch $@

scan-shift-top: $(SCAN_TOP)/pass
.PHONY: scan-shift-top

# ---------------------------------------------------------------- four-state reset

# $(call xcheck_run,NAME,SOURCES,DEFINES,SUFFIX): the reset testbench of one level, from X everywhere
define xcheck_run
	mkdir -p $(XCHECK_DIR); \
	start=$$(date +%s); \
	$(SIM_TOOL) sim $(2) rtl/models/fakeram_256x64.sv tb/models/asap7_cells.sv tests/xcheck/$(1)_tb.sv \
		--top $(1)_tb $(3) --seed $(SIM_SEED) --threads $(NUM_CORES) > $(XCHECK_DIR)/$(1)$(4).log 2>&1; \
	simulated=$$?; \
	grep '^xcheck\|^XCHECK\|^ERROR' $(XCHECK_DIR)/$(1)$(4).log | head -30; \
	echo "simulated in $$(( $$(date +%s) - start )) s, log in $(XCHECK_DIR)/$(1)$(4).log"
endef

xcheck-lane:
	@echo "reset of apc_lane from unknown state"
	@$(call xcheck_run,xcheck_lane,$(LANE_RTL),,); \
	if [ $$simulated -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck_lane.log; then \
		echo "four-state reset of the lane: FAIL"; exit 1; fi
	@echo "four-state reset of the lane: PASS"
.PHONY: xcheck-lane

xcheck-top:
	@echo "reset of entiat_apc from unknown state"
	@$(call xcheck_run,xcheck_top,$(TOP_RTL),,); \
	if [ $$simulated -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck_top.log; then \
		echo "four-state reset of the top: FAIL"; exit 1; fi
	@echo "four-state reset of the top: PASS"
.PHONY: xcheck-top

xcheck: xcheck-lane xcheck-top
.PHONY: xcheck

# Bad cases: the lane's sequencer and the core side of the top's registers kept out of reset
# Each must fail and name a link or port output that the missing reset leaves unknown.
xcheck-bad:
	@echo "reset of apc_lane with the sequencer's reset removed"
	@$(call xcheck_run,xcheck_lane,$(LANE_RTL),-D XCHECK_BAD,_bad); \
	if [ $$simulated -eq 0 ] || ! grep -Eq '^xcheck_lane: (beam_ready|result_valid) unknown in' $(XCHECK_DIR)/xcheck_lane_bad.log; then \
		echo "the lane's bad case was not refused for a link output"; exit 1; fi
	@echo "reset of entiat_apc with the registers' core reset removed"
	@$(call xcheck_run,xcheck_top,$(TOP_RTL),-D XCHECK_BAD,_bad); \
	if [ $$simulated -eq 0 ] || ! grep -Eq '^xcheck_top: (beam_ready|result_valid|reg_ack) unknown in' $(XCHECK_DIR)/xcheck_top_bad.log; then \
		echo "the top's bad case was not refused for a link or port output"; exit 1; fi
	@echo "both bad cases were refused"
.PHONY: xcheck-bad
