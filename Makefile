# Abutilon-ROI build

SHELL := /bin/bash
CORES ?= 8
SIGNOFF_OUT := build/signoff
# Each whole run records its figures in runs/signoff.csv, against which the next one is held
SIGNOFF_ARGS ?= --record
PYTHON_EXE ?= python3

.PHONY: all ci bench mutants early-quad early-top model clean pictures quad-widths directed
.PHONY: release signoff signoff-levels signoff-quad signoff-top own-checks own-checks-test reset-x scan-shift flat-timing
.PHONY: utilization hold-buffers idle-power tm2-spacing clock-report area-growth floorplan floorplan-test
.PHONY: own-checks-eco scan-shift-eco flat-timing-eco utilization-eco hold-buffers-eco idle-power-eco tm2-spacing-eco
.PHONY: clock-report-eco footprint footprint-eco footprint-reference footprint-test

all: ci

include flow/flow.mk
include scripts/handoff/handoff.mk
include flow/eco/eco.mk

# Function checks on the RTL, with coverage from the RTL freeze on
bench:
	signoff run signoff/roi_top.toml --only lock,design,bench,coverage -j $(CORES) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/roi_top.toml --only mutants -j $(CORES) --out $(SIGNOFF_OUT)/mutants

# Constraints and taps before routing
early-quad: quad-check
	signoff run signoff/roi_quad.toml --early $(QUAD_RESULTS)/3_place.odb -j $(CORES) --out $(SIGNOFF_OUT)/early_quad

early-top: top-synth
	signoff run signoff/roi_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(CORES) --out $(SIGNOFF_OUT)/early_top

# Slot protocol models, outside CI
model:
	bash model/run.sh

# Checks of every landing
ci: bench mutants quad-widths directed early-quad early-top own-checks-test reset-x

# Sign-off of every level from a clean checkout, then the project's own checks
# The top is built on views written from the routed partition, and its sign-off reads the partition's run. The ECO of
# the kit's late update runs on both frozen levels, the partition first, beside the frozen levels' sign-off and
# checks. The partition's flow runs alone on 14 threads, and then the jobs side by side stay within 15 threads, but
# for the top's ECO: it is the longest job after the frozen top, and takes 8 threads beside the top's sign-off.
# The settings go to a make of their own, since the partition views' prerequisites are fixed as the Makefile is read.
# That make runs SIGNOFF_JOBS jobs side by side whatever -j the caller gave, since the thread counts above are chosen
# for six jobs; one after another, the jobs take well over eight hours.
SIGNOFF_JOBS ?= 6
signoff:
	$(MAKE) -j$(SIGNOFF_JOBS) --no-print-directory signoff-levels ABSTRACT_STAGE=6_final QUAD_CORES=14 TOP_CORES=8 \
	  QUAD_ECO_CORES=4 TOP_ECO_CORES=8 QUAD_SIGNOFF_CORES=3 TOP_SIGNOFF_CORES=6

# The release run: the same, with sign-off's release bars at every level, frozen and ECO, then the hand-off views
# Sign-off compares a release's figures with the record (runs/signoff.csv, within 2%) and writes none, since it
# refuses --record beside --release. The record comes from a make signoff of the same commit, committed first.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release
	$(MAKE) -j4 --no-print-directory handoff

signoff-levels: signoff-quad signoff-top signoff-quad-eco signoff-top-eco own-checks own-checks-eco

QUAD_SIGNOFF_CORES ?= $(CORES)
TOP_SIGNOFF_CORES ?= $(CORES)

