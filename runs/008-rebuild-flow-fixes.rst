Run 008: clean rebuild with the ECO and estimate fixes, sign-off
================================================================

``make signoff`` in a fresh clone with an empty build folder, 8 routing
threads, beside other runs. The clone was brought up to the newest commit
before the clock tree, global route and ECO stages started, as those fixes
landed, so every stage ran with the files of commit ``c8099b2`` (the stamps
hash the content of each stage's inputs, and nothing that an earlier stage
reads changed between those commits). The RTL is the freeze's.

The changes against run 006 and 007:

* the ECO stage reads the extraction only for nets as extracted and
  estimates the nets that a repair changed, and takes out a hold cell that
  breaks setup (run 009);
* placement names the output port nets after their ports and buffers ports
  behind a logic gate, which the ECO stage did in run 007;
* M2 to M7 RC fitted to run 007's extraction;
* global route's final estimate takes each net's capacitance per um from
  the gcells' use by other guides (``flow/jmd/groute_density.tsv``, fitted to
  run 007);
* the block's clock steps, path groups and activity sit in ``flow/jmd/``, and
  the tree stage reports the port registers' skew and each clock gate's
  spread instead of holding a bar of its own.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
   * - placement
     - -31.2
     - -0.44
     - +18.3
     - 79,409
   * - clock tree
     - +2.2
     - 0
     - -6.5
     - 85,827
   * - global route, before repair (plain estimate)
     - -88.0
     - -21.52
     - -25.7
     - 85,827
   * - global route (guide estimate)
     - -10.1
     - -0.13
     - -5.5
     - 86,005
   * - detailed route (extraction)
     - -85.0
     - -5.73
     - -8.6
     - 86,005
   * - ECO stage, predicted
     - -14.8
     -
     - +6.0
     -
   * - ECO stage (extraction)
     - -43.6
     - -1.88
     - +2.9
     - 86,111
   * - sign-off, SS, ``func``
     - -43.6
     - -2.01
     - +2.9 (FF)
     - 82,054 placed

Global route had no overflow. Detailed route took 3,468 s to 0 violations
(28,741, 5,053, 3,972, 165, 3, 0), and the ECO stage's route 3,241 s
(28,777, 4,946, 4,187, 148, 0). The ECO stage renamed no port net and
buffered no port, since placement had done both, and its 73 hold buffers
cost no setup on the estimate (0 taken out).

.. image:: img/008-final-cells.png
   :width: 600

.. image:: img/008-congestion.png
   :width: 600

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL jmd (not signed off): 25 passed; failed: electrical; open: slack
   fail setup/func/SS: -0.043636 ns (at least 0), u_search.final_merge$_SDFF_PP0_/QN
     to u_search.merge_keys[287]$_DFF_P_/D; 139 of 25759 endpoints miss, by 2.009 ns in all
   fail slew/func/SS: 2 pins over; worst _065341_/A 0.3261 ns (at most 0.32),
     _104442_/B2 0.326 ns (at most 0.32)

Hold is met at every corner (+2.9 ps at FF), setup at TT (+96.5 ps) and FF
and in mode ``shift`` (+3.06 ns at SS). Power is 70.1 mW, IR drop 0.88%
(6.2 mV), clock skew 106.9 ps, port skew 37.3 ps, clock pin slew 43.8 ps.
Sign-off's worst path is OpenROAD's worst after the ECO stage, to the
picosecond: every register path reads the same in both.

Own checks: 62 passed, 0 failed, with these failures on the pending list:

.. code-block:: text

   FAIL rc_fit: M7 R 12.50 ohm/um against 12.50 (+0.0%), C 0.1948 fF/um against 0.1855 (+5.0%), bar 5%
   FAIL groute_cap: 73.0% of 6642 nets over 20 um within 10% of extracted wire capacitance (at least 90%)
   FAIL stage_margins: 5_place predicts -76.2 ps (WNS -31.2 less margin 45.0), and sign-off's -43.6 ps lies +32.6 ps above it
   FAIL stage_margins: 6_cts predicts -12.8 ps (WNS 2.2 less margin 15.0), and sign-off's -43.6 ps lies -30.8 ps above it
   PASS stage_margins: 7_groute predicts -70.1 ps (WNS -10.1 less margin 60.0), and sign-off's -43.6 ps lies +26.5 ps above it

M2 to M6 fit within 1.0%. The global-route estimate's share rose from 53.5%
(run 007) to 73.0%, on a route that its coefficients were not fitted to.

Diagnosis
---------

The worst path is the search's recursion, from ``final_merge`` through four
nets of 45 to 54 loads to ``merge_keys``. Two things cost it.

* Clock skew. ``final_merge`` is an ungated register behind a delay buffer,
  on a branch whose trunk buffer ``clkbuf_3_6_0_core_clk`` drives a long net
  (70.6 ps against 43.2 ps on the capture side). It launches at 400.6 ps and
  ``merge_keys[287]`` captures at 326.2 ps, 74 ps earlier, 52 ps net of
  reconvergence. Its own input has 508 ps to spare.
* Optimism of the estimates. The same path read -10.1 ps at global route and
  -85.0 ps after detailed route: the data path grew by 75 ps, almost all in
  the wire delay of the many-load nets. The tree stage read +2.2 ps and
  global route -88.0 ps before its repair.

The ECO stage repaired -85.0 ps to -14.8 ps on its estimate, and the reroute
along the kept guides took 29 ps of that back. Run 009 lost 6 ps the same
way.

Fixes that followed
-------------------

* The placement estimate's signal wire at 0.214 fF per Steiner um, drivers
  held to 16 loads, and the constraints read again once the parasitics are
  in (commit ``3dc4999``, run 011).
* The tree stage moves an ungated register that launches a failing path,
  with 100 ps more slack at its input, from its delay buffer to the leaf
  (commit ``2fe2de1``). Done on the routed database instead, it took
  ``final_merge``'s paths from -85.0 ps to -58.3 ps, but the repairs after it
  stopped (run 012).
* The two slew misses are 6 ps over the limit on pins that the ECO stage's
  route lengthened; its electrical repair works on the estimate with a 5%
  margin.

Not run: nothing was left out of ``make signoff``. The views are the flow's
of that commit (one SPEF, one SDC).
