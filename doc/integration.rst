JMD integration notes
=====================

JMD is a flat hard block of 237.60 x 151.20 um on ASAP7 with eight fakeram
macros, two clocks, two asynchronous resets and eight scan chains. These
notes are for the chip team that places it: where its pins are, which
layers it takes, how it is powered, clocked, reset and tested, and which
views it comes with. Ports, formats and registers are in the JMD interface
document, and the design itself in the JMD plan.

Figures below name the run that made them: run 037, the layout of the
current RTL, constraints and flow (``make signoff`` of commit ``82ef047``
from a clean checkout).

.. figure:: ../runs/img/037-final-cells.png

   The finished block of run 037 without its grid, signal wires and
   fill:
   the sample RAMs at the west edge, the tap RAM on the south edge with the
   two matched-filter RAMs side by side above it, and the three path-stack
   RAMs east of centre. Written by the finished stage as
   ``final_cells.png``.

Pins
----

Every pin sits on the die edge of its interface, on the kit's track grid,
as a 0.024 x 0.084 um shape: on M4 on the west and east sides and on M5 on
the south and north sides. The block must therefore be placed with its
origin on the 0.048 um M4 and M5 track pitch, or the router finds no access
point on the pins. The floorplan spreads each side's pins evenly over the
stretches of edge that face logic, so a side leaves out what lies behind a
macro flush with it. Within a group, bus bits run in ascending order.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pins, in order
     - positions (um)
   * - west
     - M4
     - from the south: ``s_axis_tap_tdata[0..63]``, ``tlast``, ``tready``,
       ``tvalid``, then ``s_axis_smp_tdata[0..63]``, ``tlast``, ``tready``,
       ``tvalid``
     - y = 1.2 to 32.1 and 121.8 to 150.0, about 0.43 apart (the sample RAMs
       lie between)
   * - east
     - M4
     - from the south: ``m_axis_llr_tdata[0..31]``, ``tlast``, ``tready``,
       ``tuser[0..7]``, ``tvalid``
     - y = 2.7 to 148.5, about 3.5 apart
   * - south
     - M5
     - from the west: ``axi_clk``, ``axi_rst_n``, then the ``s_axil_*`` pins
       in name order (``araddr``, ``arready``, ``arvalid``, ``awaddr``,
       ``awready``, ``awvalid``, ``bready``, ``bresp``, ``bvalid``,
       ``rdata``, ``rready``, ``rresp``, ``rvalid``, ``wdata``, ``wready``,
       ``wstrb``, ``wvalid``), ``core_clk`` between ``rdata[19]`` and
       ``rdata[20]``, and ``core_rst_n`` last
     - x = 1.8 to 54.9 and 93.9 to 215.4, about 1.7 apart (the tap RAM
       lies between); ``core_clk`` at 118.812, the middle of the side, and
       ``core_rst_n`` at 215.436
   * - north
     - M5
     - from the west: ``scan_en``, ``test_mode``, ``scan_in[0..7]``,
       ``scan_out[0..7]``
     - x = 7.5 to 230.1, about 13.1 apart

``core_rst_n`` enters 20 um from the core's south-east corner, because the
core reset gates ``m_axis_llr_tvalid`` at the east edge combinationally and
a pin at mid-south missed timing on that path. Positions are centres in
block coordinates and come from run 028's abstract. The floorplan script
places the pins, so they stay where they are as long as the outline and the
macro positions do.

Layers and keep-outs
--------------------

Cells and signal wires use M1 to M7. Signals are routed on M2 to M7 and
clocks on M4 to M7, and M1 holds only the cells' own shapes. M8 and M9 carry
the power grid and nothing else. The abstract therefore blocks M1 to M7
over the whole outline, pins included, and gives every M8 and M9 strap as a
shape of the ``VDD`` or ``VSS`` pin. M8 and M9 are open between the straps,
but the gaps are only 1.125 um wide, so the chip should route nothing across
the block.

The core sits 2.16 um inside the die on every side. That ring holds the
pins, the grid and the block's own wires but no cells, and the block needs
no halo beyond its outline.

Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal with ``VSS``. Its grid
has M1 and M2 rails, M5 and M6 straps at a 2.7 um pitch, M7 straps only
under M9 to carry the vias up, and M8 and M9 straps 2.0 um wide at a
6.25 um pitch per net, eight pairs for every 50 um. Each macro has M5 straps
over it that reach its M4 supply pins. The chip feeds the block from its
bump array through the M9 straps.

The static IR figure assumes one 16 um pad every 50 um per rail, the two
rails staggered by half a pitch in both directions, at these centres in
block coordinates:

.. list-table::
   :header-rows: 1

   * - rail
     - pad centres x (um)
     - pad centres y (um)
     - pads
     - feed points
   * - ``VDD``
     - 18.8, 68.8, 118.8, 168.8, 218.8
     - 25.6, 75.6, 125.6
     - 15
     - 135
   * - ``VSS``
     - 43.8, 93.8, 143.8, 193.8
     - 0.6, 50.6, 100.6, 150.6
     - 16, the south and north rows partly off the die
     - 48

