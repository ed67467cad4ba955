Run 013: the forward-ranking RTL to the tree stage
==================================================

``make signoff`` in a fresh clone of commit ``c5976b2`` with an empty build
folder, stopped during global route once the tree stage's reading was in.
It is the first run of the forward-ranking RTL past placement.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
     - utilisation
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 14,770 flops, 164 clock gates
     - 63.9% of the core (cells and macros)
   * - placement
     - -122.9
     - -11.53
     - +28.2
     - 109,805
     - 67.4%
   * - clock tree, after repair_timing
     - -32.5
     - n/a
     - n/a
     - n/a
     - n/a
   * - clock tree, after legalisation
     - -426.0
     - -19.41
     - -5.7
     - 117,659
     - 71%

Placement equals run 010's reading of ``b96f793`` to the picosecond: the
flow repeats exactly. The three worst paths after placement:

* ``u_soft.ev_clipped[0]`` to ``u_counters.clipped[31]``, -122.9 ps: the
  event register drives the counter across the die through two buffers
  (153 ps to the first gate), and synthesis built the 32-bit add as a chain
  of eleven OR3 gates, 680 ps from the first to the last;
* ``u_search.issue_first`` to ``parent_deferred[31]``, -119.7 ps: the
  select of the group read reaches the table lookups through 650 ps of
  decode and buffers, and three long wires on the way cost about 360 ps;
* ``u_core_rst_sync.stage[1]`` to ``s_axis_tap_tready``, -104.0 ps: the
  ready output waits for the core reset's buffer tree, six levels and
  470 ps, before its own gate.

The tree stage's repair brought setup to -32.5 ps. Hold repair then added
4,509 buffers, 4,137 of them in front of a scan input (``SI``), and the
legalisation that followed moved cells up to 32.0 um and added 9% of wire
(HPWL 668,634 to 729,790 um). Setup fell to -426.0 ps, on the soft unit's
beat control (``u_soft.beat[0]`` to ``llr_data``), whose gates ended on
xp33 cells at 140 to 280 ps of slew. The cause is the cell padding: each
cell was legalised with one free site on each side, so at 67% of the core
the padded cells held about 94% of the sites, and the new cells could only
be placed by pushing others away. Run 008's tree stage, with the RTL of the
freeze at 56%, added 1% of wire in the same step.

.. image:: img/013-cts.png
   :width: 600

Placement density after the tree stage (red is full). The run was stopped in
global route's repair, since a -426 ps reading gives no figure worth
routing.

Trial on this run's placement
-----------------------------

The tree stage again on this run's ``5_place.odb`` with no cell padding
(JMD_PADDING = 0 in a trial clone, otherwise the files of ``c5976b2``):

the same 4,509 hold buffers, legalised with 1% more wire instead of 9% and
the same 32 um largest move, left setup at -50.6 ps (TNS -0.48 ns) and hold
at -4.5 ps, against -426.0 ps with the padding. The 18 ps between
repair_timing's -32.5 ps and that reading is what legalising 4,509 cells at
71% still costs.

What followed
-------------

The three placement paths are fixed in the RTL (``2af3909``, plan section
"RTL freeze"), and the flow legalises without padding (``flow/jmd/setup.tcl``).
Both go into run 014.
