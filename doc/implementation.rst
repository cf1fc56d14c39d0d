Rousay-CPR implementation
=========================

This note gives the floorplan, the power grid, the clock tree and scan of the block, and where each size and
margin comes from. The settings live in ``flow/settings.tcl``, one section for each stage, and the stage scripts in
``flow/`` find every macro, pin and net by query.

Size
----

Synthesis at the slow corner gave about 88,000 cells at ``TEST_PHASES = 4`` in release 1.0 (see the trial
synthesis record in ``runs/``) and 79,585 in release 1.1, whose gated enables lost their multiplexers. The outline
follows the rule of the requirements, 2:1 at 62% starting utilization of the synthesized cells and the nine
register files. Release 1.2 derives it from the netlist that it synthesizes, which is that of release 1.1 (the
same cells, 11,353.8 um2), and fixes it in the settings, so that chip integration can plan around it and a new
tool version cannot move it:

=======================================  ==========================================  ==========================
quantity                                 release 1.2                                 releases 1.0 and 1.1
=======================================  ==========================================  ==========================
synthesized standard cells               11,353.8 um2                                12,038.6 um2 (1.0)
nine register files                      2,247.2 um2                                 2,247.2 um2
core at 62% starting utilization         21,937 um2                                  23,042 um2
core, 2:1, rounded up to sites and rows  209.520 x 104.760 um (970 sites, 388 rows)  214.704 x 107.460 um
margin on each side                      2.16 um, which both the row height and the  2.16 um
                                         M4 pitch divide
die                                      213.840 x 109.080 um, 23,325.7 um2          219.024 x 111.780 um,
                                                                                     24,482.5 um2
=======================================  ==========================================  ==========================

The floorplan stage prints the starting utilization that a netlist gives in this outline (62.0% for the netlist of
release 1.2) and stops above 64%, which leaves room for a small RTL fix but not for a netlist that the outline was
not derived from. Taps, scan flops, timing repair and the clock tree take the utilization of cells, taps and macros
to about 72% by the end of routing (``scripts/layout_measures.py``; the release record gives the figure).

Register names
--------------

From release 1.2.1 synthesis names the flops of every register array with two or more unpacked dimensions by
their bit in the word that the RTL check's reader folds, so that the check pairs each of them with its RTL register
by name. Synthesis itself names such a flop by element and bit, and the reader keeps the first unpacked index and
folds the further ones into one word in bit-stream order, with the first element in the top bits (IEEE 1800-2017,
section 6.24.3). For an array ``m [A][B]`` of ``W``-bit words with packed range ``[W-1+L:L]``, bit ``b`` of element
``[a][p]`` is named ``m[a][(B-1-p)*W + b-L]``. With more dimensions the further indices count in row-major order,
the last one fastest.

================================  ==========  =======  =======================  =====================
array                             dimensions  word     synthesis names          folded names
================================  ==========  =======  =======================  =====================
``u_search.distance``             [8][4]      8 bits   ``distance[7][3][5]``    ``distance[7][5]``
``u_search.g_history[0..7].row``  [8][4]      8 bits   ``row[2][0][7]``         ``row[2][31]``
``u_search.single_sum``           [4][4]      9 bits   ``single_sum[1][2][8]``  ``single_sum[1][17]``
``u_search.pair_sum``             [4][4]      10 bits  ``pair_sum[0][0][9]``    ``pair_sum[0][39]``
``u_search.prefix``               [8][4]      12 bits  ``prefix[4][0][10]``     ``prefix[4][46]``
================================  ==========  =======  =======================  =====================

These are the twelve arrays of the design, 2,992 flops in all, and the second dimension of each is the test phase.
``tools/register_names.py`` reads each array's sizes and word range from the declarations of the elaborated RTL and
the flop of each bit from synthesis' register record, and renames the flops in the netlist that the floorplan reads.
It stops on an array with a missing element, a flop that the netlist lacks or a name given twice. Only instance
names change. Scan swap, the clock tree, repair and the Vt recovery keep them. The order was found on the register
check: named with the first element in the low bits, the same flops paired by name and the registers behind them
failed (``runs/rtl_pairing.rst``).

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

