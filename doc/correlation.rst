JMD correlation note
====================

Until the block is routed, the flow judges timing on estimated wires, and
sign-off judges it on the extraction of the finished layout. This note gives
the M2 to M7 resistance and capacitance that the flow uses, how close global
route's capacitance estimate comes to the extraction, and the setup margin
written for each stage. Figures are from run 037, the layout of the current
RTL, constraints and flow (``make signoff`` of commit ``82ef047`` from a
clean checkout), unless a run is named.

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
     - R fitted to run 037
     - C in the flow (fF/um)
     - C fitted to run 037
     - C in the flow against the fit
   * - M2
     - 29.73
     - 29.72
     - 0.1801
     - 0.1801
     - -0.0%
   * - M3
     - 31.28
     - 31.28
     - 0.1624
     - 0.1641
     - -1.0%
   * - M4
     - 18.00
     - 18.00
     - 0.2096
     - 0.2100
     - -0.2%
   * - M5
     - 18.97
     - 18.97
     - 0.1740
     - 0.1719
     - +1.2%
   * - M6
     - 11.86
     - 11.86
     - 0.1959
     - 0.1963
     - -0.2%
   * - M7
     - 12.49
     - 12.49
     - 0.2031
     - 0.1995
     - +1.8%

Met: every resistance agrees within 0.1% and every capacitance within 1.8%,
over 15,259 nets. The residual of single nets is 13.2% RMS in C and 0.1%
in R, and that spread is the neighbours', which the next section takes up.
M7 carries the least wire (22,049 um on 1,138 nets). The fit of run 015
read M7 5.5% off on run 017, so the flow took run 017's fit, which has held
within 1.8% on every layer in runs 019 to 037. Via resistance is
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

Not met: 70.6% of 8,723 nets are within 10%, against 90%, and 108 of the
8,831 nets over 20 um have no global-route entry (at most 5% allowed). The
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
     - 70.6% to 73.0%
     - 008 to 037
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
(``scripts/stage_margins.py``). Each margin is the mean, over earlier
signed-off runs, of the stage's WNS less sign-off's, plus 15 ps, and sits
in ``flow/jmd/margins.tcl``. The margins are kept apart from the stages'
repair aims, so deriving them changes nothing that the flow builds.

.. list-table::
   :header-rows: 1

   * - stage
     - derived from
     - margin (ps)
     - WNS, run 037 (ps)
     - prediction (ps)
     - sign-off above it (ps)
   * - placement
     - run 022: +2.3 less +26.4
     - -9
     - -15.7
     - -6.7
     - +22.7
   * - clock tree
     - runs 022, 026 and 033: mean of -27.5, -24.0 and -9.6
     - -5
     - +2.0
     - +7.0
     - +9.0
   * - global route
     - runs 022 and 026: mean of -75.9 and -96.6
     - -71
     - -58.5
     - +12.5
     - +3.5

Met: sign-off reads +16.0 ps, and each prediction lies inside the band.
The tree's margin was derived from runs 022, 026 and 033 before run 034
started, and the other two from runs 022 and 026. Global route's
prediction sits 3.5 ps inside the lower edge, so a run whose ECO stages
recover more setup than this one can leave the band there.

Each stage is read on a legal placement that the later stages keep. Global
placement leaves cells centred over the macros (925 over all eight in run
037), and the detailed placer alone would move each to the nearest free
site, which splits a group of connected cells between a macro's two sides
and makes a path through them cross it twice. The placement stage therefore
moves every such cell to the side where its nets are shortest
(``flow/lib/macro_clear.tcl``) and legalises before its repairs, and the
tree and global-route stages clear the macros before each of their
legalisations. Run 033's placement and global-route readings (-146.6 and
-168.6 ps) measured that split and are not used in the margins.

Global route reads far below sign-off because the ECO stages' repairs on
the extraction recover that setup. Its worst path in run 037 starts at
``u_search.issue_deferred``.

Setup WNS at SS in run 037, stage by stage: placement -15.7 ps, the tree
+2.0 ps, global route -58.5 ps, detailed route -58.1 ps on OpenROAD's
extraction, the ECO stage +14.6 ps on its extraction after the reroute and
the threshold-voltage stage the same, the setup ECO stage +16.0 ps on its
extraction after its reroute, and sign-off +16.0 ps. Runs 034 to 036 read
the same at every stage.
