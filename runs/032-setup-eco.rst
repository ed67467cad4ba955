Run 032: the setup ECO stage, saved after its extraction
========================================================

``make signoff`` of commit ``700f89e`` in a fresh clone, with run 031's
build folder copied in (its stages 1 to 10, kept whole): stages 1 to 8 are
run 029's ``make signoff`` of ``5bd7505``, the ECO and threshold-voltage
stages run 031's restart with ``a7fd7b3``, and no input of those stages
changed since, so make ran the new setup ECO stage (``make setup``,
``flow/lib/setup_eco.tcl``) and everything after it.

Setup ECO stage
---------------

On the extraction of run 031's routed wires::

    routed database of 10_vt: setup WNS -4.2 ps, hold WNS 9.1 ps, 0 nets with a pin over 320 ps
    round 1: 1 endpoints under 2.0 ps (m_axis_llr_tvalid -4.2 ps)
    round 1: 4 endpoints under the aim of 20.0 ps
    Resized 14 instances: 9 up, 0 up match, 0 down, 5 VT
    round 1: setup WNS 20.6 ps on the resizer's estimate of the changed nets
    round 1: 11 cells new or resized, 11 changed or moved

The 11 cells are on the path of ``m_axis_llr_tvalid`` (the core reset
synchroniser's gates ``_100679_`` and ``_100680_``, the buffer
``place33669``, the ready gate ``_161765_`` and the port buffer
``place15527``) and on the paths of the three other endpoints under the
aim. Every net was
routed again along its guides: the detailed route took 22 min to 0
violations (50,403 after the first iteration, 11 after the fifth iteration), and the
reading on the stage's own extraction was::

    round 1 on the extraction: setup WNS 22.8 ps, hold WNS 9.2 ps, 0 nets with a pin over 320 ps
    round 2: 0 endpoints under 2.0 ps ()

The stage took 32 min.

A first trial of the stage on run 031's database routed again only the nets
of the changed cells. The detailed route stopped three times on a scan
enable pin of an untouched flop without an access point (DRT-1231:
``u_search.training[23]``, ``u_search.sort2_keys[330]``,
``u_mf.g_lag_word[1].tail_word[73]``), each try after the last had taken
that pin's net's wires as well, with the violations growing from 37 to 132,
and was stopped. The stage therefore routes every net again, as the ECO
stage does.

Sign-off
--------

The finished stage, the views and sign-off followed::

    SIGNOFF FAIL jmd (not signed off): 24 passed; failed: routing, drc, lvs
    fail gds/wires: 35 wires, vias or pins of the database are missing from the GDS
    fail rule/V1.M2.EN.2: 23340 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/M3.S.6: 2725 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    fail rules/Corner_Spacing/M3: 10151 in build/signoff/jmd/routing/violations.txt

Timing passed: setup +23.5 ps at SS (``m_axis_llr_tvalid`` +23.5 ps in
OpenROAD on the stage's extraction), +87.8 ps at TT and +124.1 ps at FF;
hold +9.2 ps at FF; slack, clocks, electrical and the rest passed.

Cause: the stage saved its database after its extraction, and
``extract_parasitics`` rewrites the routed wires without the detailed
router's patches. Written as DEF, ``9_eco.odb`` holds 181,399 patch
rectangles, and 11 after ``extract_parasitics`` in the same session; run
032's finished DEF held 11, and KLayout joined 39 of its paths. The routing
and ECO stages save before they extract. Commit ``1ca732f`` saves the setup
ECO stage's database right after its route.

.. image:: img/032-final.png

Own checks
----------

64 passed, 0 failed, with the listed rows failing as listed:
``utilisation`` (63.9%), ``placed_instances`` (113,525 against 100,000),
``groute_cap`` (71.3% of 8,800 nets) and ``stage_margins`` (sign-off's
+23.5 ps lay +161.1, -2.4 and +121.1 ps from the placement, tree and
global-route predictions).
