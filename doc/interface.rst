Rousay-CPR interface
====================

The block has one clock, clk_core, and every port other than rst_n is sampled or driven on its rising edge. This
note says what is seen at each port, what the configuration packets do and what the registers hold, fully enough
to verify the block from the ports. The arithmetic and the internal timing are in the specification (Rousay-CPR
specification).

Ports
-----

==============  ====  =====  ==========================================================================
port            dir   width  function
==============  ====  =====  ==========================================================================
clk_core        in    1      clock, 709 ps
rst_n           in    1      reset, active low, asynchronous at the pin
eq_valid        in    1      the row on eq_data is valid; low marks a bubble
eq_sync         in    1      with eq_valid, lane 0 of this row is slot 0 of the pattern
eq_data         in    160    lane l at bits 20l+19 to 20l, I in the low 10 bits, Q in the high 10 bits
dm_valid        out   1      the row on dm_* is valid
dm_sync         out   1      the row was sampled with eq_sync
dm_data         out   160    packed as eq_data
dm_class        out   16     class of lane l at bits 2l+1 to 2l (0 QPSK, 1 16QAM, 2 64QAM)
dm_pilot        out   8      bit l set for a pilot lane
cfg_in_valid    in    1      configuration word offered
cfg_in_data     in    32     configuration word
cfg_in_ready    out   1      the block takes the word offered; driven from a flip-flop
cfg_out_valid   out   1      forwarded word offered; driven from a flip-flop
cfg_out_data    out   32     forwarded word; driven from flip-flops
cfg_out_ready   in    1      the next slice takes the word offered
scan_en         in    1      shift mode; must be 0 in functional operation
scan_in         in    16     scan chain inputs
scan_out        out   16     scan chain outputs
==============  ====  =====  ==========================================================================

The equalizer input is on the west edge, the demapper output on the east, the configuration channel on the north,
and clock, reset and scan on the south.

Symbol stream
-------------

The stream has no backpressure. Every cycle the block samples one row from eq_*, and L cycles later (L from the
active configuration, see Latency) it drives that row on dm_*. A bubble (eq_valid low) comes out as a bubble.
When dm_valid is low, dm_sync, dm_data, dm_class and dm_pilot are all 0. dm_class and dm_pilot repeat the slot
pattern that the row was given, and dm_sync repeats eq_sync for valid rows. eq_sync has no effect on a bubble.

Latency
-------

L = M + ceil(K / 8) + D_p + 41 cycles, from the rising edge that samples a row on eq_* to the rising edge after
which it is on dm_*. The default configuration gives 62 cycles and the deepest (M = 31, K = 31, D_p = 64) gives
140.

Configuration channel
---------------------

Both directions use valid and ready. A word transfers at a rising edge where valid and ready are both high. A
sender must hold a word and its valid until it transfers. The ends are registered at the pins: cfg_in_ready,
cfg_out_valid and cfg_out_data come from flip-flops, and cfg_out_ready drives only the load enables of the output
flip-flops, so a word offered on cfg_out stays until the edge at which cfg_out_ready is high. A skid buffer behind
cfg_in takes one word per cycle while the decoder can move on, and cfg_in_ready falls when it is full. With
cfg_out_ready held low, words that leave nothing on cfg_out go on being taken and consumed until the output queue
is full; at most six words that are forwarded or answered here are taken and wait for cfg_out before cfg_in_ready
falls. No word is lost or repeated. The words forwarded on cfg_out come in the order received, at least two cycles
after they were taken. With cfg_out_ready high and no earlier word waiting, a forwarded word is offered on cfg_out
no later than the fourth edge after it transferred on cfg_in. A status reply's header keeps the same bound from
the request's header, and its payload word follows it. A word behind a waiting word is offered no later than the
edge after that word transfers on cfg_out, where that is later. The exact delay within these bounds is not part of
the interface.

Packets
-------

A packet is a header word followed by its payload words. Bit 31 marks a header.

Header:

=======  ==========  ===========================================================
bits     field       meaning
=======  ==========  ===========================================================
31       header      1
30       broadcast   every slice applies the packet and forwards it unchanged
29:25    hop         slices still to pass before the addressed one
24:22    opcode      0 write, 1 apply, 2 status request, 3 status, 4 to 7 reserved
21:16    address     first register of a write
15:8     length      number of payload words
7:0      tag         copied into a status reply, otherwise forwarded unchanged
=======  ==========  ===========================================================

Payload: bit 31 is 0 and bits 30 to 0 are data.

Each slice treats a packet as follows:

================================  ==================================  ===================================
packet                            applied here                        forwarded on cfg_out
================================  ==================================  ===================================
status (opcode 3)                 no                                  unchanged
broadcast write or apply          yes                                 unchanged
broadcast status request          no                                  unchanged
broadcast reserved opcode         no                                  unchanged
hop > 0, not broadcast            no                                  with hop reduced by 1
hop = 0, write or apply           yes                                 no
hop = 0, status request           yes                                 a status reply in its place
hop = 0, reserved opcode          no, and status bit 4 is set         no
================================  ==================================  ===================================

The rows are taken in this order, so a status packet is forwarded unchanged whatever its other fields hold.

