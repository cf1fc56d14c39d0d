Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan. Each finding below was shown with a failing case. The fixes are in the specification, and the last column
names the test or run that shows the fix works. A row whose test does not exist yet says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At zero carrier phase the fourth power of a QPSK point at 45 degrees is real and negative, so the CORDIC
       reads half a turn and the anchor lands 45 degrees off, beyond the search range.
     - high
     - The window sum is negated before the CORDIC, bit for bit in the specification (Anchor estimator).
     - model unit test at 0, 30 and 80 degrees; every bench run at a fixed carrier phase
   * - R2
     - When F changes between rows c and c+1, lanes 4 to 7 of row c would take F(c+1) while the row carries one
       tag, so four lanes are corrected a quarter turn wrong.
     - high
     - The offset is interpolated without F, and the row's own F(c) is added to all eight lanes.
     - model unit test; bench run ``slip`` with pilots in lanes 4 to 7
   * - R3
     - A real one-quadrant slip with the signs of the first plan left held words 180 degrees off.
     - high
     - Phase used is U + 1024 F, e maps the rotated pilot onto its symbol, s = e - F, the unwrap takes F = -s, and a
       held word turns by s + F(word).
     - model unit tests of slips of 1, 2 and 3 quadrants; bench run ``slip``
   * - R4
     - With a free search line depth, K = 4 and D_s = 64 applied the choices of row c+55 to row c.
     - medium
     - D_a and D_s are derived from M and K. Only D_p is set.
     - bench run ``windows`` (smallest and largest windows)
   * - R5
     - At the deepest setting the read address equalled the write address on every edge.
     - high
     - Each line reads D - 2 rows behind its write, with a flop on the read data, so an access never meets a write
       for any legal D. The project's macro models return X on a collision.
     - bench run ``workload`` at the deepest setting with those models
   * - R6
     - After scan shift a closed unit gate kept dm_valid high through reset, and at power-up the gate enables were
       unknown.
     - high
     - The synchronized reset is ORed into every gate enable. The minimum reset length counts the gate's latch.
     - bench run ``gated_reset``; four-state reset simulation of the RTL and the routed netlist from closed and open gates (Project checks)
   * - R7
     - After a gap longer than a line's depth, rows written before the gap left again with dm_valid high.
     - high
     - A line's fill count restarts when its gate closes, as after reset and a restart.
     - bench run ``gaps``
   * - R8
     - With pilots every 4 rows and D_p = 8, a word before a long gap had no confirming pilot at the read side.
     - high
     - Such a word takes the newest decision of its own segment. Gaps and eq_sync end segments. The configuration
       check covers the decision latency.
     - bench run ``gaps``
   * - R9
     - A root gate enabled by eq_valid opens too late for the first row after idle.
     - high
     - Input registers have only a local gate at the pins. Unit gates take a registered enable from one stage
       upstream.
     - bench run ``gaps`` (first row after every gap); gate enable paths in the placed timing reports
   * - R10
     - Paths between gated subtrees lose about 24 ps to derate on the unshared clock path.
     - medium
     - Every stage is planned to 630 ps.
     - post-tree timing at SS in the run records; whole sign-off slack
   * - R11
     - A macro's 3.57 mA fed over one M5 strap drops about ten times the limit.
     - medium
     - A grid of M5 and M6 straps over each macro, joined to M8 and M9.
     - sign-off ir check: 3.57% against 2.5%, still open (first whole sign-off run)
   * - R12
     - A first synthesis of 120,000 cells passes the locked size but cannot be signed off as one level here.
     - medium
     - 110,000 synthesized cells is the working ceiling, and TEST_PHASES is set from the trial count.
     - trial synthesis record in runs/

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Words after the last pilot before a gap took the first decision of the next segment, made after a slip
       across the gap, and left a quarter turn off.
     - high
     - Queue entries carry the segment parity. A row takes the oldest waiting decision only if it belongs to its own
       segment, and otherwise the last decision taken out of the queue.
     - model unit test; bench run ``gaps`` with a slip across the gap
   * - N2
     - A cfg_out_ready that reaches only a flop cannot follow valid and ready, so words are lost or repeated.
     - high
     - cfg_out_ready drives the load enables of the output flip-flops directly (about 298 ps before derate). A skid
       buffer keeps cfg_in_ready on a flop.
     - bench run ``backpressure``; cfg_out_ready paths in the timing reports
   * - N3
     - A broadcast packet was applied and not forwarded, so only the first slice took it.
     - high
     - A broadcast write or apply is applied and forwarded unchanged.
     - model unit test of the forwarding table; bench run ``config``
   * - N4
     - A slice reset inside a packet took the next payload word as a header and misframed the chain.
     - high
     - Bit 31 marks a header. Payload words with no open packet are discarded, and a header ends an open packet.
     - model unit test; bench runs ``config`` and ``reset``
   * - N5
     - A write after an apply and before eq_sync entered the configuration that eq_sync activated.
     - medium
     - An apply copies the shadow set into a pending set, and eq_sync loads the active set from it.
     - model unit test; bench run ``config``

