JMD plan
========

JMD detects VAMOS uplink bursts: two GMSK users share one timeslot and arrive
on two antennas. For each burst it matched-filters the 152 samples with the 20
channel taps of its tap record, runs a joint M-algorithm search over the
4-ary symbol pairs, and sends 8-bit max-log soft bits for both users to the
channel decoder. The block is flat, runs ``core_clk`` at 850 MHz at SS
(0.63 V, 100 C) on ASAP7, and holds eight fakeram macros. Ports, formats and
registers are in the interface document.

Throughput sets the architecture. 480 carriers with 8 timeslots every
4.615 ms give 832,000 bursts/s, so at 850 MHz a burst must leave every 1,021
cycles. Each stage below finishes a burst in at most 1,020 cycles, and the
stages overlap on successive bursts.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - cycles per burst
   * - ingest
     - ``jmd_smp_in``, ``jmd_tap_in``
     - 152 sample beats, 10 tap beats
   * - matched filter
     - ``jmd_mf``
     - about 800 (740 for symbols, 25 for correlations, tap loading)
   * - search
     - ``jmd_search``
     - 16 x 62 steps = 992, plus the hand-over between bursts
   * - soft output
     - ``jmd_soft``, ``jmd_axis_out``
     - about 330 for the traceback, then 58 output beats

Status
------

Release 1.0 is commit ``1d91e8a``, built from a clean checkout by run 016,
whose sign-off verdict is SIGNOFF FAIL with 23 checks passing, the one
failed item its stale pending row of setup.

The run of record is run 038, ``make signoff`` of commit ``bea1434`` from a
clean checkout with the current RTL, constraints, flow and bench. It
repeats every figure of run 037 (commit ``82ef047``, the same RTL,
constraints and flow with the earlier bench) and reads SIGNOFF PASS (27 checks): setup met at every corner (+16.0 ps at SS,
inside the search), hold (+10.9 ps at FF, with the macros' checks derated
by 10%), port skew (37.7 ps at SS against 58.8 ps) and slew (277.3 ps
against 320 ps). The stage margins hold. On its databases every own check
passes but the three rows of ``signoff/pending``: the starting utilisation
of the forward ranking (63.9% against 52%, a conflict in the limits), the
placed instances (115,327 against the ceiling of 100,000) and global
route's capacitance (70.6% of nets within 10% against 90%, after three
attempts). So the block is **not signed off**. The runs are in ``runs/``.

Detection
---------

This section is the arithmetic that the reference model and the RTL share.
Every operation is on integers and is exact unless a saturation or shift is
named.

Matched filter
~~~~~~~~~~~~~~

Symbols are derotated GMSK and therefore real, so only real parts are needed.
For complex ``a`` and ``b``, ``re(a, b) = aI*bI + aQ*bQ`` is the real part of
``conj(a)*b``. With ``GAIN`` and ``sat16`` (saturation to -32768 .. 32767):

* ``A_u[n] = sum over a, k of re(h[a][u][k], y_a[n+k])`` for ``n = 0 .. 147``
  and ``k = 0 .. 4`` (29 bits).
* ``z_u[n] = sat16((A_u[n] * GAIN) >>> 16)``, an arithmetic shift.
* ``B_uv[l] = sum over a and k = 0 .. 4-l of re(h[a][u][k], h[a][v][k+l])``.
* ``r_uv[l] = sat16((B_uv[l] * GAIN) >>> 16)``.

The search needs ``r01[0]`` and ``r00, r01, r10, r11`` at lags 1 to 4, so 17
correlations a burst.

The forward passes also need the tails of these sums, the part that comes
from later samples (section "Forward ranking" below explains why). For
``d = 0 .. 3``:

* ``C_u^d[n] = sum over a and k = d+1 .. 4 of re(h[a][u][k], y_a[n+k])``,
  the part of ``A_u[n]`` from samples after ``n + d``.
* ``t_u^d[n] = sat16((C_u^d[n] * GAIN) >>> 16)``.
* ``D_uv^d[l] = sum over a and k = d+1 .. 4-l of re(h[a][u][k], h[a][v][k+l])``.
* ``q_uv^d[l] = sat16((D_uv^d[l] * GAIN) >>> 16)`` for ``l + d <= 3``, at lag 0
  only for ``uv = 01``.

That is 1,184 tails and 28 tail correlations a burst. Each is scaled on its
own, so ``t_u^0[n]`` need not equal ``z_u[n]`` minus the scaled product of
tap 0. ``SATURATIONS`` counts every one of the 296 values of ``z``, the 1,184
tails and the 45 correlations that saturates.

Metric
~~~~~~

A candidate sequence is scored with the Ungerboeck form of the squared
distance, halved and without constant terms, as a cost (smaller is better).
A pass visits positions one step at a time, forward (increasing ``n``) or
backward in time. The four symbol pairs that a survivor holds for the last
four positions it visited are its state. At a step on position ``n`` the
partner at lag ``l`` (1 to 4) is position ``n - l`` in a forward pass and
``n + l`` in a backward one.

The interference tables are built once per burst, for each user ``u``, lag
``l`` and pair ``(s0, s1)``:

* forward: ``F_0[l] = s0*r00[l] + s1*r01[l]``, ``F_1[l] = s0*r10[l] + s1*r11[l]``
* backward: ``G_0[l] = s0*r00[l] + s1*r10[l]``, ``G_1[l] = s0*r01[l] + s1*r11[l]``

A backward pass sees the channel transposed, hence its cross terms swap.
For a child that appends the pair ``(s0, s1)`` to a parent:

* ``I_u = sum over l of mask_l * T_u[l][partner pair]``, with ``T`` the
  table of the pass direction.
* On an unknown position: ``e_u = z_u[n] - I_u`` and
  ``inc = -s0*e_0 - s1*e_1 + s0*s1*r01[0]``.
* On a known position (tail or training): ``inc = s0*I_0 + s1*I_1``, and only
  the child with the known pair is valid.
