Project checks
==============

The sign-off command judges timing, the layout, the power grid and the testbench on every netlist. The Vt mix, the
reset from an unknown state, the scan chains, the idle power and the clock figures of the README lie outside it, so
we check them with short scripts of our own. Each one reads what the flow has
built, writes its figures to a results file in ``build/checks/`` and exits with 0 when every figure is within its
limit, 1 when one is not, and 2 when it cannot run. A missing file, a line it cannot parse, a simulation that stops
without its verdict or an unknown value where a known one is expected always gives 2, never a pass.

A results file is tab-separated, with one row for each figure:

==========  =====================================================================
column      content
==========  =====================================================================
key         name of the figure, without a colon (for example ``vt_slvt_pct``)
figure      the measured value, or ``-`` when the check could not run
limit       the specification's limit, or ``-`` for a figure that is only measured
result      ``pass``, ``fail``, ``error``, ``measured`` or ``not judged``
==========  =====================================================================

A miss is listed in signoff/pending under its key. The simulations and the timer work on copies of their input
files in ``build/checks/NAME/``, because the flow may write the same files again while a check runs.

Checks
------

==================  ==========================================  =================================  ==============
check               reads                                       limit                              results file
==================  ==========================================  =================================  ==============
Vt mix              a netlist                                   SLVT at most 28% of cells, RVT at  vt_mix.tsv
                                                                least 35% after Vt recovery
reset               RTL or a netlist                            no unknown control output          reset_x_rtl.tsv,
                                                                                                   reset_x_netlist.tsv
scan shift          stitched layout or netlist, chain report    16 chains, within 10%, full scan   scan_shift.tsv
mode clocks         layout with a clock tree, each mode's SDC   every register and gate clocked    mode_clocks.tsv
idle power          layout or netlist, workload case            idle at most 15% of full load      idle_power.tsv
layout measures     layout with a clock tree                    port registers within 30 ps        layout_measures.tsv
==================  ==========================================  =================================  ==============

Vt mix
~~~~~~

``scripts/vt_mix.py NETLIST [--recovered]`` counts the instances of a structural netlist by the threshold voltage
in the cell name (``_R``, ``_L``, ``_SL`` and ``_SRAM``). Tap, fill and decap cells and the register file macros are
left out. Hierarchical netlists are counted through their modules. Any other master, or a statement that is not a
declaration, an assignment or an instance, stops the check. SLVT is always held to 28% of the cells. With
``--recovered`` the RVT floor of 35% is judged as well, which applies to the database after the Vt recovery ECO.

Reset
~~~~~

``scripts/reset_x.py [--netlist NETLIST]`` runs ``tb/reset_x_tb.sv`` in four-state simulation, on the RTL by default.
Every register, gate latch and memory word starts unknown. rst_n is held low for exactly 8 rising edges with the
clock running, eq_valid and cfg_in_valid low, cfg_out_ready high and scan_en low. The reset under check is applied
from three starts:

- ``x``: at power-up, after 20 edges with rst_n high
- ``closed``: after a first reset and 600 idle edges, so that every unit gate has closed
- ``open``: after a first reset and 300 edges of valid rows, so that every unit gate is open when rst_n falls

With edge 1 the first that samples rst_n low and t_r the first that samples it high, the bench requires:

- cfg_in_ready low after edges 3 to t_r + 2, and known after that
- dm_valid, dm_sync and cfg_out_valid known from edge 5 on, cfg_out_valid low throughout
- dm_sync, dm_data, dm_class and dm_pilot zero whenever dm_valid is low, from edge 5 on
- no valid row before the traffic that follows the reset has had time to come out

150 valid rows are then sent from t_r + 40, and every one of them must come out within the 400 edges after t_r, so
that the window has seen dm_valid rise and fall. A netlist runs with the kit's cell models at zero delay and with
the project's macro models (``rtl/models``).

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py --def LAYOUT --report build/flow/reports/scan_chains.txt`` writes the netlist of a stitched
layout, or takes ``--netlist`` directly, and traces each chain from scan_in[i] through scan inputs, buffers and
inverters to scan_out[i]. A fork, a loop or a chain that does not reach its scan output stops the check. It then
judges:

- every scan flop on exactly one chain, and no flop without scan
- the longest chain at most 10% longer than the shortest
- each chain equal, flop by flop, to the flow's chain report, and each synchronizer's second stage right behind its
  first

Finally ``tb/scan_shift_tb.sv`` holds scan_en high and shifts a random pattern, headed by the chain's own number,
into all 16 chains at once. After edge k, scan_out[i] must equal the bit shifted in at edge k - N + 1, where N is the
length of the chain, inverted when the traced path holds an odd number of inversions. Every ASAP7 scan flop has only
an inverted output, so the parity of N usually decides. Each chain is compared for 256 edges beyond its length.

Mode clocks
~~~~~~~~~~~

``scripts/mode_clocks.py --def LAYOUT`` reads the layout in one OpenROAD session for each sign-off mode (func and
shift, or the modes given by ``--mode NAME=SDC``), with the mode's constraints and the clock tree propagated, and
lists every clock pin of a register or register file and the clock and gated clock pins of every clock gate with
the latest rising clock arrival there. It fails when any of those pins has no arrival, that is when no clock edge
reaches it. A session that fails, a line it does not understand, an output cut off before its last line or a mode
without a register stops the check with exit 2.

The check stands in for a test that sign-off's timing does not make. Its constrained check reads check_setup, whose
test for registers without a clock follows the clock network past case analysis: with scan_en held at 1 on its
port, the kit's clock gates pass no rising edge, and check_setup still named no register without a clock.

Idle power
~~~~~~~~~~

``scripts/idle_power.py --def LAYOUT`` measures the standard-cell power of the workload case at the typical corner:

1. The netlist of the layout runs the workload case of the main testbench in a wrapper that dumps the nets of the
   design. The bench itself writes no files.
2. The run prints the load window (load_start_ns to load_end_ns) and the idle window (idle_start_ns to
   idle_end_ns). For each window the script counts every net's toggles and its time at 1, 0 and unknown, and writes a
   SAIF with every pin of every instance.
3. The timer reads the TT libraries, the layout and the functional constraints, and reports power in each window.
   Parasitics are extracted from a routed layout and estimated from a placed one, and the output says which. A
   netlist alone is given pin loads only. The extraction is written as SPEF and read back, with the platform's via
   resistances, as in the layout measures.
4. Standard-cell power is the total less the macros. The check fails above 15% idle over load. It cannot run when
   the bench fails on the netlist, since the activity is then not the workload's, or when fewer than 95% of the
   pins have activity.

Glitches are not counted, since the nets change at zero delay.

Power breakdown
~~~~~~~~~~~~~~~

``scripts/power_breakdown.py --def LAYOUT [--test CASE]`` shows where the standard-cell power of a case goes. It
judges no limit. It runs the case on the layout's netlist as the idle power check does, takes the load window that
the bench prints (load_start_ns to load_end_ns, the workload by default), and reports power at TT with parasitics
extracted from the layout:

- by kind: clock tree buffers and gates, register clock pins, register data and internal power, combinational
  cells and leakage
