JMD reference model
===================

The reference model is JMD's arithmetic written in Python, bit for bit, as
*JMD plan* defines it in section "Detection" and *JMD interface* in sections
"Record framing" and "Soft-bit stream". It ranks the forward passes'
children on decided samples, as the RTL does (*JMD plan*, section "Forward
ranking"). It writes the test vectors
that the testbench compares the RTL with, and it can dump the intermediate
values of one burst so that a unit can be debugged step by step. It needs
Python 3.11 and numpy and nothing else.

Running
-------

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``python3 model/gen_cases.py``
     - writes every set under ``tests/cases``
     - 4 s
   * - ``python3 model/check_model.py``
     - checks the model against the mathematics and a joint Viterbi
       detector, exits non-zero on a failure
     - 90 s
   * - ``python3 model/rank_study.py``
     - compares the rankings tried against the equal-taps miss (section
       "Ranking children")
     - 3 min on 3 cores
   * - ``python3 model/jmd_model.py tests/cases/nominal 0 build/model/dump``
     - dumps burst 0 of a set into the folder given
     - under 1 s

``gen_cases.py`` and the dump take M from ``rtl/jmd_pkg.sv`` unless ``--m``
is given. The vectors must be written again whenever M or the model changes,
and never edited by hand. The generator uses fixed seeds, so running it
twice gives identical files.

Scripts that need the model can import ``model/jmd_model.py``. The main
entry points are:

* ``detect(sample_words, tap_words, registers, m)``, which runs a whole burst
  from its two records and returns z, r, the tails, the four passes, the soft
  bits, the 58 output beats and the ``SATURATIONS`` and ``CLIPPED`` counts;
* ``frame_stream(beats, length)`` and ``pair_records(bursts, records)``,
  which turn the beats of a stream into records and pair them by tag;
* ``matched_filter``, ``run_pass``, ``soft_bits`` and ``output_beats``, one
  for each stage;
* ``load_case(folder)``, which returns the registers and the paired records
  of a test case folder.

``model/mlse.py`` holds the joint Viterbi detector that the bit error rate is
measured against. ``mlse.detect(sample_i, sample_q, tap_i, tap_q, training)``
returns the maximum-likelihood bits of a burst. It works in floating point
on the samples and taps as sent, with 256 states (both users' symbols at the
last four positions), which covers the whole memory of five taps, so nothing
is truncated. A burst takes about 70 ms.

A beat without a start marker that arrives while no record is open is
discarded, as *JMD interface* (section "Record framing") requires.

Debug dump
----------

The dump writes three JSON files, one per unit.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``mf.json``
     - tag, ``GAIN``, the saturation count, ``r01[0]``, ``r00``, ``r01``,
       ``r10`` and ``r11`` at lags 1 to 4, ``z0`` and ``z1`` for
       ``n = 0 .. 147``, the tails ``t0_d`` and ``t1_d`` for ``d = 0 .. 3``, and
       the tail correlations as ``[d, u, v, l, value]``
   * - ``search.json``
     - for each pass a header line, then one line per step with the step
       number ``t``, the position, the pass's offset after the step and the
       survivors as ``[slot, parent, code, metric, deferred]``
   * - ``soft.json``
     - ``SHIFT``, ``CLIP``, the ``CLIPPED`` count, the soft bits of both users
       at the 116 unknown positions, and the 58 output beats in hex

Step ``t`` of pass ``p`` is the one that the search writes to path-stack word
``4t + p``. Only valid survivors are listed, so the first steps of a pass
have fewer than M. ``deferred`` is the survivor's deferred cost, always 0 in
the backward passes and on a pass's last step.

Test vectors
------------

Each set is a folder under ``tests/cases`` with the same five files. Every
file begins with one comment line, which ``$readmemh`` skips. NB is the
number of bursts in the set.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``smp.hex``
     - NB x 152, 16 digits
     - ``s_axis_smp_tdata`` of beat ``n`` of burst ``i`` on line ``152i + n``
   * - ``tap.hex``
     - NB x 10, 16 digits
     - ``s_axis_tap_tdata`` of the tap record of each burst
   * - ``out.hex``
     - NB x 58, 8 digits
     - expected ``m_axis_llr_tdata``, with ``tuser`` the burst's tag and
       ``tlast`` on beat 57
   * - ``frame.hex``
     - NB, 8 digits
     - bits 7:0 sample beats to send, 15:8 tap beats to send, 16 set when
       the sample record is sent without ``tlast`` on its last beat, 17 the
       same for the tap record
   * - ``info.hex``
     - 4 + 3 x NB, 8 digits
     - NB, ``GAIN``, ``SHIFT``, ``CLIP``, then the tag, ``SATURATIONS`` and
       ``CLIPPED`` of each burst

A record sent short leaves its remaining lines unsent. The long sample record
of the length set has 160 beats, and the testbench makes up beats 153 to 160
itself, with any content and bit 63 clear. Tags count up by one per burst
from a random start in each set. The expected output is what *JMD interface*
gives for the beats as sent, so missing beats are taken as zero and extra
beats are dropped.

.. list-table::
   :header-rows: 1

   * - set
     - bursts
     - ``GAIN``, ``SHIFT``, ``CLIP``
     - content
   * - ``nominal``
     - 12
     - 0x40, 6, 127
     - SNR 4 to 12 dB in equal steps, user 1 one tap later in bursts 2 and 7
       and two taps later in bursts 4 and 10
   * - ``nominal_alt``
     - 12
     - 0x30, 5, 60
     - the inputs of ``nominal``, for register writes during traffic
   * - ``strong``
     - 4
     - 0xFF, 8, 127
     - 30 dB with rms amplitudes of 1,400, 2,000, 3,000 and 5,000
   * - ``length``
     - 6
     - 0x40, 6, 127
     - 10 dB, user 1 one tap later in burst 1 and two taps later in burst 4.
       In order, a sample record of 140 beats with ``tlast`` on the last, one
       of 160 beats with ``tlast`` only on beat 160, a tap record of 7 beats
       with ``tlast`` on the last, a tap record of 10 beats without ``tlast``,
       a burst whose sample record of 100 beats and tap record of 6 beats both
       lack ``tlast``, and a burst of one sample beat and one tap beat, each
       with ``tlast``
   * - ``delay``
     - 4
     - 0x40, 6, 127
     - SNR 6, 8, 10 and 12 dB, user 1 two taps later
   * - ``fine``
     - 8
     - 0x04, 0, 127
     - the first six bursts of ``nominal``, with metrics small enough that
       single metric bits reach the soft bits, then two bursts at 15 dB and
       rms amplitude 150 whose users have nearly equal channels
   * - ``high_gain``
     - 8
     - 0xC0, 7, 90
     - SNR 6 to 12 dB in equal steps, user 1 one tap later in bursts 1 and 6
       and two taps later in burst 3, user 0 one tap later in burst 2 and two
       taps later in burst 5

The figures that follow are for M = 12, the value in ``rtl/jmd_pkg.sv``, and
change with M.

Bursts 0 to 3 of the length set count one length error each, and bursts 4
and 5 two each (one per stream), eight in all. The one-beat records of burst
5 end the open records of burst 4, so on each stream that single beat gives
two length errors at one clock edge, one for the record it cuts and one for
itself. Both bursts are detected from zero-filled records and have 89 and 117
wrong hard decisions.

In burst 1 of the delay set (tag 0xB6) the left-out pass loses the
transmitted sequence at position 16. The left-back pass keeps it, and all 116
left-half soft bits have the transmitted sign, taken from that pass.

In the strong set the samples saturate heavily, so bursts 1 to 3 have 20, 42
and 58 wrong hard decisions. With ``SHIFT`` 0 the fine set keeps every metric
bit in the soft bits, and z stays within 158 in magnitude. The high_gain set
spreads the survivors of a pass up to 18,874 behind the best one (8,076 in
the nominal set), and z and the tails peak at 7,040, still far from
saturation. These
vectors test the arithmetic at its limits, not detection quality.

.. list-table::
   :header-rows: 1

   * - set
     - ``SATURATIONS``
     - ``CLIPPED``
     - survivors clamped at 65,535
     - increments clamped
   * - ``nominal``
     - 0
     - 2,467
     - 0
     - 0
   * - ``nominal_alt``
     - 0
     - 2,467
     - 0
     - 0
   * - ``strong``
     - 1, 129, 410, 515
     - 831
     - 0, 49, 288, 370
     - 0, 0, 326, 417
   * - ``length``
     - 0
     - 1,097
     - 0
     - 0
   * - ``delay``
     - 0
     - 825
     - 0
     - 0
   * - ``fine``
     - 0
     - 1,573
     - 0
     - 0
   * - ``high_gain``
     - 0
     - 1,608
     - 0
     - 0

The saturations of the strong set are values of z (1, 98, 185 and 185) and
of the tails (0, 31, 225 and 326), with two correlations and two tail
correlations in its last burst. The forward passes clamp more increments
there than the Ungerboeck metric alone would, because the deferred costs of
parent and child are added before the clamp.

Burst generation
----------------

Every burst has random data bits, its own random training sequence for each
user, and tail symbols of +1. Each user reaches each antenna through five
Rayleigh taps with the power profile 0.5, 0.25, 0.13, 0.08 and 0.04. A user
that arrives later has the profile shifted by one or two taps and scaled back
to unit power. The rms amplitude of one user at one antenna is 600 in sample
units, and the taps are rounded to 12 bits. The SNR is the mean power of one
user at one antenna over the complex noise power. Samples are rounded and
saturated to 12 bits.

The last two bursts of the fine set mix user 0's tap draws into user 1's
with correlation 0.95 and 0.97, so the two channels nearly match and z stays
within 11. Children of different parents then tie or lie a few units apart.
At some steps one group of three parents gives seven or more of the M
survivors, while the group of better parents that it is merged with gives
fewer (*JMD plan*, section "Search engine"). Only such steps show whether
the merge of two groups' lists keeps the right children. Under the
Ungerboeck ranking they were rare, so each of the two bursts has a seed of
its own, taken because its passes had one such step. With the forward
ranking the two bursts have 1 and 3 of them, and the first six bursts of the
set another 11.

With two users the samples have an rms of about 600 per component, so 2,047
is about 3.4 standard deviations and 16 of the 7,296 sample values of the
nominal set saturate. z then peaks at 3,578 at ``GAIN`` 0x40 and the tails
at 2,665, far from saturation. A larger amplitude would clip many more
samples.

The tap profile of the bit error rate and noise-free checks can also be
equal, 0.2 on each of the five taps, and either user can be made weaker by a
given number of dB.

About 89% of the soft bits of the nominal set are at ``+CLIP`` or ``-CLIP``.
These are almost all positions where every one of the 2M candidates has the
same bit, because the survivors of a pass share their older history. The
other soft bits have a median magnitude of 14 and a largest magnitude of 79
at the default registers, so they use only part of the 8-bit range. Note
that a wrong decision at such a position also leaves at full scale.

Model checks
------------

``check_model.py`` recomputes the cost from scratch rather than with the
model's step code. It forms z and r again from y and h in complex arithmetic,
and it sums the halved Ungerboeck cost of a whole sequence over every term
that the mask rule counts. In floating point, the cost is half the squared
distance of the whole burst scaled by ``GAIN / 65536``. The integer cost and
the floating-point cost of two sequences can then differ by less than 2 for
each term whose sign differs, because each z or r is rounded down by less
than 1.

The checks judge the model as it is, so they judge the ranking that the RTL
has. A forward pass ranks on the cost of the samples up to its position, so
the check also takes the floating-point distance of those samples for every
survivor of every forward step but the last. Two survivors' metrics must
differ by the same amount within 2 for each integer term that the positions
where they differ can touch, which is 71 terms a position (2 of z, 8 tails, the
two cross terms of the position, and its pairs with 8 partners through r and
6 through the tail correlations).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``model_brute_force``: final survivors of every pass against the
       integer and floating-point cost of their traced sequence, and the
       survivors of every forward step against the distance of the samples
       up to the step, 6 bursts with the users 0, 1 or 2 taps apart in
       either order
     - pass: 288 of 288 final survivors equal to the integer cost,
       floating-point differences within 0.34 of the rounding bound; 7,890
       forward-step survivors within 0.08 of their bound
   * - ``model_restored_equal``: equal restored metrics for a sequence in both
       lists of a half, 12 bursts at 3 to 14 dB
     - pass: 50 common sequences (27 of them not best in both lists), none
       unequal
   * - ``model_outward_loss``: a burst whose outward pass loses the
       transmitted sequence
     - pass: delay set burst 1, 116 of 116 left-half soft bits with the
       transmitted sign, each taken from a back-pass candidate
   * - ``model_bit_error_rate``: SNR at which the bit error rate of the hard
       decisions reaches 1e-2, against the joint Viterbi detector on the same
       bursts, decaying and equal profile
     - pass: 0.10 dB and 0.38 dB behind, see the table below
   * - ``model_equal_taps``: no noise, user 0 only on antenna 0 and user 1
       only on antenna 1, each through five equal taps, ++++---- next to the
       midamble and next to the tail
     - pass: 232 of 232 soft bits have the transmitted sign at M = 12
   * - ``model_noise_free``: no noise, 120 random bursts, users 0 to 2 taps
       apart in either order, either user 6 dB weaker or neither, decaying
       and equal profile, ``SHIFT`` 0
     - pass: 27,840 of 27,840 soft bits have the transmitted sign at M = 12

The bit error rate check runs 80 bursts a profile, with the user delays 0, 1,
2, -1 and -2 in turn. Each burst is drawn from its own seed, so at every SNR
it has the same taps, bits and noise shape, and only the noise power changes.
The 1e-2 point is interpolated in log BER between the two SNRs around it, and
a detector that does not cross 1e-2 between 1 and 5 dB fails the check.

.. list-table::
   :header-rows: 1

   * - profile
     - detector
     - 1 dB
     - 3 dB
     - 5 dB
     - 1e-2 at
   * - decaying
     - JMD, M = 12
     - 3.36e-2
     - 9.59e-3
     - 2.91e-3
     - 2.93 dB
   * - decaying
     - Viterbi
     - 3.07e-2
     - 9.05e-3
     - 2.05e-3
     - 2.84 dB
   * - equal
     - JMD, M = 12
     - 2.95e-2
     - 8.35e-3
     - 1.29e-3
     - 2.71 dB
   * - equal
     - Viterbi
     - 2.54e-2
     - 6.30e-3
     - 8.08e-4
     - 2.34 dB

The former limits were twice the design's own rates at 0, 4, 8 and 12 dB, so
they caught a change for the worse but said nothing of the design itself.
Against the Viterbi detector the check measures what the reduced search
costs.

The noise-free bursts are decoded at ``SHIFT`` 0. At ``SHIFT`` 6 five soft
bits of one burst, with user 0 6 dB weaker and a weak channel draw, come out
as 0: the search holds the transmitted sequence, and the best candidate with
the other bit lies 56 to 62 behind it, which the shift rounds to 0.

To see that each check can fail, ``--fault`` breaks the model on purpose.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - checks that fail
   * - ``tables``
     - backward passes use the forward tables
     - all but equal taps
   * - ``mask``
     - pairs of two known symbols are counted too
     - brute force, restored equal, outward loss and noise free
   * - ``offset``
     - restored metrics leave out the offset
     - all but restored equal
   * - ``outward``
     - soft bits come from the outward pass alone
     - outward loss, bit error rate, equal taps and noise free
   * - ``users``
     - the two bits of a pair code are swapped in the soft unit
     - outward loss, bit error rate, equal taps and noise free
   * - ``deferred``
     - forward passes leave out the deferred cost, as the former ranking did
     - brute force (forward steps 29 times their bound), equal taps (211 of
       232) and noise free (2 soft bits in one burst)
   * - ``survivors``
     - the search keeps 4 survivors
     - bit error rate (1.17 dB behind on the equal profile)

Ranking children
----------------

A noise-free burst with five equal taps per user used to come out with 211 of
232 soft bits right at M = 12, 213 at M = 16 and 220 at M = 32. The search
ranked children on the Ungerboeck cost of their path, and z at a position
still holds the samples of the four symbols after it. Until the pass reaches
those symbols their interference is counted on the decided ones, with
nothing to cancel it, and with equal taps it outweighs the distance between
paths. Every pass dropped the transmitted sequence in both halves although
the sequence costs less than every final survivor.

Three rankings were tried against it. The hardware sets the rules for each.
The four passes run interleaved at one step every 4 cycles, so a pass cannot
use what another pass of the same burst decides. The recursion must stay
table adds, the sort and the clamp, and any new table must come from z, r or
the matched filter's own arithmetic with small additions.

(a) Look-ahead. A child's key adds the cross terms between its last four
pairs and guessed pairs for the next four positions, built from the
interference tables and kept out of the stored metric. The only guess at
hand before the search is the sign of z, with the known symbols where they
are known. With five equal taps r falls only by a fifth a lag, so the
interference in z outweighs the symbol itself, the guesses are often wrong,
and a wrong guess doubles the error instead of removing it.

(b) Decided samples on every pass. Each child is ranked on its cost over the
samples whose symbols it has all decided, as section "Forward ranking" of
*JMD plan* describes for forward passes. A backward pass takes the part of
z from the samples before ``n + 4`` (the sums over the first taps) instead of
the tails. Without noise the transmitted sequence is then the cheapest path
at every step. A backward pass, however, sees its newest symbol in a decided
sample only through the last tap, so its ranking carries little of each new
symbol, and 12 survivors hold too few of the alternatives.

(c) Decided samples on forward passes only. Forward passes rank as in (b),
backward passes on the Ungerboeck cost as before. Each half has one forward
pass, which keeps the transmitted sequence in a clean burst, and the backward
pass adds the candidates that it always found.

.. list-table::
   :header-rows: 1

   * - ranking
     - equal taps, M = 12 and 16
     - noise-free set, soft bits without the transmitted sign
     - BER at 0, 4, 8 and 12 dB
     - 1e-2 behind Viterbi, decaying and equal
   * - Ungerboeck (former)
     - 211, 213
     - 2, in 1 of 120 bursts
     - 5.43e-2, 5.96e-3, 1.44e-4, 0
     - 0.14, 0.18 dB
   * - (a) look-ahead on sign(z)
     - 208, 211
     - 12, in 3 bursts
     - 5.39e-2, 7.33e-3, 3.59e-4, 3.88e-4
     - 0.10, 0.12 dB
   * - (b) decided samples, every pass
     - 232, 232
     - 0
     - 6.89e-2, 8.05e-3, 0, 0
     - 0.65, 0.53 dB
   * - (c) decided samples, forward passes
     - 232, 232
     - 0
     - 5.63e-2, 5.96e-3, 0, 0
     - 0.10, 0.38 dB

The figures are from ``rank_study.py`` at M = 12 unless the column says
otherwise. The noise-free set is the 120 bursts of ``model_noise_free``. The
BER columns at 0 to 12 dB are the bursts of the former bit error rate check
(60, 60, 60 and 100 bursts, decaying profile, seed 3004), and the last column
is the measure of ``model_bit_error_rate``. The study's own pass code gives
the model's soft bits exactly for (c), which it asserts before it starts.

(c) meets both acceptance rules of *JMD plan* (section "Detection quality"),
keeps the BER of the former ranking at 0 and 4 dB, and removes its error at
8 dB, so it is the design's ranking, in the model and in the RTL. (b) meets them too, but loses 0.5 dB more
on the decaying profile. (a) is worse than the former ranking without noise
and leaves an error floor at 12 dB. On Rayleigh channels the former ranking
stays within 0.2 dB of the Viterbi detector, so its defect shows only in
clean bursts, which is what the two noise-free checks test.
