Run 016: a clean checkout of the flow with the fixes of run 015
================================================================

``make signoff`` of commit ``1d91e8a`` in a fresh clone with an empty build
folder, nothing carried over, at the default thread counts (4 for every
stage but detailed route and the ECO stage, which take 14). The commit holds
the three flow changes that run 015 led to and that no full run had yet:
slew repaired with the test pins free in the tree, global-route and ECO
stages (``4778bf0``), the M2 to M7 RC fitted to run 015's extraction and
the stage margins derived from run 015 (``c37e6b8``), and an ECO stage that
repairs setup for up to six rounds while each gains 2 ps (``91412df``). The
RTL, floorplan and placement are those of run 015; placement gives the same
database to the last figure. The whole run took 1 h 55 min, with a trial of
the tree and global route (below) beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
     - other
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 14,797 flops
     - 91,851 cells, 20,521 um2; 63.7% at the floorplan
   * - placement
     - +4.1
     - 0
     - +31.5
     - 107,781
     - 66.3%, HPWL 520,546 um, SLVT 11.8%
   * - clock tree
     - -63.1
     - -0.14
     - +0.4
     - 115,697
     - 1,252 clock-gate clones, 4,477 hold buffers
   * - global route, before repair (plain estimate)
     - -522.2
     - -77.86
     - -47.3
     - 115,697
     - 0 overflow after 10 extra iterations, 871,347 um
   * - global route (guide estimate)
     - +2.2
     - 0
     - +1.1
     - 116,473
     - 570 hold buffers
   * - detailed route (extracted)
     - -3.4
     - -0.003
     - -8.6
     - 116,473
     - 0 violations after 25 min
   * - ECO stage (extracted)
     - +6.6
     - 0
     - +2.8
     - 116,571
     - one setup round, 0 violations after 27 min, 709,192 um
   * - sign-off, SS, mode ``func``
     - +6.6
     - 0
     - +2.8 (FF)
     - 110,938 placed
     - SIGNOFF FAIL, 23 checks pass

Placement and clock tree
------------------------

Placement reads as in run 015. The tree stage ends at -63.1 ps (run 015:
-91.7 ps) with 1,252 clock-gate clones and 4,477 hold buffers, mostly on
scan inputs; mean insertion at SS is 347.4 ps on ``core_clk`` and 345.3 ps
on ``axi_clk``. Its port report (``scripts/port_clock_skew.tcl``) puts 43
of 228 ``core_clk`` port registers beyond 30 ps of the mean, the latest
``u_counters.drops[17]`` at +45.8 ps, the last flop of chain 3.

.. image:: img/016-place.png
   :width: 600

Global route
------------

No overflow after 10 extra iterations, 871,347 um of wire. Repair brings
the guide estimate from -215.3 ps to +4.9 ps and hold repair leaves
+2.2 ps and +1.1 ps hold: with the RC fit of run 015 and slew repaired
with the test pins free, the stage reads 24.9 ps better than run 015 on the
same placement. The congestion is
highest round the first path-stack macro and along the matched-filter RAM
column, as in run 015.

.. image:: img/016-congestion.png
   :width: 600

``scripts/clock_pin_slew.tcl`` on this database (plain global-route
estimate, TT) already shows the clock slew that sign-off finds (lines
shortened)::

    128.9 ps  u_search.sort1_keys[68]$_DFF_P_/CLK  net u_search.sort1_clk_clone_17,
              driver u_search.u_sort1_gate.u_icg_clone_17 (ICGx5_ASAP7_75t_L), 12 loads over 23.3 x 7.8 um
     86.4 ps  u_search.u_expand.keys[163]$_DFF_P_/CLK  net u_search.u_expand.child_clk_clone_14, 8 loads over 21.4 x 11.6 um
     84.5 ps  u_search.base[46]$_SDFF_PP0_/CLK  net u_search.step_clk_clone_3, 11 loads over 24.8 x 18.1 um
     72.4 ps  u_search.u_expand.sum_valid[4]$_DFF_P_/CLK  net u_search.u_expand.sum_clk_clone_2, 10 loads over 24.7 x 13.8 um

Each is a clone whose group falls in two clusters: seven flops of
``sort1_clk_clone_17`` sit beside the gate at x = 94 to 96 um and five at
x = 72 to 73 um, and nine flops of ``sum_clk_clone_2`` sit beside the gate
and one 31 um away. The gate's output slew is 45 ps; the far cluster reads
128.9 ps over 21.2 fF of wire. ``split_by_location`` cut groups by count
only.

Detailed route and ECO stage
----------------------------

Violations fell from 46,223 after the first iteration to 9,577, 8,221, 469,
76, 39, 31, 31, 1 and 0 in 25 minutes at 14 threads. On the stage's
extraction setup reads -3.4 ps on one endpoint and hold -8.6 ps. The ECO
stage's first setup round reads +11.2 ps on the extraction read again, so
one round sufficed; hold repair leaves +6.0 ps with no hold cell below 5 ps
of setup slack, no output port needs a buffer, and the reroute along the
kept guides ends with 0 violations after 27 minutes (46,774 after the first
iteration). On its own extraction the stage reads setup +6.6 ps and hold
+2.8 ps. The routed wire is 709,192 um: M2 118,100, M3 219,009, M4 147,138,
M5 100,578, M6 102,855 and M7 21,511 um.

Sign-off
--------