* ``mask_l`` is 1 when the partner lies within 0 .. 147 and either the step's
  position or the partner is unknown.
* ``child = parent + clamp(inc, -131072, 131071)``, which fits in 20 bits.

The mask counts every interaction that involves an unknown symbol exactly once
in every pass, and no other. The outward and the back pass of a half
therefore give the same total cost to the same sequence, and their metrics
can be compared directly once restored. This is exact as long as no increment
is clamped, which takes correlations near saturation (``GAIN`` near the top
of its range with strong taps); the clamp then only bounds a path that is far
from the best.

Passes
~~~~~~

Each half-burst is searched outward from the midamble and back from the
tail. Every pass starts from one survivor with metric 0 and offset 0, whose
state is the four known pairs before its first step (a position outside
0 .. 147 contributes nothing, by the mask).

.. list-table::
   :header-rows: 1

   * - pass
     - index
     - direction
     - initial state
     - steps
   * - left-out
     - 0
     - backward
     - 61 .. 64
     - 60 down to 0 (61 steps, the last 3 forced)
   * - left-back
     - 1
     - forward
     - -1 .. 2
     - 3 up to 64 (62 steps, the last 4 forced)
   * - right-out
     - 2
     - forward
     - 83 .. 86
     - 87 up to 147 (61 steps, the last 3 forced)
   * - right-back
     - 3
     - backward
     - 145 .. 148
     - 144 down to 83 (62 steps, the last 4 forced)

Forward ranking
~~~~~~~~~~~~~~~

The Ungerboeck cost of a partial path is a poor guide to which paths to keep.
``z_u[n]`` sums samples ``n .. n+4``, and the later of these still hold the
symbols that the pass has not reached. The cross terms that cancel them are
only added when the pass gets there. Until then the cost of each path is off
by an amount that depends on its last four pairs, and when the channel spreads
its energy evenly over the taps this error is larger than the distance
between paths. A pass then drops the transmitted sequence even without
noise (*Design review*, row 15).

A forward pass therefore ranks a child on its cost over the samples whose
symbols it has all decided, that is samples up to its position. Without noise
the transmitted sequence has the smallest such cost at every step, so it is
never dropped. We get this cost from the Ungerboeck metric by taking out the
terms of the last four pairs that come from samples after the position and
giving them back one step later. For a child on position ``n`` whose state
holds the pair ``(s0_d, s1_d)`` at position ``n - d`` (``d = 0`` the new pair),
the deferred cost is the sum of

* ``-s0_d*t_0^d[n-d] - s1_d*t_1^d[n-d] + s0_d*s1_d*q_01^d[0]`` for each ``d``
  whose position is unknown, and
* ``sum over u, v of s_u,d * s_v,e * q_uv^d[e-d]`` for each ``d < e <= 3``
  whose positions both lie within 0 .. 147 and are not both known.