Review of the specification
---------------------------

The specification refines the plan in several places (the anchor window limit, fixed pipeline constants, the
constellation levels, the distance scaling, the coarse phase resolution, the pilot lane used for a decision). It was
reviewed in the same way before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With 64QAM at odd multiples of 64, the corner (448, 448) at 45 degrees arrives as (0, 634) and clips to 511,
       so after derotation it is decided as (320, 320) with no noise.
     - high
     - 16QAM at odd multiples of 64, 64QAM at odd multiples of 32, QPSK at (+-192, +-192). The largest radius is 317.
     - every bench run uses these levels at carrier phases across the circle
   * - S2
     - A one-bit segment parity matched a segment two starts later, so rows before a pilotless segment took a later
       segment's decision.
     - medium
     - Both sides of the slip line count segment starts in 6 bits, and queue entries carry the count.
     - bench run ``gaps`` (three short segments, the middle one without a pilot)
   * - S3
     - With small QPSK amplitudes the truncation of the fourth power left up to 31 units of anchor error.
     - medium
     - Two more bits in p and r, and the QPSK level is stated.
     - model unit test of the anchor error over all phases
   * - S4
     - The fixed-latency table added up to 42 against the formula's 41.
     - low
     - The sampling edge is stated to add no cycle.
     - bench run ``workload`` measures the latency
   * - S5
     - Killing the rows that would leave in the cycle after the restart row was sampled needs a one-cycle path from
       the west inputs to every output flop.
     - low
     - Outputs after edges up to t0 + 1 still belong to the old stream. The restart is registered first.
     - bench run ``config``
   * - S6
     - Several packet cases had no stated outcome (broadcast reserved opcodes, a status request that cuts a packet
       short, status bit 5 near an apply, the forwarding delay of a broadcast apply).
     - low
     - Each outcome is stated in the interface notes, with a bound of 4 edges for forwarding.
     - bench run ``config``
   * - S7
     - cfg_in_ready could still be high in the cycle in which the synchronized reset was already asserted.
     - low
     - The synchronizer's output clears cfg_in_ready one stage before the reset reaches the other registers.
     - bench run ``reset``
   * - S8
     - With M = 0 the first row after a restart was interpolated from the reset value of U, 224 units off.
     - low
     - The unwrap flags when it has seen a valid window, and the interpolator takes D- = 0 before that.
     - bench run ``windows`` (M = 0)

Review of release 1.0
---------------------

Release 1.0 was reviewed after its sign-off. These findings were fixed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The flow's own routed setup slack at SS was -0.38 ps where sign-off read +0.86 ps, so the block passed on a
       difference between two timers.
     - medium
     - The final stage times both of sign-off's modes and fails on negative setup or hold in either, and the
       routed repair aims 3 ps above zero, once more with scan_en held at 0.
     - records of the final mode check and of the release 1.1 run
   * - V2
     - The search array's worst paths launched under the input gate, one buffer below the root, and were captured
       under the unit gate on the root buffer, so about 27 ps of the period went to skew and derate.
     - medium
     - The gates on the clock's own net of each unit are placed together and driven by one buffer of their own.
     - record of the unit gate tree (credit 8.8 to 15.2 ps, loss 30 to 21 ps after the tree)
   * - V3
     - The timing models were compared with the block on one path of the first views only.
     - low
     - ``make views-compare`` compares one port of each group at SS and FF, and the integration notes give the
       table.
     - views of release 1.1, the integration notes' Views section

Review of release 1.1
---------------------

