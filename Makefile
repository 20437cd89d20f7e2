# BANNU-GPM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk
-include scripts/own/checks.mk
export
PYTHON_EXE ?= python3

BUILD     := build/bannu_gpm
LOGS      := $(BUILD)/logs
NETLIST   := $(BUILD)/synth/bannu_gpm.v
FLOORPLAN := $(BUILD)/floorplan.odb
SCAN      := $(BUILD)/scan.odb
PLACE     := $(BUILD)/place.odb
CTS       := $(BUILD)/cts.odb
ROUTE     := $(BUILD)/route.odb
DROUTE_FIRST := $(BUILD)/droute_first.odb
DROUTE    := $(BUILD)/droute.odb
REPAIR_NAMED := $(BUILD)/repair_named.odb
REPAIR_EDIT := $(BUILD)/repair_edit.odb
REPAIR    := $(BUILD)/repair.odb
CLOCK_FIX_EDIT := $(BUILD)/clock_fix_edit.odb
CLOSE_SPEF := $(BUILD)/close_start.spef
CLOSE     := $(BUILD)/close.odb
FINAL     := $(BUILD)/final/bannu_gpm.odb
GDS       := $(BUILD)/final/bannu_gpm.gds
CELL_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC       := constraints/func.sdc constraints/shift.sdc
OPENROAD  := openroad -threads $(THREADS) -no_init -exit

# Key each stage on the content of its inputs
# A key file changes only when the content does, so new file dates from a fresh checkout rerun no stage.
KEYS   := $(BUILD)/keys
COMMON := Kit views|Liberty by corner and flavour|Threads
key     = python3 scripts/stage_key.py $(KEYS)/$(1) "$(2)" $(3)
$(KEYS)/synth: FORCE
	@$(call key,synth,Kit views|Liberty by corner and flavour|Synthesis,design.json $(RTL) flow/synth.tcl scripts/cell_table.py)
$(KEYS)/floorplan: FORCE
	@$(call key,floorplan,$(COMMON)|Floorplan,flow/floorplan.tcl flow/load.tcl)
$(KEYS)/scan: FORCE
	@$(call key,scan,$(COMMON)|Scan,flow/scan.tcl flow/load.tcl)
$(KEYS)/place: FORCE
	@$(call key,place,$(COMMON)|Synthesis|Scan|Placement|Routing,flow/place.tcl flow/load.tcl $(SDC))
$(KEYS)/cts: FORCE
	@$(call key,cts,$(COMMON)|Placement|Clock tree,flow/cts.tcl flow/load.tcl $(SDC))
$(KEYS)/route: FORCE
	@$(call key,route,$(COMMON)|Placement|Clock tree|Routing|Route hold margins,flow/route.tcl flow/load.tcl $(SDC))
$(KEYS)/droute_first: FORCE
	@$(call key,droute_first,$(COMMON)|Placement|Detailed routing|Finish,flow/droute.tcl flow/load.tcl)
$(KEYS)/droute: FORCE
	@$(call key,droute,$(COMMON)|Placement|Detailed routing|Finish,flow/droute_rest.tcl flow/droute_steps.tcl flow/load.tcl)
$(KEYS)/repair_extract: FORCE
	@$(call key,repair_extract,$(COMMON),flow/repair_extract.tcl flow/load.tcl)
$(KEYS)/repair: FORCE
	@$(call key,repair,$(COMMON)|Placement|Routing|Post-route repair|Finish,flow/repair.tcl flow/load.tcl $(SDC))
$(KEYS)/repair_route: FORCE
	@$(call key,repair_route,$(COMMON)|Placement|Detailed routing,flow/repair_route.tcl flow/droute_steps.tcl flow/load.tcl)
$(KEYS)/clock_fix: FORCE
	@$(call key,clock_fix,$(COMMON)|Routing|Clock pin slew fix|Finish,flow/clock_fix.tcl $(SDC))
$(KEYS)/close_extract: FORCE
	@$(call key,close_extract,$(COMMON),flow/close_extract.tcl flow/load.tcl)
$(KEYS)/close: FORCE
	@$(call key,close,$(COMMON)|Post-route repair|Closing swaps,flow/close.tcl flow/load.tcl $(SDC))
