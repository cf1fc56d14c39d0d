Trial synthesis and the choice of TEST_PHASES
=============================================

We synthesized the full design three times at the slow corner with every Vt flavour allowed, using the project's
synthesis stage (``make synth`` with ``TEST_PHASES`` set on the command line) on the RTL of commit 3999367. The
clock was the real 709 ps with the project's functional constraints.

=============  =======  =========  ======  ======  ======  ==============================
TEST_PHASES    cells    registers  LVT     RVT     SLVT    estimated setup miss
=============  =======  =========  ======  ======  ======  ==============================
8              132,468  21,362     33.7%   61.6%   4.6%    78 ps (anchor multiplier)
6              113,179  19,598     31.1%   55.6%   13.2%   117 ps (search rotation)
4              100,392  17,674     29.5%   57.5%   13.0%   94 ps (anchor multiplier)
=============  =======  =========  ======  ======  ======  ==============================

Each test phase costs about 8,000 cells, almost all in the search array. The plan was 85,000 cells, and one ASAP7
level fits this machine's sign-off up to about 110,000 synthesized cells. Only 4 stays under that ceiling, so we set
``TEST_PHASES = 4``, the value of the accepted range nearest the plan.

The anchor estimator alone came to about 35,000 cells, 15,000 of them in the buffer of row sums for windows of up to
127 rows. We limited M to 31 (63 rows), which roughly halves that buffer. The specification gives the reason.

The synthesis estimate misses the clock in every run. The worst paths are the fourth-power multiplier stage of the
anchor estimator and the test rotations of the search array, so both units are being re-pipelined within their
fixed stage counts. Placement has not been judged on these netlists.
