RTL check: pairing of the search array's prefix and pair sums
=============================================================

Both sign-off configurations of release 1.1 carry a ``[[retimed]]`` entry for ``u_search.prefix*`` and
``u_search.pair_sum*``, whose reason says that synthesis names the bits of these arrays by three indices and
the RTL reader by two. That naming is not new. The synthesized netlists of release 1.0 and release 1.1 name the
flops alike (``u_search.prefix[1][0][9]$_DFF_P_`` in both), the RTL of these registers is unchanged since the
freeze (commit 08ea3ef), and the rtl check of release 1.0 paired them with no entry. We looked for the real
cause.

Finding
-------

Without the entry, the rtl check on release 1.1's final layout fails, and its ``points.txt`` is byte for byte
the one of the release run with the entry in place::

    only in the final netlist: u_search.pair_sum[0][0][9]
    only in the final netlist: u_search.prefix[1][0][9]
    only in the final netlist: u_search.prefix[1][0][10]
    only in the RTL: u_search.pair_sum[0][9]
    only in the RTL: u_search.prefix[1][9]
    unmatched registers u_search.g_minimum[1].level_1[0][17]
    unmatched registers u_search.running[0][13]

The 96 bits without a partner are bit 9 of ``pair_sum`` (words 0, 2 and 3) and bits 9 to 11 of ``prefix``
(rows 1 to 7), in every phase, which are the sign and sign-extension bits. The 230 registers that fail are bits
of the running sums and of the first minimum level of lanes 1 to 7, which read them.

These registers hold what the RTL says. We evaluated the next state of each of them in the synthesized
netlist from the kit's Liberty functions, with the registers that feed it set to random values, and compared
it with the RTL's expression. Every bit matched:

================================  ==============================  =========  ==============
registers                         inputs set at random            samples    bits differing
================================  ==============================  =========  ==============
``pair_sum`` (all 160 bits)       distances, history, selects     300 + 300  0
``prefix`` (all 384 bits)         pair and single sums            2,000      0
``running``, ``level_1``          prefix, running, flush count    300 + 300  0
================================  ==============================  =========  ==============

The selects were drawn both free and one-hot, and the prefix values both free and within the range that the
sums can reach. The same comparison of ``prefix``, ``running`` and ``level_1`` on release 1.0's netlist also
found no difference. A wrong model is caught: with each prefix row compared against the next row's sum every
bit differs, and with a zero-extended prefix in the window sum bits 12 and 13 of ``running`` differ.

So synthesis neither moved nor recoded these registers. The check leaves the sign bits of renamed array
words without a partner and then cannot prove what they feed. Its documentation (``signoff help logic``,
section "equiv, rtl") lists renamed registers among what it handles.

Probe runs
----------

The first run below judged release 1.1's final layout. Each probe after it judged a synthesized netlist
placed into the floorplan outline only (no placement, no scan stitching). All of them used the configuration
less the entry, on two threads. The check holds ``scan_en`` at 0, and the unstitched netlist served, since
the last probe passed every item.

===================  ============================================  ======  =================================
run                  netlist                                       time    result
===================  ============================================  ======  =================================
``rtl_r11_noentry``  release 1.1 final layout                      1267 s  FAIL: 96 + 96 without partner,
                                                                           230 differ
``rtl_p_nogate``     synthesis without inferred clock gates        1022 s  FAIL: 88 + 88 without partner,
                                                                           230 differ
``rtl_p_bits``       synthesis naming array bits by first index    1264 s  FAIL: 751 + 673 without partner,
                                                                           1,203 differ
``rtl_p_names``      release 1.1 synthesis, the 544 bits renamed   1076 s  FAIL: 648 differ
                     to two indices, phase 0 in the low bits
``rtl_p_names2``     as above, phase 0 in the top bits             1833 s  PASS, 7 of 7 items
===================  ============================================  ======  =================================

The inferred clock gates are not the cause: without them the same registers stay unpaired, and only pair
sums 2 and 3 find their partner. Naming the array bits by first index and bit in synthesis joins rows of
``prefix`` and other arrays (``prefix[0]`` and ``prefix[1]`` of 192 bits each), leaves far more registers
unpaired, and adds 0.68% of cell area (13,648.1 against 13,555.3 um2), so it is no fix.

The renamed netlists differ from release 1.1's synthesized netlist in the names of 544 flops only. The first
paired every register by name and failed on the registers that read the renamed ones, because the RTL
reader places phase 0 in the top bits of a folded word. ``prefix[7][3][10]`` of the netlist is therefore
``prefix[7][10]`` of the RTL, not ``prefix[7][46]`` as the configurations' comment says. With that order the
check needed no entry and no second reading of the RTL:

=====================================  ===================  ================
figure                                 ``rtl_r11_noentry``  ``rtl_p_names2``
=====================================  ===================  ================
registers without partner (RTL, net)   96, 96               0, 0
registers that differ                  230                  0
points resting on random cycles        2,049                2,028
next states proved equal               12,541 of 14,820     12,844 of 14,872
=====================================  ===================  ================

Not run
-------

- No synthesis setting was adopted and ``tools/synth.tcl`` is unchanged.
- The rtl check of ``cpr_eco`` and the equivalence check were not run. The whole sign-off was not run.
- No renamed netlist went through placement, scan stitching and routing.

