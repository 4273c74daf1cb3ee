# Late kit update by ECO

# Kit update
# scripts/update_kit.sh writes the updated platform and sign-off's extraction rules under KIT_HOME. It runs again
# when the script changes. After a change of the cells or the scale below, run make -B kit.
KIT_HOME ?= $(ROI_PROJECT_DIR)/build/kit
KIT_PLATFORM = $(abspath $(KIT_HOME))/ihp-sg13g2
KIT_BANNED_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
  sg13g2_buf_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1
KIT_WIRE_CAP_SCALE = 1.15

.PHONY: kit quad-eco quad-eco-abstract top-eco signoff-quad-eco signoff-top-eco banned-cells

kit: $(KIT_PLATFORM)/config.mk

$(KIT_PLATFORM)/config.mk: $(ROI_PROJECT_DIR)/scripts/update_kit.sh
	mkdir -p $(KIT_HOME)
	set -o pipefail; BANNED_CELLS="$(KIT_BANNED_CELLS)" WIRE_CAP_SCALE=$(KIT_WIRE_CAP_SCALE) \
	  KIT_HOME=$(abspath $(KIT_HOME)) bash $(ROI_PROJECT_DIR)/scripts/update_kit.sh 2>&1 | tee $(KIT_HOME)/update.log

# Frozen and ECO databases
# The ECO starts from the frozen databases that quad-final and top-final build, unless FROZEN_QUAD and FROZEN_TOP
# name finished levels elsewhere. Each level's ECO stages sit under ECO_WORK as LEVEL-eco.
FROZEN_QUAD ?= $(QUAD_HOME)
FROZEN_TOP ?= $(TOP_HOME)
ECO_WORK ?= $(FLOW_WORK)
ECO_QUAD_HOME = $(abspath $(ECO_WORK))/roi_quad-eco
ECO_TOP_HOME = $(abspath $(ECO_WORK))/roi_top-eco
ECO_QUAD_RESULTS = $(ECO_QUAD_HOME)/results
ECO_TOP_RESULTS = $(ECO_TOP_HOME)/results

# The frozen levels built here come from their own targets, so that under make -j no second flow runs in the same
# folder. Frozen levels named elsewhere must exist.
ifeq ($(abspath $(FROZEN_QUAD)),$(abspath $(QUAD_HOME)))
$(QUAD_RESULTS)/6_final.odb: | quad-final
endif
ifeq ($(abspath $(FROZEN_TOP)),$(abspath $(TOP_HOME)))
$(TOP_RESULTS)/6_final.odb: | top-final
endif

# Flow on the updated platform
ECO_CORES ?= $(FLOW_CORES)
QUAD_ECO_CORES ?= $(ECO_CORES)
TOP_ECO_CORES ?= $(ECO_CORES)
# Every stage reads the global routing resources of eco/routing.tcl. The partition's rounds stop once setup is met,
# since the frozen partition kept its 0.25 ns for this update. The partition's own layer capacitance takes the
# update's rise, as the platform's does.
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_DIR=$(ROI_FLOW_DIR) PROJECT_ROOT=$(ROI_PROJECT_DIR) WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VIEWS=$(FLOW_WORK)/views \
  FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) QUAD_ABSTRACT=$(ECO_QUAD_HOME)/abstract PLATFORM_DIR=$(KIT_PLATFORM) \
  ECO_BANNED_CELLS="$(KIT_BANNED_CELLS)" FASTROUTE_TCL=$(ROI_FLOW_DIR)/eco/routing.tcl \
  LAYER_CAP_SCALE=$(KIT_WIRE_CAP_SCALE)
ECO_QUAD_FLOW = $(ECO_ORFS) NUM_CORES=$(QUAD_ECO_CORES) DESIGN_CONFIG=$(ROI_FLOW_DIR)/roi_quad/config.mk $(call stage_dirs,$(ECO_QUAD_HOME)) \
  ECO_SETUP_TARGET=0.0
ECO_TOP_FLOW = $(ECO_ORFS) NUM_CORES=$(TOP_ECO_CORES) DESIGN_CONFIG=$(ROI_FLOW_DIR)/roi_top/config.mk $(call stage_dirs,$(ECO_TOP_HOME))
BANNED_CHECK = BANNED_CELLS="$(KIT_BANNED_CELLS)" openroad -no_init -exit -threads 2 \
  $(ROI_PROJECT_DIR)/scripts/check_banned_cells.tcl

