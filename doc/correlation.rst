JMD correlation note
====================

The flow's stages judge timing on estimates, and sign-off on the extraction
of the finished layout. This note gives how far the two agree for JMD, layer
by layer and stage by stage. Figures are from run 008 (the freeze's RTL,
flow of commit ``c8099b2``) unless a line names another run. In short, the
RC fit holds on M2 to M6 and misses by a hair on M7, global route's
capacitance is within 10% for 73% of the nets against 90% asked, and only
global route's setup margin holds.

Layer RC
--------

The flow takes M2 to M7 resistance and capacitance per um from a fit to
sign-off's extraction (TT) of an earlier routed run (``flow/jmd/rc_fit.tcl``,
written by ``scripts/rc_fit.py`` from run 007). Run 008 checks them against
its own extraction.

.. list-table::
   :header-rows: 1

   * - layer
     - R in the flow (ohm/um)
     - R fitted to run 008
     - C in the flow (fF/um)
     - C fitted to run 008
     - C error
   * - M2
     - 29.71
     - 29.71
     - 0.1800
     - 0.1815
     - -0.8%
   * - M3
     - 31.27
     - 31.28
     - 0.1529
     - 0.1531
     - -0.2%
   * - M4
     - 18.01
     - 18.00
     - 0.1914
     - 0.1928
     - -0.7%
   * - M5
     - 18.98
     - 18.98
     - 0.1497
     - 0.1483
     - +1.0%
   * - M6
     - 11.87
     - 11.87
     - 0.1638
     - 0.1624
     - +0.8%
   * - M7
     - 12.50
     - 12.50
     - 0.1948
     - 0.1855
     - +5.0%

Every resistance agrees within 0.1%. M7 misses the 5% bar by a rounding,
because it carries 2,723 um of run 008's 543,335 um of signal wire and its
capacitance per um moves with the few nets routed there (0.1818 fitted to
run 004, 0.1948 to run 007, 0.1855 to run 008).

The placement estimate does not use these layers. It takes one signal wire
for every net (``set_wire_rc -signal``), which the kit sets at 0.173 fF/um.
On the 698 nets of run 006's worst paths the extraction carries 0.214 fF per
um of Steiner length, 23% more, and ``flow/jmd/wire_rc.tcl`` now sets that
value. No full run has it yet; run 011 reached global route with it.

Global-route capacitance
------------------------

``scripts/groute_cap.py`` compares, for every net with more than 20 um of
routed wire, the wire capacitance that global route's final estimate gives
with sign-off's extraction. In run 008 that estimate takes each net's
capacitance per um from its guide lengths per layer and from how full each
gcell is with other nets' guides on the same and the next layers
(``flow/jmd/groute_density.tsv``, fitted to run 007).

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
     - -17.9% to +16.4% (median -2.0%)

Clock nets reach 86.6% and signal nets 72.0%. The target of 90% is not met.
On run 007 the error splits as follows (``scripts/groute_split.py``): with
each net's routed length at the flow's capacitance per um, 57.6% of nets
fall within 10%, and with each net's true capacitance per um on its guide
lengths, 88.0%. So most of the error is the capacitance per um, which
follows how many of the next tracks carry another net's wire. Only detailed
route places those neighbours, and the best model built from the global
route reached 72.6% on run 007. Estimate and extraction count the same
things (wire only, coupling as capacitance to ground, no pin capacitance);
vias add nothing measurable.

Setup margins
-------------

A stage's WNS less its margin predicts sign-off's setup WNS at SS in mode
``func``, and should be 0 to 30 ps pessimistic
(``scripts/stage_margins.py``).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - margin (ps)
     - prediction (ps)
     - sign-off (ps)
     - sign-off above prediction
   * - placement
     - -31.2
     - 45
     - -76.2
     - -43.6
     - +32.6 (not met)
   * - clock tree
     - +2.2
     - 15
     - -12.8
     - -43.6
     - -30.8 (not met)
   * - global route
     - -10.1
     - 60
     - -70.1
     - -43.6
     - +26.5 (met)

The margins were derived from run 005 as each stage's optimism plus about
15 ps. Reading every stage of run 006 on the same netlist path by path
(``scripts/stage_paths.tcl`` and ``stage_paths.py``) shows where the
optimism sits:

* From the tree to global route, register paths lost 78 ps, 74 of them in
  cell delay: weak gates driving wire capacitance that the placement
  estimate put 20 to 23% low.
* From global route to detailed route they lost 42 ps, 32 to 35 of them in
  wire delay on nets with four loads or more. A BUFx5 with 48 loads over
  106 um read 54 ps to its farthest load in the estimate and 94 ps in the
  extraction, in vias and pin access that the estimate leaves out.
* OpenROAD's extraction and sign-off read every register path alike. Input
  port paths read 26 ps worse at sign-off, because the stages took the input
  delays' reference register before the wires were loaded.

Carried through to sign-off, that is 54 ps of optimism at global route,
86 ps at the tree and about 107 ps at placement. Margins that large would
ask each stage's repair for more than it reaches (the tree reached -11.6 ps
of a 15 ps target in run 006), so the flow now fixes the estimates at their
cause instead: the fitted signal wire, drivers held to 16 loads, and the
constraints read again once the parasitics are in. With them, run 011's tree
read -36.7 ps and global route -32.8 ps before its repair, where run 008
read +2.2 ps and -88.0 ps, and detailed route lost 25.5 ps against global
route (+32.5 to +7.0 ps) where run 008 lost 75 ps. The margins are to be derived again from a full
run with these estimates and confirmed by the run after it, so the stage
margins stay open.
