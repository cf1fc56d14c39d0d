Rousay-CPR implementation
=========================

This note gives the floorplan, the power grid, the clock tree and scan of the block, and where each size and
margin comes from. The settings live in ``flow/settings.tcl``, one section for each stage, and the stage scripts in
``flow/`` find every macro, pin and net by query.

Size
----

Synthesis at the slow corner gives about 88,000 cells at ``TEST_PHASES = 4`` (see the trial synthesis record in
``runs/``). The outline was derived once, from the netlist frozen with the RTL, and is now fixed in the settings, so
that chip integration can plan around it and a new tool version cannot move it:

=======================================  ================
quantity                                 value
=======================================  ================
synthesized standard cells               12,038.6 um2
nine register files                      2,247.2 um2
core at 62% starting utilization         23,042 um2
core, 2:1, rounded up to sites and rows  214.704 x 107.460 um (994 sites of 0.216 um, 398 rows of 0.27 um)
margin on each side                      2.16 um, which both the row height and the M4 pitch divide
die                                      219.024 x 111.780 um, 24,482.5 um2
=======================================  ================

The floorplan stage prints the starting utilization that a netlist gives in this outline (61.9% for the frozen
netlist) and stops above 64%. Taps, scan flops, timing repair and the clock tree take the utilization of cells,
taps and macros to about 72% by the end of routing.

Floorplan
---------

Data flows from west to east, and the floorplan follows it:

- The equalizer pins (eq_*) are spread along the west edge on M4 and the demapper pins (dm_*) along the east edge.
  The input and output registers are pulled to them by placement, and the clock arrival at those registers is
  checked against the mean (30 ps at every corner).
- The configuration pins (cfg_*) sit in the middle of the north edge on M5, next to the decoder.
- clk_core sits at the centre of the south edge, with rst_n and the scan ports in the gaps between the macro
  groups.
- The macros stand along the south edge, flush with the core edge, because rows under 14 um beside a macro get no
  taps. Each line's three macros stand side by side: the anchor line at 17% of the core width, the search line at
  50% under the search array, and the slip line at 83%. The register files have all their pins on the west edge,
  so the anchor line is mirrored (MY) to face the interpolator east of it, and the other two lines face west
  (R0), towards the units that write them.
- Each macro has a 6 um channel on its pin edge and a 2 um halo on the others. Every macro is shifted by less than
  one M5 pitch so that its M4 pins fall between M5 tracks, which cleared 420 pin-access markers of an earlier
  route.
- The macros block M1 to M4 only, so buses cross them on M5 to M7.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has:

============  =======  ========  ==========  ===========================================
layer         width    pitch     direction   role
============  =======  ========  ==========  ===========================================
M1, M2        rails    0.54 um   horizontal  followpin rails of the rows
M5            0.12 um  10.8 um   vertical    straps down to the rails
M6            0.288    10.8 um   horizontal
M7            0.544    21.6 um   vertical
M8, M9        1.6 um   21.6 um   both        the block's supply pins, continuing the chip's grid
============  =======  ========  ==========  ===========================================

Each macro has its own grid: M5 straps every 2.16 um over its M4 supply stripes, M6 every 4.32 um and M7 every
4 um, joined to M8 and M9. A macro draws 2.5 mW, about 3.6 mA at 0.7 V, on 234 or 281 um2. Fed over one M5 strap
from its north end, that current would drop about ten times the 17.5 mV (2.5% of 0.7 V) that each rail may lose,
so the current is spread over four M5 straps per macro and reaches M9 within a few microns. The vias between M6 and
M7 use a cut pitch of 0.34 um and those between M8 and M9 one of 0.114 um, which keep the deck's spacing.

The workload's standard cells draw about 69 mW at the typical corner (the idle power check, ``doc/checks.rst``), and the
nine macros add 22.5 mW, so the block takes about 130 mA per rail. Spread over the ten M9 straps, that is about
13 mA a strap. The static drop is measured by the sign-off ir check with those figures, and the result stands in
the README's table.

Clock tree
----------

There is one clock. Clock gates are instantiated through ``cpr_clock_gate`` in every unit and every line, and the
input register has its own gate at the west pins. The flow builds one tree from the clk_core pin with BUFx12 to
BUFx4 buffers, clusters of 24 sinks, and wires estimated on M5. The register files' clock pins are taken off for the
build and fed afterwards from the register tree, each through a buffer of its own at its pin edge, so that they
are not clocked ahead of the flops that feed them. After the tree the constraints are read again, because the
port budgets count from the mean clock arrival, and timing is repaired with a hold margin of 10 ps.

Scan
----

After the floorplan every flip-flop is swapped for the ASAP7 scan flop of the same drive (SDFHx1 to SDFHx3). After
the first global placement the flops are stitched by location into 16 chains, which differ by at most one flop.
The two flops of the reset synchronizer stay together in one chain, and no chain ends on the synchronizer's first
stage. The ASAP7 scan flop has only an inverted output, so every chain inverts at each stage. Every clock gate takes
scan_en on its test pin, so shift mode opens them all. scan_en is buffered as a tree by repair.

Vt
--

Synthesis maps with LVT, RVT and SLVT allowed and a price on leakage that keeps SLVT well under its cap of 28% of
the cells, leaving room for the swaps of timing repair. The move to at least 35% RVT is planned as an ECO on the
frozen routed database.
