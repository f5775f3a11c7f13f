==========================
Chlorite-CSE specification
==========================

Chlorite-CSE is the GSM acquisition engine of the rail and industrial multimode modem. It watches eight
ARFCNs delivered by the channelizer and finds the frequency correction burst (FCCH) on each of them. One TDMA
frame later it captures the synchronization burst (SCH), correlates it against the extended training sequence
over a grid of timing hypotheses and fine frequencies, and decodes the base station identity code (BSIC) and the
TDMA frame number (FN) from it. Every cell that passes the parity check is queued as a 48-bit record. The host
reads the records, the candidate log and the status registers, and writes the configuration, through a 32-bit
packet port.

The block is a flat hard macro in IHP SG13G2 with the top module ``chlorite_cse``. The signal processing, the
memories, the stream input, the frame timing input and the interrupt run on ``core_clk`` (150 MHz). The packet
port runs on ``fabric_clk`` (66 MHz), which is asynchronous to ``core_clk``. Requests and responses cross between
the two domains whole, through a mailbox. Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and
hold is also checked at the fast corner.

The ports, the packet formats, the record layouts, the register map and the outcome of requests that meet on
one address or resource are specified in the interface specification (``interface.rst``), which is part of this
specification.

The RTL is frozen at commit 8a6e2b2. A later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, recorded in ``runs/``.

Units of measure
================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Definition
   * - beat
     - One sample instant for all eight ARFCNs, carried by one 128-bit transfer. A symbol takes two beats.
   * - beat index
     - Count of beats accepted since the core reset, modulo 2\ :sup:`16`. The first beat after a core reset
       has index 0. Every beat quantity in this document (rise, fall, centre, window start, deadline) is a beat
       index and is compared modulo 2\ :sup:`16`.
   * - beat slot
     - Eight core cycles, the shortest spacing of two beats inside the core.
   * - symbol
     - One GSM symbol (48/13 us). The real stream delivers a beat about every 245 core cycles.
   * - TDMA frame
     - 1,250 symbols, that is 2,500 beats.
   * - ring word
     - One symbol of one ARFCN, two samples of 16 bits each.
   * - frequency unit
     - 1/65,536 turn per symbol, about 4.13 Hz. The coarse frequency, the NCO increment and the bin offsets use
       this unit.
   * - phase unit
     - 1/65,536 turn.
   * - core cycle
     - 6.667 ns (``core_clk``).
   * - fabric cycle
     - 15.15 ns (``fabric_clk``).

Design units
============

The parameter ``LANES`` sets the number of correlator lanes. It must be even and lie between 24 and 40, and
an elaboration check rejects any other value. ``LANES`` is 24. The first synthesis, at 32 lanes, gave 65,089 cells
without the mapper's buffers, at 356 cells a lane, so 24 is the allowed value nearest the 32,000-cell estimate. The number of correlation passes is
P = ceil(64 / ``LANES``), which is 3 at 24 lanes.

.. list-table::
   :header-rows: 1
   :widths: 17 25 44 14

   * - Module
     - Instances
     - Function
     - Cells (estimate)
   * - ``chan_rx``
     - ``u_chan_rx``
     - Stream input flops, two-entry skid buffer, beat pacing and beat index
     - 600
   * - ``tone_detector``
     - ``u_det0`` to ``u_det7``
     - Lag-one-symbol products, detection and timing sums, FCCH flag, timing intervals, tone sums and candidate
     - 10,400
   * - ``cordic_vector``
     - ``u_sched.u_cordic``
     - Iterative vectoring CORDIC, angle of the candidate's tone sums
     - 900
   * - ``sch_scheduler``
     - ``u_sched``
     - Centre and window computation, candidate log, bookings, ring allocation, deferral, resolve job queue
     - 1,000
   * - ``ring_writer``
     - ``u_wr0`` to ``u_wr5``
     - Captures one ARFCN into its ring and passes the resolver's reads to the ring
     - 900
   * - ``sram_sp`` (256x32)
     - ``u_ring0`` to ``u_ring5``
     - SCH capture rings, one symbol per word
     - macro
   * - ``sram_sp`` (256x48)
     - ``u_cand_ram``, ``u_cell_ram``
     - Candidate log and cell queue
     - macro
   * - ``ring_reader``
     - ``u_reader``
     - Read sequencer, capture registers at the ring outputs, 6:1 select, lane and drain control
     - 1,200
   * - ``derotator``
     - ``u_derot``
     - NCO, sine and cosine table, eight multipliers, rounding to 8 bits
     - 4,500
   * - ``corr_array``, ``corr_lane``
     - ``u_corr``, ``u_corr.lane[l].u_lane``
     - Broadcast register, training chain and ``LANES`` correlator lanes
     - 32 x 280
   * - ``peak_soft``
     - ``u_peak``
     - Peak search by power over the drained lanes, soft-bit scaling and output
     - 1,500
   * - ``sch_decoder``
     - ``u_dec``
     - 16-state Viterbi decoder, parity check, field and frame number assembly
     - 3,000
   * - ``ctrl_regs``
     - ``u_regs``
     - Registers, counters, interrupt, cell queue, candidate log reads, core half of the mailbox with the
       16-word response buffer
     - 3,000 (with the two below)
   * - ``pkt_cdc``
     - ``u_cdc``
     - Mailbox between the domains
     -
   * - ``pkt_port``
     - ``u_pkt``
     - Packet collector with its 16-word request buffer, failed responses and response output in the fabric
       domain
     -
   * - ``reset_sync``
     - ``u_core_rst_sync``, ``u_fabric_rst_sync``
     - Reset synchronizer of each domain
     -
   * - ``sync_2ff``
     - ``u_core_rst_to_fabric``, ``u_fabric_rst_to_core``, and inside ``pkt_cdc``
     - Two-flop synchronizer
     -
   * - ``clock_gate``
     - inside each detector, ``u_sched``, ``u_sched.u_cordic``, ``u_derot``, ``u_corr``, ``u_peak``, ``u_regs``
       and ``u_pkt``, and two inside ``u_dec``
     - Clock gate cell ``sg13g2_slgcp_1``
     -

The cell figures are the plan's estimates, which total about 36,000 cells at 32 lanes. The synthesized 24-lane
netlist has 69,326 cells, or 65,190 without the mapper's buffers. Counted with those buffers, the eight detectors
take 25,387 cells, the lanes 8,544, the derotator 6,287 and the decoder 5,843. The SRAMs, the clock
gate cell and the synchronizers are used only through the wrappers ``sram_sp``, ``clock_gate``, ``sync_2ff``
and ``reset_sync``.

Normal operation
================

Stream input
------------

The channelizer delivers one 128-bit beat per sample instant, in the format given in the interface
specification. The input flops load every cycle without an enable, so ``chan_valid`` has a fanout of one. The
handshake is resolved one cycle later, and an accepted beat is pushed into a two-entry skid buffer. The skid
buffer releases one beat per beat slot to the rest of the core as a one-cycle ``beat_valid`` pulse with the
beat's data and its beat index.

Tone detection
--------------

Each ARFCN has its own tone detector. At every beat n the detector forms three 17-bit products from the sample
x(n) = I(n) + jQ(n) and the sample one symbol earlier, x(n-2)::

   corr_re(n) = I(n) I(n-2) + Q(n) Q(n-2)
   corr_im(n) = Q(n) I(n-2) - I(n) Q(n-2)
   power(n)   = I(n) I(n) + Q(n) Q(n)

The first two are the real and imaginary parts of x(n) conj(x(n-2)). The samples before the first beat after a
reset or a clear count as zero. One 8 by 8 signed multiplier forms the six partial products in turn within the
beat slot.

The FCCH carries only zero bits, so the GMSK modulator of 3GPP TS 45.004 (Modulation), section 2, sends a tone
a quarter of the symbol rate above the carrier. Its lag-one-symbol correlation turns by a quarter turn plus the
frequency error, so corr_im approaches power during the tone, while it stays near zero on random traffic.

The detector keeps four 22-bit signed leaky sums of these products::

   acc  = sat22(acc - leak + product)
   leak = acc >>> k                          when acc <= 0
          (acc >>> k) + 1                    when acc > 0 and acc mod 2^k > 0
          acc >>> k                          when acc > 0 and acc mod 2^k = 0