``signoff run signoff/jmd.toml -j 12 --record`` on the finished database::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 14 pins over; worst u_search.u_expand.sum_increment[100]$_DFF_P_/D 0.4311 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row jmd:slack:setup/func/SS: remove the row
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.059076 ns (at most 0.0588), u_smp_in.hold_data[16]$_DFFE_PP_/CLK at 0.409,
                 mean 0.3499; 5 of 227 port registers over
            fail slew/func/TT: 149.78 ps (at most 60), u_search.sort1_keys[68]$_DFF_P_/CLK; 13 of 14797 pins over
    OPEN  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M1: 4 ... _021051_ and net35923 at 23.747 92.389 um, _064058_ and _064059_ at 68.675 61.511 um
    SIGNOFF FAIL jmd (not signed off): 23 passed; failed: slack; open: routing, clocks, electrical

Setup at SS in mode ``func`` is met: +6.6 ps, the ECO stage's own figure.
The one failed item is the pending row for it, which the commit still held;
everything else that failed is listed in ``signoff/pending``, so with the
row gone the verdict would have been SIGNOFF OPEN. Hold is met at every
corner (+20.2 ps SS, +8.7 ps TT, +2.8 ps FF), setup at TT (+122.8 ps) and
FF (+168.4 ps), shift setup at +3.05 ns. The gate-level simulation, equivalence, the RTL
comparison, LVS, DRC, the bench (1,000 cycles a burst), coverage (100%),
mutants (90% and 90%), static IR (0.91%, 6.4 mV, at 80.4 mW), the
exceptions and constraints checks and the views pass. Clock skew reads
128.9 ps and mean insertion 349.9 ps at SS.

The misses:

* Slew: 14 pins at SS and 8 at TT and FF, worst 431.1 ps on
  ``sum_increment[100]``'s D pin; none on the ``test_mode`` fan-out, so
  ``4778bf0`` removed the 52 pins of run 015. The new pins are data nets,
  one of them the output of a hold
  buffer. The worst is ``place26486``, a BUFx2 that placement put at
  (132, 66) um, driving 40.6 fF over 64 um to its one load at (68, 76) um.
  The stages' own reports carry it all along: 449.3 ps at global route,
  418.4 ps after detailed route, and 431.1 ps after the ECO stage, whose
  slew repair on the detailed route's extraction fixed 60 other nets (47
  buffers) but not this one. Its global-route guides run 288 um (106
  guides) for 74 um between the two pins, so the net detours about four
  times its length. Run on this database with sign-off's extraction,
  ``repair_design`` finds 15 slew violations, inserts 2 buffers, resizes 2
  cells and leaves this pin at 431.1 ps: the repair judges a net by its own
  estimate of the wire between the pins, not by the detoured route, so the
  flow needs a repair of its own for nets whose route runs far beyond
  their pins' span.
* Clock slew at TT, 13 pins over 60 ps, worst 149.8 ps on the net of
  ``u_sort1_gate.u_icg_clone_17``: the two-cluster clone groups that global
  route already showed (above).
* Port skew at SS, 59.1 ps against 58.8 ps: 5 of 227 ``core_clk`` port
  registers lie late, worst ``u_smp_in.hold_data[16]`` at 409 ps against the
  port registers' mean of 349.9 ps. These are ungated registers below
  delay buffers, as ``drops[17]`` was in run 015.
* 4 M1 spacing markers: two inside cell ``_135462_`` at the same place as in
  run 015 (the placement is the same), and two at (23.75, 92.39) um between
  ``_021051_`` and ``net35923``. Both routes of the router ended with 0
  violations.

Own checks (``scripts/own_checks.py``): 64 passed, 0 failed, with
``utilisation``, ``groute_cap`` and ``stage_margins`` failing as listed:

* placed instances 110,938 (at most 121,000), 69.9% of the core in cells and
  macros, SLVT 14.3%; scan shift through all 8 chains and the reset
  simulation pass; 63.7% utilisation at the floorplan against 52 +- 1.
* ``rc_fit`` passes on every layer: with the values fitted to run 015, C
  reads +0.5, -0.2, +0.1, +0.1, -0.2 and -2.6% on M2 to M7 against this
  run's extraction, R within 0.1%.
* ``groute_cap``: 72.4% of 8,573 nets over 20 um within 10% (clock 80.1%,
  signal 71.9%; 5th to 95th percentile -16.7% to +18.1%), against 90%.
* ``stage_margins`` with the margins derived from run 015: the tree
  (+1.7 ps) and global route (+5.4 ps) hold; placement predicts -23.9 ps and
  sign-off lies +30.5 ps above it, 0.5 ps outside the 0 to 30 ps allowed.

``runs/signoff.csv`` holds this run's figures.

The finished block without its power grid, signal wires and fill:

.. image:: img/016-final-cells.png
   :width: 600

Trial on this run's placement
-----------------------------

The tree and global route were run again on this run's placement (a copy
of its build folder) with two tree changes: groups of clock-gate clones and
delay buffers cut again at their widest gap when wider plus higher than
20 um, and ``core_clk`` port registers more than 25 ps later than the port
registers' mean moved off their delay buffer onto the leaf. With the
global-route estimate at TT the worst clock pin reads 31.4 ps (an SRAM's
clock pin; 128.9 ps before), with 1,385 clones against 1,252; the tree
stage moves 61 port registers and its port report has no register later
than +40.5 ps (``u_mf.g_scale[1].u_scale.stage_carry[6]``, gated, the first
flop of chain 0), where ``drops[17]`` read +45.8 ps. The tree stage reads
-24.5 ps and global route -72.4 ps, on ``decoded_last`` to
``issue_single[131]``, where run 016's tree put the two registers' clocks
31.5 ps apart. These changes, with a multicycle path for that decode
(``constraints/jmd_paths.sdc``), went into commit ``685e802`` and run 017.