Outcome
-------

The names that pass are the RTL reader's folding of each word into its array, written for 544 flops of one
unit only. Synthesis keeps the same names as in release 1.0, where the check paired them, so we did not rename
the flops to suit the check. Both configurations lose the ``[[retimed]]`` entry, whose cause was wrong, and
``signoff/pending`` lists ``cpr:rtl:registers`` and ``cpr_eco:rtl:registers`` with reasons that start with
'tool:'. The equivalence check of ``make signoff`` (``make equiv`` on the frozen and on the Vt-recovered
netlist) stands in for the register check on these bits, and the release record gives its result.

Sign-off 1.6d
-------------

Sign-off was updated to version 1.6d before the release 1.2 run, so we ran the register check again
(``signoff run signoff/cpr.toml --only rtl -D flow=build/probe -j 2``, 19.0 minutes) on release 1.2's
synthesized netlist placed into the floorplan outline (the flow's ``1_synth.v`` and ``4_scan.def``), with the
configuration of this release, which has no entry. It still fails, on far fewer registers::

    fail registers: 15 of 14898 registers' next states differ from the RTL: u_search.g_minimum[4].level_1[0][0], ...
    note: 2 registers of the RTL have no partner: u_search.prefix[4][46], u_search.prefix[4][34]
    note: 2 registers of the final netlist have no partner: u_search.prefix[4][0][10], u_search.prefix[4][1][10]

The unpaired bits are the same kind as before: bit 10 of phases 0 and 1 of prefix row 4, which are
``prefix[4][46]`` and ``prefix[4][34]`` in the RTL reader's folding with phase 0 in the top bits. The 15
registers that differ are the first minimum level of lane 4, which reads them; 2,056 further points rest on
the random runs. The release commit's rows in ``signoff/pending`` quoted these figures.

The whole sign-off of the release run then judged the routed netlist of the same synthesis and read what
release 1.1's netlist had shown, not what the probe had::

    fail registers: 230 of 14827 registers' next states differ from the RTL: u_search.g_minimum[1].level_1[0][0], ...
    note: 87 registers of the RTL have no partner: u_search.prefix[7][46], u_search.prefix[7][45], ...
    note: 87 registers of the final netlist have no partner: u_search.pair_sum[0][0][9], ...

The 87 bits on each side are 80 of ``prefix`` and 7 of ``pair_sum``, and the 230 are 20 bits of ``running``
and 15 bits of each of the 14 words of ``g_minimum[1..7].level_1``. The probe's netlist differs from the routed
one by its scan flops being unstitched, by the tree, the repair buffers and the routing; which of these moves
the check's pairing we did not find. The rows in ``signoff/pending`` were corrected after the release run to
give both results.

Release 1.2.1: names that follow the RTL reader
-----------------------------------------------

Release 1.2.1 adopts the folding of ``rtl_p_names2`` as a synthesis rule and applies it to every register array
of two unpacked dimensions, not only to the prefix and pair sums. ``tools/register_names.py`` takes each array's
sizes and word range from the elaborated RTL and renames 2,992 flops of twelve arrays (``distance``, the eight
``g_history[k].row``, ``single_sum``, ``pair_sum`` and ``prefix``); the implementation notes give the rule. The
netlist is otherwise byte for byte release 1.2's synthesis. We ran the register check on it with the
configuration of this release, whose ``signoff/pending`` still held the two 'tool:' rows, on two threads:

=================  ===========================================  ======  ==================================
run                netlist                                      time    result
=================  ===========================================  ======  ==================================
``rtl_placed``     renamed synthesis placed into the floorplan  1523 s  PASS, 7 of 7 items, 2,052 points
                   outline (``1_synth.v``, ``4_scan.def``)              on the random runs
``rtl_routed``     routed layout of the same synthesis          1506 s  PASS, 7 of 7 items, 2,061 points
                   (``9_final.def``)                                    on the random runs
=================  ===========================================  ======  ==================================

Both runs paired every register, and each noted that nothing failed under the row ``cpr:rtl:registers``::

    PASS  rtl          7 of 7 items passed, 1506 s
            note: not a full proof: 2061 of 46132 compare points rest on 20000 random cycles (u_anchor.im_zero, ...
            note: nothing fails under the pending row cpr:rtl:registers in signoff 1.6d: remove the row if its fault is mended

The registers item read "12820 of 14872 registers' next states proved equal to the RTL" on the placed netlist.
The points that rest on the random runs are mostly the products of the anchor estimator and the interpolator and
all 256 bits of the search array's distances, as on the release 1.2 run (2,053 points, the same 256 distance
bits), now under their folded names. The routed netlist keeps all 2,992 new names through scan swap, the clock tree, repair
and routing. Both rows were removed from ``signoff/pending``, and the release record gives the whole sign-off.

The naming script was seen to stop on three bad inputs, each with exit 1: the elaborated RTL without the
declaration of ``prefix[4][1]`` ("no declaration of element [4, 1] of [8, 4]"), a netlist in which one flop of
the record was renamed ("1 flops of the record not found"), and a netlist in which another flop already carried
one of the new names ("two instances named u_search.prefix[7][10]$_DFF_P_"). It cannot tell a wrong fold order
from the right one, which only the register check shows (run ``rtl_p_names`` above).