Here ``>>>`` is an arithmetic shift, which rounds toward minus infinity, and ``sat22`` limits the result to
-2\ :sup:`21` to 2\ :sup:`21` - 1. The leak is acc / 2\ :sup:`k` rounded away from zero, so every nonzero sum leaks
at least one LSB a beat, and under zero input every sum reaches 0 (from a magnitude below 2\ :sup:`k` it steps
by one LSB a beat). A sum that stopped short of 0 would leave both sums of a pair at one value, at which the
comparisons below hold. The detection sums ``im_acc`` and ``pwr_acc`` add corr_im and power with the
floor shift k = 4 + shift, where ``shift`` (0 to 3) comes from the DETECT register. The timing sums ``im_fast``
and ``pwr_fast`` add the same products with k = 4 at every setting. All four sums are updated before the
comparisons of the same beat.

**Flag.** After the update of beat n the detector evaluates::

   above(n) = (16 * im_acc > thr * pwr_acc) and (power(n) > 0)

where ``thr`` (0 to 15) is the threshold fraction thr/16 from DETECT. A beat of zero power is no tone: through a
silence both detection sums only decay, by the same factor, so the compare of the sums alone would keep a run
that was under way when the silence began until the sums reach 0. A run counter counts consecutive beats with
``above`` = 1 and saturates at 255. The FCCH flag rises at the beat at which the run reaches ``count`` (DETECT,
1 to 255), once per run. The flag decides whether a tone is present. It only arms the detector, and the timing and
the frequency of the candidate come from the timing sums and the tone sums below.

**Timing intervals.** The timing condition of beat n is::

   fast(n) = (9 * pwr_fast < 16 * im_fast) and (power(n) > 0)

A beat of zero power is no tone, as for the flag. Through a silence (a channel that the channelizer sets to zero)
both timing sums only decay, by the same factor, so the compare of the sums alone would hold ``fast`` at 1 until
they reach 0, about 140 beats after a tone of amplitude 60. With the second term an interval ends 8 beats after
the tone, and its fall beat is the first beat of zero power. Where a quiet channel still carries a beat of one
LSB now and then, such a beat has ``fast`` = 1 while the tone's share of the sums decays, and the interval ends
once im_fast has reached 0, 127 to 133 beats after the tone. The candidate is then presented while the channel is
still quiet, but its window opens about 58 beats late, beyond the search, so the SCH after such a stretch is not
found.

A two-state machine finds the intervals in which ``fast`` holds, each edge qualified by 8 beats:

- In LOW, a beat with ``fast`` = 1 adds one to a run counter and a beat with ``fast`` = 0 clears it. When the run
  reaches 8, the machine goes to HIGH, and the first beat of the run is the interval's rise beat.
- In HIGH, a beat with ``fast`` = 0 adds one to a zero counter and a beat with ``fast`` = 1 clears it. When the
  zero counter reaches 8, the machine returns to LOW with its run counter at 0, and the first beat of those 8 is
  the interval's fall beat.

**Tone sums.** The detector sums corr_re and corr_im over the interval in the signed sums ``re_sum`` and
``im_sum``, which the candidate carries as 28-bit values. The first beat of a run in LOW loads the sums with its
own products, each further beat of the run adds its products, and a beat with ``fast`` = 0 in LOW clears the sums.
In HIGH the products are added while fewer than 256 beats have been summed since the rise beat. The sums
therefore cover the beats from the rise beat to the return to LOW, at most the first 256 of them.

**Candidate.** A flag rise arms the detector from the next beat. When an armed detector's machine returns from
HIGH to LOW, the detector presents a candidate and disarms. The candidate holds the interval's rise beat and fall
beat and the tone sums as they are at that transition. A flag therefore gives at most one candidate, from the
first interval that ends after the flag has risen, and a flag that rises while its detector is still armed has no
further effect. The candidate is held until the scheduler takes it. A presentation while an earlier candidate of
the same detector is still pending replaces that candidate, except in the cycle in which the scheduler takes the
earlier one, when the newer one is lost. Two presentations of one detector are at least 16 beats apart, and in
normal operation they are a TDMA frame or more apart.

**Pipeline.** A beat is processed in 14 steps, one a cycle, from step 0 in the cycle after the beat is taken.
Beats come at least 8 cycles apart, so two beats overlap, and each shared unit is used within 8 consecutive steps
of its beat. Every state that the next beat reads is written by step 13, which is at the earliest the next beat's
step 5, before it is read. Every unit takes its operands from registers:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Steps
     - Operation
   * - 0 to 6
     - one product a step, I I, Q Q, Q I2, I Q2, I I2, I I2 and Q Q2 (I2 and Q2 are the sample two beats
       earlier), from operand registers loaded a step ahead. Power is paired in step 2, corr_im in step 4 and
       corr_re in step 7.
   * - 1 to 7
     - the sum to be updated is taken into a source register (steps 1 to 6), then leaked by its shift k or, for
       a tone sum at the start of a run, cleared (steps 2 to 7)
   * - 3 to 9
     - one add a step, pwr_acc, pwr_fast, im_acc, im_fast, im_sum and re_sum, each written a step later
       (steps 4 to 9), the leaky sums with saturation
   * - 7 to 12
     - the flag compare (steps 7 to 10) and the timing compare (steps 11 and 12), one power multiple a step
   * - 11
     - the run counter and the flag, with the zero-power term from the power product of step 2
   * - 13
     - the timing state machine and the candidate, whose edge beats were taken in step 6, with the zero-power
       term from the power product of step 2

A candidate is therefore presented 15 cycles after its last beat was taken.

A detector whose ARFCN is disabled in the ENABLE register has its clock gated off. When the ARFCN is enabled
again, the registers pulse the detector's ``clear`` input one cycle after the enable rises, while the clock
runs, and the detector starts from its reset state.

Coarse frequency
----------------

The scheduler serves the detectors' pending candidates in round-robin order. It serves them one at a time, takes
a candidate that is presented while it is idle within two cycles, and spends 42 to 72 cycles on each, depending on
the size of the tone sums. For each candidate the CORDIC
(``u_sched.u_cordic``, iterative vectoring) computes the angle atan2(``im_sum``, ``re_sum``) as a 16-bit value in
phase units, within 2 units of the exact angle. Both sums are first shifted right (arithmetic shift) by the
smallest common amount that brings both into the 22-bit signed range of the CORDIC. The angle is the coarse
frequency of the candidate in frequency units. It includes the quarter turn of the FCCH tone (16,384), so a
carrier with a frequency error f gives a coarse frequency of about 16,384 + f / 4.13 Hz. When both sums are zero
the angle is undefined, and the coarse frequency of that candidate is unspecified, though it is still logged and
booked.

Scheduling and window placement
-------------------------------

The scheduler places the SCH window from the midpoint of the candidate's timing interval. The timing sums have a
fixed floor shift, so the midpoint lags the centre of the FCCH burst by a fixed delay of 12 beats at every
setting of DETECT. The centre beat of the FCCH burst is::

   midpoint    = rise + ((fall - rise) mod 65536) / 2      (integer division)
   centre_beat = midpoint - 12

all modulo 2\ :sup:`16`.

The SCH follows the FCCH of the same ARFCN by one TDMA frame. Its extended training sequence starts at symbol 42
of the burst (3GPP TS 45.002, Multiplexing and multiple access on the radio path, section 5.2.5), which is 1,218
symbols after the FCCH centre (1,250 - 74 + 42). The window opens 58 symbols earlier, so::

   window_start = centre_beat + 2320

modulo 2\ :sup:`16`. The window is 512 beats (256 ring words). The 58 symbols are the 42 burst symbols ahead of the
training sequence and half of the 32-symbol search span. The search covers a training start between words 42
and 73.5, and a burst that starts by word 32 ends by word 180.

For each candidate the scheduler also:

- writes an entry into the candidate log (``u_cand_ram``) at the next log index (0 to 255, then 0 again),
- counts the candidate in FCCH_COUNT,
- books the candidate for its ARFCN in flops: window start, log index, coarse frequency, and the deferral state
  described under Deferral.

A new candidate on an ARFCN replaces that ARFCN's booking. The booking state is kept in flops cleared by the
core reset, and the candidate log holds only the payload that the host reads.

