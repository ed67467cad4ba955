JMD correlation note
====================

The flow's stages judge timing on estimates, and sign-off on the extraction
of the finished layout. This note gives how far the two agree for JMD, layer
by layer and stage by stage. Figures are from run 016 (``make signoff`` of
commit ``1d91e8a`` from a clean checkout) unless a line names another run.
In short: on the release run the RC fit is met on every layer, global
route's capacitance is within 10% for 72.4% of the nets against 90% asked
(not met), and of the stage setup margins the tree's and global route's hold
while placement's misses the band by 0.5 ps (not met). Run 017, after the
release, reads M7 capacitance 5.5% off, 72.1% and two margins outside their
band, so neither the fit nor the margins hold from run to run yet.

Layer RC
--------

The flow takes M2 to M7 resistance and capacitance per um from a fit to
sign-off's extraction (TT) of an earlier routed run: ``flow/jmd/rc_fit.tcl``,
written by ``scripts/rc_fit.py`` from run 015 (commit ``c37e6b8``). The fit
is a least-squares fit of each net's extracted R and C to its routed length
per layer, over the signal nets of at least 10 um without a non-default
rule (14,721 nets in run 016). Run 016 checks the values against its own
extraction; the bar is 5%.

.. list-table::
   :header-rows: 1

   * - layer
     - R in the flow (ohm/um)
     - R fitted to run 016
     - C in the flow (fF/um)
     - C fitted to run 016
     - C error
     - C error with run 007's fit, on run 015
   * - M2
     - 29.72
     - 29.72
     - 0.1820
     - 0.1810
     - +0.5%
     - -1.0%
   * - M3
     - 31.27
     - 31.28
     - 0.1613
     - 0.1616
     - -0.2%
     - -5.2%
   * - M4
     - 18.01
     - 18.01
     - 0.2074
     - 0.2072
     - +0.1%
     - -7.7%
   * - M5
     - 18.98
     - 18.97
     - 0.1743
     - 0.1742
     - +0.1%
     - -14.1%
   * - M6
     - 11.86
     - 11.86
     - 0.1940
     - 0.1943
     - -0.2%
     - -15.6%
   * - M7
     - 12.50
     - 12.50
     - 0.1920
     - 0.1972
     - -2.6%
     - +1.4%

Met on run 016: every resistance agrees within 0.1% and every capacitance
within 2.6%. On run 017 (commit ``685e802``) M2 to M6 read within 1.1% and
M7 -5.5% (0.1920 against 0.2031 fF/um): M7 carries 27,265 um there and
21,511 um in run 016, so its capacitance per um follows the few nets routed
on it. Run 018 (commit ``6de30f7``, the flow of run 017) read M7 at 0.2034
fF/um, so the flow took the fit of run 017 (``flow/jmd/rc_fit.tcl``, commit
``cd45b25``). With it, run 019 reads every layer within 0.9%, run 020
within 1.3% (M7 +1.3%, M2 -1.3%) and run 022, the first full run with the
tree built without the builder's obstruction handling, within 0.9% (M6
+0.9%, M7 +0.8%).
Run 007's values, fitted to the RTL of the freeze, read M3 to M6 5 to 16%
low on run 015: the forward ranking routes denser, so more of each wire's
capacitance is to its neighbours. The fit's residual per net is 12 to 18%
RMS in C (0.1% in R); that spread is the neighbours', which the next
section takes up. Via resistance is not fitted: the flow's 17.2 ohm on V1
to V3 reads 17.6 to 17.7 ohm in the extraction, and its 11.8 ohm on V4 and
V5 reads 12.2 ohm (2 to 4% more).

Global-route capacitance
------------------------

``scripts/groute_cap.py`` compares, for every net with more than 20 um of
routed wire, the wire capacitance of global route's final estimate with
sign-off's extraction. That estimate takes each net's capacitance per um
from its guide lengths per layer and from how full each gcell is with other
nets' guides on the same and the next layers
(``flow/jmd/groute_density.tsv``, fitted to run 007). Estimate and
extraction count the same things: wire only, coupling as capacitance to
ground, no pin capacitance.

