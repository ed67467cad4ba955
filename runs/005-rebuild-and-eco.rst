Run 005: rebuild from synthesis, ECO stage, sign-off
====================================================

Every stage rebuilt from synthesis with the flow of commits ``13ead88`` to
``@ECO_COMMIT@``, 4 threads up to global route, 14 in detailed route and the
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

@ECO@

Sign-off
--------

@SIGNOFF@
