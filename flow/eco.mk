# ECO revision of the slice and the top

# Each level's ECO is a script on that level's routed base database, and
# writes a results folder of its own (ORFS FLOW_VARIANT), so the base
# results stay as the base flow left them. The ECO constraints are the base
# file followed by the ECO's own file, joined into that folder.

.PHONY: eco-slice eco-top eco-top-grt eco-top-route eco-top-final signoff-eco \
  signoff-eco-slice signoff-eco-top check-eco-pins

ECO_SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/mgu_slice/eco
ECO_SLICE_SDC ?= eco/mgu_slice_eco_func.sdc
ECO_SLICE_ORFS = MGU_SCAN_FREE=1 taskset -c $(SLICE_CPUS) \
  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD) FLOW_VARIANT=eco \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SLICE_DONT_USE)'

# ECO_TOP_BASE names the routed base that the top's ECO starts from (a trial
# folder such as fp7 until the base flow's own run is routed).
ECO_TOP_BASE ?= $(TOP_VARIANT)
ECO_TOP_BASE_RESULTS = $(TOP_BUILD)/results/asap7/mgu_top/$(ECO_TOP_BASE)
ECO_TOP_VARIANT ?= $(ECO_TOP_BASE)_eco
ECO_TOP_RESULTS = $(TOP_BUILD)/results/asap7/mgu_top/$(ECO_TOP_VARIANT)
ECO_TOP_ORFS = MGU_SCAN_FREE=1 $(TOP_PIN) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=$(ECO_TOP_VARIANT) \
  NUM_CORES=$(TOP_THREADS) SLICE_VIEWS=$(TOP_BUILD)/slice_views "DONT_USE_CELLS=$(TOP_DONT_USE)"

# slice: no edit while the top leaves the slice's port budgets as they are
eco-slice:
	@echo "eco: slice from $(SLICE_RESULTS)"
	@test -f $(SLICE_RESULTS)/6_final.odb || { echo "eco-slice: no routed slice at $(SLICE_RESULTS)"; exit 1; }
	mkdir -p $(ECO_SLICE_RESULTS)
	rm -f $(ECO_SLICE_RESULTS)/6_final.* $(ECO_SLICE_RESULTS)/6_1_fill.*
	ln -sf $(SLICE_RESULTS)/6_final.odb $(ECO_SLICE_RESULTS)/6_eco_input.odb
	ln -sf $(SLICE_RESULTS)/6_final.spef $(ECO_SLICE_RESULTS)/6_eco_input.spef
	cp flow/sdc/mgu_slice_func.sdc $(ECO_SLICE_RESULTS)/6_base.sdc
	ECO_BASE_RESULTS=$(SLICE_RESULTS) ECO_SDC_DELTA=$(CURDIR)/$(ECO_SLICE_SDC) \
	  $(ECO_SLICE_ORFS) RUN_SCRIPT=$(CURDIR)/eco/slice_eco.tcl RUN_LOG_NAME_STEM=6_eco_slice run
	if [ -f $(ECO_SLICE_RESULTS)/6_1_fill.odb ]; then \
	  $(ECO_SLICE_ORFS) do-6_report && $(ECO_SLICE_ORFS) do-gds; \
	fi
	@test -f $(ECO_SLICE_RESULTS)/6_final.odb || { echo "eco-slice: no ECO database written"; exit 1; }

# top: pins moved and repaired, routed globally, then in detail in a
# session of its own, then the final report and the GDS
eco-top: eco-top-grt eco-top-route eco-top-final check-eco-pins

eco-top-grt:
	@echo "eco: top from $(ECO_TOP_BASE_RESULTS)"
	@test -f $(ECO_TOP_BASE_RESULTS)/6_final.odb || { echo "eco-top: no routed top at $(ECO_TOP_BASE_RESULTS)"; exit 1; }
	mkdir -p $(ECO_TOP_RESULTS)
	rm -f $(ECO_TOP_RESULTS)/6_eco_grt.* $(ECO_TOP_RESULTS)/6_1_fill.* $(ECO_TOP_RESULTS)/6_final.*
	ln -sf $(ECO_TOP_BASE_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_eco_input.odb
	ln -sf $(ECO_TOP_BASE_RESULTS)/6_final.spef $(ECO_TOP_RESULTS)/6_eco_input.spef
	cat flow/sdc/mgu_top_func.sdc eco/mgu_top_eco_func.sdc > $(ECO_TOP_RESULTS)/6_eco.sdc
	$(ECO_TOP_ORFS) RUN_SCRIPT=$(CURDIR)/eco/top_eco.tcl RUN_LOG_NAME_STEM=6_eco_top run

# The detailed route alone needs about 42 GB on the top.
eco-top-route:
	$(ECO_TOP_ORFS) RUN_SCRIPT=$(CURDIR)/eco/top_eco_route.tcl RUN_LOG_NAME_STEM=6_eco_top_route run

eco-top-final:
	$(ECO_TOP_ORFS) $(TOP_FINAL_IR_ARGS) do-6_report
	$(ECO_TOP_ORFS) do-gds

check-eco-pins:
	$(CHECK_PYTHON) $(CHECK_DIR)/result_pins.py --odb $(ECO_TOP_RESULTS)/6_final.odb --revision eco \
	  --base $(ECO_TOP_BASE_RESULTS)/6_final.odb

# sign-off of both ECO configurations
signoff-eco: signoff-eco-slice signoff-eco-top

signoff-eco-slice:
	-taskset -c $(SIGNOFF_CPUS) signoff run signoff/mgu_slice_eco.toml -j $(SIGNOFF_THREADS) --record

signoff-eco-top:
	-taskset -c $(SIGNOFF_CPUS) signoff run signoff/mgu_top_eco.toml -j $(SIGNOFF_THREADS) \
	  -D base_results=build/mgu_top/results/asap7/mgu_top/$(ECO_TOP_BASE) \
	  -D results=build/mgu_top/results/asap7/mgu_top/$(ECO_TOP_VARIANT) --record
