Run 014: the forward-ranking RTL without cell padding, to global route
======================================================================

``make signoff`` in a fresh worktree of commit ``d25b771`` with an empty build
folder: the placement-path fixes of ``2af3909`` and legalisation without cell
padding. Global route stopped with overflow (GRT-0116); the stage was run
again on the files of commit ``1ffdb98``, which adds the block's layer
adjustments (``flow/jmd/layers.tcl``), and detailed route was not started.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
     - utilisation
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 14,797 flops
     - 63.7% at the floorplan
   * - placement
     - -51.2
     - -5.19
     - +25.7
     - 108,638
     - 66.9%
   * - clock tree
     - -16.6
     - -0.28
     - -2.1
     - 116,519
     - 71%
   * - global route, before repair (plain estimate)
     - -306.2
     - -41.79
     - -122.9
     - 116,519
     - n/a
   * - global route (guide estimate)
     - -157.3
     - -3.75
     - -29.4
     - 117,950
     - n/a

Placement and tree
------------------

Against run 013 the three paths of the RTL fix are gone: the lookup stage is
no longer among the worst, the stream ready outputs have +39.7 ps, and the
counters are out of the list. The worst after placement are
``tap_word`` to ``tail_set_low`` (-51.2 ps), ``final_merge`` to
``merge_keys`` (-40.3 ps) and the soft unit's trace pointers (-30.1 ps).
Without padding the tree stage's 4,551 hold buffers were legalised with 1%
more wire, and setup went from -14.4 ps after repair to -16.6 ps, against
-32.5 to -426.0 ps in run 013.

.. image:: img/014-place.png
   :width: 600

Global route
------------

With the platform's adjustment of 0.25 on M2 to M7, global route ran its 50
extra iterations and stopped::

    M2   639065   302853   47.39%   5 / 0 / 104
    M4   673533   247391   36.73%   5 / 0 / 524
    M6   507907   170355   33.54%   5 / 1 / 2488
    Total                            18 / 6 / 3175
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell lies between x = 70 and 100 um, over the whole
height. The fakeram macros block M1 to M4, and the east matched-filter RAM
(``u_mf_ram1``, 84 um tall) stands on the tap RAM (46.8 um), so across
x = 75 to 92 um the column leaves 15 um of the core's 146.88 um free and M6
is the only horizontal layer over the rest. With M4 to M7 at 0.10
(``flow/jmd/layers.tcl``; no cell pins lie on them over the macros) global
route ended without overflow after 25 extra iterations, with 940,607 um of
wire.

The timing did not follow. The plain estimate after global route read
-306.2 ps, where the tree stage read -16.6 ps on the same netlist, and the
worst paths are search paths with several nets of 17 to 38 fF, 80 to
180 um of wire each, at 80 to 130 ps a stage. Repair brought the plain
estimate to -69.0 ps (822 endpoints), and the guide estimate reads
-157.3 ps on ``parent_deferred`` to the expansion's ``sum_increment``.
The congestion map shows the cause: the whole core is congested, most of
all along the matched-filter RAM column and above it.

.. image:: img/014-congestion.png
   :width: 600

The forward ranking has 30% more wire than the RTL of the freeze in the same
core: 579,096 um of HPWL after placement against 440,989 um (run 011), and
940,607 um of global-route wire after the tree against 688,057 um (run 011,
at the platform's adjustments). On run 014's placement, global route with
the block's adjustments reads -248.1 ps against the placement estimate's
-51.2 ps (a trial on the placement, not a flow stage).

Detailed route was not started: setup at global route is 157 ps short.

Trials on this run's netlist
----------------------------

Each placed from the same synthesis and scan databases, with the files of
``d25b771`` and one change; the global-route column is
``scripts/groute_check.tcl`` on the placed database with the adjustments of
``1ffdb98``:

.. list-table::
   :header-rows: 1

   * - trial
     - placement WNS (ps)
     - TNS (ns)
     - global route
     - outcome
   * - run 014 as placed
     - -51.2
     - -5.19
     - 0 overflow, -248.1 ps (adjustments of ``1ffdb98``)
     - the reference
   * - delay cells (HB*) barred outside hold repair
     - -72.1
     - -12.40
     - not run
     - not taken: the soft unit's path gained 37 ps, the search lost 21 ps
   * - routability-driven global placement
     - -98.7
     - -13.76
     - not run
     - not taken
   * - tap RAM in the north-east corner, pins west
     - -282.1
     - -29.42
     - 0 overflow, 912,283 um of wire, -313.3 ps (TNS -76.61 ns)
     - not taken: the search's tap word paths cross the die
   * - core of 259.20 x 162.00 um, 51.9% at the floorplan
     - -93.6
     - -1.20
     - 0 overflow with no extra iteration, 738,624 um of wire, -53.7 ps
       (TNS -4.50 ns)
     - not taken: the limits hold the die at the freeze's outline

The last trial is the outline that the specification's 52% starting
utilisation gives the forward ranking: a core of 259.20 x 162.00 um (die
263.52 x 166.32 um, 43,829 um2) with the same floorplan script. Its worst
path after placement is one soft-unit path (-93.6 ps), with every search
group between -25 and -32 ps, and global route needs no extra iteration and
reads -53.7 ps, against -248.1 ps in the freeze's outline. The limits hold
the die at the freeze's 35,926 um2, so the flow keeps that outline and the
conflict stays listed under ``utilisation`` in ``signoff/pending``.

That trial's placement was taken on through the tree and global route
stages of the same files (``make build/jmd/7_groute.odb`` in its worktree):

.. list-table::
   :header-rows: 1

   * - stage
     - freeze's outline, run 014 (ps)
     - outline of 52%, trial (ps)
   * - placement
     - -51.2 (TNS -5.19 ns)
     - -93.6 (TNS -1.20 ns)
   * - clock tree
     - -16.6 (TNS -0.28 ns), hold -2.1
     - -35.7 (TNS -0.10 ns), hold -11.7
   * - global route, before repair
     - -306.2, after 25 extra iterations at M4 to M7 = 0.10
     - -27.0, after 3 extra iterations
   * - global route (guide estimate)
     - -157.3 (TNS -3.75 ns), hold -29.4
     - +17.3 (TNS 0), hold +1.5
   * - global-route wire
     - 940,607 um
     - 789,851 um

In the outline of 52% setup is met after global route, with 57% utilisation
after the tree; in the freeze's outline it is 157 ps short.

.. image:: img/014-trial-52-groute.png
   :width: 600

Routing congestion of global route on the placed database, with the block's
adjustments, in the freeze's outline (first) and in the outline of 52%
(second), on the same scale:

.. image:: img/014-trial-freeze-outline.png
   :width: 600

.. image:: img/014-trial-52-outline.png
   :width: 600

Not run: detailed route, the ECO stage, finishing, views, the sign-off
command and the own checks. The record's figures are OpenROAD's readings.