Release 1.1 was reviewed after its sign-off. These findings were answered in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Sign-off's clock skew rose from 19.8 to 48.5 ps and its port register skew from 9.7 to 33.5 ps (a scan
       chain end in the anchor line). The register files' pin-edge clock buffers hung on each line gate's output
       after the tree below it was balanced, and their wires slowed the gate and every flop behind it by about
       40 ps.
     - medium
     - Each line's gate drives one buffer beside it, which drives the register files' buffers. The layout
       measures count the scan chain ends among the port registers, as sign-off does.
     - clock skew record (clock tree stage), sign-off clocks of run ``outline_skew`` and of the release 1.2 run
       on both levels (port register skew 19.2 ps, clock skew 32.6 ps), release 1.2 record
   * - W2
     - Both sign-off configurations listed the search array's prefix and pair sums under ``[[retimed]]`` for a
       naming cause that the history does not support: synthesis names these flops as in release 1.0, where the
       register check paired them.
     - low
     - The entry is gone. The register check leaves the words' sign bits unpaired although every bit computes
       the RTL's next state, so the check is open with a 'tool:' reason and the equivalence proof stands in.
     - record of the register check's pairing, ``signoff/pending``, release 1.2 record (register check still open
       under the 'tool:' rows, equivalence passed on both final netlists)
   * - W3
     - Static IR drop on VSS rose to 1.91% at the west input buffers. The lower rail of the first row above the
       west register file had no via stack for 13 um, because the core straps stopped at the file's halo, and
       the file's clock buffer had moved onto it.
     - low
     - The core straps stop 1 um short of a file's top, so they cross both rails of that row.
     - record of the west rail's drop, sign-off ir of run ``outline_grid`` (1.11% VDD, 0.98% VSS) and of the
       release 1.2 run (1.09% VDD, 1.03% VSS, neither at the west buffers), release 1.2 record
   * - W4
     - The release 1.1 run was cloned at one commit and moved to another before its sign-off began.
     - low
     - The release 1.2 run is one clean clone at one commit, from clone to verdict.
     - release 1.2 record
   * - W5
     - CI had not been timed since the flow gained its second routed repair.
     - low
     - CI's command was timed on a clean clone of a release 1.2 commit, and the README gives the figure.
     - release 1.2 record (``.ci/run`` passed in 1,141 s on a clean clone of commit 9e35ee0 with an empty home
       folder)

Review of release 1.2
---------------------

