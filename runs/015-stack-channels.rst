Run 015: the forward-ranking RTL with logic channels between the path-stack macros
===================================================================================

``make signoff`` of commit ``edc9fd1`` in the main checkout with an empty
build folder. Synthesis and scan ran before the floorplan change was
committed, from inputs of identical content (the stamps hold their hashes).
``make`` was started with ``ROUTE_THREADS=8`` and restarted at detailed route
without it, so that detailed route and the ECO stage ran at the default of
14 threads; the stages before them run at 4 threads whatever that variable
says, so the run is the one that a plain ``make signoff`` makes.

The one change against run 014 is in the floorplan: the gaps between the
path-stack macros widen from 14.04 to 18.36 um. With 14.04 um the macros'
halos (1.08 um each side) left rows of 11.88 um, which ``cut_rows`` removes
as narrower than the 14.04 um minimum, so the two channels that the plan
calls logic channels held no cells in runs 004 to 014: about 2,360 um2 of
the core, black in run 014's density map. With 18.36 um the rows stay, and
the core's rows hold 22,869 um2. Run 014 also used the files of
``1ffdb98`` for global route only; here every stage has them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
     - other
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 14,797 flops
     - 63.7% at the floorplan
   * - placement
     - +4.1
     - 0
     - +31.5
     - 107,781
     - 66.3%, HPWL 520,546 um (run 014: 579,096 um)
   * - clock tree
     - -91.7
     - -1.58
     - +1.1
     - 115,488
     - 4,322 hold buffers
   * - global route, before repair (plain estimate)
     - -489.8
     - -76.90
     - -45.6
     - 115,488
     - 0 overflow after 12 extra iterations, 873,910 um
   * - global route (guide estimate)
     - -22.7
     - -0.03
     - -0.7
     - 116,142
     - 501 hold buffers
   * - detailed route (extracted)
     - -53.9
     - -0.08
     - -10.3
     - 116,142
     - 0 violations after 59 min, 710,200 um
   * - ECO stage (extracted)
     - -8.5
     - -0.02
     - +0.5
     - 116,243
     - 0 violations after 57 min, 709,985 um
   * - sign-off, SS, mode ``func``
     - -8.5
     - -0.02
     - +0.5 (FF)
     - 110,610 placed
     - SIGNOFF FAIL, 24 checks pass

Placement
---------

Against run 014 (-51.2 ps, TNS -5.19 ns) placement meets setup with the
margin of 45 ps to spare: the channels take cells of the search's merge
network beside the path-stack pins, and the placement's wire falls by 10%.

.. image:: img/015-place.png
   :width: 600

Clock tree
----------

The stage's setup repair reached its margin (+14.0 ps against 15 ps), and
its hold repair then put 4,322 delay cells in. Legalising them moved cells
(HPWL +3.5%), and the stage ended at -91.7 ps on ``tap_word[64]`` to
``tail_set_high[17]``: an HB4xp67 of 140.9 ps sits on the register's output
net ahead of the whole cone, and the register's leaf buffer is 82 ps slow, so
it launches 85 ps after the capturing register. The next worst are the soft
unit's ``value_offset`` to ``restored`` (-75.7 ps). Global route's repair
took both out.

Global route
------------

With M4 to M7 at 0.10 global route ended without overflow after 12 extra
iterations (run 014: 25), with 873,910 um of wire (run 014: 940,607 um).
Before repair the plain estimate reads -489.8 ps on the search's sort
network (long nets not yet buffered); after repair the guide estimate reads
-22.7 ps on ``decoded_last`` to ``issue_single[131]`` and -7.2 ps on
``head_state`` to ``parent_deferred``, two endpoints in all (run 014:
-157.3 ps, TNS -3.75 ns). The congestion is highest round the first
path-stack macro and along the matched-filter RAM column.

.. image:: img/015-congestion.png
   :width: 600

Detailed route
--------------

Violations fell from 47,494 after the first iteration to 10,120, 8,181, 460
and 61, and to 0 after 59 minutes at 14 threads. The routed wire is
710,200 um: M2 117,872, M3 219,354, M4 146,675, M5 100,906, M6 103,520 and
M7 21,871 um. On the stage's extraction setup reads -53.9 ps on six
endpoints. The worst is ``decoded_last`` to ``issue_single[131]`` again:
the register's buffered net of 40 fF and 15 loads reaches its far
NOR2xp33 input 185 ps after the buffer switches, where global route read
the path at -22.7 ps.

ECO stage
---------

The stage repaired on the detailed route's extraction in three setup rounds
(-50.6, -35.0 and -13.8 ps with the extraction read again) and one hold
round (36 hold buffers, hold +1.4 ps, no hold cell below 5 ps of setup
slack, no net closed), buffered no output port, and routed every signal
net again along the kept guides: 48,049 violations after the first
iteration, 0 after 57 minutes, 709,985 um of wire. On its own extraction
setup reads -8.5 ps on two endpoints (TNS -16.8 ps), both ``decoded_last``
to ``issue_single``, and hold +0.5 ps. On the worst, the last gate,
a NOR2x1, drives 15.5 fF of wire to one buffer ahead of the register
(57.0 and 60.5 ps): the capturing register stands far from its cone.

