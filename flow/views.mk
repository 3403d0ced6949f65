# Hand-off views of both levels

REVISION ?= base
ifeq ($(filter $(REVISION),base eco),)
$(error REVISION is base or eco, not '$(REVISION)')
endif
VIEWS_REVISION := $(if $(filter eco,$(REVISION)),ECO,BASE)

# routed results and constraints of each revision
# Each mode's constraints are a list of files, read in order. An ECO mode
# reads the base constraints and then its own.
SLICE_BASE_RESULTS ?= $(CURDIR)/build/mgu_slice/results/asap7/mgu_slice/base
SLICE_ECO_RESULTS ?= $(CURDIR)/build/mgu_slice/results/asap7/mgu_slice/eco
SLICE_BASE_FUNC_SDC ?= flow/sdc/mgu_slice_func.sdc
SLICE_BASE_SHIFT_SDC ?= flow/sdc/mgu_slice_shift.sdc
SLICE_ECO_FUNC_SDC ?= $(SLICE_BASE_FUNC_SDC) eco/mgu_slice_eco_func.sdc
SLICE_ECO_SHIFT_SDC ?= $(SLICE_BASE_SHIFT_SDC)
TOP_BASE_RESULTS ?= $(CURDIR)/build/mgu_top/results/asap7/mgu_top/base
TOP_ECO_RESULTS ?= $(CURDIR)/build/mgu_top/results/asap7/mgu_top/base_eco
TOP_BASE_FUNC_SDC ?= flow/sdc/mgu_top_func.sdc
TOP_BASE_SHIFT_SDC ?= flow/sdc/mgu_top_shift.sdc
TOP_ECO_FUNC_SDC ?= $(TOP_BASE_FUNC_SDC) eco/mgu_top_eco_func.sdc
TOP_ECO_SHIFT_SDC ?= $(TOP_BASE_SHIFT_SDC) eco/mgu_top_eco_shift.sdc

VIEWS_CORNERS ?= SS TT FF
VIEWS_TOLERANCE ?= 2.0
VIEWS_CPUS ?= 12-14
VIEWS_THREADS ?= 3
HANDOFF_DIR = $(CURDIR)/build/handoff
SLICE_HANDOFF = $(HANDOFF_DIR)/mgu_slice/$(REVISION)
TOP_HANDOFF = $(HANDOFF_DIR)/mgu_top/$(REVISION)

# Start a session only while this much memory is available. A top session
# with parasitics peaked at 2.9 GB and a slice session at 0.8 GB, and the
# machine is shared with the router.
VIEWS_MEMORY_GB_mgu_slice ?= 4
VIEWS_MEMORY_GB_mgu_top ?= 8

VIEWS_RUN = env -u MGU_SCAN_FREE FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f 'views: $(@F) in %e s and %M kB at peak' \
  taskset -c $(VIEWS_CPUS)
VIEWS_OPENROAD = $(VIEWS_RUN) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA = $(VIEWS_RUN) sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Recipe steps, called from the rules below when they run
# $(call views_memory,DESIGN)
views_memory = @available=$$(awk '/^MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo); \
  if [ "$$available" -lt $(VIEWS_MEMORY_GB_$(1)) ]; then \
  echo "views: FAIL $$available GB available, a $(1) session needs $(VIEWS_MEMORY_GB_$(1))"; exit 1; fi

# $(call views_need,FILE)
views_need = @test -f $(1) || { echo "views: FAIL no $(1)"; exit 1; }

# Keep a check's report only when it passes.
# $(call views_report,COMMAND)
define views_report
@mkdir -p $(@D)
set -o pipefail; $(1) 2>&1 | tee $@.log
mv $@.log $@
endef

.PHONY: views views-slice views-top

views: views-slice views-top

# views of one level: $(call level_views,DESIGN,FOLDER,RESULTS,FUNC_SDC,SHIFT_SDC,EXTRA_LIBS,CLOCKS,SUPPLY_LAYER)
# EXTRA_LIBS names the views of the blocks inside the level, with % for the corner.
define level_views

$(2)/$(1).gds: $(wildcard $(3)/6_final.gds)
	$$(call views_need,$(3)/6_final.gds)
	@mkdir -p $$(@D)
	cp $(3)/6_final.gds $$@

$(2)/$(1).v: $(wildcard $(3)/6_final.v)
	$$(call views_need,$(3)/6_final.v)
	@mkdir -p $$(@D)
	cp $(3)/6_final.v $$@

# parasitics, one corner a session
$(2)/$(1)_%.spef: $(wildcard $(3)/6_final.odb) flow/scripts/views_spef.tcl
	$$(call views_need,$(3)/6_final.odb)
	$$(call views_memory,$(1))
	@mkdir -p $$(@D)
	VIEW_DESIGN=$(1) VIEW_CORNER=$$* VIEW_ODB=$(3)/6_final.odb VIEW_SPEF=$$@ \
	  $$(VIEWS_OPENROAD) flow/scripts/views_spef.tcl

$(2)/$(1).lef: $(wildcard $(3)/6_final.odb) flow/scripts/views_lef.tcl
	$$(call views_need,$(3)/6_final.odb)
	$$(call views_memory,$(1))
	@mkdir -p $$(@D)
	VIEW_DESIGN=$(1) VIEW_ODB=$(3)/6_final.odb VIEW_LEF=$$@ $$(VIEWS_OPENROAD) flow/scripts/views_lef.tcl

# timing models in the functional mode, one corner a session
$(2)/$(1)_%.lib: $(2)/$(1)_%.spef $(wildcard $(4)) $(6) flow/scripts/views_liberty.tcl
	$$(call views_memory,$(1))
	VIEW_DESIGN=$(1) VIEW_CORNER=$$* VIEW_ODB=$(3)/6_final.odb VIEW_SPEF=$$< VIEW_SDC="$(4)" \
	  VIEW_EXTRA_LIBS="$$(subst %,$$*,$(6))" VIEW_MODEL_SDC=$(CURDIR)/build/views/$(1)_$(REVISION)_model_$$*.sdc VIEW_LIB=$$@ \
	  $$(VIEWS_OPENROAD) flow/scripts/views_liberty.tcl

$(call mode_views,$(1),$(2),$(3),func,$(4),$(6))
$(call mode_views,$(1),$(2),$(3),shift,$(5),$(6))

# checks
$(2)/checks/lef.txt: $(2)/$(1).lef flow/scripts/views_check_lef.tcl
	$$(call views_memory,$(1))
	$$(call views_report,VIEW_DESIGN=$(1) VIEW_ODB=$(3)/6_final.odb VIEW_LEF=$$< VIEW_SUPPLY_LAYER=$(8) \
	  $$(VIEWS_OPENROAD) flow/scripts/views_check_lef.tcl)

$(2)/checks/liberty_%.txt: $(2)/$(1)_%.lib $(2)/$(1).v flow/scripts/views_check_liberty.tcl
	$$(call views_report,VIEW_DESIGN=$(1) VIEW_CORNER=$$* VIEW_LIB=$$< VIEW_NETLIST=$(2)/$(1).v VIEW_CLOCKS="$(7)" \
	  $$(VIEWS_STA) flow/scripts/views_check_liberty.tcl)

$(1)_VIEWS = $(2)/$(1).gds $(2)/$(1).v $(2)/$(1).lef $(2)/checks/lef.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(2)/$(1)_$(corner).spef $(2)/$(1)_$(corner).lib \
    $(2)/checks/liberty_$(corner).txt \
    $(foreach mode,func shift,$(2)/$(1)_$(mode)_$(corner).sdc $(2)/checks/sdc_$(mode)_$(corner).txt))