.. list-table::
   :header-rows: 1

   * - run
     - estimate
     - nets
     - within 10%
     - 5th to 95th percentile
   * - 007
     - one capacitance per um a layer
     - 6,636
     - 53.5%
     -
   * - 008
     - capacitance per um from the gcells' use
     - 6,642
     - 73.0%
     - -17.9% to +16.4%
   * - 015
     - the same, forward-ranking RTL
     - 8,548
     - 72.1%
     -
   * - 016
     - the same, RC fitted to run 015
     - 8,573
     - 72.4%
     - -16.7% to +18.1% (median -0.4%)
   * - 017
     - the same
     - 8,753
     - 72.1%
     - -16.4% to +17.8% (median -0.4%)

Not met. Run 026 reads 71.3% of 8,708 nets. Run 022 reads 72.5% of 8,785 nets (clock nets 87.6% of 356,
signal nets 71.9%); run 020 71.4% of 8,777 (clock nets 80.1%, signal nets
71.0%), run 019 72.0%, run 018 71.6%. The new tree raised the clock nets'
share (their detours round the RAMs are gone) and left the signal nets'
where it was. The third attempt, on run 026, is below. In run 016 clock nets reach 80.1% (533 nets) and signal nets
71.9% (8,040); 40 of 8,613 nets had no global-route entry (at most 5%
allowed). The error was split on run 007 (``scripts/groute_split.py``):
with each net's routed length at the flow's capacitance per um, 57.6% of
nets fall within 10%, and with each net's true capacitance per um on its
guide lengths, 88.0%. So most of the error is the capacitance per um,
which follows how many of the next tracks carry another net's wire. Only
detailed route places those neighbours, and the best model built from the
global route reached 72.6% on run 007. The first two attempts were one
value a layer and the gcells' use by other guides; vias add nothing
measurable.

The split of run 026 (``scripts/groute_split.py`` on its global-route
database, finished database and sign-off extraction at TT; 8,474 nets over
20 um whose pins and guides did not change after global route) gives the
check's figure on those nets as 71.7%. The length term alone (estimate
against routed wire at the flow's capacitance per um) puts 59.0% within
10%, the capacitance term alone 61.7%, and the two offset each other in
part. Guides run 42% longer than the routed wire on M2 and 14% shorter on
M4, and over all layers 2.2% shorter. Linear models of the extraction, each
half of the nets judged by a fit to the other half:

.. list-table::
   :header-rows: 1

   * - model
     - within 10%
   * - routed length, one capacitance per um a layer
     - 60.9%
   * - routed length, capacitance per um a layer and per taken next track
     - 96.4%
   * - guide length, one capacitance per um a layer, pin stubs
     - 74.0%
   * - guide length, capacitance per um from the gcells' use on the layer
     - 74.7%
   * - the same with the use on the next layers
     - 76.4%
   * - the same, non-linear in the use, with the net's mean use and fan-out
       (the third attempt)
     - 77.4%

So with its neighbours known a net's capacitance is within 10% for 96.4% of
nets, and no model from the guides came near 90%: a net's mean gcell use
explains 43% of the variance of its share of next tracks taken (share SD
0.169, 0.127 left after a straight line), and the rest is where detailed
route puts each wire. The third attempt misses, so it was not put in the
flow; the row stays in ``signoff/pending`` with the best figure and this
cause.

Setup margins
-------------

A stage's WNS less its margin predicts sign-off's setup WNS at SS in mode
``func``, and should lie 0 to 30 ps below it (``scripts/stage_margins.py``).
The margins in ``flow/jmd/margins.tcl`` were derived from run 015 as each
stage's WNS less sign-off's, plus 15 ps: placement +4.1 - (-8.5) + 15 =
27.6, the tree -91.7 + 8.5 + 15 = -68.2, global route -22.7 + 8.5 + 15 =
0.8 ps, rounded to 28, -68 and 1 ps. They are kept apart from the repair
aims (45, 15 and 60 ps), so that deriving them changes nothing that the
flow builds. Run 016 confirms them on the flow that run 015 led to:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - margin (ps)
     - prediction (ps)
     - sign-off (ps)
     - sign-off above prediction
   * - placement
     - +4.1
     - 28
     - -23.9
     - +6.6
     - +30.5 (not met)
   * - clock tree
     - -63.1
     - -68
     - +4.9
     - +6.6
     - +1.7 (met)
   * - global route
     - +2.2
     - 1
     - +1.2
     - +6.6
     - +5.4 (met)

In run 017 sign-off reads -15.7 ps, and the predictions lie -19.1 ps (tree)
and -6.5 ps (global route) from it, outside the band, and +10.0 ps
(placement), inside: the ECO stage's reroute lost 26.3 ps there, which no
earlier stage foresees.