# A level's sign-off runs again when its GDS, its configuration or the pending list is newer than its report, or when
# it ran with other SIGNOFF_ARGS: a finished sign-off writes its arguments beside its report, so that a release run
# does not keep the reports of a run without --release.
signoff_args_equal = [ "$$(cat $(1)/signoff.args 2>/dev/null)" = "$(strip $(SIGNOFF_ARGS))" ]
signoff_args_write = echo "$(strip $(SIGNOFF_ARGS))" > $(1)/signoff.args
signoff_run = if [ $(SIGNOFF_OUT)/$(1)/report.json -nt $(2)/6_final.gds ] && [ $(SIGNOFF_OUT)/$(1)/report.json -nt signoff/$(1).toml ] && \
	  [ $(SIGNOFF_OUT)/$(1)/report.json -nt signoff/pending ] && $(call signoff_args_equal,$(SIGNOFF_OUT)/$(1)); then \
	  echo "Sign-off of $(1) is newer than its database: $$(tail -1 $(SIGNOFF_OUT)/$(1)/signoff.log)"; \
	else \
	  mkdir -p $(SIGNOFF_OUT) && set -o pipefail && signoff run signoff/$(1).toml -j $(3) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(1) \
	    2>&1 | tee $(SIGNOFF_OUT)/$(1).log && cp $(SIGNOFF_OUT)/$(1).log $(SIGNOFF_OUT)/$(1)/signoff.log && \
	  $(call signoff_args_write,$(SIGNOFF_OUT)/$(1)); \
	fi

signoff-quad: quad-final
	@$(call signoff_run,roi_quad,$(QUAD_RESULTS),$(QUAD_SIGNOFF_CORES))

signoff-top: top-final signoff-quad
	@$(call signoff_run,roi_top,$(TOP_RESULTS),$(TOP_SIGNOFF_CORES))

# The project's own checks of what sign-off does not measure
# Each waits for the databases or for sign-off's parasitics that it reads, so that they can run beside the flow.
own-checks: reset-x scan-shift flat-timing utilization hold-buffers idle-power tm2-spacing clock-report banned-cells \
  footprint floorplan

reset-x:
	bash scripts/check_reset_x.sh

# Each level's placed database against the floorplan targets, once the level is final, so that the check reads no
# stage that the flow is writing
floorplan: quad-final top-final
	$(call floorplan_check,$(QUAD_FLOW),roi_quad,$(QUAD_RESULTS))
	$(call floorplan_check,$(TOP_FLOW),roi_top,$(TOP_RESULTS))