The feed points are the points under each pad where an M9 strap of the rail
crosses an M8 strap of the same rail, since only there does the solver have
a node. The IR stage writes them from the floorplan's grid, and the sign-off
configuration holds them as its power sources, so a chip whose bumps sit
elsewhere must run the static IR analysis again.

The specification limits the block's static drop to 2% of the supply per
rail (14 mV at 0.7 V) at the workload's power. That is the share of the
chip's drop budget that the block takes, and the chip's own drop from the
supply to the bumps comes on top.

.. list-table::
   :header-rows: 1

   * - figure
     - run 037
   * - power at TT, workload of the bench
     - 80.6 mW (macros 48.8, clock 10.9, leakage 1.2 mW)
   * - static drop, ``VDD``
     - 0.47% (3.32 mV)
   * - static drop, ``VSS``
     - 0.91% (6.36 mV)

Clocks
------

``core_clk`` runs at 850 MHz (1.176 ns). ``axi_clk`` must be ``core_clk``
divided by two, made outside the block, with its rising edges aligned with
rising edges of ``core_clk`` at the block's pins. Every path between the
two domains is timed as synchronous and none is synchronised, so the block
needs that phase and nothing more: either rising edge of ``core_clk`` may be
the one that meets a rising edge of ``axi_clk``. Any skew between the two
pins adds to the paths between the domains. The block's constraints
declare ``axi_clk`` as a generated clock on its own port with ``core_clk``
as the source.

Inside, the ``axi_clk`` tree is padded at its root so that its mean
insertion matches ``core_clk``'s, and the port budgets count from the mean
clock arrival at the block's registers. The chip's clock tree should
deliver both clocks with the insertion that the timing views state:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``core_clk`` insertion in the views (ps)
     - 224.3 to 463.0
     - 171.7 to 377.8
     - 140.8 to 326.6
   * - ``axi_clk`` insertion in the views (ps)
     - 297.4 to 334.2
     - 216.3 to 240.6
     - 171.2 to 189.1
   * - mean insertion at the port registers, ``core_clk`` / ``axi_clk`` (ps)
     - 345.2 / 312.1
     - 254.3 / 226.9
     - 202.9 / 179.1
   * - clock to output in the views (ps)
     - 351.5 to 864.4
     - 263.2 to 618.5
     - 211.0 to 475.6

The insertion and clock-to-output figures are from run 037's views, and the
mean insertion from run 037's sign-off run.

Hold inside the block is met with +10.9 ps at FF in run 037, with the 10%
derate on the macros' hold checks (section Estimates); the worst path ends
at a scan input inside the search. That figure leaves little for any
difference between the block timed alone and the chip timed flat, so a
chip that times the block flat should check hold inside it again at FF.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous, and need
no alignment to the clocks. Each passes a two-stage synchroniser on its own
clock, which asserts and releases the domain's internal reset on clock
edges. Both must be applied at power-up with both clocks running, for at
least two cycles of the slower clock. ``axi_rst_n`` is the AXI4-Lite
interface reset, so the interconnect must reset the master side with it.

Either reset may also be applied alone, and the other domain keeps running.
The interface document gives the exact edges (JMD interface, section
"Resets"). In short:

.. list-table::
   :header-rows: 1

   * - reset
     - ports while it is active
     - what it clears
     - what it leaves alone
   * - ``core_rst_n`` alone
     - ``s_axis_smp_tready``, ``s_axis_tap_tready`` and
       ``m_axis_llr_tvalid`` low
     - every burst and record in flight and any part of a burst still to be
       sent (a cut burst is recognisable by its tag), and the counters
     - ``SCALE`` and ``CLIP``, which are in the AXI domain; the AXI4-Lite
       port keeps serving and reads the cleared counters
   * - ``axi_rst_n`` alone
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low
     - ``SCALE`` and ``CLIP``, back to their reset values, and any AXI4-Lite
       transaction in progress
     - the streams: traffic keeps flowing, and bursts whose matched
       filtering starts after the reset use the reset values

After a core reset each input stream discards beats until a start marker.
With ``test_mode`` at 1 the synchronisers are bypassed, so each reset input
acts on its domain directly.

Port budgets
------------

Input and output delays of the sign-off constraints, counted from the mean
clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - clock
     - input delay
     - output delay
   * - ``s_axis_smp_*``, ``s_axis_tap_*``
     - west
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - ``m_axis_llr_*``
     - east
     - ``core_clk``
     - 765 ps
     - 765 ps
   * - ``s_axil_*``
     - south
     - ``axi_clk``
     - 1,176 ps
     - 1,176 ps
   * - ``scan_in``, ``scan_out``, in functional operation
     - north
     - ``core_clk`` for chains 0 to 6, ``axi_clk`` for chain 7
     - 30% of the clock's period
     - 30% of the clock's period
   * - every port, in scan shift
     -
     - both, at 10 ns
     - 3 ns
     - 3 ns