The scheduler compares every beat index with the window start of every booking. The window of a booking opens at the
beat whose index equals its window start. A booking whose window start has passed unseen, that is (beat_index -
window_start) mod 2\ :sup:`16` lies between 0 and 32,767, opens at the current beat, which is the next beat taken
when the booking is made between beats (for example while ``chan_valid`` is low). When several windows open at the
same beat, they are served in ARFCN order within that beat slot. An opening booking takes the lowest free ring if
the ring rule of the Deferral section allows it, and the beat that opens the window is sample 0 of word 0 of the
ring.

Allowed detector settings
-------------------------

The timing constants and the allowed settings of DETECT come from the detector study of the reference model,
which runs with ``python3 model/detector_study.py`` (about two minutes). The study places FCCH bursts on a
constant-envelope GMSK carrier of amplitude 60 at signal-to-noise ratios of 5, 8, 10, 15, 20, 25 and 30 dB,
with frequency errors up to 3 kHz, and adds 1.02 million beats of traffic without an FCCH. It runs 2,048 bursts
at each ratio for the timing and the frequency, and 192 at each ratio for every flag setting.

The timing threshold of 9/16, the qualification of 8 beats and the delay of 12 beats were chosen among thresholds
of 8/16 to 10/16 and qualifications of 4 to 12 beats. With them no FCCH is split or missed from 8 dB up, 19 of
2,048 FCCHs are split at 5 dB, and the midpoint lags the burst centre by 12.25 beats on average.

A flag setting is allowed when it gives no candidate away from an FCCH, exactly one candidate for every FCCH from
8 dB up, and a window start within 24 beats of the search centre, against the search's 32 beats on each side.
The allowed ranges are the largest rectangles of threshold and count in which every setting passes:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - shift
     - thr
     - count
   * - 0
     - 5 to 10
     - 96 to 255
   * - 1
     - 6 to 10
     - 96 to 224
   * - 2
     - 6 to 11
     - 80 to 160
   * - 3
     - 6 to 8
     - 64 to 128

Inside these ranges the window error lies between -22 and +17 beats at every ratio from 8 to 30 dB, whatever the
setting, because the timing does not depend on DETECT. At 5 dB up to 5 of 192 candidates fall beyond 24 beats,
and the corners with the highest threshold miss up to 156 of 192 FCCHs at that ratio. Weak cells are therefore
detected and placed reliably down to 8 dB. The reset value of DETECT (shift 1, thr 8, count 128) lies inside the
allowed range.

The study also puts a quiet stretch of 1,000 beats into traffic without an FCCH (32 streams each of exact zeros,
one LSB on every third or eighth beat, and noise of 0.45 LSB rms). At the reset value and at every corner of the
allowed ranges, no flag rises in the stretch and no candidate follows.

The coarse frequency error measured in the same study, in frequency units, is given below. The eight bins of the
resolver reach 128 units on each side of the coarse frequency.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - SNR
     - rms error
     - Worst error
     - Candidates beyond 128 units
   * - 5 dB
     - 152.2
     - 603.5
     - 39.48%
   * - 8 dB
     - 77.1
     - 417.9
     - 10.11%
   * - 10 dB
     - 49.5
     - 256.9
     - 0.83%
   * - 15 dB
     - 20.1
     - 307.2
     - 0.20%
   * - 20 dB
     - 18.8
     - 394.6
     - 0.39%
   * - 25 dB
     - 15.8
     - 499.0
     - 0.20%
   * - 30 dB
     - 14.4
     - 511.0
     - 0.15%

Ring capture
------------

Six ring writers each own one ring (``u_wr`` r writes ``u_ring`` r). When the scheduler starts ring r, its
writer latches the ARFCN and captures the next 512 beats of that ARFCN, starting with the opening beat. Beat
2w + s of the window is sample s of word w, and it is stored in bits [16s+15:16s] of the word as {Q, I}. The
word is written after its second sample. After word 255 the writer reports the capture done, and the scheduler
queues a resolve job (ring, ARFCN, log index, coarse frequency) in an eight-entry queue in the order in which the
captures complete. Captures that complete at the same beat are queued in ring order. The queue cannot overflow, because every job holds a ring and there are six rings.

A ring is held from the opening of its window until the resolver has made its last read of it. While a writer
is not capturing it passes the resolver's reads to its ring. The SRAM inputs are driven from flops.

Resolution
----------

The resolver (``u_reader``, ``u_derot``, ``u_corr`` and ``u_peak``) takes one job at a time and searches
64 timing hypotheses h = 0 to 63 at half-symbol steps and eight fine-frequency bins b = 0 to 7. Each lane
tests one hypothesis, so the search takes P passes. Lane l of pass p tests h = p x ``LANES`` + l.

**Frequency.** The NCO increment per symbol of bin b is::

   inc(b)        = coarse_freq + bin_offset(b)        (mod 65536)
   bin_offset(b) = (2b - 7) x 16,   b = 0 to 7

The bins are 32 units (about 132 Hz) apart and span about plus or minus 463 Hz around the coarse frequency. The
derotating phase of sample s of ring word w is a function of the word address only::

   phase(w, s) = (w x inc + s x (inc >>> 1)) mod 65536

The product w x inc is formed as two registered partial products, of the word address's low and high nibbles, and
added in the next cycle with the half increment.

The correlation and the soft-bit re-read therefore share one phase origin. Because the increment includes the
quarter turn per symbol, the derotation also removes the GMSK rotation, and with the differential encoding of
3GPP TS 45.004, section 2, each burst symbol becomes close to a real value +1 for bit 0 and -1 for bit 1, up to a
common phase that the correlation measures.

**Derotation.** The derotated sample is y = x exp(-j 2 pi phase / 65536)::

   yI = (I cos + Q sin + 256) >>> 9,   saturated to -128 .. 127
   yQ = (Q cos - I sin + 256) >>> 9,   saturated to -128 .. 127

The sums are 19-bit signed values, and the rounding is half up. The cosine and sine are 10-bit signed values
with amplitude 511, taken from a 64-entry quarter-wave table at the angle (phase[15:8] + 1/2)/256 turn::

   T[i] = round(511 x sin(2 pi (i + 1/2) / 256)),   i = 0 to 63   (T[0] = 6, T[63] = 511)
   q = phase[15:14],  i = phase[13:8]
   sin = T[q[0] ? 63 - i : i],  negated when q[1] = 1
   cos = T[q[0] ? i : 63 - i],  negated when q[1] xor q[0] = 1

The derotator handles both samples of a word in one cycle with eight multipliers.

**Read order and training chain.** For pass p and bin b the reader streams the words
w = 42 + p x ``LANES``/2 + c, for c = 0 to 63 + ``LANES``/2, one word per cycle. The passes run in order, and the
bins run 0 to 7 within each pass. The training sequence is the 64-bit extended training sequence of 3GPP TS
45.002, section 5.2.5 (burst bits 42 to 105), 0xB962040F2D45761B with bit 42 as the most significant bit. Its
bit m is t(m) for m = 0 to 63. The broadcast register ``broadcast`` holds the two derotated samples of a word
(32 bits) together with the training bit that goes with the word. A chain of ``LANES``/2 stages moves each
training bit and its valid bit one stage per cycle, and lane l taps stage floor(l/2). Lane l therefore pairs
training bit m with sample h mod 2 of word::

   w = 42 + floor(h/2) + m,   m = 0 to 63

It adds the sample (I and Q) to its accumulators ``acc_i`` and ``acc_q`` when t(m) = 0, and subtracts it when
t(m) = 1. The accumulators are 16-bit signed. One chain stage per lane pair is what makes the pairing follow
from the cycle count alone, and it is the reason ``LANES`` is even.

**Pipeline.** A read reaches the lane accumulators seven cycles after it is issued:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - c
     - read address in the reader's register
   * - c + 1
     - address on the SRAM pins, from the writer's flops
   * - c + 2
     - SRAM read
   * - c + 3
     - capture register at the ring's data outputs, with no logic ahead of it
   * - c + 4
     - 6:1 ring select register
   * - c + 5
     - NCO table and products
   * - c + 6
     - rounded pair in ``broadcast``
   * - c + 7
     - lane add

