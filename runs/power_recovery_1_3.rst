Power recovery of release 1.3, with wires
=========================================

Release 1.3 brings the standard cells' full-load power under the limits, measured with extracted wires. Each change
answers a row of the table "Rows that the changes answer" in record "Power with wires on release 1.2.1, by unit,
kind, register array and net", and each was judged on a trial build, routed and timed, before the next.

How the trials were measured
----------------------------

Each trial is a full build (``make flow``, 6 threads, in a build folder of its own) of the working tree named in
the table, and ``scripts/power_breakdown.py`` as of commit 58e5e07 on its routed ``9_final.def``, with the scripts
and windows of release 1.2.1: the workload's load window (1,260 cycles) and, where given, qam64 with
``--load-rows 69 569 106`` (394 cycles). These figures are taken before the Vt recovery, so the first row is the
frozen layout of the same build of release 1.2.1 that record "Power with wires on release 1.2.1" measured after
it. One trial (``shadow_gate``) also went through the Vt recovery ECO (8 threads).

==================  ====================================  =========  =========  ===================  ===========
trial               design                                workload   qam64      flow's final timing  synthesized
                                                                                                     cells
==================  ====================================  =========  =========  ===================  ===========
``wires_1_2_1``     release 1.2.1 (commit 2a4f254)        61.196 mW  -          +3.43 ps, met        79,585
``anchor_lanes``    P1: the anchor's lane loads           57.806 mW  -          +3.85 ps, met        80,119
                    (commit f8ae79c)
``interp_rows``     and P2: rows 1 to 3 of the            55.545 mW  59.130 mW  +6.68 ps, met        79,851
                    interpolator (commit a79d9a7)
``derot_rows``      and P3 in full: the derotator's       54.521 mW  -          -0.25 ps, failed     78,440
                    input and output rows (not kept)                            (see below)
``derot_output``    and P3 in part: its output row only   55.642 mW  59.479 mW  +9.18 ps, met        79,340
                    (commit d174c88, flow of d0b181e)
``shadow_gate``     and P6: the shadow set's gate         54.979 mW  -          +9.07 ps, met        79,628
                    (commit d0b181e)
``cluster_32``      ``shadow_gate`` with tree clusters    55.105 mW  -          +10.53 ps, met       79,628
                    of 32 sinks instead of 24 (not kept)
==================  ====================================  =========  =========  ===================  ===========

After the Vt recovery the ``shadow_gate`` trial draws **53.835 mW** on the workload and **57.500 mW** on qam64
(``build/ecoE/10_eco.def`` of that trial), against 59.983 and 62.924 mW on release 1.2.1 and limits of 55.0 and
57.7 mW. Its frozen ``9_final.def`` is byte for byte the one that the release run built from commit 6634c38, which
adds only documents to d0b181e; the release record gives the figures of the release run's own ECO database.

What each change saved
----------------------

From the unit rows of consecutive trials, workload, with wires:

======================================================  ====  ==================================  ===================
change                                                  row   unit                                whole block
======================================================  ====  ==================================  ===================
The anchor's stage 1 to 5 registers of a lane load      P1    anchor 9.015 to 6.671 mW (-2.34),   -3.39 mW
only when their value can change: 64 clock gates from         clock tree 8.928 to 8.313 (-0.62)
synthesis on the lane and stage enables
The interpolator's first three stages form the lane     P2    interpolator 11.585 to 9.785 mW     -2.26 mW
phases from the anchor alone, and the row comes from          (-1.80)
the anchor line three words later: 569 flops go
The derotator's rounded row is its output, and the      P3    derotator 4.940 to 4.803 mW         +0.10 mW, within
search line holds each row one word longer: 191 flops         (-0.14; clock pins 1.251 to 0.999)  the spread of a new
go and the search gains 32                                                                        placement
The configuration decoder's shadow set has a clock      P6    configuration 0.401 to 0.087 mW     -0.66 mW
gate of its own                                               (-0.31)
======================================================  ====  ==================================  ===================

From release 1.2.1 to the ``shadow_gate`` trial the register clock pins fell from 14.251 to 10.948 mW and the clock
tree from 8.928 to 7.702 mW on the frozen layouts; the combinational logic stayed at 24.5 mW. A placement of the same
netlist moves the whole figure by a few tenths of a milliwatt (the units that no change touched moved by up to
0.4 mW between trials), so the smaller savings are known only to that spread.

What was tried and not kept
---------------------------

- P3 in full (trial ``derot_rows``): the derotator taking the row straight from the search line's output register
  and its choices from the search, without input registers, with the search line two words longer, drew 54.521 mW,
  1.0 mW under ``interp_rows``. Its flow failed. First the shift mode's hold at FF failed by 30.6 ps at the test pins
  of the anchor's new lane gates, which the repair did not time; the flow now gives scan_en an input delay of 0 in
  the repair as in its final check (commit d0b181e), which closed it at +11.1 ps. Then setup failed by 0.25 ps from
  the search line's output register to the derotator's products: that register has the register files' later clock
  (274.7 ps against 232.3 ps at the products), and the product logic takes about 590 ps. The input registers stay.
- Tree clusters of 32 sinks (trial ``cluster_32``): the leaf buffers take 4.4 mW of the 7.7 mW tree, so fewer,
  larger clusters looked worth a trial. The tree fell by 0.07 mW and the whole block rose by 0.13 mW, within the
  spread of a placement, so the setting stays at 24.
- P4, the 3,945 buffers on the scan paths (0.64 mW on the workload, 0.69 mW on qam64), was not changed: stitching
  the chains by clock gate rather than by place alone moves every chain and its balance, and there was no time for
  it in this release.
- P5, the register files' clock nets, is fixed by the macros' clock pins.

Not run
-------

- No trial but ``shadow_gate`` went through the Vt recovery.
- qam64 was measured only on ``interp_rows``, ``derot_output`` and the Vt-recovered ``shadow_gate``.
- The savings of a change were not measured in isolation from the changes before it.
