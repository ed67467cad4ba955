Run 011: fitted estimates, synthesis to detailed route
======================================================

``make groute`` and then ``make droute`` on a clean clone of commit
``cefca74``, the RTL of the freeze. Against run 008 it adds the estimate
fixes of commit ``3dc4999``, each at a cause that the stage readings of run
006 showed (``scripts/stage_paths.py``):

* the placement estimate's signal wire at 0.214 fF per Steiner um instead of
  the kit's 0.173 (``flow/jmd/wire_rc.tcl``), since the tree stage read the
  critical nets' wire capacitance 23% low;
* drivers held to 16 loads in the flow (``set_max_fanout`` in
  ``constraints/jmd_flow.sdc``), since nets of 16 loads and more held most of
  the wire delay that detailed route added to global route's reading;
* the constraints read again once the parasitics are in, in the global
  route, detailed route and ECO stages, since the input delays took their
  reference register from arrivals without wires.

The tree stage's move of late launchers onto their leaf (commit
``2fe2de1``) came after this run started and is not in it.

.. list-table::
   :header-rows: 1

   * - stage
     - run 008 WNS (ps)
     - run 011 WNS (ps)
     - run 011 TNS (ns)
     - run 011 hold (ps)
   * - placement
     - -31.2
     - -41.2
     - -3.70
     - +24.2
   * - clock tree
     - +2.2
     - -36.7
     - -0.08
     - -5.8
   * - global route, before repair
     - -88.0
     - -32.8
     - -1.53
     - -28.3
   * - global route
     - -10.1
     - +32.5
     - 0
     - -5.7
   * - detailed route (extraction)
     - -85.0
     - +7.0
     - 0
     - -7.4

Each stage now reads close to the next one on the same netlist. The tree
stage is 4 ps pessimistic against global route where run 008's was 90 ps
optimistic, and detailed route lost 25.5 ps against global route where run
008 lost 75 ps. Setup is met after detailed route before any ECO repair,
the worst path again ``final_merge`` to ``merge_keys`` at +7.0 ps. The
hold misses are a scan input (-7.4 ps at ``scan_in[5]``) and two
``head_parent`` registers into a path-stack RAM (-2.2 ps), which the ECO
stage repairs.

The price is cells. Placement has 78,701 placed cells against 75,352 (3,686
buffers in 1,098 nets for the 16-load limit), 53.8% utilisation against
53.1%, and detailed route 89,208 instances against 86,005. Global route had
no overflow, and detailed route ended at 0 violations after eight
iterations (29,347, 5,228, 3,979, 97, 16, 11, 11, 0) in 4,405 s on 6
threads beside other runs.

.. image:: img/011-place.png
   :width: 600

.. image:: img/011-congestion.png
   :width: 600

Not run: the ECO stage, finishing, views and sign-off, so no stage margin
was checked against a sign-off figure. The margins are to be derived from a
full run with these estimates.