**Peak.** After each pass and bin, and six cycles after the last read, the lanes shift toward lane 0 one lane
per cycle, with zeros entering the last lane, so the lanes end cleared. The peak unit compares the value in lane 0
in each of these cycles. The metric is the power of the pair, acc_i\ :sup:`2` + acc_q\ :sup:`2`, computed exactly
in 29 bits. The peak unit keeps the largest metric with its h, its bin and its pair (acc_i, acc_q). The first one
found wins a tie, in the order pass, bin 0 to 7, lane 0 to ``LANES`` - 1. Hypotheses 64 and above, which exist at
24 and 40 lanes, are drained but never compared. The first job after a core reset starts with one extra drain of
all lanes (``LANES`` cycles).

The power is used because adjacent bins differ by only 0.1 to 0.5% in the magnitude of the pair, as 64 symbols
cannot resolve the 32-unit step, while \|acc_i\| + \|acc_q\| varies by up to 41% with the phase of the pair,
which turns by about 14 degrees from bin to bin. That sum would pick the bin by the phase of the pair rather
than by the frequency.

**Soft bits.** When the peak is known and the decoder can take a burst, the reader re-reads the 78 coded
symbols of the burst, k = 3 to 41 and k = 106 to 144 in that order. Symbol k is sample h mod 2 of word
k + floor(h/2), derotated with the peak bin's increment by the same phase rule. The soft value of symbol k is
computed from the peak pair as follows::

   (aI, aQ) = (acc_i, acc_q) >>> n,  n the smallest n >= 0 with both in -128 .. 127
   E        = aI x aI + aQ x aQ                    (0 to 32768)
   e        = number of significant bits of E     (0 for E = 0)
   u        = bit e - 2 of E                      (0 when e < 2)
   S        = max(0, n + e + u - 9)
   proj     = yI x aI + yQ x aQ
   soft     = floor(proj / 2^S), limited to -7 .. +7

A burst sample of amplitude \|acc\|/64 along the peak's phase, which is the mean amplitude of the training
symbols, then gives a soft value between 3 and 5. A positive value means bit 0. The 4-bit values go to the
decoder in the order of the re-read, with the job's ARFCN, log index, peak h and peak bin. The ring is released
after the re-read's last read, 57 core cycles before the decoder's result for the job.

Decoding
--------

The decoder takes the 78 soft values as the coded bits c(0) to c(77), with e(k+3) = c(k) for k = 0 to 38 and
e(k+67) = c(k) for k = 39 to 77, where e is the burst bit (3GPP TS 45.003, Channel coding, section 4.7). The code
of that section has the 25 information bits d(0) to d(24), the 10 parity bits p(0) to p(9) and four zero tail
bits::

   u(k) = d(k) for k = 0 to 24,  u(k) = p(k - 25) for k = 25 to 34,  u(k) = 0 for k = 35 to 38
   c(2k)     = u(k) + u(k-3) + u(k-4)            (mod 2)
   c(2k + 1) = u(k) + u(k-1) + u(k-3) + u(k-4)   (mod 2)

The decoder runs a 16-state Viterbi search over the 39 steps. State s after step k holds u(k) in bit 0 to
u(k-3) in bit 3. The decoder takes each soft value v as a 4-bit signed number (-8 to 7), and the branch metric of
a step adds 8 - v for a code bit 0 and 8 + v for a code bit 1 over the step's two code bits. The path metrics
start at 0 for state 0, the only state that the encoder can start from, and at 256 for every other state. They
are kept in 10 bits modulo 1,024 and compared by the sign of their 10-bit difference. This gives the same
decisions as full-width metrics, because the live metrics stay within 160 of each other and the start value
keeps the unreachable states behind until every state can be reached. The smaller metric survives, and on equal
metrics the path from the predecessor with u(k-4) = 0 is kept. The traceback starts from state 0, which the
four tail bits force. The parity check divides d(0) D\ :sup:`34` + ... + d(24) D\ :sup:`10` + p(0)
D\ :sup:`9` + ... + p(9) by g(D) = D\ :sup:`10` + D\ :sup:`8` + D\ :sup:`6` + D\ :sup:`5` + D\ :sup:`4` +
D\ :sup:`2` + 1, and the remainder must be 1 + D + ... + D\ :sup:`9`, because the parity bits are sent inverted.

The fields follow the field order of the SCH information in 3GPP TS 44.018, Radio Resource Control (RRC)
protocol, section 9.1.30a (Synchronization channel information):

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Field
     - Bits, most significant first
   * - BSIC
     - d(7) d(6) d(5) d(4) d(3) d(2)
   * - T1
     - d(1) d(0) d(15) d(14) d(13) d(12) d(11) d(10) d(9) d(8) d(23)
   * - T2
     - d(22) d(21) d(20) d(19) d(18)
   * - T3'
     - d(17) d(16) d(24)

The frame number follows 3GPP TS 45.002, section 3.3.2::

   T3 = 10 x T3' + 1
   FN = 51 x ((T3 - T2) mod 26) + T3 + 51 x 26 x T1

For example, a cell with BSIC 0, T1 1536, T2 0 and T3' 0 sends d(0) = d(1) = 1 and every other information bit
0, and its record carries BSIC 0 and FN 2,036,788.

The decoder has two clock gates, one for its control and output and one for the path metrics and decisions,
which is enabled only at the start of a burst and at each step. The four branch metrics of a pair are registered
when its second soft value arrives, so each add, compare and select step starts from registers. The record leaves
the decoder 51 cycles after the last soft value. A burst that passes the parity check gives one cell record,
which is written to the cell queue. A burst that fails it is counted in CELL_COUNT and sets the parity failure bit
of IRQ_STATUS, and no record is written.

Cell queue and registers
------------------------

The cell queue holds up to 256 records in ``u_cell_ram``, oldest first, and the host removes them with
CELL_READ requests. The registers hold the enables and detector settings, the interrupt enable and status, the
queue level, the ring and booking state, the counters, the latched frame number, the longest resolution time and
the next log index. The record layouts, the register map and the requests are given in the interface
specification.

Throughput
----------

The resolution time is counted in core cycles from the start of a job to the decoder's result for it, which is
a record or a parity failure. The schedule below follows from the read order above. The requirement is at most
3,000 cycles per candidate at 32 lanes.

.. list-table::
   :header-rows: 1
   :widths: 56 24 20

   * - Step
     - Cycles
     - At 24 lanes
   * - reads, pipeline and drain, for each pass and bin
     - 70 + 3 x ``LANES``/2
     - 106
   * - all passes and bins
     - 8 P (70 + 3 x ``LANES``/2)
     - 2,544
   * - peak pipeline, normalization and soft scale (estimate)
     - about 15
     - 15
   * - soft-bit re-read, 78 reads, the last value 10 cycles after its read
     - 88
     - 88
   * - job start to the last soft value
     -
     - about 2,650
   * - Viterbi search, traceback, parity and FN, to the record
     - 51
     - 51
   * - total
     -
     - about 2,700

The same schedule gives about 2,050 cycles at 32 lanes and about 2,240 at 40 lanes. The first job after a core
reset takes ``LANES`` cycles more for the extra drain. The peak's normalization takes a data-dependent number of
cycles, so RESOLVE varies by a few cycles from job to job (2,698 to 2,701 in the testbench's runs, and 2,725 for
the first job after a reset). A capture takes 512 beats, at least 4,096 core cycles at
the highest beat rate and about 125,000 at the channelizer's rate, so the resolver keeps up with one ring that
captures without a break at the highest rate, and with all six rings at the channelizer's rate. The workload run of the testbench
reads RESOLVE at the end and reports the longest time and the pass count.

Resets
======

Each domain has its own reset pin, ``core_rst_n`` and ``fabric_rst_n``, both active low. Each pin feeds the
reset synchronizer of its own domain (``u_core_rst_sync``, ``u_fabric_rst_sync``), which asserts the domain's
reset at once and releases it after two rising edges of the domain's clock. Each pin also feeds a two-flop
synchronizer in the other domain (``u_core_rst_to_fabric``, ``u_fabric_rst_to_core``). The output of that
synchronizer is the other domain's view of the reset, and it acts there only as a synchronous clear of that
domain's half of the mailbox and as an input to its control logic. No reset clears logic of the other domain
asynchronously. In scan mode (``scan_mode`` = 1) the reset synchronizers pass the pins through.