A child's metric is then ``parent + clamp(inc + psi_parent - psi)``, where
``psi`` is the child's deferred cost and ``psi_parent`` the one its parent was
given when it was selected (0 for a pass's starting survivor). On a pass's
last step ``psi`` is 0, so the final metrics are the Ungerboeck costs again and
everything said above about restored metrics still holds. Backward passes
keep ``psi`` at 0 throughout. A sample that a backward path has decided holds
its newest symbol only through tap 4, which carries 4% of the power in our
decaying profile. Ranking every pass on decided samples put the 1e-2 point
0.65 dB behind the Viterbi detector of section "Detection quality", against
0.10 dB with the forward passes alone (*JMD reference model*, section
"Ranking children"). Each half has one forward pass, the left-back and the
right-out pass, which is enough to keep the transmitted sequence of a clean
burst among the half's candidates.

The deferred cost is a sum of table entries, so the recursion keeps to table
adds, the sort and the clamp. The four entries of each ``d`` are built per step
from the tails, like the step's own increments from ``z``, and the pair entries
are built per burst from the tail correlations and indexed by two pair codes,
like the interference tables. Section "Search engine" below shows how the RTL
forms them.

Selection and normalisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the ``M`` survivors spawns four children, one per pair, coded
``c = b0 + 2*b1`` where ``b_u`` is the bit of user ``u``. A child's rank key is
its 20-bit metric, ties broken by ``4*slot + c`` with ``slot`` the parent's
survivor slot. The ``M`` valid children with the smallest keys become the new
survivors, in slots ``0 .. M-1`` in ascending key order. While fewer than
``M`` children are valid (the first steps of a pass), the remaining slots are
invalid, and so are their children.

The best metric (slot 0) is subtracted from every survivor and added to the
pass's offset, a 28-bit two's complement number that is negative in
practice. A survivor more than 65,535 behind the best is clamped
to 65,535, so stored metrics are 16-bit unsigned. For ``SHIFT`` up to 8 this
loses nothing, because 65,535 >>> 8 = 255 exceeds any ``CLIP``. For larger
``SHIFT`` a candidate 65,535 or more behind gives 65,535 >>> ``SHIFT``, so the
largest soft bit that the metric can give is 63 at ``SHIFT`` = 10 and 1 at 15;
software should keep ``SHIFT`` at 8 or less.

Soft output
~~~~~~~~~~~

The final ``M`` survivors of the outward and the back pass of a half are
``2M`` candidate sequences, found by tracing each survivor's parent pointers
back to the start of its pass. A candidate's restored metric is its pass's
final offset plus its stored metric. For each unknown position and user, and
for bit value ``b``, ``mu_b`` is the smallest restored metric of a candidate
with that bit at ``b``:

* both exist: ``v = (mu_1 - mu_0) >>> SHIFT``, and the soft bit is ``v``
  limited to ``-CLIP .. +CLIP``;
* no candidate has bit 1: ``+CLIP``; no candidate has bit 0: ``-CLIP``.

``CLIPPED`` counts the soft bits where ``|v| > CLIP`` or one side was empty.
This is the list method of *K-best detection* (section "算法工作原理", how
the algorithm works).

Detection quality
~~~~~~~~~~~~~~~~~

Detection is accepted at the ``M`` of ``jmd_pkg`` when the model meets both
of the following.

1. Without noise every soft bit has the transmitted sign, in the equal-taps
   burst of the model check ``model_equal_taps`` and in the 120 random
   bursts of ``model_noise_free`` (users 0 to 2 taps apart in either order,
   either user 6 dB weaker or neither, decaying and equal tap profiles, both
   halves). A clean burst with bit errors is a defect at any SNR at the input
   level of the model checks (*JMD reference model*, section "Burst
   generation") or above; weaker bursts lose precision in the scaled matched
   filter. Equal-power paths spread over about four symbols are what GSM's
   equaliser test channels look like.
2. The bit error rate of the hard decisions reaches 1e-2 at most 1 dB of SNR
   after that of a full-state joint Viterbi detector running on the same
   bursts, on the decaying profile and on the equal profile (``model_bit_error_rate``,
   80 bursts at 1, 3 and 5 dB for each). The Viterbi detector finds the
   maximum-likelihood sequence of the burst, so the gap is what the reduced
   search and the integer arithmetic cost. A raw bit error rate of 1e-2 lies
   where the channel decoder still corrects, so a loss there is lost
   sensitivity, and 1 dB is what we allow for holding 12 survivors instead of
   the Viterbi detector's 256 states.

The noise-free sets use ``SHIFT`` 0, because with ``SHIFT`` 6 a weak user's
margin under 64 gives a soft bit of 0 although the search holds the right
sequence.

Architecture
------------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - content
     - writer
     - reader
   * - ``u_smp_ram0``, ``u_smp_ram1``
     - fakeram_256x64
     - samples, one burst each, word ``n`` = beat ``n``
     - sample ingest
     - matched filter
   * - ``u_mf_ram0``, ``u_mf_ram1``
     - fakeram_256x128
     - the tails ``t_u^d[n-d]`` for ``d = 0 .. 3`` in word ``n``, and ``z`` of
       two symbols in each of words 148 to 221
     - matched filter
     - search
   * - ``u_tap_ram``
     - fakeram7_64x256
     - four slots of 16 words: beats in words 0 to 9, burst data in 10 to 13
     - tap ingest, matched filter
     - matched filter, search
   * - ``u_pstack_ram0..2``
     - fakeram_256x128
     - path stack, one 384-bit word per search step
     - search
     - soft unit

Every macro sits behind a wrapper (``jmd_sram_256x64``, ``jmd_sram_64x256``,
``jmd_sram_256x128``). fakeram read data is unknown after a cycle in which
``ce_in`` was low or ``we_in`` high, so a consumer uses ``rd_out`` only in the
cycle after its own read. The kit's models OR a write into the old word, and
fakeram7_64x256 ships none, so the project models each macro itself, with
plain writes and unknown read data after an idle or write cycle.

A tap slot holds the record's beats as received (missing beats written as
zero) in words 0 to 9. The matched filter writes word 10 with the tag, the
training bits and the sampled ``SHIFT`` and ``CLIP``, and words 11 to 13 with
the 17 correlations and the 28 tail correlations. The search reads words 10 to
13 once per burst.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 11
     - ``64*b + 16*i``
     - block ``b`` = ``r00``, ``r01``, ``r10``, ``r11`` at lag ``i + 1``
   * - 12
     - ``64*b + 16*i``, ``i`` = 0, 1
     - block ``b`` of the tail set ``(d, l)`` = (0, 2) and (0, 3)
   * - 12
     - 47:32, 63:48, 111:96, 127:112, 175:160
     - ``r01[0]``, then ``q_01^d[0]`` for ``d`` = 0 to 3
   * - 13
     - ``64*b + 16*i``
     - block ``b`` of the tail set ``(d, l)`` = (2, 1), (1, 1), (0, 1), (1, 2)

A matched-filter buffer word ``n`` (0 to 147) holds ``t_u^d[n-d]`` in bits
``64*u + 16*d``, so the one word gives a forward step the tails of all four
pairs of a state. Word ``148 + i`` holds ``z_0`` and ``z_1`` of symbol ``2i``
in bits 31:0 and of symbol ``2i + 1`` in bits 63:32. The tails of a buffer
take 18,944 bits, more than a fakeram_256x64 holds, so both buffers moved to
fakeram_256x128 with the forward ranking. The eight macros now take
9,983 um2, against 8,578 um2 with four fakeram_256x64.

A path-stack word holds, for each survivor slot ``j``, the parent slot
(``ceil(log2 M)`` bits), the pair code (2 bits) and the stored metric (16
bits), and the pass's offset after the step in its top 28 bits. At M = 16 that
is 16 x 22 + 28 = 380 bits, within three macros; M from 17 to 20 needs a
fourth, and the floorplan keeps its site. Step ``t`` of pass ``p`` goes to word
``4t + p``, counted up from 0 for even bursts and down from 255 for odd ones.
The soft unit traces all four passes of the previous burst in one sweep from
its last word back, reading in the three cycles in four that the search
leaves free, so it reads every word well before the next burst overwrites
it. An assertion in the RTL checks that on every word.

Matched filter
~~~~~~~~~~~~~~

The matched filter has four MACs, one per user ``u`` and antenna ``a``. Each
forms ``re(a, b)`` of a tap and a sample, or of a tap and a partner tap for the
correlations, and sums in carry-save form. A group of products gives one
result per user. The correlation groups come first: ``v`` = 0 at lags 1 to 4,
``v`` = 1 at lags 1 to 4, then lag 0 for ``r01[0]``, 25 cycles in all. One
group per symbol follows, 740 cycles.

A group runs its taps downward, from tap ``4 - l`` at lag ``l`` (tap 4 at lag
0 and for symbols) to tap 0. After tap ``k`` the running sum covers taps ``k``
and up, which for ``k`` of 1 or more is the tail with ``d = k - 1``. Each
user's two antenna sums are added every cycle and scaled on a scaler of the
user's own, so every partial sum is scaled on its own, as section "Matched
filter" of the arithmetic requires. A symbol gives ``t^3``, ``t^2``, ``t^1``,
``t^0`` and then ``z``. ``SATURATIONS`` takes both scalers' flags in the same
cycle, except user 1's at lag 0 (``r11[0]`` and its tails), which nothing uses.

The lag correlations, the tail correlations of lags 1 to 3 and those of
``r01[0]`` collect in shift registers per user and go to words 11 to 13 of the
tap slot after the last correlation, behind word 10. A symbol's tails go to
its buffer word when ``t^0`` arrives. The older tails of that word were scaled
one to three symbols earlier and wait in delay lines of two, three and four
entries (288 flip-flops). The extra entry takes the new symbol's tail, which
arrives before the write. ``z`` of an even symbol waits for the odd one, and the
two go to one word.

Search engine
~~~~~~~~~~~~~

The engine issues one step every 4 cycles, round robin over the four passes,
so each pass advances every 16 cycles and a burst takes 16 times its longest
pass. The loop from a pass's survivors through expansion and selection back
to its survivors must close within those 16 cycles.

A step's hardware would idle three cycles in four if it expanded all ``M``
parents at once, and the first synthesis showed what that costs: the search
alone took 112,000 cells at M = 16 (run 001). The engine therefore works on
``M/4`` parents a cycle over the four cycles of a step:

1. As a group is read from the survivor bank, its parents' table entries are
   looked up and summed in carry-save form. In the next cycle expansion forms
   the increments and clamped children of the group's parents, and sorts each
   parent's four children.
2. A group network merges the cycle's ``M/4`` sorted lists of four into one
   sorted list of ``M`` children.
3. One shared merge unit takes the best ``M`` of lists 0 and 1, then of 2 and
   3, then of the two results. Each merge is a bitonic step (``a[i]`` against
   ``b[M-1-i]``) followed by a half-cleaner sort, with the lists padded to a
   power of two by invalid entries.
4. Normalisation subtracts the best, clamps, updates the pass's offset and
   writes the survivors back in one cycle, 15 cycles after the step's first
   read, which is exactly when the same pass reads them again. One survivor
   bank therefore serves all four passes, with each pass's histories and
   offset kept in small rings.

Every stage is a one-cycle stage whose register bank is clock-gated by its
own valid. There are no multicycle paths. Selection is the list merge of
*K-best detection* (section "硬件实现", hardware implementation): each
parent's children are sorted first and the sorted lists are merged to the
best ``M``.

A forward step ranks a child on ``parent + clamp(inc + psi_parent - psi)``
(section "Forward ranking"). The engine does not store ``psi_parent``. A
survivor's deferred cost is a function of its state and of the tables of the
step that selected it, so the next step forms it again from the same tables.
The child's ``psi`` splits into the terms on its new pair and the terms on the
three pairs it takes from its parent. The first are shaped like the step's own
increment and go into the step's tables. The new pair's single term goes into
the increment constant, which takes ``z - t^0`` and ``r01[0] - q_01^0[0]``, and
its pairs with the older pairs go into the interference entries of lags 1 to 3,
which take ``r - q^0``. The rest, with ``psi_parent``, is the same for all four
children, so each parent gets one change of deferred cost ``W``. It is the sum
of 13 entries that the parent's state selects:

* Four singles, one for each pair of the state, come from 4-entry tables that
  the step builds from its symbol words ``n`` and ``n - 1``. Each takes the
  tails of the pair's position less those the children keep, ``t^k - t^(k+1)``
  and ``q_01^k[0] - q_01^(k+1)[0]`` for the pair ``k`` places back, with
  ``t^4`` and ``q^4`` taken as 0.
* Six pairs of the parent's deferred cost and three of the children's are
  each an entry of a tail correlation set that two pair codes select, as in
  the interference tables.

On a pass's last step the children keep nothing, so the singles take the
tails whole, the children's three pairs drop out and the new pair's terms stay
out of the tables. On a pass's first step every position before it is known,
so the masks clear ``W``. Backward steps have no ``W``.

The lookups fill the cycle in which the group is read, which held only the
bank's 4:1 select before. That select is one-hot and registered: each parent
of the group has its own four select flip-flops for its state and four for
its metric and valid, loaded from the next cycle's phase and
``issue_first``, so the states enter the lookups from flip-flops and no
select drives more than a few gates. Decoded from ``issue_first`` and the
phase in the same cycle, the select took 650 ps of the lookup stage after
placement (run 013); an assertion holds the registered selects to that
decode. There each family's four interference entries are
summed to two vectors and ``W`` to three. Expansion then adds the increment
constant, ``W`` and the signed interference sum, six vectors, in three levels
of 3:2 compressors before the carry-propagate add. Increments take 23 bits
before the clamp, since ``W`` alone reaches about 2 million. In a synthesis
of the search with the flow's mapping, timed at SS without wires, the lookup
stage ends with 243 ps of slack and expansion with 298 ps, against 170 ps for
the expansion stage that held the lookups before. The worst path is still
``final_merge`` to ``merge_keys``, at 147 ps before and after.

A forward step reads its symbol words ``n`` and ``n - 1`` and then its ``z``
word in the first three cycles of the window before its issue, and a backward
step reads ``z`` alone. Each read is used in the cycle after it, and the first
is asked for in the last cycle of the window before, with the address of the
step after the one then waiting. The next step is decoded into registers once
a window, and its single tables, interference entries, pair masks and ``z``
go into the issue bank at the strobe, so no table build starts at the buffer's
read data or at the step counter. The step's first cycle forms the increment
constants from ``z``. At the start of a burst the search reads words 10 to 13
of the tap slot into a word register, one a cycle, and the burst word, the lag
correlations, the six tail correlation sets and the four tails of ``r01[0]``
load from that register a cycle later. The butterflies that build the tail
correlation sets therefore start at a flip-flop and not at the tap RAM's read
data, which arrives about 240 ps after the clock at SS. The search enters RUN
at a step's first cycle once the last word has landed. The wait for that cycle
takes up the extra cycle, so a burst still takes 1,000 cycles in the bench,
against 996 with the RTL of the freeze. The word register adds 259
flip-flops.

``M`` is a parameter of ``jmd_pkg``. The plan was 16, and 12 to 20 are
accepted. The search maps to 41,735 cells at M = 16 and 33,730 at M = 12, and
M = 12 brings the block nearest its size target (section Size), so M = 12.
The search's RTL takes M from 5 to 16; values from 17 to 20 would need its
group network widened, which has not been done. The path-stack word is then
12 x 22 + 28 = 292 bits, in three macros.

The forward ranking adds about 17,500 cells and 1,580 flip-flops to the search
and 4,100 cells and 970 flip-flops to the matched filter. The synthesis of the
block grows from 70,844 to 91,572 cells, from 11,954 to 14,511 flip-flops and
from 8,294 to 10,676 um2 of cells.

Soft unit
~~~~~~~~~

The sweep traces ``4M`` candidates at once, one pointer each. A pass's final
survivors are in ascending order of metric, so the best candidate with a
given bit value is simply the first slot that holds it. At every unknown
position, the pass that reaches it first therefore leaves, for each user, the
bit of slot 0 and the first slot with the other bit (10 bits) in a position
buffer. The pass that reaches it second finds the same for its own
candidates, restores the four metrics and computes both users' soft bits,
which then wait in the buffer entry until they are sent. The buffer is 116
positions x 18 bits, about 2 kbit, against the 4 kbit that storing every
candidate's pair code would take. The burst leaves in natural order once the
sweep ends, about 330 cycles after the hand-over.

Size
----

We estimate that the block places about 110,000 instances at M = 12, give or
take 5,500, counted without taps, end caps and fill and with the eight
macros. It is an estimate, not a count. The forward-ranking RTL has been
through synthesis and a trial placement (run 010, RTL ``9946068``) so far,
so the figure is built from its synthesis by unit, the count after that
placement, and what the later stages added to the frozen RTL in run 006 and
in run 007's ECO stage, scaled to the new design.

For the units, the RTL and synthesis script were run with every unit of the
top level kept as a module of its own, everything below it flattened into
it, and the same cell mapping. That netlist has 94,105 cells against the
91,564 of the flat synthesis, both without the macros (91,572 with them, as
section "Search engine" counts). The flops (14,511) and clock gates (163)
are the same in both. The 2,541 extra cells are logic that the flat netlist
shares or removes across the unit boundaries. At the freeze there were
2,378, mostly buffers and inverters that ABC puts on each unit's own ports
and fan-out. The units that the forward ranking left alone map to the same
cells as at the freeze.

.. list-table::
   :header-rows: 1

   * - part
     - flops
     - logic cells
     - instances
     - instances at the freeze (run 006)
   * - sample ingest ``u_smp_in``
     - 126
     - 819
     - 945
     - 945
   * - tap ingest ``u_tap_in``
     - 133
     - 1,072
     - 1,205
     - 1,205
   * - matched filter ``u_mf``
     - 2,887
     - 15,169
     - 18,056
     - 14,088
   * - search ``u_search``
     - 6,951
     - 49,217
     - 56,168
     - 39,251
   * - soft unit ``u_soft``
     - 4,039
     - 11,459
     - 15,498
     - 15,498
   * - output slice ``u_axis_out``
     - 85
     - 232
     - 317
     - 317
   * - counters ``u_counters``
     - 227
     - 946
     - 1,173
     - 1,173
   * - register file ``u_csr``
     - 59
     - 502
     - 561
     - 561
   * - reset synchronisers ``u_core_rst_sync``, ``u_axi_rst_sync``
     - 4
     - 6
     - 10
     - 10
   * - clock gates (17 in the matched filter, 22 in the search, 124 in the
       soft unit)
     -
     - 163
     - 163
     - 157
   * - top level (port buffers and a tie)
     -
     - 9
     - 9
     - 9
   * - synthesis by unit
     - 14,511
     - 79,594
     - 94,105
     - 73,214
   * - flat synthesis
     - 14,511
     - 77,053
     - 91,564
     - 70,836

What the flow added at the freeze is counted by instance name in the stage
databases of runs 006 and 007, and agrees with the counts that the repair
steps log. For the new RTL we take the placement stage's additions from run
010 as counted. The later additions are scaled from the freeze. The clock
tree's cells, the delay buffers and the hold buffers go with the flops
(x 1.214), since most hold buffers drive a flop's scan input. The repairs
after placement go with the synthesis cells (x 1.293).

.. list-table::
   :header-rows: 1

   * - item
     - frozen RTL, runs 006 and 007
     - forward ranking
   * - flat synthesis
     - 70,836
     - 91,564
   * - synthesis buffer chains, removed before placement
     - -3,614
     -
   * - buffers of the placer's timing-driven repair
     - +6,782
     -
   * - high-fanout buffer trees
     - +802
     -
   * - tie cells, one per constant pin
     - +286
     -
   * - port buffers (168 input, 16 output) and scan-in buffers (8)
     - +192
     -
   * - electrical and setup repair at placement
     - +66
     -
   * - placement stage in all
     - +4,512
     - +10,011 (run 010)
   * - after placement
     - 75,348 (run 007)
     - 101,575 (run 010)
   * - electrical and setup repair (clock tree 256, global route 36, ECO 16
       at the freeze)
     - +308
     - +398 (scaled)
   * - clock gate clones
     - +1,008
     - +1,224 (scaled)
   * - enable buffer trees to the clones
     - +183
     - +222 (scaled)
   * - clock tree buffers (743) and dummy loads (435)
     - +1,178
     - +1,430 (scaled)
   * - delay buffers (303 for ungated registers, 10 at the ``axi_clk`` root,
       8 for the SRAM clocks)
     - +321
     - +390 (scaled)
   * - hold buffers (clock tree 3,526, global route 90, ECO 36)
     - +3,652
     - +4,433 (scaled)
   * - macros
     - +8
     - +8
   * - placed
     - 82,008 (run 007)
     - about 109,680, estimated
   * - estimate at M = 12
     - 82,000 ± 4,000
     - 110,000 ± 5,500

Scaled the same way, the placement stage would have added about 5,800 cells
to the new RTL, and run 010 added 10,011. We take the count, since the
placer's repair is the largest and least predictable item. The earlier RTL
state of the same run (``4ac43ed``, 204 cells fewer from synthesis) placed
101,880. The spread is the same 5% as at the freeze. There it covered what
moved from run to run:
runs 004 and 005 placed 78,569 and 78,947 from the frozen RTL, when
synthesis still merged equal and constant registers (2,805 cells fewer),
and the clock tree stage's hold repair took 3,882, 3,756 and 3,526 buffers
in runs 004 to 006. The new RTL has one trial placement and none of the
later stages, so its figure is to be replaced by the count of its full
rebuild (section "RTL freeze").

The earlier figure of about 50,000, which run 001 already measured against,
is low on both counts. The design's own logic is 91,564 cells at M = 12, of
which the search takes 56,168 even with its datapath shared over the four
cycles of a step. The flow then adds cells that a count of logic leaves out,
the placer's repair and the hold buffers first. At the freeze that was 11,164
cells, and 3,019 of run 007's 3,652 hold buffers drove a flop's scan input.


Floorplan
---------

Data flows west to east, and the floorplan follows it. The script
``flow/jmd/floorplan.tcl`` sizes the core from the scan netlist at 52%
starting utilisation, counted as standard-cell area plus macro area over core
area, with a 1.6:1 rectangle whose long side runs east-west. At M = 12 the
scan netlist has 9,165 um2 of cells, with every RTL register kept, and the
macros 8,578 um2, which gives a core of 233.28 x 146.88 um and a die of
237.60 x 151.20 um (35,925 um2, 1.57:1; run 006).

.. list-table::
   :header-rows: 1

   * - region
     - content
     - orientation
   * - west edge
     - ``u_smp_ram0`` and ``u_smp_ram1`` stacked, flush with the edge, ingest
       logic just east
     - MY, pins east
   * - south-west
     - ``u_tap_ram`` flush with the south edge, ``u_mf_ram0`` and
       ``u_mf_ram1`` stacked on it with their east edges aligned
     - MY, pins east toward the search
   * - centre
     - the search: expansion west, merge network east
     -
   * - east-centre
     - ``u_pstack_ram0..2`` side by side with 18.36 um logic channels (14.04
       um until run 014, too narrow for rows once the halos were cut), and a site
       kept for a fourth macro
     - R0, pins west toward the merge network
   * - east edge
     - soft unit around the path stack, output slice at the edge
     -
   * - south
     - register file near the AXI4-Lite pins
     -

The table is the floorplan of runs 004 to 007. With the forward ranking the
matched-filter buffers are fakeram_256x128, 16.72 x 84 um, and the two no
longer fit stacked on ``u_tap_ram`` (46.8 um) in the 146.88 um core, so the
floorplan has to place them anew. Held to the same die, the starting
utilisation rises from 51.8% to about 63%, since the synthesis has 2,383 um2
more cells and the macros take 1,404 um2 more.

fakeram pins all lie on the macro's west edge on M4, so each macro faces its
logic. Gaps under 14 um between a macro and an edge or another macro are
blocked, because rows that narrow get no tap cells. Pins sit on their
interface's side: sample and tap streams west, soft bits east, AXI4-Lite,
clocks and resets south with ``core_clk`` at the middle, and the test pins
north.

The grid has M1 and M2 rails, M5 and M6 straps at a 2.7 um pitch (half the
kit's, set by static IR), M7 straps only under M9 to carry the vias up, and
M8 and M9 straps 2.0 um wide, eight pairs per 50 um bump pitch. Each macro
has M5 straps over it that reach its M4 supply pins. The sources for static
IR are the points on the M9 straps under the 16 um pads, 50 um apart per
rail, with the rails staggered, as the integration notes state.

In the freeze's outline the forward ranking starts at 63.7% utilisation. The
fakeram macros block M1 to M4, and ``u_mf_ram1`` (84 um) on ``u_tap_ram``
(46.8 um) leaves 15 um of the core's height free across x = 75 to 92 um,
with M6 the only horizontal layer over the rest. Global route overflowed
there at the platform's adjustment of 0.25 (3,175 gcells, 2,488 on M6; run
014), so the block lowers the adjustment of M4 to M7, which carry no cell
pins over the macros, to 0.10 (``flow/jmd/layers.tcl``). Run 014 then ended
global route without overflow but read -157.3 ps after repair. Its density
map showed the cause of much of it: the two 14.04 um gaps between the
path-stack macros held no rows once the halos were cut, so about 2,360 um2
of the core, beside the merge network, took no cells. With those gaps at
18.36 um (run 015) placement reads +4.1 ps against -51.2 ps, its wire falls
by 10%, and global route reads -22.7 ps after repair, with 12 extra
iterations at 0.10 (41 gcells still over at 0.25). Moving the tap RAM to the
north-east corner had cleared the column and cost the search 231 ps at
placement (a trial of run 014). The outline of the specification's 52%
start (core 259.20 x 162.00 um) read +17.3 ps after global route on run
014's netlist. The limits hold the die at the freeze's outline, so the flow
keeps it, and the conflict with the 52% start is listed under
``utilisation`` in ``signoff/pending``.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.176 ns
     - everything except the register file
   * - ``axi_clk``
     - 2.352 ns
     - AXI4-Lite slave and register file (``jmd_csr``)

``axi_clk`` is made outside by dividing ``core_clk`` by two, edge-aligned at
the pins, and the constraints declare it as a generated clock on its port with
``core_clk`` as source. Paths between the domains are synchronous and timed,
with no synchronisers. The counters count in the core domain and the register
file reads them. ``CLIPPED`` keeps its lowest 3 bits apart: their carry is
registered and added to the upper 29 bits in the next cycle, and the register
file counts that carry as 8 pending events, so a read returns the same value
as with one 32-bit add. The single add had the event register's long wire
and an eleven-gate carry chain in one cycle (-122.9 ps after placement, run
013).

Each reset goes through a two-flop synchroniser (``jmd_rst_sync``, kept out of
scan) that asserts and releases on its clock, and the port handshakes are
gated by its output, so a port and the logic behind it enter reset at the same
edge. The core synchroniser's second output ``run``, the complement of its
reset from a kit AO22 cell of its own, gates the two stream ready outputs:
through the reset's buffer tree they missed their output budget by 104 ps
after placement (run 013). With ``test_mode`` at 1 the synchroniser is
bypassed.

``core_clk`` enters at the middle of the south edge. The tree builder roots
each tree at the centre of its sinks, so the clock runs from the pin to
mid-die before it branches. Clock buffers are LVT, BUFx8 and BUFx12 with a
BUFx16f root, and the clock wires are estimated at M5's resistance, the layer
they are routed on.

Clock gates need care. Synthesis leaves one ICG per enable, and some drive
over a thousand flops. Built as they are, each large gate got a subtree of its
own below the gate tree, and latencies at the flops spread from 145 to 620 ps
at SS. The clock-tree stage therefore clones every gate until none drives more
than 12 flops, places each clone at the centre of its group, and builds the
tree only on the two clock ports' nets. Each gate then sits at a leaf of the
tree and drives its flops directly. The gates are ICGx5, since groups of 16 on
ICGx3 broke the 60 ps clock slew limit at TT on 79 clock pins (run 004). The
enables, which now reach every clone, get buffer trees by location. The
ungated registers on each leaf get BUFx4 delay buffers of their own, in groups
of 12, so that they too sit one cell below the leaf; without them they ran a
gate delay ahead of the gated ones, and 33 port registers lay 39 to 59 ps
ahead of the mean (run 004). A group of a gate or a delay buffer whose
loads spread wider plus higher than 20 um is cut again at its widest gap: a
clone with nine flops beside it and one 31 um off read 115 ps of clock slew
at TT at sign-off (run 015), and at global route a clone with seven flops
beside it and five 22 um off read 129 ps (run 016). In a trial of the tree
and global route on run 016's placement with the cut, the worst clock pin
read 31.4 ps at TT on the global-route estimate (1,385 clones against
1,252). Last, a ``core_clk`` port register more than 25 ps later than the
port registers' mean comes off its delay buffer onto the leaf; sign-off holds
them within 5% of the period of that mean, and the last flop of chain 3,
which drives ``scan_out[3]``, read 59.7 ps against 58.8 ps (run 015).

The SRAM clock pins are taken off the net before the tree is built, because
the tree builder would otherwise give them a macro tree of their own, clocked
well ahead of the flops. Afterwards each SRAM gets a BUFx8 of its own, fed
from the input net of the nearest leaf buffer that carries ungated
registers, so it is clocked one cell delay ahead of the flops around it,
which helps its 50 ps input hold. Hung on the leaf's output instead, the
SRAM's 38 fF clock pin slowed that leaf, and a register below it launched
67 ps late on the worst path of run 005. The ``axi_clk`` tree is
small, so a chain of buffers at its root brings its mean insertion to
``core_clk``'s, since the two domains are timed together (10 BUFx2 cells, about
331 ps mean insertion in both at SS, run 005).

