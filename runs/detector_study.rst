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

With zero input the leak leaves every value from 0 to 15 in both timing sums, and through a silence after an FCCH
both sums decay by the same factor, so the compare 9 x pwr_fast < 16 x im_fast held the timing machine in HIGH until
the signal returned, and the candidate came half the silence late. A floor of 16 on ``pwr_fast`` was tried first
in the model and the RTL. It ended the interval only about 136 beats after an amplitude-60 tone, so the testbench's
silence run still saw its three windows open 64 to 66 beats late and every SCH fail parity. The timing condition
now also needs the beat's own power to be nonzero, which ends the interval 8 beats after the tone. The study, run
again with each of the two forms in the model, printed the same output line for line as before the change (every
table above and in the specification).
