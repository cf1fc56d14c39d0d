Rousay-CPR integration notes
============================

Rousay-CPR (cell ``cpr``) is one carrier phase recovery slice, handed to chip integration as a hard block of
213.840 x 109.080 um in ASAP7. It has one clock, clk_core at 709 ps, one asynchronous reset, nine register files
inside and its supplies on M9 straps. Symbols enter on the west edge and leave on the east, and the configuration
channel enters and leaves on the north edge, so slices can be chained north to north. What the ports do is in the
interface notes (Rousay-CPR interface), and the arithmetic in the specification (Rousay-CPR specification).

This is release 1.6, the 1.41 GHz grade (709 ps, 90 GBd). It has release 1.5's RTL, netlist, function, latency,
ports, pin order, outline, macro placement, supply and functional port budgets. Its shift mode clocks every
register and times scan_en, and both power limits hold over five placements of the layout that follows from it,
the highest drawing 53.08 mW on the workload and 56.81 mW on qam64 at TT with wires, and the released placement
53.02 and 56.74 mW (Power). For integration it changes:

- scan_en's budget in shift mode, 3,000 ps at most and 0 at least from the mean clock arrival at the flops, which
  the shift-mode SDC view carries where it held scan_en at 1 (Ports, Scan)
- the placement, the clock tree and the cells inside, since the flow's repair now times scan_en as the shift mode
  does; the scan chains are stitched before that repair, and their order is release 1.5's flop for flop (Scan)
- the clock arrivals, the timing models and the parasitics, from the new placement (Clock, Interface timing)

Release 1.5 was a power recovery of release 1.4 in the flow alone, with the same RTL, function, latency, ports, pin
order, outline, macro placement, supply and timing budgets. Both power limits held over five placements of the same
netlist, the highest drawing 53.06 mW on the workload and 56.78 mW on qam64 at TT with wires. For integration it
changed:

- the order of the scan chains, now grouped by clock gate within each half-stripe, which the views carry in
  ``cpr_scan_chains.txt`` (Scan)
- the placement, the clock tree and the cells inside: about 3,650 fewer cells than release 1.4, hold buffers of
  the kit's delay cells HB1xp67 to HB4xp67, and new names for the buffers that repair and the tree builder insert
- the clock arrivals, the timing models and the parasitics, from the new placement (Clock, Interface timing)

The flop names are release 1.4's. Release 1.4 kept release 1.3's design and layout byte for byte, and its
database, views and figures were release 1.3's. It attempted the 1.50 GHz grade for 96 GBd (666 ps), which is not
released (Speed grades).

Release 1.3 was a power recovery of release 1.2.1 with the same function, latency, ports, pin order, outline,
supply and timing budgets. The standard cells draw 53.84 mW at full load on the workload and 57.50 mW on qam64 at
TT with wires, against 59.98 and 62.92 mW in release 1.2.1 (Power). For integration it changes:

- the netlist inside: 690 fewer flops, new clock gates in the anchor and the configuration decoder, and new flop
  names where the RTL added registers (``u_anchor.s1_live``, ``u_anchor.s2_load`` to ``s5_load``,
  ``u_interp.tag_3``); a chip-level script or formal check that names flops of the interpolator's rows 1 to 3 or
  of the derotator's output register must drop them
- the depth that the anchor and search lines use in their register files, three words and one word more (Register
  files)
- the clock arrivals and the timing models' figures, from the new placement (Clock, Interface timing)

Release 1.2.1 changed only the names of 2,992 flops in the netlist and the views: the flops of the search array's
two-dimensional register arrays are named by their bit in the folded word (``u_search.prefix[4][46]$_DFF_P_`` for
``u_search.prefix[4][0][10]$_DFF_P_``), as the implementation notes' Register names give the rule.

Release 1.2 was an area recovery of release 1.1 with the same function, latency, ports, pin order and
timing budgets. For integration it changed:

- the outline, from 219.024 x 111.780 um to 213.840 x 109.080 um, with the pins on the same edges in the same
  order, spread over the shorter edges (Ports)
- the M9 supply straps, still twenty of each net, now at a pitch of 10.5 um (Supply)
- the clock arrival at the flops, whose spread narrowed once the register files' clock buffers no longer load
  their line gates (Clock)
- the register check of sign-off, which is open with a 'tool:' reason, the equivalence proof standing in (the
  README gives the item)