Clock gates are ASAP7 ICG cells behind ``jmd_clk_gate``, with the test enable
driven by ``test_mode``. Every flip-flop except the synchronisers is on one of
8 scan chains, chains 0 to 6 on ``core_clk`` and chain 7 on ``axi_clk``.
The chains are stitched by location after global placement. Chains 0 to 6
each take a stripe of the die along x, run as a serpentine from the north
edge where the scan pins are, and end on a flop that the reset loads, so
that ``scan_out`` is known after a reset in functional operation. The stitch
finds those flops by holding both synchronisers' outputs in reset and
keeping the flops whose D input is then constant. Synthesis names are no
guide, since any load of a constant with priority (for example the tap
ingest's beat counter, set to 1 on a record's first beat) is named as a
synchronous reset; chain 0 ended on that counter in run 005, and
``scan_out[0]`` stayed unknown after reset.


RTL freeze
----------

The RTL is frozen as of commit ``78c5223`` at M = 12. The first full pass to
GDS (run 004) asked for no RTL change: the east port's reset path was fixed
by moving the core reset pin to the east end of the south side, and the
unknown ``scan_out`` after reset by the chain order. An RTL change after
the freeze needs a failing test or a design review finding as its reason,
is listed below with that reason, and is rebuilt through the whole flow
from synthesis; it is not an ECO. A change that the chip asks for as an ECO
on the frozen database goes in as a script on that database instead, with
any RTL patch in ``eco/`` and its own sign-off configuration. Coverage runs
in CI from this point (100% of lines and branches). At the freeze the 52%
starting utilisation gives a die of 237.60 x 151.20 um, 35,925 um2, with a
core of 34,264 um2 (run 006). Routed and filled, cells and macros cover
55.9% of the core.

