Clock gates beside their registers
==================================

Runs 7 and 8 took the frozen RTL from synthesis to GDS with the clock tree, floorplan and wire RC that run 5's
reports called for. Run 7 used the flow of commit c6a7cd2 in ``build/flow7`` at 8 threads, through detailed
routing and one ECO round. Run 8 used the flow of commit 6e818af in ``build/flow8``, 5 threads to global routing
and 8 after, through the whole flow and ``make signoff``.

Cause
-----

Run 5's clock tree put 3.79 ns of mean insertion delay on ``core_clk``. The clock path of a detector register
read, at the clock tree of run 5::

   0.469    8.482 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
   0.111    8.593 ^ delaybuf_87_core_clk/X (sg13g2_buf_16)
   ...                                                       twelve delay buffers, 1.1 ns
   0.196   10.879 ^ u_det2/u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.144   11.023 ^ clkbuf_0_u_det2/gated_clk/X (sg13g2_buf_16)
   ...                                                       seven levels under the gate
   0.114   11.690 ^ clkbuf_leaf_13_u_det2/gated_clk/X (sg13g2_buf_16)

Each of the thirteen clock gates drove 213 to 824 registers spread over up to 1.1 mm (a detector's bit columns
span the core's width), so the tree builder hung seven to ten levels of buffers under each gate and balanced
every other branch with delay chains at the root. The worst setup paths also lost up to 1.24 ns to clock skew
from leaf buffers pushed off the pin-channel blockages, and the flow's estimates of the wires were far from
extraction (``runs/wire_rc.rst``).

Fixes
-----

- ``flow/clock_gates.tcl`` splits every gate by location into copies of at most 64 registers within 150 um, which
  share the gate's enable and test enable, and buffers those enable nets by location, eight loads to a buffer.
- The leaf clusters are held to 60 um, and a register that the tree builder joins to an H-tree node over
  100 um away gets a buffer halfway along that wire (``flow/post_cts.tcl``).
- ``flow/wire_rc.tcl`` sets the wire RC of every stage from the extraction fit, scaled by 1.11 and 0.89 for the
  slow and fast corners, and the repair margin after the tree and at global routing is 0.1 ns instead of 0.3 ns.
  The ECO's extraction now scales its corners (``adjust_rc`` after extraction).
- The cell RAM's capture registers are placed by script, every SRAM supply pin gets two vias, the die keeps the
  specification's area, and the candidate RAM's pin edge lies 2.98 um above a row boundary.

A review of these changes found that the split gates' test enable, held constant by case analysis, reached 549
pins unbuffered (24.9 ns of slew at global routing in run 8's first build), and that the far-register rule,
measuring from a macro's corner, buffered all eight SRAM clocks. Both were fixed before run 8's clock tree was
built again.

Clock tree
----------

Figures of ``checks/clock_figures.tcl`` on the database after the tree, with the wire RC's placement estimate,
and the largest clock-pin slew at the typical corner (1.20 V, 25 C).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5, routed
     - Run 7, tree
     - Run 8, tree
   * - gates and copies
     - 13
     - 13 and 554
     - 13 and 536
   * - ``core_clk`` mean insertion, slow (limit 3.0 ns)
     - 3.79 ns
     - 2.64 ns
     - 2.80 ns
   * - ``core_clk`` mean insertion, fast
     - not read
     - 1.22 ns
     - 1.28 ns
   * - ``fabric_clk`` mean insertion, slow (limit 2.0 ns)
     - not read
     - 0.74 ns
     - 0.84 ns
   * - port-register skew, slow (limit 0.30 ns)
     - 0.15 ns
     - 0.12 ns
     - 0.11 ns
   * - clock pins over 150 ps at typical
     - 221 (370 ps)
     - 6 (501 ps), before the far-register buffers
     - 0 (113 ps)

Timing
------

Setup at the slow corner and hold at both, in functional mode, from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 7 setup / hold (ns)
     - Run 8 setup / hold (ns)
   * - clock tree
     - +0.095 / +0.094 slow, +0.015 fast
     - +0.114 / +0.092 slow, +0.021 fast
   * - global routing, after repair
     - +0.096, no overflow
     - +0.108 / +0.031, no overflow
   * - detailed routing, extracted at 1.11 and 0.89 times nominal RC
     - +0.002 / +0.082 slow, +0.001 fast
     - +0.174 / -0.003 slow, -0.046 fast
   * - after the first ECO round, extracted
     - +0.152 / +0.090 slow, +0.013 fast
     - +0.214 / +0.150 slow, +0.025 fast
   * - after the second ECO round, extracted
     - not run
     - +0.210 / +0.149 slow, +0.030 fast
   * - sign-off, extracted, both modes
     - not run
     - +0.190 / +0.146 slow, +0.029 fast

Global routing read run 7's setup within 0.1 ns of the extracted wires, against 0.97 ns in run 5, so the
fitted wire RC holds on this floorplan. ``flow/worst_paths.tcl`` classes the worst 20 paths of each path group on
the extracted wires. In both runs every one of the core clock's worst paths is logic depth in a detector, from
``step`` through 27 to 34 levels into ``leak``, ``im_fast``, ``pwr_fast``, ``im_acc`` or ``pwr_acc``, with the
capture clock 0.21 to 0.36 ns later than the launch clock. None is a detour round a macro, a clock skew loss or
an SRAM read, which were run 5's classes::

   slack  class  skew   launch                         capture                             levels
   0.174  depth  0.221  u_det4/step[7]$_DFF_PN0_/Q     u_det4/pwr_fast[7]$_DFFE_PN0P_/D    28
   0.190  depth  0.338  u_det6/step[7]$_DFF_PN0_/Q     u_det6/im_fast[1]$_DFFE_PN0P_/D     34

The first ECO round of run 8 first took setup from +0.174 to -0.267 ns. Its design repair counted the antenna
diodes of global routing as loads, so it split ``rd_addr``'s buffered net (5 loads and 9 diodes) with two levels of
``sg13g2_buf_1``, on the derotator's ``word_phase`` path::

   0.645    4.874 ^ fanout28893/X (sg13g2_buf_1)      7 loads, 126 fF, 796 ps slew
   0.450    5.324 ^ fanout28892/X (sg13g2_buf_1)

Sign-off does not count diodes as fanout, so the ECO now holds such nets (16 in run 8) out of its design repair,
and the ECO was run again from the routed database.

Sign-off
--------

``make signoff`` from a clean checkout of commit 24ff048 (the flow stages found up to date in ``build/flow8``, the
views built again), at 12 threads, took 83 minutes::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
              at (476.76, 1252.35) in chlorite_cse
   SIGNOFF FAIL chlorite_cse (not signed off): 29 passed; failed: drc

Every other check passed: bench, coverage (98.6% of lines, 98.0% of branches), mutants (26 of 30, 19 of 20),
gatesim, equiv, rtl, crossings, structure, size, placement, macros, routing, antenna, grid, IR drop (0.09%, 1.1 mV,
static, fed at the TopMetal1 pins), power (124.2 mW at the workload, 66.3 mW of it in the clock), sdc,
constrained, exceptions, corners, parasitics, clocks (clock-pin slew 70 ps at typical, port-register skew
0.14 ns), electrical, lvs, goals (die 2,918,410 um2) and rebuilt (the committed views equal the ones built). The
run recorded its figures in ``runs/signoff.csv``. The project's own checks passed on the same layout: scan shift
through all eight chains, 1,792 of 1,792 scripted registers at their sites, the clock figures (utilization
67.74%, ``core_clk`` mean insertion 2.446 ns at the slow corner, port-register skew 0.044 ns), no TopMetal2 shape,
the four-state run and the hand-off views.

The NW.b1 marker lies at the south-west corner of ``u_ring0``. The ``core_clk`` leaf buffer
``clkbuf_leaf_49_core_clk`` (``sg13g2_buf_16``, 464.64 to 476.64 um) stands in the row under the ring's pin edge,
against the west end of the blockage that keeps that row empty, which starts at the ring's west edge (476.64 um).
The row's top lies 2.18 um under the pin edge and its wells reach 0.39 um past it, so they come within 1.57 um of
the macro's well, which runs 0.225 um outside the edge. Along the ring the blockage keeps the row empty; the
buffer, placed by the tree builder while the blockages were lifted and legalized after, stands just beyond it.
The fix is to start the empty row's blockage at least 1.2 um west of each macro's corner, or to move such cells
by a scripted ECO on the routed database. Run 9 made the second (record `Well spacing at the macros' corners and
release 1.0 <well_spacing.rst>`_).
