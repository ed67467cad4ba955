Run 037: a clean checkout of the mended flow
============================================

``make signoff`` of commit ``82ef047`` in a fresh clone with an empty build
folder, nothing carried over, at the default thread counts (4 for every
stage but detailed route, the ECO stage and the setup ECO stage, which take
14). The flow, RTL and constraints are those of ``1e00600``; the commit
after it changed only documents. It is the clean run of the flow that
runs 034 to 036 laid out in three parts.

Timing by stage
---------------

Every stage read what runs 034 to 036 read:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
   * - placement
     - -15.7
     - +25.7
   * - clock tree
     - +2.0
     - +8.6
   * - global route, before its repairs
     - -428.3
     - -54.4
   * - global route
     - -58.5
     - -43.4
   * - detailed route, OpenROAD's extraction
     - -58.1
     - -42.2
   * - ECO stage, on its extraction after the reroute
     - +14.6
     - -8.3
   * - threshold-voltage stage (no cell swapped)
     - +14.6
     - -8.3
   * - setup ECO stage, on its extraction
     - +16.0
     - +10.9
   * - sign-off
     - +16.0
     - +10.9 (FF)

Macro clearing moved 925 cells after global placement. The setup ECO
stage read the same two hold endpoints and added the same three cells::

    round 1: 2 hold endpoints under 2.0 ps (u_search.list_odd$_SDFF_PP0_/D -8.3 ps, u_search.u_expand.sum_metric[9]$_DFF_P_/D -6.6 ps)
    round 1: 3 cells new or resized, 3 changed or moved
    round 1 on the extraction: setup WNS 16.0 ps, hold WNS 10.9 ps, 0 nets with a pin over 320 ps

Against run 036
---------------

The placement database differs from run 034's in one cell: ``_146351_``
(``OAI211xp5``) stands mirrored (``MY`` against ``R0``) at the same
location, the mirroring weakness listed in the README. From the tree
stage on, the stage databases differ in content but every stage's figure
is equal. The finished database holds the same 418,034 instances, each
with the same master, location and orientation as run 036's (compared by
a dump of every instance). The GDS differs from run 036's only in the
date fields of its library and structure headers (1 and 279 records), the
hand-off views only in the SPEF date line, and ``runs/signoff.csv``,
the finished-cells and placement pictures and the congestion map are equal
byte for byte.

.. image:: img/037-final-cells.png

Sign-off
--------

::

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
pass. The views' checks passed.

Own checks
----------

64 passed, 0 failed, each line as in run 036 but for its run time, with
three rows of ``signoff/pending`` failing as listed and the stage margins
met::

    FAIL  utilisation: 63.9% at the floorplan (52 +- 1)
    FAIL placed_instances: 115327 placed instances without taps, end caps, fill and decap, 0 unplaced (at most 100000)
    FAIL groute_cap: 70.6% of 8723 nets over 20 um within 10% of extracted wire capacitance (at least 90%)
    PASS stage_margins: 5_place predicts -6.7 ps (WNS -15.7 less margin -9.0), and sign-off's 16.0 ps lies +22.7 ps above it (0 to 30 ps allowed)
    PASS stage_margins: 6_cts predicts 7.0 ps (WNS 2.0 less margin -5.0), and sign-off's 16.0 ps lies +9.0 ps above it (0 to 30 ps allowed)
    PASS stage_margins: 7_groute predicts 12.5 ps (WNS -58.5 less margin -71.0), and sign-off's 16.0 ps lies +3.5 ps above it (0 to 30 ps allowed)

``make signoff`` ended with status 0.

Run time
--------

3 h 07 min in all: synthesis to the end of the ECO stage 1 h 52 min (of
which the ECO stage 61 min and detailed route 27 min), the
threshold-voltage stage 4 min, the setup ECO stage 36 min, and the finished
stage, views, IR, sign-off and own checks 35 min.

Outcome
-------

The mended flow lays the block out again from a clean checkout with the
figures of run 036, and the stage margins, derived from runs before run
034, hold on this run. Run 037 is the run of record.