.. list-table::
   :header-rows: 1

   * - change after the freeze
     - units
     - reason
   * - forward ranking (section "Forward ranking")
     - matched filter, search, and the matched-filter buffers, which become
       fakeram_256x128
     - ``model_equal_taps`` and ``model_noise_free`` fail on the frozen RTL's
       ranking (211 of 232 soft bits right in the equal-taps burst, 2 of
       27,840 wrong in the noise-free set), the miss of *Design review*
       row 15
   * - registered read selects, ``CLIPPED``'s registered carry, and the
       stream ready outputs' own reset gate (commit ``2af3909``)
     - search, counters and register file, reset synchroniser, sample and
       tap ingest
     - setup after placement of the forward ranking: -119.7, -122.9 and
       -104.0 ps on these three paths (run 013); no change at the ports or
       in any register's value
   * - the search's decode enable named ``decode_enable``, and an assertion
       that it is low at the two edges before each issue load
     - search
     - the multicycle path from the decoded registers to the issue bank
       (``constraints/jmd_paths.sdc``), which needs the assertion; the path
       ``decoded_last`` to ``issue_single`` was the worst at sign-off in
       run 015 (-8.5 ps) and after global route in a tree trial on run 016's
       placement (-72.4 ps). No logic changes: synthesis drops the check's
       two registers with it

