Run 026: a clean checkout with the threshold-voltage stage, ECO restarted
=========================================================================

``make signoff`` of commit ``e81d1b9`` on a clean clone (started 12:20),
which adds the threshold-voltage stage (``make vt``) between the ECO stage
and the finished database, raises the ECO stage's hold margin after a round
that misses its aim, and carries a pending list with only the own rows
``utilisation`` and ``groute_cap``, predicting a pass. The run stopped in
the ECO stage (14:28). Commit ``135f9fc`` mends that stop, and ``make
signoff`` of it was restarted at 15:00 in the same folder, where make's
stamps kept synthesis to detailed route of ``e81d1b9`` and ran the ECO stage
and everything after it again. So the run is a clean checkout up to detailed
route and a restart from the stage that changed after it.

Placement to detailed route
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
     - other
   * - placement
     - +2.3
     - 0
     - +30.6
     - 107,547
     - placement picture byte for byte run 022's (``img/022-place.png``)
   * - clock tree
     - -1.1
     - -0.002
     - +6.4
     - 114,583
     - core clock insertion 339.6 ps at SS
   * - global route
     - -73.7
     - -0.858
     - -21.1
     - 115,212
     - 0 overflow; runs 022 and 024 read -49.5 ps here
   * - detailed route
     - -76.2
     - -0.971
     - -20.1
     - 115,212
     - 0 violations, 718,969 um of wire; 56 min 37 s
       (runs 022 and 024: -44.0 ps)

Placement and the tree repeat runs 022 and 024 to the digit; global route
parts from them (its first reading -410.0 ps, its repairs end at -73.7 ps
where those runs ended at -49.5 ps), as runs 017 and 018 parted there. The
congestion map (``img/026-congestion.png``) differs from run 022's.

.. image:: img/026-congestion.png
   :width: 600

The stop
--------

The ECO stage's first setup repair on the extraction removed a buffer; its
output net kept its routed wire and lost every pin, and the global router,
which follows the repairs, stopped the repair in its first pass::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    repair stopped: repair_timing: GRT-0703
    Error: eco.tcl, 211 merge_spef: 1 changed nets have no estimate, first ['net39949']

A probe that stopped the stage right after that repair read ``net39949``
with no instance pin, no port and its wire. Commit ``135f9fc`` keeps every
buffer in the stage's setup repairs (``-skip_buffer_removal``) and removes
any net left without a pin before each reading.

ECO stage of 135f9fc
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold (ps)
     - other
   * - before the repairs (extraction)
     - -76.2
     - -20.1
     -
   * - setup rounds
     - -29.4, then +25.0
     -
     - round 1: 291 threshold-voltage swaps and 7 sizes up; no buffer removed
   * - hold rounds
     - +25.0, -8.8, +25.5
     - +1.9, +12.9, +12.9
     - round 2 at a margin of 17 ps (10 ps, and the 4.1 ps that round 1
       missed the 6 ps aim by, and 2 ps); two hold cells below 5 ps of
       setup slack taken out
   * - on the guides
     - +24.6
     - +9.8
     - round 1: 16 of 17 nets over the 270 ps slew aim mended; left:
       ``net40956``, a hold buffer (``HB4xp67`` in RVT) with several loads,
       388.8 ps on the guides
   * - reroute and extraction
     - +22.9
     - +6.4
     - 6,571 cells new or resized, 103,076 nets routed again; detailed
       route held one short on M6 from its 5th iteration and ended at 0
       violations after its 25th (1 h 12 min), 0 antenna violations;
       121,421 instances

The raised hold margin added cells where run 025's rounds added none
(+12.9 ps on the reading, against +4.2 ps). ``net40956`` is for the
threshold-voltage stage, whose driver swap is R to L and then L to SL.

Threshold-voltage stage
-----------------------

Its first run on a routed database (6 min 39 s)::

    routed database of the ECO stage: setup WNS 22.9 ps, hold WNS 6.4 ps, 1 nets with a pin over 320 ps
    hold40958: HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L (slew 357.2 ps on net40956)
    slew round 1: 1 drivers one flavour faster, 0 nets left ()
    after 1 swaps: setup WNS 22.9 ps, hold WNS 6.4 ps, 0 nets with a pin over 320 ps

``net40956``, the hold buffer's net that the ECO stage left over its aim,
read 357.2 ps on the extraction; with its driver in LVT no pin reads over
300 ps, and setup and hold keep their figures (no setup path under 5 ps and
no hold path under 2 ps, so neither pass swapped a cell).

Not finished
------------

The finished database was written and the hand-off views were being
written when the work was handed in; the run ended there. No sign-off or
own check of this run exists. The next run restarts from the
threshold-voltage stage's database or is a ``make signoff`` of the current
commit from a clean checkout.
