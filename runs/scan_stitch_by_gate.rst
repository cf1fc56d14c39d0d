Scan chains stitched by clock gate, a trial at 709 ps
=====================================================

Row P4 of the power record of release 1.2.1 named the buffers on scan paths between chain neighbours under
different clock gates: hold repair pads those paths for the shift mode, and the buffers then switch with the
functional data at full load. The flow stitches the chains by place alone. This trial, not kept, groups them by
clock gate as well, to measure what that row is worth.

The change, in a copy of ``flow/scan_stitch.tcl`` of commit 54cab34: the stripes and their two halves stay as
they are, and within each half the flops are grouped by the cell that drives their clock pin, the groups ordered
by their mean height and the flops of a group by their own. The flow and the ECO then ran at 709 ps with the
placement seeds 1, 2 and 3, on 3 or 4 threads, and the power breakdown on each ECO database. The scan-path buffers
are the buffers whose outputs reach only scan inputs, directly or through other such buffers, counted on the
breakdown's netlist with their power from its instance table.

============================  ==========  ==========  ==========  ================================
figure                        seed 1      seed 2      seed 3      stitched by place (seeds 1 to 3)
============================  ==========  ==========  ==========  ================================
flow's final setup (func)     +3.94 ps    +4.97 ps    +4.48 ps    +9.07, +1.35, +8.76 ps
placed cells                  88,384      87,880      88,386      90,702, 90,574, 91,180
scan-path buffers, power      998,        909,        1,048,      3,799, 0.550 mW (seed 1)
                              0.211 mW    0.190 mW    0.210 mW
SLVT frozen, after the ECO    23.3%,      21.8%,      24.3%,      23.8%, 11.5% (seed 1)
                              12.9%       12.2%       12.9%
workload, with wires          53.571 mW   53.829 mW   54.008 mW   53.835, 53.927, 54.230 mW
qam64, with wires             57.190 mW   57.458 mW   57.668 mW   57.500, 57.624, 57.894 mW
============================  ==========  ==========  ==========  ================================

Against the chains stitched by place with the same seed, stitching by gate took 2,300 to 2,800 cells off the
layout (on seed 1, 2,801 of the 3,799 scan-path buffers), and saved 0.26, 0.10 and 0.22 mW on the workload and 0.31, 0.17
and 0.23 mW on qam64, about 0.2 mW on the mean of each case, less than the 0.34 mW that the scan-path buffers
themselves shed on seed 1, since the chains' own wires grew. All three seeds met qam64's 57.7 mW (the third by 0.03 mW),
where one of the three by place missed it. The flow's final setup slack came out between +3.9 and +5.0 ps, against
+1.4 to +9.1 ps by place. The saving is of the size of the placement spread (record "Placement spread at 709
ps"), so only a comparison seed by seed shows it.

What was not run: sign-off, the scan shift check and the equivalence proof on any of these layouts. The trial is
not part of release 1.4, whose layout is release 1.3's.
