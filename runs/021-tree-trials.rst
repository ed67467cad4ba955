Run 021: three trials of the tree's construction on run 019's placement
========================================================================

Trials of the clock-tree stage and global route, each in a copy of run
019's build folder (``make groute`` with one flow file changed, so that
make's stamps took synthesis to placement from run 019). They decided the
tree change of commit ``cc79760``. None went beyond global route.

Diagnosis
---------

Run 020's one sign-off miss was the port skew: 82 port registers 60 to
77 ps late at SS, the worst ``u_tap_in.hold_data[0]``, which the tree
stage's report had put 21.1 ps late. Its clock path at sign-off::

     13   43.6   16.7   22.0 1424.9 ^ clkbuf_6_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
      2    2.0   22.6  125.3 1550.1 ^ clkbuf_leaf_808_core_clk/Y (BUFx8_ASAP7_75t_L)

against 30.4 fF and 70.2 ps on the tree stage's estimate. The buffer stood
at (93.0, 21.3) um, beside the tap RAM's east edge, and its 13 leaves at x =
4 to 17 um, west of the RAM: 107 um of bounding box, 199 um routed (M4 89,
M5 92 um), round the RAM, whose M1 to M4 are blocked. The same held on run
020's whole tree: of the clock nets, the longest detours were
``clknet_6_5__leaf`` (99 um box, 212 routed), ``clknet_leaf_110`` (24, 134)
and ``clknet_6_0__leaf`` (107, 199), every one driven from x = 93 to 96 um.
Global route's estimate on run 019's ``7_groute.odb`` already put
``u_tap_in.hold_data[0]`` 80.3 ps late (sign-off 76.8 ps), so the detours
are decided at global route, and that stage judges a change of the tree.

The tree builder placed those buffers there, not the legaliser: a copy of
the stage script stopped straight after ``clock_tree_synthesis`` on run
019's placement read 30 buffers over 30 um from the centre of their loads,
and 30 again after ``detailed_placement``. On the stage's saved databases
(``scripts/clock_buffer_spread.tcl``, distance from the centre of each
buffer's loads, buffer position, load centre, loads; database paths shortened)::

    == run 019 6_cts.odb: 927 clock buffers, 29 over 30 um from their loads' centre
       123.3 clkbuf_6_21__f_core_clk 95.9,85.2 14.3,126.9 13
       111.3 clkbuf_6_23__f_core_clk 95.8,57.9 61.4,134.8 10

The builder's obstruction handling moves each branch point that falls on a
macro (``CTS-0201 5 blockages from hard placement blockages and placed
macros will be used``) to the macro's edge; with the matched-filter and tap
RAMs stacked from y = 2.2 to 133.7 um at x = 40 to 92 um, the branch points
of the west half ended in one column east of them. With
``-no_obstruction_aware`` the builder leaves them where the tree puts them,
over the RAMs too, and the legaliser moves them to the nearest free site
(trial 021b's tree stage)::

    == trial 021b 6_cts.odb: 927 clock buffers, 2 over 30 um from their loads' centre
        38.6 clkbuf_1_1_0_core_clk 146.5,74.9 180.7,79.4 2
        31.1 clkbuf_1_0_0_core_clk 93.2,75.5 64.6,73.0 2

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change on run 019's flow
     - tree stage WNS (ps)
     - tree stage worst port register (ps)
     - global route WNS (ps)
     - global route worst port register (ps)
   * - run 019
     - none
     - -64.5
     - +42.9
     - +22.9
     - +80.3
   * - 021a
     - ``-no_obstruction_aware``
     - -2.1
     - +11.4
     - -11.1
     - +54.7
   * - 021b
     - as 021a, and ``detailed_placement`` straight after the builder
     - -1.1
     - +11.4
     - -49.5
     - +31.1
   * - 021c
     - as 021b, and the nets above the leaves on M5 to M7
       (``set_routing_layers -clock M5-M7``)
     - -1.1
     - +11.4
     - -65.8
     - +49.9

The port-register figures are ``scripts/port_clock_skew.tcl`` on each
stage's database (placement estimate at the tree stage, global-route
estimate after global route), against the mean over all core_clk
registers, as sign-off takes it. The tree stage's late-port step moved 60
registers in run 019 and none in the trials: no port register stood 25 ps
late there.

021b keeps the steps after the builder on legal positions (they ran on
unlegalised ones in 021a) and reads the port registers closest to
sign-off's bar. Its global-route miss is one launching register,
``u_search.u_expand.keys[95]``, whose branch still crosses the
matched-filter RAM (``clkbuf_5_12_0`` 88.6 ps, ``clkbuf_6_25__f`` 91.0 ps
on the estimate); global route repairs to an aim of 60 ps and the ECO stage
to 30 ps on the extraction. 021c forced every net above the leaves up to
M5 to M7: the top of the tree then ran longer (``clkbuf_2_1_0`` 80.9 ps
against 50.4) and both figures got worse, so it is not in the flow.

Commit ``cc79760`` takes 021b. Congestion after 021b's global route (0
overflow; 27.17% of the resources used, 27.32% in run 019):

.. image:: img/021-congestion.png
   :width: 600

Not run
-------

No trial went to detailed route or sign-off; run 022 builds the commit from
a clean checkout.
