Runs
====

One row per run that decided something. Timing is at SS in mode ``func``
with 5% derate and 35 ps setup uncertainty; before the clock tree it is with
ideal clocks and estimated wire RC.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - :doc:`001 <001-first-synthesis>`
     - ``efbe537``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 147,777 cells, 22,792 um2
   * - :doc:`002 <002-search-rework>`
     - ``78c5223``
     - synthesis
     - +56 (ideal)
     - 0
     - n/a
     - n/a
     - n/a
     - 67,984 cells, 16,376 um2
   * - :doc:`003 <003-placement>`
     - ``17add83``
     - detailed placement
     - -18.3
     - -0.22
     - +14.0
     - n/a
     - n/a
     - 72,314 cells, 53.3%
   * - :doc:`004 <004-first-full-pass>`
     - ``c3ac096``
     - routed, filled, GDS, sign-off
     - -35.0 (extracted, sign-off)
     - -0.53
     - -0.4
     - 0
     - 0 (router)
     - 78,569 instances, 55.8%
   * - :doc:`005 <005-rebuild-and-eco>`
     - ``ae806f2``
     - rebuilt from synthesis, routed, filled, GDS, sign-off; ECO stage not finished
     - -57.8 (extracted, sign-off)
     - -1.69
     - -1.5
     - 0
     - 0 (router)
     - 78,947 instances, 56.2%
   * - :doc:`006 <006-clean-rebuild>`
     - ``fc2f5e4``
     - ``make signoff`` from a clean clone: routed, ECO stage, filled, GDS, views, sign-off
     - -65.8 (extracted, sign-off)
     - -1.49
     - +4.7
     - 0
     - 0 (router)
     - 82,005 instances, 55.9%
   * - :doc:`007 <007-eco-ports>`
     - ``e547e14``
     - ECO stage again on run 006's detailed route, finished, GDS, views, sign-off
     - -53.3 (extracted, sign-off)
     - -0.77
     - +5.0
     - 0
     - 0 (router)
     - 82,008 instances, 55.9%
   * - :doc:`008 <008-rebuild-flow-fixes>`
     - ``c8099b2``
     - ``make signoff`` from a clean clone, brought up to date before the tree, global route and ECO stages: routed, ECO stage, filled, GDS, views, sign-off
     - -43.6 (extracted, sign-off)
     - -2.01
     - +2.9
     - 0
     - 0 (router)
     - 82,054 instances, 56.3%
   * - :doc:`009 <009-eco-parasitics>`
     - ``51f03f6``
     - ECO stage on run 006's detailed route, parasitics of changed nets estimated
     - -7.7 (extracted)
     - -0.03
     - +4.8
     - 0
     - 0 (router)
     - 86,056 instances
   * - :doc:`010 <010-forward-ranking-placement>`
     - ``9946068``
     - forward-ranking RTL, synthesis to placement in the outline of the freeze (last state ``b96f793`` on the flow of ``716b103``)
     - -122.9 (placement; -52.2 for ``9946068`` on the flow of ``a053f68``)
     - -11.53
     - +28.2
     - n/a
     - n/a
     - 67.4% after placement
   * - :doc:`012 <012-eco-clock-move>`
     - ``6a30243``
     - ECO stage on run 008's detailed route with an early launch for ``final_merge``; stopped in repair
     - -58.3 (extracted, before repair)
     - n/a
     - -8.6
     - n/a
     - n/a
     - n/a
   * - :doc:`011 <011-estimates>`
     - ``cefca74``
     - fitted estimates, synthesis to detailed route (no ECO stage)
     - +7.0 (extracted, OpenROAD)
     - 0
     - -7.4
     - 0
     - 0 (router)
     - 89,208 instances, 53.8% after placement
   * - :doc:`013 <013-forward-ranking-tree>`
     - ``c5976b2``
     - forward-ranking RTL, ``make signoff`` stopped in global route after the tree stage
     - -426.0 (tree stage; -32.5 before legalisation, -50.6 legalised without padding)
     - -19.41
     - -5.7
     - n/a
     - n/a
     - 117,659 instances, 71% after the tree
   * - :doc:`014 <014-padding-groute>`
     - ``d25b771``, global route ``1ffdb98``
     - forward-ranking RTL with the placement-path fixes and no cell padding, to global route; detailed route not started
     - -157.3 (global route, guide estimate; -16.6 after the tree, -51.2 after placement)
     - -3.75
     - -29.4
     - 0 with M4 to M7 at 0.10 (3,175 at 0.25)
     - n/a
     - 117,950 instances, 71% after the tree
   * - :doc:`015 <015-stack-channels>`
     - ``edc9fd1``
     - forward-ranking RTL with rows in the path-stack channels, ``make signoff``: synthesis to sign-off
     - -8.5 (sign-off, extracted; SIGNOFF FAIL, 24 checks pass)
     - -0.02
     - +0.5
     - 0 with M4 to M7 at 0.10
     - 2 (sign-off, M1 spacing)
     - 110,610 placed instances, 69.8% finished
   * - :doc:`016 <016-clean-checkout>`
     - ``1d91e8a``
     - ``make signoff`` of a clean checkout: synthesis to sign-off
     - +6.6 (sign-off, extracted; SIGNOFF FAIL, 23 checks pass, the one failed item the pending row of setup, now met)
     - 0
     - +2.8
     - 0 with M4 to M7 at 0.10
     - 4 (sign-off, M1 spacing)
     - 110,938 placed instances, 69.9% finished
   * - :doc:`017 <017-tree-groups>`
     - ``685e802``
     - ``make signoff`` of a clean checkout with clock-gate groups cut by span, late port registers moved and the decode multicycle path
     - -15.7 (sign-off, extracted; SIGNOFF FAIL, 23 checks pass; clock slew and M1 pass, their rows stale)
     - -0.05
     - +5.1
     - 0 with M4 to M7 at 0.10
     - 0
     - 111,231 placed instances, 70.2% finished
   * - :doc:`018 <018-repeat>`
     - ``6de30f7``
     - ``make signoff`` of a clean checkout of run 017's flow, to see whether a run repeats
     - -27.3 (sign-off, extracted; SIGNOFF OPEN, 24 checks pass, every failure on the pending list)
     - -0.08
     - +2.4
     - 0 with M4 to M7 at 0.10
     - 0
     - 111,411 placed instances, 70.2% finished
   * - :doc:`019 <019-eco-slew>`
     - ``cd45b25``
     - ``make signoff`` of a clean checkout with the ECO stage's slew repair and 30 ps aim, port registers out of the useful-skew step and run 017's RC fit
     - +16.3 (sign-off, extracted; SIGNOFF FAIL, 24 checks pass; setup met under its stale row, port skew 78.7 ps late side)
     - 0
     - +2.6
     - 0 with M4 to M7 at 0.10
     - 0
     - 111,383 placed instances, 70.2% finished
   * - :doc:`020 <020-eco-order>`
     - ``8fb68f5``
     - ``make signoff`` restarted from the ECO stage on run 019's databases, slew buffers before driver swaps
     - +25.6 (sign-off, extracted; SIGNOFF OPEN with the pending list of ``0653433``, 27 checks pass, port skew open)
     - 0
     - +4.9
     - 0 with M4 to M7 at 0.10
     - 0
     - 111,394 placed instances, 70.2% finished
   * - :doc:`021 <021-tree-trials>`
     - ``4f66be3`` with one flow file changed
     - three trials of the tree stage and global route on run 019's placement
     - -1.1 (tree), -49.5 (global route) for trial 021b; port registers within 31.1 ps of the mean on global route's estimate
     - -0.002 (tree)
     - +6.4 (tree)
     - 0
     - n/a
     - 114,583 instances after the tree (021b)
   * - :doc:`022 <022-clean-tree>`
     - ``cc79760``
     - ``make signoff`` from a clean checkout, the tree without obstruction handling
     - +26.4 (sign-off, extracted; SIGNOFF FAIL, 25 checks pass; port skew met, 43.3 ps; hold -0.9 ps at FF, slew 339.5 ps)
     - 0
     - -0.9
     - 0 with M4 to M7 at 0.10
     - 0
     - 109,695 placed instances, 69.7% finished
   * - :doc:`023 <023-eco-restart>`
     - ``830f46c``
     - ``make signoff`` restarted from the ECO stage on run 022's databases
     - -24.3 (sign-off, extracted; SIGNOFF FAIL, 25 checks pass; setup and slew at SS)
     - -0.122
     - +2.6
     - 0 with M4 to M7 at 0.10
     - 0
     - 110,232 placed instances, 69.9% finished
   * - :doc:`024 <024-guides-reading>`
     - ``a6eb8a8``
     - ``make signoff`` from a clean checkout, the ECO stage reading its changed nets on the guides
     - +27.7 (sign-off, extracted; SIGNOFF FAIL, 26 checks pass; slew 321.3 ps on one net at SS; stage margins confirmed)
     - 0
     - +0.5
     - 0 with M4 to M7 at 0.10
     - 0
     - 110,236 placed instances, 69.9% finished
   * - :doc:`025 <025-far-groups>`
     - ``fd0273d``
     - ``make signoff`` restarted from the ECO stage on run 024's databases
     - +15.1 (sign-off, extracted; SIGNOFF FAIL, 26 checks pass; slew 349.1 ps on one net at SS)
     - 0
     - +0.7
     - 0 with M4 to M7 at 0.10
     - 0
     - 110,246 placed instances, 69.9% finished
   * - :doc:`026 <026-vt-stage>`
     - ``e81d1b9``, ECO from ``135f9fc``, views and sign-off of ``42c4684``
     - ``make signoff`` from a clean checkout, stopped in the ECO stage (GRT-0703), restarted from it, and again from the views
     - +22.9 (sign-off, extracted; SIGNOFF PASS, 27 checks pass; own checks: stage margin at global route +35.6 ps, outside the band)
     - 0
     - +6.4
     - 0 with M4 to M7 at 0.10
     - 0
     - 115,788 placed instances, 71.5% finished
   * - :doc:`027 <027-margin-run>`
     - ``f0b8f10``
     - ``make signoff`` from a clean checkout; global route's margin confirmed
     - +22.9 (sign-off, extracted; SIGNOFF PASS, 27 checks pass; own checks 64 passed, 0 failed, two as pending)
     - 0
     - +6.4
     - 0 with M4 to M7 at 0.10
     - 0
     - 115,788 placed instances, 71.5% finished
   * - :doc:`028 <028-new-machine>`
     - ``8912135`` (flow files of ``f0b8f10``)
     - ``make signoff`` from a clean checkout on a new machine; run 027 repeated figure for figure
     - +22.9 (sign-off, extracted; SIGNOFF PASS, 27 checks pass; own checks 64 passed, 0 failed, two as pending)
     - 0
     - +6.4
     - 0 with M4 to M7 at 0.10
     - 0
     - 115,788 placed instances, 71.5% finished
   * - :doc:`029 <029-length-count>`
     - ``5bd7505``
     - ``make signoff`` from a clean checkout; length errors as a count, derated macro checks
     - +6.2 (sign-off, extracted; SIGNOFF FAIL on hold at FF and slew on one net)
     - 0
     - -3.9
     - 0 with M4 to M7 at 0.10
     - 0
     - 110,262 placed instances
   * - :doc:`030 <030-hold-aim>`
     - ``992aca6``
     - ECO stage restarted on run 029's routed database; stopped in its guides round (GRT-0116)
     - -78.8 (ECO stage, guides)
     - n/a
     - +15.1 (ECO stage, guides)
     - congestion in the incremental global route
     - n/a
     - n/a
   * - :doc:`031 <031-macro-hold>`
     - ``a7fd7b3``
     - ECO stage restarted on run 029's routed database, through the threshold-voltage stage and sign-off
     - -4.5 (sign-off, extracted, at ``m_axis_llr_tvalid``; SIGNOFF FAIL, 26 checks pass)
     - -0.004
     - +9.1
     - 0 with M4 to M7 at 0.10
     - 0
     - 119,158 instances after the ECO stage
   * - :doc:`032 <032-setup-eco>`
     - ``700f89e``
     - setup ECO stage on run 031's threshold-voltage database, through sign-off; saved after its extraction, which dropped the router's patches
     - +23.5 (sign-off, extracted; SIGNOFF FAIL on routing, drc and lvs)
     - 0
     - +9.2
     - 0 with M4 to M7 at 0.10
     - 26,847 in the deck's windows
     - 113,525 placed instances
   * - :doc:`033 <033-setup-eco-saved>`
     - ``1ca732f``
     - setup ECO stage on run 031's threshold-voltage database, saved before its extraction, through sign-off
     - +23.5 (sign-off, extracted; SIGNOFF PASS, 27 checks)
     - 0
     - +9.2
     - 0 with M4 to M7 at 0.10
     - 0
     - 113,525 placed instances
   * - :doc:`034 <034-macro-clearing>`
     - ``5db70b1``
     - clean checkout with macro clearing, through the ECO stage; the threshold-voltage stage aborted in OpenSTA
     - +14.6 (ECO stage, extracted; placement -15.7, tree +2.0, global route -58.5)
     - 0
     - -8.3
     - 0 with M4 to M7 at 0.10
     - 0
     - 120,957 instances after the ECO stage
   * - :doc:`035 <034-macro-clearing>`
     - ``65855d2``
     - threshold-voltage stage again on run 034's databases; no hold cell swapped, stopped in the setup ECO stage
     - +14.6 (threshold-voltage stage, extracted)
     - 0
     - -8.3
     - 0 with M4 to M7 at 0.10
     - 0
     - 120,957 instances
   * - :doc:`036 <034-macro-clearing>`
     - ``1e00600``
     - setup ECO stage with hold repair on run 035's databases, through sign-off
     - +16.0 (sign-off, extracted; SIGNOFF PASS, 27 checks; stage margins met)
     - 0
     - +10.9
     - 0 with M4 to M7 at 0.10
     - 0
     - 115,327 placed instances
   * - :doc:`037 <037-clean-checkout>`
     - ``82ef047``
     - clean checkout of the flow of runs 034 to 036, through sign-off; every stage's figure equal to theirs
     - +16.0 (sign-off, extracted; SIGNOFF PASS, 27 checks; stage margins met)
     - 0
     - +10.9
     - 0 with M4 to M7 at 0.10
     - 0
     - 115,327 placed instances
   * - :doc:`038 <038-bench-faults>`
     - ``bea1434``
     - clean checkout with the bench's new reset and response checks, through sign-off; every stage's figure equal to run 037's
     - +16.0 (sign-off, extracted; SIGNOFF PASS, 27 checks; stage margins met)
     - 0
     - +10.9
     - 0 with M4 to M7 at 0.10
     - 0
     - 115,327 placed instances
