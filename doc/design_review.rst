=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and reported the faults that they could show. Rows R1 to R10 are the
findings of the first review. Rows S1 to S5 are the findings of a second review of the plan as fixed after the
first. Row F1 is the fault that the first routed build showed in the floorplan, and rows F2 to F6 are the
findings of a review of the floorplan change that fixed it. Rows F7 to F10 are faults that the reports of the
later routed builds showed. Rows G1 to G5 are the faults found by a review of the plan of release 1.2, the
150 MHz speed grade with spare cells. Every fix is part of the specification, and the last
column names the testbench run (``+test`` name, with the ``tests/cases`` cases that it plays where they differ) or
the flow run that covers it. The testbench
runs are workload, hypotheses, settings (cases settings_shift0_low, settings_shift0_high, settings_shift3_low and
settings_shift3_high), offset, aligned, deferred_reset, reset_core, reset_fabric, reset_both and port.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With one training chain stage per lane, lane l pairs training symbol m with word m + l instead of
       m + floor(l/2), although the lanes step by half a symbol. Lane 2 then tests h = 4 and lane 3 tests h = 7,
       hypotheses 1, 2, 5 and 6 are never tested, and lanes 17 to 31 read past the 80 words of a pass. An odd
       ``LANES`` breaks the pairing again.
     - serious
     - One chain stage per lane pair, tapped by lane l at stage floor(l/2). Each training bit carries a valid
       bit. ``LANES`` must be even, and an elaboration check rejects any other value.
     - hypotheses (an SCH at every h = 0 to 63, peak h compared), elaboration with an odd ``LANES``
   * - R2
     - A window booked at the flag's rise starts after the burst. At k = 7 and a threshold of 0.6 the flag rises
       60 symbols after the FCCH starts on a clean signal and 100 symbols after it at 5 dB. The spread of 40
       symbols exceeds the 32-symbol search.
     - serious
     - The window is placed from the midpoint of the tone's timing interval and opens 58 symbols before the
       expected training start. Revision A (row S2) takes the interval from leaky sums with k = 4 at every
       setting, so its delay does not depend on the settings, and the flag of the programmed settings only arms
       the detector. The specification gives the allowed detector settings for every shift.
     - settings (strong cells and weak cells at 8 dB, at the low and high corners of the allowed ranges at shifts
       0 and 3), the model's detector study (``python3 model/detector_study.py``)
   * - R3
     - The NCO restarted at each stream, so the correlation and the soft-bit re-read had different phase
       origins. A pass starting at word 50 with a peak at h = 20 gives a re-read starting at word 21, which is a
       quarter turn off at zero frequency error. Skipping the 64 training words adds 255 degrees at a 3 kHz error.
       The soft bits then fall on the wrong side and the decoding fails.
     - moderate
     - The NCO phase is a function of the ring word address, so every stream of a job shares one origin.
     - offset (3 kHz coarse error, peak far from the pass start)
   * - R4
     - Eight aligned ARFCNs, with 0 to 5 strong and flagging 40 symbols before 6 and 7. At every FCCH ARFCNs 0
       to 5 take all six rings first, and 6 and 7 are deferred forever. A ring was also taken at the flag, 1,250
       symbols before its window, so a seventh cell whose window opened 700 symbols later was deferred without
       any overlap.
     - serious
     - A ring is taken when the window opens and held until the resolution ends. While D bookings are deferred,
       a fresh booking takes a ring only if more than D rings are free.
     - aligned (every ARFCN within two FCCH periods, seventh cell with a separate window not deferred)
   * - R5
     - A fabric reset while the core works on request A cleared only the fabric's toggles. The core then answered
       A to nobody and executed the cleared request registers as a new request. A core reset while A was open
       made the core execute A again after it had been answered as failed.
     - serious
     - Each reset, synchronized into the other domain, clears that domain's half of the mailbox. Under a fabric
       reset a request that the core has started completes and its response is dropped, and a request not
       started is dropped. A WRITE takes effect in one core cycle, so it is never left half written. The
       minimum reset lengths cover the other domain's clock.
     - reset_core, reset_fabric, reset_both (each reset in every cycle of a request and its response, protocol
       checker clean, no unasked response, no repeated write, access in the first cycle after the reset)
   * - R6
     - The deferral state was kept in the candidate SRAM. After power-up the deferred bit read unknown and the
       scheduler's state went unknown. After a core reset alone, a stale deferred entry for ARFCN 6 took
       priority with its old frequency.
     - moderate
     - Valid, deferred and booking state are in flops cleared by the core reset. The SRAM holds only the
       payload that the host reads.
     - deferred_reset (core reset with a deferred booking, then six fresh cells), four-state simulation with
       unknown SRAM contents
   * - R7
     - The fabric learns of a core reset through a two-flop synchronizer, so ``pkt_cmdack`` could still rise 4
       to 8 core cycles into the reset.
     - moderate
     - ``pkt_cmdack`` falls when the fabric's two-flop view of the core reset (row S4) shows the reset, at the
       latest at the fourth fabric edge after ``core_rst_n`` falls, and stays low while the view shows it.
       Every packet with a word taken in that latency is answered RESET. A packet cut by the reset is taken to
       its end after the view falls and answered RESET without reaching the core. The first fix, a reset
       synchronizer that asserted in the fabric domain at once, was withdrawn by S4 because the core reset pin
       then cleared fabric logic asynchronously.
     - reset_core (core reset in each phase of the fabric clock, no acknowledge from the fifth fabric edge, one
       RESET response per cut packet)
   * - R8
     - A two-cell read whose status word and first data word had gone out when the core reset could only end
       short, leave a gap or claim success. Crossing word by word also left gaps of 2 to 3 fabric cycles inside
       every multi-word response.
     - moderate
     - Requests and responses cross the domains whole, as held data. The response is complete in the core's
       response buffer before ``pkt_rspval`` rises and is sent from it in place. The next request waits until
       the response's last word is loaded, so the buffer is not overwritten. A response taken over before the
       fabric sees a core reset is sent whole, and the cells of a CELL_READ are removed only after the last
       response word is acknowledged.
     - reset_core (multi-word reads with a core reset at each word give a RESET response of the declared
       length), workload and port (protocol checker finds no gap)
   * - R9
     - At the expected slews the 256x48 data inputs need 1.03 ns of hold at the slow corner. An SRAM clock 0.5 ns
       early plus a flop's clock-to-output leaves -0.21 ns. At the fast corner the early clock shrinks to about
       0.22 ns and misses by 0.06 ns.
     - moderate
     - The SRAM clocks are balanced with the registers, and every SRAM address and data input gets about two
       delay cells outside the pin channel. The read path keeps about 1.25 ns at the slow corner.
     - hold at both corners on every SRAM input pin after the clock tree and after routing, with report excerpts
   * - R10
     - Sign-off requires a buffer at every switching port, and about 250 ports had a bare wire to their flop.
     - moderate
     - One buffer, and no logic, between each pin and its flop. It fits in about 1.5 ns of the 2.4 ns inside the
       block at the west pins.
     - electrical check of the first full run, slack on the stream ports
   * - S1
     - The plan listed the SCH information as BSIC, T1, T2 and T3' in that order, while 3GPP TS 44.018 section
       9.1.30a interleaves the fields. A cell with BSIC 0 and T1 1536 (T2 0, T3' 0) sends d(0) = d(1) = 1. Read
       in the listed order, it gives BSIC 48 and T1 0, that is FN 52 instead of 2,036,788.
     - serious
     - The decoder assembles BSIC, T1, T2 and T3' in the order of TS 44.018, given bit by bit in the
       specification, and the model encodes in the same order.
     - workload and hypotheses (BSIC and FN of every record compared with the model)
   * - S2
     - The flag's midpoint lags the FCCH centre by the accumulators' delay, which grows with the floor shift. At
       thr 8 the lag is 44 beats (22 symbols) at k = 6 and 82 beats (41 symbols) at k = 7, beyond the 16 symbols
       on each side of the search, so a window placed from the bare midpoint misses the training sequence.
     - serious
     - The first fix subtracted a delay table entry for (shift, thr) and half the count from the midpoint. The
       model's detector study showed that it fails. At shifts 2 and 3 the flag midpoint strays 33 to 92 beats,
       because the long sums carry the traffic before the FCCH into the rise, and a table cannot correct a
       random error. The fix adopted is revision A. The flag keeps the programmed settings and only arms the
       detector. The timing comes from leaky sums with k = 4 at every setting, with a threshold of 9/16 and
       both edges qualified by 8 beats, and the centre is the interval's midpoint less 12 beats. The coarse
       frequency comes from plain sums over the first 256 beats of the interval. Every shift then has allowed
       settings, with window errors within 22 beats from 8 dB up.
     - settings (settings_shift0_low, settings_shift0_high, settings_shift3_low, settings_shift3_high), the
       model's detector study (``python3 model/detector_study.py``)
   * - S3
     - Two CELL_READ requests sent back to back both returned the oldest cell, because the first one's removal
       waits for its last response word to be acknowledged, and the second request was executed before the
       removal reached the core.
     - moderate
     - The fabric side passes no further request to the core until the core has confirmed the removal. A core
       reset cancels a pending removal. Under a fabric reset the removal is made if and only if the last
       response word was acknowledged before ``fabric_rst_n`` asserted.
     - port (back-to-back cell reads return each cell once, and a fabric reset while a cell read's response is
       held back leaves its cells queued, and three fabric resets from 0.1 ns to 14.55 ns after a two-cell
       read's last acknowledge each remove exactly its two cells and give no further response).
   * - S4
     - Each reset pin cleared logic of the other domain asynchronously. The release of ``core_rst_n`` is not
       timed against ``fabric_clk``, so the fabric half of the mailbox could leave reset in different cycles or
       go metastable and start a false request or response. The clock-domain check also reports such a reset.
     - serious
     - The other domain sees each reset only through a two-flop synchronizer, whose output acts as a synchronous
       clear of that domain's half of the mailbox. This changes the fix of R7 as described there.
     - reset_core, reset_fabric, reset_both (resets at the minimum length, alone and together, in each cycle
       of a transfer between the clocks), clock-domain crossing check
   * - S5
     - An ARFCN deferred once and then never detected again stayed deferred, so D never fell. Every fresh booking
       then needed one more free ring than before, and with two such ARFCNs only four of the six rings served
       fresh windows.
     - moderate
     - A deferred booking is cancelled when its deadline, 30,000 beats after its window start, passes without a
       new candidate, and when its ARFCN is disabled.
     - aligned (a deferred ARFCN that stays silent until its deadline, then six fresh cells all take rings) and
       candidates (case candidates_cancel, and the deferral cancel phase: a deferred ARFCN is disabled, its
       deferral leaves RINGS at once, and a fresh booking that opens with one free ring takes it, then a second
       phase in which the deferred ARFCN is disabled while its next candidate waits for the scheduler behind seven
       others, and that candidate is neither logged, counted nor booked).
   * - F1
     - The upright candidate RAM at the west end of the middle band stood between the detectors and the
       scheduler, and the cell RAM left a 120 um channel whose logic talked across it. About 600 nets that crossed
       either macro ran four to five times their half-perimeter, and setup missed by 0.99 ns after routing.
     - serious
     - Both 256x48 macros stand flush with the east core edge: the cell RAM upright on the south pin channel and
       the candidate RAM lying above it, with its capture registers under its pins. The east pins sit above both.
     - run 5 (global routing without overflow, setup +0.19 ns at global routing against -0.28 ns in run 4)
   * - F2
     - The lying candidate RAM splits the registers: 4,481 cells of ``u_regs`` sit north of it with the packet
       port and 1,314 south with the cell RAM. 141 of its nets cross the macro at a median 2.36 times their
       half-perimeter, and the worst response path keeps +0.30 ns at global routing, less than the loss to the
       extracted wires seen in run 4.
     - moderate
     - The candidate RAM now lies 60 um under the north pin channel, so the registers, the packet port and the
       east pins share one region between the two macros with no macro inside it. The swap that the review
       proposed (the candidate RAM on the south pin channel) would have laid it over the capture rows and hold
       delay cells of ``u_ring5``; the 60 um strip keeps those of ``u_ring2`` clear.
     - run 5 (the cause), run 6 to the clock tree
   * - F3
     - The cell RAM's 48 capture registers are left to the placer, 39 to 272 um from their pins, 27 of them behind
       a repair buffer, while the specification asked for no logic ahead of them.
     - moderate
     - The placement script puts each of the 48 flops at the end of the row under its pin, next to the macro's
       pin edge, with no logic ahead of it, and blocks the rest of that column of the channel.
     - floorplan check (no other cell in the channel) and the scripted-sites check on the routed database (run 8)
   * - F4
     - At the cell RAM's new place a TopMetal1 strap overlaps the ``VDDARRAY!`` pins by 0.9 um only, so each of
       those pins has one via instead of two (48 PDN-0110 warnings), and the comment that the 37.8 um strap
       pitch always reaches the 38.8 um pins is wrong, since a whole 2.2 um strap needs 40 um.
     - minor
     - The TopMetal1 straps are set from the cell RAM's pin edge, a ``VDD`` strap 0.6 um outside it, and the core's
       Metal5 straps stop 5 um short of the macro, so every ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pin of every
       macro has at least two vias.
     - floorplan check, which now requires two vias on every supply pin (run 5's database fails it on 96 pins)
   * - F5
     - The specification still described both 256x48 macros as upright in its power grid section and gave the
       east pins every sixth track, where they take six or seven.
     - minor
     - Both texts corrected.
     - none needed
   * - F6
     - 179 inputs have a hold delay cell ahead of their port buffer, against the rule that only the port buffer
       stands ahead of the capture flop. The input delays start at 0 ns.
     - minor
     - The specification allows hold delay cells on input paths. The budgets still hold (frame inputs +1.79 ns).
     - run 5 sign-off port budgets
   * - F7
     - The split clock gates' test enable, which the SDC holds constant, reached 549 pins on one unbuffered net
       (24.9 ns of slew at global routing), and the enables of the copies up to 78.
     - serious
     - Each enable and test enable net of the gates gets a buffer tree by location, eight loads to a buffer.
     - run 8 sign-off electrical check
   * - F8
     - The rule that buffers a register far from its clock driver measured from a macro's corner, so all eight
       SRAM clocks got a buffer after the tree was balanced (the cell RAM's clock 0.17 ns later).
     - serious
     - The rule measures from the clock pins, leaves macros to the tree builder and puts the buffer halfway.
     - run 8 sign-off clocks and slack checks
   * - F9
     - The repair margin of 0.1 ns rested on a wire RC fit to run 5's floorplan, not yet seen on a routed build of
       the new one.
     - moderate
     - Kept at 0.1 ns; run 7 read setup at global routing within 0.1 ns of its extracted wires.
     - runs 7 and 8 (``runs/clock_tree.rst``)
   * - F10
     - The blockage that keeps the row under a north ring's pin edge empty started at the ring's west edge, so a
       clock leaf buffer placed against its end came within 1.57 um of the SRAM's well (NW.b1 asks 1.8 um).
     - serious
     - A scripted ECO stage on the routed database extends each such row's blockage past the macro's ends by the
       clearance and moves the cells standing there.
     - run 9 sign-off DRC (``runs/well_spacing.rst``)
   * - G1
     - The floorplan sized the core from the netlist at 53% and rounded it to whole rows, so as little as 3,700 um2
       more synthesized area would give 358 rows and a die of 2,934,375 um2, above the specification's die limit.
     - serious
     - Release 1.2 keeps release 1.1's outline (357 rows by 4,217 sites), and the floorplan stops when the
       netlist's starting utilization is more than 1 point from 53%. Area is recovered in the RTL or in synthesis.
     - the floorplan step and ``make check-floorplan`` at the first synthesis at 6.667 ns and on the release layout
   * - G2
     - A spare flop with its clock tied off is an unclocked register, which sign-off's constrained check fails.
     - serious
     - The spare flops are clocked from ``core_clk`` by the tree, stitched into the scan chains, and have their
       data and reset inputs tied.
     - the early sign-off run with the spares in (constrained check), the scan shift check
   * - G3
     - A freeze judged at placement does not know the tree's cost, and an earlier floorplan lost 0.9 ns from
       placement to sign-off.
     - serious
     - Each RTL step is judged after the tree with propagated clocks at the slow corner, and the freeze is declared
       only when setup there is at least 0.
     - the timing after the tree at each RTL step (``make unit-paths``, runs 15 to 20)
   * - G4
     - The stream inputs keep about 0.1 ns at 6.667 ns, since the specification's 4.89 ns leaves 1.78 ns inside
       the block, and each is already one buffer and a flop, so no RTL change helps them.
     - serious
     - The stream registers are clocked at the mean arrival or slightly after it within the port skew limit, the
       slow tree buffer above part of them is sized up, and their paths are reported at every stage.
     - the stream port paths after the tree, after routing and at sign-off
   * - G5
     - A release run compares the layout with the committed ``runs/signoff.csv`` and views and can write neither,
       so a release run started before they are recorded from the final layout compares it with stale figures.
     - serious
     - The final layout's figures are recorded with ``--record`` and committed with the rebuilt views, and the
       release run is then made from a clean checkout of that commit with an empty build folder.
     - the release run
