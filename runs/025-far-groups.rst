Run 025: the ECO stage of fd0273d on run 024's databases
========================================================

``make signoff`` of commit ``fd0273d`` in a copy of run 024's build folder
(1 h 53 min, 09:09 to 11:02). Against run 024's ``a6eb8a8`` the commit
changes only the ECO stage (a driver already one size up, or without a
larger size, hands its farthest group of loads to a midway buffer; hold
rounds repeat under 6 ps) and the pending list, so make's stamps took
synthesis to detailed route from run 024 and ran the ECO stage and
everything after it again. It is a restart from the stage that changed, not
a clean checkout.

ECO stage
---------

The first slew pass after hold repair split four wide nets, among them
``net32386`` (run 024's miss: ``BUFx8_ASAP7_75t_SL midway to the 10 loads
59.9 um away``). Hold read +4.2 ps in every round: the resizer reads its own
10 ps margin met and adds no cell, so the rounds under 6 ps gave nothing and
took about 25 minutes of the stage (its global route came at 51 min against
24 min in run 024). On the guides the stage read +2.3 ps, repaired with four
threshold-voltage swaps to +30.1 ps; the extraction after the reroute read
+14.6 ps of setup and +0.7 ps of hold.

Sign-off
--------

``signoff run signoff/jmd.toml -j 12 --record``::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst u_search.parent_symbol_word[46]$_DFF_P_/D 0.3491 ns (at most 0.32),
                 u_search.symbol_word[46]$_DFF_P_/D 0.3421 ns (at most 0.32)
            fail slew/shift/SS: (the same)
    SIGNOFF FAIL jmd (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen,
                 antenna, rebuilt, levels, faults, record

Setup +15.1 ps at SS (``m_axis_llr_tready`` to ``u_axis_out.ev_burst_out``),
+81.4 ps at TT, +115.7 ps at FF; hold +0.7 ps at FF, +12.7 ps at TT,
+20.5 ps at SS; port skew 41.7 ps at SS; power 80.34 mW; static IR VSS
1.41%, VDD 0.49%. Run 024's slew net passes. The one miss is a new net,
``srch_mf_data[46]``: an ``OAI21x1`` in RVT at (71.4, 64.1) um, in the
channel between the two matched-filter RAMs, drives a load 22.6 um away on
the far side of the east matched-filter RAM; neither the stage's placement
estimate nor its guides' reading put it over the 270 ps aim, and after the
reroute it read 349.1 ps. Not diagnosed further here.

Own checks: ``checks: 64 passed, 0 failed``; ``stage_margins`` passes
(+3.8, +4.2 and +3.6 ps above the predictions); ``groute_cap`` 72.5% and
``utilisation`` 63.9% listed.

.. image:: img/025-final-cells.png
   :width: 600

Not run
-------

No sign-off run with the pending list written from this outcome (commit
after ``fd0273d``), and no ``make signoff`` of that commit from a clean
checkout.
