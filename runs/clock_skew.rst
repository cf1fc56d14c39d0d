Clock skew of release 1.1
=========================

Sign-off's clock figures at SS rose from release 1.0 to release 1.1:

====================================  ===========  ===========
figure, func mode, SS                 release 1.0  release 1.1
====================================  ===========  ===========
clock skew (flop arrival spread)      19.8 ps      48.5 ps
port register skew against the mean   9.7 ps       33.5 ps
mean clock arrival                    226.2 ps     263.7 ps
====================================  ===========  ===========

Both figures are set by the flops of two register-file lines, the anchor line and the search line.

Cause
-----

The extremes of release 1.1's spread, from the sink arrivals of sign-off's timing run (func, SS)::

    sink  clk_core  in_data[96]$_DFF_P_/CLK               0.253177
    sink  clk_core  u_anchor_line.filled[0]$_DFF_P_/CLK   0.301671
    port_skew/func/SS/clk_core  0.033456 ns (at most 0.03545), u_anchor_line.held_row[128]$_DFF_P_/CLK at 0.2972,
                                mean 0.2637; 0 of 478 port registers over

The same arrivals grouped by unit show that only the two lines moved away from the mean:

=====================  =====  ======================  ======================
flops                  count  release 1.0, mean, max  release 1.1, mean, max
=====================  =====  ======================  ======================
``u_anchor_line``      224    227.7, 237.1 ps         297.2, 301.7 ps
``u_search_line``      224    229.3, 238.6 ps         283.7, 287.2 ps
every other flop              218.8 to 237.3 ps       253.2 to 274.5 ps
=====================  =====  ======================  ======================

Without the two lines the spread of release 1.1 would be 21.3 ps. The latest flop is the anchor line's fill
counter, and the port register is the last flop of scan chain 3 (``scan_out[3]``), an anchor line read register.
The search line's read registers (``held_row[72]``, ``[68]``, ``[2]``) follow at +23.5 ps. The earliest flops are
the input registers behind their local gate at the west pins.

Both extremes pass one instantiated ``cpr_clock_gate`` and buffers of the tree builder. Neither passes a gate
inferred by synthesis or a unit gate buffer (those serve the search array, derotator and slip corrector, and
make the whole tree about 12 to 15 ps deeper, which moves the mean and not the spread). Late arrivals on release
1.1's routed layout with sign-off's SS parasitics, output of each cell::

    clkbuf_0_clk_core            BUFx12_ASAP7_75t_L   (116.6, 60.5)   80.0   fanout 4
    clkbuf_leaf_0_clk_core       BUFx6f_ASAP7_75t_L   ( 82.5, 64.8)  128.4   fanout 4
    clkbuf_leaf_3_clk_core       BUFx8_ASAP7_75t_L    ( 54.9, 54.5)  180.7   fanout 3
    u_anchor_line.u_gate.u_icg   ICGx2_ASAP7_75t_SL   ( 51.4, 22.1)  225.4   fanout 4
    clkbuf_0__015452_            BUFx12_ASAP7_75t_L   ( 51.4, 21.9)  278.4   fanout 11
    clkbuf_leaf_10__015452_      BUFx6f_ASAP7_75t_L   ( 69.9, 71.0)  321.8   fanout 19
    u_anchor_line.filled[0]$_DFF_P_/CLK                              323.8

    clkbuf_leaf_2_clk_core       BUFx12_ASAP7_75t_L   ( 18.9, 54.8)  176.0   fanout 3
    u_input_gate.u_icg           ICGx2_ASAP7_75t_SL   ( 12.7, 55.4)  192.8   fanout 1
    clkbuf_0__015454_            BUFx12_ASAP7_75t_L   ( 13.9, 55.1)  230.5   fanout 13
    clkbuf_leaf_0__015454_       BUFx6f_ASAP7_75t_L   (  3.9, 68.6)  270.5   fanout 16
    in_data[96]$_DFF_P_/CLK                                          271.0

The anchor line's gate takes 45 ps and the BUFx12 behind it 53 ps, against 17 and 38 ps at the input gate. The
gate's net carries, besides the root of its subtree, the three register-file clock buffers that
``flow/cts.tcl`` adds after the tree (DEF of the clock tree stage)::

    - _015452_ ( u_anchor_line.u_gate.u_icg GCLK ) ( clkbuf_0__015452_ A )
      ( u_anchor_line.g_bank\[0\].u_ram.g_128.u_macro_clock_buffer A ) ( ...g_bank\[1\]... A ) ( ...g_bank\[2\]... A )