The view figures in these notes come from the release 1.6 run (commit b7a3ef3): ``make views``, ``make
views-compare`` and ``make views-figures`` wrote the views and their figures from its Vt-recovered database, in the
checkout of the run (Release 1.6 run). The read-back's worst slacks were 5.0 ps setup and 24.8 ps hold at SS in func
mode, and 11.3 ps hold at FF in both modes.

Views
-----

``make views`` writes the views to ``build/views/`` from the Vt-recovered database (``VIEWS_SOURCE``, by default
``build/eco/10_eco``) and the GDS beside it, and then reads them back in fresh timing sessions (Project checks,
Views read-back). In run ``power_lanes``, writing and reading back every view took 144 s, the model comparison
3.0 minutes and the figures 106 s, while another build shared the machine. Run ``outline_skew`` took about
as long, in the release 1.2 run the three targets took 5.9 minutes together, in the release 1.2.1 run 9.4
minutes, while a CI run shared the machine, in the release 1.3 run 5.2 minutes, in the release 1.4 run 4.9
minutes, in the release 1.5 run 4.8 minutes and in the release 1.6 run 3.6 minutes. Each router session ran
on 4 threads
and each of the four read-back sessions on one.

========================  =========================================================================================
view                      content
========================  =========================================================================================
``cpr.gds``               the layout, copied from the database's GDS
``cpr.lef``               abstract with every pin, VDD and VSS on M9, and M1 to M9 blocked over the whole die
``cpr.v``                 netlist without supplies, leaving out fill, decap and tap cells
``cpr_pg.v``              netlist with VDD and VSS, every instance included
``cpr_ss.lib``            timing model at SS (0.63 V, 100 C), written with the SS libraries alone loaded
``cpr_ff.lib``            timing model at FF (0.77 V, 0 C), written with the FF libraries alone loaded
``cpr_ss.spef``           extracted parasitics for SS
``cpr_ff.spef``           extracted parasitics for FF
``cpr_func.sdc``          the block's functional constraints, resolved on the routed layout
``cpr_shift.sdc``         the block's shift-mode constraints, resolved the same way
``cpr_scan_chains.txt``   the 16 scan chains in order, traced through ``cpr.v`` and held to the flow's stitch report
========================  =========================================================================================

Because the abstract blocks every layer over the die, the top routes around the block and joins its supply at the
M9 pins. The kit has one set of extraction rules, so the two SPEF files hold the same resistances and
capacitances.

The SDC views source no file. The port budgets are written against the clock pin of the register whose arrival lies
nearest the mean arrival of all flops at both corners. That register is found again whenever the views are written,
and in the 1.1 views it was ``u_slip.queue[35][4]$_DFFE_PP_``. The reasons for the exceptions stand in
``constraints/cpr_func.sdc`` and ``constraints/cpr_shift.sdc``, from which the views are written.

The timing models are written from the functional constraints without the port drivers
(``constraints/cpr_views.sdc``), since the model would count the driver of clk_core into every arc. The register
files' 10% derate does not reach the models' port arcs, because no port path passes through a register file.

