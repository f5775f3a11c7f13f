Window opening, deferral deadlines and silence (runs 24 to 26)
==============================================================

Four faults of the RTL of release 1.2 were found by directed tests at the ports, each with legal input. The
testbench gained a test for each (``opening``, ``late_booking``, ``deadline`` and ``silence``, run within the
``deferred_reset``, ``candidates`` and ``offset`` runs, since sign-off allows 12 runs), which fails on the RTL of
commit 2d6588c and passes on the mended RTL. Runs 24 to 26 lay out the mended RTL, and run 26 passes sign-off.

Faults and causes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Fix
   * - The ring rule was applied one beat before the opening beat. With the stream standing after beat ws - 1
       and every ring released, ARFCN 6 stayed deferred (RINGS 0x404000 where 0x000001 is due at beat ws), and
       at the channelizer's rate a ring released in the last beat interval before an opening was unused.
     - The scheduler stored the window start two beats early (``WINDOW_LEAD`` 2318) and loaded its compares from
       the previous beat, so the scan of the slot of beat ws - 1 opened the window with that slot's ring state
       and started the writer for the next beat.
     - The field holds the window start less one, so the scan of the slot of beat ws opens the window. The
       opening ARFCN's sample of that beat goes to the writer with its start (from the stream for ARFCN 0, from
       the detector's sample history for the others), and it is sample 0 of word 0.
   * - A booking made at or after beat ws - 1 started its capture one beat late (cell 0x5E053D7600BB, h 23, where
       0x5E053D7600C3, h 24, is due).
     - The same look-ahead. A new booking also had its compare cleared, so one written in the last idle cycle
       before a beat waited a further beat.
     - As above, and a new booking outside a scan is compared with its new field in the write cycle.
   * - A deferral was cancelled with beat deadline - 1 (RINGS 0x808000 where 0xC0C000 holds until deadline + 1),
       and a candidate at beat deadline - 1 or deadline made a fresh booking (0x800000) instead of keeping the
       deferral (0x808000).
     - 30,000 was added to the early field, and a difference of 0 counted as passed.
     - The deferred field is the field plus 30,001, the deadline itself, compared on the previous beat.
   * - After an FCCH, exact zeros held the timing machine in HIGH, so the candidate came at the end of the silence
       and its window missed the SCH.
     - With zero input the leak leaves 0 to 15 in both timing sums, and 9 x 15 < 16 x 15. More generally both
       sums decay by the same factor through a silence, so their compare holds.
     - The timing condition also needs the beat's own power to be nonzero. The flag is taken from the power
       product in step 3 and read in step 13.

The first form of the last fix, a floor of 16 on ``pwr_fast``, ended the interval only about 136 beats after an
amplitude-60 tone: the ``silence`` run saw its candidates 143 beats after the bursts, windows 64 to 66 beats late
and three parity failures. The detector study gives the same output with either form (``detector_study.rst``).

Testbench runs
--------------

The new tests were built once on the RTL of commit 2d6588c and once on the mended RTL, each run alone:

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 2d6588c
     - Mended RTL
   * - ``opening``
     - BENCH FAIL, 11 failures (register 0006 reads 0040403f, expected 0040003f)
     - BENCH PASS
   * - ``late_booking``
     - BENCH FAIL, 3 failures (the cell shows h 23, the window from line 4853 peaks at h 24)
     - BENCH PASS
   * - ``deadline``
     - BENCH FAIL, 8 failures (after beat 32707 RINGS reads 00808000, expected 00c0c000)
     - BENCH PASS
   * - ``silence``
     - BENCH FAIL, 4 failures (no booking after the bursts; the watchdog ends the run)
     - BENCH PASS

The crafted stream of the ``candidates_zero`` case had a sample of zero where its tone turns back. A beat of zero
power now ends a run of tone beats, so the case gave no candidate on that ARFCN. That sample is now (0, 90), with
which the tone sums over the interval are zero under either form of the timing condition, and the case still
presents a candidate whose tone sums are both zero.

Starting utilization
--------------------

