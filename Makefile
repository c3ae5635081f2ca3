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
CTS_DIR       := $(FLOW_DIR)/cts
ROUTE_DIR     := $(FLOW_DIR)/route
ECO_DIR       := $(FLOW_DIR)/eco
GDS_DIR       := $(FLOW_DIR)/gds
PICTURE       := doc/layout_placed.png
PICTURE_ROUTED := doc/layout_routed.png
SIGNOFF_TOML  := signoff/oruro_pgo.toml

.PHONY: all flow synth floorplan grid scan place cts route balance eco gds picture picture-routed check-floorplan early ci FORCE

all: flow gds picture picture-routed

flow: eco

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
	$(call stamp,$(SCAN_DIR)/scan.odb $(FUNC_SDC) $(BUS_PLAN) flow/place.tcl flow/stitch.tcl flow/settings.tcl flow/config.mk)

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

# The routed picture shows the M6 and M7 wires of the bank buses and the clock trunk.
picture-routed: $(PICTURE_ROUTED)

$(PICTURE_ROUTED): $(ECO_DIR)/eco.def flow/picture.tcl
	@echo "flow: routed picture"
	@PICTURE_DEF=$< PICTURE_PNG=$(ECO_DIR)/layout_full.png PICTURE_LAYERS="M6 M7" $(VIEW_RUN) flow/picture.tcl \
	    > $(ECO_DIR)/picture.log 2>&1 || { tail -n 20 $(ECO_DIR)/picture.log; exit 1; }
	@mkdir -p $(@D)
	convert $(ECO_DIR)/layout_full.png -resize 1100x -strip $@

# ---- checks ---------------------------------------------------------------

