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
