JMD interface
=============

JMD takes the received samples of a VAMOS uplink burst on two antennas,
together with the channel taps that the upstream estimator found for it, and
returns 8-bit max-log soft bits for both users. This document gives what is
seen at the ports and in the registers, in enough detail to build a
testbench from it. How the block computes its results is in the plan
(section "Detection"), which this document relies on for the arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - use
   * - ``core_clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``axi_clk``
     - in
     - 1
     - register clock, ``core_clk`` divided by two, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous input
   * - ``axi_rst_n``
     - in
     - 1
     - AXI4-Lite interface reset, active low, asynchronous input
   * - ``s_axis_smp_tvalid``, ``tready``, ``tdata``, ``tlast``
     - in/out/in/in
     - 1/1/64/1
     - sample stream, ``core_clk``
   * - ``s_axis_tap_tvalid``, ``tready``, ``tdata``, ``tlast``
     - in/out/in/in
     - 1/1/64/1
     - tap stream, ``core_clk``
   * - ``m_axis_llr_tvalid``, ``tready``, ``tdata``, ``tuser``, ``tlast``
     - out/in/out/out/out
     - 1/1/32/8/1
     - soft-bit stream, ``core_clk``
   * - ``s_axil_awvalid``, ``awready``, ``awaddr``
     - in/out/in
     - 1/1/8
     - AXI4-Lite write address, ``axi_clk``
   * - ``s_axil_wvalid``, ``wready``, ``wdata``, ``wstrb``
     - in/out/in/in
     - 1/1/32/4
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``bready``, ``bresp``
     - out/in/out
     - 1/1/2
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``arready``, ``araddr``
     - in/out/in
     - 1/1/8
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``rready``, ``rdata``, ``rresp``
     - out/in/out/out
     - 1/1/32/2
     - AXI4-Lite read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in/out
     - 8
     - scan chain ends, chain 7 on ``axi_clk``

The streams follow AXI4-Stream. A beat transfers at a rising edge of
``core_clk`` where ``tvalid`` and ``tready`` are both high. ``tready`` may
depend on nothing but the block's own state, so a source can hold ``tvalid``
low or high for as long as it likes.

Bursts and symbols
------------------

A burst carries 148 symbols per user at positions 0 to 147. Positions 0 to 2
and 145 to 147 are tail symbols, 61 to 86 are the 26 training symbols, and the
remaining 116 positions (3 to 60 and 87 to 144) are unknown. The tail symbols
are +1 for both users. A symbol is +1 for bit 0 and -1 for bit 1, and the same
mapping holds for training bits and for the sign of a soft bit.

The received sample on antenna ``a`` at time ``n`` is taken as
``y_a[n] = sum over users u and taps k of h[a][u][k] * s_u[n-k]`` plus noise,
with ``s_u[n] = 0`` outside positions 0 to 147. The taps are in the same units
as the samples.

Sample stream
-------------

