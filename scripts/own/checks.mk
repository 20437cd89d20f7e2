# BANNU-GPM own sign-off checks

# Inputs
OWN_OUT           ?= build/own
OWN_FLOORPLAN_ODB ?= build/bannu_gpm/floorplan.odb
OWN_FINAL_ODB     ?= build/bannu_gpm/final/bannu_gpm.odb
OWN_FINAL_NETLIST ?= build/bannu_gpm/final/bannu_gpm.v
OWN_SPEF          ?= build/bannu_gpm/final/bannu_gpm.spef
OWN_SDC           ?= constraints/func.sdc
OWN_RTL           ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OWN_MACRO_MODELS  ?= tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v
OWN_CELL_MODELS   ?= $(OWN_OUT)/cells/asap7_models.v
OWN_FAULT         ?=
OWN_ECO_START     ?= build/bannu_gpm/final/bannu_gpm.odb
OWN_ECO_ROUNDS    ?= $(ECO_DATABASES)

# Corners, one timing session each
OWN_CORNERS      ?= slow fast typical
OWN_LIBS_slow     = $(SLOW_LIBS)
OWN_LIBS_fast     = $(FAST_LIBS)
OWN_LIBS_typical  = $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(MACRO_LIBS)

# Limits from the specification
OWN_CLOCK_INSERTION_PS := 350
OWN_CLOCK_SKEW_PS      := 80
OWN_CLOCK_BALANCE_PS   := 20

# Checks and tools
OWN_CHECKS    := clock_latency_skew utilization_aspect slvt_share scan_shift_sim four_state_reset
OWN_ECO_CHECKS := eco_disturbance
OWN_OPENROAD  := openroad -threads 4 -no_init -exit
OWN_MAKE       = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Bad inputs
OWN_FAULT_OUT ?= $(OWN_OUT)/faults
OWN_CASES     := tests/cases/own

export OWN_OUT OWN_FLOORPLAN_ODB OWN_FINAL_ODB OWN_FINAL_NETLIST OWN_SPEF OWN_SDC OWN_FAULT OWN_CORNERS
export OWN_LIBS_slow OWN_LIBS_fast OWN_LIBS_typical OWN_CLOCK_INSERTION_PS OWN_CLOCK_SKEW_PS OWN_CLOCK_BALANCE_PS
export OWN_ECO_START OWN_ECO_ROUNDS

# Run a script into its log, showing its progress lines
own_run = mkdir -p $(OWN_OUT)/logs && set -o pipefail && $(2) 2>&1 | tee $(OWN_OUT)/logs/$(1).log | grep --line-buffered -E '$(3)'

.PHONY: own-checks own-faults $(addprefix own-,$(OWN_CHECKS) $(OWN_ECO_CHECKS))

# Run every check, then fail if any of them failed
own-checks:
	@mkdir -p $(OWN_OUT)/results
	@passed=0; failed=0; lines=""; \
	for check in $(OWN_CHECKS); do \
	  rm -f $(OWN_OUT)/results/$$check.txt; \
	  echo "own: running $$check"; \
	  $(OWN_MAKE) own-$$check; status=$$?; \
	  line=$$(cat $(OWN_OUT)/results/$$check.txt 2>/dev/null); \
	  if [ -z "$$line" ]; then line=$$(printf '%-19s FAIL  did not run to the end (exit %s)' $$check $$status); fi; \
	  if [ $$status -eq 0 ] && echo "$$line" | grep -q "^$$check  *PASS "; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); line=$$(echo "$$line" | sed "s/ PASS / FAIL /"); fi; \
	  lines="$$lines$$line"$$'\n'; \
	done; \
	{ printf '%s' "$$lines"; echo "own: $$passed passed, $$failed failed"; } | tee $(OWN_OUT)/summary.txt; \
	[ $$failed -eq 0 ]

own-clock_latency_skew:
	@for corner in $(OWN_CORNERS); do \
	  echo "clock: $$corner corner"; \
	  export OWN_CORNER=$$corner; $(call own_run,clock_latency_skew_$$corner,$(OWN_OPENROAD) scripts/own/clock_latency_skew.tcl,^clock:) || true; \
	done
	@tclsh scripts/own/clock_summary.tcl

own-utilization_aspect:
	@$(call own_run,utilization_aspect,$(OWN_OPENROAD) scripts/own/utilization_aspect.tcl,^(utilization|fault))

