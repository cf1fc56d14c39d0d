Power with wires on release 1.2.1, by unit, kind, register array and net
=========================================================================

This record is the starting point of release 1.3's power work: every change of that release cites a row of the
table "Rows that the changes answer" below. The figures are those of ``scripts/power_breakdown.py`` as of the
commit that adds this record, which writes the tables below beside the breakdown of release 1.1's power record:
the switched capacitance of every net, the wire share of each unit's switching, the register arrays and the
drivers that the extraction leaves without parasitics.

What was run
------------

One build of commit 2a4f254 on this machine (``make flow eco``, 8 threads), whose design is that of release 1.2.1
(commit df93b0d; the commits between them change only records and documents). Its ECO database
``build/eco/10_eco.def`` has the SHA-256 beginning 554c04c3, the same file as the release 1.2.1 record's working
build. Three breakdowns ran on it, with the scripts and windows of release 1.2.1:

=========  ==========================================================  ===========================  ===============
run        command                                                     window                       report
=========  ==========================================================  ===========================  ===============
workload   ``power_breakdown.py --def build/eco/10_eco.def``           load, 162.716 to 1056.056    workload.txt
                                                                       ns, 1,260 cycles
qam64      the same with ``--test qam64 --load-rows 69 569 106``       124.429 to 403.775 ns, 394   qam64.txt
                                                                       cycles
whole run  the same with ``--whole``                                   0 to 1694.155 ns, the whole  whole_run.txt
                                                                       workload run, 2,390 cycles
=========  ==========================================================  ===========================  ===============

The reports are in ``runs/power_wires_1_2_1/``, as the script wrote them. The workload and qam64 figures repeat
those of record "Power with extracted wires" to the microwatt (59.983 and 62.924 mW).

By kind
-------

============================  ==========  ==========  ==========
kind                          workload    qam64       whole run
============================  ==========  ==========  ==========
clock tree buffers and gates  8.912 mW    8.976 mW    5.964 mW
register clock pins           14.092 mW   14.210 mW   9.166 mW
register data and internal    12.940 mW   13.547 mW   8.330 mW
combinational                 23.859 mW   26.014 mW   14.815 mW
leakage                       0.181 mW    0.177 mW    0.185 mW
standard cells                59.983 mW   62.924 mW   38.460 mW
============================  ==========  ==========  ==========

By unit
-------

Each unit's registers and logic, the wire share of its switching and the mean output toggles of its registers.
The wire share is the part of the unit's switched capacitance (the capacitance of each net that the unit drives
times its toggles per cycle) that lies in the extracted wires rather than in the pins.

===============  ==============  ===========  =========  ==========  ==========  =============  ===========
unit             workload total  clock pins   data       logic       registers   toggles per    wire share
                                                                                 cycle          of switching
===============  ==============  ===========  =========  ==========  ==========  =============  ===========
u_search         16.663 mW       3.751        4.119      8.724       4,517       0.189          21.4%
u_interp         11.557 mW       3.074        3.078      5.375       2,074       0.379          20.5%
clock tree       8.921 mW        -            -          8.912       -           -              24.8%
u_anchor         8.800 mW        3.614        2.092      3.047       4,598       0.066          18.5%
u_derot          4.877 mW        1.244        1.391      2.220       849         0.463          24.0%
u_slip           3.260 mW        0.923        1.009      1.327       1,175       0.247          45.8%
u_anchor_line    1.369 mW        0.311        0.264      0.793       224         0.439          59.5%
u_slot_seq       1.229 mW        0.324        0.410      0.492       231         0.460          39.3%
u_search_line    1.197 mW        0.311        0.283      0.603       224         0.439          58.2%
top              1.118 mW        0.230        0.232      0.656       163         0.490          28.8%
shared logic     0.594 mW        -            -          0.593       -           -              62.7%
u_cfg            0.394 mW        0.306        0.060      0.028       812         0.000          18.8%
===============  ==============  ===========  =========  ==========  ==========  =============  ===========

On qam64 the search array takes 18.733 mW, the interpolator 11.663, the anchor 9.464, the tree 8.985 and the
derotator 5.361 mW. The lines and the slip corrector carry their wires furthest, since their rows run to and from
the register files.

The search array by lane (workload): lanes 1, 2, 3, 5, 6 and 7, which carry 16QAM and 64QAM, take 1.94 to 2.04 mW
each, and lanes 0 and 4, the QPSK anchors of the workload's pattern, 0.50 and 0.58 mW; the pair sums take 0.40 to
0.43 mW a pair and the parts that serve every lane 2.08 mW. By test phase, 2.72 to 2.83 mW each, and 5.58 mW
shared. On qam64 lanes 0, 2, 4 and 6 take 1.59 to 1.65 mW, since the 12-slot pattern moves its QPSK slots across
them.

