# Place and route through OpenROAD-flow-scripts

ROI_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROI_PROJECT_DIR := $(abspath $(ROI_FLOW_DIR)/..)
FLOW_WORK ?= $(ROI_PROJECT_DIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 8

# Threads of each level's flow, pinned, since a run repeats exactly only at a fixed count. The partition runs alone
# in a whole sign-off run, the top beside the partition's sign-off and ECO.
QUAD_CORES ?= $(FLOW_CORES)
TOP_CORES ?= $(FLOW_CORES)

# Each level keeps its stages under build/flow/LEVEL, and a variant other than base under build/flow/LEVEL-VARIANT
VARIANT_SUFFIX = $(if $(filter base,$(FLOW_VARIANT)),,-$(FLOW_VARIANT))
QUAD_HOME = $(FLOW_WORK)/roi_quad$(VARIANT_SUFFIX)
TOP_HOME = $(FLOW_WORK)/roi_top$(VARIANT_SUFFIX)
QUAD_RESULTS = $(QUAD_HOME)/results
TOP_RESULTS = $(TOP_HOME)/results
stage_dirs = RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects

# The flow runs its stages one at a time, since its stages race on shared files under a parallel make
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_DIR=$(ROI_FLOW_DIR) PROJECT_ROOT=$(ROI_PROJECT_DIR) WORK_HOME=$(FLOW_WORK) FLOW_VIEWS=$(FLOW_WORK)/views \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) QUAD_ABSTRACT=$(QUAD_HOME)/abstract
QUAD_FLOW = $(ORFS) NUM_CORES=$(QUAD_CORES) DESIGN_CONFIG=$(ROI_FLOW_DIR)/roi_quad/config.mk $(call stage_dirs,$(QUAD_HOME))
TOP_FLOW = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(ROI_FLOW_DIR)/roi_top/config.mk $(call stage_dirs,$(TOP_HOME))

.PHONY: quad-synth quad-constraints quad-floorplan quad-place quad-report quad-check quad-abstract
.PHONY: quad-cts quad-grt quad-route quad-final quad-wire-estimate
.PHONY: top-synth top-constraints top-floorplan top-place top-report top-check top-cts top-grt top-route top-final
.PHONY: top-round-paths
.PHONY: flow-ci

# Memory views
# The memories' Liberty gives A_DOUT a capacitance limit of 6.4e-14 in a library whose unit is the picofarad, which
# stops the resizer. A run-time copy states the intended 64 fF.
SRAM_VIEWS = $(foreach name,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_WORK)/views/$(name)_$(corner).lib))

$(FLOW_WORK)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# Partition
quad-synth: $(SRAM_VIEWS)
	$(QUAD_FLOW) synth