The view of a reset rises at the second or third rising edge of the other domain's clock after the pin falls,
and it falls at the second or third edge after the pin rises. The two flops of a view are cleared by the reset
of their own domain to the value that shows the other domain running, so a domain that leaves its own reset
sees the other domain running until the view has sampled the other pin.

Core reset alone
----------------

A core reset clears every flop of the core domain when it asserts:

- the stream input stops taking beats, its skid buffer is emptied and the beat index restarts,
- the detectors, the CORDIC, every booking and deferral, the ring ownership, the resolve job queue, the ring
  writers, the resolver and the decoder return to their idle state,
- every register returns to its reset value, so ENABLE is 0 and every detector stays off until the host enables
  it again,
- the cell queue is empty, the counters are 0, the next log index is 0 and the interrupt is inactive,
- the core half of the mailbox is cleared, except the response buffer, which has no reset and is written only
  while the core executes a request.

The SRAMs keep their contents. The cell queue and the log restart from index 0, so an old candidate log entry
can still be read until it is overwritten.

In the fabric domain the view of the core reset makes the packet port fail the requests that the reset cuts,
cancel a pending cell-queue removal and stop taking request words while the view shows the reset. A response
that the fabric side has taken over from the core before its view rises is sent whole from the response buffer.
The interface specification gives the outcome for each request.

Fabric reset alone
------------------

A fabric reset clears every flop of the fabric domain when it asserts, so the packet port stops at once. The
one exception is the cell-queue removal request, whose flop is cleared two fabric cycles after ``fabric_rst_n``
falls, so that the core still sees a removal whose last response word was acknowledged before the reset. In the
core domain the view of the fabric reset clears the core half of the mailbox. A request that the core has
started completes, and its response is dropped. A request that the core has not started is dropped without
effect. The signal processing, the registers, the cell queue and the candidate log are not affected otherwise.
The interface specification gives the outcome for each request.

Both resets
-----------

When both resets assert, in either order or together, each domain is cleared by its own reset and the views
have no further effect. The interface specification gives the first request after them.

Minimum reset lengths
---------------------

A reset must last long enough for its view in the other domain to rise and for the synchronous clear to act.
The view of a core reset rises at the latest at the third fabric edge after the pin falls, and the fabric half
of the mailbox and ``pkt_cmdack`` are cleared at the fourth. Eight fabric cycles cover these four cycles twice
over and match the eight-cycle reset window of the Basic VCI rules. The core domain needs 19 cycles, the first
whole number of core cycles that covers 121.2 ns. The view of a fabric reset rises at the latest at the third
core edge, so eight fabric cycles (about 18 core cycles) also cover the core's clear with a wide margin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Reset
     - Core cycles
     - Fabric cycles
     - Time
   * - ``core_rst_n`` alone
     - 19
     - 8
     - 126.67 ns
   * - ``fabric_rst_n`` alone
     - 18.2 (equivalent)
     - 8
     - 121.2 ns
   * - both
     - each pin as above
     - each pin as above
     - 126.67 ns for ``core_rst_n``

The testbench applies the resets at these lengths, alone and together, in mid-traffic and in each cycle of a
transfer between the clocks. It derives the length of ``core_rst_n`` from the rule above and the core period of
the run, so it holds the pin for 126.67 ns at 6.667 ns.

Saturation and overflow
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Behaviour at its limit
   * - detector leaky sums
     - Saturate at -2\ :sup:`21` and 2\ :sup:`21` - 1. ``pwr_acc`` settles near the mean sample power times
       2\ :sup:`k`, so it saturates only above a mean power of 2\ :sup:`21-k`, which at k = 7 is a constant
       amplitude of 128. The comparison then uses the limited values. The timing sums (k = 4) cannot reach the
       limit with 8-bit samples.
   * - detector run counter
     - Saturates at 255.
   * - tone sums
     - At most 256 products of at most 32,768 in magnitude, that is 2\ :sup:`23`, so they cannot overflow.
   * - derotated samples
     - Saturate to -128 to 127. This happens only for input amplitudes above about 128.
   * - lane accumulators
     - 16 bits hold 64 additions of at most 128 in magnitude (8,192), so they cannot overflow.
   * - soft values
     - Limited to -7 to +7.
   * - beat index and beat quantities
     - Wrap as described under Units.
   * - candidate log
     - 256 entries, written in a circle. An entry is overwritten 256 candidates later.
   * - cell queue
     - 256 records. The outcome of a record at a full queue is given in the interface specification.
   * - counters and RESOLVE
     - Saturate as given in the register map.
   * - resolve job queue
     - Eight entries, of which at most six are ever used.

Deferral
========

A ring is needed from the opening of a window to the end of its resolution. When the windows of several ARFCNs
overlap and no ring can be given, the booking is deferred to the ARFCN's next SCH, which follows its next FCCH
detection. With D the number of deferred bookings other than the opening one, the ring rule is:

- a deferred booking takes a ring if any ring is free,
- a fresh booking takes a ring only if more than D rings are free.

A deferred ARFCN therefore finds a ring at its next SCH, and with all eight ARFCNs aligned every ARFCN is
captured within two FCCH periods.

D includes the bookings deferred earlier in the same beat. When an opening booking may not take a ring, it
becomes deferred. The deferral is counted in FCCH_COUNT, and the booking records a deadline of window_start +
30,000 beats (12 TDMA frames). A deferred booking does not take a ring that becomes free later. It waits for its
ARFCN's next candidate, which replaces the booking and keeps the deferral. The new booking counts as deferred in D
for the other ARFCNs from the moment it is booked, and at its own window it takes a ring under the rule for
deferred bookings. If no ring is free even then, it is deferred again, with a deadline counted from its own
window start.

A deferred booking is cancelled, and D falls, in two cases:

- its deadline passes before a new candidate arrives on its ARFCN, that is (beat_index - deadline) mod
  2\ :sup:`16` lies between 1 and 32,767,
- its ARFCN is disabled in ENABLE.

The FCCH bursts of a cell are at most 11 frames apart in the 51-frame multiframe, so the next candidate of a
cell that is still received arrives about 10 frames after its deferred window, two frames before the deadline.
Without the deadline an ARFCN that is never detected again would keep a ring reserved. Disabling an ARFCN cancels
its booking or deferral at once, but a capture or resolution already under way for it completes and can still
queue a cell.

A core reset clears every booking and deferral, because they are held in flops.

Floorplan and clocking
======================

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Loads
   * - ``core_clk``
     - 6.667 ns
     - 0.23 ns, 0.05 ns
     - every core flop, the eight SRAMs and sixteen of the seventeen clock gates with their copies
   * - ``fabric_clk``
     - 15.15 ns
     - 0.45 ns, 0.05 ns
     - ``u_pkt`` with its request-word gate, the fabric half of ``u_cdc``, ``u_fabric_rst_sync``,
       ``u_core_rst_to_fabric``

The timing modes are ``func`` and ``shift``. In ``shift`` both clocks run at 25 MHz (40 ns), ``scan_en`` is 1 and
``scan_mode`` is 1. Capture uses the functional clocks and is timed in ``func``, where ``scan_en`` and
``scan_mode`` are static 0. The paths between the domains are the mailbox's held data and the reset views, and
each has a maximum delay of one core period (6.667 ns).

The clock is gated by ``sg13g2_slgcp_1`` cells behind the wrapper ``clock_gate``. Each detector is gated by its
ARFCN's enable, and the derotator, the correlator array and the peak unit by the resolver's active signal, so the
array is off between candidates. The decoder has two gates of its own. The response buffer of ``u_regs`` is
clocked only in the cycles that write one of its words, the scheduler's booked windows only in the cycles
that book or defer one, the CORDIC's datapath only while it takes in or works on a vector, and the packet port's
request words (in the fabric clock domain) only in the cycles that store one. A gated register keeps its own
write condition, so opening a gate changes no value that is read. ``scan_mode`` drives the test enable of every
gate. The SRAM clocks are balanced with the registers.

The design has full scan in eight chains. Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by
``fabric_clk``. No chain crosses the domains or ends on the first flop of a synchronizer.

Clock tree and utilization targets
----------------------------------

