Mutant survivors
================

The sign-off's mutant check changes one bit of the RTL at a time and runs
the testbench on each change. A change that no port can show, under any
input, cannot be caught by a better test, and the check's own proof does not
always settle such a change within its time limit on a design of this size.
The survivors below were each examined against the RTL at M = 12. Six change
nothing at the ports, and one moves the first soft beat by one cycle, which
the interface leaves open.

On the RTL with forward ranking the check catches 27 of 30 drawn mutants and
18 of 20 control mutants. Its five survivors are in the list below
(``u_sort2``, ``g_clean[14]``, ``u_metrics``, ``buffer_landing`` and
``g_group[4]``), in the sort network, the list merge and the soft unit,
which the forward ranking left as they were. The draw on the RTL with the
tap word register (``b96f793``) catches the same 27 of 30 and 18 of 20 and
leaves the same five. So does the draw on the RTL with the placement-path
fixes (``2af3909``: registered read selects, the ``CLIPPED`` carry and the
ready outputs' reset gate). The ``srch_z_rd`` row is from the RTL of the freeze.
That read enable is now ``srch_mf_rd``, with other terms, and no draw has
changed it yet.

Equivalent changes
------------------

The search sorts each group's children with the padding entries of the
missing fourth parent (keys of all ones) at places 12 to 15, and an invalid
child has a metric of all ones, above every valid one. Every compare-exchange
and every clean therefore leaves the valid keys and their places as they
were whenever it only trades one invalid key for another, and normalisation
writes every invalid slot as parent 0, pair 0 and metric 65,535, whatever the
key's lower bits.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - why no port shows it
   * - ``u_pair_clean.g_clean[2]``: an equal leaf of the compare stuck at 0
       (``jmd_search_greater``, ``level_equal``)
     - The compare's result can only fall when an equal input falls.
       Place 2 of the even group's list meets place 13 of the odd group's,
       which is always padding, so the result is 0 with or without the
       change.
   * - ``u_sort2``: bit 3 of element 14 inverted on the way through the
       exchange with element 6 (``jmd_search_network``, level 3)
     - Element 14 is padding at that level and element 6 never exceeds
       it, so the changed path is always taken. It turns the padding key's
       place-in-group bit from 1 to 0, and the key stays invalid.
   * - ``u_pair_clean.g_clean[14]``: swap stuck at 1
       (``jmd_search_merge``)
     - Place 14 of the even list is padding, so the swap is 1 anyway unless
       place 1 of the odd list is invalid too. The change then keeps one
       invalid key instead of another.
   * - ``u_metrics``: bit 15 of the default of the slot lookup inverted
       (``jmd_soft_metrics``)
     - The default is used only when the slot field is 0, which marks a
       pass with no candidate for the other bit value (otherwise the field
       is 1 to 11). The soft-bit stage then takes the pass's offset or the
       clip value and never reads the looked-up metric.
   * - ``u_search.srch_z_rd``: the state term stuck at 1
       (``jmd_search``)
     - The search also reads the z buffers while idle or loading. Their
       data is captured only at a step's issue, which always follows its
       own read, and a matched-filter write keeps the address and data of
       its cycle, so only the RAM pins change while idle.
   * - ``u_buffer.g_group[4]``: the enable of entry 12 without
       ``group_write`` (``jmd_soft_buffer``)
     - The entry loads the group's data register whenever the group's slot
       register holds 12. Both registers load together at every write to
       the group, so the entry takes the value it was just given. After a
       write that a core reset blocked it takes that write's data, but the
       next burst writes every entry before reading it.

Timing only
-----------

``u_soft.buffer_landing`` with its reset term stuck, so that it never rises
(``jmd_soft``), lets the soft unit leave its drain state one cycle before the
last buffer write lands. That write is always the soft bits of position 60,
which beat 28 reads, so every beat keeps its data and the burst leaves one
cycle earlier. The interface states no latency from the inputs to the first
soft beat, so no test written from it can see the change, and the bench does
not pin the present latency.

Faults outside the draw
-----------------------

The bench also catches these one-line faults, which lie outside the check's
draw:

* ``jmd_mf``: the count of the queue to the search without its reset. A
  core reset then leaves the matched-filter bursts that waited for the
  search in the queue, and the search decodes them after the reset. Run
  ``core_reset`` resets the core with the sink stalled and every stage
  holding a burst (two bursts in the queue), and fails on the first burst
  out that no record begun after the reset accounts for.
* ``jmd_csr``: the read response flag reset to 1, so that ``rvalid`` rises
  after each AXI reset with no read accepted. Every run checks at each AXI
  edge that ``rvalid`` answers an accepted read and ``bvalid`` an accepted
  write address and write data, and fails at the first edge after the
  power-up reset. The write response flag reset to 1 fails the same way on
  ``bvalid``.
