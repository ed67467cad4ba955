Run 031: extra hold margin at the RAM inputs
============================================

``make signoff`` of commit ``a7fd7b3`` (the records and pending list of
``527ff26`` pulled in before its ECO stage ended), restarted from the ECO
stage in a copy of run 029's build folder. Against run 029 the ECO stage
buffers a far group of loads that holds every load (``net34012``), buffers
a hold buffer's farthest group of loads, and gives the macros' clock pins
18 ps of hold uncertainty in its own session, 10 ps over sign-off's 8 ps,
with the hold aim of the other endpoints back at 6 ps.

ECO stage
---------

The setup rounds read as in run 029 (-23.5 to +25.3 ps). The hold repair
needed two rounds on the extraction and kept setup whole, and no net read
over 320 ps after the repairs::

    hold round 1 (on the extraction): margin 10 ps, setup WNS 25.3 ps, hold WNS 4.0 ps, 0 hold cells below 5 ps of setup slack
    hold round 2 (on the extraction): margin 14.0 ps, setup WNS 25.3 ps, hold WNS 9.8 ps, 0 hold cells below 5 ps of setup slack
    net34012: 409.7 ps, BUFx10_ASAP7_75t_L to 8 loads: BUFx10_ASAP7_75t_L midway to the 8 loads 99.3 um away
    after global route: setup WNS -83.6 ps, hold WNS 9.8 ps
    guides round 2: setup WNS 4.8 ps, hold WNS 9.8 ps, 0 nets with a pin over 270.0 ps
    after the guides' rounds: setup WNS 9.4 ps, hold WNS 9.8 ps

Its detailed route took 41 min to 0 violations (50,185 after the first
iteration, 8 after the sixth and seventh). The whole stage took 1 h 25 min
and changed 4,814 cells.

Threshold-voltage stage
-----------------------

On the routed database the stage read::

    routed database of the ECO stage: setup WNS -4.2 ps, hold WNS 9.1 ps, 0 nets with a pin over 320 ps
    setup round 1: 1 endpoints under 5.0 ps, 0 cells one flavour faster

So hold at the RAM inputs (+9.1 ps at FF, against -3.9 ps in run 029) and
slew are met on the extraction. Setup misses by 4.2 ps at one endpoint, the
output port ``m_axis_llr_tvalid`` under its 765 ps output delay, on a path
from the core reset synchroniser through the ready gate's buffer tree
(two BUFx12f legs of 83.6 and 82.7 ps), whose cells are all SLVT already,
so the stage had nothing left to swap. Run 029 read +42.3 ps on this output.
The ECO stage's readings before the reroute put the path above its aim, and
the reroute of every net took the rest.

Sign-off
--------

The finished stage, the views and sign-off followed::

    SIGNOFF FAIL jmd (not signed off): 26 passed; failed: slack
    output_setup/func/SS -0.004513 ns (at least 0), u_core_rst_sync.stage[1]$_DFF_P_/QN to m_axis_llr_tvalid; 1 of 89 endpoints miss

Every other item passed: setup +10.3 ps at SS inside the block, +120.5 ps
at TT and +166.9 ps at FF; hold +9.1 ps at FF; worst slew 288.6 ps; port
skew 52.7 ps at SS; 80.58 mW; 0 DRC violations; LVS, equivalence, mutants
and coverage.

.. image:: img/031-final-cells.png

Outcome
-------

The commit's layout misses setup at SS by 4.5 ps at sign-off (4.2 ps in
OpenROAD) on one output path. A
further ECO round on this routed database (the ready gate's drive and the
buffer legs of ``m_axis_llr_tvalid``) is the next step, and was not run.