quad-constraints: quad-synth
	$(QUAD_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/check_constraints.tcl \
	  CHECK_SDC=$(ROI_PROJECT_DIR)/constraints/roi_quad.func.sdc RUN_LOG_NAME_STEM=1_check_func
	$(QUAD_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/check_constraints.tcl \
	  CHECK_SDC=$(ROI_PROJECT_DIR)/constraints/roi_quad.shift.sdc RUN_LOG_NAME_STEM=1_check_shift

quad-floorplan: quad-constraints
	$(QUAD_FLOW) floorplan

quad-place: quad-floorplan
	$(QUAD_FLOW) place

# Clock tree with its repair, and global route with its repair, each reported on the saved database
quad-cts: quad-place
	$(QUAD_FLOW) cts
	$(QUAD_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/report_timing.tcl REPORT_STAGE=4_cts RUN_LOG_NAME_STEM=4_report
	$(QUAD_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/report_clock.tcl REPORT_STAGE=4_cts RUN_LOG_NAME_STEM=4_report_clock

quad-grt: quad-cts
	$(QUAD_FLOW) grt

# Detailed route with antenna repair, then repair rounds on the extracted wires until the stop rule of eco_check.tcl
# passes or the level's number of rounds have run, four at the partition and three at the top, whose route takes
# twice as long. Each round reads the wires of the one before, so that it sees the nets that the earlier resizer
# added and could only estimate from wire load models. The last stage that was checked becomes
# the routed database, passed or not, so that sign-off reports what is left. A round's database that is newer than
# the one it repaired is kept, so that rounds cut short by a stopped run go on from the last whole round; the repair
# writes it under a temporary name and renames it once written. Its check always runs again.
QUAD_ECO_ROUNDS ?= 4
TOP_ECO_ROUNDS ?= 3
eco_rounds = if [ $(2)/5_route.rounds -nt $(2)/5_3_fillcell.odb ]; then cat $(2)/5_route.rounds; else \
	source=5_3_fillcell; \
	rm -f $(2)/5_route.rounds.part; \
	for round in $$(seq 1 $(or $(3),$(QUAD_ECO_ROUNDS))) last; do \
	  rm -f $(2)/$$source.check; \
	  $(1) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/extract.tcl EXTRACT_STAGE=$$source RUN_LOG_NAME_STEM=$${source}_extract; \
	  $(1) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/eco_check.tcl ECO_SOURCE=$$source RUN_LOG_NAME_STEM=$${source}_check; \
	  [ -f $(2)/$$source.check ] || { echo "Repair rounds: no check of $$source"; exit 1; }; \
	  echo "Repair rounds: $$source $$(cat $(2)/$$source.check)" | tee -a $(2)/5_route.rounds.part; \
	  if grep -q ^PASS $(2)/$$source.check || [ $$round = last ]; then break; fi; \
	  target=5_$$((round + 3))_eco; \
	  if [ $(2)/$$target.odb -nt $(2)/$$source.odb ]; then \
	    echo "Repair rounds: $$target.odb is newer than $$source.odb and is kept"; \
	  else \
	    rm -f $(2)/$$target.odb; \
	    $(1) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/eco_repair.tcl ECO_SOURCE=$$source ECO_TARGET=$$target \
	      RUN_LOG_NAME_STEM=$$target; \
	  fi; \
	  [ -f $(2)/$$target.odb ] || { echo "Repair rounds: $$target.odb was not written"; exit 1; }; \
	  source=$$target; \
	done; \
	cp $(2)/$$source.odb $(2)/5_route.odb && mv $(2)/5_route.rounds.part $(2)/5_route.rounds; \
	fi

quad-route: quad-grt
	$(QUAD_FLOW) route
	@$(call eco_rounds,$(QUAD_FLOW),$(QUAD_RESULTS),$(QUAD_ECO_ROUNDS))
	$(QUAD_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/unique_names.tcl RUN_LOG_NAME_STEM=5_9_names

# Wire estimate against extraction on the routed partition before the repair rounds
# It compares the platform's and the partition's layer RC with the extraction that the first round reads.
WIRE_STAGE ?= 5_3_fillcell
WIRE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
quad-wire-estimate: $(SRAM_VIEWS)
	PLATFORM_DIR=$(WIRE_PLATFORM) WIRE_DB=$(QUAD_RESULTS)/$(WIRE_STAGE).odb \
	  WIRE_SDC="$(QUAD_RESULTS)/5_route.sdc $(ROI_PROJECT_DIR)/constraints/roi_quad.func.sdc" \
	  WIRE_LIBERTY="$(WIRE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(SRAM_VIEWS))" \
	  WIRE_SPEF="extraction=$(QUAD_HOME)/objects/$(WIRE_STAGE)_slow.spef" \
	  WIRE_RC="platform=$(WIRE_PLATFORM)/setRC.tcl partition=$(ROI_FLOW_DIR)/roi_quad/layer_rc.tcl" \
	  WIRE_OUT=$(QUAD_HOME)/reports/wire_estimate openroad -no_init -exit -threads 2 \
	  $(ROI_PROJECT_DIR)/scripts/wire_estimate.tcl

# Fill, the final report and the GDS

# The final stages run again only for a newer routed database, since the flow merges the GDS on every call, and a
# new GDS outdates the level's sign-off.
final_stages = if [ $(2)/6_final.gds -nt $(2)/5_route.odb ]; then echo "Final: $(2)/6_final.gds is up to date"; \
	else $(1) finish; fi

quad-final: quad-route
	@$(call final_stages,$(QUAD_FLOW),$(QUAD_RESULTS))

quad-report: quad-place
	$(QUAD_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/report_timing.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_report

# Floorplan check of each placed level
floorplan_check = $(1) run RUN_SCRIPT=$(ROI_PROJECT_DIR)/scripts/check_floorplan.tcl \
  CHECK_LEVEL=$(2) CHECK_DB=$(3)/3_place.odb RUN_LOG_NAME_STEM=3_check_floorplan

quad-check: quad-place
	$(call floorplan_check,$(QUAD_FLOW),roi_quad,$(QUAD_RESULTS))

# Write each corner's timing view in a session of its own, so that no view takes another corner's delays.
# The views come from the placed partition unless ABSTRACT_STAGE=6_final asks for the routed one.
ABSTRACT_STAGE ?= 3_place
ABSTRACT_NEEDS = $(if $(filter 6_final,$(ABSTRACT_STAGE)),quad-final,quad-place)
QUAD_ABSTRACT_RUN = $(QUAD_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/roi_quad/abstract.tcl ABSTRACT_STAGE=$(ABSTRACT_STAGE)

# The views are written again only when the database is newer or another stage is asked for, since the top's
# synthesis depends on them.
ABSTRACT_STAMP = $(QUAD_HOME)/abstract/stage
quad-abstract: $(ABSTRACT_NEEDS)
	@if [ $(ABSTRACT_STAMP) -nt $(QUAD_RESULTS)/$(ABSTRACT_STAGE).odb ] && \
	  [ "$$(cat $(ABSTRACT_STAMP))" = $(ABSTRACT_STAGE) ]; then \
	  echo "Abstract: views of $(ABSTRACT_STAGE) are up to date"; \
	else \
	  rm -f $(ABSTRACT_STAMP) $(QUAD_HOME)/abstract/roi_quad* && \
	  $(QUAD_ABSTRACT_RUN) CORNERS=slow RUN_LOG_NAME_STEM=$(ABSTRACT_STAGE)_abstract_slow && \
	  $(QUAD_ABSTRACT_RUN) CORNERS=fast RUN_LOG_NAME_STEM=$(ABSTRACT_STAGE)_abstract_fast && \
	  $(QUAD_ABSTRACT_RUN) CORNERS=typ RUN_LOG_NAME_STEM=$(ABSTRACT_STAGE)_abstract_typ && \
	  python3 $(ROI_FLOW_DIR)/roi_quad/abstract_obs.py $(QUAD_HOME)/abstract/roi_quad.lef && \
	  for view in roi_quad.lef roi_quad_{slow,fast,typ}.{lib,clock}; do \
	    [ -f $(QUAD_HOME)/abstract/$$view ] || { echo "Abstract: $$view was not written"; exit 1; }; \
	  done && \
	  echo $(ABSTRACT_STAGE) > $(ABSTRACT_STAMP); \
	fi

# Top
top-synth: $(SRAM_VIEWS) quad-abstract
	$(TOP_FLOW) synth

top-constraints: top-synth
	$(TOP_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/check_constraints.tcl \
	  CHECK_SDC=$(ROI_PROJECT_DIR)/constraints/roi_top.func.sdc RUN_LOG_NAME_STEM=1_check_func
	$(TOP_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/check_constraints.tcl \
	  CHECK_SDC=$(ROI_PROJECT_DIR)/constraints/roi_top.shift.sdc RUN_LOG_NAME_STEM=1_check_shift

top-floorplan: top-constraints
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

# Clock trunk and tree, global route, detailed route with two repair rounds on the extracted wires, then the final
# stages, as for the partition
top-cts: top-place
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt

top-route: top-grt
	$(TOP_FLOW) route
	@$(call eco_rounds,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_ECO_ROUNDS))
	$(TOP_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/unique_names.tcl RUN_LOG_NAME_STEM=5_9_names

top-final: top-route
	@$(call final_stages,$(TOP_FLOW),$(TOP_RESULTS))

# Paths before and after a repair round
# Each stage's endpoints and the named paths' stages and wires are read at the slow corner with the stage's own
# parasitics. The after stage names the worst clock gate enables, or the endpoints listed in the file ROUND_NAMED,
# and the before stage reports the same endpoints.
ROUND_BEFORE ?= 5_3_fillcell
ROUND_AFTER ?= 5_4_eco
ROUND_TABLES = $(TOP_HOME)/reports/round_paths
round_paths = $(TOP_FLOW) run RUN_SCRIPT=$(ROI_PROJECT_DIR)/scripts/round_paths.tcl ROUND_STAGE=$(1) \
  ROUND_OUT=$(ROUND_TABLES)/$(1) RUN_LOG_NAME_STEM=$(1)_paths
top-round-paths:
	rm -rf $(ROUND_TABLES)/$(ROUND_AFTER) $(ROUND_TABLES)/$(ROUND_BEFORE)
	$(call round_paths,$(ROUND_AFTER)) $(if $(ROUND_NAMED),ROUND_ENDPOINTS=$(ROUND_NAMED))
	$(call round_paths,$(ROUND_BEFORE)) ROUND_ENDPOINTS=$(ROUND_TABLES)/$(ROUND_AFTER)/named.txt
	$(PYTHON_EXE) $(ROI_PROJECT_DIR)/scripts/round_paths.py $(ROUND_TABLES)/$(ROUND_BEFORE) $(ROUND_TABLES)/$(ROUND_AFTER) \
	  --before-spef $(TOP_HOME)/objects/$(ROUND_BEFORE)_slow.spef --after-spef $(TOP_HOME)/objects/$(ROUND_AFTER)_slow.spef \
	  --report $(ROUND_TABLES)/$(ROUND_BEFORE)_to_$(ROUND_AFTER).txt

top-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/report_timing.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_report

top-check: top-place
	$(call floorplan_check,$(TOP_FLOW),roi_top,$(TOP_RESULTS))

# Partition through global placement, as CI runs it
flow-ci: quad-check
