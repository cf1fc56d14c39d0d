# PLATFORM
set design cpr
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_flavours {L R SL}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set cell_gds [lmap vt $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]

# Liberty of one corner (SS, TT or FF), standard cells first because the first file sets the time unit.
# The register files have a typical view only, which every corner reuses.
proc corner_libs {corner} {
  global lib_dir vt_flavours macro_masters
  set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  set files {}
  foreach vt $vt_flavours {
    dict for {group release} $releases {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.$suffix
    }
  }
  foreach master $macro_masters { lappend files $lib_dir/$master.lib }
  return $files
}

# WIRES
# The platform leaves M8 and M9 without resistance, which stops the power grid analysis. Clock wires are
# estimated on M5, where the tree is routed, in place of the platform's average.
set m8_rc {resistance 8.4e-3 capacitance 0}
set m9_rc {resistance 8.9e-3 capacitance 0}
set clock_wire_layer M5
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# CELL CHOICE
# The narrow xp cells stay out to ease pin access, as in the platform's own setup. DFFHQx4 has no scan
# twin, and synthesis may map only to DFFHQN, which the scan swap turns into SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *DC_ASAP7*}
set synth_dont_use [concat $dont_use_cells {SDF* ICG*}]
# Hold repair alone may take the delay cells. An HB4xp67 gives about 40 ps at FF for a third of the energy of a
# BUFx2, which gives 17 ps, and hold buffers switch with data at full load.
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
# Synthesis turns every register enable that 8 to 48 bits share into a clock gate of this cell, which the
# scan stage then opens in shift mode. Smaller sets keep their multiplexers, because the gate's own clock
# pin costs about as much as five registers.
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_bits {8 48}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# FLOORPLAN
# The outline is derived from the netlist of release 1.1: its 11,353.8 um2 of cells and the 2,247.2 um2 of
# the nine register files at 62% starting utilization, in a 2:1 outline, rounded up to the site width and
# the row height. The die is 213.840 x 109.080 um (23,325.7 um2). The floorplan stage prints the starting
# utilization that a netlist gives in this outline and stops above max_start_utilization.
set core_width 209.520               ;# 970 sites of 0.216 um
set core_height 104.760              ;# 388 rows of 0.27 um
set max_start_utilization 0.64
set core_margin 2.16                 ;# row height and M4 pitch both divide it
set row_height 0.27
# Each line's centre as a share of the core width, and its orientation. The pins lie on the west edge in
# the LEF, so the anchor line is mirrored (FN) to face the interpolator east of it, and the search and slip
# lines (N) face the coarse rotator and the derotator west of them.
set macro_lines {
  u_anchor_line {centre 0.17 orient MY}
  u_search_line {centre 0.50 orient R0}
  u_slip_line   {centre 0.83 orient R0}
}
set macro_channel 6.0                ;# on the pin edge
set macro_halo 2.0                   ;# on the other edges
set pin_layer_hor M4
set pin_layer_ver M5
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# Each strap is a VDD and VSS pair. The rails are only 18 nm wide, so M5 straps stand every 5.4 um and no
# cell is more than 2.7 um of rail from a feed. The east edge gets its own M7 pair, because the output
# buffers stand there beyond the regular pitch. M8 and M9 pairs stand 10.5 um apart, so that 10 of M8
# and 20 of M9 span the core with about 3 um to spare at each edge.
set rail_width 0.018
set rail_pitch 0.54
set core_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
  M6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
  M7 {width 0.544 spacing 0.096 pitch 21.6 offset 5.4}
  M7 {width 0.544 spacing 0.096 pitch 21.6 offset 206.316 count 1}
  M8 {width 1.6 spacing 1.0 pitch 10.5 offset 3.03}
  M9 {width 1.6 spacing 1.0 pitch 10.5 offset 2.91}
}
# The core straps stop short of a register file by the halo on its sides and bottom (left, bottom, right, top),
# but only 1 um short of its top, so that they cross both rails of the first row above the placement halo.
# Cut at the halo's top, they left that row's lower rail 13 um from a via stack above the west file.
set macro_strap_halo {2.0 2.0 2.0 1.0}
# The register files' hold buffers and input logic stand in the strip beside them, where M6 straps lie
# midway between the regular ones up to the top of the tallest file's halo.
set south_strip_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 8.1}
# The analysis feeds a register file at the middle of each M4 stripe, so a VDD strap runs over the middle.
set macro_straps {
  M5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.828}
  M6 {width 0.288 spacing 0.096 pitch 2.16 offset 1.0}
  M7 {width 0.544 spacing 0.096 pitch 4.0 offset 1.5}
}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# SCAN
set scan_chain_count 16
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set async_inputs {rst_n}

# PLACEMENT
set place_density 0.78
# The placer's seed. 1 is the placer's own default, which every release has used; a trial that measures how
# far a new placement of the same netlist moves the figures sets PLACE_SEED, in a build folder of its own.
set place_seed 1
if {[info exists ::env(PLACE_SEED)]} {
  set place_seed $::env(PLACE_SEED)
}
set max_fanout 32
set setup_margin 5                   ;# routing and extraction take back a few ps
set hold_margin 10                   ;# sign-off reads hold about 5 ps below the flow

# CLOCK TREE
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 24
set macro_clock_buffer BUFx16f_ASAP7_75t_L ;# drives both clock pins of one register file
set macro_root_buffer BUFx16f_ASAP7_75t_L  ;# beside a line's gate, drives its register files' buffers
set clock_gate_buffer BUFx12_ASAP7_75t_L  ;# drives the gates of one unit

# ROUTING
set top_signal_layer M7
set power_layers {M8 M9}
# The final stage fails on negative slack in either mode, so the routed repair aims a little above zero.
# A repair can end a few tenths of a ps short of its aim, and fill and the last extraction move the worst
# slack too (0.01 ps in release 1.0).
set routed_setup_margin 3

# FINISHING
# Each threshold voltage has its own implant layer, so every flavour gets its own fillers.
set fill_cells {}
foreach vt $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
# Sign-off's modes, in which the final stage takes its figures and fails on negative slack
set final_modes {func constraints/cpr_func.sdc shift constraints/cpr_shift.sdc}

# ECO
# The Vt recovery on the frozen routed database, timed in every mode at SS for setup and at FF and SS for hold.
set eco_modes {func constraints/cpr_func.sdc shift constraints/cpr_shift.sdc}
set eco_setup_margin 5               ;# extraction and sign-off take back a few ps
set eco_swap_reserve 1               ;# more that each swap leaves, for the pin loads it changes nearby
set eco_hold_margin 10               ;# the flow's hold margin
set eco_frozen_drift 0.25            ;# ps that an end already under its margin may lose, never below zero
set eco_round_floors {150 60 25 5}   ;# setup slack in ps from which each round takes its cells
set eco_repair_passes 20
set eco_repair_rings 3               ;# nets from a path within which a swap is taken back
set eco_port_patterns {eq_* dm_* cfg_*}
set eco_fixed_masters {^(TAPCELL|FILLER|DECAP|ICG)}
