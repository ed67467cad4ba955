Runs 034 to 036: macros cleared before legalisation
===================================================

Run 034 is ``make signoff`` of commit ``5db70b1`` from a clean checkout. It
is the first run whose placement stage clears the macros before it
legalises, and legalises before its repairs; the tree and global-route
stages clear them before their own legalisations too. It stopped in the
threshold-voltage stage. Runs 035 and 036 are ``make signoff`` of the
commits that mended that stage and the setup ECO stage, each in a fresh
clone that held the build folder before it, so make ran only the stages
whose inputs had changed.

Placement
---------

Global placement left 925 cells centred over the eight macros, their halos
and the blocked gaps between them (run 029's record counted 521 over the
RAMs themselves). Macro
clearing moved each to the side of its macro where its nets are shortest,
and the detailed placer legalised them with a largest move of 4.1 um::

    g_pstack\[1\].u_pstack_ram.u_macro west    144
    g_pstack\[2\].u_pstack_ram.u_macro west    117
    g_pstack\[0\].u_pstack_ram.u_macro east    108
    u_mf_ram1.u_macro east                      78
    u_mf_ram1.u_macro west                      78

The stage's repairs then ran on the legal placement. After them 30 cells
stood over a macro again, 42 and 49 in the tree stage, and 72 and 58 in the
global-route stage, and each lot was cleared the same way.

.. image:: img/034-place.png

The placement stage reads -15.7 ps, at ``m_axis_llr_tvalid`` only, and every
internal group reads +23.2 ps or better. The path from ``sort1_keys[56]``
to ``sort2_keys[210]``, which crossed the east matched-filter RAM twice in
run 033, no longer leads any group.

.. list-table::
   :header-rows: 1

   * - setup WNS at SS (ps)
     - run 033
     - runs 034 to 036
   * - placement
     - -146.6
     - -15.7
   * - clock tree
     - +13.9
     - +2.0
   * - global route, before its repairs
     - -544.2
     - -428.3
   * - global route
     - -168.6
     - -58.5
   * - detailed route, OpenROAD's extraction
     - -136.2
     - -58.1
   * - ECO stage, on its extraction after the reroute
     - -4.2
     - +14.6
   * - setup ECO stage, on its extraction
     - +22.8
     - +16.0
   * - sign-off
     - +23.5
     - +16.0

Global route's worst path starts at ``u_search.issue_deferred`` and ends at
``u_search.base[37]`` (-58.5 ps). A probe of the same flow on run 029's
floorplan and grid read -15.7, +2.0 and -58.4 ps at the three stages.

Threshold-voltage stage
-----------------------

The ECO stage ended at +14.6 ps of setup and -8.3 ps of hold on its
extraction after the reroute, where its last reading on the guides had
been +10.9 ps of hold. With hold endpoints under 2 ps, the stage's hold
rounds had paths to work on, and OpenSTA aborted in ``Path::prevArc``
while the loop walked the path ends after a slack query::

    routed database of the ECO stage: setup WNS 14.6 ps, hold WNS -8.3 ps, 0 nets with a pin over 320 ps
    Assertion '__n < this->size()' failed.
    make: *** [flow/jmd/route.mk:42: build/jmd/10_vt.odb] Error 1

Commit ``65855d2`` reads every path's cells before the first query. Run
035 ran the stage again with it, and the stage passed but swapped no
cell, since no cell on the two paths had 30 ps of setup to spare::

    hold round 1: 2 endpoints under 2.0 ps, 0 cells one flavour slower

Run 035's setup ECO stage, with no setup endpoint under 2 ps, would have
passed the database on unchanged, and it was stopped.

Setup ECO stage
---------------

Commits ``c276cb9``, ``3040ea2`` and ``1e00600`` let the stage repair hold
endpoints under 2 ps in its rounds, aiming at 10 ps with the test pins free
and taking setup no lower than 10 ps, and make paths from the test pins
false in its timing, since every sign-off mode holds them constant. Without
that, a setup path from the ``test_mode`` port read 12.7 ps at
``u_search.list_odd`` and kept hold repair off it. Run 036 (``make
signoff`` of ``1e00600``)::

    round 1: 0 endpoints under 2.0 ps ()
    round 1: 2 hold endpoints under 2.0 ps (u_search.list_odd$_SDFF_PP0_/D -8.3 ps, u_search.u_expand.sum_metric[9]$_DFF_P_/D -6.6 ps)
    round 1: setup WNS 14.6 ps, hold WNS 10.0 ps on the resizer's estimate of the changed nets
    round 1: 3 cells new or resized, 3 changed or moved
    round 1 on the extraction: setup WNS 16.0 ps, hold WNS 10.9 ps, 0 nets with a pin over 320 ps
    round 2: 0 endpoints under 2.0 ps ()
    round 2: 0 hold endpoints under 2.0 ps ()

