Run 020: the ECO stage again on run 019's routed database, buffers before swaps
=================================================================================

``make signoff`` of commit ``8fb68f5`` in a copy of run 019's build folder
(1 h 27 min). The commit changes only ``flow/lib/eco.tcl`` against run 019's
``cd45b25``: the ECO stage's slew repair inserts every buffer before it
swaps any driver. Every other stage input has the same content, so make's
stamps took synthesis to detailed route from run 019 and ran the ECO stage,
the finishing, the views, the IR analysis, the sign-off run and the own
checks again. This is a restart from the stage that changed, not a clean
checkout: the databases up to detailed route are run 019's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
     - other
   * - placement to detailed route
     - as run 019
     - 
     - 
     - 116,877
     - detailed route +5.1 ps, hold -9.8 ps
   * - ECO stage (extracted)
     - +25.6
     - 0
     - +4.9
     - 117,027
     - two setup rounds (+15.9, +30.1 ps on their reading), 24 slew repairs, none stopped; 51 min, 729,663 um
   * - sign-off, SS, mode ``func``
     - +25.6
     - 0
     - +4.9 (FF)
     - 111,394 placed
     - SIGNOFF FAIL with the pending list of ``8fb68f5``; SIGNOFF OPEN with that of ``0653433`` (below)

ECO stage
---------

The setup rounds read as in run 019 (+15.9 and +30.1 ps). The slew repair
found the same 24 nets and made all 24 repairs: 11 buffers (ten midway on
one-load nets whose pins lie 70 to 124 um apart, among them the
``sum_increment`` nets, and one at a driver without a larger size) and then
13 driver swaps::

    slew: 24 nets repaired, 0 left (); 8 nets with a pin over 320 ps on the estimate (...)

The summary's eight nets are the reading that the stage's comment names as
not understood: the new nets' load pins read the slew that they had before
their buffer. Hold repair leaves +6.0 ps. After the reroute of 111,391
signal nets the stage's extraction reads +25.6 ps: the reroute lost 4.5 ps.

Sign-off
--------

``signoff run signoff/jmd.toml -j 12 --record`` on the finished database,
with the commit's pending list (which still described run 017)::

    FAIL  electrical   13 of 19 items passed
            fail pending/slew/func/SS: nothing fails under the pending row jmd:electrical:slew/func/SS: remove the row
            (and the five other slew rows)
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row jmd:slack:setup/func/SS: remove the row
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/TT/core_clk: 0.072099 ns (at most 0.0588), u_tap_in.hold_data[0]$_DFFE_PP_/CLK
                 at 0.3387, mean 0.2666; 80 of 228 port registers over
            fail port_skew/func/FF/core_clk: 0.069766 ns (at most 0.0588), 80 of 228 port registers over
            fail port_skew/func/SS/core_clk: 0.076826 ns (at most 0.0588), u_tap_in.hold_data[0]$_DFFE_PP_/CLK
                 at 0.4382, mean 0.3614; 82 of 228 port registers over
    SIGNOFF FAIL jmd (not signed off): 24 passed; failed: slack, clocks, electrical

Slew passes at every corner in both modes: worst ``_120505_/A`` at
318.3 ps at SS (1.7 ps inside the limit; a flop output with five loads,
which the step's 288 ps threshold did not reach before the reroute), 266.7 ps
at TT and 266.1 ps at FF. Setup passes at every corner (SS +25.6 ps on
``final_merge`` to ``merge_keys[224]``, TT +124.1, FF +162.5 ps) and hold too
(SS +14.7, TT +9.5, FF +4.9 ps); mode ``shift`` +2.99 ns. Clock pin slew
27.6 ps at TT; clock skew 143.5 ps and mean insertion 361.4 ps at SS. The
one sign-off miss is the port skew of run 019's tree, on the late side at
all three corners (``runs/019-eco-slew.rst``). Power 81.1 mW at TT; static
IR 0.91% (6.4 mV); 729,664 um of wire, 1,197,435 vias, 0 DRC. The bench,
coverage, mutants, gate-level simulation, equivalence, LVS, DRC, exceptions
and views pass.

Own checks: 64 passed, 0 failed, with the listed misses. Placed instances
111,394, SLVT 13.8%, 70.2% of the core finished. ``rc_fit`` passes on every
layer (M7 C +1.3%, every layer within 1.3%). ``groute_cap``: 71.4% of 8,777
nets (clock nets 80.1%). ``stage_margins``: the tree +22.1 ps and global
route +3.7 ps hold; placement +51.3 ps lies outside the band.

The pending list written from this outcome
------------------------------------------

Commit ``0653433`` replaces the pending list with this run's outcome: the
three port-skew rows and the project's own rows ``utilisation``,
``groute_cap`` and ``stage_margins``; the setup, slew and ``rc_fit`` rows
go. ``signoff run signoff/jmd.toml -j 12 --out build/signoff/jmd-verdict``,
run afterwards on this run's finished database in the same folder with that
commit checked out (the flow files unchanged), gives the verdict below.
It is a second sign-off run on the same databases, not a new build.

::

    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.076826 ns (at most 0.0588), u_tap_in.hold_data[0]$_DFFE_PP_/CLK
                 at 0.4382, mean 0.3614; 82 of 228 port registers over [open: ...]
            fail port_skew/func/TT/core_clk: 0.072099 ns (at most 0.0588), ... [open: ...]
            fail port_skew/func/FF/core_clk: 0.069766 ns (at most 0.0588), ... [open: ...]
    SIGNOFF OPEN jmd (not signed off): 27 passed; open: clocks; not applicable: lock, frozen,
                 antenna, rebuilt, levels, faults

Every other check passes, electrical and slack included. ``make
own-checks`` with that commit on the same databases: 64 passed, 0 failed,
with ``utilisation``, ``groute_cap`` and ``stage_margins`` listed. The block
is not signed off: the port skew is open at all three corners.

.. image:: img/020-final-cells.png
   :width: 600

Not run
-------

No ``make signoff`` of ``0653433`` from a clean checkout was run: runs 017
and 018 of one flow parted at global route, so such a run
would have to be read on its own outcome, and it would take about two and a
half hours.