The forward ranking is rebuilt through the whole flow from synthesis, with
a new floorplan for the larger buffers (section "Floorplan"). It passes the
bench bit-exact against the model's vectors (16 of 16, 1,000 cycles a
burst) and coverage (100% of 1,281 lines and 546 branches). Synthesis and a
trial placement (run 010) are the stages it has been through so far, and
section "Size" gives the estimate that follows from them. The figures of
earlier runs in this plan are those of the frozen RTL.

The assertion passes the bench (16 of 16) and fails in every test on a
decode gate enabled in phase 2 instead of phase 0, one cycle before the
issue load.

The timing changes of ``2af3909`` pass the bench (16 of 16), coverage (100%)
and the mutant draw with the same five survivors, and an assertion on the
registered read selects was seen to fail on a select loaded from the current
phase instead of the next. With them and legalisation without cell padding
(section "Flow library"), the forward ranking reads -51.2 ps after
placement, against -122.9 ps (run 014). JMD pads no cell: with one free site
on each side, the forward ranking's 67% of the core held about 94% of the
sites, and legalising the tree stage's 4,509 hold buffers took that stage
from -32.5 to -426.0 ps (run 013; -50.6 ps without padding on the same
placement).


Flow library
------------

The flow is meant to serve the program's later ASAP7 blocks too, so it is
split in two. ``flow/lib/`` holds the stages, which know nothing of JMD, and
``flow/jmd/`` holds what is particular to this block. A stage is an OpenROAD
or Yosys script run by make, and it reads the previous stage's database and
saves its own in ``build/jmd/``.

