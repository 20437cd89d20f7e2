# BANNU-GPM timing ECO

# Start and build folder
# The rounds start from the base's final database with its SPEF beside it. A trial points ECO_START and ECO_BUILD at a copy.
ECO_START ?= build/bannu_gpm/final/bannu_gpm.odb
ECO_BUILD ?= build/bannu_gpm_eco

# Rounds, each on the last one's database
ECO_ROUNDS := round1 round2 round3

# Repair and routing
ECO_THREADS         := 8
# The router runs alone at the main flow's detailed-route count: about 48 GB at its peak, with swap behind it.
ECO_ROUTE_THREADS   := 14
# The swap rounds keep a few picoseconds for the difference between the flow's extraction and sign-off's.
ECO_SETUP_MARGIN_PS := 5
# A round that routes aims higher, for the difference between its estimates and the extraction.
ECO_ROUTE_SETUP_MARGIN_PS := 10
ECO_HOLD_MARGIN_PS  := 0
# Round 2 moves a clk port register clocked this far after the port registers' mean, in the flow's derated reading, beside its leaf buffer.
ECO_PORT_SKEW_MOVE_PS := 40
ECO_REPAIR_TNS      := 100
ECO_SWAP_PASSES     := 8
ECO_ROUTE_END_ITER  ?= 64

ECO_OPENROAD := THREADS=$(ECO_THREADS) openroad -threads $(ECO_THREADS) -no_init -exit
ECO_ROUTE_OPENROAD := THREADS=$(ECO_ROUTE_THREADS) openroad -threads $(ECO_ROUTE_THREADS) -no_init -exit
ECO_SECTIONS := Kit views|Liberty by corner and flavour|Floorplan|Placement|Clock tree|Routing|Finish
export ECO_SETUP_MARGIN_PS ECO_ROUTE_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_PORT_SKEW_MOVE_PS ECO_REPAIR_TNS ECO_SWAP_PASSES ECO_ROUTE_END_ITER

# Time each step into its log
eco_run = mkdir -p $(ECO_BUILD)/logs && start=$$(date +%s) && $(2) 2>&1 | tee $(ECO_BUILD)/logs/$(1).log && \
          echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/$(1).log

# Build one round: edit, route, finish and report
# Each step is keyed on the content of its scripts and settings, as the main flow's stages are.
define eco_round
$(ECO_BUILD)/keys/$(1)_edit: FORCE
	@python3 scripts/stage_key.py $$@ "$(ECO_SECTIONS)" eco/$(1).tcl eco/swaps.tcl eco/start.tcl eco/legalise.tcl eco/port_registers.tcl eco/func.sdc constraints/func.sdc flow/load.tcl eco/eco.mk
$(ECO_BUILD)/keys/$(1)_route: FORCE
	@python3 scripts/stage_key.py $$@ "$(ECO_SECTIONS)" eco/route.tcl eco/finish.tcl flow/droute_steps.tcl flow/load.tcl eco/eco.mk
$(ECO_BUILD)/keys/$(1)_report: FORCE
	@python3 scripts/stage_key.py $$@ "$(ECO_SECTIONS)" eco/report.tcl eco/func.sdc constraints/func.sdc constraints/shift.sdc flow/load.tcl
$(ECO_BUILD)/$(1)/edit.odb: $(2) $(ECO_BUILD)/keys/$(1)_edit
	@$$(call eco_run,$(1)_edit,ECO_INPUT=$(2) ECO_EDIT=$$@ ECO_REPORTS=$(ECO_BUILD)/$(1)/reports $(ECO_OPENROAD) eco/$(1).tcl)
$(ECO_BUILD)/$(1)/bannu_gpm.odb: $(ECO_BUILD)/$(1)/edit.odb $(ECO_BUILD)/keys/$(1)_route
	@$$(call eco_run,$(1)_route,ECO_EDIT=$(ECO_BUILD)/$(1)/edit.odb ECO_ROUTED=$(ECO_BUILD)/$(1)/routed.odb \
	  ECO_REPORTS=$(ECO_BUILD)/$(1)/reports $(ECO_ROUTE_OPENROAD) eco/route.tcl)
	@$$(call eco_run,$(1)_finish,ECO_ROUTED=$(ECO_BUILD)/$(1)/routed.odb ECO_OUTPUT=$(ECO_BUILD)/$(1) \
	  ECO_REPORTS=$(ECO_BUILD)/$(1)/reports $(ECO_OPENROAD) eco/finish.tcl)
$(ECO_BUILD)/$(1)/timing.txt: $(ECO_BUILD)/$(1)/bannu_gpm.odb $(ECO_BUILD)/keys/$(1)_report
	@$$(call eco_run,$(1)_report_func,ECO_FINAL=$$< ECO_MODE=func ECO_SDC=eco/func.sdc ECO_REPORTS=$(ECO_BUILD)/$(1)/reports \
	  $(ECO_OPENROAD) eco/report.tcl)
	@$$(call eco_run,$(1)_report_shift,ECO_FINAL=$$< ECO_MODE=shift ECO_SDC=constraints/shift.sdc ECO_REPORTS=$(ECO_BUILD)/$(1)/reports \
	  $(ECO_OPENROAD) eco/report.tcl)
	@grep -h "^eco: " $(ECO_BUILD)/logs/$(1)_edit.log $(ECO_BUILD)/logs/$(1)_report_*.log > $$@
endef
eco_last := $(ECO_START)
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(eco_last)))$(eval eco_last := $(ECO_BUILD)/$(round)/bannu_gpm.odb))
ECO_DATABASES := $(foreach round,$(ECO_ROUNDS),$(ECO_BUILD)/$(round)/bannu_gpm.odb)
ECO_FINAL     := $(lastword $(ECO_DATABASES))

# Stream a round's GDS as the main flow does, the fakerams left as black boxes
$(ECO_BUILD)/%/bannu_gpm.gds: $(ECO_BUILD)/%/bannu_gpm.odb
	@$(call eco_run,$*_gds,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_BUILD)/$*/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ECO_BUILD)/$* && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=bannu_gpm -rd in_def=$(ECO_BUILD)/$*/bannu_gpm.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/$*/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

.PHONY: eco eco-checks

eco: $(ECO_FINAL) $(ECO_FINAL:.odb=.gds) $(foreach round,$(ECO_ROUNDS),$(ECO_BUILD)/$(round)/timing.txt)

# Run the own checks on the last round, with its disturbance count
eco-checks: $(ECO_FINAL)
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS) $(OWN_ECO_CHECKS)" OWN_OUT=$(ECO_BUILD)/own \
	  OWN_FINAL_ODB=$(ECO_FINAL) OWN_FINAL_NETLIST=$(ECO_FINAL:.odb=.v) OWN_SPEF=$(ECO_FINAL:.odb=.spef) OWN_SDC=eco/func.sdc \
	  OWN_ECO_START=$(ECO_START) "OWN_ECO_ROUNDS=$(ECO_DATABASES)"

# Take the netlist, DEF and SPEF as written with their round's database
$(ECO_BUILD)/%/bannu_gpm.v $(ECO_BUILD)/%/bannu_gpm.def $(ECO_BUILD)/%/bannu_gpm.spef: $(ECO_BUILD)/%/bannu_gpm.odb ;
