# SYNTHESIS
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.1
SYNTH_OPTIONS = SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk tools/register_names.py
# The constraints read the clock period from design.json in the project's root, which DESIGN_HOME opens to
# gatesyn's confined SDC reader; the script then stops unless clk_core has exactly that period.
synthesize = FLOW_SETTINGS=flow/settings.tcl SYNTH_DIR=$(1) DESIGN_HOME=$(CURDIR) $(SYNTH_OPTIONS) \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
	$(PYTHON) tools/register_names.py --elaborated $(1)/elaborated.v --record $(1)/registers.tsv \
	  --map $(1)/register_names.tsv $(1)/$(DESIGN)_synthesized.v $(1)/$(DESIGN).v > $(1)/register_names.txt && tail -1 $(1)/register_names.txt

# PLACE AND ROUTE
HOOK_DIR := tools/hooks
export HOOK_DIR
run_stage = laypnr -threads $(THREADS) -no_splash -exit -log $(BUILD_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null \
	|| { grep -E "^(\[ERROR|Error|ERROR)" $(BUILD_DIR)/logs/$(1).log | tail -5; tail -5 $(BUILD_DIR)/logs/$(1).log; exit 1; }