The clock trees are built for the fanout limit of 8, with leaf clusters of at most eight sinks within 100 um. The
leaves, the root and every level under a clock gate copy are ``sg13g2_buf_4``, and the trunk, with a repeater every
300 um, is ``sg13g2_buf_4`` or ``sg13g2_buf_8``. After the tree, every buffer with more than 200 ps of output
slew at the slow corner is sized up one step, and each SRAM's clock is balanced with its capture registers: the
tree builder's own delay buffers in front of the SRAM clock pin are removed while the pin is later than those
registers' mean arrival by more than half a buffer. A clock gate's registers can spread over more than a
millimetre (a detector's bit columns span the core's width), so before the tree is built each gate is split into
copies that stand beside their registers, one for each group of at most 56 registers within about 300 um. The tree
builder halves a copy's sinks until a region holds fewer than eight, so a copy of 57 or more registers would get
16 leaves on one root buffer, over the fanout limit. Each copy then drives a short tree of its own, and the main
tree reaches the copies
like any other sink, so it needs no long delay chains to match deep gated trees. The copies share the gate's enable
and test enable; the RTL keeps one gate. The tie cells that hold unused flop resets are shared, one tie for at most
eight loads within 60 um. In run 5, built without the copies, the gated trees were seven to ten levels deep and the mean insertion delay was
3.79 ns. Three figures of the routed layout are the project's own targets, measured with the extracted parasitics of
the flow, each corner in a timing session of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Definition
     - Limit
   * - Utilization
     - area of every instance except fill cells, macros included, over the core area
     - 70%
   * - Insertion delay
     - mean arrival of the rising clock edge at the register and SRAM clock pins of each clock, slow corner
     - 3.0 ns (``core_clk``), 2.0 ns (``fabric_clk``)
   * - Skew at port registers
     - spread of the clock arrival over the registers of one interface (``chan_*``, ``pkt_*``, ``frame_*``,
       ``irq``), at each corner. They are the first registers reached from its inputs and the registers that
       drive its outputs
     - 0.30 ns

The arrival is taken midway between the early and the late arrival, so it is the underated latency.

Outline
-------

