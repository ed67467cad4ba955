Run 027: a clean checkout to confirm global route's margin
==========================================================

``make signoff`` of commit ``f0b8f10`` on a clean clone (started 19:09).
The commit changes only ``flow/jmd/margins.tcl``: global route's setup
margin is derived from runs 022 and 026 (-71 ps) in place of run 022 alone
(-61 ps). The margins are kept apart from the repair aims, so nothing that
the flow builds changes; the run is to repeat run 026 (SIGNOFF PASS at
+22.9 ps) and to confirm the margin from a ``make signoff`` of one commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
     - against run 026
   * - placement
     - +2.3
     - 0
     - +30.6
     - 107,547
     - figures equal; database differs (below)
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
     - log equal line for line but for times, 880,272 um of guides

Synthesis, scan insertion, floorplan and grid databases are byte for byte
run 026's. The placement databases are not: the same 107,547 cells sit at
the same places, and three of them (``_090851_``, ``_107509_``,
``place28959``) differ in orientation (R180 against MX, R0 against MY). The
tree and global-route stages read as run 026's to the digit, and global
route reads -73.7 ps, run 026's outcome, not runs 022 and 024's -49.5 ps.

Where placement parts
---------------------

Probes on run 026's grid database, with the placement stage's script at 4
threads:

* two runs with address-space randomisation off (``setarch -R``): their
  placements differ in the orientation of three cells, so the parting is
  not pointer order from randomised addresses;
* two runs that save the database right before and after
  ``optimize_mirroring``: the cells' places and orientations before it are
  equal (the files differ in bytes), and after it two cells differ;
* ``optimize_mirroring`` on each of those saved databases, three times at 1
  thread and three at 4: the same orientations every time, and the same
  from both databases.

So the mirroring step parts within the stage's session and repeats from a
saved database. Writing the database and reading it back before that step
is a candidate fix; it changes the placement that later stages start
from, so it is not in this run's flow, and it is listed as a weakness.

Not finished
------------

The run was in its detailed route (14 threads) when this record was
written.