The outline is fixed, and the floorplan stops when the netlist's starting utilization is more than a point from
53%. A copy of the slot's beat in the scheduler (112 flops) gave 54.12%, and a zero-power flag taken from the
sample history in step 7 gave 54.02%. The opening sample now comes from the detectors' history registers, the flag
from the power product, and the writer's start no longer masks reads (a ring is released only after its last
read), which gave 53.83%, against 53.69% for the RTL of run 23.

Run 24
------

Run 24 builds the mended RTL (commit 8da8aa5) with the flow of commit c09eff4 on 10 threads, from an empty build
folder: starting utilization 53.83%, setup after the tree +0.095 ns, global routing without overflow, and detailed
routing clean after three rounds of antenna repair. On the extracted wires the candidate RAM's read missed setup,
and the ECO's repairs could not move it, since that path has no logic:

.. list-table::
   :header-rows: 1

   * - Slow corner, flow's extraction
     - Setup (ns)
     - Hold (ns)
   * - before the ECO
     - -0.136
     - -0.152
   * - after the first ECO round
     - -0.124
     - +0.046 (+0.010 fast)

::

   u_cand_ram/macro_48.u_macro/A_CLK                    2.910 (four delay buffers, the last shared with u_ring2)
   u_sched/cand_rd_data[7]$_DFF_P_/CLK                  2.244
   u_cand_ram/macro_48.u_macro/A_DOUT[7]   5.624        8.533
   slack (VIOLATED)                                    -0.136

The stage after the tree had balanced the SRAM clock with the mean of its capture registers on the placement
estimate (2.821 against 2.906 ns). On the routed wires the SRAM clock came 0.430 ns after the earliest of them. A
step in the ECO was written to shorten each SRAM's clock chain on the extracted wires while the clock stays later
than the earliest capture register by more than half a buffer's delay (0.26 ns a buffer here). It chose one buffer
on the candidate RAM's chain (lead +0.430 to +0.203 ns) and one on ``u_ring0``'s, and left the others, whose leads
were +0.026 ns or less. Run 24 was stopped in its second ECO round, where the read still missed by 0.124 ns.

Four forms of that step were run on run 24's routed database, and each failed:

.. list-table::
   :header-rows: 1

   * - Form
     - Outcome
   * - the last buffer removed inside incremental global routing
     - GRT-0703 (no segment at the pin position) when the buffer that drives the candidate RAM and ``u_ring2`` went,
       after the same removal on ``u_ring0``'s chain had passed in an earlier trial
   * - the same, with the nets' wires and global routes cleared first
     - the same error
   * - the last buffer removed before incremental routing starts
     - no error, but the merged net kept no global route and was detailed-routed across the Metal5 straps (16
       shorts with VDD and VSS)
   * - the buffer upstream of the last one removed inside incremental routing, so that no SRAM pin changes its net
     - the same GRT-0703

Inside incremental routing the global router merges the routes of a removed buffer's two nets at the buffer's pin
positions (as its public change history describes the feature), and the error most likely comes from that merge,
though it was not traced in the tool.

Run 25
------

The fifth form is in the ECO (``flow/sram_clock_eco.tcl``): the buffer that drives the SRAM pins stays, and those
upstream of it are bypassed by hand, their loads moved to the upstream net before the buffer and its net are
deleted, inside incremental routing. Run 25 took run 24's routed database through the ECO with it, on 6 threads:

::

   sram_clock_eco: u_cand_ram/macro_48.u_macro/A_CLK +0.430 ns from its earliest capture register, +0.203 ns after
   sram_clock_eco: u_ring2/macro_32.u_macro/A_CLK +0.318 ns from its earliest capture register, +0.092 ns after
   sram_clock_eco: u_ring0/macro_32.u_macro/A_CLK +0.116 ns from its earliest capture register, -0.034 ns after
   sram_clock_eco: 2 SRAM clock delay buffers removed
   eco: 240 nets rerouted

The router then had no error, detailed routing ended with no violation, and the extraction before the second round
read:

.. list-table::
   :header-rows: 1

   * - Flow's extraction, after the first ECO round
     - Run 24
     - Run 25
   * - Setup, slow corner
     - -0.124 ns
     - +0.089 ns
   * - Hold, slow corner
     - +0.046 ns
     - +0.108 ns
   * - Hold, fast corner
     - +0.010 ns
     - +0.024 ns

