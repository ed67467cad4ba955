Run 009: ECO stage with the repairs timed on the nets they change
=================================================================

The ECO stage of commit ``51f03f6`` on run 006's detailed route (its
``8_droute.odb`` and ``8_droute.spef``, unchanged), in a build folder of its
own, on 4 threads. It is the same trial as run 007 with one change, so the
two compare directly.

Cause
-----

``read_spef`` replaces the parasitics of every net. Each repair round read
the extraction again, and a net whose pins the round had changed then kept
the extracted values of the pins it still had, or none at all. On run 006's
routed database a delay cell put on ``net19412`` (the fan-out of
``m_axis_llr_tready``) read like this:

.. code-block:: text

   after insert_buffer, estimate:   net19412 wire 9.719 fF   path -121.6 ps
   extraction read again:           net19412 wire 0.000 fF   path  -23.3 ps

So run 007's stage saw -2.4 ps after its hold repair, and the routed result
was -26.9 ps (-53.3 ps at sign-off).

Fix
---

Each reading now takes the extraction for the nets whose pins are as
extracted and the placement estimate for the others
(``flow/lib/merge_spef.py`` merges the two SPEFs, in the extraction's units).
After hold repair, a hold cell with less than 5 ps of setup slack is taken
out and its net closed to the next round. The first two trials stopped on
the merge: four bus-bit nets kept their escapes in the list of changed
nets, and the estimate's fF and kohm were read as pF and ohm (-92,718 ps).
Both checks stopped the stage, as meant.

Result
------

.. code-block:: text

   before repairs: setup WNS -34.7 ps, hold WNS 0.3 ps
   30 nets changed since the extraction, estimated
   round 1: setup WNS -6.1 ps with the extraction read again
   round 2: setup WNS -3.0 ps with the extraction read again
   round 3: setup WNS -2.1 ps with the extraction read again
   Inserted 35 hold buffers.
   hold round 1: setup WNS -2.1 ps, hold WNS 6.0 ps, 0 hold cells below 5 ps of setup slack

Detailed route along the kept guides: 0 violations after eight iterations
(27,817, 4,987, 3,891, 86, 19, 15, 15, 0), 6,456 s on 4 threads beside
other runs. Extracted:

.. list-table::
   :header-rows: 1

   * - figure (OpenROAD extraction, SS)
     - run 007
     - run 009
   * - setup WNS
     - -26.9 ps
     - -7.7 ps
   * - setup TNS
     - -229.9 ps
     - -28.4 ps
   * - hold WNS
     - +5.0 ps
     - +4.8 ps
   * - worst path
     - ``m_axis_llr_tready`` through ``hold24192``
     - ``u_search.final_merge`` to ``merge_keys[225]``

No path from ``m_axis_llr_tready`` is among the worst 20. The six failing
endpoints are the search's ``final_merge`` to ``merge_keys`` (-7.7 to
-2.1 ps), which the setup repair left.

.. image:: img/009-eco.png
   :width: 600

Not run: the finished database, GDS, views and sign-off. Sign-off reads
input-port paths 26 ps worse than the stage does (input delays taken from
another reference register, see run 008), so the port paths' own margin was
not judged here.
