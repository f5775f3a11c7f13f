A 150 MHz speed grade
=====================

Release 1.2 runs ``core_clk`` at 6.667 ns with release 1.1's uncertainty, derates, modes, die and pins. Release
1.1's worst path at 7.52 ns kept +0.145 ns at sign-off, so the shorter period was measured first on release 1.1's
RTL and flow, and the RTL was changed path by path. Every figure below is the flow's own timing at the slow corner
in functional mode (``make unit-paths``, ``flow/unit_paths.tcl``), on placement estimates of the wires, with ideal
clocks after placement and propagated clocks after the tree.

Measurement
-----------

Run 15 built commit a9aab6a, release 1.1's RTL and flow with the core clock and the mapper's period at 6.667 ns
and release 1.1's outline held fixed. Synthesis gave the same 1,448,056 um2 of cells and macros as at 7.52 ns
(starting utilization 53.01%). After placement, 401 endpoints failed, every one of them in the detectors::

   wns -0.487 ns, tns -72.0 ns, 401 failing endpoints, stream paths 129 (0 failing)

They were the four leaky sums of detectors 1 to 7 (392 endpoints), the leak register (3) and the product register
(6). Each sum's path runs from the step register or the run length through the shared adder's operand select, the
25-bit add, the saturation and the sum's load enable, 29 to 37 logic levels. After release 1.1's tree, 15
endpoints still failed (detectors 2, 3 and 5, and one decoder path at -0.028 ns), with WNS -0.437 ns and TNS
-3.3 ns. The stream inputs kept +0.088 ns, and no memory path failed.