Release 1.2 keeps this plan in a core that is 5.2 um narrower and 2.7 um lower. The anchor and slip line groups
would leave rows of about 11 um beside the core edges at their shares, too short for taps, so they still close on
the west and east edges, and the search line stays at the middle. The gaps between the groups, which carry rst_n,
the scan ports and the clock's trunk, narrow from 33.7 to 31.1 um. Channels and halos are unchanged, since the
pin channels hold the files' hold buffers and input logic. The input and output registers are still left to
placement, which pulls them to their pins. The placed layout had no more congestion than release 1.1's (three
gcell edges over their adjusted capacity, all with free tracks, against four).

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. Every strap is a VDD and VSS pair:

============  =======  ==========================  ==========  ===========================================
layer         width    pitch                       direction   role
============  =======  ==========================  ==========  ===========================================
M1, M2        rails    0.54 um                     horizontal  followpin rails of the rows
M5            0.12 um  5.4 um                      vertical    straps down to the rails
M6            0.288    10.8 um, 5.4 um beside the  horizontal
                       register files
M7            0.544    21.6 um, and a pair at the  vertical
                       east edge
M8            1.6 um   10.5 um                     horizontal
M9            1.6 um   10.5 um                     vertical    the block's supply pins, 20 of each net
============  =======  ==========================  ==========  ===========================================

Each register file has its own grid: M5 straps every 2.16 um over its M4 supply stripes, with a VDD strap over the
middle of the file, M6 every 2.16 um and M7 every 4 um, joined to M8. The vias between M6 and M7 use a cut pitch of
0.34 um and those between M8 and M9 one of 0.114 um, which keep the deck's spacing.

The grid is sized for the power that sign-off counts. The workload draws 116 mW (sign-off power check), or
166 mA on each rail, and the nine register files take 67 mW of it, their Liberty power plus 2.5 mW each, so a file
draws about 10.6 mA. The limit is 2.5% (17.5 mV) and we aim at 2.2% (15.4 mV) on each rail. The sign-off ir
check feeds the rails over the M9 straps, and ``scripts/ir_breakdown.py`` traces its results from the M9 feed to
a chosen point by layer and via level. The first grid (M5 every 10.8 um, M8 and M9 every 21.6 um) read 3.57% on
VDD and 3.11% on VSS, and the trace gave the causes that set the present sizes:

- M8 and M9. The east register file's 10.6 mA ran up to 5.3 um along one 1.6 um M8 strap (0.25 ohm/um at sign-off's
  0.401 ohm a square) to the nearest M9 strap, and M8 took 13.4 of its 25.0 mV. Halving both pitches halves
  the current in each M8 strap and the distance to an M9 strap, and the last M9 pair now lies over the east
  strip. M8 now takes 1.2 mV.
- The file's M4 stripes. The analysis feeds a file at the middle of each M4 stripe, 1.2 um from the nearest M5
  strap, where the stripes lost 4.7 mV. A VDD strap now runs over the middle.