.. list-table::
   :header-rows: 1

   * - stage
     - scripts in ``flow/lib/``
     - what it does
   * - synthesis
     - ``synth.tcl``
     - maps the RTL to the approved cells, with the macros as black boxes
   * - scan
     - ``scan.tcl``
     - swaps every flip-flop but the unscanned ones for its scan twin and
       adds the scan enable
   * - power grid
     - ``pdn.tcl``
     - rails, straps up to M9 and the macros' own straps
   * - placement
     - ``place.tcl``, ``fanout.tcl``, ``stitch.tcl``, ``macro_clear.tcl``
     - global placement, buffer trees for large fan-outs, chains stitched by
       location, then legalisation, repair and legalisation of the repairs'
       cells; before each legalisation here and in the tree and global-route
       stages, every cell left over a macro or a blockage moves to the side
       where its nets are shortest
   * - clock tree
     - ``cts.tcl``
     - the tree on the clock ports' nets, then the block's own clock steps
       and repair
   * - routing
     - ``groute.tcl``, ``droute.tcl``, ``extract.tcl``
     - global route with repair, detailed route and extraction
   * - ECO
     - ``eco.tcl``, ``merge_spef.py``
     - repair on the extracted parasitics, then every net routed again
   * - threshold voltage
     - ``vt_swap.tcl``, ``readings.tcl``
     - cells swapped between the three flavours of one layout for the last
       slew, setup and hold misses, with no cell moved and no wire changed
   * - setup ECO
     - ``setup_eco.tcl``
     - setup and hold repair of the endpoints still under 2 ps on the
       extraction, the changed cells legalised, every net routed again and
       extracted
   * - finish
     - ``final.tcl``, ``stream.sh``
     - fill, the finished database, layout pictures and the GDS
   * - views and IR
     - ``views.tcl``, ``ir.tcl``
     - hand-off views with their checks, static IR with the bump model