A sample burst is 152 beats, one per ``n = 0 .. 151``, with ``tlast`` on the
last.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 11:0, 23:12
     - antenna 0, I and Q, signed
   * - 35:24, 47:36
     - antenna 1, I and Q, signed
   * - 55:48
     - burst tag (every beat carries it; the first beat's counts)
   * - 62:56
     - reserved, ignored
   * - 63
     - start marker: 1 on the first beat of a burst, 0 on the others

Tap record
----------

A tap record is 10 beats with ``tlast`` on the last. Beat ``b`` holds taps
``2b`` and ``2b+1``, where tap ``i = 10u + 5a + k`` is user ``u``, antenna
``a``, delay ``k``.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - every beat
     - 11:0, 23:12
     - tap ``2b``, I and Q, signed
   * - every beat
     - 35:24, 47:36
     - tap ``2b+1``, I and Q, signed
   * - 0
     - 63
     - start marker, 1
   * - 0
     - 55:48
     - burst tag
   * - 1, 2
     - 60:48
     - user 0 training bits 0 to 12, then 13 to 25 (bit 48 first)
   * - 3, 4
     - 60:48
     - user 1 training bits 0 to 12, then 13 to 25
   * - 1 to 9
     - 63
     - 0
   * - others
     - 62:48
     - reserved, ignored

Training bit ``i`` of user ``u`` gives the symbol at position ``61 + i``.
Every burst has its own training pair. Bit 63 is reserved for the start
marker, so a training bit can never be taken for one.

Record framing
--------------

Both input streams are framed the same way, with ``N = 152`` beats for
samples and ``N = 10`` for taps.

1. A record begins at a beat with the start marker.
2. It ends at the first of: a beat with ``tlast`` (which belongs to it), its
   ``N``-th beat, or a beat with the start marker (which begins the next
   record and does not belong to this one).
3. A record that did not end with ``tlast`` on exactly its ``N``-th beat has a
   length error. It is counted in ``LENGTH_ERRORS`` at the edge of the beat
   that ends it, and still processed: beats that it lacks are taken as zero
   (taps, samples and training bits alike), and beats past the ``N``-th are
   dropped.
4. After the ``N``-th beat without ``tlast``, after a core reset, and between
   records, the stream discards beats until the next start marker. Discarded
   beats are accepted (``tready`` high) and have no other effect. Between
   records, while no buffer or slot is free, ``tready`` stays low instead.

A tap record without ``tlast`` therefore costs only itself: its successor's
start marker ends it.

Pairing and drops
-----------------

Bursts and records queue separately, in arrival order. The matched filter
compares the tags of the oldest complete burst and the oldest complete record.

* Equal tags: the pair is detected and both leave their queues.
* Different tags: the one behind is dropped and counted in ``DROPS``. With
  ``d = (record tag - burst tag) mod 256``, the burst is behind when ``d`` is 1
  to 127, and the record is behind when ``d`` is 128 to 255.

The sample ingest holds two bursts, each from its start marker until the
matched filter has read it. The tap ingest holds four records, each from its
start marker until the search starts its burst. A start marker that arrives
while no buffer or slot is free waits in the ingest, whose ``tready`` then
stays low until one frees. A full stream therefore holds ``tready`` low after
at most one more beat, and discards nothing that it has not framed.

Soft-bit stream
---------------

Each detected burst gives exactly 58 beats, in order, with ``tlast`` on the
last and the burst's tag on ``tuser`` in every beat. Beat ``j`` holds the soft
bits of two positions, ``p`` and ``p + 1``, where ``p = 3 + 2j`` for ``j`` up
to 28 and ``p = 87 + 2(j - 29)`` from there on.

.. list-table::
   :header-rows: 1

   * - bits
     - soft bit
   * - 7:0
     - user 0, position ``p``
   * - 15:8
     - user 1, position ``p``
   * - 23:16
     - user 0, position ``p + 1``
   * - 31:24
     - user 1, position ``p + 1``

Soft bits are two's complement in ``-CLIP .. +CLIP``. A positive value favours
bit 0. Bursts leave in the order in which they were paired.

Throughput
----------

In steady state, with both inputs running ahead and ``tready`` always high at
the output, a burst leaves every 1,021 core cycles or less (480 carriers, 8
timeslots every 4.615 ms). The testbench measures the interval between the
``tlast`` beats of successive bursts. Backpressure on the output stops the
detector at a burst boundary, and the input queues then fill and hold
``tready`` low.

Registers
---------

The AXI4-Lite slave has 32-bit registers at word addresses. ``awaddr`` and
``araddr`` bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - ``0x4A4D_01xx``
     - bits 7:0 hold M, the number of survivors
   * - 0x04
     - ``SCALE``
     - RW
     - ``0x0000_0640``
     - 7:0 ``GAIN``, matched-filter gain, unsigned; 11:8 ``SHIFT``, soft-bit right shift
   * - 0x08
     - ``CLIP``
     - RW
     - ``0x0000_007F``
     - 6:0 ``CLIP``, soft-bit limit
   * - 0x10
     - ``BURSTS_IN``
     - RO
     - 0
     - sample bursts received (records begun with a start marker)
   * - 0x14
     - ``RECORDS_IN``
     - RO
     - 0
     - tap records received (records begun with a start marker)
   * - 0x18
     - ``BURSTS_OUT``
     - RO
     - 0
     - bursts whose last soft beat has transferred
   * - 0x1C
     - ``LENGTH_ERRORS``
     - RO
     - 0
     - records of either stream with a length error
   * - 0x20
     - ``DROPS``
     - RO
     - 0
     - bursts and records dropped for their tag
   * - 0x24
     - ``SATURATIONS``
     - RO
     - 0
     - matched-filter outputs that saturated
   * - 0x28
     - ``CLIPPED``
     - RO
     - 0
     - soft bits limited to ``-CLIP`` or ``+CLIP``

Unused bits read as 0. Other addresses read as 0 and ignore writes. Writes to
read-only registers are ignored. Every response is OKAY. ``wstrb`` selects the
bytes that a write changes.

Counters are 32 bits, count up, wrap, and are cleared only by a core reset. A
core reset clears them at its ``E2``. A counter advances by the number of
events at each core cycle (``SATURATIONS`` and ``CLIPPED`` can advance by more
than one).

The slave takes one write and one read at a time. ``awready`` and ``wready``
rise together when both ``awvalid`` and ``wvalid`` are high and no write
response is waiting, and the register changes at that edge. ``arready`` rises
when ``arvalid`` is high and no read data is waiting. A read returns the value
that the register had just before the edge at which ``arready`` and
``arvalid`` meet, so a read and a write to one register at the same edge
returns the old value. A counter read returns the count of events at core
edges before that edge.

``SCALE`` and ``CLIP`` are sampled together when the matched filter starts a
burst, and that burst uses those values throughout, in the matched filter and
in the soft unit. In port terms, a write whose handshake completes before the
later of the burst's last sample beat and its record's last beat applies to
that burst, and a write after the burst's first soft beat is offered
(``tvalid`` high) does not. Between the two either value may apply, depending
on the bursts ahead of it, but never a mix within one burst.

Resets
------

Each reset input passes through a two-stage synchroniser in its own clock
domain, which asserts and releases the domain's internal reset on clock edges.
Let ``E0`` be the first rising edge of the domain's clock at which the reset
input is sampled low, and ``R0`` the first at which it is sampled high again.
The internal reset is active from just after ``E1`` until just after ``R1``.
A port of that domain can complete a handshake at ``E0`` and ``E1``, and at
none of the edges from ``E2`` to ``R1``. The first transfer after a reset can
complete at ``R2`` on the streams and at ``R3`` on the AXI4-Lite port.

While the core is in reset, ``s_axis_smp_tready``, ``s_axis_tap_tready`` and
``m_axis_llr_tvalid`` are low. While the AXI domain is in reset, ``awready``,
``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low.

A core reset alone drops every burst and record in flight and any part of a
burst still to be sent, clears the counters, and leaves the registers alone.
A burst cut at the output is recognisable by its tag. After the reset each
input stream discards beats until a start marker.

An AXI reset alone returns ``SCALE`` and ``CLIP`` to their reset values and
abandons any AXI4-Lite transaction in progress, which the master abandons
too. Traffic keeps flowing, and bursts whose matched filtering starts after
the reset use the reset values. In the window rule of ``SCALE`` and ``CLIP``,
an AXI reset counts as a write of the reset values at its ``E2``.

Both resets must be applied at power-up, with both clocks running.

Where requests meet
-------------------

* Read and write of one register at one edge: the read returns the old value.
* A register write and the sampling of ``SCALE`` and ``CLIP`` at one core edge:
  the burst takes the old value.
* A counter read while it counts: see the register rules above.
* Sample buffers, tap slots, matched-filter buffers and the path stack are
  shared between stages inside the block. Their use is fixed by the burst
  order and never shows at the ports: every burst is either detected whole
  with its own record, or dropped and counted.

Test mode
---------

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clock ports carry
the 100 MHz scan clock. Chains 0 to 6 hold ``core_clk`` flip-flops and chain 7
the ``axi_clk`` flip-flops. The flip-flops invert along a chain, as the kit's
scan flip-flop has only an inverted output. With ``test_mode`` at 1 the reset
synchronisers are bypassed, so each reset input acts directly, and every clock
gate is open.
