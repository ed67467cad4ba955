Run 007: ECO stage with port nets and a hold-repair setup margin, sign-off
=========================================================================

``make signoff`` on commit ``e547e14`` in the checkout and build folder of
run 006. Only ``flow/lib/eco.tcl`` had changed, so every stage up to the
detailed route kept its database (the stamps compare the content of each
stage's inputs), and make ran the ECO stage, the finished database, the GDS,
the views, the sign-off run (``--record``) and the project's own checks. The
sign-off run and the own checks then ran again on the same databases with
the pending list and bump-pad feed points of commit ``90127bd``.

The changes against run 006, each with the report that asked for it:

* each output port's net takes the port's name, and the driver's net
  another (sign-off's ``structure``: 14 loops and 14 nets with fighting
  drivers in run 006's netlist, where the placement stage's port buffers had
  left the port's name on the driver's net);
* a port that a logic gate drives gets a buffer at the port
  (``port_buffers``: ``s_axil_bvalid`` and ``s_axil_rvalid`` behind a NOR2);
* the stage's hold repair keeps 40 ps of setup margin (its delay cell on
  the ``m_axis_llr_tready`` fan-out cost 66 ps of setup at sign-off in run
  006).

ECO stage
---------

.. code-block:: text

   before repairs: setup WNS -34.7 ps, hold WNS 0.3 ps
   round 1: setup WNS -6.4 ps with the extraction read again
   round 2: setup WNS -3.3 ps with the extraction read again
   round 3: setup WNS -2.4 ps with the extraction read again
   Inserted 36 hold buffers.
   after hold repair: setup WNS -2.4 ps, hold WNS 6.0 ps
   output port s_axil_bvalid: buffer after NOR2xp33_ASAP7_75t_SL
   output port s_axil_rvalid: buffer after NOR2xp33_ASAP7_75t_SL
   14 output port nets renamed, 2 output ports buffered
   134 cells new or resized, 134 changed or moved, 82146 nets routed again

Detailed route along the kept guides: 0 violations after eight iterations
(28,184, 5,085, 3,667, 91, 7, 6, 6, 0); the stage took 2,517 s on 14
threads. Extracted (``9_eco.summary.txt``):

.. code-block:: text

   setup_wns_ps -26.9
   setup_tns_ps -229.9
   hold_wns_ps 5.0
   instances 86057

No pin exceeds a slew limit. The search paths kept the repairs better than
in run 006: worst ``u_search.final_merge`` to ``merge_keys[336]`` at
-6.4 ps (-12.7 ps in run 006, -2.4 ps predicted). The worst paths are
again from ``m_axis_llr_tready``: the setup margin moved the repair's delay
cell, but did not keep it off the port's fan-out. ``hold24192`` (HB4xp67)
now sits after ``place19414`` and drives ``fanout_buffer_76901_0_1``, 30 um
south, with 6.4 fF in 161.4 ps at SS:

.. code-block:: text

   m_axis_llr_tready (in)                        1098.8
   input20034/Y (BUFx4_ASAP7_75t_SL)      28.6   1127.3
   _108716_/Y (NOR2xp67_ASAP7_75t_SL)     29.0   1156.4
   place19414/Y (BUFx8_ASAP7_75t_SL)      30.6   1187.0
   hold24192/Y (HB4xp67_ASAP7_75t_R)     161.4   1348.4
   fanout_buffer_76901_0_1/Y (BUFx4f)     50.8   1399.3
   ...
   m_axis_llr_tdata[26]/D                        1463.9   slack -26.9

To see whether the timer misses that wire, the same cell was put on that
net of run 006's routed database by ``insert_buffer`` (at the driver, with
the extraction read): the new net read 4.35 fF of wire and the path -23.6 ps.
The timer sees the wire once the cell is in; the repair's own guard, which
decides before the cell is in, does not. The next form of the stage is to
keep delay cells off the port fan-out nets, or to check setup after the
hold repair and take back the cells that broke it.

Sign-off
--------

The first sign-off run (commit ``e547e14``, 20 minutes, ``-j 12``, the
pending list of run 005) gave
SIGNOFF FAIL with 24 checks passing. Every check that run 006 had failed on
the netlist now passes: structure, equiv, gatesim (24 of 24), power and ir.
``rtl`` matches every output, register and macro input of the RTL, so its
two pending rows failed as stale, as did the rows for slew, port buffers and
hold; those rows are removed in ``90127bd``. Left:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.053314 ns, m_axis_llr_tready to m_axis_llr_tdata[26]$_DFFE_PP_/D;
                 24 of 25759 endpoints miss, by 0.7714 ns in all

The 24 endpoints: 21 behind ``m_axis_llr_tready`` (-53.3 to -12.5 ps) and
three from ``u_search.final_merge`` to ``merge_keys`` (-6.4, -4.8 and
-2.0 ps). Sign-off reads the port paths 26 ps worse than the flow, since
their input delay counts from a clock arrival that it takes 26 ps later.
Setup is met at TT (+76.4 ps) and FF, and in mode ``shift`` at every corner
(+3.15 ns at SS).

