Where 666 ps fails
==================

Release 1.4 was to close the block at 666 ps (1.502 GHz, 96 GBd) in the same outline, with the same function and
latency. This record gives where release 1.3's design fails at that period, and the attempts that followed. None
of them closed 666 ps with the Vt plan kept, so release 1.4 stays at 709 ps (the record "Release 1.4 run").

Every trial ran with ``design.json``'s period at 0.666 ns, which the functional constraints read since commit
4127177, in a build folder of its own. The flow's own stage figures are taken with scan_en free before routing, as
the flow repairs; the path classes below are taken in the func mode, with scan_en held at 0 as in sign-off, by
``scripts/path_classes.py`` on each stage's DEF (wires estimated from placement, or extracted after routing). The
classes' reports are in ``runs/where_666/``.

Release 1.3's design at 666 ps
------------------------------

Trial ``rtl13_666``: the RTL and flow of release 1.3 (commit aa1b1e4, constraints at 666 ps), on 8 threads.
Synthesis put the miss at 137 ps by its estimate, took the clock as out of reach and built for what was in reach
(78,190 cells against 79,628 at 709 ps).

==================  ===========================  ==========================  ==============
stage               flow's own setup (scan_en    func mode, path classes     SLVT share
                    free), TNS                   (endpoints under 0)
==================  ===========================  ==========================  ==============
synthesis           -                            -                           16.2%
placement           +17.65 ps (ideal clock)      +18.05 ps (0)               32.9%
clock tree          -6.72 ps, -178.5 ps          -12.96 ps (13)              31.5%
global route        -5.16 ps, -81.4 ps           -11.40 ps (11)              31.6%
routed, final       +2.17 ps (func mode)         +4.72 ps extracted (0)      31.2%
Vt recovery ECO     +2.15 ps                     -                           18.1% (RVT 55.8%)
==================  ===========================  ==========================  ==============

The flow's final check passes at 666 ps, but only with 31.2% of the cells in SLVT, over the plan's 28% for the
frozen layout; placement repair, with an ideal clock, takes SLVT from 16.2% to 32.9%. The ECO recovers to 18.1%
SLVT and 55.8% RVT with timing held. Standard-cell power with wires on that ECO database, at TT and 666 ps
(``scripts/power_breakdown.py``, windows of release 1.3): **59.826 mW** on the workload against 58.5 mW and
**63.906 mW** on qam64 (``--load-rows 69 569 106``) against 61.4 mW. Release 1.3's figures scaled to 666 ps are
57.31 and 61.21 mW, so the closure at 666 ps itself added about 2.5 mW on each case:

=============================  ============  ====================================
kind (workload)                rtl13_666     release 1.3 x 709/666
=============================  ============  ====================================
clock tree buffers and gates   8.446 mW      8.188 mW
register clock pins            11.835 mW     11.540 mW
register data and internal     12.265 mW     12.019 mW
combinational                  27.023 mW     25.385 mW
leakage                        0.256 mW      0.169 mW (not scaled)
=============================  ============  ====================================

Where the classes fail. At the clock tree (``rtl13_cts.txt``) 13 endpoints miss: the slot sequencer's pilot
symbol of the tag register from in_valid (-12.96 ps, the tree takes 43.5 ps), the anchor's stage-4 squares
(-4.60 ps, 25.9 ps) and the derotator's product (-2.63 ps, 13.2 ps). At global route (``rtl13_groute.txt``) 11
miss: the slot sequencer from its slot registers (-11.40 ps, 40.8 ps), the anchor's stage 5 (-2.55 ps), the
derotator (-1.77 ps) and the search array's distances (-1.03 ps). No register-file read or write, port path or
clock-gate enable misses at either stage in this trial; the routed repair then closes all of them. The tree column
is the capture clock's arrival less the launch clock's, with the reconvergence credit given back: negative means
the tree takes that much from the path.

Release 1.3's routed layout timed at 666 ps (``release13_layout.txt``, extracted wires) shows what 666 ps asks of
a layout that was repaired for 709 ps. 1,602 endpoints miss:

===========  =================  =========  ===========  =======  ===================================================
unit         kind               endpoints  worst        tree     worst path
===========  =================  =========  ===========  =======  ===================================================
u_slot_seq   feed-forward       4          -28.41 ps    -19.2    in_sync to tag_symbol[0]
u_search     feed-forward       822        -27.86 ps    -23.6    phase_error_i to distance (squares and sum)
u_interp     feed-forward       285        -26.32 ps    -13.7    row_4 to imag_5 (lane rotation)
u_anchor     feed-forward       297        -25.94 ps    -7.9     s3_diff to s4_square_low (fourth power)
u_derot      feed-forward       185        -22.16 ps    -9.4     input_row to whole_i (product)
u_cfg        port path          1          -20.04 ps    -42.9    cfg_in_valid to cfg_in_ready
u_anchor     one-cycle loop     7          -19.83 ps    -19.2    window_im to window_im (window sum)
u_anchor     feed-forward (in   1          -4.10 ps     -17.9    active_set to the anchor line's read_trusted
_line        the line)
===========  =================  =========  ===========  =======  ===================================================

