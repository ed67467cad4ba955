Run 024: a clean checkout with the ECO stage reading its nets on the guides
===========================================================================

``make signoff`` of commit ``a6eb8a8`` on a clean clone, from synthesis to
sign-off and the own checks in one go (2 h 29 min, 06:34 to 09:03). Against
run 022's ``cc79760`` the commit changes the ECO stage only: hold repair
aimed higher, loads that lie together buffered midway, hold cells kept out
of ``scan_en``'s tree (the changes of run 023), and, new here, a reading of
the changed nets on their global-route guides after the stage's own global
route with up to two repair rounds on it, a slew pass after hold repair,
midway buffers of the driver's size in LVT, and a driver taken one size up
once in the stage. The pending list of the commit held only the own rows
``utilisation``, ``groute_cap`` and ``stage_margins``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
     - other
   * - placement to detailed route
     - as run 022
     - 
     - 
     - 
     - the stage summaries are run 022's to the digit: placement +2.3, tree -1.1, global route -49.5, detailed route -44.0 ps; the placement picture and the congestion map are byte for byte run 022's (``img/022-place.png``, ``img/022-congestion.png``)
   * - ECO stage, before its global route
     - +25.6
     - 
     - +4.2
     - 
     - two setup rounds (+8.8, +30.1 ps); 51 slew repairs, then one after hold repair
   * - ECO stage, on the guides
     - +5.5, then +30.1
     - 
     - +4.2
     - 
     - round 1: three threshold-voltage swaps (worst ``u_search.issue_single[189]``), four midway buffers on hold-cell and XNOR nets; round 2: nothing left to mend but five wide nets whose driver was already one size up
   * - ECO stage (extracted)
     - +27.7
     - 0
     - +0.5
     - 115,869
     - 991 cells new or resized; 108,591 nets routed again, 0 violations; stage 52 min
   * - sign-off, SS, mode ``func``
     - +27.7
     - 0
     - +0.5 (FF)
     - 110,236 placed
     - SIGNOFF FAIL: electrical (slew at SS and FF, 1.3 ps over)

ECO stage
---------

The placement estimate that the repairs read put +25.6 ps of setup on the
database before the stage's global route; the changed nets read on their
new guides gave +5.5 ps (``u_search.issue_single[189]``), which the first
guides' round mended with three threshold-voltage swaps (+30.1 ps). The
extraction after the reroute read +27.7 ps: the reroute moved setup by
-2.4 ps from the guides' reading, against -49.9 ps from the placement
estimate in run 023. The midway buffer on ``net33907``, run 023's miss, is
now a ``BUFx8`` in LVT as its driver, and no path through it is among the
worst.

The guides' reading found three hold cells' nets over the slew aim that the
placement estimate read under it (``net40463`` at 386.0 ps, one load
24.5 um away across a path-stack RAM; run 023's slew miss) and buffered them
midway. Hold read +4.2 ps on the guides and +0.5 ps after the reroute.

Sign-off
--------

``signoff run signoff/jmd.toml -j 12 --record``::

    FAIL  electrical   9 of 13 items passed, 345 s
            fail slew/func/SS: 7 pins over; worst _126798_/A2 0.3213 ns (at most 0.32), _126799_/B 0.3212 ns
            fail slew/func/FF: 4 pins over; worst _126798_/A2 0.3203 ns (at most 0.32), _126799_/B 0.3203 ns
            fail slew/shift/SS: (the same as func)
            fail slew/shift/FF: (the same as func)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL jmd (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen,
                 antenna, rebuilt, levels, faults, record

Setup passes at every corner and in both modes (+27.7 ps at SS, from
``u_search.sort1_keys[270]`` to ``sort2_keys[279]``; +120.5 ps at TT,
+159.1 ps at FF), and so does hold (+0.5 ps at FF on
``u_mf_ram1`` ``wd_in[76]``, +14.5 ps at TT, +22.8 ps at SS). Port skew
42.3 ps at SS, 36.6 ps at TT and 33.0 ps at FF against 58.8 ps; clock pin
slew 26.6 ps at TT. Power 80.35 mW at TT; static IR VSS 1.41% (9.84 mV),
VDD 0.50% (3.51 mV); 724,600 um of wire, 0 routing violations.

The one failed check is slew on one net, ``net32386``: a ``BUFx8`` in SLVT
at (138.2, 74.4) um, the channel between the first two path-stack RAMs,
drives 13 loads in two groups, three at about (132, 53) um and ten at about
(95, 57) um, 60 um away on the far side of the first path-stack RAM. The
seven worst pins are all in the far group; the slew reads about the same at
SS and FF (321.3 and 320.3 ps), so the wire's resistance sets it, not the
driver. The stage took the driver from ``BUFx5`` to ``BUFx8`` in its first
slew pass; the later passes and the guides' rounds read the net over the
aim and left it, since a driver goes one size up once. Runs 022 and 023 had
the same driver on this net and read 320.9 and under 320 ps.

Own checks: ``checks: 64 passed, 0 failed``. ``stage_margins`` passes for
every stage (prediction 11.3, 10.9 and 11.5 ps against sign-off's 27.7 ps:
+16.4, +16.8 and +16.2 ps inside the 0 to 30 ps band), with the margins
derived from run 022, so run 024 confirms them. ``rc_fit`` passes (C within
1.2% on every layer, R within 0.1%). ``groute_cap`` 71.8% of 8,783 nets and
``utilisation`` 63.9% are listed. ``scan_enable`` passes (14,793 of 14,793);
placed instances 110,236 (at most 121,000).

.. image:: img/024-final-cells.png
   :width: 600

Diagnosis and fix
-----------------

A net whose far loads sit behind a long wire is not mended by its driver's
size. Commit ``fd0273d`` hands the farthest group of loads (pins within
10 um of one another, 20 um or more from the driver) to a midway buffer of
its own wherever the driver is already one size up or has no larger size.
The same commit lets a hold round repeat while its reading stays under 6 ps
(was 4 ps), since the reroute took 3.7 ps of hold here. Run 025 restarts
the ECO stage with it on this run's databases.