Timing models against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` (``scripts/views_compare.py``) reads the arcs of one port of each group from the SS and FF
models and times the same port on the block itself. Each timing session reads the netlist, the SPEF of its corner
and the SDC view of the mode with its set_driving_cell lines left out, as the models are written, and propagates
the clocks. The scan ports are timed in shift mode, where they have their budget, and the others in func mode.

- The port is timed from the clock edge at the clk_core pin, with no delay outside and no clock uncertainty, at
  20 ps slew on clk_core and on the inputs and 5 fF on the outputs.
- The model is read at the same slews. Its output tables are read at 5 fF plus the pin's own capacitance, which
  stands for the wire inside the block and which a timer at the top adds to the load.
- Setup and hold are the constraints at the clk_core pin. Output max and min are the late and early
  clock-to-output.
- Each group's port is the one with the largest setup (inputs) or late clock-to-output (outputs) in the SS model,
  the lowest bit on a tie. ``--port GROUP=PORT`` names another.

The block column is timed with the constraints' 5% derates and the underated column without them. Each difference
is the model less the block. Times are in ps.

=============  =====  ======  ==========  =====  =====  ==========  =========  ==========
port           mode   corner  arc         model  block  difference  underated  difference
=============  =====  ======  ==========  =====  =====  ==========  =========  ==========
eq_valid       func   SS      setup       24.9   24.9   +0.0        14.1       +10.8
eq_valid       func   SS      hold        153.0  153.0  +0.0        136.4      +16.6
eq_valid       func   FF      setup       6.6    6.6    +0.0        -0.1       +6.7
eq_valid       func   FF      hold        93.6   93.6   +0.0        83.9       +9.7
dm_pilot[7]    func   SS      output max  453.4  476.1  -22.7       453.4      +0.0
dm_pilot[7]    func   SS      output min  431.1  409.7  +21.4       431.3      -0.2
dm_pilot[7]    func   FF      output max  238.9  250.7  -11.8       238.8      +0.1
dm_pilot[7]    func   FF      output min  228.8  217.4  +11.4       228.8      +0.0
cfg_out_ready  func   SS      setup       13.9   13.8   +0.0        -6.8       +20.7
cfg_out_ready  func   SS      hold        159.0  159.0  +0.0        142.9      +16.2
cfg_out_ready  func   FF      setup       -8.4   -8.7   +0.2        -19.8      +11.4
cfg_out_ready  func   FF      hold        97.7   97.7   +0.0        88.6       +9.1
cfg_out_valid  func   SS      output max  416.0  436.8  -20.8       416.0      +0.0
cfg_out_valid  func   SS      output min  393.8  374.2  +19.6       393.9      -0.1
cfg_out_valid  func   FF      output max  219.1  230.0  -10.8       219.0      +0.1
cfg_out_valid  func   FF      output min  210.8  200.3  +10.5       210.8      +0.0
scan_in[14]    shift  SS      setup       38.9   38.9   +0.0        18.0       +21.0
scan_in[14]    shift  SS      hold        60.7   60.7   +0.0        39.1       +21.6
scan_in[14]    shift  FF      setup       -7.2   -7.2   +0.0        -18.5      +11.3
scan_in[14]    shift  FF      hold        56.9   56.9   +0.0        45.3       +11.5
scan_out[1]    shift  SS      output max  590.1  619.5  -29.4       590.0      +0.1
scan_out[1]    shift  SS      output min  563.7  535.7  +28.0       563.9      -0.2
scan_out[1]    shift  FF      output max  305.3  320.3  -15.1       305.1      +0.2
scan_out[1]    shift  FF      output min  296.3  281.4  +14.8       296.2      +0.0
=============  =====  ======  ==========  =====  =====  ==========  =========  ==========

The table is the one that ``make views-compare`` wrote to ``build/views/compare.txt`` in the release 1.6 run.
Each group's port is chosen anew for each set of views, so some differ from release 1.5's (dm_pilot[7] for
dm_data[21], cfg_out_ready for cfg_in_valid, scan_out[1] for scan_out[15]).

- The models' setup and hold include the block's derates and match the derated block within 0.2 ps at every port
  and corner, the 0.2 ps being cfg_out_ready's setup at FF. In the release 1.0 views the hold of cfg_in_valid was
  the exception, 6.2 ps (SS) and 2.9 ps (FF) above the block's own worst path. In the 1.1 to 1.5 views it differs
  by 0.1 ps at most. We have not traced the
  cause of the old difference.
- The models' clock-to-output carries no derate and matches the underated block within 0.5 ps. The 10 to 26 ps
  between the model and the derated block is that derate, which the top adds.
- The models are written in func mode, with scan_en held at 0, yet the scan ports' arcs match the shift-mode timing
  of the block. They carry no arc for scan_en: its budget is in the shift-mode SDC view (Scan).

On the release 1.0 views we also read the SS model in a scratch timing session of a small wrapper around the
block, with clocks propagated and the top's 5% derates. The clock-to-output of scan_out[0] became 502.0 ps, the
derated block's figure, while the setup and hold of cfg_in_valid stayed at 61.2 and 124.1 ps, since a derate of cell
and net delays does not reach a timing check. With the top's own derate, the models therefore give the block's
derated timing, and the derate counts once, as in flat timing. The 1.1 models are written by the same script from
the same constraints, and the table above shows the same split between checks and clock-to-output.

The script stops with exit 2 and writes no table when a model lacks the port or one of its arcs, when a line of a
session's output is not understood or a figure is missing, and when a session fails or runs past its time-out.
``tests/cases/views_bad/gen_views_compare_bad.py`` writes a copy of the views whose SS model lacks the hold arcs of
the scan inputs. On that copy of the 1.0 views, ``make views-compare`` stopped with "cpr_ss.lib: scan_in[14] has no
hold arc" and exit 2. On the bad views of the read-back check, whose FF model is cut off, the script stopped while
parsing that model.

Ports
-----

The budgets count from the mean clock arrival at the block's flops. Minimum input and output delays are 0, and
each port is assumed driven by BUFx4_ASAP7_75t_R and loaded with 5 fF. Pins lie on the die edge, in the order
given, from south to north on the west and east edges and from west to east on the north and south edges.

=====  =================================================  =====  =================  ==============================
edge   ports in order                                     layer  span (um)          budget
=====  =================================================  =====  =================  ==============================
west   eq_valid, eq_sync, eq_data[0] to eq_data[159]      M4     y 2.5 to 106.6     285 ps input
east   dm_valid, dm_sync, dm_data[0] to [159],            M4     y 2.5 to 106.6     320 ps output
       dm_class[0] to [15], dm_pilot[0] to [7]
north  cfg_in_valid, cfg_in_data[0] to [31]               M5     x 72.5 to 105.4    390 ps input
north  cfg_in_ready                                       M5     x 106.4            390 ps output
north  cfg_out_valid, cfg_out_data[0] to [31]             M5     x 107.4 to 140.3   390 ps output
north  cfg_out_ready                                      M5     x 141.3            390 ps input
south  rst_n, scan_en, scan_in[0] to [15]                 M5     x 52.6 to 81.1     scan_en, scan_in: 3,000 ps
                                                                                    input in shift mode (Scan);
                                                                                    rst_n: see Reset
south  clk_core                                           M5     x 106.9            709 ps clock
south  scan_out[0] to [15]                                M5     x 132.9 to 161.1   see Scan
=====  =================================================  =====  =================  ==============================

The configuration channel crosses the chip, so its budget is the longest. Both of its ends are registered at the
pins: cfg_in_ready, cfg_out_valid and cfg_out_data come from flops, and cfg_out_ready drives only flop enables.

Clock
-----

clk_core has one tree, which starts at the pin. The port registers are the flops on a timed path from or to a
port of the group. The table gives their clock arrival from a timing session on the views, with the SDC's driver
on clk_core, and the largest distance of any of them from the mean arrival of all 14,179 flops. The project's
layout measures hold that distance within 30 ps at every corner (Project checks, Layout measures). Times are in
ps.

======  =========  ======  =====  =====  ====================
corner  registers  flops   min    max    largest off the mean
======  =========  ======  =====  =====  ====================
SS      all flops  14,179  244.5  272.7  mean 256.0
SS      eq_in      162     248.2  261.4  7.8
SS      cfg_in     71      252.2  262.3  6.3
SS      dm_out     186     259.0  265.2  9.2
SS      cfg_out    34      248.7  262.3  7.3
FF      all flops  14,179  136.9  157.2  mean 145.7
FF      eq_in      162     140.3  150.2  5.3
FF      cfg_in     71      141.7  148.6  4.0
FF      dm_out     186     146.8  152.3  6.7
FF      cfg_out    34      139.7  148.6  5.9
======  =========  ======  =====  =====  ====================

These are the figures of ``make views-figures`` in the release 1.6 run. Sign-off's clock check counts the
registers at the scan ports as well, 478 port registers in all, and holds them within 5% of the period (35.45 ps)
in func mode. It read 11.2 ps at SS on release 1.6's frozen and Vt-recovered layouts, and a clock skew over all
flops of 27.5 ps (Release 1.6 run); release 1.5 read 11.6 and 26.7 ps. In shift mode scan_en reaches every flop,
so all 14,179 are port registers there, held within 5% of 10 ns (500 ps); they read 16.2 ps at SS. Its figures for releases 1.3, 1.2.1 and 1.2 come from the release runs' sign-off of the frozen layout
(the Vt-recovered layout of 1.3 read 11.31 ps at SS, and that of 1.2.1 13.25 ps), and those for release 1.1 from
its whole sign-off run. Times are in ps.

======  =================  ========  ====================  ======================  ====================  ====================
corner  1.3 worst arrival  1.3 mean  1.3 largest off mean  1.2.1 largest off mean  1.2 largest off mean  1.1 largest off mean
======  =================  ========  ====================  ======================  ====================  ====================
SS      246.4              257.8     11.3                  13.2                    19.2                  33.5
TT      178.6              186.8     8.2                   11.8                    17.5                  20.9
FF      139.7              147.3     7.5                   10.7                    16.9                  13.6
======  =================  ========  ====================  ======================  ====================  ====================

The worst port register of release 1.3 is ``in_valid``, the input register of eq_valid, 11.3 ps before the mean at
SS and 8.2 ps at TT, and ``in_data[65]`` at FF. In release 1.2.1 it was ``u_search_line.held_row[4]``, a search
line read register at a scan chain end, and in release 1.2 ``u_search_line.held_row[1]``. In release 1.1 it was ``u_anchor_line.held_row[128]``, the last flop of scan chain
3, which the anchor line's slow gate had put 33.5 ps after the mean (the implementation notes' Clock tree).
Sign-off's clock skew over all flops fell from 48.5 ps (release 1.1) to 32.6 ps (release 1.2), 30.9 ps
(release 1.2.1) and 25.7 ps (release 1.3) at SS.

The arrival at the reference pin of the SDC views is 256.0 ps at SS and 145.7 ps at FF in release 1.6 (252.5 and
144.4 ps in release 1.5). The timing models give the insertion delay from the pin, without a driver, as the clock
tree paths of clk_core. At a clock slew of 20 ps they span 210.3 to 286.5 ps at SS and 124.8 to 172.4 ps at FF.

Interface timing
----------------

The models' setup and hold are counted from the clock edge at the clk_core pin, and their clock-to-output from the
same edge, at 20 ps slew on clock and data and 5 fF on the outputs besides the pin's own capacitance. Each group
gives its worst pin. The block's own slack comes from the SDC views on the netlist and SPEF, with the budgets, the
drivers and the 5% derate. These are the figures of ``make views-figures`` in the release 1.6 run, and all
times are in ps.

======  =========  =====  =====  ==========  ==========  ===========  ==========
corner  interface  setup  hold   output min  output max  setup slack  hold slack
======  =========  =====  =====  ==========  ==========  ===========  ==========
SS      eq_in      24.9   153.0                          89.2         65.7
SS      cfg_in     13.9   159.0                          9.1          58.1
SS      dm_out                   359.9       453.4       138.3        125.0
SS      cfg_out                  358.8       416.0       107.6        123.9
FF      eq_in      6.6    100.4                          236.0        20.8
FF      cfg_in     -2.6   98.6                           147.2        23.8
FF      dm_out                   198.7       238.9       263.9        54.9
FF      cfg_out                  196.5       219.1       214.7        52.7
======  =========  =====  =====  ==========  ==========  ===========  ==========

The hold figures are large because the data reach the input flops long before the clock does. An input held until
the mean arrival at the flops (the budget's minimum delay of 0) meets them at both corners. The tightest interface
is the configuration input at SS, with 9.1 ps of setup slack against its 390 ps budget (23.1 ps in release 1.5,
22.5 ps in release 1.3 and 1.4, 35.6 ps in release 1.2.1).

Reset
-----

rst_n is active low and asynchronous at the pin. It passes a two-flop synchronizer and one more register stage,
and then resets the control registers synchronously. The clock must run during reset, and the pulse must last at
least 8 rising edges of clk_core with rst_n low. That covers the synchronizer, the extra stage, the registered
clock-gate enables with the reset ORed in, the gates' latches and one edge for the registers themselves.

After rst_n falls, cfg_in_ready is low from the third rising edge and dm_valid and cfg_out_valid from the fifth.
With t_r the first edge that samples rst_n high, the first row taken on eq_* is the one sampled at t_r + 3, and
cfg_in_ready may rise after t_r + 3. The constraints bound the wire from the pin to the first synchronizer stage to
300 ps and check no hold on it.

Configuration chain
-------------------

Slices pass configuration packets along a chain, cfg_out of one slice to cfg_in of the next. The last slice's
cfg_out returns to the controller, which must take every word there: status replies, broadcasts and packets whose
hop outran the chain. While the controller holds cfg_out_ready low, the chain backs up to slice 0. A packet's header
holds a 5-bit hop count (bits 29 to 25), so one chain can address 32 slices. A slice applies a packet whose hop is
0, or that is marked broadcast, and forwards every other packet with the hop reduced by 1. With cfg_out_ready
high, a forwarded word is offered on cfg_out no later than the fourth edge after it was taken.

A new configuration becomes active at the first eq_sync at least 8 edges after its apply packet. A broadcast apply
reaches slice n of a chain at most 4n edges after slice 0 took it, while every cfg_out_ready is high, so it must be
sent at least 4n + 8 edges before the eq_sync that is to activate it in every slice. For the last slice of a chain
of 16 that is 68 edges.

Latency
-------

A row sampled on eq_* at rising edge t appears on dm_* after edge t + L, with

    L = M + ceil(K / 8) + D_p + 41

M (anchor window half-width) and K (search window half-width) range from 0 to 31, and D_p (slip line depth) from 8
to 64. D_p trims L in steps of one cycle.

================================  ==  ==  ===  =====
setting                           M   K   D_p  L
================================  ==  ==  ===  =====
smallest                          0   0   8    49
default after reset               4   4   16   62
deepest                           31  31  64   140
================================  ==  ==  ===  =====

L therefore ranges from 49 to 140 cycles, within the 330 that the slice merge downstream is sized for.

Scan
----

The block has full scan in 16 chains of 886 to 887 flops, from scan_in[i] to scan_out[i] (929 to 930 in release
1.2.1). Each chain serves one vertical stripe of the die, west to east, climbing the west half of its stripe and
coming down the east half. From release 1.5 the flops of each half are grouped by the clock gate that drives them,
so the order within a chain differs from release 1.4's, while the chains' lengths and ports are the same. The views'
netlist carries the order through its SI connections, and ``make views`` writes it out flop by flop, first flop
after scan_in[i] first, to ``cpr_scan_chains.txt``, which it holds to the flow's stitch report (Project checks, Scan
chains in the views). Test pattern generation must take the order from that file or from the netlist, never from
an earlier release. scan_en high selects
shift mode, in which the clock runs at 100 MHz (10 ns) and every clock gate is open. The 217 gates that synthesis
infers (153 in release 1.2.1), the search array's history slot and lane gates and the configuration decoder's
shadow set gate take scan_en on their test pins like the others. scan_en
must be 0 in functional operation, and scan_out has no functional meaning. ASAP7's scan flops have only an inverted
output, so each chain inverts at every stage, and a bit reaches scan_out inverted or not by the parity of its
position in the chain. scan_en is buffered as a tree inside the block.

The scan ports keep a budget of 3,000 ps in shift mode, and 200 ps in functional mode, where they are idle but
still wired to the chain ends. scan_en has the same budget in shift mode: it may settle up to 3,000 ps after the
mean clock arrival at the flops and must change no earlier than that arrival (minimum input delay 0). The
shift-mode constraints time it, setup and hold, into every scan flop's SE pin and every clock gate's test pin, and
clock every register, and the shift-mode SDC view hands the budget over. In functional mode scan_en is held at 0
and not timed.

Supply
------

VDD and VSS are on twenty M9 straps each, 1.6 um wide, running north to south from y 2.15 to 106.93 um. VDD straps
stand at x = 6.87 + 10.5k um and VSS straps at x = 4.27 + 10.5k um (left edges, k = 0 to 19). The chip's M9 grid
continues them, and M8 and M9 carry no signals. Release 1.2 keeps twenty straps of each net in its narrower outline,
so their pitch fell from 10.8 to 10.5 um (releases 1.0 and 1.1: x = 6.61 + 10.8k and 4.01 + 10.8k um, up to
y 109.63 um). At the typical corner
and the workload's full load, release 1.0 drew 116.2 mW in its whole sign-off run on the layout of commit c750c33,
of which the nine register files took 67.1 mW (their Liberty power plus 2.5 mW each, as sign-off counts them).
The whole sign-off run of release 1.1 read 106.7 mW on the layout of commit f33a695, of which the register files
took 67.1 mW, and the release 1.2 run 106.6 mW on the frozen layout of commit d8b967b (105.8 mW after the Vt
recovery), of which the register files took 67.1 mW. The release 1.2.1 run read 106.5 mW on the frozen layout of
commit df93b0d and 105.7 mW after the Vt recovery. The release 1.3 run read 102.5 mW on the frozen layout of
commit 6634c38 and 101.8 mW after the Vt recovery, of which the register files took 67.2 mW and the standard
cells 34.6 mW (the sum of its ``power/instances.tsv``). The release 1.4 run read the same figures on the same
layouts (commit bd5b77a). The release 1.5 run read 101.5 mW on the frozen layout of commit b4b9093 and 100.9 mW
after the Vt recovery, of which the register files took 67.2 mW and the standard cells 33.7 mW. The release 1.6
run read 102.2 mW on the frozen layout of commit b7a3ef3 and 101.2 mW after the Vt recovery, of which the register
files took 67.2 mW and the standard cells 34.0 mW. These runs average the workload run, its 900 idle rows included.

Static IR drop may be at most 2.5% of the supply on each rail, and the drops of the block and the chip grid add.
The block's own share, fed ideally over its M9 pins, is:

====  ===============  =========================================  ========================
rail  drop             worst point                                run
====  ===============  =========================================  ========================
VDD   1.29% (9.03 mV)  the root buffer of the search line's       release 1.6 run
                       gated clock (136.03, 25.65)
VSS   1.18% (8.25 mV)  the same buffer (136.03, 25.38)            release 1.6 run
====  ===============  =========================================  ========================

That leaves the chip's grid 1.21% (8.5 mV) of the VDD rail and 1.32% (9.2 mV) of the VSS rail down to the
block's M9 pins. The Vt-recovered database read 1.26% and 1.15% in the same run, since the recovery changes no
wire and lowers leakage. Release 1.5 read 0.98% on VDD and 1.08% on VSS, at a leaf buffer of a gated clock and a
search line read register. Releases 1.3 and 1.4 read 1.27% on VDD and 1.22% on VSS, at the root buffer behind the
derotator's input gate and an inverter beside it. Release 1.2.1 read 1.15% on VDD and 1.00% on VSS, at the first clock buffer behind the
search line's gate and a leaf buffer of the search array's gated clock; release 1.2 read 1.09% on VDD and 1.03% on
VSS, release 1.1 read 1.61% on VDD and 1.91% on VSS (worst at the west input buffers), and
release 1.0 1.61% and 1.60% (layout of commit c750c33).

Power
~~~~~

We measure the standard cells' power at full load at TT with ``scripts/power_breakdown.py``, from the activity of
a bench case in its load window on the Vt-recovered database. Release 1.1 gates the clocks of registers that load
on few edges, and release 1.3 those of the anchor's lane stages and the configuration's shadow set and takes out
registers that only carried rows, and release 1.5 stitches the scan chains by clock gate and builds its hold
buffers of delay cells (Rousay-CPR implementation, Power). Release 1.4's figures are release 1.3's. The figures of
release 1.5 come from the power breakdown of seed 1, the released placement, and of the five placements (Power
across five placements at 709 ps), and those of release 1.6 likewise from its own flow's five placements (Power
across five placements, release 1.6 flow). The figures of release 1.3 come from the
release run's ECO database (Release 1.3 run), those of release 1.2 from its release run's (Release 1.2 run), those
of release 1.1 from run ``power_lanes`` (Power recovery for release 1.1), and those of release 1.0 from the
breakdown of release 1.0 (Power breakdown of release 1.0). Until release 1.2.1 the breakdown timed the layout
without its wires, and the rows without wires are those figures; the rows with wires of releases 1.2 and 1.2.1 are
from records "Power with extracted wires" and "Power with wires on release 1.2.1". The limits are 55.0 mW on the
workload and 57.7 mW on qam64, with wires.

==========================  ===========  ===========  ===========  =============  ===========  ===========  ===========
power at TT, full load      release 1.0  release 1.1  release 1.2  release 1.2.1  release 1.3  release 1.5  release 1.6
==========================  ===========  ===========  ===========  =============  ===========  ===========  ===========
standard cells, workload    67.26 mW     54.44 mW     54.22 mW     -              -            -            -
the same with wires         -            -            60.12 mW     59.98 mW       53.84 mW     52.53 mW     53.02 mW
highest of five placements  -            -            -            -              -            53.06 mW     53.08 mW
standard cells, qam64 case  69.75 mW     57.15 mW     56.89 mW     -              -            -            -
the same with wires         -            -            63.02 mW     62.92 mW       57.50 mW     56.20 mW     56.74 mW
highest of five placements  -            -            -            -              -            56.78 mW     56.81 mW
nine register files         69.45 mW     69.45 mW     69.45 mW     69.45 mW       69.45 mW     69.45 mW     69.45 mW
==========================  ===========  ===========  ===========  =============  ===========  ===========  ===========

Sign-off's power check averages its own run of the whole workload case, idle rows included, on its own extraction,
and counts each register file at its Liberty power plus 2.5 mW. Over the same window the breakdown's standard-cell
power stands within a few tenths of a percent of sign-off's (Release 1.3 run). The figures of sign-off for each
release are under Supply.

Each register file draws 7.59 mW internal and 0.13 mW leakage. Its model gives the same energy on every clock edge
whatever the read and write enables, so holding an enable low saves nothing. Only a stopped clock saves power,
and the register files' clocks stop when their line's gate closes. Sign-off's power check counts in its own way,
and its total is not the sum of these figures.

Speed grades
------------

===================  ==========  ==================================  ==============================================
rate                 clk_core    per slice                           release
===================  ==========  ==================================  ==============================================
90 GBd               709 ps      8 symbols per cycle, 11.28 GSym/s   1.0 to 1.6 (1.3 and 1.4 are one layout)
96 GBd               666 ps      8 symbols per cycle, 12.0 GSym/s    none: attempted in release 1.4, not closed
===================  ==========  ==================================  ==============================================

At 666 ps release 1.3's design closed the flow's own timing by 2.2 ps only with 31% of its cells in SLVT, over
the plan's 28%, and drew 59.83 mW on the workload and 63.91 mW on qam64 with wires after the Vt recovery, against
58.5 and 61.4 mW for the same energy per symbol. Five attempts at the RTL, synthesis, clock tree and repair each
ended between 7.5 and 16.3 ps short. The paths that limit it are the feed-forward stages of five units, all within
30 ps of the period on a layout repaired for 709 ps, the anchor window's one-cycle sum and the configuration
input (Rousay-CPR implementation, Timing budgets, and the run record "Where 666 ps fails").

Release 1.4's Vt-recovered database at 709 ps was release 1.3's: 53.84 mW on the workload and 57.50 mW on qam64
with wires (Release 1.4 run), 0.20 mW under qam64's limit on that placement alone (Placement spread at 709 ps).
Release 1.5 held both limits over five placements, the highest drawing 53.06 and 56.78 mW (Power across five
placements at 709 ps), and release 1.6 holds them over five placements of its flow, the highest drawing 53.08 and
56.81 mW (Power across five placements, release 1.6 flow).

Register files
--------------

Each line is three register files side by side, 192 bits wide. No legal configuration reaches the upper entries of
the anchor and search lines:

===========  ========================  =======  ===============  ===================
line         macros                    entries  depth            at most
===========  ========================  =======  ===============  ===================
anchor line  3 x fakeregfile_128x64    128      M + 19           50
search line  3 x fakeregfile_64x64     64       ceil(K/8) + 13   17
slip line    3 x fakeregfile_64x64     64       D_p              64
===========  ========================  =======  ===============  ===================

M is limited to 31 because the anchor window's row sums are held in a 63-entry buffer of flops, which costs about
120 cells a row. The trial synthesis at M up to 63 came to 100,000 cells against the working ceiling of 110,000, and
a window of 63 rows already holds 504 symbols, more QPSK anchors than the phase noise lets one average usefully. K is
a 5-bit field, so the search window spans at most 63 symbols and its sums fit 14 bits exactly. An apply with M
above 31 is rejected, so 78 entries of the anchor line and 47 of the search line stay unused. Release 1.3 holds
each row three words longer in the anchor line and one longer in the search line than releases 1.0 to 1.2.1
(47 and 16 words at most), since the interpolator and the derotator no longer carry the rows through registers of
their own; the latency is unchanged.

Estimates and limits
--------------------

- The register files have one typical Liberty view, which every corner reuses with a 10% derate each way. Every
  timing figure of a path that starts or ends at a register file is therefore an estimate. This holds for the
  block's overall slack and for the timing models' minimum period and pulse width, and the models say so in their
  comment attribute.
  The interface figures above do not rest on it, since their paths start and end at flops.
- The register files are the kit's stand-in macros, whose cells in ``cpr.gds`` are empty. A top-level DRC or LVS
  sees them by their abstracts only.
- Both SPEF files come from one set of extraction rules, so no spread of wire resistance or capacitance between the
  corners is modelled.
- The IR drop rests on 2.5 mW for each register file and on the workload's activity at the typical corner.
