SHELL := /bin/bash
.DELETE_ON_ERROR:

# DESIGN
DESIGN := cpr
TEST_PHASES ?=
RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
THREADS ?= 8
PYTHON ?= python3

include tools/tools.mk

# IMPLEMENTATION
BUILD_DIR ?= build/flow
SDC_FILE := constraints/cpr_func.sdc
STAMP := $(PYTHON) flow/stamp.py
# The functional constraints take the clock period from design.json, so every stage's stamp holds it too.
FLOW_COMMON := flow/common.tcl $(SDC_FILE) design.json
SETTINGS := flow/settings.tcl:PLATFORM+WIRES+CELL CHOICE
export BUILD_DIR THREADS SDC_FILE

.PHONY: synth floorplan place cts route finish flow early floorplan-check picture clean-flow FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
route: $(BUILD_DIR)/8_droute.odb
finish: $(BUILD_DIR)/$(DESIGN).gds
flow: finish

$(BUILD_DIR)/1_synth.sum: $(RTL_FILES) FORCE
	@mkdir -p $(BUILD_DIR)/synth
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPTS) "flow/settings.tcl:PLATFORM+CELL CHOICE" $(SDC_FILE) design.json \
	  TEST_PHASES=$(TEST_PHASES) $(SYNTH_OPTIONS)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	TEST_PHASES=$(TEST_PHASES) RTL_FILES="$(RTL_FILES)" $(call synthesize,$(BUILD_DIR)/synth)
	cp $(BUILD_DIR)/synth/$(DESIGN).v $@
	$(PYTHON) scripts/cell_count.py $@ --json $(BUILD_DIR)/synth/cell_count.json | tee $(BUILD_DIR)/synth/cell_count.txt

# One rule pair for each layout stage: its stamp holds the checksums of the inputs, the scripts and the
# stage's sections of the settings, and the stage runs again only when that stamp changes.
define layout_stage
$(BUILD_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@$(STAMP) $$@ $(2) flow/$(3).tcl $(FLOW_COMMON) "$(SETTINGS)+$(4)" $(5) \
	  $(wildcard $(HOOK_DIR)/open.tcl $(HOOK_DIR)/$(3).tcl)

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).sum
	$(call run_stage,$(3))
endef

export NETLIST = $(BUILD_DIR)/1_synth.v
$(eval $(call layout_stage,2_floorplan,$(BUILD_DIR)/1_synth.v,floorplan,FLOORPLAN))
$(eval $(call layout_stage,3_pdn,$(BUILD_DIR)/2_floorplan.odb,pdn,POWER GRID))
$(eval $(call layout_stage,4_scan,$(BUILD_DIR)/3_pdn.odb,scan_swap,SCAN))
$(eval $(call layout_stage,5_place,$(BUILD_DIR)/4_scan.odb,place,SCAN+PLACEMENT,flow/scan_stitch.tcl))
$(eval $(call layout_stage,6_cts,$(BUILD_DIR)/5_place.odb,cts,CLOCK TREE))
$(eval $(call layout_stage,7_groute,$(BUILD_DIR)/6_cts.odb,global_route,ROUTING))
$(eval $(call layout_stage,8_droute,$(BUILD_DIR)/7_groute.odb,detail_route,ROUTING))
$(eval $(call layout_stage,9_final,$(BUILD_DIR)/8_droute.odb,finish,ROUTING+FINISHING))

$(BUILD_DIR)/$(DESIGN).gds: $(BUILD_DIR)/9_final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(BUILD_DIR)/9_final.def --out $@

# CHECKS
EARLY_DIR := build/signoff/$(DESIGN).early
early: $(BUILD_DIR)/5_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/5_place.def --out $(EARLY_DIR) -j $(SIGNOFF_JOBS)

floorplan-check: $(BUILD_DIR)/5_place.odb
	$(PYTHON) scripts/floorplan_check.py --def $(BUILD_DIR)/5_place.def --settings flow/settings.tcl \
	  --chains $(BUILD_DIR)/reports/scan_chains.txt --netlist $(BUILD_DIR)/1_synth.v

picture:
	scripts/layout_picture.sh $(lastword $(wildcard $(BUILD_DIR)/5_place.def $(BUILD_DIR)/9_final.def)) \
	  $(BUILD_DIR)/$(DESIGN).png

