# Abutilon-ROI build

SHELL := /bin/bash
CORES ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: all ci bench mutants early-quad early-top model clean pictures quad-widths

all: ci

include flow/flow.mk

# Function checks on the RTL
bench:
	signoff run signoff/roi_top.toml --only lock,design,bench -j $(CORES) --out $(SIGNOFF_OUT)/bench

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
ci: bench mutants quad-widths early-quad early-top

clean:
	rm -rf build/flow build/signoff

# Layout pictures for the record, from the placed databases
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/save_picture.tcl

pictures:
	PICTURE_DB=$(QUAD_RESULTS)/3_place.odb PICTURE_FILE=runs/roi_quad_placed.png PICTURE_RESOLUTION=3.0 $(PICTURE)
	PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_FILE=runs/roi_top_placed.png PICTURE_RESOLUTION=8.0 $(PICTURE)

# Partition at 2, 3 and 4 pixels per cycle, outside sign-off since it sets parameters
quad-widths:
	bash tests/quad_widths.sh