The known failure, the configuration input, misses by 20.0 ps, as its 22.5 ps of slack at 709 ps let expect.

One-cycle loops
---------------

Every register group that reaches its own data pins in one cycle, with its worst path at 666 ps
(``rtl13_final.txt`` on the trial's routed layout, ``release13_layout.txt`` on release 1.3's). The unwrap
register first:

============================  =========  ============================  ===============================
loop                          registers  rtl13_666, routed at 666 ps   release 1.3 layout at 666 ps
============================  =========  ============================  ===============================
u_anchor.unwrapped (unwrap)   12         +82.71 ps                     +133.60 ps
u_anchor.window_im            22         +7.12 ps                      -19.83 ps
u_anchor.window_re            23         +19.59 ps                     -10.48 ps
u_search.running[0] to [3]    14 each    +100.10 ps or more            +88.84 ps or more
u_slot_seq.next_slot[0..7]    5 each     +107.45 ps or more            +50.73 ps or more
============================  =========  ============================  ===============================

The unwrap loop keeps over 80 ps. The window sums of the anchor estimator, a 23-bit add and subtract that closes
in one cycle, are the loops that 666 ps reaches; the routed repair of the trial closed them by 7.1 ps. The other
loops (counters, pointers, the search's running minima, the configuration decoder) keep 50 ps or more.

Attempts
--------

Each attempt answers a row above. The figures are the flow's final check in the func mode, where a trial reached
it, and the SLVT share of the cells on the routed layout.

=====================  =====================================================  ======================  ==========
trial                  change                                                 setup, func mode        SLVT
=====================  =====================================================  ======================  ==========
rtl13_666              none: release 1.3 at 666 ps                            +2.17 ps                31.2%
cfg_fix                RTL: cfg_in_data written to the free slot at every     -9.89 ps                33.7%
                       edge with cfg_in_ready high, so that cfg_in_valid
                       reaches only the write pointer and the ready compare
                       (the port path row)
cfg_fix_effort         cfg_fix with synthesis at high effort, which the       -14.17 ps (routed,      -
                       synthesis note of release 1.3 offered for a miss of    scan_en free)
                       8%: estimate -91 ps, 76,468 cells
inner_gates            clock tree: gates behind a unit gate driven by a       -7.52 ps on the         31.2%
                       buffer of their own straight from the unit gate's      rtl13_666 netlist,
                       output, so that their flops are not one level deeper   -12.87 ps on the        28.6%
                       than their neighbours (the tree column); tried on      high-effort netlist,
                       three netlists                                         -12.92 ps at global
                                                                              route on cfg_fix
no_slvt_repair         repair at placement, tree and global route with        -16.25 ps at the        26.7%
                       SLVT barred (the SLVT column)                          tree
func_mode_repair       setup repair before routing in the func mode           -12.17 ps (cfg_fix),    31.8%,
                       (scan_en at 0), where the full adders' carry is        -13.13 ps               32.8%
                       timed as in sign-off                                   (rtl13_666)
=====================  =====================================================  ======================  ==========

What they showed:

- Any change of the netlist moves the final slack by about 10 ps either way. The cfg_fix RTL change removes its
  port path from the failing list but moves every other class: the same flow then ends at -9.89 ps. The same holds
  for synthesis at high effort, whose estimate gains 43 ps but whose layout ends 4 ps worse.
- The tree's loss is real but moving the inner gates up gives it back only at the tree (-13.03 to -8.31 ps on the
  cfg_fix netlist, total negative slack -605.6 to -251.2 ps); routing takes it again, and on the rtl13_666 netlist
  the final check went from +2.17 to -7.52 ps. The tree builder's useful-skew option (30 ps) gave a layout equal to
  the trial without it.
- SLVT buys little: with SLVT barred from repair the tree stage read -16.25 ps against -13.03 ps, at 26.7% SLVT
  against 35.1%. Barring it at placement alone (with the inner gates) left placement at -79.3 ps, and the tree
  stage took SLVT back to 31.2%.
- Repairing in the func mode before routing fixed the tree stage (-5.64 ps against -13.03 ps on cfg_fix) but left
  the shift mode's scan_en paths to the routed repair, and the final check ended at -12.17 ps.

The only layout that meets 666 ps is the unchanged design, by +2.17 ps in the flow, and it breaks the Vt plan
(31.2% SLVT) and both power limits (by 1.33 and 2.51 mW). The five units' feed-forward stages all lie within 30 ps
of the period on a layout repaired for 709 ps, so closing 666 ps with margin asks for new stage boundaries in
the search array, the interpolator, the anchor estimator, the derotator and the slot sequencer, with the lines'
depths and the latency split derived again: an architecture change, which this release did not start.

Runs
----

All trials are listed in ``runs/runs.csv`` with their commits. What was not run: sign-off on any trial at 666 ps,
the ECO and power on any trial but rtl13_666, and the routed stages of cfg_fix with inner gates and of
no_slvt_repair.