They stand at the pin edges of the register files (x = 10.7, 27.7 and 45.3 um, y = 37.8 um), so the ICGx2 drives
9.9 fF of wire that the tree builder never saw. Its log reports the tree before they were added::

    [INFO CTS-0901]  Latency 265.3 - 281.9 ps, skew 16.6 ps, largest slew at a register 45.3 ps, wire 26871 um

In the clock tree stage's timer, taking the three buffers off the net moved ``u_anchor_line.filled[0]`` from
351.0 to 308.1 ps. The search line's gate carries its three buffers in the same way. In release 1.0 these
buffers hung on leaf nets and slowed only the register files.

Fix
---

``flow/cts.tcl`` (section MACRO CLOCK BUFFERS) still feeds every register file from the root of its gated clock,
but through one buffer placed beside the gate, so the gate's net takes only one more pin. That buffer drives the
pin-edge buffers of its line. Both are BUFx16f (``macro_root_buffer`` and ``macro_clock_buffer`` in the CLOCK
TREE settings), because with BUFx12 and BUFx6f the register files were clocked up to 24 ps later than before,
and the tree's repair added 370 more hold buffers, 167 of them at the register files' inputs. The script finds
the gate as the driver of the net that the macro clock pin had, so it does not depend on the outline.

Intended skew stays: the register files are clocked from the root of their gated clock and arrive 1 to 41 ps
after the mean at SS at the clock tree stage (299 to 339 ps), which keeps their input hold cheap. The unit gate
buffers' extra depth is intended too. The remaining spread between gated subtrees is not intended.

Result
------

Both runs are ``make cts THREADS=4`` from release 1.1's placement copied into a build folder of our own. The run
with release 1.1's scripts gave a DEF identical to release 1.1's (sha256 605b09d3...), and the run of the fix,
repeated with the committed scripts, gave the same DEF twice (sha256 1017e6a3...). The figures come from an
openroad session of our own on each DEF with ``constraints/cpr_func.sdc``, wires estimated from placement as in
the flow and the SS, TT and FF libraries. A clock pin's arrival is taken midway between early and late, the mean
is taken over all 14,878 clock pins, and the port registers are the 478 flops on timed paths to or from a
port, with the 16 chain ends among them. On release 1.1's routed layout with sign-off's SS parasitics the same
session gives 33.4 and 48.5 ps, as sign-off reported. Figures at the clock tree stage are larger than routed ones.

=========================================  =============================  =============================
clock tree stage                           release 1.1 scripts            fix (commit 274bc77)
=========================================  =============================  =============================
port register skew, SS                     44.6 ps (held_row[128])        15.7 ps (in_sync)
port register skew, TT                     27.6 ps                        13.3 ps
port register skew, FF                     18.8 ps                        12.3 ps
worst scan chain end, SS                   44.6 ps (chain 3)              13.7 ps (chain 6)
flop arrival spread, SS                    62.9 ps                        27.5 ps
flop arrival spread, TT                    44.6 ps                        22.6 ps
flop arrival spread, FF                    37.0 ps                        22.3 ps
mean arrival, SS                           298.1 ps                       297.2 ps
register-file clock pins, SS               312.6 to 342.8 ps              298.7 to 338.6 ps
register-file clock pin slew, SS           not measured                   43 to 47 ps
setup WNS at SS after the tree's repair    +4.72 ps                       +2.70 ps
hold WNS at SS and FF after repair         +19.26 ps, +10.00 ps           +19.94 ps, +10.00 ps
clock buffers                              1,001                          1,004
hold buffers                               2,966                          2,991
other buffers                              2,137                          2,385
cells (no taps), cell area                 88,702, 15,575.6 um2           88,967, 15,598.8 um2
=========================================  =============================  =============================

The worst setup end after the fix lies inside the search array (from ``u_search.g_input[5].symbol_i_copy[2]``),
on clocks that the fix does not touch. Both runs end below the 5 ps margin of the tree's repair.

Tried first, at 3 threads: hanging the pin-edge buffers on the gate's net before the tree was built, so that the
builder saw their load. The builder then counted the 18 register-file clock pins among its sinks, so it
balances them with the flops in place of clocking them early, and reported 30.3 ps of skew of its own against
16.6 ps. Its repair ended at +5.97 ps of setup with 2,788 hold buffers. We dropped it without measuring its
arrivals.

Not run
-------

- Routing, the final stage, the ECO and the views on the fixed tree, and sign-off's clocks and slack checks on a
  routed layout. The sign-off figures of a routed fix are therefore not known.
- The new outline of the floorplan change, and the project's own checks (layout measures, scan shift, equivalence).
- The plan's description of the clock tree and the README's open item still describe release 1.1's buffers.
