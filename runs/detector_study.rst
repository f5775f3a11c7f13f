Detector timing study
=====================

The reference model's detector study (``python3 model/detector_study.py``) decided the form of the tone detector,
so it is recorded here beside the flow runs. It places 2,048 FCCH bursts at each signal level from 5 to 30 dB in
constant-envelope GMSK traffic and measures where the scheduler would open the SCH window.

First form
----------

The first detector timed the burst by the midpoint of its flag, less a delay taken from a table by floor shift
and threshold and half the count. At shifts 0 and 1 the window error stayed within 24 beats. At shifts 2 and 3
(k = 6 and 7) it reached 33 to 92 beats, beyond the 32-beat search::

   shift 2    8        f   f   f 34* 34* 34* 34* 34* 34*  m
   shift 3    8        f   f 41* 41* 41* 41* 41*  m   m   m

The long leaky sums carry the traffic ahead of the FCCH into the rise of the flag. That error is random, so no
table can remove it. The same study found the coarse frequency, taken from one snapshot of the leaky sums, too
noisy for the fine bins (about 105 units rms at 12 dB at shift 1, against bins of 112).

Revised form
------------

The flag now only arms the detector. The window is timed from fixed sums at k = 4 with a threshold of 9/16,
qualified over 8 beats, and the coarse frequency comes from plain sums over the first 256 beats of that interval.

.. list-table::
   :header-rows: 1

   * - Figure
     - First form
     - Revised form
   * - Worst window error, 8 to 30 dB, shifts 0 and 1
     - 22 beats
     - 22 beats
   * - Worst window error, 8 to 30 dB, shifts 2 and 3
     - 33 to 92 beats
     - 22 beats
   * - Coarse frequency error at 10 dB, rms
     - not measured
     - 50 units
   * - Weakest cell that decodes in the model
     - 15 dB
     - 8 dB

Each setting in the allowed table of the specification gave one candidate for each burst and none on 1.02 million
beats of traffic alone. Of the 14,336 bursts, 13 (0.09%) still landed more than 24 beats off, the worst at
34.5 beats, where traffic next to the FCCH looked like the tone. At 5 dB, 0.9% of the bursts split in two. These
remain as known limits. The testbench's hypotheses run compares the peak hypothesis of every cell with the model's,
which holds only if the RTL opens each window at the beat that the model predicts.

Zero power
----------

With zero input the floor leak left every value from 0 to 15 in both timing sums, and through a silence after an
FCCH both sums decay by the same factor, so the compare 9 x pwr_fast < 16 x im_fast held the timing machine in HIGH
until the signal returned, and the candidate came half the silence late. A floor of 16 on ``pwr_fast`` was tried
first in the model and the RTL. It ended the interval only about 136 beats after an amplitude-60 tone, so the
testbench's silence run still saw its three windows open 64 to 66 beats late and every SCH fail parity. The timing
condition then also needed the beat's own power to be nonzero, which ends the interval 8 beats after the tone. The
study, run again with each of the two forms in the model, printed the same output line for line as before.

Quiet channel
-------------

The zero-power term covered only beats of exactly zero power. The floor leak ``acc >>> k`` is 0 for every sum
from 0 to 2\ :sup:`k` - 1, so under zero input a positive sum stopped at 2\ :sup:`k` - 1, and both sums of a pair
stopped at the same value, at which both compares hold (9 x 15 < 16 x 15 and 16 x 31 > thr x 31). A quiet channel
with one LSB now and then after an FCCH therefore held the timing interval until the traffic returned, and a
silence in traffic raised the flag once the detection sums had decayed, with a candidate from the next interval
after it. The leak now rounds away from zero, so every sum reaches 0. With that alone, a flag run under way when a
silence began was still held while both detection sums decayed by one factor, so the flag's compare also needs the
beat's own power to be nonzero.

The study gained two parts, which print the tables below. Each was also run with the model of commit 07d399f (floor
leak, no power term in the flag) and with the mended leak alone.

.. list-table:: FCCH of amplitude 60, then 2,100 quiet beats, 64 FCCHs each, DETECT 1/8/128
   :header-rows: 1

   * - Quiet stretch
     - Fall after the tone, 07d399f
     - Fall after the tone, now
     - Candidates in the stretch, 07d399f / now
     - Mean centre error now
   * - exact zeros
     - 0
     - 0
     - 64 / 64
     - +6.6 beats
   * - one LSB every 3 to 8 beats
     - 2,094 to 2,125 beats
     - 127 to 133 beats
     - 0 / 64
     - -56.3 to -60.0 beats
   * - noise of 0.45 LSB rms
     - 184.9 beats mean, 468 worst
     - 109.1 beats mean, 132 worst
     - 64 / 64
     - -48.8 beats

.. list-table:: Traffic without an FCCH, 1,000 quiet beats from beat 2,500, 32 streams: flags in the stretch / candidates
   :header-rows: 1

   * - Setting
     - 07d399f, any kind of stretch
     - Leak mended alone, exact zeros
     - Now, every kind
   * - reset value (1, 8, 128)
     - 21 / 13 (24 / 16 with noise)
     - 0 / 0
     - 0 / 0
   * - shifts 0 to 2, corners of the allowed ranges
     - 18 to 21 / 12 or 13 (8 to 35 / 4 to 22 with noise)
     - 4 / 3 at (0, 5, 96), 2 / 1 at (1, 6, 96), 0 / 0 elsewhere
     - 0 / 0
   * - shift 3, corners
     - 0 / 0 (the sums take about 1,050 beats to decay)
     - 0 / 0
     - 0 / 0

The kinds of stretch are exact zeros, one LSB on every third or eighth beat, and noise of 0.45 LSB rms. The rest of
the study's output is the same as before, with the same allowed ranges, except outside them. At count 255 a flag
now gives a candidate away from an FCCH at thr 1 to 3 (shift 0), 3 to 6 (shift 1) and 4 and 5 (shift 2, which
missed FCCHs there before); the timing candidates with a threshold of 10/16 split one or two more FCCHs at 5 dB; the
5 dB frequency error is 152.2 units rms (152.1 before).

A quiet channel with one LSB now and then still ends the interval about 130 beats after the tone, while the tone's
share of the timing sums decays, so the window opens about 58 beats late and the SCH after such a stretch is not
found. Noise on nearly every beat of a silence can in the same way keep a flag run under way while the detection
sums decay; with 0.45 LSB rms about half the beats have zero power and no run outlasts them.