The table gives each unit's worst path in run 15 and in run 20, the RTL frozen for release 1.2. The scheduler's row
includes the CORDIC. The levels count the cells of the path after placement.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 10 10 8 10 22

   * - Unit
     - Run 15 placed (ns)
     - Levels
     - Run 15 after the tree (ns)
     - Run 20 placed (ns)
     - Levels
     - Run 20 after the tree (ns)
     - Run 15's worst placed path
   * - u_det0
     - +0.212
     - 33
     - +0.104
     - +0.457
     - 31
     - +0.476
     - ``u_det0/step[7] to u_det0/pwr_acc[1]``
   * - u_det1
     - -0.392
     - 30
     - +0.110
     - +0.595
     - 34
     - +0.292
     - ``u_det1/step[7] to u_det1/im_acc[0]``
   * - u_det2
     - -0.477
     - 33
     - -0.249
     - +0.572
     - 26
     - +0.338
     - ``u_det2/length[6] to u_det2/im_fast[1]``
   * - u_det3
     - -0.437
     - 29
     - -0.437
     - +0.618
     - 36
     - +0.623
     - ``u_det3/step[7] to u_det3/im_acc[1]``
   * - u_det4
     - -0.167
     - 32
     - +0.107
     - +0.498
     - 35
     - +0.561
     - ``u_det4/step[3] to u_det4/leak[21]``
   * - u_det5
     - -0.181
     - 33
     - -0.079
     - +0.305
     - 35
     - +0.257
     - ``u_det5/step[7] to u_det5/im_fast[3]``
   * - u_det6
     - -0.152
     - 33
     - +0.131
     - +0.667
     - 30
     - +0.378
     - ``u_det6/step[7] to u_det6/im_acc[0]``
   * - u_det7
     - -0.487
     - 37
     - +0.023
     - +0.935
     - 29
     - +0.831
     - ``u_det7/length[7] to u_det7/im_fast[1]``
   * - u_sched (scheduler and CORDIC)
     - +0.277
     - 15
     - +0.209
     - +0.666
     - 20
     - +0.471
     - ``u_sched/state[5] to u_sched/book_field[26]``
   * - u_wr0
     - +1.148
     - 15
     - +0.825
     - +0.848
     - 17
     - +0.650
     - ``u_sched/ring_arfcn[1] to u_wr0/ram_din[26]``
   * - u_wr1
     - +0.442
     - 17
     - +0.249
     - +1.086
     - 15
     - +1.012
     - ``u_sched/ring_start[1] to u_wr1/ram_din[29]``
   * - u_wr2
     - +0.771
     - 18
     - +0.596
     - +0.705
     - 17
     - +0.618
     - ``u_sched/ring_start[2] to u_wr2/ram_din[24]``
   * - u_wr3
     - +1.598
     - 10
     - +1.485
     - +1.558
     - 11
     - +1.433
     - ``u_chan_rx/beat_valid to u_wr3/ram_din[25]``
   * - u_wr4
     - +1.093
     - 16
     - +1.116
     - +1.066
     - 14
     - +0.952
     - ``u_sched/ring_start[4] to u_wr4/ram_din[29]``
   * - u_wr5
     - +1.290
     - 19
     - +1.101
     - +0.812
     - 17
     - +0.692
     - ``u_sched/ring_start[5] to u_wr5/ram_din[31]``
   * - u_reader
     - +1.402
     - 7
     - +1.406
     - +1.708
     - 8
     - +1.718
     - ``u_reader/current_ring[2] to u_reader/select_data[14]``
   * - u_derot
     - +0.207
     - 32
     - +0.100
     - +0.442
     - 33
     - +0.089
     - ``u_reader/select_data[30] to u_derot/q_cos_odd[16]``
   * - u_corr
     - +0.040
     - 21
     - +0.277
     - +0.650
     - 26
     - +0.474
     - ``u_derot/i_cos_odd[1] to u_corr.broadcast_data[18]``
   * - u_peak
     - +0.481
     - 28
     - +0.272
     - +0.795
     - 18
     - +0.204
     - ``u_peak/normal_i[7] to u_peak/product_i[14]``
   * - u_dec
     - +0.249
     - 27
     - -0.028
     - +0.443
     - 21
     - +0.110
     - ``u_dec/pair_odd[1] to u_dec/metric[3][3]``
   * - u_regs (registers)
     - +0.593
     - 12
     - +0.465
     - +0.913
     - 18
     - +0.386
     - ``u_regs/state[4] to u_regs/rsp_words[279]``
   * - u_cdc (mailbox)
     - +1.960
     - 7
     - +1.932
     - +2.084
     - 9
     - +2.287
     - ``u_core_rst_sync.stage2 to u_cdc.c_pop_ack/RESET_B``
   * - u_pkt (packet port)
     - +3.165
     - 7
     - +3.130
     - +3.537
     - 8
     - +3.501
     - ``u_regs/rsp_words[0] to u_pkt/pkt_rspdata[0]``
   * - u_chan_rx
     - +1.058
     - 11
     - +0.886
     - +1.734
     - 13
     - +1.564
     - ``u_chan_rx/beat_valid to u_chan_rx/beat_data[126]``
   * - stream inputs (130)
     - +0.770
     - 2
     - +0.088
     - +0.997
     - 2
     - +0.115
     - ``chan_data[64] to u_chan_rx/data_q[64]``
   * - chan_ready output
     - +0.909
     - 1
     - +0.759
     - +0.822
     - 1
     - +0.758
     - ``u_chan_rx/chan_ready to chan_ready``

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Memory
     - Read, run 15 placed (ns)
     - Read, run 15 after the tree
     - Read, run 20 after the tree
     - Control-input setup, run 15 placed
     - Control-input setup, run 20 after the tree
     - Input hold, run 15 after the tree
     - Input hold, run 20 after the tree
   * - ``u_ring0``
     - +0.707
     - +0.467
     - +0.369
     - +5.372
     - +4.667
     - +0.144
     - +0.299
   * - ``u_ring1``
     - +0.707
     - +0.386
     - +0.441
     - +5.476
     - +4.478
     - +0.242
     - +0.152
   * - ``u_ring2``
     - +0.707
     - +0.534
     - +0.479
     - +5.459
     - +4.606
     - +0.109
     - +0.179
   * - ``u_ring3``
     - +0.709
     - +0.368
     - +0.582
     - +5.459
     - +4.442
     - +0.172
     - +0.188
   * - ``u_ring4``
     - +0.709
     - +0.535
     - +0.464
     - +5.445
     - +4.600
     - +0.142
     - +0.246
   * - ``u_ring5``
     - +0.709
     - +0.469
     - +0.396
     - +5.293
     - +4.390
     - +0.426
     - +0.320
   * - ``u_cand_ram``
     - +0.567
     - +0.245
     - +0.245
     - +5.134
     - +4.101
     - +0.066
     - +0.119
   * - ``u_cell_ram``
     - +0.564
     - +0.256
     - +0.233
     - +5.464
     - +4.319
     - +0.214
     - +0.148