check-floorplan: $(PLACE_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/place.def --settings flow/settings.tcl \
	    --limits signoff/oruro_pgo.limits.toml --lefs $(CELL_LEFS) $(MACRO_LEFS) --chains $(PLACE_DIR)/chains.tsv

early: $(PLACE_DIR)/place.odb
	signoff run $(SIGNOFF_TOML) --early $(PLACE_DIR)/place.def

# ---- routed design check --------------------------------------------------

ROUTE_CHECK_DIR     ?= $(FLOW_DIR)/route_check
ROUTE_CHECK_DB      ?= $(ECO_DIR)/eco.odb
ROUTE_CHECK_SPEF    ?= $(ECO_DIR)/eco.spef
ROUTE_CHECK_DRC     ?= $(ECO_DIR)/drc.rpt
ROUTE_CHECK_SDC     ?= $(FUNC_SDC)
ROUTE_CHECK_PENDING ?= signoff/pending

.PHONY: check-route

# The run passes only with its report complete and every item passed.
check-route: $(ECO_DIR)/eco.odb
	@mkdir -p $(ROUTE_CHECK_DIR)
	@rm -f $(ROUTE_CHECK_DIR)/check_route.rpt
	@ROUTE_CHECK_DESIGN=$(ROUTE_CHECK_DB) ROUTE_CHECK_SPEF=$(ROUTE_CHECK_SPEF) ROUTE_CHECK_DRC=$(ROUTE_CHECK_DRC) \
	    ROUTE_CHECK_SDC=$(ROUTE_CHECK_SDC) ROUTE_CHECK_PENDING=$(ROUTE_CHECK_PENDING) ROUTE_CHECK_DIR=$(ROUTE_CHECK_DIR) \
	    $(PNR_RUN) scripts/check_route.tcl > $(ROUTE_CHECK_DIR)/check_route.log 2>&1; status=$$?; \
	    if [ -f $(ROUTE_CHECK_DIR)/check_route.rpt ]; then cat $(ROUTE_CHECK_DIR)/check_route.rpt; fi; \
	    if [ $$status -ne 0 ] || ! grep -qx "route check: 8 passed, 0 failed" $(ROUTE_CHECK_DIR)/check_route.rpt 2>/dev/null; then \
	        grep -q "^route check:" $(ROUTE_CHECK_DIR)/check_route.rpt 2>/dev/null || tail -n 20 $(ROUTE_CHECK_DIR)/check_route.log; \
	        echo "check-route: FAILED (exit $$status)"; exit 1; fi

# ---- plan checks ----------------------------------------------------------

PLAN_DIR      := build/plan
BUS_PLAN      := flow/bus_plan.csv
PLAN_CORNERS  := SS TT FF

# The latest database is checked: routed if there is one, else placed (bus
# plan) or after the tree (clock report).
PLAN_DB       ?= $(firstword $(wildcard $(ECO_DIR)/eco.odb) $(PLACE_DIR)/place.odb)
PLAN_SPEF     ?= $(if $(filter $(ECO_DIR)/eco.odb,$(PLAN_DB)),$(wildcard $(ECO_DIR)/eco.spef))
CLOCK_DB      ?= $(firstword $(wildcard $(ECO_DIR)/eco.odb $(CTS_DIR)/cts.odb) $(PLACE_DIR)/place.odb)
CLOCK_SPEF    ?= $(if $(filter $(ECO_DIR)/eco.odb,$(CLOCK_DB)),$(wildcard $(ECO_DIR)/eco.spef))

.PHONY: bus-plan clock-report cell-growth pin-table bus-plan-table

# The pin table of the integration notes, from the routed DEF, and the routed
# bus plan table of the bus plan document, from the bus plan check. Both name
# the run they come from.
DOC_RUN       ?= R19

pin-table: $(ECO_DIR)/eco.def scripts/pin_table.py
	python3 scripts/pin_table.py $(ECO_DIR)/eco.def doc/pins.rst $(DOC_RUN)

bus-plan-table: bus-plan
	@{ echo "Generated by make bus-plan-table from the bus plan check of run $(DOC_RUN). Do not edit."; \
	    echo; sed -n '/^table/,$$p' $(PLAN_DIR)/bus_plan.rpt; } > doc/bus_plan_routed.txt

# Routed cells by class against the synthesized count.
cell-growth: $(ECO_DIR)/eco.odb $(SYNTH_DIR)/synth.v
	@mkdir -p $(PLAN_DIR)
	@rm -f $(PLAN_DIR)/cell_growth.rpt
	@GROWTH_DB=$(ECO_DIR)/eco.odb GROWTH_SYNTH=$(SYNTH_DIR)/synth.v GROWTH_REPORT=$(PLAN_DIR)/cell_growth.rpt \
	    $(PNR_RUN) scripts/cell_growth.tcl > $(PLAN_DIR)/cell_growth.log 2>&1; status=$$?; \
	    if [ -f $(PLAN_DIR)/cell_growth.rpt ]; then cat $(PLAN_DIR)/cell_growth.rpt; else tail -n 20 $(PLAN_DIR)/cell_growth.log; fi; \
	    exit $$status

bus-plan: $(PLAN_DB) $(BUS_PLAN)
	@mkdir -p $(PLAN_DIR)
	@rm -f $(PLAN_DIR)/bus_plan.rpt
	@BUS_PLAN_DESIGN=$(PLAN_DB) BUS_PLAN_TABLE=$(BUS_PLAN) BUS_PLAN_SPEF=$(PLAN_SPEF) \
	    BUS_PLAN_REPORT=$(PLAN_DIR)/bus_plan.rpt $(PNR_RUN) scripts/check_bus_plan.tcl \
	    > $(PLAN_DIR)/bus_plan.log 2>&1; status=$$?; \
	    if [ -f $(PLAN_DIR)/bus_plan.rpt ]; then cat $(PLAN_DIR)/bus_plan.rpt; else tail -n 20 $(PLAN_DIR)/bus_plan.log; fi; \
	    exit $$status

# One session a corner, since the timer mixes corners that are loaded together.
clock-report: $(CLOCK_DB)
	@mkdir -p $(PLAN_DIR)
	@rm -f $(PLAN_DIR)/clock.rpt $(foreach corner,$(PLAN_CORNERS),$(PLAN_DIR)/clock_$(corner).txt)
	@for corner in $(PLAN_CORNERS); do \
	    CLOCK_DESIGN=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	        CLOCK_FIGURES=$(PLAN_DIR)/clock_$$corner.txt $(PNR_RUN) scripts/clock_report.tcl \
	        > $(PLAN_DIR)/clock_$$corner.log 2>&1 || { tail -n 20 $(PLAN_DIR)/clock_$$corner.log; exit 1; }; \
	done
	@CLOCK_SUMMARY="$(foreach corner,$(PLAN_CORNERS),$(PLAN_DIR)/clock_$(corner).txt)" CLOCK_REPORT=$(PLAN_DIR)/clock.rpt \
	    $(PNR_RUN) scripts/clock_report.tcl > $(PLAN_DIR)/clock.log 2>&1; status=$$?; \
	    if [ -f $(PLAN_DIR)/clock.rpt ]; then cat $(PLAN_DIR)/clock.rpt; else tail -n 20 $(PLAN_DIR)/clock.log; fi; \
	    exit $$status

# ---- equivalence ----------------------------------------------------------

# The latest netlist of the flow is checked: routed if there is one, else placed.
EQUIV_NETLIST ?= $(firstword $(wildcard $(ECO_DIR)/eco.v) $(PLACE_DIR)/place.v)
EQUIV_DIR     ?= $(FLOW_DIR)/equiv
EQUIV_BUDGET  ?= 1200

# Scan is held off. The RTL ties the scan outputs to zero, so they leave both
# designs. The stages of synthesis guide the search.
EQUIV_CLOCKS  := clk ring_clk
EQUIV_HELD    := scan_en=0
EQUIV_REMOVED := scan_out

.PHONY: equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/synth.v
	@EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_HELD_INPUTS="$(EQUIV_HELD)" EQUIV_REMOVED_OUTPUTS="$(EQUIV_REMOVED)" \
	    EQUIV_HINTS=$(SYNTH_DIR)/stages EQUIV_BUDGET_S=$(EQUIV_BUDGET) $(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR)

# ---- tests ----------------------------------------------------------------

SIGNOFF_OUT   := build/signoff

.PHONY: test-model test-units bench mutants coverage cases full-job sram-writes update-rate

test-model:
	python3 -m pytest -q -p no:cacheprovider model/

test-units:
	bash tests/unit/fp/run.sh
	bash tests/unit/store/run.sh
	bash tests/unit/io/run.sh

# ---- scan shift and reset tests -------------------------------------------

# The shift test takes the placed netlist by default. The routed one is given
# as SCAN_NETLIST (make scan-shift SCAN_NETLIST=$(ECO_DIR)/eco.v), and
# keeps the chains of the placement.
SCAN_NETLIST  ?= $(PLACE_DIR)/place.v
SCAN_CHAINS   ?= $(PLACE_DIR)/chains.tsv

.PHONY: scan-shift xprop

scan-shift: $(SCAN_NETLIST)
	bash tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(FLOW_DIR)/scan_shift

$(PLACE_DIR)/place.v: $(PLACE_DIR)/place.odb
	NETLIST_DB=$< NETLIST=$@ $(PNR_RUN) tests/scan/netlist.tcl > $(PLACE_DIR)/netlist.log 2>&1

# The reset test takes the synthesized netlist, or an RTL folder as XPROP_DESIGN.
XPROP_DESIGN  ?= $(SYNTH_DIR)/synth.v

xprop: $(XPROP_DESIGN)
	bash tests/xprop/run.sh $(XPROP_DESIGN) $(FLOW_DIR)/xprop

bench:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_TOML) --only mutants -j 8 --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_TOML) --only coverage --out $(SIGNOFF_OUT)/coverage

