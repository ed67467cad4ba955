Run 038: a clean checkout with the bench's new reset and response checks
========================================================================

``make signoff`` of commit ``bea1434`` in a fresh clone with an empty build
folder, nothing carried over, at the default thread counts. Its RTL,
constraints and flow are those of run 037; the bench adds a core reset with
the sink stalled and every stage full to run ``core_reset``, and a check in
every run that each AXI4-Lite response answers an accepted request.

Timing by stage
---------------

Setup WNS at SS from the stage summaries, each equal to run 037's:
placement -15.7 ps, tree +2.0 ps, global route -58.5 ps (-428.3 before its
repairs), detailed route -58.1 ps, ECO stage +14.6 ps setup and -8.3 ps
hold, threshold-voltage stage no swap, setup ECO stage the same two hold
endpoints and three cells::

    round 1: 2 hold endpoints under 2.0 ps (u_search.list_odd$_SDFF_PP0_/D -8.3 ps, u_search.u_expand.sum_metric[9]$_DFF_P_/D -6.6 ps)
    round 1: 3 cells new or resized, 3 changed or moved

The placement picture is byte for byte ``img/034-place.png``. The global
route congestion map:

.. image:: img/038-congestion.png

Sign-off
--------

::

    SIGNOFF PASS jmd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_burst=1000 synth_cells=92618 die_area_um2=35925 core_area_um2=34264 cell_area_um2=14476 wire_length_um=7.2691e+05 power_mw=80.622 period_ns=1.176 setup_slack_ns=0.01602 hold_slack_ns=0.010907 timed_endpoints=65846 exceptions=7 excepted_endpoints=1326 max_delays_ns=11.176 multicycles=5

Setup +16.0 ps at SS, +123.4 ps at TT, +165.2 ps at FF; hold +10.9 ps at
FF, +16.7 ps at TT, +27.6 ps at SS; scan shift +3.07 ns at SS; 80.62 mW;
drop 0.91% on VSS. Bench 16 of 16 items, coverage 100% of lines and
branches, mutants 27 of 30 and 18 of 20 with the five survivors of
``doc/mutants.rst``, and the gate-level runs of the new bench on the
synthesised and finished netlists pass. ``runs/signoff.csv`` came out byte
for byte as committed after run 037.

Own checks
----------

64 passed, 0 failed, with the three rows of ``signoff/pending`` failing as
listed and the stage margins met::

    FAIL groute_cap: 70.6% of 8723 nets over 20 um within 10% of extracted wire capacitance (at least 90%)
    PASS stage_margins: 5_place predicts -6.7 ps (WNS -15.7 less margin -9.0), and sign-off's 16.0 ps lies +22.7 ps above it (0 to 30 ps allowed)
    PASS stage_margins: 6_cts predicts 7.0 ps (WNS 2.0 less margin -5.0), and sign-off's 16.0 ps lies +9.0 ps above it (0 to 30 ps allowed)
    PASS stage_margins: 7_groute predicts 12.5 ps (WNS -58.5 less margin -71.0), and sign-off's 16.0 ps lies +3.5 ps above it (0 to 30 ps allowed)

``make signoff`` ended with status 0.

Run time
--------

4 h 53 min in all: synthesis to the end of the ECO stage
3 h 07 min (of which detailed route 47 min and the ECO stage 95 min), the
threshold-voltage stage 6 min, the setup ECO stage 56 min, and the finished
stage, views, IR, sign-off and own checks 44 min. Run 037 took 3 h 07 min
on another machine with the same flow.

Not compared
------------

The finished database, GDS and views were not compared with run 037's,
whose build folder is gone; no finished-cells picture was drawn.

Outcome
-------

The current bench passes on the RTL, its synthesised netlist and the
finished netlist, and the layout repeats run 037's figures. Run 038 is the
run of record.
