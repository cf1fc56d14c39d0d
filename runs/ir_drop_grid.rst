Static IR drop: power grid by measured current
==============================================

The first whole sign-off run (layout of 76dbbf7) read 3.57% on VDD and 3.11% on VSS against the 2.5% limit. We
traced the sign-off ir check's results (``ir/NET.voltage.csv`` and ``ir/NET.current.csv``) with
``scripts/ir_breakdown.py``, which gives each resistor's drop as its current times its resistance, and the drop of
a node as the smallest sum over paths from the M9 feed. The register file is traced from the worst of the M4
nodes where the analysis feeds it, and a cell from the M2 node of the nearest via stack, so the rails and the pin
take the rest of the cell's drop. For the register file the traced sum comes out 0.8 mV (3%) above the solver's
mean over its stripe nodes, which is as close as our resistor model gets.

Before, on the layout of 76dbbf7 (grid: M5 10.8 um, M8 and M9 21.6 um, macro M5 2.16 um, macro M6 4.32 um)::

    VDD: worst terminal u_slip.u_slip_line.g_bank[2].u_ram.g_64.u_macro, drop 24.98 mV (3.57%)
    VSS: worst terminal output343 at (216.62, 32.94), drop 21.78 mV (3.11%)

=============================  =================  =================  =================
level, mV                      east register      east output        east output
                               file, VDD          buffer, VDD        buffer, VSS
=============================  =================  =================  =================
V8                             0.63               0.16               0.02
M8                             13.36              1.61               -
V7                             0.09               0.04               0.02
M7                             2.31               1.81               0.78
V6                             1.62               0.80               0.70
M6                             0.79               0.03               0.13
V5                             3.14               0.05               0.21
M5                             -                  4.36               7.29
V4, V3, V2                     1.02               1.00               1.03
M4 (file's stripes)            4.72               -                  -
rails M1, M2, V1 and pin       -                  12.84              11.60
total                          24.98 (traced      22.70              21.78
                               27.67)
=============================  =================  =================  =================

Diagnosis:

- The east register file's current ran along one M8 strap to the one M9 strap west of it, and M8 took half of
  the drop. Sign-off counts 67 mW for the nine files (their Liberty power plus 2.5 mW each), three times the
  22.5 mW the first grid was sized for.
- The analysis feeds a file at the middle of each M4 stripe, which lay 1.2 um from the nearest macro-grid M5
  strap.
- The east output buffers stood 6.4 um of rail from the last M5 strap. An 18 nm rail of M1 and M2 has about
  28 ohm/um, and the rails took more than half of their drop.

A first change (M8 and M9 at 10.8 um, a VDD strap over each file's middle, macro M6 at 2.16 um, an east M7
pair) brought the files to 0.8% but left 2.66% on VDD at a hold buffer in the strip beside the anchor files and
3.19% on VSS at an anchor file's clock buffer, which lost 16.4 mV in rails 5.3 um long. Its layout was judged with
``signoff run ... --only power,ir`` (``-D flow=build/irx``) and not kept. The second change added M5 every 5.4 um
and M6 midway between the regular straps over the strip beside the files.

After, on the layout of c750c33 (built again bit for bit at 8 threads, and the layout of the whole run that
follows)::

    PASS  power        3 of 3 items passed
    FAIL  ir
        fail pending/drop/VDD: nothing fails under the pending row cpr:ir:drop/VDD: remove the row
        fail pending/drop/VSS: nothing fails under the pending row cpr:ir:drop/VSS: remove the row
    figures: power_mw=116.18

The check failed only on the two pending rows, which were then removed. Its drop items passed, at 1.61% (11.3 mV,
hold28903 at 2.40, 40.23) on VDD and 1.60% (11.2 mV, PHY_EDGE_ROW_132_Left_754 at 2.21, 37.80) on VSS.

=============================  ===========  ===========  ===========  ===========
figure                         76dbbf7 VDD  76dbbf7 VSS  c750c33 VDD  c750c33 VSS
=============================  ===========  ===========  ===========  ===========
worst drop                     3.57%        3.11%        1.61%        1.60%
east register file             3.57%        2.36%        0.78%        0.81%
east output buffers            3.24%        3.11%        0.86%        0.74%
anchor file's clock buffer     -            -            0.68%        0.61%
setup slack, sign-off (ps)     +12.5                     +0.9
hold slack, sign-off (ps)      +10.3                     +10.4
=============================  ===========  ===========  ===========  ===========

The worst points now lie at the west edge, 2.6 um of rail from the first M5 strap (rails 7.7 and 8.2 mV of
11.3 and 11.2). That leaves 0.6% to our aim of 2.2% and 0.9% to the limit.

The setup slack fell from +12.5 to +0.9 ps. The worst paths are the search array's error registers, all in SLVT,
and the flow's own routed figure went from +10.7 ps (76dbbf7) to +1.7 ps with the first change, which touched no
signal layer below M8 outside the register files, and to -0.4 ps with the second. Much of that is the spread of
placement and routing from one grid to the next, and the rest the 7% of M5 tracks that the denser straps take.
Neither was separated further. Sign-off reads the layout 1.2 ps better than the flow and passes it.

Not run on the trial layouts: the whole sign-off. The whole run on c750c33 is its own record.