$(KEYS)/finish: FORCE
	@$(call key,finish,$(COMMON)|Floorplan|Placement|Finish,flow/finish.tcl flow/load.tcl $(SDC))
$(KEYS)/gds: FORCE
	@$(call key,gds,Kit views|,Makefile)
FORCE:

# Time each stage into its log
run = mkdir -p $(LOGS) && start=$$(date +%s) && $(2) 2>&1 | tee $(LOGS)/$(1).log && \
      echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log

.PHONY: all synth floorplan scan place cts route droute-first droute repair clock-fix close finish gds picture clock-slew drop-map bumps check ci ci-function ci-early cases model bench power-up search-lanes signoff clean

all: gds
.DEFAULT_GOAL := all

synth: $(NETLIST)
$(NETLIST): $(KEYS)/synth
	@$(call run,synth,yosys -c flow/synth.tcl)

floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(NETLIST) $(KEYS)/floorplan
	@$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

scan: $(SCAN)
$(SCAN): $(FLOORPLAN) $(KEYS)/scan
	@$(call run,scan,$(OPENROAD) flow/scan.tcl)

place: $(PLACE)
$(PLACE): $(SCAN) $(KEYS)/place
	@$(call run,place,$(OPENROAD) flow/place.tcl)

cts: $(CTS)
$(CTS): $(PLACE) $(KEYS)/cts
	@$(call run,cts,$(OPENROAD) flow/cts.tcl)

route: $(ROUTE)
$(ROUTE): $(CTS) $(KEYS)/route
	@$(call run,route,$(OPENROAD) flow/route.tcl)

droute-first: $(DROUTE_FIRST)
droute: $(DROUTE)
$(DROUTE_FIRST): $(ROUTE) $(KEYS)/droute_first
	@$(call run,droute_first,openroad -threads $(ROUTE_THREADS) -no_init -exit flow/droute.tcl)
$(DROUTE): $(DROUTE_FIRST) $(KEYS)/droute
	@$(call run,droute,openroad -threads $(ROUTE_THREADS) -no_init -exit flow/droute_rest.tcl)

repair: $(REPAIR)
$(REPAIR_NAMED): $(DROUTE) $(KEYS)/repair_extract
	@$(call run,repair_extract,$(OPENROAD) flow/repair_extract.tcl)
$(REPAIR_EDIT): $(REPAIR_NAMED) $(KEYS)/repair
	@$(call run,repair,$(OPENROAD) flow/repair.tcl)

# Move registers off slow clock wires to nearby leaves of their own clock, on the repair's edit
# A routing session passes the whole die however few nets are open, so one session routes both edits.
clock-fix: $(CLOCK_FIX_EDIT)
$(CLOCK_FIX_EDIT): $(REPAIR_EDIT) $(KEYS)/clock_fix
	@$(call run,clock_fix,$(OPENROAD) flow/clock_fix.tcl)
$(REPAIR): $(CLOCK_FIX_EDIT) $(KEYS)/repair_route
	@$(call run,repair_route,openroad -threads $(ROUTE_THREADS) -no_init -exit flow/repair_route.tcl)

# Close setup on the routed wires by flavour swaps, which keep every wire
close: $(CLOSE)
$(CLOSE_SPEF): $(REPAIR) $(KEYS)/close_extract
	@$(call run,close_extract,$(OPENROAD) flow/close_extract.tcl)
$(CLOSE): $(CLOSE_SPEF) $(KEYS)/close
	@$(call run,close,$(OPENROAD) flow/close.tcl)

finish: $(FINAL)
$(FINAL): $(CLOSE) $(KEYS)/finish
	@$(call run,finish,$(OPENROAD) flow/finish.tcl)

# Stream the GDS with the platform's layer map, the fakerams left as black boxes
gds: $(GDS)
$(GDS): $(FINAL) $(KEYS)/gds
	@$(call run,gds,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/final/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD)/final && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=bannu_gpm -rd in_def=$(BUILD)/final/bannu_gpm.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(GDS) -rd tech_file=$(BUILD)/final/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# Draw the routed layout for the record
