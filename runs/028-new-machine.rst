Run 028: the run of record rebuilt on a new machine
===================================================

``make signoff`` of commit ``8912135`` on a clean clone (started 03:07), on
a machine that replaced the one of runs 001 to 027, with the same tool
versions (OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, Icarus Verilog 13).
The commit's flow files are those of ``f0b8f10``, run 027's commit; only
records, documents and ``scripts/groute_split.py``, which the flow does not
run, changed since. The run is to show that the signed-off result rebuilds
from the committed files alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
     - against run 027
   * - placement
     - +2.3
     - 0
     - +30.6
     - 107,547
     - figures equal (5 min)
   * - clock tree
     - -1.1
     - -0.002
     - +6.4
     - 114,583
     - figures equal, insertion 339.6 ps at SS
   * - global route
     - -73.7
     - -0.858
     - -21.1
     - 115,212
     - figures equal (13 min)
   * - detailed route
     - -76.2
     - -0.971
     - -20.1
     - 115,212
     - figures equal, 0 violations, 0 antenna violations (41 min)

Synthesis to detailed route took 1 h 11 min, against 2 h in run 026.

ECO stage to sign-off
---------------------

The ECO stage repeated run 027's rounds to the digit and took 1 h 40 min
(53 min in its detailed route, against 1 h 12 min in run 026)::

    round 1: setup WNS -29.4 ps with the extraction read again
    round 2: setup WNS 25.0 ps with the extraction read again
    hold round 1 (on the extraction): margin 10 ps, setup WNS 25.0 ps, hold WNS 1.9 ps, 0 hold cells below 5 ps of setup slack
    hold round 2 (on the extraction): margin 17.0 ps, setup WNS -8.8 ps, hold WNS 12.9 ps, 2 hold cells below 5 ps of setup slack
    hold round 3 (on the extraction): margin 17.0 ps, setup WNS 25.5 ps, hold WNS 12.9 ps, 0 hold cells below 5 ps of setup slack
    after global route: setup WNS 24.6 ps, hold WNS 9.4 ps
    after the guides' rounds: setup WNS 24.6 ps, hold WNS 9.8 ps

It read +22.9 ps of setup and +6.4 ps of hold on its extraction after the
reroute, with 0 violations and 121,421 instances. The threshold-voltage
stage, the finished database, the views and sign-off followed, and ``make
signoff`` ended at 06:54 with exit status 0, 3 h 47 min after it started
(run 027: 5 h 13 min)::

    SIGNOFF PASS jmd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  utilisation: 63.9% at the floorplan (52 +- 1)
    PASS rc_fit: M7 R 12.49 ohm/um against 12.50 (-0.0%), C 0.2031 fF/um against 0.2005 (+1.3%), bar 5%
    FAIL groute_cap: 71.3% of 8708 nets over 20 um within 10% of extracted wire capacitance (at least 90%)
    PASS stage_margins: 7_groute predicts -2.7 ps (WNS -73.7 less margin -71.0), and sign-off's 22.9 ps lies +25.6 ps above it (0 to 30 ps allowed)
    checks: 64 passed, 0 failed

The two own failures are the rows of ``signoff/pending``. Sign-off's
figures equal run 027's: setup +22.9 ps at SS, hold +6.4 ps at FF, port
skew 57.0 ps, worst slew 291.1 ps, 80.49 mW at TT (48.78 mW in the macros,
10.69 mW in the clock, 1.20 mW leakage), drop 1.40% on VSS and 0.45% on
VDD, 0 DRC violations, mutants 27 of 30 and 18 of 20, 115,788 placed
instances. The recorded figures (``runs/signoff.csv``) come out byte for
byte as committed, and the finished-cells picture, the placement picture
and the congestion map are byte for byte ``img/026-final-cells.png``,
``img/022-place.png`` and ``img/026-congestion.png``. Every check of the
views passes, and the views give the integration notes their figures.

.. image:: img/026-final-cells.png

.. image:: img/026-congestion.png

The ``lock`` check did not apply in this checkout and was not run, as in
runs 026 and 027.

Mirroring in the placement stage
--------------------------------

Runs 026 and 027 placed the same cells at the same places, and three cells
(``_090851_``, ``_107509_``, ``place28959``) in other orientations, which
probes traced to ``optimize_mirroring`` inside the placement stage's
session. Probes on this run's grid database, each the placement stage's
script at 4 threads:

.. list-table::
   :header-rows: 1

   * - placement
     - mirrored
     - HPWL after (um)
     - orientations against probe a
   * - this run's stage
     - 33,278
     - 528,753.9
     - ``_107509_`` differs
   * - the stage again (u1)
     - 33,277
     - 528,753.7
     - ``_090851_`` and ``place28959`` differ
   * - the stage up to ``detailed_placement``, saved, then
       ``optimize_mirroring`` in a new session (a, b, c)
     - 33,279 each
     - 528,753.7 each
     - a, b and c equal

So the stage in one session mirrors 33,277 to 33,279 cells and parts in one
to three of the same three cells each time, while the split stage gave the
same orientations three times out of three. The databases saved before the
mirroring differ in bytes between a and b, with equal places and
orientations. Splitting the stage is the fix candidate; it changes the
placement that later stages start from, so it needs a full run of its own
and is not in this run's flow.

Outcome
-------

The signed-off result rebuilds on a new machine from the committed files
alone, figure for figure and picture for picture, in 3 h 47 min. Run 028
is the run of record from here on. Its placement database is again not
byte for byte another run's, for the mirroring step above.