Release 1.2 was reviewed after its sign-off. This finding was answered in release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The layout measures and sign-off disagreed on clock arrivals at the port registers: the measure put the
       scan chain ends 21.5 ps from the mean where sign-off read 47.6 ps on the first layout of release 1.2, and
       22.9 ps against 19.2 ps on the release run.
     - medium
     - The measure had timed routed layouts without wire parasitics, because the timer keeps nothing of the
       extraction alone. The extraction is now written as SPEF and read back, with the platform's via
       resistances, in the layout measures and in the idle power and power breakdown scripts, which had the
       same fault.
     - record of the clock arrivals (19.2 ps against sign-off's 19.2 ps on the release 1.2 layout), release 1.2.1
       record

Review of release 1.2.1
-----------------------

Release 1.2.1 was reviewed after its sign-off. These findings were answered in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - The block missed its own full-load power limits once the wires were counted: 59.98 mW on the workload and
       62.92 mW on qam64 against 55.0 and 57.7 mW.
     - high
     - The breakdown now gives the switched capacitance of every net, the wire share of each unit and the register
       arrays, and four RTL changes answer its rows: the anchor's lane stages load only when their value can
       change, the interpolator's first three stages and the derotator's output no longer carry the row, and the
       shadow set has a clock gate. 53.84 and 57.50 mW on the release 1.3 database.
     - records "Power with wires on release 1.2.1" and "Power recovery of release 1.3, with wires", release 1.3
       record
   * - Y2
     - The project's power figures went without wires for three releases while sign-off's power check had them,
       and nothing had set the two side by side.
     - medium
     - The breakdown takes sign-off's window (``--whole``), and its standard-cell power over the whole workload run
       is set beside the sum of sign-off's ``power/instances.tsv`` on each release's ECO database.
     - record "Power with wires on release 1.2.1" (38.46 against 38.62 mW), release 1.3 record
   * - Y3
     - After the read-back 91 drivers still had no parasitics, and nobody had named them.
     - low
     - The breakdown lists each such driver with its cell, net, loads and wire capacitance. On release 1.2.1 they
       are 86 full-adder outputs that synthesis left unused and 5 read data pins of register files that no logic
       reads; none has a load, so none has a wire to extract.
     - record "Power with wires on release 1.2.1"; release 1.3 record (98, of the same two kinds)
   * - Y4
     - CI had not been timed alone since release 1.2.
     - low
     - ``.ci/run`` was timed alone on a clean clone of the release 1.3 commit with an empty home folder.
     - release 1.3 record (passed in 1,115 s on a clean clone of commit 6634c38 with nothing else running)

Review of release 1.3
---------------------

Release 1.3 was reviewed after its sign-off. These findings were answered in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - The release runs never applied sign-off's release bars.
     - medium
     - The release run gives ``--release`` on both levels (``make signoff SIGNOFF_RECORD=--release``). Sign-off
       refuses ``--record`` beside ``--release`` ("CI and releases compare figures with the record; write it in a
       run of your own"), so the release run's figures are judged against the committed record, that of release
       1.3, whose layout this is.
     - release 1.4 record (SIGNOFF PASS for ``cpr`` and ``cpr_eco`` with ``--release``, the check record passing on 22 of 22 figures)
   * - Z2
     - Sign-off's drc check judged 49 of the die's 242 windows in one draw, and no other draw was made.
     - medium
     - The drc check ran on two further draws of the release database (``--seed 2`` and ``--seed 3``, each with
       its own ``--out``), and the record gives the markers judged and the windows that the three draws covered.
     - release 1.4 record (three draws pass with no judged marker; 111 of 242 windows covered together)
   * - Z3
     - The qam64 margin of release 1.3 (0.20 mW) was judged against "a few tenths of a milliwatt" that no run
       measured.
     - medium
     - The placer's seed is a setting; four placements of the release netlist at 709 ps span 0.40 mW on the
       workload and 0.39 mW on qam64, and two of the three new ones miss qam64's limit by 0.13 and 0.19 mW. The
       released placement meets it, and the margin is listed as resting on that placement.
     - record "Placement spread at 709 ps"
   * - Z4
     - Integration could not tell whether a faster release's database still serves the 1.41 GHz grade.
     - low
     - Release 1.4's Vt-recovered database at 709 ps is release 1.3's, byte for byte: 53.84 mW on the workload and
       57.50 mW on qam64 with wires, given in the integration notes beside the 666 ps figures.
     - release 1.4 record

Release 1.4 also attempted the 1.50 GHz grade (666 ps) and did not release it: release 1.3's design closed the
flow's own timing at 666 ps by 2.2 ps only with 31.2% SLVT, over the plan's 28%, and drew 59.83 and 63.91 mW with
wires against 58.5 and 61.4 mW; five attempts at the RTL, synthesis, clock tree and repair ended 7.5 to 16.3 ps
short. The record "Where 666 ps fails" gives the failing paths by unit and kind, every one-cycle loop and the
attempts. Closing 666 ps asks for new stage boundaries in five units, an architecture change that needs a review
of its own before its RTL is written.

Review of release 1.4
---------------------

Release 1.4 was reviewed after its sign-off. These findings were answered in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The README had grown to 19,400 characters with every release's history in it.
     - low
     - The README keeps the design, the picture, the current release, the targets against the previous release,
       the open items and how to use and rebuild the block, under 8,000 characters. The history of releases 1.0
       to 1.4, their commits, verdicts, power columns and CI timings, moved to the release notes.
     - README, release notes
   * - A2
     - Release 1.4's run was judged against a record that release 1.3's run wrote, because sign-off will not
       record and apply the release bars in one run.
     - medium
     - The record is renewed first: a whole sign-off of both levels with ``--record`` on the candidate commit,
       whose ``runs/signoff.csv`` is committed, and then the release run with ``--release`` from a clean clone of
       that commit. The Makefile variable is named ``SIGNOFF_FLAGS`` for what it carries, and the README gives
       both commands.
     - release 1.5 record
   * - A3
     - The 666 ps open item did not say that no attempt had moved a stage boundary.
     - low
     - The README's open item says that release 1.4's attempts changed synthesis, the clock tree, repair and one
       RTL path, and that none moved a stage boundary of the five units that the record names, so a later
       attempt starts from the architecture change and its review.
     - README, open items

Review of the release 1.5 plan
------------------------------

The plan of release 1.5 was worked against its budgets before work began. Each finding has a row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - With the limit judged on the mean of a few placements, the highest one could sit exactly on the limit.
     - medium
     - The highest of five placements is the figure that counts, and the release aims about 0.1 mW under each
       limit. The five of release 1.5 read at most 53.06 mW on the workload and 56.78 mW on qam64, 1.94 and
       0.92 mW under the limits, with their mean and spread beside release 1.4's four.
     - record "Power across five placements at 709 ps"
   * - B2
     - The mutant bar had one survivor to spare, so an RTL change could fail it on a new draw.
     - medium
     - No RTL changed: both savings are in the flow, and the synthesized netlist is release 1.4's (79,628 cells).
       The mutant draw is unchanged, 27 of 30 and 17 of 20, with the six known survivors, and the new case
       ``depths`` catches no further one.
     - release 1.5 record (sign-off's mutant check)
   * - B3
     - Downsizing in the flow could spend the slack that the Vt recovery turns into its saving.
     - medium
     - The router's power recovery, tried at global route, resized no cell, so the flow has no downsizing step and
       the Vt recovery is untouched (SLVT 22.0% to 24.6% frozen, 12.3% to 13.1% after, on the five placements).
       The savings came from the chains' order and the hold buffers' cells instead.
     - record "Power across five placements at 709 ps"
   * - B4
     - The timing models and parasitics change with the placement.
     - medium
     - The release run builds the views and reads them back (``make views``, ``views-compare`` and
       ``views-figures``), and the integration notes give their new figures and the new chain order, which the
       views now carry in ``cpr_scan_chains.txt``.
     - release 1.5 record, integration notes