picture: $(GDS)
	$(PYTHON_EXE) scripts/layout_picture.py $(GDS) $(PLATFORM_DIR)/KLayout/asap7.lyp runs/bannu_gpm_route.png

# Report clock pin slew at the typical corner on a database and its SPEF
SLEW_DB    ?= $(FINAL)
SLEW_SPEF  ?= $(FINAL:.odb=.spef)
SLEW_LIMIT_PS ?= 60
clock-slew:
	SLEW_DB=$(SLEW_DB) SLEW_SPEF=$(SLEW_SPEF) SLEW_LIMIT_PS=$(SLEW_LIMIT_PS) openroad -threads 4 -no_init -exit scripts/clock_pin_slew.tcl

# Draw the static drop maps of the last sign-off run for the record
drop-map:
	python3 scripts/drop_map.py build/signoff/bannu_gpm/ir/VDD.voltage.csv 0.7 3.0 runs/bannu_gpm_drop_vdd.png
	python3 scripts/drop_map.py build/signoff/bannu_gpm/ir/VSS.voltage.csv 0.7 3.0 runs/bannu_gpm_drop_vss.png

# Write the feed points of the parent's bumps for the drop analysis
bumps: $(FLOORPLAN)
	BUMP_DB=$(FLOORPLAN) BUMP_OUT=signoff/bannu_gpm.bumps.toml openroad -no_init -exit scripts/bump_sources.tcl

# Hold the placed design to the floorplan and scan targets
# With CHECK_FAULTS=tests/cases/floorplan_faults.tcl the check first breaks the design in memory, and must then fail.
check: $(PLACE)
	@$(call run,check,$(OPENROAD) scripts/check_floorplan.tcl)

ci-function:
	signoff run signoff/bannu_gpm.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

ci-early: $(PLACE)
	signoff run signoff/bannu_gpm.toml --early $(PLACE) --out build/signoff/ci_early

# Run every CI step, then fail if any of them failed
ci:
	@failed=""; passed=0; \
	for step in model ci-function power-up search-lanes place ci-early check; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "ci: $$passed passed, $$count failed"; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi; \
	echo "ci: PASS"

# Regenerate the test cases and the side error page from the model
cases:
	python3 model/gen_cases.py
	python3 model/side_error.py

# Check the model against its own definitions
model:
	python3 model/test_model.py

# Run the bench through the sign-off command
bench:
	signoff run signoff/bannu_gpm.toml --only design,bench --out build/signoff/bench

# Run one unit after a power-up with deposited and with random register values, and fail on any hang
TESTS_OUT      ?= build/tests
POWER_UP_SEEDS ?= 512
power-up:
	scripts/power_up.sh $(TESTS_OUT)/power_up $(POWER_UP_SEEDS)

# Time the search engine alone at each supported lane count against the scaled 16 x 16 budget
SEARCH_UNITS ?= 2000
SEARCH_LANES ?= 24 32
search-lanes:
	scripts/search_lanes.sh $(TESTS_OUT)/search_lanes $(SEARCH_UNITS) $(SEARCH_LANES)

# Rebuild both databases from the RTL, the ECO rounds included, then run the sign-off command and the own checks on each
signoff: $(GDS) eco
	@mkdir -p build/signoff; \
	signoff run signoff/bannu_gpm.toml --out build/signoff/bannu_gpm $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/bannu_gpm.log; \
	$(MAKE) --no-print-directory own-checks 2>&1 | tee build/signoff/own.log; \
	signoff run signoff/bannu_gpm_eco.toml --out build/signoff/bannu_gpm_eco $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/bannu_gpm_eco.log; \
	$(MAKE) --no-print-directory eco-checks 2>&1 | tee build/signoff/own_eco.log; \
	for log in bannu_gpm own bannu_gpm_eco own_eco; do tail -1 build/signoff/$$log.log; done | tee build/signoff/summary.txt; \
	test "$$(grep -c "SIGNOFF PASS" build/signoff/summary.txt)" = 2 && test "$$(grep -c "own: .* 0 failed" build/signoff/summary.txt)" = 2

clean:
	rm -rf $(BUILD)

# Timing ECO rounds and the hand-off views
-include eco/eco.mk
-include eco/views.mk