# Take the frozen database as the routed and filled stage, with the frozen netlist and constraints beside it, and the
# router's marker report of the frozen level's last route as 5_seed_drc.rpt, which the repair rounds read when the
# preparation changes nothing and routes nothing
eco_seed = mkdir -p $(2) $(2)/../reports && \
	cp $(1)/results/1_2_yosys.v $(1)/results/1_2_yosys.sdc $(2)/ && \
	cp $(1)/results/6_final.sdc $(2)/5_route.sdc && \
	cp $(1)/results/6_final.odb $(2)/5_2_frozen.odb && \
	last=$$(awk 'END {print $$3}' $(1)/results/5_route.rounds) && \
	cp $(1)/reports/$$(if [ "$$last" = 5_3_fillcell ]; then echo 5_route; else echo $$last; fi)_drc.rpt \
	  $(2)/../reports/5_seed_drc.rpt

# Swap the banned cells and buffer the macro outputs near their load limit, which the repair rounds can't do, on the
# frozen database's wires extracted with the updated rules
eco_prepare = rm -f $(2)/5_3_fillcell.odb && \
	$(1) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/extract.tcl EXTRACT_STAGE=5_2_frozen RUN_LOG_NAME_STEM=5_2_extract && \
	$(1) run RUN_SCRIPT=$(ROI_FLOW_DIR)/eco/eco_prepare.tcl ECO_SOURCE=5_2_frozen ECO_TARGET=5_3_fillcell \
	  RUN_LOG_NAME_STEM=5_3_prepare && \
	[ -f $(2)/5_3_fillcell.odb ] || { echo "ECO: 5_3_fillcell.odb was not written"; exit 1; }

# Fill and write the final database, its report and the GDS
# The do- targets of the flow run each step on the stage before it, since the ECO variant has no earlier stages.
eco_finish = $(1) do-finish && $(1) do-gds

# Partition
$(ECO_QUAD_RESULTS)/5_2_frozen.odb: $(FROZEN_QUAD)/results/6_final.odb
	$(call eco_seed,$(abspath $(FROZEN_QUAD)),$(ECO_QUAD_RESULTS))

$(ECO_QUAD_RESULTS)/5_3_fillcell.odb: $(ECO_QUAD_RESULTS)/5_2_frozen.odb $(KIT_PLATFORM)/config.mk
	$(call eco_prepare,$(ECO_QUAD_FLOW),$(ECO_QUAD_RESULTS))

