Power with extracted wires
==========================

The idle power check and the power breakdown time the routed layout at TT with wires extracted by the kit's rules.
Until release 1.2.1 both scripts ran the extractor and went on to the power report, and the timer kept none of
the extraction. A session of our own on a build's ECO database showed it::

    Found 98263 unannotated drivers.
    Found 0 partially unannotated drivers.

Every net was therefore timed with its pin loads alone, and the power that charges the wires was left out. The
layout measures had the same fault (record "Clock arrivals at the port registers"). The three scripts now write
the extraction as SPEF, with the platform's via resistances on the cut layers, and read it back, and they stop
when more than 1% of the drivers have no parasitics. After the read-back 91 drivers are left without them.

We measured the release 1.2 run's ECO database again with the changed breakdown, with the same cases and windows
as its release record (the workload, and qam64 with ``--load-rows 69 569 106``):

============================  ================  ================
figure                        without wires     with wires
============================  ================  ================
workload, standard cells      54.22 mW          60.12 mW
clock tree buffers and gates  7.29 mW           8.80 mW
register clock pins           14.01 mW          13.99 mW
register data and internal    11.56 mW          12.79 mW
combinational                 21.18 mW          24.37 mW
leakage                       0.17 mW           0.17 mW
qam64 case, standard cells    56.89 mW          63.02 mW
limits                        55.0 and 57.7 mW  55.0 and 57.7 mW
============================  ================  ================

The register clock pins hardly change, since a flop's clock pin power is internal to the cell. The clock tree
gains 1.51 mW, the register outputs 1.23 mW and the combinational logic 3.19 mW, 5.90 mW in all. The README's earlier power figures, those of releases 1.0 to 1.2, were all taken without wires and are not
comparable with these. The limits of 55.0 mW and 57.7 mW were set on the same figures, and with the wires neither
release 1.2 nor release 1.2.1 meets them:

===============  =========================================  ========  ==============
run              database                                   case      standard cells
===============  =========================================  ========  ==============
``wires_1_2``    ECO database of the release 1.2 run        workload  60.12 mW
``wires_1_2``    ECO database of the release 1.2 run        qam64     63.02 mW
``wires_1_2_1``  ECO database of a build of commit 42956c3  workload  59.98 mW
``wires_1_2_1``  ECO database of a build of commit 42956c3  qam64     62.92 mW
===============  =========================================  ========  ==============

The idle check of the same 1.2.1 database reads 59.98 mW in the load window and 2.10 mW in the idle window, 3.5%
against 15%, so the ratio that the requirements set is unchanged.

Not run
-------

- No change of the design was tried to bring the power under the limits. Release 1.2.1 changes only register
  names, and about 5 mW (9%) of standard-cell power would have to go.
- Releases 1.0 and 1.1 were not measured again.
- The 91 drivers that stay without parasitics were not identified.
