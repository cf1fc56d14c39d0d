# HAND-OFF VIEWS
# Each view step runs the router on flow/views.tcl with its own log, so that steps can run side by side.
run_views = THREADS=$(VIEWS_THREADS) VIEWS_STEP=$(1) laypnr -threads $(VIEWS_THREADS) -no_splash -exit \
	-log $(VIEWS_DIR)/logs/$(1).log flow/views.tcl > /dev/null \
	|| { grep -E "^(\[ERROR|Error|ERROR)" $(VIEWS_DIR)/logs/$(1).log | tail -5; tail -5 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
