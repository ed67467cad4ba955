JMD reference model
===================

The reference model is JMD's arithmetic written in Python, bit for bit, as
*JMD plan* defines it in section "Detection" and *JMD interface* in sections
"Record framing" and "Soft-bit stream". It writes the test vectors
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
     - 3 s
   * - ``python3 model/check_model.py``
     - checks the model against the mathematics, exits non-zero on a failure
     - 25 s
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
  from its two records and returns z, r, the four passes, the soft bits, the
  58 output beats and the ``SATURATIONS`` and ``CLIPPED`` counts;
* ``frame_stream(beats, length)`` and ``pair_records(bursts, records)``,
  which turn the beats of a stream into records and pair them by tag;
* ``matched_filter``, ``run_pass``, ``soft_bits`` and ``output_beats``, one
  for each stage;
* ``load_case(folder)``, which returns the registers and the paired records
  of a test case folder.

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
       ``r10`` and ``r11`` at lags 1 to 4, and ``z0`` and ``z1`` for
       ``n = 0 .. 147``
   * - ``search.json``
     - for each pass a header line, then one line per step with the step
       number ``t``, the position, the pass's offset after the step and the
       survivors as ``[slot, parent, code, metric]``
   * - ``soft.json``
     - ``SHIFT``, ``CLIP``, the ``CLIPPED`` count, the soft bits of both users
       at the 116 unknown positions, and the 58 output beats in hex

Step ``t`` of pass ``p`` is the one that the search writes to path-stack word
``4t + p``. Only valid survivors are listed, so the first steps of a pass
have fewer than M.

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

In burst 1 of the delay set (tag 0xB6) both passes of the left half lose the
transmitted sequence, the left-out pass at position 16 and the left-back pass
at position 43. The soft bit of user 1 at position 43 has the wrong sign
(-17), and the other 115 left-half soft bits have the transmitted sign.

In the strong set the samples saturate heavily, so bursts 1 to 3 have 22, 38
and 56 wrong hard decisions. With ``SHIFT`` 0 the fine set keeps every metric
bit in the soft bits, and z stays within 158 in magnitude. The high_gain set
spreads the survivors of a pass up to 18,874 behind the best one (7,510 in
the nominal set), and z peaks at 7,040, still far from saturation. These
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
     - 2,436
     - 0
     - 0
   * - ``nominal_alt``
     - 0
     - 2,435
     - 0
     - 0
   * - ``strong``
     - 1, 98, 185, 187
     - 849
     - 4, 50, 358, 442
     - 0, 0, 66, 181
   * - ``length``
     - 0
     - 1,100
     - 0
     - 0
   * - ``delay``
     - 0
     - 805
     - 0
     - 0
   * - ``fine``
     - 0
     - 1,503
     - 0
     - 0
   * - ``high_gain``
     - 0
     - 1,557
     - 0
     - 0

The saturations of the strong set are all values of z except two
correlations in its last burst.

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
the merge of two groups' lists keeps the right children. They are rare, so
each of the two bursts has a seed of its own, taken because its passes have
them.

With two users the samples have an rms of about 600 per component, so 2,047
is about 3.4 standard deviations and 16 of the 7,296 sample values of the
nominal set saturate. z then peaks at 3,578 at ``GAIN`` 0x40, far from
saturation. A larger amplitude would clip many more samples.

About 87% of the soft bits of the nominal set are at ``+CLIP`` or ``-CLIP``.
These are almost all positions where every one of the 2M candidates has the
same bit, because the survivors of a pass share their older history. The
other soft bits have a median magnitude of 14 and a largest magnitude of 40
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

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - final survivors of every pass against the integer and floating-point
       cost of their traced sequence, 6 bursts with the users 0, 1 or 2 taps
       apart in either order
     - pass: 384 of 384 equal to the integer cost, floating-point differences
       within 0.35 of the rounding bound
   * - equal restored metrics for a sequence in both lists of a half, 12 bursts
       at 3 to 14 dB
     - pass: 129 common sequences (108 of them not best in both lists), none
       unequal
   * - a burst whose outward pass loses the transmitted sequence
     - pass: delay set burst 1, 116 of 116 left-half soft bits with the
       transmitted sign, each taken from a back-pass candidate
   * - bit error rate of the hard decisions
     - pass: see the table below
   * - no noise, user 0 only on antenna 0 and user 1 only on antenna 1, each
       through five equal taps, ++++---- next to the midamble and next to the
       tail
     - fail: 213 of 232 soft bits have the transmitted sign at M = 16

.. list-table::
   :header-rows: 1

   * - SNR
     - bursts
     - BER
     - limit
   * - 0 dB
     - 60
     - 5.5e-2
     - 0.1
   * - 4 dB
     - 60
     - 6.0e-3
     - 1.2e-2
   * - 8 dB
     - 60
     - 0
     - 6e-4
   * - 12 dB
     - 100
     - 0
     - 2e-4

The limits are about twice the rates that 400 bursts a point gave with other
seeds (5.0e-2, 5.6e-3 and 2.9e-4). At 12 dB that run had no error in 92,800
bits, and the limit allows 4 errors in the check's 23,200 bits.

The equal-taps check fails because every pass loses the transmitted sequence
in both halves, although that sequence costs less than every final survivor.
The Ungerboeck increment at a position uses z, which still holds the energy
of the symbols that the pass has not reached yet. When the channel spreads
its energy evenly over five taps, the transmitted path falls behind early
and is dropped. Rayleigh channels with a decaying profile do not show this
at the SNRs above.

To see that each check can fail, ``--fault`` breaks the model on purpose.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - checks that fail
   * - ``tables``
     - backward passes use the forward tables
     - all five
   * - ``mask``
     - pairs of two known symbols are counted too
     - all five
   * - ``offset``
     - restored metrics leave out the offset
     - all five
   * - ``outward``
     - soft bits come from the outward pass alone
     - outward loss and equal taps
   * - ``users``
     - the two bits of a pair code are swapped in the soft unit
     - outward loss, bit error rate and equal taps