cases:
	python3 model/gen_cases.py

# The 256-pose job that fills all 1,020 store slots takes about two minutes of
# simulation, so it runs with the sign-off and not in the bench or in CI.
full-job:
	bash tests/full_job/run.sh

# The ten bench runs with a checker bound to the SRAM macros, which the sign-off
# bench may not hold, so it counts for neither coverage nor mutants.
sram-writes:
	bash tests/sram_writes/run.sh

# The rate jobs at the built lanes take about 20 s of simulation each, too long for
# the bench, so they run here beside the jobs of a bench built at six lanes. The
# full-rate jobs also bound JOB_CYCLES by the figures of tests/update_rate/reference.txt,
# which update-rate-reference writes from the RTL of an earlier commit (it needs the
# repository's history and stays out of CI). update-rate-probe reports how far ahead
# the descriptor walk is when each column's stream starts.
.PHONY: update-rate-reference update-rate-probe

update-rate:
	bash tests/update_rate/run.sh

update-rate-reference:
	sh tests/update_rate/reference.sh

update-rate-probe:
	sh tests/update_rate/walk_probe.sh

# ---- hand-off views -------------------------------------------------------

HANDOFF_DIR      ?= build/handoff
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_LIBS_SS  := $(LIB_FILES)
HANDOFF_LIBS_TT  := $(subst _SS_,_TT_,$(LIB_FILES))
HANDOFF_LIBS_FF  := $(FAST_LIB_FILES)
HANDOFF_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_GDS      := $(HANDOFF_DIR)/$(DESIGN_TOP).gds
HANDOFF_LEF      := $(HANDOFF_DIR)/$(DESIGN_TOP).lef
HANDOFF_NETLIST  := $(HANDOFF_DIR)/$(DESIGN_TOP).v
HANDOFF_MODELS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_SPEFS    := $(HANDOFF_MODELS:.lib=.spef)
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(mode)_$(corner).sdc))