The outline is a 3:2 rectangle with its long edges north and south, at a starting utilization of 53%
(standard cells and macros over the core area, at the synthesized netlist without the mapper's buffers). The
floorplan script sizes the core from the netlist, so the figures below are those of the 24-lane netlist (run 2 of
the run table).

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Area or size
   * - six 256x32 macros, 416.64 x 118.78 um each
     - 296,931 um\ :sup:`2`
   * - two 256x48 macros, 596.48 x 118.78 um each
     - 141,700 um\ :sup:`2`
   * - standard cells, 65,190 after synthesis
     - 1,009,000 um\ :sup:`2`
   * - core area at 53%
     - 2,731,500 um\ :sup:`2`
   * - core, 3:2 on whole rows (3.78 um) and sites (0.48 um)
     - 2,024.16 x 1,349.46 um
   * - die
     - 2,092.32 x 1,394.82 um

The die leaves 34.08 um on the east and west sides and 22.68 um on the north and south sides, which keeps it at 3:2
and the core on the row and track grid. The core height is the nearest whole number of rows, so the frozen netlist
(1,448,056 um\ :sup:`2` of cells and macros, about 350 um\ :sup:`2` more than the 24-lane netlist) keeps this
outline, at 53.01%, and the die stays within the specification's 2,919,000 um\ :sup:`2`. The plan's estimate of
32,000 cells gave a core of about 1,600 x 1,065 um. The netlist has about twice as many cells, so every size above
is larger in proportion.

Macros and channels
-------------------

All SRAM pins lie on one long edge of the macro, on Metal2, and the macros block Metal1 to Metal4.

- The rings form two rows flush with the north and south core edges and with the east edge. ``u_ring0`` to
  ``u_ring2`` are in the north row in orientation R0, with their pins facing south. ``u_ring3`` to ``u_ring5`` are
  in the south row in orientation MX, with their pins facing north. The rings of a row are 166.08 um apart, and the
  gaps carry soft blockages. The rows leave a west band of 442.56 um along the full height for the stream input,
  the eight detectors and the CORDIC, which keeps the plan's share of the core width (350 of 1,600 um).
- The middle band between the rows is 1,111.90 um high. The two 256x48 macros stand at its east end, flush with
  the east core edge, so that no logic lies beyond them. ``u_cell_ram`` stands upright on the south rows' pin
  channel in orientation R270, with its pins facing west toward the decoder and the registers. ``u_cand_ram`` lies
  60 um under the north rows' pin channel in orientation R0, with its pins facing south. Its pin edge lies 2.98 um
  above a row boundary, so that the row below keeps its cells' well 2.37 um from the macro's (NW.b1, 1.8 um), and its top edge
  0.80 um above the next boundary, clear of that row's Metal1 rail. The strip above it takes
  the hold delay cells and writer of ``u_ring2``. The registers, the packet port and the east pins lie between the
  two macros. The west end of the band is open, so the candidate, stream and job nets from the west band run
  straight into the middle band.
- A channel of at least 30 um in front of every macro's pin edge is kept free of standard cells, except for the
  capture registers. Those of the rings and of ``u_cand_ram`` sit under the pin that drives them, in two rows
  past one empty row next to the macro. Those of ``u_cell_ram`` stand in a column at the ends of the rows next to its pin edge, each in
  the row under its pin.

The detectors are stacked in ARFCN order in the west band, ARFCN 0 at the north, each beside its ``chan_data``
pins, with the CORDIC on the band's east side. The ring writers sit at their rings' pin channels. The derotator
and the broadcast register are at the centre of the middle band, with the correlator array around them. The
scheduler lies between the west band and the array, and the peak unit, the decoder, the registers and the packet
port between the array and the 256x48 macros.

The placement script puts the lane accumulators (``acc_i``, ``acc_q``), the detector leaky sums (``im_acc``,
``pwr_acc``, ``im_fast``, ``pwr_fast``) and the broadcast register in bit-ordered columns, bit i of every lane in
one column, and fixes them. The placer puts the adders and multiplexers around them. A project script checks every
scripted register at its scripted site in the routed database.

Pins
----

The pins are placed by script on the west and east edges only, spread evenly over their span on Metal3 tracks.
From north to south they are:

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Order from north to south
     - Pins
   * - west, the full core height
     - ``chan_valid``, ``chan_ready``, ``chan_data[0]`` to ``chan_data[127]`` in bit order (ARFCN 0 to 7, each
       beside its detector), ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``, then ``scan_in[i]`` and
       ``scan_out[i]`` for chains 0 to 6
     - 148
   * - east, from 40 um under ``u_cand_ram``'s pin channel to 40 um above ``u_cell_ram``
     - ``pkt_cmdval``, ``pkt_cmdeop``, ``pkt_cmddata[0]`` to ``[31]``, ``pkt_cmdack``, ``pkt_rspval``,
       ``pkt_rspeop``, ``pkt_rspdata[0]`` to ``[31]``, ``pkt_rspack``, ``frame_strobe``, ``frame_number[0]`` to
       ``[21]``, ``irq``, ``fabric_clk``, ``fabric_rst_n``, ``scan_in[7]``, ``scan_out[7]``
     - 98

The west edge gives 1,349.46 um for 148 pins (about 9.1 um each), and the east edge 195.34 um for 98 pins (about
2.0 um apart, four or five Metal3 tracks). The north and south edges carry no pins.

Port budgets
------------

Every input is captured by a flop with only the port buffer ahead of it, and every output is driven by a flop
through its port buffer. The input delays start at 0 ns, so hold repair may add delay cells on an input's path,
ahead of its buffer or after it. The one exception is ``pkt_rspack``, which also drives the load enable of the response
register, because the next response word must be on the pins in the cycle after an acknowledge, and the flop
that requests a cell-queue removal, because a removal whose last word is acknowledged must survive a fabric reset
that asserts right after it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 18 19 19

   * - Ports
     - Edge
     - Clock
     - Outside the block
     - Inside the block
     - After uncertainty
   * - ``chan_*``
     - west
     - core
     - 4.89 ns (73%)
     - 1.78 ns
     - 1.55 ns
   * - ``pkt_*``
     - east
     - fabric
     - 6.06 ns (40%)
     - 9.09 ns
     - 8.64 ns
   * - ``frame_*``
     - east
     - core
     - 3.76 ns (56%)
     - 2.91 ns
     - 2.68 ns
   * - ``irq``
     - east
     - core
     - 3.38 ns (51%)
     - 3.29 ns
     - 3.06 ns
   * - ``scan_in*``, ``scan_out*``
     - both
     - 25 MHz shift
     - 16 ns (40%)
     - 24 ns
     -

The stream's 130 signals have 1.55 ns inside the block after the uncertainty, for the port buffer, a short wire
and the setup time of a flop in the west band, and for the late derate of the clock to that flop. Their registers
are clocked at the mean arrival or slightly after it, within the port skew limit, and no RTL change can shorten
these paths. ``pkt_rspack`` has 8.64 ns for its buffer, the load
enable of the 34 flops of the response register and its read index, and the removal request flop.

Critical paths
--------------

**Ring read.** The 256x32 macros' clock-to-output at the slow corner is 5.1 to 5.4 ns. With the 5% derate
(5.67 ns) and the setup uncertainty, 0.77 ns remains of the 6.667 ns period for the wire and the capture flop.
The capture registers therefore sit within 30 um of the data pins, with no logic ahead of them, and about
0.45 ns remains after the flop's setup time and input slew (estimate, without clock skew). The 6:1 select is in
the next stage. The 256x48 macros' clock-to-output is 5.35 to 5.57 ns, which leaves about 0.59 ns after the
derate and the uncertainty, so their data outputs also go to a flop with no logic ahead of it. The candidate
RAM's and the cell RAM's capture registers are placed by script under their pins, like the rings'.

**Broadcast.** The broadcast register reaches every lane in the same cycle as that lane's add. Each bit drives
one multiplexer input per lane, and the tool buffers the net along its bit column. At 24 lanes the array is about
9,000 cells, about 400 um on a side (estimate), so the buffered net runs at most about 400 um. The path from
``broadcast`` through the buffered net, the add or subtract selection and the 16-bit adder into ``acc_i`` or
``acc_q`` must fit in one core cycle (6.44 ns after the uncertainty).

**SRAM hold.** The SRAM inputs need about 0.93 ns of hold at the slow corner (1.03 ns on the 256x48 data inputs)
and about 0.39 ns at the fast corner, at the expected slews. An early SRAM clock cannot provide this at both
corners, so the SRAM clocks are balanced with the registers, and every SRAM address and data input is given about
two delay cells (``sg13g2_dlygate4sd3_1``), placed just outside the pin channel. The 352 address and data inputs
of the eight macros need about 800 delay cells in all. The delay cells are on the write and address paths, so
they do not reduce the read path's margin.

Power grid
----------

The grid uses Metal1 rails along the cell rows, Metal5 straps running east to west and TopMetal1 straps running
north to south. The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip. The rings' Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run north to south and are crossed by Metal5 straps every 15 um, and
so are those of the lying candidate RAM. The upright cell RAM has those pins running east to west, so they are
joined by the core's TopMetal1 straps with stacked vias. Its shortest ``VDD!`` pins reach 38.83 um in from the pin
edge, 1 um more than the strap pitch of each net, so the straps are set from that edge: a ``VDD`` strap stands 0.6
um outside it and the next one ends 0.57 um beyond the pins' ends, and the core's Metal5 straps stop at least 5 um
short of the macro. Every supply pin of every macro then has at least two vias. The static IR drop is within 3% per
rail, fed at the TopMetal1 pins.

Verification
============

The testbench ``chlorite_cse_tb`` drives every port of the block and checks its outputs against this
specification and against the cases of the reference model (``tests/cases``). A Basic VCI protocol checker
watches the packet port in every run. Each run prints ``BENCH PASS`` at its end when no check failed, and
``BENCH FAIL`` with the failing check, or a watchdog message, otherwise. The checker reports a violation with
``$error``. The runs are the entries of the bench in the design description, one ``+test`` name each, and
together they must take less than 40 s in Verilator. The parts opening, late_booking, deadline and silence can
also be run alone under their own ``+test`` names, and the three quiet cases together under ``+test=quiet``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - Case workload, with the cells and the candidate log compared with the model, and the RESOLVE figure
   * - hypotheses
     - An SCH at every hypothesis 0 to 63 with the peak h of each cell compared, ``pkt_rspack`` given 70% of the
       time
   * - settings
     - Four cases at the corners of the allowed DETECT ranges at shifts 0 and 3, with 10% gaps in the stream
   * - offset
     - A core reset in scan mode, then a 3 kHz coarse error with the peak far from the start of its pass. Two
       deadline trials follow in the testbench's own stream with ARFCNs 6 and 7 deferred behind ARFCNs 0 to 5.
       The stream stands after each beat from ARFCN 6's deadline - 2 to its deadline + 1, and ARFCN 7's next
       candidate comes at its own deadline - 1 or deadline.
   * - aligned
     - Eight aligned ARFCNs with deferrals, and a deferral that ends at its deadline
   * - deferred_reset
     - A core reset with a deferred booking, then six fresh cells. Three opening trials follow in the testbench's
       own stream, in which ARFCNs 0 to 5 take the six rings and ARFCN 6's window opens at beat ws while their
       jobs wait. The stream stands after beat ws - 1 or ws - 2 until every ring is free, or it comes at the
       channelizer's rate (239 to 259 cycles a beat) with the first ring released in the gap before beat ws.
   * - resolve_reset
     - Core resets spread over a resolution, each giving the cells and RESOLVE of a reset with no job running
   * - reset_core
     - A power-on reset with ``core_rst_n`` at the minimum length, then core resets at the minimum length in every
       core cycle of a READ and of a WRITE with the stream running, and 80 core resets across a long READ with
       three writes behind it
   * - reset_fabric
     - The same power-on reset and sweep with ``fabric_rst_n``
   * - reset_both
     - The same with both pins, then 24 pulses of both resets at random times with requests in flight
   * - port
     - Register map, status codes, back-to-back packets, eight ``pkt_rspack`` patterns, cell reads held back,
       fabric resets that cut a CELL_READ, and three fabric resets right after a CELL_READ's last acknowledge
   * - candidates
     - Cases candidates_close, candidates_cancel, candidates_restart and candidates_zero, then case late_booking,
       a tone of 16 FCCH bursts whose candidate comes 63 beats after its window start, with the stream standing
       until the booking shows in RINGS, and case silence, a clean FCCH on ARFCNs 0 to 2 followed by 600, 885 and
       2,100 beats of I = Q = 0. The quiet cases follow: quiet_after_fcch, six FCCHs each followed by 600 to 2,100
       quiet beats with one LSB every 3 to 8 beats, whose candidates must be booked before the traffic returns,
       and traffic_silence and traffic_silence_low, traffic without an FCCH and 1,000 beats of I = Q = 0 at the
       reset value of DETECT and at shift 0, thr 5, count 96, which must give no candidate. The two deferral
       cancel phases below come last.

In the first deferral cancel phase the testbench makes its own stream, a tone of 296 beats on chosen ARFCNs and noise
elsewhere. ARFCNs 0 to 5 open their windows together and take the six rings, and ARFCN 6 opens about 40 beats later
and is deferred. The host disables ARFCN 6 and enables it again. RINGS must show its booking and deferral gone after
the disable and still gone after the enable, and FCCH_COUNT must count no further deferral. ARFCN 7 opens its
window when exactly one ring is free, which RINGS must show just before. Its fresh booking can take that ring only
if D has fallen to 0, so RINGS must then show six rings busy and no deferral. The next candidate of ARFCN 6 must
be booked without a deferral, and CELL_COUNT must count seven results, one for each capture.

The second phase continues the same stream. ARFCN 6 is deferred again behind ARFCNs 0 to 5, and then all eight
ARFCNs receive one tone with the same noise around it, so their candidates are presented in the same beat. ARFCN
6 was served last, so its candidate is the last in the round robin. The testbench strobes ``frame_number`` with
the core cycle count in every cycle, so each log entry records the cycle in which the scheduler took its
candidate. It disables ARFCN 6 once CAND_NEXT has moved, with a WRITE that also sets IRQ_ENABLE, so the rise of
``irq`` marks the cycle of the disable. The disable must fall between the first and the last take of the other
seven candidates. The seven log entries must name every ARFCN but 6. RINGS must show the other seven ARFCNs booked,
ARFCN 6 not booked and no deferral, and FCCH_COUNT and CAND_NEXT must count seven candidates. After ARFCN 6 is
enabled again and 64 more beats, RINGS, FCCH_COUNT and CAND_NEXT must still be unchanged.

Before each fabric reset after a CELL_READ's last acknowledge, the port run lets at least three cells queue,
stops the stream and waits until CELL_COUNT has held for 1,500 fabric cycles, longer than a resolution, so no
record arrives during the trial. A two-cell CELL_READ is acknowledged in full, and ``fabric_rst_n`` falls 0.1 ns,
half a period and 0.6 ns short of a period after the edge that acknowledges its last word. The response must be
complete and OK before the reset, and ``pkt_rspval`` must stay 0 for 40 fabric cycles after it. QUEUE must then be
two lower than before, and the first CELL_READ after the reset must be answered OK with the cells that follow,
none of them returned before.

Second bench
------------

The second bench ``chlorite_cse_resolve_tb`` (``tb/chlorite_cse_resolve_tb.sv``) is the extra bench of the
sign-off configuration. It drives the same ports with a simpler host, which sends one request at a time,
acknowledges every response word at once and checks each response's length, echo and status, and it keeps the
Basic VCI protocol checker on the packet port and ``frame_strobe`` at 0. The power-on reset holds both pins for 20
fabric cycles, and every later core reset lasts the minimum of 19 core cycles. A run that is still going when its
watchdog expires fails. Its runs count for sign-off's coverage and mutant checks outside a release run, and
``make sim`` runs them with those of the first bench.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - strong
     - Case candidates_strong: an FCCH and SCH on each ARFCN in turn at amplitudes of 95 to 127, so that each
       candidate's im_sum lies beyond 22 bits signed and its re_sum inside them, and the scheduler must shift both
       sums right before the CORDIC (section Coarse frequency). Every cell is compared with the model in
       order, with ARFCN, BSIC and FN, and every candidate log entry with its ARFCN, centre beat and a coarse
       frequency within 2 units of the model's. The counts of candidates, deferrals, cells and parity failures
       (none) must equal the model's, and ``irq`` must be 0 once the queue is read.
   * - soft_reset
     - Case resolve_reset, whose stream stands after the first capture. In the first trial the rise of ``irq``
       with the stream standing gives the first job's result, 2,742 core cycles after the last beat of the
       capture. Each of three more trials restarts the case after a core reset and resets the core again 10, 40
       or 70 cycles before the last of the job's 78 soft values, which lies 51 cycles before the result (section
       Decoding); ``irq`` must still be 0 then. After each such reset the rest of the stream must give the
       model's three cells, with the peak h, and each trial must give the first trial's cells and RESOLVE.