The read path is the SRAM's clock-to-output into its capture register. The control-input setup is that of
``A_MEN``, ``A_WEN`` or ``A_REN``, whichever is worst, and the input hold is the worst of every address, data,
mask and control pin. The hold before the tree is taken with ideal clocks and no delay cells, so it is not shown.

RTL steps
---------

Each step was built through the tree, and the locked testbench was run on it at 6.667 ns in a Verilator build of
its own (all twelve runs pass on the detector step, and again with the decoder and derotator steps); the frozen
RTL passed sign-off's bench check in run 20's sign-off run. Runs 17 and 18 were built from the
working tree, with the tree's slew sizing of commit 5e0c20a but not its SRAM balance.

.. list-table::
   :header-rows: 1
   :widths: 7 12 31 12 12 12 14

   * - Run
     - Commit
     - Change and reason
     - Placed WNS, TNS (ns)
     - After the tree (ns)
     - Starting utilization
     - Limiting path after the tree
   * - 15
     - a9aab6a
     - release 1.1 at 6.667 ns
     - -0.487, -72.0
     - -0.437, -3.3
     - 53.01%
     - detector 3's accumulator
   * - 16
     - 75801c8
     - detectors: the multiplier's operands registered a step ahead, the adder's first operand built in a source
       and a base register two steps ahead, and its sum registered before the saturation, with the compare and
       the state one step later (14 steps instead of 13). The 401 failing endpoints of run 15.
     - -0.127, -0.2
     - not built
     - 53.78%
     - the decoder's add, compare and select
   * - 17
     - b657f17
     - decoder: the branch metrics registered with their pair, which took two adds off the add, compare and
       select (run 16's three failing endpoints)
     - +0.224, 0
     - +0.087, 0
     - 53.69%
     - stream input
   * - 18
     - 0d70405
     - derotator: the word phase from two registered nibble products, off the 8 by 16 multiply that was the
       derotator's worst path after the tree in run 15 (+0.100 ns)
     - +0.212, 0
     - -0.013, 0.0
     - 53.71%
     - cell RAM read (the SRAM clock 0.36 ns after its capture registers)
   * - 19
     - 0e31c49, 5e0c20a
     - spare cells, and the SRAM clocks balanced with their capture registers
     - not read
     - +0.103, 0
     - 53.71%
     - correlator broadcast
   * - 20
     - 9fdfc9d
     - the response buffer's clock gate (power); the RTL freeze of release 1.2
     - +0.305, 0
     - +0.089, 0
     - 53.69%
     - derotator product

The detector step added 2,600 um2 of registers per detector (21,025 um2 in all), and the starting utilization
rose to 53.78%, within the floorplan's 1 point. The response buffer's gate took 600 um2 off. Run 20's 1,466,528 um2
of synthesized cells and macros give 53.69%.

The detector keeps one multiplier and one adder. A beat's products are formed in steps 0 to 6, its six sums are
added in steps 3 to 8 and written a step later, the two compares take steps 7 to 12 and the state machine step 13,
so a candidate is presented one cycle later than in release 1.1. Beats come at least 8 cycles apart, so the next
beat's step 5 is the earliest step 13 of the one before, and its first read of that state is in step 6. In a
random comparison of 20,000 beats at nine settings (a Verilator harness outside the repository, with beats 8 to 13
cycles apart and tone bursts), every sum, counter and state register of the new detector equalled release 1.1's one
cycle later; a copy with one shift made logical showed a mismatch within 13,000 cycles.

The tree
--------

Release 1.1's lean tree stays (``flow/cts.mk`` gives the arithmetic). Two steps after the tree answer what it
left at 6.667 ns. Every tree buffer with more than 200 ps of output slew at the slow corner is sized up one step
(56 buffers in run 20), which removes the kind of buffer that made release 1.1's stream port skew. Each SRAM clock
is balanced with its capture registers by removing the tree builder's own delay buffers in front of its clock pin
while it arrives later than their mean by more than half a buffer. In run 18, without this step, the cell RAM's
clock came 0.36 ns after its capture registers and its read failed by 0.013 ns; run 19 removed 11 such buffers
and run 20 one::

   post_cts: u_cand_ram/macro_48.u_macro clock 2.889 ns, its 48 capture registers 2.898 ns
   post_cts: u_cell_ram/macro_48.u_macro clock 2.956 ns, its 48 capture registers 2.940 ns
   post_cts: u_ring3/macro_32.u_macro clock 2.782 ns, its 32 capture registers 2.944 ns
   post_cts: 1 SRAM clock delay buffers removed

An earlier version of this record gave the registers' clock arrivals after run 20's tree from ``make unit-paths``
(mean 1.974 ns, stream port 1.996 to 2.101 ns). Those figures are withdrawn: that session had both corners loaded,
and a pin's arrival properties take the earliest arrival over the corners and the latest, so the midway figure
mixed the fast and the slow corner. The report no longer gives arrivals. The arrivals at each corner on the final
database are the clock figures check's and ``make skew-trace``'s (run 20: stream port 0.133 ns at the slow corner).

Stream inputs
-------------

The stream paths kept +0.088 ns after the tree in run 15 and +0.115 ns in run 20. The specification's 4.89 ns
leaves 1.78 ns inside the block, and the input delay counts from the reference register's late arrival while the
capture takes the early one, which costs about 0.3 ns at the slow corner. 126 of the 129 inputs carry a
``sg13g2_dlygate4sd3_1`` at the port, inserted by the hold repair after the tree (127 in release 1.1's run 14), and
that cell takes 0.63 ns of the setup margin at the slow corner. A what-if on run 20's database after the tree
(placement estimates) swapped those cells:

.. list-table::
   :header-rows: 1

   * - Cell at the port
     - Hold, fast corner (ns)
     - Hold, slow corner (ns)
   * - ``sg13g2_dlygate4sd3_1`` (as built)
     - +0.133
     - +0.419
   * - ``sg13g2_dlygate4sd2_1``
     - +0.017
     - +0.142
   * - ``sg13g2_dlygate4sd1_1``
     - -0.018
     - +0.067
   * - ``sg13g2_buf_2``
     - -0.063
     - -0.046
   * - none
     - -0.104
     - -0.143

With the registers at the mean arrival, the inputs' minimum delay of 0 ns misses hold by about 0.1 ns at the fast
corner, because the reference register's early derate and the capture register's late one take about 0.11 ns
there. The plan asks for the registers at or slightly after the mean and for no hold cells on these inputs, and
the two cannot both hold. Without a delay cell the registers would have to be clocked about 0.13 ns before the
mean at the fast corner, which is about 0.3 ns at the slow corner, as much as the port skew limit allows and more
than a buffer stage of the tree. ``sg13g2_dlygate4sd2_1`` would leave +0.017 ns of hold at the fast corner, under
the hold repair's 0.03 ns margin. Release 1.2's layout therefore keeps the repair's delay cells, and the open item
is listed in ``tb/pending``. After routing, the setup repairs swapped 58 of the 126 for a ``sg13g2_buf_1`` where
the hold allowed it, so run 20's final database has 68 delay cells and 61 second buffers on the 129 inputs, and the
stream paths keep +0.201 ns of setup on the flow's extraction.

Run 20, routed and signed off
-----------------------------

Run 20 took the frozen RTL (commit 9fdfc9d) with the flow of commit 5e0c20a through routing, the two ECO rounds and
the antenna stage in 79 minutes on 8 threads (detailed routing 28 minutes). The flow's extraction after the
antenna stage read setup +0.116 ns at the slow corner and hold +0.030 ns at the fast one. ``make signoff
FLOW_WORK=build/flow20 FLOW_CORES=12`` (96 minutes) recorded ``runs/signoff.csv`` and gave SIGNOFF FAIL with 28
checks passed, and the seven own checks passed::

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 46 pins over; worst clkbuf_0_u_det0/gated_clk/X 16 (at most 8)
   FAIL  goals        5 of 6 items passed
           fail power_mw: 96.451 (at most 95)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 14 (release 1.1, 7.52 ns)
   * - Setup, slow corner
     - +0.117 ns (candidate RAM read into ``u_sched/cand_rd_data[7]``)
     - +0.145 ns
   * - Hold, slow, typical and fast corners
     - +0.089, +0.047, +0.009 ns (fast: stream input ``chan_data[8]``)
     - +0.124, +0.067, +0.022 ns
   * - Power, clock power
     - 96.45 mW, 28.17 mW
     - 79.48 mW, 21.95 mW
   * - Cell area, utilization
     - 1,318,938 um2, 64.3%
     - 1,262,848 um2, 62.3%
   * - Clock-pin slew at typical
     - 103.8 ps
     - 110.3 ps
   * - ``core_clk`` insertion, mean and range, slow corner (views build)
     - 2.156 ns, 1.902 to 2.565 ns (skew 0.663 ns)
     - 2.202 ns, 1.909 to 2.549 ns (0.639 ns)
   * - ``core_clk`` insertion, mean and range, fast corner (views build)
     - 0.844 ns, 0.753 to 1.014 ns (0.261 ns)
     - 0.869 ns, 0.764 to 1.005 ns (0.241 ns)
   * - Stream port skew, slow and fast (own reading)
     - 0.133 ns, 0.056 ns
     - 0.266 ns at the slow corner
   * - IR drop
     - 0.061%
     - 0.046%

The tree has 2,592 buffers (38,531 um2) over 227 gate cells, with 414 dummy loads, 128 balance delay buffers, 42
buffers for far registers and 576 SRAM hold delay cells; the sizing step made 56 buffers larger, and the SRAM
balance removed one delay buffer. ``make skew-trace`` reads the stream port's 130 registers at 2.359 to 2.492 ns
at the slow corner; the slowest buffer above them, ``clkbuf_6_16__f_core_clk_regs``, would give 0.111 ns as a
``buf_8`` in the script's what-if, which was not built. Hold repair left 406 hold buffers (6,076 um2) besides the
SRAM delay cells. By class, the registers take 643,051 um2, the logic 524,772 um2, the SRAMs 438,631 um2, the
clock buffers and gates 45,533 um2 and the ties 23,558 um2 (``make stage-cells``).

After routing, on the flow's extraction at the slow corner (``make unit-paths UNIT_STAGE=6_final``), the memory
reads keep +0.116 ns (candidate RAM), +0.189 ns (cell RAM) and +0.377 to +0.543 ns (rings), the memory inputs'
hold +0.133 to +0.335 ns, and the stream paths +0.201 ns. The detectors' worst path is +0.257 ns, the derotator's
+0.266 ns and the decoder's +0.386 ns.

The fanout miss comes from the tree builder: it halves a gate copy's sinks until a region holds fewer than eight,
so a copy of 57 to 64 registers gets 16 leaves on its root buffer. The detectors' added registers filled their
copies to 63 and 64, and the response buffer's 512 registers make eight copies of 64. Run 21 splits the gates into
copies of at most 56 registers, and after its tree no root drives more than eight. The power miss is 1.45 mW;
run 21 also gates the scheduler's booking registers, which the power study of release 1.0 estimated at about
2 mW with their share of the tree. Run 21 was routed, and after its first ECO round the flow's extraction read
setup +0.134 ns and hold +0.019 ns at the fast corner. Its second round's setup repair crashed the tool::

   3# rsz::Resizer::stitchTrees(...)
   4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   6# rsz::UnbufferMove::doMove(sta::Path const*, float)
   bash: line 1:  7783 Segmentation fault      .../openroad -exit -no_init -threads 8 -no_splash .../flow/eco.tcl

The ECO's setup repair now keeps every buffer (``-skip_buffer_removal``). Started again from run 21's routed
database, both rounds and the antenna stage passed, and the flow's extraction after the antenna stage read setup
+0.202 ns at the slow corner and hold +0.030 ns at the fast one.

Run 21, signed off
------------------

``make signoff FLOW_WORK=build/flow21 FLOW_CORES=12`` (about 75 minutes, DRC the last check at 70 minutes)
recorded ``runs/signoff.csv`` and gave SIGNOFF FAIL with 29 checks passed. The fanout fix holds: electrical
passes 19 of 19 items. The one miss of sign-off is the power goal::

   FAIL  goals        5 of 6 items passed
           fail power_mw: 95.377 (at most 95)

Six of the seven own checks passed. The stricter antenna deck failed on one net, the input of the repair buffer
``fanout28200`` (``sg13g2_buf_1`` at x = 1,292 um, y = 1,048 um), whose gate has a cumulative ratio of 200.43
from Metal4 up against the limit of 200::

   FAIL strict antenna deck: 8 markers (Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)
        in 31 rules on chlorite_cse

The kit's deck, which sign-off's antenna check runs, passes the net, and so did the router's check. Run 20 had no
marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 20
   * - Setup, slow corner
     - +0.207 ns (``u_sched/scan_index[0]`` to the booking gate copy ``u_book_gate.u_cell_part3``)
     - +0.117 ns
   * - Hold, slow, typical and fast corners
     - +0.122, +0.069, +0.028 ns (fast: spare flop ``spare_63_flop`` to ``u_peak/normal_q[8]``, then stream
       input ``chan_data[66]`` at +0.028 ns)
     - +0.089, +0.047, +0.009 ns
   * - Shift mode, setup and hold
     - +2.281 ns, +0.028 ns
     - pass
   * - Power, clock power
     - 95.38 mW, 28.19 mW
     - 96.45 mW, 28.17 mW
   * - Cell area, utilization
     - 1,320,947 um2, 64.4%
     - 1,318,938 um2, 64.3%
   * - Clock-pin slew at typical
     - 105.4 ps
     - 103.8 ps
   * - ``core_clk`` insertion, slow corner (own check on the flow's extraction)
     - mean 2.305 ns, latest 2.654 ns
     - mean 2.366 ns
   * - ``core_clk`` insertion, fast corner (own check)
     - mean 0.887 ns, latest 1.022 ns
     - not read the same way
   * - Stream port skew, slow and fast (own reading)
     - 0.141 ns, 0.048 ns
     - 0.133 ns, 0.056 ns
   * - Port skew, slow corner (sign-off's, latest less mean)
     - 0.080 ns
     - not taken from run 20's report
   * - IR drop
     - 0.060% (0.73 mV)
     - 0.061%
   * - Stream inputs with a hold delay cell
     - 56 of 129
     - 68 of 129

Run 21's clock network by part (``make clock-power`` on the sign-off run's database, typical corner, workload
activity), with the levels at which the ``core_clk`` tree's cells stand (as the report counts them from the clock pin):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
   * - Root and trunk buffers (levels 2 to 12; 334 ``buf_4``, 59 ``buf_8``)
     - 393
     - 2.43
   * - Leaf buffers (levels 7 to 13, 1,041 at level 10 and 851 at level 11)
     - 2,149
     - 10.48
   * - Delay buffers (levels 2 to 13)
     - 102
     - 0.64
   * - Other clock buffers (the root and the far-register buffers)
     - 39
     - 0.48
   * - Dummy loads
     - 428
     - 0.78
   * - Clock gates and copies
     - 276
     - 1.34
   * - Clock wires
     -
     - 7.22
   * - Register and SRAM clock pins
     -
     - 4.81

The tree has 2,644 buffers (38,968 um2) over 276 gate cells (the fifteen gates and 261 copies), with 428 dummy
loads, 38 buffers for far registers and 535 SRAM hold delay cells; the sizing step made 21 buffers larger. Hold
repair left 337 hold buffers (4,850 um2) besides the SRAM delay cells. By class, the registers take 643,049 um2, the
logic 525,572 um2, the SRAMs 438,631 um2, the clock buffers and gates 47,481 um2 and the ties 23,493 um2 (``make
stage-cells``). ``make skew-trace`` reads the stream port's 130 registers at 2.244 to 2.384 ns at the slow corner.

After routing, on the flow's extraction at the slow corner (``make unit-paths UNIT_STAGE=6_final``), the memory
reads keep +0.225 ns (candidate RAM), +0.271 ns (cell RAM) and +0.358 to +0.475 ns (rings), the memory inputs'
hold +0.150 to +0.433 ns and their control-input setup +4.32 ns or more, and the stream paths +0.202 ns. The
detectors' worst path is +0.231 ns (``u_det4``, 33 levels), the decoder's +0.327 ns and the derotator's +0.447 ns.
The scheduler's +0.230 ns path ends at the booking gate's enable.

Power
-----

Run 21's power by sign-off's classes (its power report: typical corner, the workload's activity):

.. list-table::
   :header-rows: 1

   * - Class
     - Power (mW)
   * - Registers (10,126)
     - 51.36
   * - Clock network (tree buffers, dummy loads, gates)
     - 28.19
   * - Logic and other buffers
     - 15.38
   * - SRAMs
     - 0.45

Internal power is 68.1 mW of the 95.4 and switching power 27.2 mW. The spare cells take 0.67 mW (their 100 flops
are clocked). The largest groups of registers that the tree clocks in every cycle while they change
seldom, from the same report and the workload's activity (changes per clock cycle, averaged over the group):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Changes per cycle
     - Power (mW)
     - Taken
   * - ``u_reader/ring_capture``
     - 192
     - 0.031
     - 1.23
     - no: capture registers at the rings' pins, balanced with the SRAM clocks (review row R9)
   * - ``u_pkt/f_req_words`` (fabric clock)
     - 256
     - 0.00002
     - 0.71
     - gated in run 22
   * - ``u_sched/u_cordic`` datapath (``x_reg``, ``y_reg``, ``z_reg`` and the three step registers)
     - 142
     - 0.001 to 0.002
     - 0.77
     - gated in run 22
   * - ``u_wr2`` to ``u_wr5`` ``ram_din``
     - 128
     - 0
     - 0.82
     - no: inputs of the rings, whose hold the SRAM delay cells set
   * - ``u_sched/cand_rd_data``, ``u_regs/cell_dout_q``
     - 96
     - 0.0001
     - 0.50
     - no: capture registers at the SRAM pins

The request words and the CORDIC are the two largest groups away from the memories' pins. Each gets a gate in the
RTL (commit d5e0a46), after the freeze, with run 21's failed power goal as the reason: the request words are clocked
only when ``in_valid`` stores one, and the CORDIC's datapath only while a vector is taken in or worked on. Each
register keeps its own write condition, so ``scan_mode`` opening a gate changes no value. With their share of the
tree (about 2.6 uW a register) the two gates should save about 2 mW; the booking gate of run 21, estimated at 2 mW,
saved 1.07 mW with the fanout fix in the same run, so the estimate is not a result.

On that RTL, ``signoff run --only lock,design,bench,mutants,coverage`` (37 minutes on 7 cores while run 22's flow
shared the machine) passed the locked bench 16 of 16, coverage at 98.6% of lines and 98.0% of branches, and the
mutants at 26 of 30 and 19 of 20 in control logic, with the same survivors. The test-enable survivor at
``rtl/clock_gate.sv`` line 8 now carries the CORDIC gate's name (``u_sched.u_cordic.u_gate.test_enable``, run 21:
``u_corr.u_gate.test_enable``) and is applied at the same pin, ``SCE`` of ``u_peak.u_gate.u_cell``.

Run 22, the two new gates
-------------------------

Run 22 built the RTL of commit d5e0a46 with the flow of 4f6d29f (85.8 minutes on 8 threads, synthesis to GDS).
The floorplan started at 53.68% utilization. After the tree the flow read setup +0.121 ns at the slow corner and
hold +0.019 ns at the fast one; after the two ECO rounds and the antenna stage its extraction read setup +0.023
ns and hold +0.032 ns at the fast corner.

The worst setup path is the candidate RAM's read into ``u_sched/cand_rd_data[15]`` (+0.023 ns): its clock runs
through five delay buffers below the leaf, the last of which drives 0.139 pF to ``A_CLK`` with 0.319 ns of slew,
and the SRAM's clock-to-output is then 5.645 ns. The other reads keep +0.233 ns (cell RAM) and +0.310 to +0.571 ns
(rings), the stream paths +0.318 ns, the detectors +0.262 ns or more and the decoder +0.233 ns (``make unit-paths
UNIT_STAGE=6_final``). All 129 stream inputs carry a ``sg13g2_dlygate4sd3_1``.

The gated registers arrive late: at the slow corner the request words' clock comes 0.43 ns after the other fabric
registers' (1.074 against 0.642 ns, midway between early and late), and the views build reads a ``fabric_clk``
skew of 0.471 ns (run 21: 0.039 ns) and a ``core_clk`` skew of 1.013 ns (run 21: 0.652 ns), the latest registers
being the peak unit's and the derotator's behind their gates. The tree builder balances gated branches against
free ones only coarsely; the port registers are not among the late ones.

The tree builder gave the ``fabric_clk`` register tree a root with 32 leaf buffers. Once the request-word gate
had taken 256 of the domain's registers, the 136 others lay within 175 by 231 um, and with the tree's buffers 300 um
apart the H-tree put no buffer between the root and the clusters. In run 21 the 392 registers gave the same tree
two levels (a root over 8 buffers over 49 leaves).

``make signoff FLOW_WORK=build/flow22 FLOW_CORES=13`` with ``--record`` gave:

::

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_fabric_clk_regs/X 32 (at most 8)
           (the same at every corner in both modes)
   PASS  goals        6 of 6 items passed

SIGNOFF FAIL with 29 checks passed and electrical failed, and six of the seven own checks passed. The power goal
is met:
93.83 mW (run 21: 95.38 mW), clock power 28.10 mW. Setup +0.021 ns at the slow corner (the candidate RAM read),
hold +0.094, +0.062 and +0.027 ns at the slow, typical and fast corners, shift mode +2.329 ns and +0.027 ns. Cell
area 1,326,891 um2, utilization 64.6%, IR drop 0.054% (0.65 mV), clock-pin slew 86.0 ps at typical. The clock
figures check read a ``core_clk`` mean insertion of 2.498 ns (latest 3.144 ns) and a ``fabric_clk`` mean of 0.924 ns
at the slow corner, and a stream port skew of 0.131 ns. The strict antenna deck failed on one net, the input of the
enable buffer ``gate_enable_buffer_11_0_1`` (``sg13g2_buf_4`` at x = 361 um, y = 198 um, no diode), with a cumulative
ratio of 200.13 from Metal4 up (Metal4 alone 120.4)::

   FAIL strict antenna deck: 12 markers (Ant.b_Metal4 3, Ant.b_Metal5 3, Ant.b_TopMetal1 3, Ant.b_TopMetal2 3)
        in 31 rules on chlorite_cse

As in run 21 (200.43 on a repair buffer's input), the router's check and the kit's deck pass the net, since both
let the driver's drain protect it, while the strict deck counts only a diode of the net's own. The flow's antenna
stage judges only the memory inputs that way (with a 10% margin), so a standard cell's input can end just over the
limit.

Run 23, the clock fanout ECO
----------------------------

The ECO now splits every clock net whose driver has more than 8 loads (antenna diodes aside) into groups of at
most 8 behind new ``sg13g2_buf_4``, one level more, before its repairs (``flow/clock_fanout.tcl``, sourced by
``flow/eco.tcl``). Run 23 took run 22's routed database through the ECO again: the first round split
``clknet_0_fabric_clk_regs`` (32 loads) into five buffers and found no other net, the second round found none,
and after the second round the flow read setup +0.023 ns at the slow corner and hold +0.028 ns at the fast one,
as in run 22.

``make signoff`` with ``--record`` on run 23 (80 minutes on 12 threads) gave SIGNOFF PASS with 30 checks passed
and frozen, levels, faults and record not applicable. Power 93.85 mW,
clock power 28.12 mW; setup +0.021 ns at the slow corner, hold +0.094, +0.062 and +0.027 ns at the slow,
typical and fast corners, shift mode +2.329 ns and +0.027 ns; cell area 1,326,947 um2,
utilization 64.6%, IR drop 0.054% (0.65 mV), clock-pin slew 86.0 ps at typical.
The clock figures check read a ``core_clk`` mean insertion of 2.498 ns (latest 3.144 ns) and a ``fabric_clk``
mean of 0.970 ns (latest 1.092 ns) at the slow corner, and a stream port skew of 0.131 ns. The views build
reads a ``fabric_clk`` skew of 0.369 ns at the slow corner (run 22: 0.471 ns), since the free registers are now one
buffer later. Six of the seven own checks passed; the stricter antenna deck found run 22's net again (ratio 200.13,
12 markers), since the ECO did not touch it.

Not checked
-----------

The RTL steps were judged on placement estimates, and only run 20 was routed. The what-ifs above were not routed.
On the frozen RTL, run 20's sign-off run gave coverage of 98.6% of lines and 98.0% of branches and caught 26 of 30
mutants and 19 of 20 in control logic, with the same survivors as release 1.1.