- Rails. An 18 nm rail of M1 and M2 has about 28 ohm/um, so a cluster of strong cells 5 to 6 um from an M5
  strap lost 11 to 16 mV in its rails (the east output buffers and the register files' clock buffers). At
  5.4 um no cell is more than 2.7 um from a strap, and the worst rail share is now 8 mV at the west edge.
- The strip beside the register files. Their hold buffers and input logic draw the densest current, and their
  current climbed thin M5 straps to M6 straps 10.8 um apart (10 mV in M5, V5 and M6). M6 there is twice as dense.

The grid read 1.61% on VDD and 1.60% on VSS in release 1.0. The tables before and after are in the IR drop record
in ``runs/``. The M5 straps take about 7% of the M5 tracks and the M6 straps about 7% of M6 (14% beside the files).
Setup stayed positive at every corner, but the search array's paths lost about 10 ps against the first grid,
part of which is the run-to-run spread of placement and routing.

Release 1.1 read 1.91% on VSS at the west end of the first row above the west register file. The core straps
stopped at the files' halos, so that row's lower rail had no via stack for 13 um, and the file's clock buffer had
landed on it (the record of the west rail's drop in ``runs/``). In release 1.2 the core straps stop 1 um short of a
file's top and cross both rails of that row. The M8 and M9 pairs stand 10.5 um apart, so that twenty M9 pairs of
each net still span the narrower core, and they carry about 5% more current for each um2. The first layout of the
new outline read 1.11% on VDD and 0.98% on VSS (run ``outline_grid``), the worst point being the first clock buffer
behind the search line's gate, beside its register files. The release run, after the clock fix below, read 1.09%
on VDD at the same buffer and 1.03% on VSS at the slip line's register-file clock buffer beside its gate.

Clock tree
----------

There is one clock. Clock gates are instantiated through ``cpr_clock_gate`` in every unit and every line, the
input register has its own gate at the west pins, and the search array has gates for its history slots and lanes.
Synthesis adds a gate for every register enable that 8 to 48 bits share (the Power section). The flow builds one tree from the clk_core pin with BUFx12 to
BUFx4 buffers, clusters of 24 sinks, and wires estimated on M5. The register files' clock pins are taken off for the
build, so that the builder does not give them a tree of their own. Afterwards each is fed through a BUFx16f of
its own at its pin edge, and the three of a line through one more BUFx16f beside the line's gate, from the root of
the line's gated clock, ahead of the tree built below it. In release 1.1 the pin-edge buffers hung on the gate's
output directly. Their wires, which the builder never saw, slowed the gate and every flop behind it by about
40 ps, and the anchor line's flops set sign-off's clock skew (48.5 ps) and port register skew (33.5 ps, a scan
chain end). The clock skew record in ``runs/`` gives the arrivals. In release 1.0 the
buffer hung on the nearest leaf net, and the register files were clocked about 54 ps after the flops that drive
them. Their inputs have 50 ps of hold, so each input carried four delay buffers, which switch with the write data
at full load. From the root the clock arrives about 30 ps after those flops, and three buffers serve. The read
path keeps over 350 ps of setup slack. After the tree the constraints are read again, because the port budgets
count from the mean clock arrival, and timing is repaired with a hold margin of 10 ps.

The search array, the derotator and the slip corrector each have two gates on the clock's own net: the unit gate
and the gate of the input registers (in the slip corrector, that of its line). Their registers talk to each
other, so before the tree is built the gates of each such unit are placed side by side at the centroid of the
registers below them and driven by one BUFx12 of their own. Launch and capture of the paths inside the unit then
share the tree down to that buffer, which gets its name from the unit (``u_search_gate_clock_buffer``). Gates
behind other gates are not moved. The builder balances the subtrees below the buffer, and in the search array it
moved the input gate back towards its registers with a BUFx6f in front of it.

The 5% derates count on the part of a clock path that launch and capture do not share. In release 1.0 the search
array's worst paths (input registers to error registers) shared only the root buffer, got 8.8 ps of
reconvergence credit and lost 30 ps to skew and derate. With the unit buffer they get 15.2 ps and lose 21 ps,
for a tree that is 12 to 15 ps deeper (the record of the unit gate tree in ``runs/``). Paths between units still
share only the root buffer.

Timing budgets
--------------

The clock period is set in one place, the first clock of ``design.json`` (``period_ns``), which the functional
constraints, sign-off, the testbench runs and the power and idle scripts read, and which synthesis checks against
the clock that it reads. Release 1.4 keeps 709 ps (1.41 GHz, 90 GBd); the 666 ps grade (1.50 GHz, 96 GBd) was
tried and is not released (the record "Where 666 ps fails" in ``runs/``). The budgets of both periods follow from
the same constraints: 21 ps of setup uncertainty, 5% late and early derates, a flop setup of about 20 ps, and the
port budgets of the interface notes, which are fixed in picoseconds because the neighbours' own timing does not
scale with the period.

====================================================  ==========  ==========  =======================================
budget                                                709 ps      666 ps      derivation
====================================================  ==========  ==========  =======================================
register to register, after uncertainty               688 ps      645 ps      period - 21 ps
data path with derate and setup                       636 ps      595 ps      (period - 21 - 20 ps) / 1.05
loss between gated subtrees                           -           8 to 24 ps  measured on release 1.3's routed
                                                                              layout timed at 666 ps, worst path of
                                                                              each failing class, with the
                                                                              reconvergence credit given back
data path behind a gated launch                       612-628 ps  571-587 ps  the line above less that loss
equalizer inputs, from the mean clock arrival         424 ps      381 ps      period - 285 ps
demapper outputs, to the mean clock arrival           389 ps      346 ps      period - 320 ps
configuration channel, both ways                      319 ps      276 ps      period - 390 ps
====================================================  ==========  ==========  =======================================

The configuration input path had 22.5 ps of setup slack at SS against its 319 ps in release 1.3, so it takes about
296 ps, and at 666 ps it misses by about 20 ps: release 1.3's routed layout timed at 666 ps reads -20.0 ps from
cfg_in_valid to cfg_in_ready's register. The loss between gated subtrees is the difference of the launch and
capture clock arrivals less the reconvergence credit, taken from the path classes of the same record; it is
largest where the launch sits behind a gate that hangs below a unit gate.

Scan
----

After the floorplan every flip-flop is swapped for the ASAP7 scan flop of the same drive (SDFHx1 to SDFHx3). After
the first global placement the flops are stitched into 16 chains, which differ by at most one flop. The die is cut
into 16 vertical stripes of equal flop count, one chain each. A chain climbs the west half of its stripe and comes
down the east half, so both its ends lie near the scan pins on the south edge. From release 1.5, within each half
the flops are grouped by the clock gate that drives them, the groups ordered by their mean height and the flops of
a group by their own. Neighbours in a chain then mostly share a gate, so the shift path between them needs no hold
buffer against the skew between gated subtrees, and no such buffer switches with the functional data at full
load. On the release 1.5 placement this left 1,016 buffers on scan paths, against 3,799 when the chains were
stitched by place alone. The two flops of the reset synchronizer stay together in one chain, and no chain ends on
the synchronizer's first stage. The ASAP7 scan flop has only an inverted output, so every chain inverts at each stage. Every clock gate takes
scan_en on its test pin, so shift mode opens them all. scan_en is buffered as a tree by repair. The repair times
scan_en as an input that changes no earlier than the mean clock arrival at the registers, the minimum of its budget
in the shift mode, so hold repair covers its paths into every scan flop's SE pin and every gate's test pin as
sign-off's shift mode times them, including the gates deep in a unit's tree, such as the anchor's lane gates below
its unit gate. Its setup is held to the functional period, far inside the shift budget of 3,000 ps.

Vt
--

Synthesis maps with LVT, RVT and SLVT allowed and a price on leakage that keeps SLVT well under its cap of 28% of
the cells, leaving room for the swaps of timing repair. The move to at least 35% RVT is planned as an ECO on the
frozen routed database.

Vt recovery
-----------

The block is closed with LVT free and SLVT under its cap of 28% of the cells, and the routed database
(``build/flow/9_final.odb``) is then frozen. The move to the RVT floor is an ECO on that database: ``make eco``
runs ``flow/eco.tcl`` after the frozen stages, in ``build/eco``, and writes ``10_eco.odb`` with its DEF, netlist
and parasitics, a new GDS, and reports. The three flavours of an ASAP7 cell have the same footprint and pins, so
a swap moves no cell and no wire. The frozen database already holds about 49% RVT cells, so the ECO is a leakage
recovery. At TT an SLVT cell leaks about ten times what an LVT cell does, and an LVT cell about ten times an RVT
one.

The ECO times both modes with their own constraints, at SS for setup and at FF and SS for hold, on parasitics
extracted once from the frozen wires. These cells keep their masters:

- clock tree cells, clock gates, macros, taps, fill and decap cells
- the port registers and the cells between them and the equalizer, demapper and configuration ports (about
  1,800), because sign-off holds their clock arrival to the mean and their paths to the port budgets

SLVT cells move to LVT first, which costs less slack than RVT and so lets more of them move. Every LVT cell then
tries RVT. Each phase runs in rounds that take the cells whose setup slack is at least 150, 60, 25 and 5 ps,
most slack first. A swap stands if every path through the cell keeps the setup margin of 5 ps plus a reserve of
1 ps, and a register's own hold checks keep 10 ps or lose nothing. A slower data cell only adds hold slack to
its own paths.

After each round every scene is checked. A swap is taken back when a path under a margin, or a pin over a slew
or load limit, has it on the net of one of the path's cells. Such a swap reaches the path through the load of
its input pins, through its output slew at a path cell's other inputs (the timer carries the worst slew on),
or through its clock pin on the clock buffer of the launch or capture register. An end that the frozen
database already has under a margin may lose up to 0.25 ps of such drift, but never fall below zero. Where
no swap of the round or of earlier rounds lies on the nets of the path's cells, the search widens by one net at a
time, up to three nets from the path, because a slew from further back is carried on too. On the layout of release
1.2.1 two ends were mended that way, with 59 and 38 swaps taken back two nets away. The margins are in the ECO
section of ``flow/settings.tcl``.

A swap never speeds up a data path, so the ECO needs no hold buffer, and if a round cannot be closed by taking
swaps back the script stops rather than add cells. Sign-off's ``signoff/cpr_eco.toml`` therefore holds logic,
placement, clock tree, ports, pins, pin order, outline and the routed layers M1 to M9 and V1 to V8 to the frozen
layout (``[frozen]``), with no exception.

The reports in ``build/eco/reports`` are ``10_eco.rounds.txt`` (each round), ``10_eco.swaps.txt`` (each
instance with its frozen and new master), ``10_eco.vt_mix.txt``, ``10_eco.slack.txt`` (worst and total slack of
each mode and corner, before and after), ``10_eco.power.txt`` (standard-cell leakage at TT and SS and total
power at TT, before and after, from ``flow/eco_power.tcl``) and ``10_eco.limits.txt``. ``make eco-checks``
judges the ECO database against its own targets with the project's scripts: ``vt_mix.py --recovered`` on the
netlist (SLVT at most 28%, RVT at least 35%) and ``idle_power.py`` on the DEF (idle at most 15% of full load at
TT), with results in ``build/eco/checks``.

On the rebuilt database (run ``eco_vt_recovery``) the ECO swapped 24,123 cells in about 30 minutes:

==================================  ========  ========
figure                              frozen    ECO
==================================  ========  ========
RVT share of cells                  48.8%     64.3%
LVT share of cells                  28.3%     23.6%
SLVT share of cells                 22.9%     12.1%
standard-cell leakage at TT         0.258 mW  0.166 mW
standard-cell leakage at SS         1.719 mW  1.158 mW
setup slack, func at SS (sign-off)  +0.86 ps  +0.79 ps
hold slack, FF (sign-off)           +10.4 ps  +10.9 ps
==================================  ========  ========

These are the figures of release 1.0. On the layout of release 1.1 the ECO swapped SLVT from 23.6% to 12.2% of the
cells and RVT from 47.1% to 61.9% (run ``power_lanes``), and the release record gives its sign-off figures. On the layout of release 1.2.1 it moved SLVT from 24.9% to 12.5% and RVT from 46.0% to 61.0%,
resizing 22,807 cells (Release 1.2.1 run).

Power
-----

We measure the standard cells' power at full load at TT with ``scripts/power_breakdown.py``: the routed netlist
runs the workload case of the testbench, the activity of every net in the load window goes to the timer, and
parasitics are extracted from the layout. The window and the method are those of the idle power check. The
register files are left out of the target (their Liberty gives 7.6 mW each at any enable).

In release 1.0 (67.26 mW) the registers' clock pins took 32%, the clock tree 14%, the registers' data 20% and the
combinational logic 34%. About 4,700 registers loaded on a small share of the edges but were clocked on all of
them. Release 1.1 gates them:

=====================================================  =========================================  =========
change                                                 where                                      saved
=====================================================  =========================================  =========
history ring of eight slots, each with its own gate    search array, 2,048 registers              3.5 mW
gates from synthesis on enables of 8 to 48 bits        anchor window buffer, slip queue,          5.0 mW
(153 gates for 3,536 bits)                             configuration sets
lane gates on symbol and error registers               search array, QPSK lanes                   2.2 mW
register file clock from the root of its gated clock   hold buffers on the file inputs            0.5 mW
=====================================================  =========================================  =========

The savings are read from the unit rows of the breakdowns before and after, so they overlap a little with the
clock tree's own share, which fell from 9.2 to 7.4 mW. With the Vt recovery the workload draws 54.44 mW (19% below
release 1.0) and the qam64 case 57.15 mW against 69.75 mW. The records of the breakdown of release 1.0 and of
the power recovery in ``runs/`` give the tables and the runs. The gates are described in the specification's
gating section, and each takes scan_en on its test pin.

These figures were taken without the wires' parasitics (record "Power with extracted wires"): with them release
1.2.1 draws 59.98 mW on the workload and 62.92 mW on qam64.

Release 1.3 takes the full load under the limits, measured with wires. Record "Power with wires on release 1.2.1,
by unit, kind, register array and net" gives the table of rows P1 to P6 that the changes answer, and record "Power
recovery of release 1.3, with wires" the trials. Each saving below is read from consecutive trials on the routed
layout before the Vt recovery, workload, with wires:

======================================================  ====  ===================================  =========
change                                                  row   where                                saved
======================================================  ====  ===================================  =========
each lane's stage 1 to 5 registers load only when       P1    anchor, 1,805 flops behind 64 gates  3.39 mW
their value can change
the lane phases come from the anchor alone, and the     P2    interpolator, 569 flops              2.26 mW
row joins at the fourth stage from the anchor line
the rounded row is the derotator's output, the row      P3    derotator, 191 flops for 32 in the   0.14 mW in
waits one edge more in the search line                        search                               the unit
a clock gate of its own for the shadow set              P6    configuration decoder, 184 flops     0.31 mW in
                                                                                                   the unit
======================================================  ====  ===================================  =========

The anchor line holds each row three words longer and the search line one word longer, so the latency stays 41
cycles beyond the configured parts (the specification, "Line depths and latency"). The trial with all four changes
draws 53.84 mW on the workload and 57.50 mW on qam64 after the Vt recovery. The derotator's input registers stay:
without them the search line's output register, which has the register files' later clock, fed the product logic
directly, and the flow missed setup by 0.25 ps. Larger clusters of the clock tree's leaf buffers (32 sinks instead
of 24) saved 0.07 mW and were not kept. The buffers on scan paths between chain neighbours under different gates
(P4, 0.64 mW) were not changed.

