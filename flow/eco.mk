# VT RECOVERY ECO
# The ECO swaps cells of the frozen routed database between threshold voltages in a folder of its own, so
# the frozen stages stay as they are. Its stamp holds the checksums of the database, the scripts, both
# modes' constraints and the settings that it reads.
ECO_DIR ?= build/eco
ECO_THREADS ?= 4
ECO_INPUT := $(BUILD_DIR)/9_final.odb
ECO_SETTINGS := flow/settings.tcl:PLATFORM+WIRES+CELL CHOICE+ECO
ECO_CHECKS_DIR := $(ECO_DIR)/checks

.PHONY: eco eco-checks

eco: $(ECO_DIR)/$(DESIGN).gds $(ECO_DIR)/reports/10_eco.power.txt

$(ECO_DIR)/10_eco.sum: $(ECO_INPUT) FORCE
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@$(STAMP) $@ $(ECO_INPUT) flow/eco.tcl $(FLOW_COMMON) constraints/cpr_shift.sdc "$(ECO_SETTINGS)" \
	  $(wildcard $(HOOK_DIR)/open.tcl)

# The stage scripts read BUILD_DIR. The ECO's own folder overrides it even on the command line, and private
# keeps it from the frozen stages that make may have to build first.
$(ECO_DIR)/10_eco.odb: private override BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/10_eco.odb: private override THREADS = $(ECO_THREADS)
$(ECO_DIR)/10_eco.odb: $(ECO_DIR)/10_eco.sum
	ECO_INPUT=$(ECO_INPUT) $(call run_stage,eco)

$(ECO_DIR)/reports/10_eco.power.txt: private override BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/reports/10_eco.power.txt: private override THREADS = $(ECO_THREADS)
$(ECO_DIR)/reports/10_eco.power.txt: $(ECO_DIR)/10_eco.odb flow/eco_power.tcl
	$(call run_stage,eco_power)

$(ECO_DIR)/$(DESIGN).gds: $(ECO_DIR)/10_eco.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_DIR)/10_eco.def --out $@

# The targets that the ECO database must meet: SLVT at most 28% and RVT at least 35% of the cells, and
# idle at most 15% of full load at TT.
eco-checks: $(ECO_DIR)/10_eco.odb
	$(PYTHON) scripts/vt_mix.py $(ECO_DIR)/10_eco.v --recovered --results $(ECO_CHECKS_DIR)/vt_mix.tsv
	$(PYTHON) scripts/idle_power.py --def $(ECO_DIR)/10_eco.def --out $(ECO_CHECKS_DIR)