Three hold buffers went in, and the stage's detailed route of every net
took 36 min; the stage took 44 min.

Sign-off
--------

The finished stage, the views and sign-off followed::

    SIGNOFF PASS jmd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS | 0.01602 ns (at least 0), u_search.head_state[60]$_SDFF_PN0_/QN to u_search.parent_deferred[104]$_DFF_P_/D
    output_setup/func/SS | 0.06317 ns (at least 0), u_smp_in.mode[1]$_SDFF_PP0_/QN to s_axis_smp_tready
    hold/func/FF | 0.010907 ns (at least 0), u_search.u_expand.sum_increment[40]$_DFF_P_/QN to u_search.u_expand.sum_increment[42]$_DFF_P_/SI
    port_skew/func/SS/core_clk | 0.03773 ns (at most 0.0588)
    slew/func/SS | 0 pins over; worst _091165_/A1 0.2773 ns (at most 0.32)
    drop/VDD | 0.47471 % (at most 2); drop/VSS | 0.908 % (at most 2)

Setup +123.4 ps at TT and +165.2 ps at FF; hold +16.7 ps at TT and
+27.6 ps at SS; scan shift +3.07 ns at SS; 80.62 mW at TT (macros 48.77,
clock 10.86, leakage 1.20 mW); no DRC violation; LVS, equivalence,
coverage (100% of lines and branches) and mutants (27 of 30, 18 of 20)
pass. The views' checks passed, with the Liberty clock-to-output at 351.5
to 864.4 ps (slow), 263.2 to 618.5 ps (typical) and 211.0 to 475.6 ps
(fast).

.. image:: img/036-final-cells.png

Own checks
----------

64 passed, 0 failed, with three rows of ``signoff/pending`` failing as
listed, and the stage margins met::

    FAIL  utilisation: 63.9% at the floorplan (52 +- 1)
    FAIL placed_instances: 115327 placed instances without taps, end caps, fill and decap, 0 unplaced (at most 100000)
    FAIL groute_cap: 70.6% of 8723 nets over 20 um within 10% of extracted wire capacitance (at least 90%)
    PASS stage_margins: 5_place predicts -6.7 ps (WNS -15.7 less margin -9.0), and sign-off's 16.0 ps lies +22.7 ps above it (0 to 30 ps allowed)
    PASS stage_margins: 6_cts predicts 7.0 ps (WNS 2.0 less margin -5.0), and sign-off's 16.0 ps lies +9.0 ps above it (0 to 30 ps allowed)
    PASS stage_margins: 7_groute predicts 12.5 ps (WNS -58.5 less margin -71.0), and sign-off's 16.0 ps lies +3.5 ps above it (0 to 30 ps allowed)

The RC fit passed on every layer (capacitance within 1.8%), as did scan
shift through all eight chains and the four-state reset simulation.
``make signoff`` ended with status 0.

Outcome
-------

The stage readings now predict sign-off inside the band with margins
derived from earlier runs: the tree's margin was derived from runs 022,
026 and 033 before run 034 started, and placement's and global route's are
those of runs 022 and 026. The tree's margin was written after the probe
of this flow had read placement and before it read the tree. Global route's prediction lies only 3.5 ps
inside the band's lower edge.

Hold at FF is +10.9 ps against run 033's +9.2, and the placed count rose
from 113,525 to 115,327. Most of that came from the ECO stage, which added
5,730 cells against run 033's 4,026, after a global route that read
-43.4 ps of hold (-11.2 ps in run 033).

Run 036 joins stages of three commits. Its stages 1 to 9 come from run
034's clean checkout of ``5db70b1``, the threshold-voltage stage from run
035 (``65855d2``) and the rest from ``1e00600``. No input of stages 1 to 9
changed between those commits. Run 037 (:doc:`037-clean-checkout`) is the
``make signoff`` of this flow from a clean checkout. Run 034 went from start to the end of its
ECO stage in 2 h 19 min, the threshold-voltage stage took 3 min, the setup
ECO stage 44 min, and the finished stage, views, IR, sign-off and own
checks 36 min.