In runs 018 to 020, on the same margins: run 018 read -27.3 ps at sign-off
(placement -1.6, tree -30.7, global route -13.4 ps from their predictions,
all outside), run 019 +16.3 ps (tree +12.8 ps inside; placement +42.0 and
global route -5.6 ps outside) and run 020 +25.6 ps on run 019's stages
(tree +22.1 and global route +3.7 ps inside, placement +51.3 ps outside).
Placement read +2.3 ps in all four runs 017 to 020 while sign-off ranged
over 53 ps: the tree's long branches (``runs/018-repeat.rst``) and the ECO
stage's reroute, which lost 4.5 to 40.3 ps, spread the outcome wider than
the band, and no margin at placement can hold that.

Run 022 built the tree without the builder's obstruction handling, with
placement's margin from run 020 (-8 ps) and the tree's and global route's
from run 015. Sign-off read +26.4 ps: placement's prediction (+10.3 ps)
holds (+16.1 ps), the tree's (+66.9 ps) and global route's (-50.5 ps) miss
(-40.5 and +76.9 ps), since the new tree moved both stages' readings (the
tree stage -1.1 ps against -64.5 in run 019, global route -49.5 against
+22.9). ``flow/jmd/margins.tcl`` now holds margins derived from run 022
(placement -9, tree -12, global route -61 ps). Run 023 restarted the ECO
stage on run 022's databases, so its stages read as run 022's and it does
not confirm them; its reroute lost 49.9 ps (+25.6 ps before it, -24.3 ps
after), which no stage before the ECO stage foresees.

Run 024, ``make signoff`` of ``a6eb8a8`` from a clean checkout, confirms
them: its stages read as run 022's to the digit (placement +2.3, tree -1.1,
global route -49.5 ps), and sign-off read +27.7 ps, +16.4, +16.8 and
+16.2 ps above the three predictions (11.3, 10.9 and 11.5 ps), inside the
0 to 30 ps band. The ECO stage now reads the nets that its repairs changed
on their global-route guides before its reroute, and mends what that
reading shows: there it read +5.5 ps where the placement estimate had read
+25.6 ps, repaired to +30.1 ps, and the reroute then moved setup by -2.4 ps
(-49.9 ps in run 023, from the placement estimate).

Run 026 read SIGNOFF PASS at +22.9 ps. Its placement and tree read as run
022's (+2.3 and -1.1 ps) and its global route -73.7 ps, against -49.5 ps in
runs 022 and 024: placement's and the tree's predictions hold (+11.6 and
+12.0 ps) and global route's misses (+35.6 ps). Three repeats of run 026's
global-route stage on its tree database read -73.7 ps each, with
address-space randomisation on and off, so the two outcomes part before
that stage, in tree databases whose figures are equal. Global route's
margin is now the mean of runs 022 and 026's differences plus 15 ps
(-71 ps), which puts runs 022, 024 and 026 at +4.9, +6.2 and +25.6 ps; the
next run from a clean checkout is to confirm it. Run 027 (``make signoff``
of ``f0b8f10`` from a clean checkout) repeats run 026's stages and
sign-off (+22.9 ps) and confirms all three margins: +11.6, +12.0 and
+25.6 ps above the predictions.

In run 016 placement misses the band by 0.5 ps, because sign-off moved from -8.5 ps
(run 015) to +6.6 ps while placement gave the same database; the ECO stage's
first round now ends above 5 ps, where run 015's three rounds did not. The
negative tree margin says that the tree stage is pessimistic: it reads its
hold buffers' legalisation, which global route's repair takes back.

Stage by stage in run 016, on the worst endpoint: global route +2.2 ps,
detailed route -3.4 ps (extracted), the ECO stage +6.6 ps (extracted, one
round), sign-off +6.6 ps. OpenROAD's extraction and sign-off read the same
WNS, as in run 015 (-8.5 ps both).

Earlier readings of where the optimism sits (run 006, path by path with
``scripts/stage_paths.tcl``): from the tree to global route, cell delay of
weak gates driving wire that the placement estimate put 20 to 23% low; from
global route to detailed route, wire delay on nets of four loads or more,
in vias and pin access that the estimate leaves out. The flow fixes these
at their cause (the fitted signal wire, drivers held to 16 loads, the
constraints read again once the parasitics are in) rather than with larger
margins.
