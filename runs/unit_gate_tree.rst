Clock tree: one buffer for each unit's gates
============================================

The worst setup paths of release 1.0 run inside the search array, from the input registers
(``u_search.in_i_copy``, ``in_q_copy``) to the error registers (``u_search.error_i``, ``error_q``). The input
registers hang on the array's input gate and the error registers on its unit gate. The tree builder had put
the unit gate on the root buffer and the input gate one buffer below it, so the two sides of these paths
shared only the root buffer, and the 5% derates on the rest of both clock paths counted in full.

We judged the tree at the clock tree stage (``make cts``, 6 threads, on the placement of release 1.0 copied to a
build folder of its own), with ``report_checks -format full_clock_expanded`` on the 100 worst setup endpoints at
SS. The loss below is the launch clock's late arrival minus the capture clock's early arrival, less the
reconvergence credit.

Before, release 1.0 at the tree::

    23.6   23.6 ^ clk_core (in)
    53.2   76.7 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
    61.3  138.0 ^ clkbuf_leaf_1_clk_core/Y (BUFx12_ASAP7_75t_L)
    45.9  183.9 ^ u_search.u_input_gate.u_icg/GCLK (ICGx5_ASAP7_75t_SL)
   ...
    47.0  777.0 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
    40.7  817.6 ^ u_search.u_clock_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
   ...
     8.8  914.0   clock reconvergence pessimism
    -3.9   slack (VIOLATED)

Fix (``flow/cts.tcl``, section UNIT GATES): before the tree is built, the clock gates that hang on the clock's
own net are grouped by unit (``u_search``, ``u_derot`` and ``u_slip`` have two each). Each group is placed side by
side at the centroid of the registers below it and driven by one BUFx12 of its own. Gates behind other gates are
left where they are, so the gates that synthesis may add under a unit gate stay under it.

After, the same path::

    50.2   72.3 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
    55.9  128.2 ^ u_search_gate_clock_buffer/Y (BUFx12_ASAP7_75t_L)
    25.6  153.8 ^ clkbuf_0_u_search_gate_clock/Y (BUFx6f_ASAP7_75t_L)
    21.8  175.6 ^ u_search.u_input_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
   ...
    15.2  ...     clock reconvergence pessimism

The builder keeps the new buffer and balances below it: it moved the input gate back towards its registers and
put a BUFx6f in front of it. Both sides now share the tree down to the new buffer's output.

===============================================  ==============  ==============
figure at the tree, SS                           release 1.0     this run
===============================================  ==============  ==============
in_i_copy[2][1] to error_q[2][0][0], launch      256.2 ps        268.4 ps
same, capture                                    217.2 ps        232.6 ps
same, reconvergence credit                       8.8 ps          15.2 ps
same, loss to skew and derate                    30.2 ps         20.6 ps
same, slack                                      -3.9 ps         +4.0 ps
100 worst ends, mean credit                      10.1 ps         15.9 ps
100 worst ends, mean loss                        28.5 ps         20.5 ps
register clock latency, late, all registers      248 to 267 ps   263 to 280 ps
worst setup slack after the tree's repair        -3.86 ps        -4.19 ps
worst hold slack at FF after the tree's repair   +2.71 ps        +3.51 ps
===============================================  ==============  ==============

The tree is 12 to 15 ps deeper, because the search array's unit gate now sits one buffer below the root. The
worst slack after the tree's repair did not improve: the worst end is now a path from the derotator to the slip
corrector (``u_derot.output_row[157]`` to ``u_slip.pilot_quadrant[1]``, loss 16.4 ps), and the worst search path
(-3.5 ps) loses 20.8 ps to the clock but has a longer data path after repair. The routed layout of this tree
closes in both modes (see the record of the final mode check).

``report_clock_skew`` does not show the change. Its worst setup skew, 188.9 ps before and 118.6 ps after, is that
of a gate's enable register against the gate's own clock pin, which the timer counts as a sink.

A first version grouped every clock gate of a unit. On a netlist with clock gates inferred by synthesis it put
10 gates of ``u_search`` on one buffer, which could take a gate from behind its unit gate, and that build was
stopped. The script now groups only the gates on the clock's own net.

Not tried: a deeper common point (the credit grows by about 10% of the shared latency, but so does the loss on
paths between units), balancing with inserted buffers of our own, and sign-off's clock checks on this tree.