$(ECO_QUAD_RESULTS)/5_route.odb: $(ECO_QUAD_RESULTS)/5_3_fillcell.odb
	@$(call eco_rounds,$(ECO_QUAD_FLOW),$(ECO_QUAD_RESULTS),$(QUAD_ECO_ROUNDS))
	$(ECO_QUAD_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/unique_names.tcl RUN_LOG_NAME_STEM=5_9_names

$(ECO_QUAD_RESULTS)/6_final.gds: $(ECO_QUAD_RESULTS)/5_route.odb
	$(call eco_finish,$(ECO_QUAD_FLOW))

quad-eco: $(SRAM_VIEWS) kit $(ECO_QUAD_RESULTS)/6_final.gds

# Partition views for the top's ECO, written as quad-abstract writes them, into a new folder that replaces the old
# one only once every view is there
ECO_ABSTRACT_RUN = $(ECO_QUAD_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/roi_quad/abstract.tcl ABSTRACT_STAGE=6_final \
  QUAD_ABSTRACT=$(ECO_QUAD_HOME)/abstract.new

$(ECO_QUAD_HOME)/abstract/roi_quad.lef: $(ECO_QUAD_RESULTS)/6_final.gds
	rm -rf $(ECO_QUAD_HOME)/abstract.new
	$(ECO_ABSTRACT_RUN) CORNERS=slow RUN_LOG_NAME_STEM=6_final_abstract_slow
	$(ECO_ABSTRACT_RUN) CORNERS=fast RUN_LOG_NAME_STEM=6_final_abstract_fast
	$(ECO_ABSTRACT_RUN) CORNERS=typ RUN_LOG_NAME_STEM=6_final_abstract_typ
	ls $(foreach corner,slow fast typ,$(ECO_QUAD_HOME)/abstract.new/roi_quad_$(corner).lib \
	  $(ECO_QUAD_HOME)/abstract.new/roi_quad_$(corner).clock) $(ECO_QUAD_HOME)/abstract.new/roi_quad.lef
	python3 $(ROI_FLOW_DIR)/roi_quad/abstract_obs.py $(ECO_QUAD_HOME)/abstract.new/roi_quad.lef
	rm -rf $(ECO_QUAD_HOME)/abstract
	mv $(ECO_QUAD_HOME)/abstract.new $(ECO_QUAD_HOME)/abstract

quad-eco-abstract: quad-eco $(ECO_QUAD_HOME)/abstract/roi_quad.lef

# Top, on the partition's ECO views and GDS
$(ECO_TOP_RESULTS)/5_2_frozen.odb: $(FROZEN_TOP)/results/6_final.odb
	$(call eco_seed,$(abspath $(FROZEN_TOP)),$(ECO_TOP_RESULTS))

$(ECO_TOP_RESULTS)/5_3_fillcell.odb: $(ECO_TOP_RESULTS)/5_2_frozen.odb $(KIT_PLATFORM)/config.mk \
  $(ECO_QUAD_HOME)/abstract/roi_quad.lef
	$(call eco_prepare,$(ECO_TOP_FLOW),$(ECO_TOP_RESULTS))

$(ECO_TOP_RESULTS)/5_route.odb: $(ECO_TOP_RESULTS)/5_3_fillcell.odb
	@$(call eco_rounds,$(ECO_TOP_FLOW),$(ECO_TOP_RESULTS),$(TOP_ECO_ROUNDS))
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(ROI_FLOW_DIR)/common/unique_names.tcl RUN_LOG_NAME_STEM=5_9_names

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/5_route.odb $(ECO_QUAD_RESULTS)/6_final.gds
	$(call eco_finish,$(ECO_TOP_FLOW))

top-eco: quad-eco-abstract $(ECO_TOP_RESULTS)/6_final.gds

# Sign-off of the ECO variants, each against its frozen database and on the updated kit's extraction rules
# A variant's sign-off runs again when its GDS, its configuration or the pending list is newer than its report, or when
# it ran with other SIGNOFF_ARGS.
project_path = $(patsubst $(ROI_PROJECT_DIR)/%,%,$(abspath $(1)))
eco_signoff = if [ $(SIGNOFF_OUT)/$(1)_eco/report.json -nt $(2)/6_final.gds ] && \
	  [ $(SIGNOFF_OUT)/$(1)_eco/report.json -nt signoff/$(1).toml ] && \
	  [ $(SIGNOFF_OUT)/$(1)_eco/report.json -nt signoff/$(1).eco.toml ] && \
	  [ $(SIGNOFF_OUT)/$(1)_eco/report.json -nt signoff/pending ] && $(call signoff_args_equal,$(SIGNOFF_OUT)/$(1)_eco); then \
	  echo "Sign-off of the $(1) ECO is newer than its database: $$(tail -1 $(SIGNOFF_OUT)/$(1)_eco/signoff.log)"; \
	else \
	  mkdir -p $(SIGNOFF_OUT) && set -o pipefail && \
	  signoff run signoff/$(1).toml -D variant=eco -D kit=$(call project_path,$(KIT_HOME)) $(4) -j $(3) \
	    $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(1)_eco 2>&1 | tee $(SIGNOFF_OUT)/$(1)_eco.log && \
	  cp $(SIGNOFF_OUT)/$(1)_eco.log $(SIGNOFF_OUT)/$(1)_eco/signoff.log && \
	  $(call signoff_args_write,$(SIGNOFF_OUT)/$(1)_eco); \
	fi

signoff-quad-eco: quad-eco
	@$(call eco_signoff,roi_quad,$(ECO_QUAD_RESULTS),$(QUAD_SIGNOFF_CORES),-D flow=$(call project_path,$(ECO_QUAD_HOME)) \
	  -D frozen=$(call project_path,$(FROZEN_QUAD)))

signoff-top-eco: top-eco signoff-quad-eco
	@$(call eco_signoff,roi_top,$(ECO_TOP_RESULTS),$(TOP_SIGNOFF_CORES),-D flow=$(call project_path,$(ECO_TOP_HOME)) \
	  -D frozen=$(call project_path,$(FROZEN_TOP)) -D quad=$(call project_path,$(ECO_QUAD_HOME)) \
	  -D quad_signoff=$(SIGNOFF_OUT)/roi_quad_eco -D quad_lef=$(call project_path,$(ECO_QUAD_HOME))/abstract/roi_quad.lef)

# No banned instance in the frozen or the ECO databases, each checked even when one before it fails
banned-cells: quad-final top-final quad-eco top-eco
	@status=0; \
	for database in $(FROZEN_QUAD)/results/6_final.odb $(FROZEN_TOP)/results/6_final.odb \
	  $(ECO_QUAD_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.odb; do \
	  CHECK_DB=$$database $(BANNED_CHECK) 2>&1 | grep -E "^(Banned|PASS|FAIL|  sg13g2)"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status
