# ---------------------------------------------------------------------------
# Makefile : synthesis, layout and check targets
# ---------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

FLOW_DIR      ?= build/flow
SYNTH_DIR     := $(FLOW_DIR)/synth
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
GRID_DIR      := $(FLOW_DIR)/grid
SCAN_DIR      := $(FLOW_DIR)/scan
PLACE_DIR     := $(FLOW_DIR)/place
PICTURE       := doc/layout_placed.png
SIGNOFF_TOML  := signoff/oruro_pgo.toml

.PHONY: all flow synth floorplan grid scan place picture check-floorplan early ci FORCE

all: flow picture

flow: place

# ---- stamps ---------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Each stamp
# holds the hashes of its inputs and is rewritten only when they differ, so
# its date moves only then.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "flow: $(1)"
	@$(2) > $(@D)/$(1).log 2>&1 || { tail -n 20 $(@D)/$(1).log; exit 1; }
endef

# ---- synthesis ------------------------------------------------------------

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) flow/config.mk)

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha
	$(call run_stage,synth,$(SYNTH_RUN) $(@D))

# ---- floorplan ------------------------------------------------------------

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/synth.v FORCE
	$(call stamp,$(SYNTH_DIR)/synth.v $(FUNC_SDC) flow/floorplan.tcl flow/settings.tcl flow/config.mk)

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_stage,floorplan,STAGE_DIR=$(@D) SYNTH_NETLIST=$(SYNTH_DIR)/synth.v $(PNR_RUN) flow/floorplan.tcl)

# ---- power grid -----------------------------------------------------------

grid: $(GRID_DIR)/grid.odb

$(GRID_DIR)/inputs.sha: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/floorplan.odb flow/grid.tcl flow/settings.tcl)

$(GRID_DIR)/grid.odb: $(GRID_DIR)/inputs.sha
	$(call run_stage,grid,STAGE_DIR=$(@D) STAGE_INPUT=$(FLOORPLAN_DIR)/floorplan.odb $(PNR_RUN) flow/grid.tcl)

# ---- scan swap ------------------------------------------------------------

scan: $(SCAN_DIR)/scan.odb

$(SCAN_DIR)/inputs.sha: $(GRID_DIR)/grid.odb FORCE
	$(call stamp,$(GRID_DIR)/grid.odb flow/scan.tcl)

$(SCAN_DIR)/scan.odb: $(SCAN_DIR)/inputs.sha
	$(call run_stage,scan,STAGE_DIR=$(@D) STAGE_INPUT=$(GRID_DIR)/grid.odb $(PNR_RUN) flow/scan.tcl)

# ---- placement ------------------------------------------------------------

place: $(PLACE_DIR)/place.odb

$(PLACE_DIR)/inputs.sha: $(SCAN_DIR)/scan.odb FORCE
	$(call stamp,$(SCAN_DIR)/scan.odb $(FUNC_SDC) flow/place.tcl flow/settings.tcl flow/config.mk)

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha
	$(call run_stage,place,STAGE_DIR=$(@D) STAGE_INPUT=$(SCAN_DIR)/scan.odb $(PNR_RUN) flow/place.tcl)

$(PLACE_DIR)/place.def: $(PLACE_DIR)/place.odb

# ---- picture --------------------------------------------------------------

picture: $(PICTURE)

# Cells are drawn only at a fine scale, so the full picture is shrunk after.
$(PICTURE): $(PLACE_DIR)/place.def flow/picture.tcl
	@echo "flow: picture"
	@PICTURE_DEF=$< PICTURE_PNG=$(PLACE_DIR)/layout_full.png $(VIEW_RUN) flow/picture.tcl \
	    > $(PLACE_DIR)/picture.log 2>&1 || { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }
	@mkdir -p $(@D)
	convert $(PLACE_DIR)/layout_full.png -resize 1100x -strip $@

# ---- checks ---------------------------------------------------------------

check-floorplan: $(PLACE_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/place.def --settings flow/settings.tcl \
	    --limits signoff/oruro_pgo.limits.toml --lefs $(CELL_LEFS) $(MACRO_LEFS)

early: $(PLACE_DIR)/place.odb
	signoff run $(SIGNOFF_TOML) --early $(PLACE_DIR)/place.def

# ---- tests ----------------------------------------------------------------

SIGNOFF_OUT   := build/signoff

.PHONY: test-model test-units bench mutants cases

test-model:
	python3 -m pytest -q -p no:cacheprovider model/

test-units:
	bash tests/unit/fp/run.sh
	bash tests/unit/store/run.sh
	bash tests/unit/io/run.sh

bench:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_TOML) --only mutants -j 8 --out $(SIGNOFF_OUT)/mutants

cases:
	python3 model/gen_cases.py

# ---- continuous integration -----------------------------------------------

CI_STEPS      := test-model test-units bench mutants flow check-floorplan early

# Every step runs, so that one report shows all failures; the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
