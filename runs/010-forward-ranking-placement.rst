Run 010: forward ranking, trial placement in the outline of the freeze
=======================================================================

The RTL with forward ranking (branch ``rtl-forward``) on the flow of commit
``a053f68``, synthesis to placement in a build folder of its own, with
``flow/jmd/floorplan.tcl`` changed for the new buffers: the outline of the
freeze held at 233.28 x 146.88 um of core, and the two matched-filter
buffers, now fakeram_256x128 (16.72 x 84 um), side by side on the tap RAM
with a 18.4 um channel between them, all three facing east. The flow's
estimate fixes of commit ``3dc4999`` were not in it.

Two RTL states were placed. The first (``4ac43ed``) read the matched-filter
buffer's data straight into the deferred-cost tables, and placement left
-131.2 ps on ``u_mf_ram1`` to ``u_search.base[57]``. The second
(``9946068``) reads the first symbol word a cycle earlier and builds the
tables from registers:

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (RTL of the freeze)
     - run 010, ``4ac43ed``
     - run 010, ``9946068``
   * - cells from synthesis
     - 70,836
     - 91,368
     - 91,572
   * - flops
     - 11,954
     - 14,334
     - 14,511
   * - utilisation at the floorplan
     - 51.8%
     - 63.2%
     - 63.4%
   * - placed cells
     - 75,352
     - 101,880
     - 101,575
   * - utilisation after placement
     - 53.1%
     - 66.2%
     - 66.2%
   * - setup WNS after placement
     - -31.2 ps
     - -131.2 ps
     - -52.2 ps
   * - setup TNS after placement
     - -0.44 ns
     - -7.27 ns
     - -1.81 ns

Worst path of each group after placement (``9946068``):

.. code-block:: text

   search merge       -17.2 ps  u_search.merge_keys[111]$_DFF_P_/D
   search sort          1.2 ps  u_search.sort1_keys[112]$_DFF_P_/D
   search other       -52.2 ps  u_search.tail_set_high[34]$_DFF_P_/D
   matched filter      77.1 ps  u_mf.g_mac[2].u_mac.stage_sum[26]$_DFF_P_/D
   soft unit           15.3 ps  u_soft.u_metrics.restored[84]$_DFF_P_/D
   from SRAM          -52.2 ps  u_search.tail_set_high[34]$_DFF_P_/D
   from ports         -12.1 ps  u_axis_out.ev_burst_out$_DFF_P_/D

The worst path starts at the tap RAM's read data (240 ps clock to output)
and builds a burst table of tail correlations in the same cycle. The search
recursion itself reads better than with the RTL of the freeze (-17.2 ps
against -31.2 ps).

.. image:: img/010-place.png
   :width: 600

Findings: the forward ranking adds 29% to the cells and 21% to the flops,
and in the outline of the freeze the block starts at 63% utilisation, not
52%. The tap RAM's read data needs a register before the burst tables. Not
run: the clock tree and everything after it.
