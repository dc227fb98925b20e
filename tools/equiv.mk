# Equivalence of the placed lane to its RTL

# This file is read before Makefile.flow defines the lane's folders, so every target and prerequisite is
# spelled from BUILD_DIR alone. The recipes use the flow's variables, which exist by the time they run.
EQUIV_TOOL := eqcheck
EQUIV_LANE := $(BUILD_DIR)/apc_lane/equiv
EQUIV_BUDGET_S ?= 540
EQUIV_LANE_INPUTS := $(BUILD_DIR)/apc_lane/place/apc_lane.def tools/equiv.mk tools/equiv.yaml.in \
	tools/equiv_candidate.py flow/scripts/netlist_view.tcl

# $(call equiv_job,FOLDER): write the job into FOLDER, whose in/ holds the inputs, and run it there
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder, with the inputs one level below.
define equiv_job
	folder=$$(realpath -e $(1)) && hints=$$(realpath -e $(BUILD_DIR)/apc_lane/synth/stages) && \
	liberty=$$(for lib in $(SLOW_LIBS); do path=$$(realpath -e $$lib) || exit 1; printf "'%s', " $$path; done) && \
	sed -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@HINTS@|$$hints|" -e "s|@THREADS@|$(NUM_CORES)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv.yaml.in > $$folder/job.yaml && \
	cd $$folder && rm -f report.json eqcheck.log || { echo "the equivalence job could not be set up"; exit 1; }; \
	start=$$(date +%s); \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h 'Verdict:\|Found difference for\|diagnosis: suspect' run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' | cut -c1-400; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s"
endef

# Inputs: the placed netlist without its scan outputs, and the reference from the RTL
$(EQUIV_LANE)/inputs.stamp: $(BUILD_DIR)/apc_lane/place/apc_lane.def FORCE
	$(call content_stamp,$@,$(EQUIV_LANE_INPUTS) $(LANE_RTL),$(EQUIV_BUDGET_S))

$(EQUIV_LANE)/in/net.v: $(EQUIV_LANE)/inputs.stamp
	@mkdir -p $(@D)
	@echo "writing the placed lane's netlist"
	@STAGE_DB=$(call orfs_results,apc_lane,$(LANE)/orfs)/3_place.odb OUT=$(abspath $(EQUIV_LANE))/placed.v \
		TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS) $(SRAM_LEF)' SLOW_LIBS='$(SLOW_LIBS)' \
		$(call layout,flow/scripts/netlist_view.tcl) > $(EQUIV_LANE)/placed.log 2>&1 \
		|| { tail -20 $(EQUIV_LANE)/placed.log; exit 1; }
	@python3 tools/equiv_candidate.py $(EQUIV_LANE)/placed.v $@ --remove-port scan_out
	@echo "writing the lane's reference"
	@$(SYNTH_TOOL) ref --top apc_lane $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --blackbox fakeram_256x64 --remove-port scan_out \
		--findings $(@D)/findings.txt --threads $(NUM_CORES) -o $(@D)/ref.v $(LANE_RTL) > $(EQUIV_LANE)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_LANE)/ref.log; exit 1; }

# Proof
# Only exit 0 is a proof. A run that ends with no answer (2) fails as surely as a difference (1).
$(EQUIV_LANE)/pass: $(EQUIV_LANE)/in/net.v
	@rm -f $@
	@echo "proving the placed lane equal to its RTL"
	@$(call equiv_job,$(EQUIV_LANE)); \
	if [ $$status -ne 0 ]; then echo "equivalence of the placed lane: FAIL (see $(EQUIV_LANE)/run.log)"; exit 1; fi
	@echo "equivalence of the placed lane: PASS"
	@touch $@

equiv-lane: $(EQUIV_LANE)/pass
.PHONY: equiv-lane

# Bad case: one AND gate of the sequencer made an OR in a copy of the candidate
# The check must end with a difference (exit 1); a proof or no answer fails this target.
EQUIV_BAD := $(EQUIV_LANE)/bad
equiv-lane-bad: $(EQUIV_LANE)/in/net.v
	@rm -rf $(EQUIV_BAD)
	@mkdir -p $(EQUIV_BAD)/in
	@cp $(EQUIV_LANE)/in/ref.v $(EQUIV_LANE)/in/ref.v.boxes $(EQUIV_BAD)/in/
	@python3 tools/equiv_candidate.py $(EQUIV_LANE)/placed.v $(EQUIV_BAD)/in/net.v --remove-port scan_out \
		--change-cell AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R u_sequencer.
	@echo "running the check on the changed netlist"
	@$(call equiv_job,$(EQUIV_BAD)); \
	if [ $$status -eq 1 ]; then echo "the changed netlist was refused"; \
	else echo "the check ended with $$status on the changed netlist, not with a difference"; exit 1; fi
.PHONY: equiv-lane-bad