scan-shift: signoff-quad signoff-top
	bash tests/scan_shift.sh $(QUAD_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb

flat-timing: $(SRAM_VIEWS) signoff-quad signoff-top
	bash scripts/flat_timing.sh

utilization: quad-final top-final
	CHECK_DB=$(QUAD_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_utilization.tcl
	CHECK_DB=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_utilization.tcl

hold-buffers: quad-final top-final
	CHECK_DB=$(QUAD_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_hold_buffers.tcl
	CHECK_DB=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_hold_buffers.tcl

# Cells and area of each level by class at every stage, a report rather than a check
area-growth: quad-final top-final
	AREA_RESULTS=$(QUAD_RESULTS) openroad -no_init -exit -threads 1 scripts/area_growth.tcl
	AREA_RESULTS=$(TOP_RESULTS) openroad -no_init -exit -threads 1 scripts/area_growth.tcl

idle-power: signoff-quad signoff-top
	POWER_LEVEL=roi_quad POWER_DB=$(QUAD_RESULTS)/6_final.odb \
	  POWER_SPEF=$(SIGNOFF_OUT)/roi_quad/parasitics/typ_1p20V_25C.spef bash scripts/check_idle_power.sh
	POWER_LEVEL=roi_top POWER_DB=$(TOP_RESULTS)/6_final.odb POWER_QUAD_LIB=$(QUAD_HOME)/abstract/roi_quad_typ.lib \
	  POWER_SPEF=$(SIGNOFF_OUT)/roi_top/parasitics/typ_1p20V_25C.spef bash scripts/check_idle_power.sh

tm2-spacing: top-final
	$(PYTHON_EXE) scripts/tm2_spacing.py $(TOP_RESULTS)/6_final.gds

clock-report: $(SRAM_VIEWS) signoff-quad signoff-top
	SPEF_SLOW=$(SIGNOFF_OUT)/roi_quad/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(SIGNOFF_OUT)/roi_quad/parasitics/fast_1p32V_m40C.spef WORK=build/clock_report/roi_quad \
	  bash scripts/clock_report.sh $(QUAD_RESULTS)/6_final.odb constraints/roi_quad.func.sdc constraints/roi_quad.shift.sdc
	SPEF_SLOW=$(SIGNOFF_OUT)/roi_top/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(SIGNOFF_OUT)/roi_top/parasitics/fast_1p32V_m40C.spef WORK=build/clock_report/roi_top \
	  BLOCK_LIBERTY_SLOW=$(QUAD_HOME)/abstract/roi_quad_slow.lib BLOCK_LIBERTY_FAST=$(QUAD_HOME)/abstract/roi_quad_fast.lib \
	  bash scripts/clock_report.sh $(TOP_RESULTS)/6_final.odb constraints/roi_top.func.sdc constraints/roi_top.shift.sdc

# The same checks on the ECO levels
# They read the ECO sign-off's parasitics, which carry the updated extraction rules, with the kit's Liberty, since the
# update changes only wire capacitance and the don't-use list. The reset check reads only the RTL, which the ECO keeps.
own-checks-eco: scan-shift-eco flat-timing-eco utilization-eco hold-buffers-eco idle-power-eco tm2-spacing-eco \
  clock-report-eco banned-cells footprint-eco

# Read the chain lists of the frozen levels, since the ECO keeps every chain and copies no list
scan-shift-eco: signoff-quad-eco signoff-top-eco
	bash tests/scan_shift.sh --work build/scan_shift-eco \
	  --quad-parasitics $(SIGNOFF_OUT)/roi_quad_eco/parasitics --top-parasitics $(SIGNOFF_OUT)/roi_top_eco/parasitics \
	  --quad-chains $(FROZEN_QUAD)/results/scan_chains.txt --top-chains $(FROZEN_TOP)/results/scan_chains.txt \
	  $(ECO_QUAD_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.odb

flat-timing-eco: $(SRAM_VIEWS) signoff-quad-eco signoff-top-eco
	QUAD_OUT=$(SIGNOFF_OUT)/roi_quad_eco TOP_OUT=$(SIGNOFF_OUT)/roi_top_eco WORK=build/flat_timing-eco \
	  bash scripts/flat_timing.sh

utilization-eco: quad-eco top-eco
	CHECK_DB=$(ECO_QUAD_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_utilization.tcl
	CHECK_DB=$(ECO_TOP_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_utilization.tcl

hold-buffers-eco: quad-eco top-eco
	CHECK_DB=$(ECO_QUAD_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_hold_buffers.tcl
	CHECK_DB=$(ECO_TOP_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_hold_buffers.tcl

idle-power-eco: signoff-quad-eco signoff-top-eco
	POWER_LEVEL=roi_quad POWER_DB=$(ECO_QUAD_RESULTS)/6_final.odb POWER_OUT=build/idle_power/roi_quad-eco \
	  POWER_SPEF=$(SIGNOFF_OUT)/roi_quad_eco/parasitics/typ_1p20V_25C.spef bash scripts/check_idle_power.sh
	POWER_LEVEL=roi_top POWER_DB=$(ECO_TOP_RESULTS)/6_final.odb POWER_OUT=build/idle_power/roi_top-eco \
	  POWER_QUAD_LIB=$(ECO_QUAD_HOME)/abstract/roi_quad_typ.lib \
	  POWER_SPEF=$(SIGNOFF_OUT)/roi_top_eco/parasitics/typ_1p20V_25C.spef bash scripts/check_idle_power.sh

tm2-spacing-eco: top-eco
	$(PYTHON_EXE) scripts/tm2_spacing.py $(ECO_TOP_RESULTS)/6_final.gds

clock-report-eco: $(SRAM_VIEWS) signoff-quad-eco signoff-top-eco
	SPEF_SLOW=$(SIGNOFF_OUT)/roi_quad_eco/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(SIGNOFF_OUT)/roi_quad_eco/parasitics/fast_1p32V_m40C.spef WORK=build/clock_report/roi_quad-eco \
	  bash scripts/clock_report.sh $(ECO_QUAD_RESULTS)/6_final.odb constraints/roi_quad.func.sdc constraints/roi_quad.shift.sdc
	SPEF_SLOW=$(SIGNOFF_OUT)/roi_top_eco/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(SIGNOFF_OUT)/roi_top_eco/parasitics/fast_1p32V_m40C.spef WORK=build/clock_report/roi_top-eco \
	  BLOCK_LIBERTY_SLOW=$(ECO_QUAD_HOME)/abstract/roi_quad_slow.lib \
	  BLOCK_LIBERTY_FAST=$(ECO_QUAD_HOME)/abstract/roi_quad_fast.lib \
	  bash scripts/clock_report.sh $(ECO_TOP_RESULTS)/6_final.odb constraints/roi_top.func.sdc constraints/roi_top.shift.sdc

# Footprint of each level against its reference: outline, pins and their order, supply feed points and macros
# equal, so that a later release's views drop in for the reference's. The partition's reference was written by
# footprint-reference from the final database of a rebuild of tag v1.0. The top's was written from the placed top of
# the layout with 29.76 um channels, since its outline and every pin east of the west edge moved with them.
FOOTPRINT_REFERENCE = runs/footprint
footprint: quad-final top-final
	bash scripts/check_footprint.sh roi_quad $(QUAD_RESULTS)/6_final.odb $(FOOTPRINT_REFERENCE)/roi_quad.txt
	bash scripts/check_footprint.sh roi_top $(TOP_RESULTS)/6_final.odb $(FOOTPRINT_REFERENCE)/roi_top.txt

footprint-eco: quad-eco top-eco
	bash scripts/check_footprint.sh roi_quad $(ECO_QUAD_RESULTS)/6_final.odb $(FOOTPRINT_REFERENCE)/roi_quad.txt
	bash scripts/check_footprint.sh roi_top $(ECO_TOP_RESULTS)/6_final.odb $(FOOTPRINT_REFERENCE)/roi_top.txt

footprint-reference:
	bash scripts/check_footprint.sh --write $(QUAD_RESULTS)/6_final.odb $(FOOTPRINT_REFERENCE)/roi_quad.txt
	bash scripts/check_footprint.sh --write $(TOP_RESULTS)/6_final.odb $(FOOTPRINT_REFERENCE)/roi_top.txt

# A moved pin must fail the footprint check; outside CI, on the final databases
footprint-test: quad-final
	bash tests/footprint.sh roi_quad $(QUAD_RESULTS)/6_final.odb $(FOOTPRINT_REFERENCE)/roi_quad.txt

# Channels and margins over 30 um must fail the floorplan check; outside CI, on the placed top
floorplan-test: top-place
	bash tests/floorplan.sh $(TOP_RESULTS)/3_place.odb

# Bad inputs that the own checks must reject; the layout cases need a final partition
own-checks-test:
	bash tests/tm2_spacing.sh
	bash scripts/check_reset_x.sh --self-test
	bash tests/route_markers.sh

clean:
	rm -rf build/flow build/signoff

# Layout pictures for the record, from the placed and final databases
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/save_picture.tcl

pictures:
	PICTURE_DB=$(QUAD_RESULTS)/3_place.odb PICTURE_FILE=runs/roi_quad_placed.png PICTURE_RESOLUTION=3.0 $(PICTURE)
	PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_FILE=runs/roi_top_placed.png PICTURE_RESOLUTION=8.0 $(PICTURE)
	PICTURE_DB=$(QUAD_RESULTS)/6_final.odb PICTURE_FILE=runs/roi_quad_routed.png PICTURE_RESOLUTION=3.0 $(PICTURE)
	PICTURE_DB=$(TOP_RESULTS)/6_final.odb PICTURE_FILE=runs/roi_top_routed.png PICTURE_RESOLUTION=8.0 $(PICTURE)

# Partition at 2, 3 and 4 pixels per cycle, outside sign-off since it sets parameters
quad-widths:
	bash tests/quad_widths.sh

# Directed cases of a tag wrap over an undecided slot and of a commit pending across slots
directed:
	bash tests/directed.sh