Sign-off
--------

``signoff run signoff/jmd.toml -j 12 --record`` on the finished database::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 52 pins over; worst fanout_buffer_104654_0_5/A 0.7513 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.008516 ns (at least 0), u_search.decoded_last$_DFF_P_/QN to
                 u_search.issue_single[131]$_SDFF_PN0_/D; 2 of 31876 endpoints miss, by 0.01685 ns in all
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.059731 ns (at most 0.0588), u_counters.drops[17]$_SDFF_PP0_/CLK
            fail slew/func/TT: 115.11 ps (at most 60), u_search.u_expand.sum_valid[4]$_DFF_P_/CLK; 4 of 14797 pins over
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M1: 2 ... _064058_ and _064059_ at 68.675 61.511 um
    SIGNOFF FAIL jmd (not signed off): 24 passed; failed: routing, clocks, electrical; open: slack

Everything else passes: hold (+0.5 ps at FF, +14.3 ps at SS), setup at TT
(+121.6 ps) and FF (+169.9 ps), shift setup (+2.89 ns at SS), the
gate-level simulation, equivalence, the RTL comparison, LVS, DRC, the
bench (1,000 cycles a burst), coverage (100%), mutants (90% and 90%),
static IR (0.91%, 6.4 mV, at 80.2 mW) and the views. Clock skew reads
133.4 ps and mean insertion 341.4 ps at SS. Sign-off's setup figure is the
ECO stage's own, -8.5 ps on the same two paths.

The misses and their causes:

* Setup, -8.5 ps on ``decoded_last`` to ``issue_single``: the capturing
  register stands far from its cone (the last NOR2x1 drives 15.5 fF to one
  buffer), and ``decoded_last``'s buffered net of 39 fF and 15 loads adds
  96 ps.
* Slew, 52 pins at SS, 46 at TT and 36 at FF, all on the ``test_mode``
  fan-out: the tree, global-route and ECO stages repaired slew with the test
  pins held at 0, and ``repair_design`` skips constant nets. On this run's
  finished database it changes nothing with the pins held, and with them
  free it puts 11 buffers on 5 nets and leaves no pin over. Commit
  ``4778bf0`` frees the pins in those stages, as placement already did.
* Clock slew at TT, 4 pins on one clock-gate clone's net (115.1 ps), and
  port skew at SS, ``u_counters.drops[17]`` 0.9 ps over: not yet diagnosed.
* Two M1 spacing violations inside cell ``_135462_`` between the wire on its
  C pin and its output net, where both routes of the router ended with 0
  violations.

Own checks (``scripts/own_checks.py``): 64 passed, 0 failed, with
``utilisation``, ``rc_fit``, ``groute_cap`` and ``stage_margins`` failing
as listed in ``signoff/pending``:

* placed instances 110,610 (at most 121,000), 69.8% of the core in cells and
  macros, SLVT 14.6%; scan shift through all 8 chains and the reset
  simulation pass.
* ``rc_fit``: M3 to M6 capacitance 5.2, 7.7, 14.1 and 15.6% below the
  extraction with the fit of run 007; M2 and M7 within 1.4%, resistance
  within 0.1%. Fitted again from this run (commit ``c37e6b8``).
* ``groute_cap``: 72.1% of 8,548 nets over 20 um within 10% (clock 79.5%,
  signal 71.6%), against 90%.
* ``stage_margins`` with the margins of run 006: placement +32.4 ps, tree
  +98.2 ps and global route +74.2 ps pessimistic (0 to 30 allowed). The
  margins derived from this run are in ``flow/jmd/margins.tcl`` (placement
  28, tree -68, global route 1 ps), apart from the repair aims, which keep
  45, 15 and 60 ps.

``runs/signoff.csv`` holds this run's figures.

The finished block without its power grid, signal wires and fill:

.. image:: img/015-final-cells.png
   :width: 600

Trials on this run's databases
------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - reading
     - outcome
   * - global route at the platform's 0.25 on M4 to M7
       (``scripts/groute_check.tcl`` on the tree stage's database)
     - 41 overflowing gcells after 30 extra iterations (M4 22, M2 10, M6 7),
       947,711 um of wire, -463.1 ps before repair
     - not taken: the block's 0.10 stays (``flow/jmd/layers.tcl``)
   * - the tree stage repairs setup again after its hold buffers are
       legalised (the stage run again on this run's placement, then global
       route)
     - tree stage +18.9 ps (TNS 0, hold -10.1 ps), one buffer removed and 14
       cells resized; global route -65.4 ps (TNS -0.69 ns) on
       ``tap_word[64]`` to ``tail_set_high[17]``, against -22.7 ps
     - not taken: the tree stage reads better and global route worse

Not run
-------

The stage-margin, RC and slew changes that this run led to (commits
``4778bf0`` and ``c37e6b8``) have no full run yet, and no ECO was run on
this run's routed database for its last misses.