.PHONY: handoff

handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF_NETLIST) $(HANDOFF_SDCS)

# One session a corner extracts the SPEF and writes the timing model. The SS
# session also writes the abstract.
define handoff_session
	@echo "handoff: $(1) parasitics and model"
	@mkdir -p $(HANDOFF_DIR)/run
	@HANDOFF_CORNER=$(1) HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(1))" HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_DB=$(ECO_DIR)/eco.odb HANDOFF_RULES=$(HANDOFF_RULES) $(2) $(PNR_RUN) flow/handoff.tcl \
	    > $(HANDOFF_DIR)/run/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/run/$(1).log; exit 1; }
endef

HANDOFF_INPUTS   := $(ECO_DIR)/eco.odb $(FUNC_SDC) flow/handoff.tcl flow/config.mk

$(HANDOFF_DIR)/$(DESIGN_TOP)_SS.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef $(HANDOFF_LEF) &: $(HANDOFF_INPUTS)
	$(call handoff_session,SS,HANDOFF_LEF=$(HANDOFF_LEF))

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(HANDOFF_INPUTS)
	$(call handoff_session,$*)

# The plain SDC of a mode and corner is written from the mode's constraints
# on the corner's parasitics, then read back in a fresh session.
define handoff_sdc
	@echo "handoff: $(notdir $@)"
	@mkdir -p $(HANDOFF_DIR)/run
	@HANDOFF_CORNER=$(2) HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(2))" HANDOFF_DB=$(ECO_DIR)/eco.odb \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef HANDOFF_MODE_SDC=$(1) HANDOFF_SDC=$@ \
	    $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/run/$(basename $(@F)).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/run/$(basename $(@F)).log; exit 1; }
	@SDC_CHECK_FILE=$@ SDC_CHECK_LIB_FILES="$(HANDOFF_LIBS_$(2))" SDC_CHECK_DB=$(ECO_DIR)/eco.odb \
	    $(PNR_RUN) scripts/check_handoff_sdc.tcl > $(HANDOFF_DIR)/run/$(basename $(@F))_read.log 2>&1; status=$$?; \
	    grep -A 20 "^sdc check:" $(HANDOFF_DIR)/run/$(basename $(@F))_read.log \
	    || tail -n 20 $(HANDOFF_DIR)/run/$(basename $(@F))_read.log; exit $$status
endef

HANDOFF_SDC_INPUTS := $(ECO_DIR)/eco.odb flow/handoff_sdc.tcl scripts/check_handoff_sdc.tcl

$(HANDOFF_DIR)/func_%.sdc: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef $(FUNC_SDC) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$(FUNC_SDC),$*)

$(HANDOFF_DIR)/shift_%.sdc: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef $(SHIFT_SDC) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$(SHIFT_SDC),$*)

$(HANDOFF_GDS): $(GDS_DIR)/$(DESIGN_TOP).gds
$(HANDOFF_NETLIST): $(ECO_DIR)/eco.v

$(HANDOFF_GDS) $(HANDOFF_NETLIST):
	@mkdir -p $(@D)
	cp $< $@

# ---- hand-off checks --------------------------------------------------------

# Each input can be replaced on the command line, to see a check fail on a
# bad copy (HANDOFF_CHECK_LEF, HANDOFF_CHECK_MODEL_SS and so on).
HANDOFF_CHECK_DIR     ?= $(HANDOFF_DIR)/check
HANDOFF_CHECK_LEF     ?= $(HANDOFF_LEF)
HANDOFF_CHECK_GDS     ?= $(HANDOFF_GDS)
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_NETLIST)
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_CHECK_MODEL_$(corner) ?= $(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib))

# Largest difference of port slack allowed between a model and the flat
# design, derived in the integration notes.
HANDOFF_TOLERANCE_PS  := 12

HANDOFF_CHECKS        := handoff-check-abstract handoff-check-models handoff-check-netlist

.PHONY: handoff-check $(HANDOFF_CHECKS)

handoff-check:
	@passed=0; failed=0; \
	for step in $(HANDOFF_CHECKS); do \
	    echo "handoff-check: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "handoff-check: $$step passed"; \
	    else failed=$$((failed + 1)); echo "handoff-check: $$step FAILED"; fi; \
	done; \
	echo "handoff-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

