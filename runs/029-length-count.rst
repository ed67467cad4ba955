Run 029: length errors as a count, derated macro checks
=======================================================

``make signoff`` of commit ``5bd7505`` on a clean clone (started 17:19). The
commit changes three things against run 028's flow. The sample and tap
ingest pass their length errors to the counters as a two-bit count, so a
one-beat record that cuts an open record counts both errors at its edge.
The three fakeram masters take the 10% derate on their setup and hold
checks as well as on their delays. The own check of placed instances is
held to the specification's ceiling of 100,000.

Stages
------

Synthesis gave 92,618 cells against 92,532 in run 028. From there the
layout parted from run 028's at every stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - instances
     - run 028
   * - placement
     - -146.6
     - +25.7
     - 107,473
     - +2.3
   * - clock tree
     - +13.9
     - +8.2
     - 114,491
     - -1.1
   * - global route
     - -168.6
     - -11.2
     - 115,132
     - -73.7
   * - detailed route
     - -136.2
     - -9.2
     - 115,132
     - -76.2

Global route had no overflow, and detailed route ended with 0 violations in
28 min.

The placement figure comes from legalisation. The stage's own repair left
-4.0 ps, and a probe of the stage that saved the database before
``detailed_placement`` read +49.6 ps through the worst path's
``_119903_``. Global placement had left 521 cells centred over the RAMs,
and legalisation moved those over the east matched-filter RAM
(``u_mf_ram1``, x = 75.1 to 91.8 um) to both of its sides::

    _119903_  OAI221xp5  (83.55, 113.22) -> (92.99, 112.86)
    _119904_  AOI211xp5  (83.47, 113.28) -> (73.55, 113.40)

so the path ``sort1_keys[56]`` to ``sort2_keys[210]`` crossed the RAM twice
(-146.6 ps). The tree stage's repair took it back. The global-route path
runs from ``issue_deferred`` through logic on both sides of the same RAM,
launched from the branch of the tree that crosses it.

.. image:: img/029-place.png

.. image:: img/029-congestion.png

ECO stage and sign-off
----------------------

The ECO stage read -23.5 ps on the extraction after its first round and
+25.3 ps after its fourth. Its hold repair ended at +6.0 ps on the
extraction, and the guides read +9.8 ps before the reroute. On the
routed database the threshold-voltage stage read setup +5.0 ps, hold
-3.9 ps and one net over 320 ps, and could mend neither miss::

    SIGNOFF FAIL jmd (not signed off): 25 passed; failed: slack, electrical
    hold/func/FF -0.003938 ns, u_search.head_metric[60]$_SDFF_PP1_/QN to g_pstack[0].u_pstack_ram.u_macro/wd_in[84]
    slew/func/SS 8 pins over; worst _093253_/B 0.419 ns (at most 0.32)

The hold miss is a path-stack RAM's write data, whose hold requirement is
now 55.0 ps at FF. The reroute took 13.7 ps there, against at most 6.5 ps
in runs 022 to 028. The slew miss is ``net34012``, whose eight loads lie in
a chain 11 um long, 94 um from their driver. The ECO stage's far-group
rule skipped a group that held every load, so the driver only went one size
up (BUFx8 to BUFx10, then SLVT in the threshold-voltage stage, 419.0 ps).

The rest of sign-off passed: setup +6.2 ps at SS, +112.1 ps at TT and
+150.9 ps at FF, port skew 52.1 ps at SS, 80.48 mW, drop 0.91% on VSS and
0.48% on VDD, 0 DRC violations, mutants 27 of 30 and 18 of 20. The own
checks read 61 passed and 3 failed. The three failures are the stage
margins, whose predictions from runs 022 and 026 missed this layout
(placement +143.8 ps, tree -19.7 ps, global route +103.8 ps against the band
of 0 to 30 ps). Placed instances (110,262), utilisation and ``groute_cap``
failed as pending rows. ``make signoff`` ended at 20:00 with exit status 2.

Outcome
-------

Run 030 restarted the ECO stage on this run's routed database with the
far-group rule and a higher hold aim.
