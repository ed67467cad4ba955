Run 017: clock-gate groups cut by span, late port registers, the decode multicycle path
=======================================================================================

``make signoff`` of commit ``685e802`` in a fresh clone with an empty build
folder, at the default thread counts. Against run 016 (``1d91e8a``) the
commit changes three things:

* the tree stage cuts a clock-gate clone's or delay buffer's group again at
  its widest gap when its loads spread wider plus higher than 20 um
  (``split_by_location`` with a span);
* a ``core_clk`` port register more than 25 ps later than the port
  registers' mean at the tree stage comes off its delay buffer onto the leaf;
* the paths from the search's decoded registers to its issue bank get three
  cycles (``constraints/jmd_paths.sdc``), with an RTL assertion that the
  decode enable is low at the two edges before each issue load. The
  assertion passes the bench and fails in every bench run on a decode
  enabled in phase 2.

The RTL change adds only the assertion and a named enable, yet synthesis
maps 92,540 cells against 91,851 (+0.4% area) from the same logic, so
placement is not run 016's. The whole run took 2 h 9 min, with a CI run beside it for 20 minutes.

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
     - 66.3%, SLVT 10.7%; 63.9% at the floorplan
   * - clock tree
     - -64.6
     - -0.40
     - +6.5
     - 115,856
     - 1,393 clones (1,252), 61 port registers moved, 4,557 hold buffers
   * - global route, before repair (plain estimate)
     - -296.3
     - -52.19
     - -43.4
     - 115,856
     - 0 overflow after 13 extra iterations, 894,279 um
   * - global route (guide estimate)
     - -8.2
     - -0.01
     - -7.7
     - 116,733
     - 639 hold buffers
   * - detailed route (extracted)
     - -19.3
     - -0.08
     - -8.0
     - 116,733
     - 0 violations after 30 min
   * - ECO stage (extracted)
     - -15.7
     - -0.05
     - +5.1
     - 116,864
     - one setup round (+10.6 ps on its reading), 0 violations after 32 min, 733,075 um
   * - sign-off, SS, mode ``func``
     - -15.7
     - -0.05
     - +5.1 (FF)
     - 111,231 placed
     - SIGNOFF FAIL, 23 checks pass

.. image:: img/017-place.png
   :width: 600

Tree and global route
---------------------

The span cut makes 1,393 clones where run 016 had 1,252, and the tree
stage's port report has no register later than +21.5 ps against the mean
(run 016: +45.8 ps on ``drops[17]``); its earliest is
``m_axis_llr_tuser[2]`` at -41.7 ps. Global route needs 13 extra
iterations (10 in run 016) and 2.6% more wire; after repair it reads
-8.2 ps on ``tap_word[160]`` to ``tail_set_low[160]``, with hold at -7.7 ps.

.. image:: img/017-congestion.png
   :width: 600

Detailed route and ECO stage
----------------------------

Violations fell from 50,206 to 11,303, 9,585, 645, 84, 45, 41, 35, 35 and
0. On the extraction setup reads -19.3 ps on ``tap_word[160]`` to
``tail_set_low[160]``. The ECO stage's first round reads +10.6 ps with the
extraction read again and stops; hold repair leaves +6.1 ps. After the
reroute along the kept guides, its own extraction reads -15.7 ps on
``issue_deferred`` to ``base[18]``, three endpoints, a path that the
round's reading did not show: the reroute lost 26.3 ps there, where in run
016 it gained nothing and lost nothing (+11.2 to +6.6 ps).

Sign-off
--------

``signoff run signoff/jmd.toml -j 12 --record`` on the finished database::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 17 pins over; worst u_search.u_expand.sum_increment[127]$_DFF_P_/D 0.4682 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.015664 ns (at least 0), u_search.issue_deferred$_DFF_P_/QN to
                 u_search.base[18]$_SDFF_PP0_/D; 3 of 32017 endpoints miss, by 0.04576 ns in all
    FAIL  clocks       15 of 18 items passed
            fail pending/slew/func/TT: nothing fails under the pending row jmd:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row jmd:clocks:slew/shift/TT: remove the row
            fail port_skew/func/SS/core_clk: 0.060461 ns (at most 0.0588), m_axis_llr_tuser[2]$_DFFE_PP_/CLK at 0.3073,
                 mean 0.3678; 2 of 228 port registers over
    FAIL  routing      6 of 7 items passed
            fail pending/rules/Metal_Spacing/M1: nothing fails under the pending row jmd:routing:rules/Metal_Spacing/M1: remove the row
    SIGNOFF FAIL jmd (not signed off): 23 passed; failed: routing, clocks; open: slack, electrical

Against run 016:

* Clock pin slew at TT passes: 26.3 ps worst (run 016: 149.8 ps on 13
  pins). The span cut removed the two-cluster groups.
* The late side of the port skew passes, and the early side fails:
  ``m_axis_llr_tuser[2]`` takes its clock 60.5 ps before the port
  registers' mean of 367.8 ps (2 of 228 over). The east output registers
  are the ones that the tree stage's useful-skew step moves onto their leaf
  for their output paths (-38 to -42 ps at the tree stage in both runs).
  The whole tree's mean insertion rose 17.9 ps against run 016, and these
  registers, one cell earlier on their leaf, lie that much further from
  it.
* No M1 spacing marker; the placement differs from run 016's.
* Setup misses by 15.7 ps on three endpoints from ``issue_deferred``; no
  stage's violating paths start at ``decoded_last`` now that its paths have
  three cycles. Hold is met (+5.1 ps at FF).
* Slew: 17 pins at SS and 6 at TT and FF, worst 468.2 ps, again on
  ``sum_increment`` D pins of the search's expand unit, which run 016 showed
  to be nets that global route detours and the repairs leave.

Clock skew reads 141.4 ps and mean insertion 367.8 ps at SS; power 81.1 mW
at TT; static IR 0.91% on VSS and 0.63% on VDD. The bench, coverage,
mutants (90% and 90%), the gate-level simulation, equivalence, LVS, DRC,
the exceptions check and the views pass; the exceptions check notes the two
multicycle lines as needing the project's proof or assertion, which the RTL
assertion is.

Own checks: 64 passed, 0 failed, with the listed misses. Placed instances
111,231, SLVT 13.5%, 70.2% of the core finished; scan shift and the reset
simulation pass. ``rc_fit``: M7 capacitance reads 5.5% below this run's
extraction (M7 carries 27,265 um here, 21,511 um in run 016), every other
layer within 1.1%. ``groute_cap``: 72.1% of 8,753 nets. ``stage_margins``:
placement +10.0 ps holds, the tree -19.1 ps and global route -6.5 ps lie
outside the band, because sign-off read 22.3 ps worse than in run 016
while the tree read alike and global route 10.4 ps worse.

.. image:: img/017-final-cells.png
   :width: 600

Not run
-------

This run is not the release run: run 016 meets setup and stays the run of
record for release 1.0. No ECO was run on this run's routed database.
