# HAND-OFF VIEWS
# The views are written from the Vt-recovered database and the GDS beside it. VIEWS_SOURCE names another
# database by its path without the extension.
VIEWS_SOURCE ?= build/eco/10_eco
VIEWS_GDS ?= $(dir $(VIEWS_SOURCE))$(DESIGN).gds
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_STAMP := $(VIEWS_DIR)/views.sum
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _pg.v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)
export VIEWS_SOURCE VIEWS_DIR

.PHONY: views views-figures views-compare

views: $(VIEW_FILES) $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt
	$(PYTHON) scripts/views_check.py --views $(VIEWS_DIR)

# The chain order, traced through the views' netlist and held to the flow's stitch report flop by flop
$(VIEWS_DIR)/$(DESIGN)_scan_chains.txt: $(VIEWS_DIR)/$(DESIGN).v $(BUILD_DIR)/reports/scan_chains.txt scripts/scan_chains_view.py
	$(PYTHON) scripts/scan_chains_view.py --netlist $(VIEWS_DIR)/$(DESIGN).v --report $(BUILD_DIR)/reports/scan_chains.txt --out $@

views-figures: $(VIEW_FILES)
	set -o pipefail; $(PYTHON) scripts/views_figures.py --views $(VIEWS_DIR) | tee $(VIEWS_DIR)/figures.txt

# The models' port arcs against the block's own timing, as the table of the integration notes
views-compare: $(VIEW_FILES)
	$(PYTHON) scripts/views_compare.py --views $(VIEWS_DIR) --table $(VIEWS_DIR)/compare.txt

$(VIEWS_STAMP): $(VIEWS_SOURCE).odb $(VIEWS_GDS) FORCE
	@mkdir -p $(VIEWS_DIR)/logs
	@$(STAMP) $@ $(VIEWS_SOURCE).odb $(VIEWS_GDS) flow/views.tcl flow/settings.tcl:PLATFORM tools/views.mk \
	  constraints/cpr_views.sdc constraints/cpr_func.sdc constraints/cpr_shift.sdc design.json

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_STAMP)
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v &: $(VIEWS_STAMP)
	$(call run_views,abstract)

# Each corner's timing model and parasitics come from a session of their own.
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_STAMP)
	$(call run_views,$*)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef
	$(call run_views,$*)