Figures of the run (``runs/signoff.csv``): hold +5.0 ps at FF; clock
latency 334.5 ps, skew 78.2 ps, port skew 31.4 ps, clock pin slew 44.0 ps;
power 70.1 mW (macros 45.6, clock 8.7, leakage 1.1 mW); static drop 0.70%
(4.9 mV) at run 005's feed points; 82,000 placed cells, 56.2% of the
core; wire 541,070 um, 865,554 vias, no router violation; mutants 26 of 30
and 16 of 20. DRC ran the kit's deck on 77 of the die's 384 windows and
found nothing beyond the 17 rules that stock blocks break too.

The second sign-off run, on the same databases with the pending list and
feed points of ``90127bd`` (``--record``, 22 minutes beside a CI run), gave

.. code-block:: text

   OPEN  slack  setup/func/SS: -0.053314 ns, m_axis_llr_tready to m_axis_llr_tdata[26]$_DFFE_PP_/D;
                24 of 25759 endpoints miss, by 0.7714 ns in all [open: ...]
   SIGNOFF OPEN jmd (not signed off): 26 passed; open: slack

so every miss now stands on the pending list. Fed at the 135 VDD and 48
VSS points of the current grid, the static drop is 0.88% (6.2 mV) at
70.1 mW. ``runs/signoff.csv`` holds this run's figures.

Project checks
--------------

.. code-block:: text

   FAIL power_sources: signoff/jmd.toml does not hold the feed points of build/jmd (VDD 135 points, VSS 48 points)
   PASS floorplan, pins, macros, layers, scan flops and chains (8 chains of 1,698 to 1,699 and 59 flops)
   PASS scan_chains, scan_domains, scan_coverage, scan_sync_ends, scan_shift
   PASS reset_handshake: every handshake output is 0 while its domain's internal reset is active
   PASS reset_x: all 21 control output bits are 0 or 1 at every edge after the release
   FAIL placed_instances: 82008 placed instances without taps, end caps, fill and decap (at most 55000)
   PASS final_utilisation: 55.9%;  PASS slvt_share: 11.6% (9,479 of 82,008)
   FAIL port_register_skew: core_clk 1 of 230 beyond 30 ps, worst -30.3 ps at u_tap_in.ev_length_error
   PASS port_register_skew: axi_clk 0 of 61, worst -1.4 ps
   PASS rc_fit: M2 to M6 within 3.7%;  FAIL rc_fit: M7 C 0.1818 fF/um against 0.1948 (-6.6%)
   FAIL groute_cap: 53.5% of 6636 nets over 20 um within 10% (at least 90%)
   stage           WNS   margin  predicted  sign-off  difference
   5_place       -31.2     45.0      -76.2     -53.3       +22.9
   6_cts         -11.6     15.0      -26.6     -53.3       -26.7
   7_groute       22.3     60.0      -37.7     -53.3       -15.6
   PASS stage_margins: 5_place;  FAIL: 6_cts, 7_groute
   FAIL model_equal_taps: 211 of 232 soft bits (unchanged)

``power_sources`` had failed in run 006 as well: the configuration still
held run 005's feed points, and the core had grown by 2.16 x 2.16 um since;
the points follow the floorplan's grid. ``90127bd`` writes the new ones.
``port_register_skew`` and ``rc_fit`` are new misses, both on the pending
list now: the first reads the tree's database of run 006, the second the
flow's fit of run 004 against this run's extraction. Run again after the
second sign-off run, with the configuration and pending list of
``90127bd``, the own checks ended ``checks: 64 passed, 0 failed``:
``power_sources`` passes, the other figures are as above, and every check
that fails stands on the pending list.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 006
     - run 007
   * - setup at SS, sign-off (ps)
     - -57.8
     - -65.8
     - -53.3
   * - endpoints missing, TNS (ns)
     - 102, -1.69
     - 53, -1.49
     - 24, -0.77
   * - hold at FF (ps)
     - -1.5
     - +4.7
     - +5.0
   * - pins over the slew limit
     - 10
     - 0
     - 0
   * - sign-off checks passing
     - 25
     - 19
     - 24 (3 fail only on stale rows)
   * - gate-level simulation
     - passes
     - fails (netlist)
     - 24 of 24
   * - ``rtl`` registers differing
     - 4,237
     - 181
     - 0

.. figure:: img/007-final.png

   The finished block of run 007, 237.6 x 151.2 um: the three path-stack
   macros east of centre, the sample, matched-filter and tap RAMs in the west.

Open
----

* the ECO stage's hold repair on the ``m_axis_llr_tready`` fan-out, which
  now sets the worst slack;
* three search paths at -6.4 to -2.0 ps after the ECO stage;
* the port buffers belong in the placement stage, where they were meant to
  be; the ECO stage mends their net names until the next rebuild from
  placement;
* the margins of the clock tree and global route, global-route capacitance,
  the M7 fit, one port register at -30.3 ps and the cell count, as listed.