- by unit, with each unit's registers and their mean output toggles per cycle
- across the search array, by lane and by test phase
- for each register file
- the twenty nets of highest switched capacitance (each net's pin and wire capacitance at TT times its toggles per
  cycle), and the twenty highest among the nets that no cell of the clock tree drives, each with its unit, driver,
  driver cell, fanout and routed length (from the layout's wire segments)
- by unit, the switched capacitance of the nets that the unit drives and the share of it in the wires
- the forty register arrays of highest power (a register's name with its indices blank), with clock pin and data
  power and mean toggles
- every driver that the extraction left without parasitics, with its cell, its net, the net's loads and its wire
  capacitance

A cell counts to the unit in its name, or else to the units of the cells that it drives, and to ``shared`` where
those are several. For a case that prints no load window, ``--load-rows FIRST END LATENCY`` gives it in input rows.
``--window START END`` takes another window in ns, and ``--whole`` the whole run from time 0 to the edge after its
last cycle, which is sign-off's window for its power check. Each release record sets the breakdown's standard-cell
power over that window on the ECO database beside the sum of the standard cells in sign-off's own
``power/instances.tsv`` of ``cpr_eco`` (release 1.2.1: 38.46 against 38.62 mW; release 1.3: 34.42 against
34.58 mW). The report goes to ``build/checks/power_breakdown.txt``,
or another name given with ``--name``. The script stops with an error where the timer's tables of nets or of
unannotated drivers are missing or unparsed, or where more than 1% of the driven nets have no capacitance.

The extraction is read back as in the idle power check. Until release 1.2.1 both scripts took the extractor's
result without the SPEF, which leaves every net without wire parasitics, so their earlier figures lack the power
of the wires. On the ECO database of the release 1.2 run the workload's standard cells read 54.22 mW that way and
60.12 mW with the wires.

Only a routed layout is read, since a placed one has no wires to extract. On the placed layout of the build of
commit 1ffef49 (``5_place.def``) the script stopped with "is not routed" and exit 2. It also exits with 2 when the
bench fails on the netlist, when fewer than 95% of the pins have activity, and when the instances add up to more
than 1% away from the timer's total.

Layout measures
~~~~~~~~~~~~~~~

``scripts/layout_measures.py LAYOUT`` reads a layout with its clock tree at SS, TT and FF and gives the figures for
the README's table. Parasitics are extracted from a routed layout and estimated otherwise.

- utilization: standard cells, taps and macros over the core, and standard cells and taps over the core outside
  the macros
- insertion delay at every flop's clock pin (midway between early and late arrival at the rising edge), with its
  minimum, mean and maximum
- setup and hold skew as the timer reports them
- for the flops on paths from the west inputs, to the east outputs, from and to the configuration channel and
  from and to the scan ports (the chain ends), the largest distance of the clock arrival from the mean over all
  flops, which must be within 30 ps at every corner

Macros and clock gates are not counted as sinks. A flop's arrival, the mean and the port registers are taken as
sign-off takes them for its port register skew.

On a routed layout the wires are extracted with the kit's rules, after the platform's via resistances are set on
the cut layers, because the kit's LEF leaves them at zero. The SPEF is written to ``layout.spef`` beside the results
and read back at each corner. The measure cannot run when more than 1% of the drivers are left without
parasitics. The frozen layout of release 1.2 leaves 91 of its 98,680 drivers without them.

Until the run record "Clock arrivals at the port registers", the measure took the extractor's result without the
SPEF. In a session of three corners that leaves every net without parasitics, so all routed figures of the measure
until then were timed on the cells and their pin loads alone. On the frozen layout of release 1.2 the mean arrival
at SS read 170.2 ps against sign-off's 254.2 ps, and the scan chain ends 22.9 ps from the mean against sign-off's
19.2 ps. The 21.5 ps that it gave on the first layout of release 1.2, where sign-off read 47.6 ps, was taken with
the same script, and we have not run that layout again. Such figures must not be compared with sign-off's or with
the measure's later ones.

On the frozen layout of the release 1.2 run the measure now writes the same SPEF as sign-off, and each of the
14,869 flops gets sign-off's clock arrival within 0.01 ps at SS, TT and FF. Its port register figures are 19.2,
17.5 and 16.9 ps at SS, TT and FF, the same as sign-off's. The measure may still not be used:

- in place of sign-off's figure on a placed layout, where the wires are estimated from placement
- for shift mode, which it does not time

``layout_skewed.v`` had no flop on a scan port, so once the scan chain ends were counted the measure stopped on it
with "no flop on a path -from scan_in[15]" and exit 2. The case now has one flop between scan_in[0] and
scan_out[0], and the measure fails on it with the west input register 162.7 ps from the mean at SS.

Simulation notes
----------------

The kit models RVT cells only. The scripts write a copy of the models in ``build/checks/cells/`` with every
threshold voltage flavour, and give each flop and latch a clock-to-output delay of 10 ps. Without it, a flop behind
a clock gate or a tree buffer, which sees its clock a delta cycle later than its neighbours, could take the data of
the same edge. Combinational cells stay at zero delay.

Bad inputs
----------

``tests/cases/checks/`` holds the inputs on which each check is seen to fail. The scan netlists and reports are
written by ``gen_scan_cases.py`` in the same folder.

=================================  ===============  ==============================================================
input                              check            outcome
=================================  ===============  ==============================================================
vt_slvt_over.v                     Vt mix           fails, SLVT 50%
vt_rvt_under.v                     Vt mix           passes, fails with ``--recovered`` (RVT 25%)
vt_unparsed.v                      Vt mix           cannot run, an ``always`` block
vt_unknown_cell.v                  Vt mix           cannot run, a cell of no known flavour
reset_x_lost_reset.sv              reset            fails, cfg_out_valid unknown from edge 5
reset_x_dirty_data.sv              reset            fails, dm_data unknown while dm_valid is low
reset_x_late_ready.sv              reset            fails, cfg_in_ready high after edge 3
scan_good.v                        scan shift       passes
scan_unbalanced.v                  scan shift       fails, chain lengths 3 and 4 (33%)
scan_enable_tied.v                 scan shift       fails in simulation, one flop with its scan enable tied low
scan_left_out.v                    scan shift       fails, one scan flop on no chain
scan_fork.v                        scan shift       cannot run, chain 7 forks
scan_report_wrong_order.txt        scan shift       fails against scan_good.v, two flops swapped
scan_report_synchronizer_last.txt  scan shift       fails against scan_good.v, a first stage ends a chain
idle_busy/                         idle power       fails, the idle window lies inside the load window (100%)
layout_skewed.v                    layout measures  fails, the west input register is 163 ps from the mean at SS
mode_clocks_held.sdc               mode clocks      fails with ``--mode shift=``: 169 of 14,188 register clock pins and 42 of 252
                                                    gate clock pins clocked (release 1.5 layout)
=================================  ===============  ==============================================================

``gen_idle_busy.py`` writes ``idle_busy/``: the workload case with its idle window moved to the middle of the load
window, and its other files linked to the workload's. It must be run again whenever the workload case is written
again. The case runs as ``+test=checks/idle_busy`` (``--test checks/idle_busy``). ``layout_skewed.tcl`` places
``layout_skewed.v`` in one row and writes its DEF, with the flow's settings in FLOW_SETTINGS and the output file in
LAYOUT_DEF.

Views read-back
---------------

``make views`` ends with ``scripts/views_check.py --views build/views``, which reads the hand-off views back in four
fresh OpenROAD sessions, one for each corner (SS, FF) and mode (func, shift). Each session reads the kit's LEF and
the block's abstract, the kit's Liberty of its corner and the block's timing model of that corner, the netlist
without supplies, that corner's SPEF and the mode's SDC, and then runs check_setup. The check fails (exit 1) when a
session:

- stops on an error, or warns while it reads a view, which includes every name in the SDC or SPEF that matches
  nothing
- reports anything in check_setup, such as an unconstrained endpoint, a port without a delay or an unclocked
  register
- finds a port of the netlist that the abstract or the timing model lacks, or a pin of either that the netlist
  lacks

Warnings on the kit's own files are not judged. A missing view, or a session that crashes, runs past its time-out or
ends before its last step, gives 2. The logs and ``views_check.tsv``, which also records each session's worst setup
and hold slack as measured figures, go to ``build/views/check/``.

The timer passes no rising edge through the kit's clock gates while their test pin is held at 1, because their only
conditional arcs are falling ones and a true condition disables the unconditional rising arc. The shift-mode SDC
view therefore holds scan_en by no case analysis but gives it an input budget, as the shift-mode constraints do, and
each session reads its mode's view as written.

The first run of the check on the views found a real fault: the SDC views named the SS library of the port drivers,
which the FF sessions could not find (STA-0115). The view script now writes the driver's cell without its library.

``tests/cases/views_bad/gen_views_bad.py`` writes ``build/views/bad/`` from the built views, with three files changed
and the others linked. ``scripts/views_check.py --views build/views/bad`` exited with 1 and VIEWS CHECK FAIL:

===========================================  ====================================================================
fault                                        seen as
===========================================  ====================================================================
dm_valid without its output delays           check_setup: 1 output port missing set_output_delay, 1 unconstrained
                                             endpoint (SS, func)
an input delay on eq_data[160]               STA-0366, port 'eq_data[160]' not found (SS, func)
scan_out[15] renamed scan_out[16] in the     ORD-2001 and ORD-2002, and the pin comparison (SS, func and shift)
abstract
the FF timing model cut off at half length   STA-0164 syntax error, which stops both FF sessions
===========================================  ====================================================================

Views against the block
-----------------------

``make views-compare`` runs ``scripts/views_compare.py`` on ``build/views`` and writes its table to
``build/views/compare.txt``, from which the integration notes take the section "Timing models against the block".
For one port of each group (eq in, dm out, cfg in and out in func mode, scan in and out in shift mode) it reads the
setup and hold or the clock-to-output of the SS and FF models, and times the same port on the block in four timing
sessions, one for each corner and mode, with and without the derates. The port is the group's worst in the SS model
unless ``--port GROUP=PORT`` names one. Slews are 20 ps and the output load 5 fF, in the model and in the sessions.
The table gives each figure of the model, of the block and their difference, and judges no limit.

The script writes no table and exits with 2 when a model lacks the port or one of its arcs, when a line of a
session's output is not understood or a figure is missing, and when a session fails or runs past its time-out.
``tests/cases/views_bad/gen_views_compare_bad.py`` writes a copy of the views, with the SS model's hold arcs of the
16 scan inputs taken out, to ``build/views/bad_compare/``. On such a copy of the release 1.0 views the script
stopped with "cpr_ss.lib: scan_in[14] has no hold arc" and exit 2.

Clock period
------------

The clock period is set once, as the first clock's ``period_ns`` in ``design.json``, and the functional
constraints read it from there. Synthesis runs the constraints in a confined reader in which a failing line is
only a warning, so the synthesis script (``tools/``) reads ``design.json`` itself after the constraints and stops
unless clk_core exists with exactly that period. A copy of the constraints with the clock written as 700 ps,
synthesized at 666 ps in ``design.json``, stopped the synthesis with "clk_core has a period of 700.0 ps, and
design.json gives 0.666 ns". Before the check, the constraints' reader could not open ``design.json`` and the run
went on with no clock at all, which is what the check now stops.

Path classes and DRC windows
----------------------------

Two scripts serve the run records and judge no limit; each exits with 1 and a FAIL line when it cannot give its
table.

``scripts/path_classes.py --def LAYOUT --parasitics extracted|estimated --clock-tree built|ideal`` times a layout
at SS in the func mode, with the constraints read again once the clock is propagated and the wires are in place,
and sorts every endpoint under ``--slack-max`` (0 ps) by unit and kind: feed-forward stage, one-cycle loop,
register-file read or write, port path and clock-gate enable. With ``--loops`` it gives every register group that
reaches its own data pins in one cycle, with its worst path. A report line that names no start or endpoint, a
worst slack under the bound with no path reported, and ``--loops`` with no loop found each stopped it on a bad
input written for the purpose.

``scripts/drc_windows.py RUN...`` reads sign-off's drc folders and places each window clip on the die's grid of 22
by 11 windows, by the median centre of the layers whose shapes span less than 15 um in the clip. It stops where a
run has no report or no passing drc check, no clips, or two clips on one window. A folder without ``report.json``
and one without clips each stopped it.

More cases on the netlists
--------------------------

The testbench takes twelve runs, all of them locked cases, so a case added beside them (``depths``) runs in
sign-off as a bench of its own, on the RTL. ``make fast-checks`` runs each such case on the synthesized and the
final netlist with ``scripts/netlist_cases.py``: the locked testbench on the netlist with the kit's cell models,
four-state from X, one simulation for each netlist and case. A run passes on the bench's own verdict line. One that
prints FAIL, stops without a verdict or names a case that has no folder fails the check, which writes
``netlist_cases/results.tsv`` and exits with 1. A copy of release 1.4's final netlist with 20 NAND2x1 gates changed
to AND2x2 failed at cycle 74 of ``depths`` (``dm_data`` of lane 0 wrong), and a case name with no folder failed too.

Scan chains in the views
------------------------

``make views`` writes ``cpr_scan_chains.txt`` beside the views with ``scripts/scan_chains_view.py``. It traces
every chain through the views' netlist, from scan_in[i] through buffers and inverters to the SI pin of the next
scan flop and on from its QN, until it reaches scan_out[i], and holds the order to the flow's stitch report flop by
flop. A scan path that reaches no SI pin or two, a chain that loops or ends at another chain's port, and any
difference from the report fail it, and it then writes no file. Release 1.4's views against a report of chains
stitched by clock gate failed on all 16 chains, and a copy of those views with two SI connections swapped failed
with "chain 0 ends at scan_out[3]".