handoff-check-abstract: $(HANDOFF_CHECK_LEF) $(HANDOFF_CHECK_GDS) $(ECO_DIR)/eco.def
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/check_abstract.py --lef $(HANDOFF_CHECK_LEF) --def $(ECO_DIR)/eco.def \
	    --gds $(HANDOFF_CHECK_GDS) --settings flow/settings.tcl --report $(HANDOFF_CHECK_DIR)/abstract.rpt

# Per corner, the flat design is timed with the sign-off constraints and with
# the hand-off SDC, and the model with the hand-off SDC alone.
define port_slacks
	PORT_VIEW=$(1) PORT_SLACKS=$(HANDOFF_CHECK_DIR)/$(2)_$(3).tsv PORT_LIB_FILES="$(HANDOFF_LIBS_$(3))" \
	    PORT_DB=$(ECO_DIR)/eco.odb PORT_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(3).spef \
	    PORT_MODEL=$(HANDOFF_CHECK_MODEL_$(3)) PORT_NETLIST=$(HANDOFF_NETLIST) PORT_SDC=$(4) \
	    $(PNR_RUN) scripts/port_slacks.tcl > $(HANDOFF_CHECK_DIR)/$(2)_$(3).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_CHECK_DIR)/$(2)_$(3).log; exit 1; }
endef

define model_corner
	@echo "handoff-check-models: $(1)"
	@$(call port_slacks,flat,flat_signoff,$(1),$(FUNC_SDC))
	@$(call port_slacks,flat,flat_handoff,$(1),$(HANDOFF_DIR)/func_$(1).sdc)
	@$(call port_slacks,model,model,$(1),$(HANDOFF_DIR)/func_$(1).sdc)

endef

handoff-check-models: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_MODEL_$(corner)) \
                        $(HANDOFF_DIR)/func_$(corner).sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef) $(HANDOFF_NETLIST)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@rm -f $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(foreach view,flat_signoff flat_handoff model,$(HANDOFF_CHECK_DIR)/$(view)_$(corner).tsv))
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call model_corner,$(corner)))
	python3 scripts/check_models.py --corners $(HANDOFF_CHECK_CORNERS) --slacks $(HANDOFF_CHECK_DIR) \
	    --sdc $(HANDOFF_DIR) --limits signoff/oruro_pgo.limits.toml --tolerance $(HANDOFF_TOLERANCE_PS) \
	    --report $(HANDOFF_CHECK_DIR)/models.rpt

handoff-check-netlist: $(HANDOFF_CHECK_NETLIST)
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(HANDOFF_CHECK_NETLIST) EQUIV_DIR=$(HANDOFF_CHECK_DIR)/equiv

# ---- sign-off ---------------------------------------------------------------

# The whole sign-off of the routed block, then the project's own checks of what
# it does not measure: equivalence of the routed netlist, scan shift through
# every chain, the reset test, clock skew and insertion from the corner pin,
# the bus plan, the floorplan targets, the bank latencies of the store
# testbench, the full-capacity job and the hand-off views.
SIGNOFF_OWN   := equiv scan-shift-routed xprop clock-report bus-plan check-floorplan check-route store-latency full-job \
                 handoff-check

# The whole sign-off records its figures in runs/signoff.csv.
SIGNOFF_JOBS  ?= 12

.PHONY: signoff signoff-own scan-shift-routed store-latency

scan-shift-routed: $(ECO_DIR)/eco.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_DIR)/eco.v

store-latency:
	bash tests/unit/store/run.sh

signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_TOML) --record -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

signoff-own:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_OWN); do \
	    echo "signoff: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	    else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: own checks $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- continuous integration -----------------------------------------------

CI_DIR        := build/ci

# The simulation steps and the layout steps run side by side, each group in
# order, and every step runs so that one report shows all failures.
CI_SIM_STEPS    := test-model test-units bench sram-writes update-rate coverage mutants
CI_LAYOUT_STEPS := flow check-route check-floorplan equiv scan-shift-routed xprop early

.PHONY: ci ci-sim ci-layout