clean-flow:
	rm -rf $(BUILD_DIR)/*.sum $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/*.spef $(BUILD_DIR)/*.gds \
	  $(BUILD_DIR)/logs $(BUILD_DIR)/reports

FORCE:

# TESTS
# The CI target runs two branches side by side. One runs the model's tests and sign-off's function checks on
# the RTL. The other runs the flow at full size to the routed and filled layout, the early check on the placed
# layout while the tree and routing go on, and then the layout checks that CI must fail on, the project's
# fast checks and the equivalence proof of the final netlist. Each branch pins its own thread counts so that
# the two fit the 15 cores. Each step fails the target on a failure that signoff/pending does not list.
# Unconstrained endpoints and constraints that match nothing are judged by the early check: routing adds
# only buffers, and the ports and registers that the constraints name are those of the placed layout.
SIGNOFF := signoff run signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
CI_FUNCTION_JOBS ?= 4
CI_EARLY_JOBS ?= 2
CI_LAYOUT_JOBS ?= 6
CHECKS_DIR := build/checks
FINAL_DEF := $(BUILD_DIR)/9_final.def
FINAL_NETLIST := $(BUILD_DIR)/9_final.v
LAYOUT_CHECKS := placement,macros,grid,routing,slack
# Cases beside the locked twelve, which sign-off runs on the RTL only (extra_bench in signoff/cpr.toml)
MORE_CASES := depths

.PHONY: test model-test function-check cases layout-check fast-checks checks ci ci-function ci-layout signoff

include tools/equiv.mk

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

function-check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN).function

test: model-test function-check

layout-check: $(BUILD_DIR)/$(DESIGN).gds
	$(SIGNOFF) --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN).layout

fast-checks: $(BUILD_DIR)/$(DESIGN).gds
	$(PYTHON) scripts/vt_mix.py $(FINAL_NETLIST)
	$(PYTHON) scripts/reset_x.py
	$(PYTHON) scripts/reset_x.py --netlist $(FINAL_NETLIST)
	$(PYTHON) scripts/scan_shift.py --def $(FINAL_DEF) --report $(BUILD_DIR)/reports/scan_chains.txt
	$(PYTHON) scripts/mode_clocks.py --def $(FINAL_DEF)
	$(PYTHON) scripts/netlist_cases.py --netlist $(BUILD_DIR)/1_synth.v --netlist $(FINAL_NETLIST) \
	  $(addprefix --test ,$(MORE_CASES))

checks: fast-checks
	$(PYTHON) scripts/idle_power.py --def $(FINAL_DEF)
	$(PYTHON) scripts/layout_measures.py $(FINAL_DEF)

ci-function:
	$(MAKE) test SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)

ci-layout:
	$(MAKE) place
	$(MAKE) -j 2 early finish SIGNOFF_JOBS=$(CI_EARLY_JOBS)
	$(MAKE) floorplan-check
	$(MAKE) -j 3 layout-check fast-checks equiv SIGNOFF_JOBS=$(CI_LAYOUT_JOBS)

ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-layout

# VT RECOVERY AND HAND-OFF VIEWS
include flow/eco.mk
include tools/views.mk
include flow/views.mk

# SIGN-OFF
# The whole sign-off from a clean build: every stage and the ECO again, the command's whole run of the frozen
# and of the recovered layout one after the other, and the project's checks on each. Every part runs, and the
# target fails at the end if one failed. SIGNOFF_FLAGS carries sign-off's run options to both levels:
# --record renews the reference figures in runs/signoff.csv, and --release applies the release bars against
# the committed record. Sign-off takes only one of the two in a run.
SIGNOFF_WHOLE_JOBS ?= 5
ECO_CHECK_VARS = FINAL_DEF=$(ECO_DIR)/10_eco.def FINAL_NETLIST=$(ECO_DIR)/10_eco.v \
	EQUIV_NETLIST=$(ECO_DIR)/10_eco.v EQUIV_DIR=build/equiv_eco

.PHONY: clean-eco eco-own-checks

clean-eco:
	rm -rf $(ECO_DIR)

eco-own-checks: eco
	$(MAKE) eco-checks
	$(MAKE) fast-checks equiv $(ECO_CHECK_VARS)

signoff:
	$(MAKE) clean-flow clean-eco
	$(MAKE) flow
	$(MAKE) eco
	status=0; \
	$(SIGNOFF) -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks equiv || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status
