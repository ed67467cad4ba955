Run 018: the flow of run 017 again, from a clean checkout
=========================================================

``make signoff`` of commit ``6de30f7`` in a fresh clone with an empty build
folder, at the default thread counts (2 h 11 min). The commit's flow is run
017's (``685e802``); it adds only the run records, the documents and a
pending list written from run 017's outcome. The run asked whether a second
run of an unchanged flow repeats the first.

It does not. Synthesis, the floorplan and every placement and tree-stage
figure are equal to run 017's, but the databases are not: the placement
databases first differ at byte 1,622,596, and global route then counts
875,975 M2 resources where run 017 counted 875,976. From there the runs part:
global route needs 11 extra iterations (run 017: 13) and reads -12.9 ps
(run 017: -8.2 ps), and detailed route -56.9 ps (run 017: -19.3 ps). A
pending list written from one run's outcome therefore fits a second run of
the same commit only by chance. This one fitted: every row had a failure
under it.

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
     - as run 017
   * - clock tree
     - -64.6
     - -0.40
     - +6.5
     - 115,856
     - as run 017: 61 port registers moved, 4,557 hold buffers
   * - global route (guide estimate)
     - -12.9
     - -0.04
     - -5.7
     - 116,910
     - 0 overflow after 11 extra iterations, 885,334 um of guides
   * - detailed route (extracted)
     - -56.9
     - -0.27
     - -5.3
     - 116,910
     - 0 violations after 28 min, 732,518 um
   * - ECO stage (extracted)
     - -27.3
     - -0.08
     - +2.4
     - 117,044
     - five setup rounds (+13.0 ps on their reading), 171 cells new or resized, 44 min
   * - sign-off, SS, mode ``func``
     - -27.3
     - -0.08
     - +2.4 (FF)
     - 111,411 placed
     - SIGNOFF OPEN, 24 checks pass

.. image:: img/018-place.png
   :width: 600

.. image:: img/018-congestion.png
   :width: 600

Worst path
----------

After detailed route the three worst endpoints are again
``u_search.issue_deferred`` to ``base[17]``, ``base[18]`` and ``base[19]``
(-56.9 ps). The launch clock reaches ``issue_deferred`` at 431.4 ps and the
capture clock ``base[18]`` at 310.3 ps after its edge, 121 ps of skew against
the path. The launch branch is the cause: ``clkbuf_6_11__f_core_clk`` sits
at (100.3, 108.5) um and its nine leaves at y = 18 to 35 um, so 91 um of M5
and 30 um of M4 with 54 vias carry 40.7 fF of leaves, and leaf 742 reads
99.5 ps of delay (85.1 ps at global route) where the capture side's leaf
reads 29.4 ps. Twenty of the 64 last branching buffers of ``core_clk`` lie
55 to 124 um from the centre of their loads on run 017's placement, whose
figures this run repeats. A trial
that moved them to their loads' centre at the tree stage (run 017's
placement) took the tree stage from -64.6 to -151.1 ps: the moved branches
ran early, and hold repair put two 112 ps delay cells on the
``u_counters.bursts_in`` carry chain. The move is not in the flow; the
branching buffers' placement stays open.

The data path adds two long nets: ``place34474`` (8 loads) reads 96.0 ps
and ``place34475`` drives 31.8 fF.

ECO stage
---------

Five setup rounds read -44.1, -25.3, -10.7, -4.5 and +13.0 ps with the
extraction read again; hold repair leaves +6.0 ps. After the reroute of all
111,518 signal nets along the kept guides, the stage's own extraction reads
-27.3 ps on the same three endpoints: the reroute lost 40.3 ps on paths
that the rounds had brought to +13.0 ps (run 017: 26.3 ps).

Sign-off
--------

``signoff run signoff/jmd.toml -j 12 --record`` on the finished database::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 35 pins over; worst _092935_/A1 0.4789 ns (at most 0.32),
                 u_search.u_expand.sum_increment[127]$_DFF_P_/D 0.4472 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; fail slew/func/FF: 7 pins over (and the same in mode shift)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.027299 ns (at least 0), u_search.issue_deferred$_DFF_P_/QN to
                 u_search.base[18]$_SDFF_PP0_/D; 3 of 32017 endpoints miss, by 0.0807 ns in all
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.061496 ns (at most 0.0588), m_axis_llr_tuser[2]$_DFFE_PP_/CLK
                 at 0.3008, mean 0.3623; 8 of 228 port registers over
    SIGNOFF OPEN jmd (not signed off): 24 passed; open: slack, clocks, electrical

This is the first SIGNOFF OPEN since run 007: everything that failed is on
the pending list. Setup at TT +112.5 ps and FF +156.1 ps, hold +15.5 ps at
SS, +9.7 ps at TT and +2.4 ps at FF; mode ``shift`` +2.92 ns of setup. Clock
skew 134.4 ps and mean insertion 362.3 ps at SS. Power 81.1 mW at TT;
static IR 0.91% (6.4 mV). 730,602 um of wire, 1,200,302 vias, 0 DRC. The
bench, coverage, mutants (90% and 90%), gate-level simulation, equivalence,
LVS, DRC, exceptions and views pass.

The slew misses are the detoured one-load nets of run 017 and flop outputs
with several loads: ``_092935_/A1`` behind ``place34127`` (BUFx2, one load
67 um away) reads 478.9 ps.

Own checks: 64 passed, 0 failed, with the listed misses. Placed instances
111,411, SLVT 13.7%, 70.2% of the core finished. ``rc_fit``: M7
capacitance 0.1920 fF/um in the flow against 0.2034 fitted to this run's
extraction (-5.6%; run 017: 0.2031), every other layer within 1.1%.
``groute_cap``: 71.6% of 8,740 nets. ``stage_margins``: placement -1.6 ps,
tree -30.7 ps and global route -13.4 ps, all outside the 0 to 30 ps band,
since sign-off read 11.6 ps worse than in run 017.

.. image:: img/018-final-cells.png
   :width: 600

What it changed
---------------

* Runs of one commit are not repeatable here; the records state each run's
  own outcome, and a pending list is written from the run that it goes with.
* The M7 capacitance of runs 017 and 018 agrees (0.2031 and 0.2034 fF/um),
  so the fit of run 017 goes into the flow (commit ``cd45b25``).
* The ECO stage's reroute loss (26.3 and 40.3 ps) and the slew of detoured
  nets are the two flow causes that commit ``cd45b25`` works on; run 019
  runs it.
