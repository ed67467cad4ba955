Run 005: rebuild from synthesis, ECO stage, sign-off
====================================================

Every stage rebuilt from synthesis with the flow of commits ``13ead88`` to
``ae806f2``, 4 threads up to global route, 14 in detailed route and the
ECO stage. The changes against run 004, each with the report that asked for
it:

* synthesis keeps the RTL's state encoding (``synth -nofsm``), for sign-off's
  register comparison with the RTL (``rtl``, 3,682 registers unmatched);
* M2 to M7 take the wire R and C fitted to run 004's extraction
  (``flow/jmd/rc_fit.tcl``, written by ``scripts/rc_fit.py``);
* every input port with loads drives one BUFx4 at the port (27 ports
  failed ``port_buffers``);
* clock gates are cloned to groups of 12 on ICGx5, not 16 on ICGx3 (79 clock
  pins over the 60 ps slew limit);
* the ungated registers on each ``core_clk`` leaf hang below BUFx4 delay
  buffers, in groups of 12 (33 port registers 39 to 59 ps ahead of the
  mean); each SRAM takes the output net of the nearest such leaf;
* global route starts its incremental mode before the repairs, not after
  them, so that the nets they change are routed again;
* each stage's setup repair aims at its written margin (placement 30,
  clock tree 40, global route 25 ps);
* hold repair after the tree and global route may no longer break setup;
* the ECO stage runs on the routed database and the finished database is
  built from it;
* sign-off's static IR takes the bump-pad feed points
  (``scripts/power_sources.py``).

Synthesis and placement
-----------------------

Synthesis: 11,560 flip-flops, 157 clock gates, 16,382 um2 of cells and
macros (``Chip area``). Placement:

.. code-block:: text

   setup_wns_ps -26.3
   setup_tns_ps -643.9
   hold_wns_ps 29.6
   placed_cells 72083
   slvt_share_pct 8.8
   utilisation_pct 53.2

   search merge       -19.8 ps  u_search.merged_keys[10]$_DFF_P_/D
   search sort        -22.0 ps  u_search.sort2_keys[55]$_DFF_P_/D
   search other       -26.3 ps  u_search.u_expand.sum_increment[167]$_DFF_P_/D

Placement read 12.5 ps worse than in run 004 (-13.8 ps), with the search's
control registers now in the RTL's binary encoding.

Clock tree
----------

953 gate clones (ICGx5, at most 12 flops each), 27 enable nets buffered,
1,767 ungated ``core_clk`` registers behind 303 delay buffers, 10 BUFx2 at
the ``axi_clk`` root; mean insertion at SS 331.0 ps for ``core_clk`` and
331.4 ps for ``axi_clk`` (194.8 and 190.2 ps at FF).

The first attempt let hold repair break setup, as run 004 did. The delay
buffers put the port registers about 30 ps after the mean, input ports then
had 8 ps of hold against the repair's 10 ps margin, and the repair put
HB4xp67 cells (about 100 ps at SS) on them: setup -61.9 ps, TNS -1.82 ns, 30
input port endpoints among the worst. Without ``-allow_setup_violations``:

.. code-block:: text

   setup_wns_ps -56.4
   setup_tns_ps -422.8
   hold_wns_ps -5.2
   instances 82768

The worst endpoints were still behind hold buffers on shared scan and data
nets in the sample ingest (``u_smp_in.hold_start`` to
``ev_length_error``). 3,756 hold buffers.

Global route
------------

No overflow (M2 35.5%, M3 34.3% of resources). Setup read -90.6 ps with
routed parasitics before repair (TNS -12.0 ns, against -118.9 ps and
-36.1 ns in run 004) and -12.4 ps after it, one endpoint; hold +8.0 ps, 102
hold buffers.

.. image:: img/005-congestion.png
   :width: 600

Detailed route
--------------

No violation after 45 minutes on 14 threads (25,890 after the first pass).
Extracted, setup read -57.8 ps (TNS -1.69 ns), 45 ps worse than global route
had it, against 12 ps worse in run 004; hold -1.5 ps. The worst path runs
from the search's ``final_merge`` flag to ``merge_keys``. Its launching
register is ungated, so it hangs below a delay buffer, and the leaf above it
also carries the clock pin of ``g_pstack[2]``'s SRAM (37.8 fF, 72 ps of
slew): the launch clock arrives 67 ps after the capture clock. Two BUFx2 on
the path take 94 and 76 ps each on long wires.