A write puts payload word i into the shadow register at address + i (modulo 64). An apply and a status request
ignore their payload words, which travel with the packet wherever it goes. A status request answered here
is replaced by its reply alone, so its payload words are dropped. The status reply is a header with
opcode 3, hop 0, broadcast 0, address 0, length 1 and the request's tag, followed by one payload word holding the
status register.

A header that arrives while a packet is still open ends that packet. The words of the packet that were already
written stay in the shadow set, the rest are not expected any more, and the error bit is set. A payload word that
arrives with no packet open is discarded. After reset no packet is open, so payload words are discarded until the
first header. Because a header is marked in every word, a slice that was reset in the middle of a packet finds the
next packet, and so do the slices after it.

Registers
---------

The shadow, pending and active sets each hold these registers. Packets write the shadow set only.

=========  ==========  ========  =============================================  ========
address    name        bits      field                                          default
=========  ==========  ========  =============================================  ========
0x00       PATTERN     5:0       L, pattern length in slots                     1
0x01       WINDOWS     5:0       M, anchor window half-width in rows (0 to 31)  4
0x01       WINDOWS     12:8      K, search window half-width in symbols         4
0x02       SLIP        6:0       D_p, slip line depth in rows                   16
0x20+s     SLOT s      1:0       class of slot s                                0
0x20+s     SLOT s      2         slot s carries a pilot                         0
0x20+s     SLOT s      4:3       pilot symbol q, the quadrant of the point      0
=========  ==========  ========  =============================================  ========

Other bits are ignored. A payload word written to any other address is ignored and sets status bit 1, so a
write packet without payload words sets no bit. Pilot symbol q stands for the point (1 + j) j^q / sqrt(2), in
quadrant q.

The status register, returned by a status request:

=====  ==============================================================
bit    meaning
=====  ==============================================================
0      an apply was rejected because the shadow set was illegal
1      a payload word was written to an unmapped address
2      a packet was cut short by a new header
3      a payload word arrived with no packet open
4      a packet with a reserved opcode was addressed here
5      a pending set is waiting for eq_sync
=====  ==============================================================

Bits 0 to 4 are sticky and are cleared when a status reply is formed. The reply shows them as they stand after
its own request header was taken, so a request that cut a packet short reports bit 2. The payload words of a packet
that is not applied here, a reserved one included, leave with it or are dropped with it, and set no status bit.
Bit 5 is free in a reply formed within 8 edges after an apply transferred or in the cycle in which an eq_sync takes
the pending set. The legality rules are in the specification (Configuration).

Applying a configuration
------------------------

An apply copies a legal shadow set into the pending set. A later apply replaces the pending set, and writes after
an apply change only the shadow set. The first valid row with eq_sync that is sampled at least 8 edges after the
apply header transferred on cfg_in loads the active set from the pending set and restarts the pipeline at that
row. An eq_sync sampled 1 to 7 edges after that transfer may or may not do so, and a testbench must not depend on
either. This holds while no word ahead of the apply is waiting for cfg_out. A word waiting there delays the apply
by the same number of cycles.

If the restart row is sampled at edge t0, the outputs after edges up to t0 + 1 still belong to the old stream.
From edge t0 + 2 dm_valid stays low until the restart row leaves after edge t0 + L, with dm_sync high, and no
other row sampled before it leaves after edge t0 + 1.

A broadcast apply reaches slice n of a chain at most 4n edges after slice 0 took it, while every cfg_out_ready is
high. The controller must send it at least 4n + 8 edges before the eq_sync that is to activate it in all slices.

Reset
-----

The minimum reset pulse is 8 rising edges of clk_core with rst_n low, with the clock running. Let t_r be the first
rising edge at which rst_n is sampled high:

- rows sampled on eq_* up to edge t_r + 2 are ignored, and the row sampled at t_r + 3 is the first one taken
- cfg_in_ready is low up to edge t_r + 3 and may be high after it
- cfg_in_ready is low from the third rising edge after rst_n falls, and dm_valid and cfg_out_valid from the fifth,
  until valid data reaches them
- all three register sets hold the defaults, no packet is open, the lines are empty and the status bits are clear

A reset in the middle of a packet loses the rest of that packet at this slice. A word that was on cfg_out when
reset came is withdrawn, so the next slice may see a packet cut short, which it handles as above.

Where requests meet
-------------------

=============================================  ===============================================================
case                                           outcome
=============================================  ===============================================================
write to the shadow set during the stream      no effect on the stream until an apply and an eq_sync
two applies before an eq_sync                  the later one becomes active
write after an apply, before the eq_sync       not in the pending set, so not activated by that eq_sync
apply and eq_sync 1 to 7 edges apart           order free (either outcome), see above
eq_sync with no pending set                    restarts the slot pattern and ends the segment, no restart
illegal apply                                  rejected, pending set unchanged, status bit 0 set
cfg_out_ready low                              words wait in order, cfg_in_ready falls when the buffer fills
reset during a packet                          see Reset
reset during the stream                        rows in flight are lost, dm_valid low until new rows arrive
=============================================  ===============================================================

Scan
----

scan_en high selects shift mode (10 ns clock). The 16 chains run from scan_in[i] to scan_out[i]. The scan flip-flops
of ASAP7 have only an inverted output, so each chain inverts at every stage and a bit reaches scan_out inverted or
not by the parity of its position. Every clock gate is open while scan_en is high. scan_en must be 0 in functional
operation, and scan_out carries no functional meaning.