endef

# stand-alone constraints of one mode: $(call mode_views,DESIGN,FOLDER,RESULTS,MODE,SDC,EXTRA_LIBS)
define mode_views

$(2)/$(1)_$(4)_%.sdc: $(2)/$(1)_%.spef $(wildcard $(5)) $(6) flow/scripts/views_sdc.tcl \
  flow/scripts/views_slack.tcl
	$$(call views_memory,$(1))
	@mkdir -p $(2)/checks
	VIEW_DESIGN=$(1) VIEW_MODE=$(4) VIEW_CORNER=$$* VIEW_ODB=$(3)/6_final.odb VIEW_SPEF=$$< VIEW_SDC="$(5)" \
	  VIEW_EXTRA_LIBS="$$(subst %,$$*,$(6))" VIEW_OUT_SDC=$$@ VIEW_SLACKS=$(2)/checks/sdc_$(4)_$$*.slack \
	  $$(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl

$(2)/checks/sdc_$(4)_%.txt: $(2)/$(1)_$(4)_%.sdc $(2)/$(1).v $(2)/$(1)_%.spef $(6) \
  flow/scripts/views_check_sdc.tcl flow/scripts/views_slack.tcl
	$$(call views_memory,$(1))
	$$(call views_report,VIEW_DESIGN=$(1) VIEW_MODE=$(4) VIEW_CORNER=$$* VIEW_OUT_SDC=$$< VIEW_NETLIST=$(2)/$(1).v \
	  VIEW_SPEF=$(2)/$(1)_$$*.spef VIEW_EXTRA_LIBS="$$(subst %,$$*,$(6))" VIEW_SLACKS=$(2)/checks/sdc_$(4)_$$*.slack \
	  VIEW_TOLERANCE=$(VIEWS_TOLERANCE) $$(VIEWS_STA) flow/scripts/views_check_sdc.tcl)

endef

# levels of the chosen revision
$(eval $(call level_views,mgu_slice,$(SLICE_HANDOFF),$(SLICE_$(VIEWS_REVISION)_RESULTS),$(SLICE_$(VIEWS_REVISION)_FUNC_SDC),$(SLICE_$(VIEWS_REVISION)_SHIFT_SDC),,clk_core,M6))
$(eval $(call level_views,mgu_top,$(TOP_HANDOFF),$(TOP_$(VIEWS_REVISION)_RESULTS),$(TOP_$(VIEWS_REVISION)_FUNC_SDC),$(TOP_$(VIEWS_REVISION)_SHIFT_SDC),$(SLICE_HANDOFF)/mgu_slice_%.lib,clk_core clk_fabric,M9))

views-slice: $(mgu_slice_VIEWS)
	@echo "views: mgu_slice $(REVISION) in $(SLICE_HANDOFF)"

views-top: $(mgu_top_VIEWS)
	@echo "views: mgu_top $(REVISION) in $(TOP_HANDOFF)"