.. code-block:: text

   clkbuf_leaf_224_core_clk/Y (BUFx8, 37.8 fF, slew 71.9)    330.7
   clkdelay_78/Y (BUFx4)                                      374.6
   u_search.final_merge$_SDFF_PP0_/QN                         434.5
   place13471/Y (BUFx2_SL, 0.8 fF)            93.5           1061.5
   place11859/Y (BUFx2_SL, 3.4 fF)            75.9           1480.8
   u_search.merge_keys[81]$_DFF_P_/D                          1517.4   arrival
   u_search.merge_keys[81]$_DFF_P_/CLK (ICGx5 clone)          1483.2 - 1176
                                                              1459.7   required
                                                               -57.8   slack

ECO stage
---------

The stage took five attempts in this run, each a finding:

1. Guides routed afresh by a second ``global_route`` on the routed
   database: the router took them from the routed wires (9 s, with
   "missing route to pin" warnings), and ``repair_design`` stopped on
   net ``_001019_`` (RSZ-0074: route to 3 of 4 pins).
2. The global-route stage's own guides, every net estimated from them:
   the same stop on the same net, although all four pins lie inside its
   guides.
3. Every signal net routed again by the incremental global router first:
   the same stop. The router's routes for that net do not reach one pin,
   whatever its guides.
4. Placement estimates first, the extraction read over them, and the
   resizer estimating only the nets it changes from the router: the repairs
   ran. Detailed route then stopped ten minutes in on a scan enable pin with
   no access point (DRT-1231), on a net that the repairs had not touched,
   and the stage lost its work.
5. As 4, with every net on a cell within a micron of a changed cell routed
   again (2,988 nets), and on DRT-1231 the nets of the named pin's
   instance routed again and detailed route run once more.

The repair rounds, each with the extraction read again afterwards:

.. code-block:: text

   before repairs: setup WNS -57.8 ps, hold WNS -1.5 ps
   round 1: 174 endpoints, estimated +20.1 ps; -26.4 ps with the extraction read again
   round 2:  97 endpoints, estimated +11.7 ps; -31.1 ps
   round 3:  91 endpoints, estimated +10.9 ps; -24.0 ps
   hold: 28 endpoints, 23 hold buffers; hold +2.7 ps
   108 cells new or resized, 2988 nets to route again

The rounds do not converge: after each, the estimated WNS read 35 to 47 ps
better than the same netlist with the extraction read again, which puts the
extracted parasitics back on every net that the round kept. The resizer
estimates the nets of every cell that it changes, swaps of threshold
voltage included, from the global router's routes, and those read far
lighter than the extraction.

In the fifth attempt detailed route stopped twice more on pins without an
access point (a scan enable pin of ``u_search.sum_table[138]`` and the D pin
of ``u_search.final_keys[166]``), each time after about six minutes, and on
the fourth start it reached 13,337, 7,349, 13,599, 7,604, 7,434 and 7,230
violations in its first six iterations and then stayed at 7,227 for 60
more; it was stopped. The finished database of this run is therefore made
from the detailed route (``FINAL_FROM=8_droute``), as in run 004, and
``make eco`` runs the stage alone. What the stage needs next: keep the nets
it did not change out of the detailed route's reach, or route the whole
block again from the repaired placement (45 minutes here), and estimate the
changed nets closer to the extraction.


Sign-off
--------

``signoff run signoff/jmd.toml -D final=build/jmd/pre/final`` ran in full
(both modes, SS, TT and FF, 4 jobs, 64 minutes) on the finished database of
this run, built from the detailed route by ``flow/lib/final.tcl`` with
``FINAL_FROM=8_droute`` and streamed by ``flow/lib/stream.sh``, the same
files that ``make gds`` now builds. It ran without ``--record``, so
``runs/signoff.csv`` still holds run 004.

The verdict was SIGNOFF FAIL, with 25 checks passing (lock, size,
structure, placement, design, equiv, grid, lvs, coverage, crossings, bench,
macros, parasitics, power, corners, routing, ir, gatesim, exceptions,
constrained, sdc, drc, mutants, goals, record). Open, that is failing only
under rows of the pending list:

.. code-block:: text

   OPEN electrical slew/func/SS, slew/shift/SS: 10 pins over; worst _097467_/C1 0.4082 ns (at most 0.32)
                   port_buffers: 3 ports meet logic with no buffer or pad between:
                   s_axil_bvalid, s_axil_rvalid, s_axis_smp_tready
   OPEN slack      setup/func/SS: -0.057754 ns, final_merge/QN to merge_keys[81]/D;
                   102 of 25044 endpoints miss, by 1.685 ns in all
                   hold/func/FF, hold/shift/FF: -0.001503 ns, sort3_keys[272]/QN to list_keys[121]/D
   OPEN rtl        registers: 4237 of 11699 registers' next states differ from the RTL
                   macros: 30 of 982 macro inputs differ from the RTL
   FAIL clocks     pending/slew/*: nothing fails under the pending row jmd:clocks:slew/*: remove the row

Clock pin slew now passes (worst 55.5 ps at TT against 60), so its pending
row is removed in the commit that records this run, and ``clocks`` has
nothing else failing. The 27 input ports of run 004 all have buffers; three
outputs whose register also feeds logic inside do not. Keeping the state
encoding did not cure ``rtl``: 354 registers of the RTL have no partner in
the netlist, ``u_search.sort1_keys[187]`` among them.

Figures of the run: setup at SS -57.8 ps (func); hold -1.5 ps at FF; clock
latency 328 ps, skew 68 ps, port skew 33.1 ps, clock slew 55.5 ps; power
69.1 mW (macros 45.7 mW, clock 8.3 mW, leakage 1.1 mW); static drop 0.63% on
VDD and 0.73% on VSS (5.1 mV), now fed at the 60 and 108 bump-pad points
that ``scripts/power_sources.py`` writes into the configuration; mutants 26
of 30 and 16 of 20. DRC ran the kit's deck on 72 of the die's 360 windows and
found nothing beyond the 17 rules that stock blocks break too.

Project checks
--------------

Run on the finished database, the tree's database and the sign-off run's
parasitics and report:

.. code-block:: text

   PASS power_sources: signoff/jmd.toml holds the feed points (VDD 60 points, VSS 108 points)
   PASS scan_chains, scan_domains, scan_coverage, scan_sync_ends, scan_shift
   PASS reset_handshake
   FAIL reset_x: scan_out[0] is x after core edge 19 (208 of 208 edges)
   FAIL placed_instances: 78947 placed instances without taps, end caps, fill and decap (at most 55000)
   PASS final_utilisation: 56.2% of the core in cells and macros (under 75%)
   PASS slvt_share: 12.7% of counted instances are SLVT, 9991 of 78947 (at most 35%)
   PASS port_register_skew: core_clk 0 of 228 port registers beyond 30 ps of the mean, worst -29.3 ps
   PASS port_register_skew: axi_clk 0 of 61 port registers beyond 30 ps of the mean, worst +14.2 ps
   PASS rc_fit: M2 to M7, every R and C within 1.6% of the fit (bar 5%)
   FAIL groute_cap: 54.3% of 6375 nets over 20 um within 10% of extracted wire capacitance (at least 90%)
   stage           WNS   margin  predicted  sign-off  difference
   5_place       -26.3     30.0      -56.3     -57.8        -1.5
   6_cts         -56.4     40.0      -96.4     -57.8       +38.6
   7_groute      -12.4     25.0      -37.4     -57.8       -20.4
   FAIL stage_margins (all three stages outside 0 to 30 ps)
   FAIL model_equal_taps: 211 of 232 soft bits (unchanged)

The delay buffers brought every port register within 30 ps of the mean
(33 of 220 were beyond in run 004). The fitted RC now matches the
extraction on every layer, yet global route read 45 ps better than the
extraction where it had read 12 ps better with the kit's values, and the
share of nets whose global-route capacitance lies within 10% did not move:
the estimate's error lies in the global-route shapes, and with the kit's
higher R the gap to the extraction had been smaller. ``reset_x`` is new: chain 0 now ends on
``u_tap_in.input_beats[0]``, an ungated register with a synchronous reset,
and its ``scan_out`` stays unknown; the cause is not yet found.

Next
----

* hang the SRAM clock pins where they do not load a leaf that drives
  registers, and leave the ungated registers of critical launch points
  without a delay buffer;
* keep hold buffers off nets shared by scan and data (``u_smp_in``);
* a detailed route for the ECO stage that finishes, and estimates of the
  changed nets closer to the extraction;
* buffers at the three output ports; registers kept apart in synthesis for
  the ``rtl`` check; the cause of ``reset_x``.

