Run 012: ECO stage with an early launch for final_merge, stopped
================================================================

The ECO stage of commit ``6a30243`` on run 008's detailed route, in a
folder of its own, with the flow SDC of run 008 (without the 16-load limit,
which the routed database was not built for). Its block step moved the
ungated registers that launch a failing path, with 100 ps more slack at
their input, from their delay buffers to the leaf:

.. code-block:: text

   u_search.final_merge$_SDFF_PP0_ on the leaf: output slack -85.0 ps, input slack 508.1 ps
   1 ungated registers moved from their delay buffers to the leaf
   before repairs: setup WNS -58.3 ps, hold WNS -8.6 ps
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   repair stopped: repair_timing: GRT-0703
   Error: eco.tcl, 112 merge_spef: 1 changed nets have no estimate, first ['net24072']

The move took the worst path from -85.0 ps to -58.3 ps on the extraction.
The setup repair then stopped in the global router, which had no segment at
the moved clock pin of the leaf net, and the net that the repair had begun
had no estimate, so the merge of the parasitics stopped the stage. Ending
and restarting the incremental global route after the move did not help.

The move went to the tree stage instead (commit ``2fe2de1``), where no net
is routed yet. On run 011's tree it took six registers, ``final_merge`` and
the soft unit's ``state`` among them, and the stage's WNS from -36.7 ps to
-1.3 ps before its repair. Not run: anything after the failed repair.