Register arrays
---------------

The largest arrays by power on the workload (clock pins and data; the reports give forty). A flop clocked at every
edge costs about 1.39 uW at its clock pin alone.

==================================================  =========  ==========  ==========  ===========
array                                               flops      clock pins  data        toggles per
                                                                                       cycle
==================================================  =========  ==========  ==========  ===========
u_search.prefix                                     384        0.541 mW    0.656 mW    0.463
u_search.g_history[].row                            2,048      0.356       0.497       0.026
u_interp.row_4                                      191        0.325       0.448       0.494
u_search.g_rotate[].g_phase[].phase_error_q and _i  512        0.587       0.842       0.376
u_derot.input_row                                   191        0.293       0.401       0.495
u_search.distance                                   256        0.364       0.290       0.229
u_interp.row_3                                      191        0.265       0.344       0.494
u_derot.output_row                                  191        0.265       0.311       0.492
u_interp.row_1 and row_2                            378        0.524       0.560       0.499
u_cfg.shadow_set                                    184        0.241       0.055       0.000
u_anchor stages 1 to 5 (s1_i to s5_r), 18 arrays    1,805      2.623       1.210       0.07 to 0.12
==================================================  =========  ==========  ==========  ===========

Nets of highest switched capacitance
------------------------------------

Capacitance times toggles per cycle, workload. The twenty largest are all clock nets (two toggles a cycle): the
nine register files' clock nets, each 50 fF of macro pin behind its own BUFx16f, at 35 uW each, and the upper
levels of the unit trees, 62 to 94 fF each, 22 to 33 uW.

=====================================================  ==============  ======  ======  ======  ======  ========
net                                                    driver cell     fanout  length  pin     wire    switched
                                                                               um      fF      fF      fF/cycle
=====================================================  ==============  ======  ======  ======  ======  ========
u_slip.u_slip_line.g_bank[2].u_ram.g_64.u_macro_clock  BUFx16f LVT     2       9.1     50.00   1.37    102.7
u_search_line.g_bank[1].u_ram.g_64.u_macro_clock       BUFx16f LVT     2       8.9     50.00   1.35    102.7
u_anchor_line.g_bank[1].u_ram.g_128.u_macro_clock      BUFx16f LVT     2       8.5     50.00   1.06    102.1
u_slip.u_slip_line.g_bank[0].u_ram.g_64.u_macro_clock  BUFx16f LVT     2       6.5     50.00   1.00    102.0
u_search_line.g_bank[0].u_ram.g_64.u_macro_clock       BUFx16f LVT     2       6.5     50.00   0.97    101.9
u_search_line.g_bank[2].u_ram.g_64.u_macro_clock       BUFx16f LVT     2       7.5     50.00   0.96    101.9
u_slip.u_slip_line.g_bank[1].u_ram.g_64.u_macro_clock  BUFx16f LVT     2       6.5     50.00   0.95    101.9
u_anchor_line.g_bank[0].u_ram.g_128.u_macro_clock      BUFx16f LVT     2       6.3     50.00   0.78    101.6
u_anchor_line.g_bank[2].u_ram.g_128.u_macro_clock      BUFx16f LVT     2       6.0     50.00   0.67    101.3
clknet_2_1__f__015451_                                 BUFx12 LVT      26      122.6   32.11   14.90   94.0
clknet_2_2__f__015451_                                 BUFx12 LVT      22      145.6   27.12   18.13   90.5
clknet_2_3__f__015451_                                 BUFx12 LVT      21      136.6   25.50   17.50   86.0
clknet_2_0__f__015451_                                 BUFx12 LVT      18      138.2   21.39   17.75   78.3
clknet_0__015449_                                      BUFx12 LVT      13      171.9   15.55   23.58   78.3
clknet_2_1__f__015453_                                 BUFx12 LVT      21      101.8   26.23   12.83   78.1
clknet_2_4__f__015453_                                 BUFx12 LVT      16      159.8   19.29   19.57   77.7
clknet_2_2__f__015453_                                 BUFx12 LVT      21      102.0   26.23   11.69   75.9
clknet_0__015450_                                      BUFx12 LVT      12      176.2   13.60   22.53   72.3
clknet_2_3__f__015453_                                 BUFx12 LVT      20      91.7    24.98   10.84   71.7
clknet_leaf_12__015453_                                BUFx8 LVT       13      112.1   17.67   13.78   62.9
=====================================================  ==============  ======  ======  ======  ======  ========