The model's generator makes case candidates_strong with the others (``make cases``) and fails when a candidate's
sums would need no shift or its im_sum alone would fit in 22 bits.

Requirements and checks
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Requirement
     - Runs
     - Checks
   * - ``core_rst_n`` alone in mid-traffic
     - reset_core, deferred_reset, resolve_reset, soft_reset (second bench), and between the cases of settings and
       candidates
     - ``chan_ready`` and ``irq`` 0 from the first core edge of the reset and ``chan_ready`` 0 until the third edge
       after it, ``pkt_cmdack`` 0 from the fifth fabric edge, a cut packet answered RESET, a READ under the reset
       returning the values from before or after it, registers, counters and bookings at their reset values, and
       cells and RESOLVE after a reset during a resolution equal to those after a reset with no job running
   * - ``fabric_rst_n`` alone in mid-traffic
     - reset_fabric, port
     - ``pkt_cmdack``, ``pkt_rspval``, ``pkt_rspeop`` and ``pkt_rspdata`` 0 from the first fabric edge of the
       reset, no response to a request that it cuts, a WRITE either whole or without effect, registers kept,
       stream beats taken during the reset, the cells of a cut CELL_READ still queued, and the cells of a
       CELL_READ whose last word was acknowledged before the reset removed, with no further response
   * - A window opens at its window start, and one whose start has passed opens at the current beat
     - deferred_reset, candidates
     - RINGS with ARFCN 6 booked and no ring busy while the stream stands before beat ws, ring 0 taken with no
       deferral after it, a ring released in the last gap before beat ws taken at ws, FCCH_COUNT without a
       deferral, and in case late_booking a peak h that makes the beat after the candidate sample 0
   * - A deferral is cancelled once its deadline has passed, and a candidate before then keeps it
     - offset
     - RINGS with ARFCNs 6 and 7 deferred up to beat deadline and ARFCN 6 cancelled after beat deadline + 1,
       ARFCN 7's new booking deferred and counted without a further deferral, and its window taking ring 0 at
       its own window start
   * - Exact zeros after an FCCH end its timing interval 8 beats after the tone
     - candidates
     - RINGS with each ARFCN booked 16 beats after its burst ends, the candidate log with each fall beat at the
       first zero, and every SCH decoded
   * - A disable cancels the ARFCN's booking, deferral and pending candidate
     - candidates
     - RINGS without the booking and the deferral at once and after the enable, FCCH_COUNT without a further
       deferral, and a candidate that waits for the scheduler at the disable neither logged, counted nor booked
   * - An access in the first cycle after each reset ends
     - reset_core, reset_fabric, reset_both
     - The first access, a READ or a WRITE of DETECT and IRQ_ENABLE, is queued when the last pin rises and must
       be answered OK with the expected values. Each sweep counts the first accesses whose first word is
       presented in the first fabric cycle after the release, and fails when there are none.
   * - Resets at the minimum length, alone and together, from a random state and in each cycle of a transfer
       between the clocks
     - reset_core, reset_fabric, reset_both
     - ``core_rst_n`` lasts 126.67 ns (19 core cycles) and ``fabric_rst_n`` 121.2 ns. The power-on reset of each run holds its
       pin, or both, for exactly that length from the flops' start state, which is zero in the bench check, all
       ones in the mutant runs and random in gate-level simulation. Each trial of a sweep starts one core period
       later in the transfer than the one before, with a random part and after a random wait, over twice the
       transfer's span plus eight trials. The outcome checks are those of the rows above.
   * - Fields held until acknowledged
     - every run, with ``pkt_rspack`` withheld in hypotheses, aligned, port and the reset runs
     - Protocol checker: no change of a request or response word before its acknowledge
   * - No gaps inside a packet
     - every run
     - Protocol checker: no cycle without valid between two words of a packet
   * - Length as declared
     - every run
     - Protocol checker: the request length from its header, except for the packets of port that are sent with
       a wrong length on purpose, and the response length from the table of operations. The testbench also
       checks the length of every response that it collects.
   * - One response per request
     - every run
     - Protocol checker: no response without a request. Testbench: no response word while no request waits, a
       response within 20,000 fabric cycles, and every request answered at the end of the run
   * - Valid cleared within eight cycles of reset
     - every run
     - Protocol checker: ``pkt_cmdack`` and ``pkt_rspval`` 0 at the eighth cycle of ``fabric_rst_n``. The
       testbench holds the stricter rule of the interface, all four outputs 0 from the first fabric edge. A
       reset that is already asserted in the start state acts only at its first edge in simulation, so the
       power-on reset is judged from its second edge.

The scan mode reset of the offset run must release the core at once, so ``chan_ready`` must be 1 at the second
core edge after ``core_rst_n`` rises. The case then runs with ``scan_mode`` at 0, because the test enable also
keeps the decoder's step gate open, and that gate is the only enable of the trellis registers. With
``scan_mode`` held at 1 the offset case gives eight parity failures instead of its eight cells, and with the
decoder's two test enables tied to 0 in a copy of the RTL it gives the eight cells.

Not covered
-----------

No run checks a test enable of a clock gate or the function of the block with ``scan_mode`` at 1. Every run uses
one fabric clock phase, that of seed 1.

Reference documents
===================

- 3GPP TS 44.018, Mobile radio interface layer 3 specification, Radio Resource Control (RRC) protocol, section
  9.1.30a (Synchronization channel information).
- 3GPP TS 45.002, Multiplexing and multiple access on the radio path, sections 3.3.2 (TDMA frame number) and
  5.2.5 (synchronization burst).
- 3GPP TS 45.003, Channel coding, section 4.7 (synchronization channel).
- 3GPP TS 45.004, Modulation, section 2 (GMSK).
- Vérification du protocole Basic VCI, section "Débogage et messages d'erreurs".
