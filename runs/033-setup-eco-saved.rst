Run 033: the setup ECO stage, saved before its extraction
=========================================================

``make signoff`` of commit ``1ca732f`` in a fresh clone, with the build
folder of runs 031 and 032 copied in (stages 1 to 10, kept whole): stages 1
to 8 are run 029's ``make signoff`` of ``5bd7505`` from a clean checkout,
the ECO and threshold-voltage stages run 031's restart with ``a7fd7b3``, and
no input of those stages has changed since, so make ran the setup ECO stage
and everything after it. Against run 032 the stage saves its database
right after its route, before its extraction.

Setup ECO stage
---------------

The stage repeated run 032's to the cell and to the wire: the same 14
resizes (9 up, 5 flavour swaps) on the same 11 cells, the same detailed
route (50,403 violations after the first iteration, 0 after the eighth),
and an extraction whose SPEF equals run 032's but for its header::

    routed database of 10_vt: setup WNS -4.2 ps, hold WNS 9.1 ps, 0 nets with a pin over 320 ps
    round 1: 1 endpoints under 2.0 ps (m_axis_llr_tvalid -4.2 ps)
    round 1: setup WNS 20.6 ps on the resizer's estimate of the changed nets
    round 1 on the extraction: setup WNS 22.8 ps, hold WNS 9.2 ps, 0 nets with a pin over 320 ps
    round 2: 0 endpoints under 2.0 ps ()

Its detailed route took 26 min, with the project's CI running beside it at
low priority, and the stage 38 min. The finished DEF holds 180,926 of the
router's patch rectangles (11 in run 032), and KLayout joined none of its
paths.

Sign-off
--------

The finished stage, the views and sign-off followed::

    SIGNOFF PASS jmd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    output_setup/func/SS | 0.023482 ns (at least 0), u_core_rst_sync.stage[1]$_DFF_P_/QN to m_axis_llr_tvalid
    setup/func/SS | 0.023609 ns (at least 0), u_search.head_state[59]$_SDFF_PN0_/QN to u_search.parent_deferred[101]$_DFF_P_/D
    hold/func/FF | 0.009214 ns (at least 0), u_search.final_keys[216]$_DFF_P_/QN to u_search.ring_offset[80]$_DFF_P_/SI
    port_skew/func/SS/core_clk | 0.051516 ns (at most 0.0588)
    slew/func/SS | 0 pins over; worst u_soft.u_buffer.g_group[3].g_entry[2].u_gate.u_icg_clone_1/ENA 0.2912 ns (at most 0.32)
    drop/VDD | 0.478 % (at most 2); drop/VSS | 0.908 % (at most 2)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed

Setup +87.8 ps at TT and +124.1 ps at FF; hold +16.5 ps at TT and +27.5 ps
at SS; scan shift +3.07 ns at SS; 80.58 mW at TT (macros 48.76, clock
10.85, leakage 1.20 mW); mutants 27 of 30 and 18 of 20; coverage 100% of
lines and branches. Every timing figure equals run 032's, whose wires are
the same. The views' checks passed, with the Liberty clock-to-output at
372.5 to 871.1 ps (slow), 282.0 to 620.6 ps (typical) and 226.6 to
478.7 ps (fast).

.. image:: img/033-final-cells.png

Own checks
----------

64 passed, 0 failed, with the rows of ``signoff/pending`` failing as
listed::

    FAIL  utilisation: 63.9% at the floorplan (52 +- 1)
    FAIL placed_instances: 113525 placed instances without taps, end caps, fill and decap, 0 unplaced (at most 100000)
    PASS slvt_share: 13.1% of counted instances are SLVT, 14824 of 113525 (at most 35%)
    FAIL groute_cap: 71.3% of 8800 nets over 20 um within 10% of extracted wire capacitance (at least 90%)
    FAIL stage_margins: 5_place predicts -137.6 ps (WNS -146.6 less margin -9.0), and sign-off's 23.5 ps lies +161.1 ps above it (0 to 30 ps allowed)
    FAIL stage_margins: 6_cts predicts 25.9 ps (WNS 13.9 less margin -12.0), and sign-off's 23.5 ps lies -2.4 ps above it (0 to 30 ps allowed)
    FAIL stage_margins: 7_groute predicts -97.6 ps (WNS -168.6 less margin -71.0), and sign-off's 23.5 ps lies +121.1 ps above it (0 to 30 ps allowed)

The RC fit passed on every layer (capacitance within 1.5%), as did scan
shift through all eight chains and the four-state reset simulation.
``make signoff`` ended with status 0.

Outcome
-------

The current RTL, constraints and flow give a SIGNOFF PASS layout, with the
four pending rows. A ``make signoff`` of ``1ca732f`` from a clean checkout
was not run; it gives this layout only if its stages repeat runs 029 and
031.
