Shift mode with every register clocked
======================================

Up to release 1.5 the shift-mode constraints held scan_en at 1 on its port by case analysis. That constant reaches
the test pin of every clock gate, and with it at 1 the timer disables the gate's rising CLK to GCLK arc, so the
registers behind a gate had no clock in shift mode, and scan_en itself was timed in neither mode. Commit f7a8873
gives scan_en a budget in shift mode instead (3,000 ps at most and 0 at least from the mean clock arrival, as the
scan ports), removes the work-rounds of the flow's final stage and of the views' two checks, and lets the flow's
repair time scan_en as the shift mode does. Commit c55d2d1 adds ``scripts/mode_clocks.py`` to ``make fast-checks``.

Registers clocked
-----------------

``scripts/mode_clocks.py`` on the release 1.5 frozen layout, rebuilt from commit 77b0911 (``9_final.def``, SHA-256
beginning 2c8a77a7, byte for byte release 1.5's), with the constraints before and after the change. Register
clock pins are those of the 14,179 scan flops and the nine register files; gate pins are the CLK and GCLK pins of
the 252 clock gates.

======================  ================  ==============  ==============
constraints             register clocks   gate CLK pins   gate GCLK pins
======================  ================  ==============  ==============
func (both)             14,188 of 14,188  252 of 252      252 of 252
shift, release 1.5      169 of 14,188     42 of 252       0 of 252
shift, from f7a8873     14,188 of 14,188  252 of 252      252 of 252
======================  ================  ==============  ==============

With the old shift constraints, 169 of the 14,179 scan flops and none of the register files were clocked, and
a session of the same layout and constraints running check_setup with ``-unconstrained_endpoints -no_clock`` gave
26,512 unconstrained endpoints and named no register without a clock.
Sign-off's timing of release 1.5 counted 58,958 timed endpoints and 6 exceptions over both modes; with the new
constraints it counts 73,389 and 5, on the release 1.5 layout as on the release 1.6 layout. The bad input
``tests/cases/checks/mode_clocks_held.sdc`` (the new shift constraints with scan_en held at 1 again) makes the
check fail with the release 1.5 counts above.

Release 1.5's layout under the new constraints
----------------------------------------------

``signoff run signoff/cpr_eco.toml --only timing`` on the release 1.5 ECO database (SHA-256 beginning f26b05c9),
in a checkout of commit 77b0911 with the new ``constraints/cpr_shift.sdc`` alone: corners, parasitics, slack,
electrical, exceptions, constrained, clocks and sdc passed. Setup +6.6 ps and hold +10.8 ps, as in the release 1.5
run, since the func mode binds both. scan_en's worst paths, from the shift-mode tables (``sta.tsv``) of the run:

==========  ========================================  ========================================
corner      into 14,179 scan flop SE pins             into 252 clock gate test pins
==========  ========================================  ========================================
SS setup    +5,983.9 ps                               +6,013.2 ps
SS hold     +147.8 ps                                 +380.0 ps
FF setup    +6,504.5 ps                               +6,515.8 ps
FF hold     +67.7 ps                                  +181.4 ps
==========  ========================================  ========================================

Release 1.5's layout therefore meets the new shift mode with no repair. Its flow had timed scan_en from the clock
source with no hold check into the SE pins, which the shift mode now times; the release 1.6 flow repairs what the
shift mode times, and its layout is the one released.

Release 1.6's layout
--------------------

The same timing checks on the release 1.6 flow's frozen and ECO databases (seed 1, SHA-256 beginning bd6d3be3 and
b18eb900, built from commit c55d2d1's flow in the working build) passed: setup +10.6 ps and hold +11.7 ps on the
frozen layout, +6.3 ps and +10.9 ps after the ECO, 73,389 timed endpoints. The release runs rebuilt both
databases byte for byte, and their figures are in ``runs/release_1_6.rst``.

==========  ========================  ========================  ========================  ========================
corner      SE pins, frozen           gate test pins, frozen    SE pins, ECO              gate test pins, ECO
==========  ========================  ========================  ========================  ========================
SS setup    +6,416.4 ps               +6,459.4 ps               +6,241.3 ps               +6,266.5 ps
SS hold     +65.4 ps                  +163.1 ps                 +120.1 ps                 +214.3 ps
FF setup    +6,672.1 ps               +6,686.9 ps               +6,617.9 ps               +6,623.9 ps
FF hold     +34.1 ps                  +92.5 ps                  +53.7 ps                  +109.4 ps
==========  ========================  ========================  ========================  ========================

The worst hold into an SE pin is ``u_search_line.held_row[28]`` on the frozen layout and
``u_anchor.buffer_re[47][14]`` after the ECO. The ECO's Vt recovery slows the scan_en tree, which raises its hold
and lowers its setup slack. The flow's repair times scan_en at the functional period, so its setup keeps more than
6 ns of its shift budget.