ci-sim ci-layout:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(if $(filter ci-sim,$@),$(CI_SIM_STEPS),$(CI_LAYOUT_STEPS)); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed $$failed" > $(CI_DIR)/$@.count

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.count
	@$(MAKE) --no-print-directory ci-sim > $(CI_DIR)/sim.log 2>&1 & \
	$(MAKE) --no-print-directory ci-layout > $(CI_DIR)/layout.log 2>&1 & \
	wait; \
	cat $(CI_DIR)/sim.log $(CI_DIR)/layout.log; \
	passed=0; failed=0; \
	for group in ci-sim ci-layout; do \
	    if [ -f $(CI_DIR)/$$group.count ]; then read p f < $(CI_DIR)/$$group.count; \
	    else p=0; f=1; echo "ci: $$group left no count"; fi; \
	    passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- clock tree -----------------------------------------------------------

cts: $(CTS_DIR)/cts.odb

# CLOCK_TREE = sinks builds the tree from the sink locations (flow/cts_sinks.tcl)
# in place of the trunk, H-tree and builder trees. Give it a FLOW_DIR of its own.
CLOCK_TREE ?= trunk
export CLOCK_TREE
CTS_SCRIPT := $(if $(filter sinks,$(CLOCK_TREE)),flow/cts_sinks.tcl,flow/cts.tcl)

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.odb $(FUNC_SDC) $(CTS_SCRIPT) flow/clock_wires.tcl flow/reports.tcl flow/settings.tcl flow/config.mk $(PNR_HOOKS))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha
	$(call run_stage,cts,STAGE_DIR=$(@D) STAGE_INPUT=$(PLACE_DIR)/place.odb $(PNR_RUN) $(CTS_SCRIPT))

# ---- routing --------------------------------------------------------------

route: $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$(CTS_DIR)/cts.odb $(FUNC_SDC) flow/route.tcl flow/nets.tcl flow/clock_wires.tcl flow/reports.tcl flow/settings.tcl flow/config.mk $(PNR_HOOKS))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha
	$(call run_stage,route,STAGE_DIR=$(@D) STAGE_INPUT=$(CTS_DIR)/cts.odb $(PNR_RUN) flow/route.tcl)

$(ROUTE_DIR)/route.def $(ROUTE_DIR)/route.v $(ROUTE_DIR)/route.spef: $(ROUTE_DIR)/route.odb

# ---- clock balance ----------------------------------------------------------

# The tree from the sink locations is sized again on the routed extraction
# (flow/clock_balance.tcl), and the ECO starts from that database.
BALANCE_DIR   := $(FLOW_DIR)/balance

balance: $(BALANCE_DIR)/balance.odb

$(BALANCE_DIR)/inputs.sha: $(ROUTE_DIR)/route.odb FORCE
	$(call stamp,$(ROUTE_DIR)/route.odb $(ROUTE_DIR)/route.spef $(FUNC_SDC) flow/clock_balance.tcl flow/nets.tcl flow/reports.tcl flow/settings.tcl flow/config.mk $(PNR_HOOKS))

$(BALANCE_DIR)/balance.odb: $(BALANCE_DIR)/inputs.sha
	$(call run_stage,balance,STAGE_DIR=$(@D) STAGE_INPUT=$(ROUTE_DIR)/route.odb STAGE_SPEF=$(ROUTE_DIR)/route.spef $(PNR_RUN) flow/clock_balance.tcl)

$(BALANCE_DIR)/balance.spef: $(BALANCE_DIR)/balance.odb

# ---- ECO ------------------------------------------------------------------

ECO_INPUT     := $(if $(filter sinks,$(CLOCK_TREE)),$(BALANCE_DIR)/balance,$(ROUTE_DIR)/route)

eco: $(ECO_DIR)/eco.odb

$(ECO_DIR)/inputs.sha: $(ECO_INPUT).odb FORCE
	$(call stamp,$(ECO_INPUT).odb $(ECO_INPUT).spef $(FUNC_SDC) flow/eco.tcl flow/nets.tcl flow/reports.tcl flow/settings.tcl flow/config.mk $(PNR_HOOKS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha
	$(call run_stage,eco,STAGE_DIR=$(@D) STAGE_INPUT=$(ECO_INPUT).odb STAGE_SPEF=$(ECO_INPUT).spef $(PNR_RUN) flow/eco.tcl)

$(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco.spef: $(ECO_DIR)/eco.odb

# ---- GDS ------------------------------------------------------------------

gds: $(GDS_DIR)/$(DESIGN_TOP).gds

$(GDS_DIR)/$(DESIGN_TOP).gds: $(ECO_DIR)/eco.def flow/gds.py
	@echo "flow: gds"
	@mkdir -p $(@D)
	@GDS_DEF=$< GDS_OUT=$@ klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/gds.log; exit 1; }
