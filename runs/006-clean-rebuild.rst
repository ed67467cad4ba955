Run 006: clean rebuild through the ECO stage, sign-off
=======================================================

``make signoff`` on a clean clone of commit ``fc2f5e4``, 4 threads up to
global route and 14 in detailed route and the ECO stage, in one go from an
empty build folder. The changes against
run 005, each with the report that asked for it:

* synthesis keeps one flop for every live RTL register, under its RTL name
  (sign-off's ``rtl`` found 354 RTL registers without a partner);
* each chain ends on a flop that the reset loads, found by holding both
  synchronisers in reset and keeping the flops whose D is then constant
  (``reset_x``: ``scan_out[0]`` unknown, since chain 0 ended on the tap
  ingest's beat counter, which no reset reaches);
* each SRAM clock pin gets a BUFx8 of its own, fed from the nearest leaf's
  input net (the SRAM's pin on the leaf's output made the worst path launch
  67 ps late);
* an output port whose driver also feeds logic inside gets a buffer at the
  port (``port_buffers``, 3 ports);
* the ECO stage routes every net again along the guides that the database
  keeps, renewed only for the nets that the repairs changed (its detailed
  route of the changed nets alone stalled at 7,227 violations in run 005);
* the finished database is made from the ECO stage, and ``make signoff``
  records its figures;
* setup margins from run 005: placement 45, clock tree 15, global route
  60 ps.

Synthesis and placement
-----------------------

Synthesis: 11,954 flip-flops (394 more than run 005), 157 clock gates,
16,691 um2 of cells and macros, 70,845 cells (2,805 more). Keeping the
constant and equal registers costs the sort networks their simplification.
The core grew to 233.28 x 146.88 um at the same 52% starting utilisation.
Placement:

.. code-block:: text

   setup_wns_ps -31.2
   setup_tns_ps -437.6
   hold_wns_ps 18.3
   placed_cells 75348
   slvt_share_pct 8.4
   utilisation_pct 53.1

   search merge       -31.2 ps  u_search.merge_keys[308]$_DFF_P_/D
   search sort         -6.5 ps  u_search.sort2_keys[262]$_DFF_P_/D
   search other        13.6 ps  u_search.u_expand.sum_increment[166]$_DFF_P_/D

Chain 0 now ends on ``u_mf.load_valid`` and chain 4 on
``u_soft.u_buffer.g_group[5].group_write``, which the reset loads although
synthesis did not name them as such. 14 output ports got a buffer.

Clock tree
----------

1,008 gate clones, 1,770 ungated ``core_clk`` registers behind 303 delay
buffers, eight SRAM clock buffers (1.9 to 48.5 um from their leaf), 10
BUFx2 at the ``axi_clk`` root; mean insertion at SS 331.6 ps for
``core_clk`` and 331.0 ps for ``axi_clk``. 3,526 hold buffers.

.. code-block:: text

   setup_wns_ps -11.6
   setup_tns_ps -11.6
   hold_wns_ps -4.5
   instances 85877

One endpoint misses, ``m_axis_llr_tready`` to ``u_axis_out.skid_valid``.
Run 005 read -56.4 ps here, with the SRAM pins on the leaves.

Global route
------------

No overflow (M2 37.0%, M3 34.5% of resources). Setup read -70.4 ps before
repair (``u_search.best[0]`` to ``head_metric``), and +22.3 ps after it,
with hold at +8.0 ps and 90 hold buffers.

.. figure:: img/006-congestion.png

   Global-route congestion of run 006: densest over the search logic north
   and south of the three path-stack macros, with no overflow.

Detailed route
--------------

0 violations after six iterations (28,021, 4,850, 3,794, 104, 3, 0), 2,329 s
on 14 threads; no antenna repair was needed. Setup on the extraction
(``8_droute.summary.txt``):

.. code-block:: text

   setup_wns_ps -34.7
   setup_tns_ps -473.1
   hold_wns_ps 0.3
   instances 86003

The worst path runs from ``u_search.merged_keys[156]`` to
``final_keys[234]``: ten gates, then ``place14877`` (BUFx5, fan-out 48,
41.9 fF) and a 149.5 ps NAND2xp33 behind it; the launch clock arrives
55 ps later than the capture clock less 28.5 ps of reconvergence
pessimism. Extraction read 57 ps worse than global route (+22.3 ps), as
in run 005 (45 ps). 14 pins exceed the 320 ps slew limit at SS, worst
391.6 ps at ``_104434_/C1``.

ECO stage
---------

The ECO stage read the detailed route's extraction and repaired on it:

.. code-block:: text

   before repairs: setup WNS -34.7 ps, hold WNS 0.3 ps
   round 1: setup WNS -6.4 ps with the extraction read again
   round 2: setup WNS -3.3 ps with the extraction read again
   round 3: setup WNS -2.4 ps with the extraction read again
   Inserted 35 hold buffers.
   after hold repair: setup WNS -2.4 ps, hold WNS 6.0 ps
   131 cells new or resized, 131 changed or moved, 82148 nets routed again

Every signal net then lost its wires and was routed again along the kept
guides: 0 violations after nine iterations (27,921, 4,867, 3,786, 121, 5, 1,
1, 0), 3,378 s for the stage. Extracted again (``9_eco.summary.txt``):

.. code-block:: text

   setup_wns_ps -39.2
   setup_tns_ps -421.6
   hold_wns_ps 4.7
   instances 86054

No pin exceeds the slew limit any more (14 before). The search paths that
the repairs aimed at kept most of their gain: the worst of them, from
``u_search.final_merge`` to ``merge_keys[225]``, reads -12.7 ps (-34.7 before
the stage, -2.4 predicted). The worst paths are new: the 14 worst but one run
from the input port ``m_axis_llr_tready`` to the output registers of the
soft-bit stream (-39.2 ps at ``m_axis_llr_tdata[27]``). The stage's hold
repair put ``hold24191`` (HB4xp67) between the port's input buffer and
``_108716_``, and the legaliser left it at (232.4, 88.0) um, 30 um north of
its load at (229.6, 58.3) um; it drives 4.3 fF in 146.7 ps at SS. The
repair's setup check estimated that net before legalisation, so it did not
see the loss. The next ECO is to estimate the moved cells again after
legalisation and repair setup once more before routing, or to keep hold
buffers on port paths next to their load.

Before the stage settled on this form, the same stage with fresh guides for
every net ran on run 005's routed database (a build folder of its own, 8
threads): it routed clean in 80 minutes, but setup went from -57.8 to
-48.4 ps (TNS -2.48 ns) and hold from -1.5 to -9.5 ps, worst
``u_search.head_metric[70]`` to ``pair_hold[177]``, where its repairs had
predicted -24.0 ps. With kept guides, run 006's search paths came out 10 ps
below the prediction; the two databases differ, so the comparison is not
like for like.

Sign-off
--------

``make signoff`` went on from the ECO stage to the finished database
(filled, 86,054 instances before fill), the GDS, the hand-off views (one
OpenROAD run a corner) and ``signoff run signoff/jmd.toml -j 12 --record``
(18 minutes, both modes, SS, TT and FF). The verdict was SIGNOFF FAIL, with
19 checks passing:

.. code-block:: text

   FAIL  structure    loop: 14 combinational loops; drivers: 14 nets with drivers that can fight:
                      s_axil_rdata[10], s_axil_rdata[16], ... and 9 more
   FAIL  equiv        outputs: 14 of 85 outputs differ from the synthesised netlist
   FAIL  rtl          outputs: 14 of 85 differ; registers: 181 of 11954, s_axil_rdata[10] to [14] first;
                      pending/macros: nothing fails under the pending row
   ERROR power, ir    the workload fails on the final netlist (watchdog)
   FAIL  electrical   port_buffers: s_axil_bvalid, s_axil_rvalid; pending/slew/*: nothing fails
   FAIL  slack        setup/func/SS: -0.0658 ns, m_axis_llr_tready to m_axis_llr_tdata[27]/D;
                      53 of 25759 endpoints miss, by 1.487 ns in all;
                      pending/hold/func/FF, pending/hold/shift/FF: nothing fails
   FAIL  gatesim      final: every test fails at cycle 3 (smp tready unknown in reset)

The 14 loops and fighting drivers are the 14 output ports that the
placement stage buffered. Each buffer's output went onto a new net and the
port with it, while the driver's net kept the port's name; the netlist
writers take a net of the port's name for the port, so in ``final.v`` the
buffer's input and output both meet the port, beside an ``assign`` from the
new net. Equivalence, ``rtl``, the gate-level simulation and the workload
behind ``power`` and ``ir`` all read that netlist. The database itself was
connected as meant, so the flow's own timing did not see it. The two ports
that still lack a buffer are driven by a NOR2 (``write_response && !rst``
and ``read_response && !rst``), not by a register as the pending list had
said.

What passed: size, placement, grid, bench (16 of 16), design, coverage,
crossings, macros, lvs, parasitics, corners, exceptions, constrained,
clocks, sdc, drc, mutants, routing and goals. Hold is met in both modes
(+4.7 ps at FF), no pin exceeds a slew limit, and ``rtl`` now matches
every macro input (30 of 982 differed in run 005) and all but 181 of 11,954
registers (4,237 of 11,699 in run 005), the first of them behind the
misnamed ports. Figures that this run wrote to ``runs/signoff.csv``
(run 007's have replaced them there): 70,836 cells synthesised, die 35,925 um2, core
34,264 um2, cell area 10,573 um2, wire 541,120 um, setup -65.8 ps, hold
+4.7 ps, 52,861 timed endpoints.

.. figure:: img/006-final.png

   The finished block of run 006, 237.6 x 151.2 um.

Project checks
--------------

.. code-block:: text

   PASS power_sources, floorplan (pins, macros, layers, 8 chains of 1,698 to 1,699 and 59 flops)
   PASS scan_chains, scan_domains, scan_coverage, scan_sync_ends, scan_shift
   FAIL reset_handshake: s_axis_smp_tready and s_axis_tap_tready are x in reset (16 of 16 edges)
   FAIL reset_x: s_axis_smp_tready and s_axis_tap_tready are x after core edge 19 (208 of 208 edges)
   FAIL placed_instances: 82005 placed instances without taps, end caps, fill and decap (at most 55000)
   PASS final_utilisation: 55.9%
   PASS slvt_share: 11.6% (9,479 of 82,005)
   FAIL port_register_skew: core_clk 1 of 230 beyond 30 ps of the mean, worst -30.3 ps at
        u_tap_in.ev_length_error
   PASS port_register_skew: axi_clk 0 of 61, worst -1.4 ps
   PASS rc_fit: M2 to M6 within 3.5%
   FAIL rc_fit: M7 C 0.1818 fF/um against 0.1954 (-6.9%)
   FAIL groute_cap: 53.5% of 6663 nets over 20 um within 10% (at least 90%)
   stage           WNS   margin  predicted  sign-off  difference
   5_place       -31.2     45.0      -76.2     -65.8       +10.4
   6_cts         -11.6     15.0      -26.6     -65.8       -39.2
   7_groute       22.3     60.0      -37.7     -65.8       -28.1
   PASS stage_margins: 5_place;  FAIL: 6_cts, 7_groute

``scan_out[0]`` is known after reset now, since chain 0 ends on a flop that
the reset loads; the two ready outputs are unknown for the same netlist
fault as above (both are among the 14 buffered ports). The stage margins
are judged against a worst path that the ECO stage made and no earlier
stage could see.

Next
----

Run 007 takes the ECO stage again on this run's detailed route, with the
port nets named after their ports, buffers at the two NOR2-driven ports and
a setup margin in the stage's hold repair (commit ``e547e14``). The
placement stage still makes the misnamed nets, which the ECO stage mends;
moving that into placement waits for the next rebuild from placement.
