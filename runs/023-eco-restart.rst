Run 023: the ECO stage of 830f46c on run 022's routed database
================================================================

``make signoff`` of commit ``830f46c`` in a copy of run 022's build folder
(1 h 28 min, 03:22 to 04:50). Against run 022's ``cc79760`` the commit
changes only ``flow/lib/eco.tcl`` (commits ``777180b``, ``0a22a65`` and
``830f46c``), so make's stamps took synthesis to detailed route from run 022
and ran the ECO stage, the finishing, the views, the IR analysis, the
sign-off run and the own checks again. It is a restart from the stage that
changed, not a clean checkout. Two earlier starts of the same restart, with
only the first or the first two of those commits, were stopped in their
ECO stage once the next miss of run 022 was read; neither reached a result.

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
     - detailed route -44.0 ps, hold -7.1 ps
   * - ECO stage, before its reroute
     - +25.6
     - 
     - +4.2
     - 
     - one hold cell out of ``scan_en``'s tree; two setup rounds (+8.8, +30.1 ps); 51 slew repairs, none stopped; one hold round
   * - ECO stage (extracted)
     - -24.3
     - -0.122
     - +2.6
     - 115,865
     - 983 cells new or resized; 108,602 nets routed again, 0 violations, 42 min
   * - sign-off, SS, mode ``func``
     - -24.3
     - -0.122
     - +2.6 (FF)
     - 110,224 placed
     - SIGNOFF FAIL: slack (setup at SS) and electrical (slew at SS)

ECO stage
---------

The three changes did what they were for. ``1 hold cells taken out of
scan_en's buffer tree`` (``hold39788``), and ``flow/check_floorplan.tcl``'s
``scan_enable`` passes (14,793 of 14,793). The slew repair found 51 nets
over its 270 ps aim and made 51 repairs, among them ``net33907``, whose two
loads now get a buffer midway (``net33907: 354.2 ps, BUFx8_ASAP7_75t_L to 2
loads 131.9 um away: buffer midway``). Hold repair read +4.2 ps after its
first round and stopped there; sign-off reads hold met at every corner
(+2.6 ps at FF, +14.3 ps at TT, +23.4 ps at SS).

The reroute lost 49.9 ps of setup: +25.6 ps before it, -24.3 ps on the
extraction after it, on 11 endpoints from
``u_search.u_expand.sum_increment[132]``::

     1   27.2   23.6   48.5  535.1 v place33908/Y (BUFx8_ASAP7_75t_L)
     2   25.2   95.5  184.0  719.1 v slewbuf_539988/Y (BUFx4_ASAP7_75t_R)
     1    0.7   48.3   82.6  801.7 ^ _093095_/Y (NAND2xp5_ASAP7_75t_L)

``slewbuf_539988`` is the midway buffer on ``net33907``. Legalised at
(111.6, 60.6) um, beside the west edge of the path-stack RAM, it drives its
two loads at (72.5, 79.2) um across the matched-filter RAM, whose M1 to M4
are blocked, and the estimate that the repairs read put a straight wire
there. A ``BUFx4`` in RVT on 25.2 fF takes 184.0 ps. Run 022 had only the
driver one size up on this net, and met setup (+26.4 ps) while missing slew
there (339.5 ps).

Sign-off
--------

``signoff run signoff/jmd.toml -j 12 --record`` with the commit's pending
list (the own rows only)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst _085311_/A 0.3389 ns (at most 0.32), hold40465/Y 0.3332 ns (at most 0.32)
            fail slew/shift/SS: (the same two pins)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.02425 ns (at least 0), u_search.u_expand.sum_increment[132]$_DFF_P_/QN
                 to u_search.u_expand.keys[152]$_DFF_P_/D; 11 of 32017 endpoints miss, by 0.1224 ns in all
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL jmd (not signed off): 25 passed; failed: slack, electrical; not applicable: lock,
                 frozen, antenna, rebuilt, levels, faults, record

Port skew passes at every corner (42.5 ps at SS, 36.7 ps at TT, 33.0 ps at
FF, against 58.8 ps), as in run 022. Setup passes at TT (+122.7 ps) and FF
(+162.6 ps) and in mode ``shift`` (+2.98 ns). The two slew pins are the net
of ``hold40465`` (``HB4xp67_ASAP7_75t_R`` at (166.2, 87.1) um, one load
24.5 um away across the path-stack RAM of ``g_pstack[1]``): the ECO stage's
hold repair put it in after the slew repair, so no slew step saw its net.
Run 022's two slew nets are met. Clock pin slew 26.3 ps at TT; clock skew
224.4 ps and mean insertion 359.6 ps at SS. Power 80.3 mW at TT; static IR
VSS 1.40% (9.83 mV), VDD 0.50% (3.51 mV); 725,092 um of wire, 1,190,738
vias, 0 DRC. The bench, coverage, mutants (27 of 30 and 18 of 20),
gate-level simulation, equivalence, LVS, routing, exceptions and views
pass.

Own checks of the run itself: ``checks: 64 passed, 0 failed``, with ``utilisation`` (63.9%)
and ``groute_cap`` (72.6% of 8,767 nets) listed, and ``stage_margins``
failing on missing stage reports (``build/jmd/reports/5_place.summary.txt``
and the next two), since the copy of run 022's build folder had left out
the stage reports; it is listed too. ``scan_enable`` passes. ``rc_fit``
passes on every layer (within 0.9%). Placed instances 110,232; SLVT 13.6%;
69.9% of the core finished.

.. image:: img/023-final-cells.png
   :width: 600

The pending list written from this outcome
------------------------------------------

Commit ``337e154`` writes the pending list from this run's outcome: setup at
SS in mode ``func``, slew at SS in both modes, and the own rows
``utilisation``, ``groute_cap`` and ``stage_margins`` (the last with the
margins derived from run 022). ``signoff run signoff/jmd.toml -j 12 --out
build/signoff/jmd-verdict`` and ``make own-checks``, run afterwards on this
run's finished database in the same folder with that commit checked out and
run 022's stage reports copied into ``build/jmd/reports``, give the verdict
below. It is a second sign-off run on the same databases, not a new build.

::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst _085311_/A 0.3389 ns (at most 0.32), hold40465/Y 0.3332 ns
                 (at most 0.32) [open: ...]
            fail slew/shift/SS: (the same) [open: ...]
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.02425 ns (at least 0), u_search.u_expand.sum_increment[132]$_DFF_P_/QN
                 to u_search.u_expand.keys[152]$_DFF_P_/D; 11 of 32017 endpoints miss [open: ...]
    SIGNOFF OPEN jmd (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen,
                 antenna, rebuilt, levels, faults

Every other check passes, clocks included. ``make own-checks`` with that
commit on the same databases: ``checks: 64 passed, 0 failed``, with
``utilisation``, ``groute_cap`` and ``stage_margins`` listed (sign-off's
-24.2 ps lies 35.1 to 35.8 ps below each stage's prediction with the
margins derived from run 022). The block is not signed off: setup and slew
at SS are open.

Not run
-------

No ``make signoff`` of ``830f46c`` or later from a clean checkout: it takes
about two hours, beyond the time left to land. The causes of the setup and
slew misses are in the ECO stage and are not yet fixed (README, open
items).
