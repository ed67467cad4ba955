Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a
fault that a case showed, with the fix that went into the plan and what now
covers it. Rows 15 to 19 came from a second reading of the plan, after the
first rows were fixed, and rows 20 to 25 from a review of the architecture
after the search was time-multiplexed.

Every cover below passes on the current RTL: the bench's 16 runs in run
016's sign-off (``bench``, 16 of 16, with the RTL's assertions), and the six
model checks of ``model/check_model.py`` in the same run's own checks. Runs
018 to 020, 022, 024 and 026, on the same RTL, pass them again (bench 16 of 16,
six model checks).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The outward and back lists were normalised on their own, so each ended
       with its best at 0. Two bests 40 apart that differ at one bit gave an
       LLR of 0 instead of -40.
     - high
     - Each pass keeps a 28-bit offset of the bests it subtracted, stored in
       the path-stack word. The soft unit restores full metrics before it
       takes minima.
     - model check ``model_restored_equal``; bench run ``workload``
   * - 2
     - With ``z`` at half scale the first step's children spanned 65,540, which
       wraps in 16 bits to 4 and ranks a two-error path beside the best.
     - high
     - Children are formed at 20 bits with clamped increments, and a stored
       metric is clamped at 65,535 behind the best.
     - bench run ``scale_top`` (``GAIN`` 0xFF, strong signal)
   * - 3
     - A pass that runs backward in time sees the channel transposed. With
       user 1 one tap later than user 0, a noise-free backward pass scored a
       wrong sequence better than the sent one.
     - high
     - A second table set with the cross terms swapped serves the backward
       passes.
     - model check ``model_brute_force`` over channels with delayed users; bench
       run ``delay``
   * - 4
     - No input carried the training sequence, so no pass had its start state
       or its forced steps.
     - high
     - Beats 1 to 4 of the tap record carry both users' 26 training bits.
     - every generated burst has its own training pair
   * - 5
     - Pairing records with bursts by count slips for ever after a record
       without ``tlast`` or a core reset in mid-burst.
     - high
     - Start markers, an 8-bit tag on both streams, pairing by tag with the
       one behind dropped and counted, and ``tuser`` carrying the tag.
     - bench runs ``tags``, ``length`` and ``core_reset``
   * - 6
     - The throughput rule bounded the total number of steps, while a burst
       takes 16 times its longest pass. Back passes of 65 steps passed it and
       took 1,040 cycles.
     - medium
     - At most 63 steps a pass. The back pass starts from the tail state, so
       passes are 61 or 62 steps and a burst takes 992 cycles.
     - bench run ``workload``, figure ``cycles_per_burst`` at most 1,021
   * - 7
     - At M = 17 the path-stack word is 391 bits, more than three 128-bit
       macros hold.
     - medium
     - Three macros up to M = 16 and four from 17 to 20, with the fourth site
       kept in the floorplan.
     - ``jmd_pkg`` derives the macro count; the floorplan check counts them
   * - 8
     - ``tready`` into a flip-flop duplicates a beat after a long stall.
     - high
     - A two-entry skid buffer at the east edge whose output stage loads on
       ``!tvalid | tready``.
     - bench run ``east_backpressure``
   * - 9
     - A synchronously reset ``tready`` accepted one more transfer at reset
       entry, and an AXI reset alone dropped an owed write response.
     - medium
     - Handshake outputs follow the internal reset, and ``axi_rst_n`` is the
       interface reset that the master takes too (see also row 17).
     - bench assertion on every run; runs ``core_reset`` and ``axi_reset``
   * - 10
     - One IR source point per 50 um cell read 2.7%, and the path stack puts
       12 mW into about 55 x 84 um.
     - high
     - Sources at the strap points under 16 um pads on a 50 um pitch per rail.
       IR runs from the floorplan on, and sets the path-stack spacing and the
       M8 and M9 strap widths.
     - ``make ir-floorplan``
   * - 11
     - A flow SDC that holds ``test_mode`` at 1 leaves clock-gated registers
       untimed in shift, and one that holds ``scan_en`` at 0 disables every
       scan path.
     - medium
     - The flow's SDC leaves both free.
     - flow constraints ``jmd_flow.sdc``
   * - 12
     - The area estimate could not hold the plan's own flip-flops.
     - medium
     - The outline is derived from the first synthesis, and the search uses
       4-cycle stages with proven multicycle paths.
     - first synthesis cell count and area, recorded with M in the runs
   * - 13
     - Counters in the AXI domain miss one-cycle core events.
     - low
     - Counters count in the core domain and the register file reads them.
     - bench runs compare every counter with its events
   * - 14
     - The kit's fakeram models OR a write into the old word, and
       fakeram7_64x256 ships none.
     - low
     - The project models each macro.
     - every bench run overwrites every buffer several times
   * - 15
     - The search ranks children on the Ungerboeck partial metric, which
       ignores interference from later symbols. With five equal taps per
       user, no noise and ``++++----`` beside the midamble, the sent path
       ranks 19th at the fourth step and M = 16 drops it.
     - high
     - Forward passes rank children on their cost over the samples they have
       decided (*JMD plan*, section "Forward ranking"). The matched filter
       also gives the tails of z and of the correlations, and a deferred cost
       holds back the terms of later samples until the pass reaches them.
       Three rankings were tried, and this one gives 232 of 232 at M = 12 and
       16 and stays within 0.4 dB of a joint Viterbi detector. The model, the
       vectors and the RTL have it, taken after the freeze with this row as
       its reason (*JMD plan*, section "RTL freeze").
     - every bench run, bit-exact on the soft bits and on ``SATURATIONS``
       against the model's forward-ranking vectors, and the model checks
       ``model_equal_taps``, ``model_noise_free`` and ``model_bit_error_rate``
   * - 16
     - A shift SDC that holds ``test_mode`` at 1 leaves every register behind
       a clock gate without a clock in sign-off's shift run, so a hold miss on
       a chain between two gated flops would pass.
     - high
     - ``jmd_shift.sdc`` holds only ``scan_en`` and leaves ``test_mode`` free.
     - sign-off timing in mode ``shift``
   * - 17
     - An asynchronously asserted reset pulls ``tready`` and ``tvalid`` low at
       any moment, inside a neighbour's setup window, and some ``SCALE`` bits
       take their reset value an edge before others.
     - high
     - Both synchronisers assert and release on their clock, and the port
       gates follow the same internal reset, so a port and its logic enter
       reset at one edge.
     - bench assertion from ``E2`` to ``R1`` on every run
   * - 18
     - Bit 63 of a later tap beat could be a training bit equal to 1. After a
       reset the ingest took it for a start marker and its training bits for
       a tag, and dropped about 100 good bursts.
     - high
     - Bit 63 is only the start marker, 0 on beats 1 to 9, and the training
       bits sit in bits 60:48 of beats 1 to 4.
     - bench run ``core_reset`` with training bits set in bit 60
   * - 19
     - It was open which burst a ``SCALE`` or ``CLIP`` write first affects,
       so a burst could be clipped at a level meant for another scale.
     - medium
     - Both are sampled together when the matched filter starts a burst and
       travel with it to the soft unit.
     - bench run ``regs``
   * - 20
     - A start marker that arrives while every sample buffer or tap slot is
       in use was accepted with nowhere to go, and the interface gave no
       outcome, so the record could be lost uncounted.
     - high
     - The ingest keeps such a beat in its holding register and holds
       ``tready`` low until a buffer or slot frees; the interface states it.
       The sample ingest also looks at the buffer count after a completing
       record, found by the bench.
     - bench run ``west_pause`` (records and bursts held back)
   * - 21
     - The clamp at 65,535 loses information once ``SHIFT`` is 9 or more: a
       candidate a million behind gives 1 at ``SHIFT`` = 15 instead of 30.
     - medium
     - The plan now states the limit, 65,535 >>> ``SHIFT``, and that software
       should keep ``SHIFT`` at 8 or less. The model has the same clamp, so
       the soft bits stay bit-exact.
     - bench run ``scale_top`` (``SHIFT`` 8, clamps reached)
   * - 22
     - The point at which ``SCALE`` and ``CLIP`` are sampled could not be seen
       at the ports, so a bench could not tell which burst a write reaches.
     - medium
     - The interface gives the window in port terms: before the later of the
       burst's last input beats the write applies, after its first soft beat
       is offered it does not, and in between either value, never a mix.
     - bench run ``regs``, each burst matches one register set whole
   * - 23
     - With correlations near saturation an increment clamp can fire in one
       pass and not the other, so the two passes' costs of one sequence
       differ.
     - low
     - The plan limits the claim to steps where no clamp fires, which needs
       ``GAIN`` near the top of its range; the model has the same clamp.
     - model check ``model_brute_force`` (skips clamped bursts), bench run
       ``scale_top``
   * - 24
     - A half-cleaner cannot sort a list of 12, and ``M/4`` parents a cycle is
       a fraction for some M.
     - low
     - The merge pads its lists to a power of two with invalid entries, and
       the RTL checks M by an assertion.
     - unit bench at M = 12 and 16; top-level bench at M = 12
   * - 25
     - "Two bursts and four records can wait" did not match the storage, since
       a slot stays in use until the search starts its burst.
     - low
     - The interface now says how long a buffer and a slot are held.
     - bench run ``west_pause``
