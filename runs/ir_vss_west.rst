Static IR drop on VSS at the west input buffers
===============================================

Release 1.1's sign-off read 1.91% on VSS where release 1.0 read 1.60%, at the same place: the west end of the
first row above the west anchor register file (``u_anchor_line.g_bank[0]``). VDD stayed at 1.61%. We compared
the sign-off ir check of ``cpr`` (layout ``flow/9_final.def``) in both releases, because release 1.0 has no ir
result for ``cpr_eco``. Release 1.1's ``cpr_eco`` reads the same point within 0.01 mV, and the Vt recovery moves
none of these cells::

    1.0 cpr      drop/VSS  1.6009 % (at most 2.5), 11.2 mV at input57 (2.403, 37.8)
    1.1 cpr      drop/VSS  1.9131 % (at most 2.5), 13.4 mV at input35 (2.403, 37.8)
    1.1 cpr_eco  drop/VSS  1.9114 % (at most 2.5), 13.4 mV at input35 (2.403, 37.8)

Cause
-----

The point is the VSS rail at y = 37.80 um, the lower rail of the first row above the file's halo. The file stands
at (4.12, 2.16) and its halo ends at 37.76 um, 0.04 um below that rail. The power grid cuts the core M5 straps
over the halo, and the VSS straps at x = 4.86 and 10.26 um restart at 38.32 um, so they drop no via stack on the
37.80 rail. The rail's first stack is at x = 15.57 um, on the strap in the pin channel east of the file, and the
west end lies 13.17 um of rail from it. Every other rail in the strip has a stack every 5.4 um. The VDD rail of
the same row (38.07 um, 0.31 um above the halo) gets its stacks, and so does the first VSS rail above the search
and slip files (32.40 um, 0.24 um above their halo). The grid is the same in both releases.

In release 1.1 the file's own clock buffer stands on that rail, 5.5 um west of the stack. The flow seeds it at the
file's clock pin on the file's east edge, and the legalizer moves it to the nearest free site above the halo. In
release 1.0 that was x = 16.25 um, east of the stack, and in release 1.1, with other cells around it, x = 10.10 um.
It draws 36.4 uA, about as much as all the other cells on the rail together. The input buffers on the rail draw
about 1 uA each, and neither the input register's own clock gate nor the new enable gates stand near it. The
analysis puts the whole rise in the 5.2 um of rail between the buffer and the stack.

The trace of ``scripts/ir_breakdown.py`` from the cell's rail node to the M9 pins follows this rail to the stack
at 15.57 um, then the channel's M5 strap down to the M6 strap at 21.06 um, and M7 to M9 from there. The script
now gives the rails their resistance, and the path sums to the solver's drop within 0.06 mV. Earlier it started
at the nearest stack in the plane, which stands on the next rail, so the record on the power grid by measured
current put these points 2.6 um from a strap. For release 1.1::

    python3 scripts/ir_breakdown.py --ir release11_build/signoff/cpr/ir --def release11_build/flow/9_final.def \
        --net VSS --point 'west=^input35$' --point 'above=^input128$'
    west: input35 at (2.40, 37.80), drop 13.39 mV (1.91%), traced from M1 (2.39, 37.80)
    fed by the via stack at (15.57, 37.80), 13.17 um along the rail

=============================================  ==================  ==================
input57 (1.0) and input35 (1.1), VSS           release 1.0 cpr     release 1.1 cpr
=============================================  ==================  ==================
drop at the west end (x = 2.40 um)             11.21 mV (1.60%)    13.39 mV (1.91%)
M9 down to the stack at 15.57 um               4.02 mV             3.98 mV
rail, 15.57 to 10.37 um                        4.23 mV             6.70 mV
rail, 10.37 to 2.40 um                         2.96 mV             2.71 mV
trace: M6 to M9, vias V5 to V8                 0.03 mV             0.03 mV
trace: M5                                      2.18 mV (19%)       2.08 mV (16%)
trace: V2 to V4                                1.67 mV (15%)       1.72 mV (13%)
trace: rails M1, M2 and V1                     7.27 mV (65%)       9.48 mV (71%)
cells on the rail west of the stack            46, 35.6 uA         44, 73.8 uA
input buffers                                  14, 14.9 uA         12, 12.1 uA
hold buffers                                   30, 20.7 uA         30, 24.0 uA
anchor file 0's clock buffer, 36.3 uA          x = 16.25 um, east  x = 10.10 um, west
next rail up (38.34 um), west end              9.54 mV (1.36%)     9.55 mV (1.36%)
worst VDD                                      1.61%               1.61%
=============================================  ==================  ==================

