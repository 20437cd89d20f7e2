# BANNU-GPM hand-off views

# Databases and folder
VIEWS_BUILD  ?= build/views
VIEW_BASE    ?= build/bannu_gpm/final/bannu_gpm.odb
VIEW_ECO     ?= $(ECO_FINAL)
VIEW_THREADS := 4
VIEW_CORNERS := slow typical fast
VIEW_OPENROAD := THREADS=$(VIEW_THREADS) openroad -threads $(VIEW_THREADS) -no_init -exit

# Liberty of each corner
VIEW_LIBS_slow    = $(SLOW_LIBS)
VIEW_LIBS_typical = $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(MACRO_LIBS)
VIEW_LIBS_fast    = $(FAST_LIBS)

# Log each view's session
view_run = mkdir -p $(VIEWS_BUILD)/logs && $(2) > $(VIEWS_BUILD)/logs/$(1).log 2>&1 && grep '^view:' $(VIEWS_BUILD)/logs/$(1).log

# Write one database's views: GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode
# The kit has one set of extraction rules, so the SPEF of every corner is the same extraction, linked under each corner's name.
define view_set
$(1)_VIEWS := $(VIEWS_BUILD)/$(1)/bannu_gpm.gds $(VIEWS_BUILD)/$(1)/bannu_gpm.lef $(VIEWS_BUILD)/$(1)/bannu_gpm.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(1)/bannu_gpm_$(corner).lib $(VIEWS_BUILD)/$(1)/bannu_gpm_$(corner).spef) \
  $(VIEWS_BUILD)/$(1)/bannu_gpm_func.sdc $(VIEWS_BUILD)/$(1)/bannu_gpm_shift.sdc $(VIEWS_BUILD)/$(1)/notes.rst
$(VIEWS_BUILD)/$(1)/bannu_gpm.gds: $(2:.odb=.gds)
	@mkdir -p $$(@D) && cp $$< $$@ && echo "view: copied $$<"
$(VIEWS_BUILD)/$(1)/bannu_gpm.v: $(2:.odb=.v)
	@mkdir -p $$(@D) && cp $$< $$@ && echo "view: copied $$<"
$(VIEWS_BUILD)/$(1)/bannu_gpm.spef: $(2:.odb=.spef)
	@mkdir -p $$(@D) && cp $$< $$@ && echo "view: copied $$<"
$(VIEWS_BUILD)/$(1)/bannu_gpm_%.spef: $(VIEWS_BUILD)/$(1)/bannu_gpm.spef
	@ln -f $$< $$@ && echo "view: linked $$@"
$(VIEWS_BUILD)/$(1)/bannu_gpm.lef: $(2) eco/view_abstract.tcl
	@$$(call view_run,$(1)_lef,VIEW_DB=$(2) VIEW_OUTPUT=$$@ $(VIEW_OPENROAD) eco/view_abstract.tcl)
$(VIEWS_BUILD)/$(1)/bannu_gpm_%.lib: $(2) eco/view_liberty.tcl $(3)
	@$$(call view_run,$(1)_$$*_lib,VIEW_DB=$(2) VIEW_CORNER=$$* VIEW_OUTPUT=$$@ VIEW_SDC=$(3) \
	  VIEW_LIBS="$$(VIEW_LIBS_$$*)" $(VIEW_OPENROAD) eco/view_liberty.tcl)
$(VIEWS_BUILD)/$(1)/bannu_gpm_func.sdc: $(2) eco/view_constraints.tcl $(3)
	@$$(call view_run,$(1)_func_sdc,VIEW_DB=$(2) VIEW_OUTPUT=$$@ VIEW_SDC=$(3) \
	  VIEW_LIBS="$(VIEW_LIBS_typical)" $(VIEW_OPENROAD) eco/view_constraints.tcl)
$(VIEWS_BUILD)/$(1)/bannu_gpm_shift.sdc: $(2) eco/view_constraints.tcl constraints/shift.sdc
	@$$(call view_run,$(1)_shift_sdc,VIEW_DB=$(2) VIEW_OUTPUT=$$@ VIEW_SDC=constraints/shift.sdc \
	  VIEW_LIBS="$(VIEW_LIBS_typical)" $(VIEW_OPENROAD) eco/view_constraints.tcl)
$(VIEWS_BUILD)/$(1)/notes.rst: eco/views_notes.rst
	@mkdir -p $$(@D) && sed 's|@DATABASE@|$(2)|; s|@PERIOD@|$(4)|' $$< > $$@ && echo "view: wrote $$@"
endef
$(eval $(call view_set,bannu_gpm,$(VIEW_BASE),constraints/func.sdc,925.9))
$(eval $(call view_set,bannu_gpm_eco,$(VIEW_ECO),eco/func.sdc,888.9))

.PHONY: views views-base views-eco

views: views-base views-eco
views-base: $(bannu_gpm_VIEWS)
views-eco: $(bannu_gpm_eco_VIEWS)

# Take the netlist and SPEF as written with their database
$(VIEW_BASE:.odb=.v) $(VIEW_BASE:.odb=.spef): $(VIEW_BASE) ;
