Run 010: forward ranking, trial placement in the outline of the freeze
=======================================================================

The RTL with forward ranking (branch ``rtl-forward``) on the flow of commit
``a053f68``, synthesis to placement in a build folder of its own, with
``flow/jmd/floorplan.tcl`` changed for the new buffers: the outline of the
freeze held at 233.28 x 146.88 um of core, and the two matched-filter
buffers, now fakeram_256x128 (16.72 x 84 um), side by side on the tap RAM
with a 18.4 um channel between them, all three facing east. The flow's
estimate fixes of commit ``3dc4999`` were not in it.

Three RTL states were placed. The first (``4ac43ed``) read the matched-filter
buffer's data straight into the deferred-cost tables, and placement left
-131.2 ps on ``u_mf_ram1`` to ``u_search.base[57]``. The second
(``9946068``) reads the first symbol word a cycle earlier and builds the
tables from registers. The third (``b96f793``) also registers the tap RAM's
read data before the burst tables; it is described below, with the second
placed again on the same flow.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (RTL of the freeze)
     - run 010, ``4ac43ed``
     - run 010, ``9946068``
     - ``9946068``, flow of ``716b103``
     - ``b96f793``, flow of ``716b103``
   * - cells from synthesis
     - 70,836
     - 91,368
     - 91,572
     - 91,572
     - 92,545
   * - flops
     - 11,954
     - 14,334
     - 14,511
     - 14,511
     - 14,770
   * - utilisation at the floorplan
     - 51.8%
     - 63.2%
     - 63.4%
     - 63.4%
     - 63.9%
   * - placed cells
     - 75,352
     - 101,880
     - 101,575
     - 105,572
     - 105,444
   * - utilisation after placement
     - 53.1%
     - 66.2%
     - 66.2%
     - 67.1%
     - 67.4%
   * - setup WNS after placement
     - -31.2 ps
     - -131.2 ps
     - -52.2 ps
     - -126.7 ps
     - -122.9 ps
   * - setup TNS after placement
     - -0.44 ns
     - -7.27 ns
     - -1.81 ns
     - -27.94 ns
     - -11.53 ns

Worst path of each group after placement (``9946068``, flow of ``a053f68``):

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

Word register before the burst tables
-------------------------------------

The search now takes each of words 10 to 13 of the tap slot into a word
register as it is read, and the burst word, lag partials and tail correlation
sets load from that register a cycle later (``b96f793``). The search enters
RUN at a step's first cycle once the last word has landed, and the wait for
that cycle takes up the extra one, so the bench still takes 1,000 cycles a
burst. The matched-filter buffers' read data already went only into
registers (``symbol_word``, ``parent_symbol_word`` and, through a 2:1 select,
``issue_z``), and so did the sample RAM's into the MAC operands.

This state was placed on the flow of ``716b103``, which has the estimate fixes
of ``3dc4999``, so ``9946068`` was placed again on that flow to compare like
with like. That placement stopped at the scan stitch, since chain 3's stripe of
the die held no flop that a reset loads; for this comparison only, the chain
was let end on its last flop, which does not touch the functional paths. The
two run 010 columns before them are from the flow of ``a053f68``.

Worst path of each group after placement, both on the flow of ``716b103``:

.. list-table::
   :header-rows: 1

   * - group
     - ``9946068``
     - ``b96f793``
   * - search merge
     - -71.9 ps
     - -44.0 ps
   * - search sort
     - -48.9 ps
     - -53.0 ps
   * - search other
     - -126.7 ps
     - -119.7 ps
   * - matched filter
     - -10.5 ps
     - 13.2 ps
   * - soft unit
     - -19.7 ps
     - -28.4 ps
   * - into SRAM
     - 155.2 ps
     - 258.2 ps
   * - from SRAM
     - -113.8 ps
     - 559.7 ps
   * - from ports
     - -45.4 ps
     - -31.3 ps
   * - to ports
     - -8.7 ps
     - -104.0 ps

.. code-block:: text

   9946068  from SRAM      -113.8 ps  u_search.tail_set_low[215]$_DFF_P_/D
   b96f793  from SRAM       559.7 ps  u_soft.u_trace.g_bank[0].g_pointer[9].held[1]$_DFF_P_/D
   b96f793  search other   -119.7 ps  u_search.parent_deferred[31]$_DFF_P_/D
   b96f793  to ports       -104.0 ps  s_axis_tap_tready

No path from a macro is now near a violation. The path through the
butterflies, from ``tap_word[192]`` to ``tail_set_low[70]``, still reads
-52.1 ps over its two levels of 17- and 18-bit additions in small cells. The worst endpoints are
``u_counters.clipped[31]`` (-122.9 ps, from ``u_soft.ev_clipped[0]``, in no
group of the report) and the lookup stage's ``parent_deferred`` (-119.7 ps
from ``issue_first``, -126.7 ps with ``9946068``), neither a macro read nor a table
build. ``s_axis_tap_tready`` at -104.0 ps runs from the core reset
synchroniser through the reset's buffer tree to its port.

A fourth state (``e876167``) built the lag table and the tail correlation
sets in place over two cycles, the spread ``p``, ``q``, ``m`` and ``n`` of a
word first and the butterfly on the registers next. It took the butterfly
path only to -19.7 ps, and in its placement the lookup stage read -286.6 ps
(``phase`` to ``parent_deferred``, across about 200 ps of buffered wire), with
TNS at -61.14 ns. It was reverted (``deef8f9``).

.. image:: img/010-place-b.png
   :width: 600

Findings: registering the tap RAM's read data takes the "from SRAM" group
from -113.8 to +559.7 ps and TNS from -27.94 to -11.53 ns on the same flow,
for 259 flops and no cycles. WNS after placement moves only from -126.7 to
-122.9 ps, since the lookup stage and the clipped counter are as bad. The
scan stitch of ``flow/lib/stitch.tcl`` can fail on a placement, as it did on
``9946068``, when one stripe of the die holds no reset-loaded flop.
