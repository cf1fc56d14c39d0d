run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
t8_place,2026-12-23,5edda80,placement,11.75,0,-5.67,,,21571,
t8_bans,2026-12-23,5edda80,clock tree,-17.62,-2627.8,0.75,1,,22807,142784
t4_pin_access,2026-12-23,3b90c44+,detailed route,-1.40,-3.8,5.01,1,420,16922,102301
t4_routed,2026-12-23,429e468+,GDS,6.09,0,5.03,2,0,16648,101200
t4_macro_buffers,2026-12-24,08ea3ef+,GDS,3.63,0,5.11,5,0,16420,99486
t4_margins,2026-12-24,08ea3ef+,GDS,10.74,0,11.80,1,0,16510,100834
signoff_whole,2026-12-24,76dbbf7,whole sign-off on GDS,12.5,0,10.3,1,0,16510,100834
grid_trial_1,2026-12-24,6349b6b+,GDS,1.71,0,10.03,2,0,16497,
signoff_grid,2026-12-24,c750c33,whole sign-off on GDS,0.86,0,10.4,0,0,16426,99937
eco_vt_recovery,2026-12-24,4e72dc8,ECO (sign-off frozen and slack),0.79,0,10.86,,,16426,99937
release_1_0,2026-12-24,0f3aa5e,make signoff (cpr and cpr_eco whole) on GDS,0.79,0,10.9,0,0,16426,99937
unit_gate_tree,2026-12-24,edd5c13,clock tree,-4.19,-22.5,3.51,,,16326,
final_check_1_0,2026-12-24,02a47c5,final timing of release 1.0 (check fails),-0.38,-0.38,9.75,,0,16426,99937
final_modes_first,2026-12-24,edd5c13+,final timing (check fails),-0.53,,10.42,,0,16522,
final_modes,2026-12-24,970bd83,GDS,3.38,0,10.46,3,0,16532,101150
power_breakdown_1_0,2026-12-24,be5062f,power of the 1.0 ECO database (no build),0.79,0,10.9,,,16426,99937
power_trial,2026-12-24,be5062f+,GDS and ECO,8.18,0,11.34,3,0,15921,92909
power_lanes,2026-12-24,1ffef49,GDS and ECO,10.81,0,11.73,8,0,15875,92531
release_1_1,2026-12-24,f33a695,make signoff (cpr and cpr_eco whole) on GDS,7.3,0,10.2,8,0,15875,92531
clock_skew,2026-12-24,274bc77,clock tree,2.70,0,10.00,,,15599,88967
outline_grid,2026-12-24,c8ecdb7,GDS and ECO; sign-off ir clocks slack electrical,6.22,0,10.81,,0,15831,
outline_skew,2026-12-25,eada0e4,GDS and ECO; sign-off clocks slack; power,4.85,0,10.54,2,0,15836,92161
release_1_2,2026-12-25,d8b967b,GDS and ECO; whole sign-off cpr and cpr_eco (OPEN: rtl); views,4.85,0,10.54,,0,15836,92152
folded_names,2026-12-25,42956c3,GDS and ECO; sign-off rtl (placed and routed) slack electrical frozen; power with wires,3.43,0,11.04,2,0,15820,
release_1_2_1,2026-12-25,df93b0d,GDS and ECO; whole sign-off cpr and cpr_eco (PASS); views,3.43,0,11.04,2,0,15820,91734
wires_1_2_1,2026-12-25,2a4f254,GDS and ECO; power with wires,3.43,0,11.04,,0,15820,91734
anchor_lanes,2026-12-25,f8ae79c,GDS; power with wires,3.85,0,10.02,,0,15824,91544
interp_rows,2026-12-25,a79d9a7,GDS; power with wires,6.68,0,11.22,,0,15631,90453
derot_rows,2026-12-25,d0b181e with the derotator's input rows out (not kept),routed; flow's final check failed setup,-0.25,-0.25,11.07,,0,15456,
derot_output,2026-12-25,d174c88 with the flow of d0b181e,GDS; power with wires,9.18,0,10.35,,0,15640,90990
shadow_gate,2026-12-25,d0b181e,GDS and ECO; sign-off rtl; power with wires,9.07,0,11.15,,0,15643,90702
cluster_32,2026-12-25,d0b181e with tree clusters of 32 (not kept),GDS; power with wires,10.53,0,10.66,,0,15657,90845
release_1_3,2026-12-25,6634c38,GDS and ECO; whole sign-off cpr and cpr_eco (PASS); views; CI alone,9.07,0,11.15,,0,15643,90702
rtl13_666,2026-12-25,aa1b1e4 with the constraints at 666 ps (not kept),GDS and ECO; power with wires,2.18,0,10.30,,0,15906,93180
cfg_fix,2026-12-25,4127177 with the configuration input's free-slot write (not kept),routed; flow's final check failed setup (-9.89 func),-9.83,-145.9,5.56,,,15859,93471
cfg_fix_effort,2026-12-25,4127177 with cfg_fix and synthesis at high effort (not kept),routed,-14.17,-1466.9,4.85,,,15648,
inner_gates,2026-12-25,aa1b1e4 netlist at 666 ps with inner gates on their own buffers (not kept),routed; flow's final check failed setup (-7.52 func),-7.51,-51.3,8.47,,,15714,90904
inner_gates_effort,2026-12-25,cfg_fix_effort netlist with inner gates (not kept),routed; flow's final check failed setup (-12.87 func),-12.86,-1166.4,5.63,,,15462,88478
inner_gates_cfg,2026-12-25,cfg_fix netlist with inner gates (not kept),global route,-12.92,-1041.4,5.19,,,15673,90629
useful_skew,2026-12-25,cfg_fix netlist with a useful skew of 30 ps in the tree (not kept),clock tree; equal to the trial without it,-13.03,-605.6,2.83,,,15568,
no_slvt_repair,2026-12-25,cfg_fix netlist with SLVT barred from repair (not kept),clock tree,-16.25,-3701.4,2.14,,,15630,89733
func_mode_repair,2026-12-25,cfg_fix netlist with setup repair in the func mode before routing (not kept),routed; flow's final check failed setup (-12.17 func),,,8.83,,,15677,91059
func_mode_repair_13,2026-12-25,aa1b1e4 netlist at 666 ps with setup repair in the func mode before routing (not kept),routed; flow's final check failed setup (-13.13 func),,,4.14,,,15682,91019
seed_2,2026-12-25,44b2e57 with PLACE_SEED=2,GDS and ECO; power with wires,1.35,0,10.63,,0,15613,90574
seed_3,2026-12-25,44b2e57 with PLACE_SEED=3,GDS and ECO; power with wires,8.76,0,10.54,,0,15682,91180
seed_4,2026-12-25,44b2e57 with PLACE_SEED=4,GDS and ECO; power with wires,2.11,0,11.35,,0,15664,90774
scan_by_gate,2026-12-25,54cab34 with the chains stitched by clock gate (not kept),GDS and ECO; power with wires,3.94,0,11.98,,0,15431,88384
scan_by_gate_2,2026-12-25,54cab34 with the chains stitched by clock gate and PLACE_SEED=2 (not kept),GDS and ECO; power with wires,4.97,0,11.84,,0,15440,87880
scan_by_gate_3,2026-12-25,54cab34 with the chains stitched by clock gate and PLACE_SEED=3 (not kept),GDS and ECO; power with wires,4.48,0,11.62,,0,15461,88386
release_1_4,2026-12-25,bd5b77a,GDS and ECO; whole sign-off cpr and cpr_eco with --release (PASS); views; drc draws 2 and 3; CI alone,9.07,0,11.15,,0,15643,90702
stitch_by_gate_1,2026-12-25,604621b,GDS and ECO; power with wires,3.94,0,11.98,,0,15431,88384
stitch_by_gate_2,2026-12-25,604621b with PLACE_SEED=2,GDS and ECO; power with wires,4.97,0,11.84,,0,15440,87880
stitch_by_gate_3,2026-12-25,604621b with PLACE_SEED=3,GDS and ECO; power with wires,4.48,0,11.62,,0,15461,88386
stitch_by_gate_4,2026-12-25,604621b with PLACE_SEED=4,GDS and ECO; power with wires,4.50,0,11.68,,0,15434,88194
stitch_by_gate_5,2026-12-25,604621b with PLACE_SEED=5,routed; final timing failed,-2.54,-2.54,9.58,,0,15397,
delay_cells_1,2026-12-25,9ab3ee7,GDS and ECO; power with wires,3.78,0,11.75,,0,15294,87056
delay_cells_2,2026-12-25,9ab3ee7 with PLACE_SEED=2,GDS and ECO; power with wires,4.49,0,11.60,,0,15317,86885
delay_cells_3,2026-12-25,9ab3ee7 with PLACE_SEED=3,GDS and ECO; power with wires,4.68,0,11.81,,0,15345,87370
delay_cells_4,2026-12-25,9ab3ee7 with PLACE_SEED=4,GDS and ECO; power with wires,3.91,0,11.71,,0,15312,87119
delay_cells_5,2026-12-25,9ab3ee7 with PLACE_SEED=5,GDS and ECO; power with wires,1.80,0,11.08,,0,15280,86928
record_1_5,2026-12-25,23fe735,GDS and ECO; whole sign-off cpr and cpr_eco with --record (PASS),3.78,0,11.75,,0,15294,87056
release_1_5,2026-12-26,b4b9093,GDS and ECO; whole sign-off cpr and cpr_eco with --release (PASS); views; drc draws 2 and 3; CI alone,3.78,0,11.75,,0,15294,87056
shift_budget_15,2026-12-26,77b0911 with the new shift constraints,release 1.5 layout rebuilt; sign-off timing of cpr_eco (PASS),3.78,0,11.75,,0,15294,87056
shift_budget_1,2026-12-26,f7a8873,GDS and ECO; power with wires; sign-off timing of cpr and cpr_eco (PASS),5.85,0,11.83,,0,15451,88108
shift_budget_2,2026-12-26,c55d2d1 with PLACE_SEED=2,GDS and ECO; power with wires,14.39,0,11.68,,0,15393,87781
shift_budget_3,2026-12-26,c55d2d1 with PLACE_SEED=3,GDS and ECO; power with wires,8.90,0,11.82,,0,15374,87771
shift_budget_4,2026-12-26,c55d2d1 with PLACE_SEED=4,GDS and ECO; power with wires,3.48,0,10.98,,0,15308,87385
shift_budget_5,2026-12-26,c55d2d1 with PLACE_SEED=5,GDS and ECO; power with wires,5.13,0,11.74,,0,15330,87041
record_1_6,2026-12-26,583c7db,GDS and ECO; whole sign-off cpr and cpr_eco with --record (FAIL: crossings in shift mode),5.85,0,11.83,,0,15451,88108
release_1_6,2026-12-26,b7a3ef3,GDS and ECO; whole sign-off cpr and cpr_eco with --release (PASS); views; drc draws 2 and 3; CI alone,5.85,0,11.83,,0,15451,88108