The drivers are named in workload.txt. The register files' clock pins are fixed by the macros, and their nets
are short. The report gives a second table for the data nets, whose largest switch a quarter of the clock nets'
capacitance:

=========  =============  ==============  ======  ======  ======  ======  ========
net        unit           driver cell     fanout  length  pin     wire    switched
                                                  um      fF      fF      fF/cycle
=========  =============  ==============  ======  ======  ======  ======  ========
net3425    u_search       BUFx3 RVT       32      36.7    21.26   5.43    26.7
net3442    u_search       BUFx4 RVT       30      29.0    21.66   4.13    25.8
net3426    u_search       BUFx3 RVT       32      24.2    21.28   3.62    24.9
net3438    u_search       BUFx4 RVT       30      21.5    20.11   3.62    23.7
net11180   u_anchor_line  BUFx2 RVT       3       52.2    15.00   8.47    23.5
net1394    u_search_line  INVx3 RVT       3       51.0    15.00   8.01    23.0
clk_core   ports          (the port)      1       40.6    6.25    5.21    22.9
=========  =============  ==============  ======  ======  ======  ======  ========

Fourteen of the twenty are fan-out buffers of 27 to 33 loads that carry the symbols into the search array's test
phases (one of them counted as shared logic), and five are the register files' address buses (three macro pins of
5 fF each, about 50 um of wire). The clock port's own net, 40.6 um from the pin to the root buffer, counts among the data nets here
because no cell of the tree drives it.

Scan path buffers
-----------------

A count of our own on the same netlist, made with a short script that is not part of the repository: 3,945
buffers (3,397 BUFx2 and 548 BUFx4) drive nothing but scan inputs, directly or through one another. They take
0.642 mW on the workload and 0.687 mW on qam64, since each follows the functional output of the flop before it.

Rows that the changes answer
----------------------------

========  ================================================================  ===========  ===========
row       what the table shows                                              workload     qam64
========  ================================================================  ===========  ===========
P1        anchor stages 1 to 5: 1,805 flops clocked at every edge, of       3.838 mW     4.098 mW
          which only the QPSK lanes carry data (toggles 0.07 to 0.12)
P2        interpolator rows 1 to 3: 569 flops that carry the raw row while  1.693 mW     1.624 mW
          the lane phases are formed
P3        derotator input and output rows and input choices: 414 flops      1.376 mW     1.306 mW
          that only delay the row
P4        scan path buffers                                                 0.642 mW     0.687 mW
P5        register files' clock nets, 9 x 102 fF switched a cycle           0.317 mW     0.317 mW
P6        u_cfg.shadow_set: 184 flops with enables, clocked at every edge   0.296 mW     0.296 mW
========  ================================================================  ===========  ===========

Sign-off's power against the breakdown
--------------------------------------

Sign-off's power check times its own workload run of the whole bench case, 2,389 cycles, on its own extraction.
The release 1.2.1 run gave 105.725 mW on the ECO database (runs/signoff.csv of that release). Its
``power/instances.tsv`` added up, in a session of ours while that run's folder was on the machine, to 38.624 mW
of standard cells and 44.601 mW of register files, to which sign-off adds 2.5 mW a register file (67.1 mW in all).
The breakdown's whole-run window gives 38.460 mW of standard cells and 44.174 mW of register files on the same
database: 0.164 mW (0.4%) below sign-off for the standard cells. The difference lies in the extraction (sign-off's
own against the router's rules) and in the window's edges; it is well inside a few percent, so the breakdown's
figures and sign-off's can be set side by side. The release 1.3 record repeats the comparison on its own run's
``power/instances.tsv``, which it keeps.

The 91 drivers without parasitics
---------------------------------

None of the 91 drives anything. 86 are outputs of full adders (FAx1), 79 carry outputs (CON) and 7 sum outputs
(SN), where synthesis used only the cell's other output: the pin sits on a net with no load pin, or on no net at
all. The other 5 are read data pins of register files that no logic reads: bits 56 and 57 of the anchor line's
third file (row bits 184 and 185, the quadrant tag, which the interpolator takes from the anchor instead) and bits
61 to 63 of the slip line's third file (row bits 189 to 191). With no load there is no wire to extract, so they
carry no wire, and the timer's figure for them, their own pin alone, is right. The reports list each one by
instance and pin with its net, its loads (0) and its wire capacitance (0). Nothing is annotated for them.

Not run
-------

- Sign-off's own power check was not run on this build; the comparison uses the figure read from the release
  1.2.1 run.
- The breakdown times TT with the router's extraction rules; SS and FF were not measured.
