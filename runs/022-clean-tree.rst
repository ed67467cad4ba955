Run 022: a clean checkout with the tree built without obstruction handling
============================================================================

``make signoff`` of commit ``cc79760`` on a clean clone, from synthesis to
sign-off and the own checks in one go (2 h 06 min, 01:03 to 03:09). The
commit builds the clock tree without the builder's obstruction handling and
legalises it at once (``runs/021-tree-trials.rst``), takes placement's setup
margin from run 020, and leaves the port-skew rows off the pending list.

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
     - 66.3% of the core; SLVT 10.7%
   * - clock tree
     - -1.1
     - -0.002
     - +6.4
     - 114,583
     - port registers within 11.4 ps of the mean (placement estimate); none moved by the late-port step
   * - global route
     - -49.5
     - -0.204
     - -11.5
     - 
     - 0 overflow, 27.17% of the resources; before repair -455.3 ps
   * - detailed route (extracted)
     - -44.0
     - -0.134
     - -7.1
     - 
     - 0 violations; port registers within 41.6 ps of the mean
   * - ECO stage (extracted)
     - +26.4
     - 0
     - -0.9
     - 115,328
     - two setup rounds (+8.8, +30.1 ps), 25 slew repairs, one hold round
   * - sign-off, SS, mode ``func``
     - +26.4
     - 0
     - -0.9 (FF)
     - 109,687 placed
     - SIGNOFF FAIL: slack (hold at FF) and electrical (slew)

The tree stage read the same figures as trial 021b, and global route too
(-49.5 ps on ``u_search.u_expand.keys[95]`` to ``sort1_keys[104]``, whose
launching branch still crosses the matched-filter RAM). The placement
databases of runs 019 and 022 differ in content with equal figures, as in
runs 017 and 018.

Sign-off
--------

``signoff run signoff/jmd.toml -j 12 --record``::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 9 pins over; worst _093095_/B 0.3395 ns (at most 0.32), _093128_/B 0.3395 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; ...
            fail slew/func/FF: 6 pins over; ...   (and the same three in mode shift)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000903 ns (at least 0), u_mf.g_scale[1].u_scale.scaled[12]$_DFF_P_/QN
                 to u_mf_ram1.u_macro/wd_in[76]; 1 of 32014 endpoints miss, by 0.000903 ns in all
            fail hold/shift/FF: (the same endpoint)
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL jmd (not signed off): 25 passed; failed: slack, electrical; not applicable: lock,
                 frozen, antenna, rebuilt, levels, faults, record

The port skew passes at every corner for the first time since run 016:
43.3 ps at SS (``u_search.sort1_keys[331]``, at 401.1 ps against a mean of
357.8 ps), 37.3 ps at TT and 33.6 ps at FF, against 58.8 ps; no port
register over. Clock pin slew 25.8 ps at TT; clock skew 218.8 ps and mean
insertion 357.8 ps at SS (run 020: 143.5 and 361.4 ps).

Setup passes at every corner (SS +26.4 ps, TT +129.3, FF +167.7 ps; shift
+2.99 ns). Hold misses by 0.9 ps at FF on one RAM write-data input in both
modes. The ECO stage's hold repair read +6.0 ps on its own estimate,
+1.1 ps once the extraction was read again with the changed nets estimated,
and the extraction after its reroute -0.9 ps.

Slew misses on two nets. ``net33907``: a ``BUFx10`` at (167.4, 42.3) um
driving two loads 0.2 um apart at (72.5, 79.2) um, 132 um away across the
path-stack and matched-filter RAMs; the ECO stage found it at 354.2 ps and,
since only a net with one load was buffered midway, gave its driver the
next size (339.5 ps at SS after the reroute). ``net32386``: a ``BUFx8`` with
13 loads over 45 um, which read under the stage's 288 ps aim before the
reroute and 320.9 ps after it. The ECO stage's summary listed ``net33907``
among its eight nets over 320 ps on the estimate, so that reading was not
only the stale one that the README names.

The bench, coverage, mutants (27 of 30 and 18 of 20), gate-level
simulation, equivalence, LVS, DRC (0), routing, exceptions, constraints and
views pass. Power 80.3 mW at TT; static IR VSS 1.41% (9.87 mV), VDD 0.50%
(3.48 mV); 723,883 um of wire, 1,187,520 vias.

Own checks
----------

``checks: 63 passed, 1 failed``. The unlisted failure is
``flow/check_floorplan.tcl``'s ``scan_enable``::

    FAIL  scan_enable: 14562 of 14793 on scan_en, directly or through buffers {u_mf.line1\[0\]$_DFFE_PP_} ...

Global route's hold repair, which runs with ``scan_en`` and ``test_mode``
free so that shift paths along the chains get their hold cells, put a delay
cell (``hold39788``, ``HB4xp67``) in ``scan_en``'s buffer tree, ahead of
231 flops. Sign-off holds ``scan_en`` constant in both modes, so no mode
times a path from it and the cell serves no check; the check takes only
``BUF*`` cells as buffers. The cause is in the flow (hold repair is not
kept off the test pins' own trees), and it is listed.

Listed: ``utilisation`` (63.9%), ``groute_cap`` (72.5% of 8,785 nets; clock
nets 87.6%), ``stage_margins`` (placement +16.1 ps inside the band; tree
-40.5 ps and global route +76.9 ps outside, with run 015's margins, which
predate the tree change). ``rc_fit`` passes on every layer (within 0.9%).
Placed instances 109,695; SLVT 13.6%; 69.7% of the core finished.

.. image:: img/022-place.png
   :width: 400

.. image:: img/022-congestion.png
   :width: 600

.. image:: img/022-final-cells.png
   :width: 600

What came of it
---------------

Commits ``777180b``, ``0a22a65`` and ``830f46c`` change the ECO stage for
the three misses: hold repair aims at 10 ps and repeats while its reading
stays under 4 ps; the slew repair buffers midway any net whose loads lie
together 20 um or more from the driver, with an aim of 270 ps; and the
resizer's hold cells come out of ``scan_en``'s buffer tree, with hold paths
from ``scan_en`` left to no repair. Run 023 runs that stage again on this
run's routed database.
