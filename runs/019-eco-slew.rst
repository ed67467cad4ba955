Run 019: ECO slew repair, ECO aim 30 ps, port registers kept out of the useful-skew step
========================================================================================

``make signoff`` of commit ``cd45b25`` in a fresh clone with an empty build
folder, at the default thread counts (2 h 30 min, with run 018's sign-off
and trials beside it). Against run 018 (``6de30f7``) the commit changes:

* the ECO stage repairs slew on nets that routing took far beyond their
  pins' span: each net with a pin over 288 ps on the extraction gets a
  buffer midway between its pins if it has one load, else its driver one
  size up, or a buffer at the driver where there is no larger size;
* the ECO stage's setup rounds aim at 30 ps (10 ps before) and stop at
  25 ps (5 ps before), against the reroute's loss;
* the tree stage's useful-skew step leaves the port registers where the
  tree put them, and the step that brings late port registers onto their
  leaf reads insertion at the slow corner only;
* M2 to M7 take the RC fitted to run 017's extraction (M7 C 0.2031 fF/um;
  run 018's extraction gives 0.2034);
* ``scripts/clock_pin_slew.tcl`` sums routed segments; it stopped on a
  routed database before (a binding that returns a pointer for a wire's
  length).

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
     - as runs 017 and 018
   * - clock tree
     - -64.5
     - -0.36
     - +6.5
     - 115,847
     - 51 registers moved by the useful-skew step (109 in run 018), 60 late port registers moved
   * - global route (guide estimate)
     - +22.9
     - 0
     - -3.9
     - 116,877
     - 0 overflow after 13 extra iterations, 892,666 um of guides
   * - detailed route (extracted)
     - +5.1
     - 0
     - -9.8
     - 116,877
     - 0 violations after 28 min
   * - ECO stage (extracted)
     - +16.3
     - 0
     - +2.6
     - 117,016
     - two setup rounds (+15.9, +30.1 ps on their reading), 13 slew repairs, 11 stopped; 44 min, 729,935 um
   * - sign-off, SS, mode ``func``
     - +16.3
     - 0
     - +2.6 (FF)
     - 111,375 placed
     - SIGNOFF FAIL, 24 checks pass

.. image:: img/019-place.png
   :width: 600

.. image:: img/019-congestion.png
   :width: 600

Timing
------

Global route reads +22.9 ps, detailed route +5.1 ps (worst:
``m_axis_llr_tready`` to ``u_axis_out.skid_valid``); the paths from
``issue_deferred`` that ended runs 017 and 018 are no longer the worst. The
ECO stage's two rounds read +15.9 and +30.1 ps, and after the reroute its
extraction reads +16.3 ps: the reroute lost 13.8 ps. Setup is met at every
corner (SS +16.3, TT +121.7, FF +160.4 ps) and hold too (+13.2, +7.9 and
+2.6 ps); mode ``shift`` +2.99 ns.

ECO slew repair
---------------

The step found 24 nets. The 13 driver swaps went in, and all 11 buffers
stopped::

    slew: 13 nets repaired, 11 left (net31794 (EST-0104), srch_mf_data\[46\] (EST-0104),
          net25385 (EST-0104), net24785 (EST-0104), net24245 (EST-0104), ...)

The first repair was a swap, and every buffer after it stopped on the
resizer's inconsistent parasitics (EST-0104): the swap is made on the
database, which the resizer's parasitics state does not follow. The stopped nets are the
detoured ``sum_increment`` nets, and sign-off finds 13 pins over the limit
at SS, worst ``place32841/A`` at 454.9 ps (one load 124 um away, stopped) and
``sum_increment[126]/D`` at 381.0 ps. Commit ``8fb68f5`` inserts every
buffer before any swap; run 020 runs it.

Port skew
---------

Port skew now fails on the late side at every corner: 78.7 ps at SS (82 of
228 port registers over), 73.8 ps at TT and 71.3 ps at FF.
``u_tap_in.hold_data[0]`` takes its clock at 438.8 ps against the port
registers' mean of 360.1 ps. The tree stage read it at 368.9 ps against a
port mean of 368.5 ps. Its clock runs from ``clkbuf_6_0__f_core_clk``
through ``clkbuf_leaf_808_core_clk``, which reads 126.5 ps of delay at SS
(106.7 ps in run 018), and then a delay buffer. The branching buffer sits
87 um from the centre of its 13 loads (the misplaced branching buffers of
run 018's record). In runs 017 and 018 the useful-skew step had moved these
registers off their delay buffer for their output paths, one cell earlier;
kept out of that step, they stay one cell later, and the tree stage's
estimate does not show the long branch that makes them too late. Keeping
port registers out of the useful-skew step traded 8 early registers (run
018) for 82 late ones: the change is wrong, and its reverse alone would
bring back run 018's early side. The cause under both is the branching
buffers placed far from their leaves.

Sign-off
--------

``signoff run signoff/jmd.toml -j 12 --record`` on the finished database::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 13 pins over; worst place32841/A 0.4549 ns (at most 0.32),
                 u_search.u_expand.sum_increment[126]$_DFF_P_/D 0.381 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; fail slew/func/FF: 9 pins over (and the same in mode shift)
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row jmd:slack:setup/func/SS: remove the row
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/TT/core_clk: 0.073763 ns (at most 0.0588), 80 of 228 port registers over
            fail port_skew/func/FF/core_clk: 0.071332 ns (at most 0.0588), 80 of 228 port registers over
            fail port_skew/func/SS/core_clk: 0.078672 ns (at most 0.0588), u_tap_in.hold_data[0]$_DFFE_PP_/CLK
                 at 0.4388, mean 0.3601; 82 of 228 port registers over
    SIGNOFF FAIL jmd (not signed off): 24 passed; failed: slack, clocks; open: electrical

Clock skew 146.8 ps and mean insertion 360.1 ps at SS; power 81.0 mW at TT;
static IR 0.91% (6.4 mV); 1,197,644 vias; 0 DRC. The bench, coverage,
mutants, gate-level simulation, equivalence, LVS, DRC, exceptions and views
pass.

Own checks: 64 passed, 0 failed, with the listed misses. Placed instances
111,383, SLVT 13.8%, 70.2% of the core finished. ``rc_fit`` passes on every
layer with run 017's fit (M7 C +0.8%, every layer within 0.9%).
``groute_cap``: 72.0% of 8,803 nets (clock nets 80.5%). ``stage_margins``:
the tree +12.8 ps holds; placement +42.0 ps and global route -5.6 ps lie
outside the 0 to 30 ps band.

.. image:: img/019-final-cells.png
   :width: 600
