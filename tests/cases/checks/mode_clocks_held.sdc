# Bad input for scripts/mode_clocks.py: the shift-mode constraints with scan_en held at 1 on its port, as
# they stood before scan_en was given a budget. The timer then passes no rising edge through the clock gates,
# so the check must fail on every register behind a gate.
source [file join [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]] \
  constraints cpr_shift.sdc]
set_case_analysis 1 [get_ports scan_en]
