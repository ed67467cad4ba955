JMD correlation note
====================

Until the block is routed, the flow judges timing on estimated wires, and
sign-off judges it on the extraction of the finished layout. This note gives
the M2 to M7 resistance and capacitance that the flow uses, how close global
route's capacitance estimate comes to the extraction, and the setup margin
written for each stage. Figures are from run 033, the layout of the current
RTL, constraints and flow (``make signoff`` of commit ``1ca732f`` on the
routed databases of runs 029 and 031, as the JMD plan, section Status,
describes), unless a run is named.

Layer RC
--------

The flow takes M2 to M7 resistance and capacitance per um from a fit to the
sign-off extraction (TT) of run 017, in ``flow/jmd/rc_fit.tcl``, which
``scripts/rc_fit.py`` writes. The fit is a least-squares fit of each net's
extracted R and C to its routed length on each layer, over the signal nets
of at least 10 um without a non-default rule. The specification asks for
every layer within 5% of a fit to this block's sign-off extraction, so the
same fit is made again on the run of record and compared.

.. list-table::
   :header-rows: 1

   * - layer
     - R in the flow (ohm/um)
     - R fitted to run 033
     - C in the flow (fF/um)
     - C fitted to run 033
     - C in the flow against the fit
   * - M2
     - 29.73
     - 29.72
     - 0.1801
     - 0.1821
     - -1.1%
   * - M3
     - 31.28
     - 31.28
     - 0.1624
     - 0.1627
     - -0.2%
   * - M4
     - 18.00
     - 18.01
     - 0.2096
     - 0.2092
     - +0.2%
   * - M5
     - 18.97
     - 18.97
     - 0.1740
     - 0.1715
     - +1.5%
   * - M6
     - 11.86
     - 11.86
     - 0.1959
     - 0.1956
     - +0.2%
   * - M7
     - 12.49
     - 12.50
     - 0.2031
     - 0.2001
     - +1.5%

Met: every resistance agrees within 0.1% and every capacitance within 1.5%,
over 15,266 nets. The residual of single nets is 13.2% RMS in C and 0.2%
in R, and that spread is the neighbours', which the next section takes up.
M7 carries the least wire (23,779 um on 1,134 nets). The fit of run 015
read M7 5.5% off on run 017, so the flow took run 017's fit, which has held
within 1.5% on every layer in runs 019 to 033. Via resistance is
not fitted. The flow's 17.2 ohm on V1 to V3 reads 17.6 to 17.7 ohm in the
extraction, its 11.8 ohm on V4 and V5 reads 12.2 ohm, and its 8.2 ohm on V6
reads 8.65 ohm.

Global-route capacitance
------------------------

``scripts/groute_cap.py`` compares, for every net with more than 20 um of
routed wire, the wire capacitance of global route's final estimate with the
extraction. The estimate takes each net's capacitance per um from its guide
lengths on each layer and from how full each gcell is with other nets'
guides on the same and the next layers (``flow/jmd/groute_density.tsv``,
fitted to run 007 by ``scripts/density_fit.py``). Both sides count wire
only, with coupling taken as capacitance to ground and no pin capacitance.

Not met: 71.3% of 8,800 nets are within 10%, against 90%, and 113 of the
8,913 nets over 20 um have no global-route entry (at most 5% allowed). The
best figure so far is 72.6% (run 023).

The error has two parts, the guides' length against the routed wire and
the capacitance per um. On run 026's 8,474 nets whose pins and guides did
not change after global route, the length part alone leaves 59.0% of nets
within 10% and the capacitance part alone 61.7%. The capacitance per um
depends on how many of a wire's next tracks carry another net, and only
detailed route decides that. Each net's routed length with a capacitance
per um for each layer and each taken next track puts 96.4% of nets within
10%, while the best model built from the guides puts 77.4% there, because a
net's mean gcell use explains only 43% of the variance of its share of
taken next tracks
(``scripts/groute_split.py``). Three estimates have been tried:

.. list-table::
   :header-rows: 1

   * - estimate
     - within 10%
     - run
   * - one capacitance per um for each layer
     - 53.5%
     - 007
   * - capacitance per um from the gcells' use by other guides (the flow's)
     - 71.3% to 73.0%
     - 008 to 033
   * - the same, non-linear in the use, with each net's mean use and fan-out
     - 77.4%, not put in the flow
     - 026

The target is not met, and the row stays in ``signoff/pending`` with this
cause.

Setup margins
-------------

A stage's setup WNS less its margin predicts sign-off's setup WNS at SS in
mode ``func``, and the specification asks for the prediction to be
pessimistic by 0 to 30 ps on the signed-off run
(``scripts/stage_margins.py``). Each margin is the stage's WNS less
sign-off's in an earlier run, plus 15 ps, and sits in
``flow/jmd/margins.tcl``. The margins are kept apart from the stages'
repair aims, so deriving them changes nothing that the flow builds.

.. list-table::
   :header-rows: 1

   * - stage
     - derived from
     - margin (ps)
     - WNS, run 033 (ps)
     - prediction (ps)
     - sign-off above it (ps)
   * - placement
     - run 022: +2.3 less +26.4, plus 15
     - -9
     - -146.6
     - -137.6
     - +161.1
   * - clock tree
     - run 022: -1.1 less +26.4, plus 15
     - -12
     - +13.9
     - +25.9
     - -2.4
   * - global route
     - runs 022 and 026: mean of -75.9 and -96.6, plus 15
     - -71
     - -168.6
     - -97.6
     - +121.1

Not met: sign-off reads +23.5 ps, and no margin holds for this layout. Its
stages 1 to 8 are run 029's, whose placement reading is taken after
legalisation, which put cells that global placement had left over the east
matched-filter RAM on both sides of it (a path through ``_119903_`` read
+49.6 ps before legalisation), and the tree stage's repair takes that back.
The row stays in ``signoff/pending`` with this cause.

The margins held in runs 027 and 028 (+11.6, +12.0 and +25.6 ps above the
predictions, with sign-off at +22.9 ps). Global route has given two
outcomes on placements and trees with equal figures, -49.5 ps in runs 022
and 024 and -73.7 ps in runs 026 to 028. Its stage repeats on one input, so
the two part in the databases before it, and its margin is derived from
both. The large negative margin is the setup that the ECO stage's repairs
on the extraction recover after global route (in runs 022 and 024 the
worst path there launched from a clock branch that crosses the
matched-filter RAM).

Setup WNS at SS in run 033, stage by stage: placement -146.6 ps, the tree
+13.9 ps, global route -168.6 ps, detailed route -136.2 ps on OpenROAD's
extraction (those from run 029), the ECO stage -4.2 ps on its extraction
after the reroute and the threshold-voltage stage the same (run 031), the
setup ECO stage +22.8 ps on its extraction after its reroute, and sign-off
+23.5 ps. In run 028 OpenROAD's extraction and sign-off read the same WNS
(+22.9 ps); in run 033 they differ by 0.7 ps, on the same wires.