The second round found no further buffer to remove. Run 25 was stopped in its second round, and run 26 repeats
its ECO on 10 threads.

Run 26
------

Run 26 takes run 24's routed database through the ECO, antenna and final stages of the flow of commit b7be80b, on 10
threads like run 24, then builds the views and runs ``make signoff`` with ``--record`` on 10 threads. The flow's
inputs up to detailed routing are the same at commits c09eff4 and b7be80b (their stage stamps are equal), so run 26
is the result of the flow of b7be80b on 10 threads from an empty build folder. A rebuild of the flow of commit
0c75372 (the same flow inputs) from an empty build folder on 10 threads gave every database from the floorplan to
the final one but that of global routing, the final netlist and SDC equal byte for byte to run 26's, and a GDS whose
geometry KLayout's layout comparison finds equal (the files differ only in their date records). Its global routing
database differed from run 24's in 601 bytes that no instance or net attribute read through OpenDB showed, and the
routed databases were equal again.

The ECO's first round on 10 threads bypassed the same two buffers as run 25 on 6 threads and read the same slacks
before the second round. The second round inserted five buffers for slew and capacitance, rerouted 44 nets and
removed no SRAM clock buffer. The antenna stage found one memory input at or above its margin (the cell RAM's
``A_DIN[0]``, ratio 182) and gave it a diode. Every detailed routing of the three stages ended with no violation.

.. list-table::
   :header-rows: 1

   * - Slow corner unless named, flow's extraction
     - Setup (ns)
     - Hold (ns)
   * - before the ECO
     - -0.136
     - -0.152 (-0.064 fast)
   * - after the first ECO round
     - +0.089
     - +0.108 (+0.024 fast)
   * - after the antenna stage
     - +0.091
     - +0.108 (+0.031 fast)

Sign-off (SIGNOFF PASS, 30 checks passed; frozen, levels, faults and record not applicable) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 23 (RTL before the mends)
   * - Setup, functional mode, slow, typical and fast corners
     - +0.091, +0.716, +1.007 ns
     - +0.021 ns at the slow corner
   * - Hold, functional mode, slow, typical and fast corners
     - +0.106, +0.064, +0.023 ns
     - +0.094, +0.062, +0.027 ns
   * - Shift mode, setup and hold at the slow corner, hold at the fast corner
     - +2.573, +0.106, +0.023 ns
     - not recorded here
   * - Clock slew at typical
     - 101.4 ps
     - 86.0 ps
   * - Port-register skew
     - 0.259 ns
     - 0.247 ns
   * - Power at the workload, of it the clock network
     - 93.50 mW, 26.73 mW
     - 93.85 mW, 28.1 mW
   * - Static IR drop, worst rail
     - 0.057% (0.68 mV)
     - 0.054% (0.65 mV)
   * - Cell area, utilization
     - 1,325,733 um\ :sup:`2`, 64.59%
     - 1,326,947 um\ :sup:`2`, 64.6%
   * - Cells after synthesis
     - 73,039
     - 72,542
   * - Mutants, coverage
     - 26 of 30 and 18 of 20, 98.6% of lines and 98.0% of branches
     - 26 of 30 and 19 of 20, the same coverage

The worst setup path is still the candidate RAM's read (``u_sched/cand_rd_data[7]``, +0.091 ns), and the worst
hold path a stream input at the fast corner (``chan_data[115]``, +0.023 ns). In the final netlist 104 of the 129
stream inputs keep their hold delay cell, and the others carry an ``sg13g2_buf_1`` from the setup repairs (149 of
the block's inputs drove a hold delay cell before the ECO and 125 after its first round).

The project's own checks on the same layout: scan shift (10,156 scan flops in 8 chains), scripted sites (1,792 of
1,792, spares 800 of 800), clock figures (mean insertion delay 2.401 ns for ``core_clk`` and 0.972 ns for
``fabric_clk`` at the slow corner, port skew 0.221 ns), TopMetal2, four-state, views and the stricter antenna deck
(no marker in its 31 rules, 18.7 minutes) passed. ``make signoff`` ended with status 0.
