Power breakdown of release 1.0
==============================

We measured where the standard-cell power of release 1.0 goes at full load, before changing anything for power.
``scripts/power_breakdown.py`` ran on the Vt-recovered database of release 1.0 (the ECO of commit 4e72dc8 on the
layout of commit c750c33, the database that the release run at 0f3aa5e rebuilt). It simulates the routed netlist
on a bench case, takes the activity of every net in the load window, and reads each instance's power at TT with
parasitics extracted from the routed layout. The instances add up to the power report within 1%. The workload's
window is the one that the idle power check uses (rows 89 to 1489 of the case, 1,260 cycles once the pipeline is
full). The qam64 case prints no window, so we took its rows 69 to 569 less the 106 cycles of latency (394 cycles).
The qam64 configuration has 10 of 12 slots at 64QAM, the heaviest mix of the cases.

::

    python3 scripts/power_breakdown.py --def build/eco/10_eco.def
    python3 scripts/power_breakdown.py --def build/eco/10_eco.def --test qam64 --load-rows 69 569 106

The timer's own report of the workload window::

    Group                    Internal    Switching      Leakage        Total
    Sequential           3.236023e-02 2.658767e-03 5.131426e-05 3.507032e-02  25.7%
    Combinational        1.178024e-02 1.109813e-02 1.261690e-04 2.300453e-02  16.8%
    Clock                3.253604e-03 5.926162e-03 1.874068e-06 9.181640e-03   6.7%
    Macro                6.829337e-02 0.000000e+00 1.160100e-03 6.945347e-02  50.8%
    Total                1.156865e-01 1.968278e-02 1.339529e-03 1.367089e-01 100.0%

Kinds
-----

A register's clock pin power is what its internal power leaves when every other pin of the registers is held still.
The switching of the clock nets, the leaf nets into the register clock pins included, counts with the tree.

=============================  ===============  ===============
kind                           workload, mW     qam64, mW
=============================  ===============  ===============
clock tree buffers and gates   9.180 (13.6%)    9.180 (13.2%)
register clock pins            21.387 (31.8%)   21.387 (30.7%)
register data and internal     13.631 (20.3%)   14.488 (20.8%)
combinational                  22.878 (34.0%)   24.516 (35.2%)
leakage                        0.179 (0.3%)     0.175 (0.3%)
total                          67.255           69.746
=============================  ===============  ===============

Units
-----

A cell without a unit in its name (the netlist is flat) counts with the unit of the registers, register files or
ports that it drives. The toggle rate is output toggles of a register per cycle, averaged over the unit.

===============  =========  ==========  ========  =====  ========  =========  ==============
unit (workload)  clock pin  reg. data   comb.     leak.  total mW  registers  toggles/cycle
===============  =========  ==========  ========  =====  ========  =========  ==============
u_search         6.555      5.250       9.194     0.070  21.068    4,506      0.301
u_anchor         6.559      2.148       2.811     0.047  11.565    4,598      0.066
u_interp         3.031      2.681       5.034     0.031  10.777    2,074      0.379
clock tree       (9.180)                          0.002  9.182
u_derot          1.276      1.298       1.835     0.021  4.430     849        0.463
u_slip           1.643      1.003       1.328     0.001  3.975     1,175      0.247
u_cfg            1.139      0.212       0.024     0.001  1.375     812        0.000
u_search_line    0.313      0.242       0.649     0.000  1.205     224        0.439
u_anchor_line    0.313      0.240       0.575     0.000  1.128     224        0.439
top              0.231      0.217       0.612     0.000  1.059     163        0.490
u_slot_seq       0.325      0.341       0.368     0.005  1.039     231        0.460
shared                                  0.450     0.001  0.450
===============  =========  ==========  ========  =====  ========  =========  ==============

In qam64 the search array draws 22.686 mW and the anchor estimator 12.233 mW, and the rest is within 0.5 mW of the
workload. Across the search array (workload) each lane draws 2.0 to 2.4 mW and each pair of lanes' sums 0.39 mW,
with 1.3 mW shared by all lanes. Lanes 0 and 4, which hold the QPSK slots of the workload's pattern, draw 2.03 and
2.08 mW against 2.32 to 2.43 for the others. By test phase, each phase draws 3.8 to 4.0 mW and 5.4 mW is shared.

Register files
--------------

The nine register files draw 69.453 mW at these access rates (7.588 mW internal and 0.129 mW leakage each). Their
Liberty gives 1.345 pJ for each rise and each fall of rclk and of wclk whatever ren_in and wen_in are, and the
data and address pins' energy is the same with the write enable low or high (0.013 pJ). Holding a read or write
enable low therefore saves nothing in their model; only a stopped clock does, which the lines' gates give when
idle. They are outside the standard-cell target.

Diagnosis
---------

The registers' clock pins take almost a third, and about 4,700 registers load on a small share of edges:

- The search array's history (2,048 registers) is an eight-stage shift register, so every stage loads and
  toggles on every edge, while one row a cycle is new.
- The anchor's window buffer (2,142 registers) loads one entry in 63, the slip corrector's queue (512) one entry
  in 64, and the configuration sets and words (about 740) almost never, but every one of them is clocked on
  every edge behind a hold multiplexer. u_anchor and u_cfg toggle 0.066 and 0.000 times a cycle.
- A QPSK lane's symbol and error registers in the search array load every valid row, and nothing reads them.

The lines' combinational power (0.65 mW in the search line, 0.58 mW in the anchor line and about 0.7 mW of the
slip corrector's 1.33) is almost all hold buffers on the register files' inputs, about 1,600 of them. The
register files were clocked about 54 ps after the flops that drive them, through a buffer on the nearest leaf net,
and their inputs have 50 ps of hold, so each input carried about four buffers that switch with the write data.

The changes that followed, and what each saved, are in the record of the power recovery.