The decoder sits across the die behind unregistered repeaters, so the east
port leaves the block only 376 ps (1,176 - 765 - 35). Inside the block
``m_axis_llr_tready`` drives one gate and the load enables of the output
register bank beside the pins. Every east output comes straight from a
register, except ``m_axis_llr_tvalid``, which also passes one gate with the
internal reset so that no beat leaves once the reset is active. The
sign-off constraints drive every input with a ``BUFx2_ASAP7_75t_R`` and load
every output with 4 fF, as the chip around the block is assumed to.

Test
----

``scan_en`` and ``test_mode`` must be held at 0 in functional operation. In
scan shift both are 1, and both clock ports carry the 100 MHz scan clock.
Every flip-flop except the four synchroniser stages is on one of eight
chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the
``axi_clk`` flip-flops and chains 0 to 6 the ``core_clk`` ones, so a chain
never changes clock and needs no lockup latch.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops, run 037
   * - 0, 3
     - ``core_clk``
     - 2,104 each
   * - 1, 2, 4, 5, 6
     - ``core_clk``
     - 2,105 each
   * - 7
     - ``axi_clk``
     - 60

A full load therefore takes 2,105 shift cycles. The chains are stitched by
location after placement: each of chains 0 to 6 takes a stripe of the die
along x, chain 0 the westmost, and runs as a serpentine from the north
edge, where its scan pins are. The kit's scan flip-flop has only an
inverted output, so a chain inverts the data once for every flip-flop it
passes. Each chain ends on a flip-flop that its domain's reset loads, so
``scan_out`` is known after a reset and follows that flip-flop in
functional operation too.

Hand-off views
--------------

``make views`` writes the views of the finished database to
``build/views/``, and the GDS is the flow's own ``build/jmd/final.gds``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``jmd.lef``
     - abstract: outline, signal pins as placed, ``VDD`` and ``VSS`` as
       their M8 and M9 straps, M1 to M7 blocked over the whole outline
   * - ``jmd.v``, ``jmd_pg.v``
     - netlist without and with taps, fill and supply connections
   * - ``jmd_slow.lib``, ``jmd_typical.lib``, ``jmd_fast.lib``
     - timing model for SS, TT and FF
   * - ``jmd_slow.spef``, ``jmd_typical.spef``, ``jmd_fast.spef``
     - parasitics for each corner
   * - ``jmd_func.sdc``, ``jmd_shift.sdc``
     - the sign-off constraints of the functional and the shift mode, as
       plain SDC
   * - ``check.txt``
     - the results of the checks below

Each Liberty model is written in an OpenROAD run of its own with only that
corner's libraries and parasitics loaded, since with several corners loaded
the fast model took the slow clock-to-output. The models are written from
constraints without the board's drivers and loads, because a driving cell
would be counted into every arc. They carry the late clock-to-output only,
so hold at the chip's receiving registers reads optimistic by the spread
between early and late arrival.

The kit has one set of extraction rules, at nominal RC, and none for the
corners. The three SPEF files are therefore the same extraction of the
routed database, as in sign-off, and differ only in name.

The mode SDC files are the committed constraints as read on the finished
database with its clock tree, so each port budget names the register clock
pin that lies nearest the mean clock arrival. They keep the board's drivers
and loads.

``make views`` fails unless every check in ``check.txt`` passes:

* each Liberty model reads back in OpenSTA with all its pins and arcs, and
  the least clock-to-output falls from SS to TT to FF;
* the abstract's outline equals the die, every signal pin equals its placed
  shape on one edge, the supply pins cover every M8 and M9 strap, and the
  only obstructions are M1 to M7 over the whole outline;
* both netlists hold the database's instances, master by master, and only
  ``jmd_pg.v`` holds taps, fill and supply ports;
* each SPEF annotates every driver of ``jmd.v`` whole, except drivers that
  drive nothing;
* each mode's SDC reads on ``jmd.v`` without a warning, writes back
  unchanged, has the specification's clock periods and test pin values,
  and gives every other port a delay at both edges;
* the models' constraints set no driving cell.

Estimates
---------

The fakeram macros come with a typical view only (0.7 V, 25 C), which the
flow and sign-off read at SS and FF too. The following figures rest on it
and are estimates until characterised memories replace the fakeram views:

* timing of every path into or out of a macro at SS and FF, including its
  setup and hold. Those paths take twice the cells' derate, 10% instead of
  5%, to allow for it;
* the macros' power, and with it the block's power (48.8 of 80.6 mW at TT in
  run 037 is macro power, from the fakeram views and the specification's
  assumed power for each macro);
* the static drop, which is taken at that power.