``open.tcl`` is sourced by every OpenROAD stage. It reads the libraries of
the corners that a stage asks for, opens and saves databases, and writes the
stage reports.

The block supplies the rest:

* ``flow/jmd/setup.tcl``: design name, build folder, flip-flop and scan
  cells, the instances kept out of scan, the macro count, the cell padding
  of placement and legalisation, the flow's SDC, clock ports and the names
  of the files below;
* ``floorplan.tcl``: the whole floorplan stage, with macro placement, rows,
  taps and pins;
* ``clock.tcl``: the steps run on the built tree (clock gate clones, delay
  buffers, the SRAM clock buffers and the ``axi_clk`` root chain);
* ``layers.tcl``: the block's global-route layer adjustments over the
  platform's, read by the global-route and ECO stages;
* ``groups.tcl`` and ``activity.tcl``: path groups of the placement report,
  and the activity and macro powers of the IR analysis;
* ``margins.tcl``: each stage's setup margin, and ``rc_fit.tcl``, the layer
  RC fitted to the sign-off extraction (written by ``scripts/rc_fit.py``);
* ``place.mk`` and ``route.mk``: the make rules of the stages;
* the constraints in ``constraints/`` and the sign-off configuration in
  ``signoff/``.

The technology set-up is generated at every build. ``make platform`` runs
``flow/lib/platform.py``, which reads the kit where it is installed and
writes ``build/platform/``: the kit's paths and Liberty files by corner, the
cells that the flow may not use, the clock and physical cell lists, the
layer RC (the kit's values, then the block's fit, then M8 and M9) and the
routing layers. Nothing of the kit is copied into the repository. Every
stage's stamp holds these files, so a changed kit reruns the stages that
depend on it.