Release 1.5 holds both limits over five placements of the same netlist (``PLACE_SEED`` 1 to 5), with the highest
of the five as the figure that counts, since one placement drew up to 0.39 mW more than another in release 1.4.
Record "Power across five placements at 709 ps" gives the breakdown of the highest seed and its rows. Each saving
below is the range over seeds 1 to 4, measured seed for seed after the Vt recovery, with wires:

===================================================  ====  =============================  ==============================
change                                               row   where                          saved, workload and qam64
===================================================  ====  =============================  ==============================
scan chains grouped by clock gate within each        P4    2,300 to 2,800 fewer cells,    0.10 to 0.38 mW,
half-stripe                                                scan-path buffers 3,799 to     0.17 to 0.40 mW
                                                           909 to 1,048
the delay cells HB1xp67 to HB4xp67 for hold repair   H1    hold buffers, 3,072 to 3,428   0.95 to 1.04 mW,
alone                                                      down to 2,077 to 2,384         0.89 to 0.99 mW
===================================================  ====  =============================  ==============================

The kit keeps its narrow cells out of the flow to ease pin access, and the delay cells with them. Hold repair wants
delay rather than drive, and an HB1xp67 gives about a BUFx2's delay for 42% of its internal energy, so the flow
lifts the delay cells' exclusion for each hold repair (at the clock tree, at global route and in the routed
repair) and sets it again at once. The router left no violation with them on any of the five placements. The
five placements draw at most 53.06 mW on the workload and 56.78 mW on qam64 (seed 3), and 52.70 and 56.38 mW on
their mean.