Rail sections are differences of the analysis's terminal voltages, and currents are the check's instance
power over 0.7 V. The rows above the file are weak in general. Their core M5 straps meet M6 only at 48.06 um,
9.7 um above the first row, because the regular M6 pair at 37.26 um is cut over the halo and the extra M6 of the
strip beside the files ends at the halo. The rail above reads 9.5 mV, where the rest of the die reads at most
8.1 mV.

The drop would not stand in the new outline. Nothing in the grid or the floorplan changes the gap, and the anchor
line stays flush with the west edge. Had the legalizer put the buffer at the west end of the rail, a hand sum of
the rail at 27.9 ohm/um, which gives release 1.0's rail within 0.01 mV, adds about 13 mV, which would likely take
the point over the 2.5% limit. The die's 4.7% smaller area also raises the current density by about 5%.

Proposed change
---------------

We propose two settings changes for the new outline. Both are to be checked in the DEF of the power grid stage
before placement.

- ``macro_halo`` from 2.0 to 1.8 um. The halo tops fall 0.24 um below the first rail above the anchor files and
  0.17 um below that above the search and slip files, against 0.04 um now. The grid dropped stacks on rails 0.24
  and 0.31 um clear of a halo and none on one 0.04 um clear, so 0.17 um has not been seen. The first rail above
  each file then gets a stack at every core M5 strap, and no cell is more than 2.7 um of rail from one. We expect
  the west point to read as the rail above it does, about 9.5 mV (1.36%), and the clock buffer's placement to stop
  mattering. The halo also sets the line's pitch and the cut rows, so each line is 0.6 um narrower. The anchor
  files' row at 37.53 um overlaps the halo by 0.03 um and must stay cut. After the grid stage, the first row above
  each file must have a VSS and a VDD stack at every core M5 strap crossing.
- The M6 offsets of the core grid from 2.7 to 4.05 um and of ``south_strip_m6`` from 8.1 to 9.45 um. The
  regular pair then lies at about 38.6 um, just above the anchor files' halo, instead of 37.26 (cut) and 48.06
  um, and the strip's top pair at about 33.2 um, just above the search and slip files' halo. The number of M6
  straps and their track share do not change. The core M5 straps over the files' top rows then meet M6 within
  a row or two, which should take most of the 2.1 to 2.9 mV that M5 holds in the traces above.

If the grid stays as it is, the file clock buffers can be seeded on the second row above the halo in
``flow/cts.tcl`` (the pin's x, the halo top plus 0.54 um), where both rails have their stacks. On release 1.1 that
would have left about 11 mV (1.6%), as in release 1.0.

Not run
-------

Neither change was built or analysed. The expected figures come from the release 1.1 analysis and the hand sum
above. The 0.17 um clearance above the search and slip files has not been seen. The sign-off ir check was not
rerun, and VDD was only read from the reports.

Answer in release 1.2
---------------------

We took neither proposal as written. Both move more than the gap: the smaller halo changes the cut rows and the
line pitch, and new M6 offsets move every M6 strap. The cause is that the core straps stop at the halo's top, so
the grid's macro halo now differs from the placement halo on that side only. The straps stop 1 um short of a
file's top (``macro_strap_halo`` in the power grid settings) and so cross both rails of the first row above the
placement halo, and the M6 pair at 37.26 um, which lies over the upper half of the halo, is no longer cut. Rows,
taps, channels and the cell placement rules are unchanged. In the power grid stage's DEF of the release 1.2
outline the VSS straps at x = 4.86 and 10.26 um now start at 37.12 um and the VDD straps at 37.50 um.

The sign-off ir check on the first full layout of the release 1.2 outline (run ``outline_grid``, also with M8
and M9 at a pitch of 10.5 um) read::

    drop/VDD pass 1.1074 % (at most 2.5), 7.75 mV at clkbuf_0__015450_ (136.026, 25.65)
    drop/VSS pass 0.97786 % (at most 2.5), 6.85 mV at clkbuf_0__015450_ (136.026, 25.92)

==============================  ==================  ======================
worst point                     release 1.1 cpr     release 1.2 outline
==============================  ==================  ======================
VDD                             1.61%, input128     1.11%, the first clock
                                (2.40, 38.07)       buffer of the search line
VSS                             1.91%, input35      0.98%, the same buffer
                                (2.40, 37.80)
worst west input buffer, VSS    1.91%               0.86% (input62)
==============================  ==================  ======================

The worst VDD point of release 1.1 stood on the upper rail of the same row, which the cut straps did not reach
either. The release record gives the figures of the released layout.
