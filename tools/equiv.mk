# EQUIVALENCE CHECK
# The routed netlist is checked as it stands. This target never starts the flow and fails if the netlist is
# missing. The synthesis stages are used when present but are not a prerequisite.
EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(or $(BUILD_DIR),build/flow)/9_final.v
EQUIV_HINTS ?= $(or $(BUILD_DIR),build/flow)/synth/stages
EQUIV_NAMES ?= $(or $(BUILD_DIR),build/flow)/synth/register_names.tsv
EQUIV_RTL ?= $(or $(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 600

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_RTL)
	DESIGN=$(or $(DESIGN),cpr) TEST_PHASES=$(TEST_PHASES) EQUIV_HINTS=$(EQUIV_HINTS) EQUIV_NAMES=$(EQUIV_NAMES) \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	  tools/hooks/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR) $(EQUIV_RTL)