own-slvt_share:
	@$(call own_run,slvt_share,$(OWN_OPENROAD) scripts/own/slvt_share.tcl,^(slvt_share|fault))

$(OWN_CELL_MODELS): scripts/own/cell_models.sh
	@scripts/own/cell_models.sh $@

own-scan_shift_sim: $(OWN_CELL_MODELS)
	@$(call own_run,scan_shift_sim,python3 scripts/own/scan_shift_sim.py --out $(OWN_OUT) --netlist $(OWN_FINAL_NETLIST) \
	  --models $(OWN_CELL_MODELS) --macros $(OWN_MACRO_MODELS),^scan_shift)

own-four_state_reset: $(OWN_CELL_MODELS)
	@$(call own_run,four_state_reset,python3 scripts/own/four_state_reset.py --out $(OWN_OUT) --netlist $(OWN_FINAL_NETLIST) \
	  --models $(OWN_CELL_MODELS) --macros $(OWN_MACRO_MODELS) --rtl $(OWN_RTL),^(four_state|rtl_to_verilog))

# Count each ECO round's disturbance against its start
own-eco_disturbance:
	@$(call own_run,eco_disturbance,$(OWN_OPENROAD) scripts/own/eco_disturbance.tcl,^(eco_disturbance|fault))

# Bad input of each check
own_fault_clock_latency_skew = OWN_CORNERS=slow OWN_FAULT=$(OWN_CASES)/clock_latency_skew_fault.tcl
own_fault_utilization_aspect = OWN_FAULT=$(OWN_CASES)/utilization_aspect_fault.tcl
own_fault_slvt_share         = OWN_FAULT=$(OWN_CASES)/slvt_share_fault.tcl
own_fault_scan_shift_sim     = OWN_FINAL_NETLIST=$(OWN_FAULT_OUT)/scan_broken.v
own_fault_four_state_reset   = "OWN_RTL=$(addprefix $(OWN_FAULT_OUT)/rtl/,$(notdir $(OWN_RTL)))"
own_fault_eco_disturbance    = OWN_ECO_ROUNDS=$(OWN_ECO_START) OWN_FAULT=$(OWN_CASES)/eco_disturbance_fault.tcl

# Run every check on its bad input, and fail unless each of them fails there
# A check that fails for want of a file, or stops before its figures, proves nothing, so those runs count as missed.
own-faults:
	@for file in $(OWN_FLOORPLAN_ODB) $(OWN_FINAL_ODB) $(OWN_FINAL_NETLIST) $(OWN_SPEF); do \
	  if [ ! -f $$file ]; then echo "own-faults: FAIL, $$file is missing"; exit 1; fi; \
	done
	@mkdir -p $(OWN_FAULT_OUT)/rtl
	@cp $(OWN_RTL) $(OWN_FAULT_OUT)/rtl/
	@sed -i -f $(OWN_CASES)/four_state_reset_fault.sed $(OWN_FAULT_OUT)/rtl/gpm_axi.sv
	@! cmp -s $(filter %/gpm_axi.sv,$(OWN_RTL)) $(OWN_FAULT_OUT)/rtl/gpm_axi.sv || { echo "own-faults: FAIL, the RTL fault changed nothing"; exit 1; }
	@python3 $(OWN_CASES)/scan_chain_fault.py $(OWN_FINAL_NETLIST) $(OWN_FAULT_OUT)/scan_broken.v
	@caught=0; missed=""; \
	$(foreach check,$(OWN_CHECKS) $(OWN_ECO_CHECKS), \
	  rm -f $(OWN_FAULT_OUT)/results/$(check).txt; \
	  echo 'own-faults: $(check) on its bad input'; \
	  if $(OWN_MAKE) own-$(check) OWN_OUT=$(OWN_FAULT_OUT) $(own_fault_$(check)); then status=0; else status=1; fi; \
	  if [ $$status -ne 0 ] && grep "^$(check)  *FAIL " $(OWN_FAULT_OUT)/results/$(check).txt 2>/dev/null | \
	    grep -qv -e "is missing" -e "no figures" -e "did not"; then \
	    caught=$$((caught + 1)); else missed="$$missed $(check)"; fi; ) \
	echo "own-faults: $$caught of $(words $(OWN_CHECKS) $(OWN_ECO_CHECKS)) checks failed on their bad input"; \
	if [ -n "$$missed" ]; then echo "own-faults: FAIL, not failed on a bad input:$$missed"; exit 1; fi; \
	echo "own-faults: PASS"
