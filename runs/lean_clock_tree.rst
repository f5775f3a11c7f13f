A lean clock tree for release 1.1
=================================

Release 1.0 spent 66.3 of its 124.2 mW in the clock network, two thirds of it in the buffers' own internal power
(record Clock power of release 1.0). Every level of its tree was ``sg13g2_buf_16``: the tree builder, given no
buffer list, took the largest buffer of the kit for the root, the trunk, the leaves and every level under the 549
clock gate copies. Release 1.1 rebuilds the tree for power and area on the same die, floorplan and RTL, and shares
the tie cells that hold the flops' unused resets.

Trials
------

Trials e1 to e5 started from one placement (``build/flow10``, the flow of commit 6415ed2 with the NWell clearance
in the placement blockages), and e6 from the placement with shared ties (below). Each was judged after the tree and
at global routing, with the wire RC's estimates. The
clock power is that of ``flow/clock_power.tcl`` with the workload's activity, or, where marked, OpenSTA's default
activity, which reads lower. The trunk distance is the builder's distance between buffers, and the gate span the
half-perimeter that one clock gate copy may cover (``flow/clock_gates.tcl``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells, root, trunk distance, gate span
     - Tree buffers, dummy loads
     - Cell area (um2)
     - Clock power (mW)
     - Clock-pin slew, typical
     - Mean ``core_clk`` insertion, slow
     - Setup slow, hold fast (ns)
   * - run 9 (release 1.0)
     - buf_16 only, 100 um, 150 um
     - 2,743, 566
     - 1,408,243 tree, 1,411,011 global routing
     - 52.5 tree (default activity), 66.3 sign-off
     - 94 ps tree, 78 ps global routing
     - 2.78 ns tree, 2.49 ns global routing
     - +0.122 / +0.020 tree
   * - e1
     - buf_4 and buf_8, buf_16, 200 um, 300 um
     - 2,024, 437
     - 1,344,113 tree, 1,345,894 global routing
     - 30.0 tree (default)
     - 88 ps, 106 ps
     - 2.57 ns, 2.31 ns
     - +0.113 / +0.029 tree, +0.190 / +0.029 global routing
   * - e2
     - as e1, gate span 150 um
     - 2,653, 424
     - 1,380,695 tree
     - 39.0 tree (default)
     - 88 ps
     - 2.63 ns
     - +0.109 / +0.026 tree
   * - e3
     - buf_4, buf_8, 200 um, 300 um
     - 2,025, 437
     - 1,312,275 tree, 1,314,660 global routing
     - 21.7 tree (default)
     - 119 ps, 159 ps
     - 2.93 ns, 2.70 ns
     - +0.108 / +0.001 tree, +0.105 / +0.024 global routing
   * - e4
     - buf_4, buf_4, 200 um, 300 um
     - 2,005, 437
     - 1,299,085 tree
     - 17.7 tree (default)
     - 119 ps
     - 3.06 ns
     - +0.114 / +0.022 tree
   * - e5 (run 10)
     - buf_4 and buf_8, buf_8, 300 um, 300 um
     - 2,007, 443
     - 1,312,272 tree, 1,314,135 global routing
     - 22.4 tree (default), 28.6 global routing
     - 88 ps, 85 ps
     - 2.44 ns, 2.21 ns
     - +0.129 / +0.022 tree, +0.118 / +0.014 global routing
   * - e6 (run 12), shared ties
     - buf_4 and buf_8, buf_4, 300 um, 300 um
     - 2,031, 443
     - 1,259,534 tree, 1,261,980 global routing
     - 22.5 tree, 21.9 global routing
     - 112 ps, 99 ps
     - 2.75 ns, 2.54 ns
     - +0.099 / +0.022 tree, +0.111 / +0.028 global routing

The buffer list brought most of the gain: buf_4 leaves of eight sinks within 100 um and a trunk of buf_4 and buf_8.
A buf_16 root (e1) kept 1,063 buf_16 cells in the gated branches, since the builder uses the root's cell on every
level under a gate copy. Gate copies over 150 um (e2) cost 630 buffers more than copies over 300 um, because the
builder puts at least two levels under every copy. A trunk of buf_4 alone with repeaters every 200 um (e3, e4) went
deep: 2.93 and 3.06 ns of mean insertion at the slow corner against the limit of 3.0 ns, and in e3 a register hung
on a trunk net read 159 ps of slew at typical. Repeaters every 300 um with buf_8 allowed in the trunk (e5) took the
insertion to 2.44 ns, and a buf_4 root (e6) then cut the gated branches' power by a quarter for 0.33 ns of
insertion.

Shared ties
-----------

Every flop of the kit has a reset pin. Synthesis ties the unused ones high, and the floorplan's tie repair gives
each such pin a tie cell of its own: 8,235 ties and 59,766 um2 in run 9, more than the placement's repair buffers.
``flow/tie_share.tcl`` groups the loads of the ties that only standard cells take, eight within 60 um, and gives each
group one tie, after global placement. On the placement of runs 11 and 12, 7,227 ``sg13g2_tiehi`` cells became 1,804
and 32 ``sg13g2_tielo`` cells 16.

Run 10 took trial e5 to GDS (commit 3cf666a, 11 threads): cell area 1,314,796 um2 and, at global routing, 28.6 mW
of clock power with the workload's activity, under the 30 mW target by only 1.4 mW. Run 11 added the shared ties
and was stopped at detailed routing once trial e6 had shown the buf_4 root.

Run 12
------

Run 12 is the flow of commit 6993e42 (shared ties and trial e6's tree) from placement to GDS in ``build/flow12``
at 6 threads. After the tree it held 212 hold buffers, at global routing 267, and after the two ECO rounds 300. The
first ECO round saw hold at -0.163 ns (slow) and -0.105 ns (fast) on the extracted wires before its repair; the
second saw +0.125 and +0.026 ns and setup +0.150 ns. Its sign-off figures (record run ``build/signoff/record12``
and the release run) against run 9's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (release 1.0)
     - Run 12 (release 1.1)
   * - power at the workload
     - 124.24 mW
     - 79.48 mW
   * - clock network
     - 66.31 mW
     - 21.95 mW
   * - tree buffers
     - 2,771 buf_16, 16 buf_8 (far registers)
     - 1,988 buf_4 (315 trunk, 1,552 leaf, 121 delay), 52 buf_8 trunk, 50 buf_8 far-register, 1 buf_16 repair
   * - dummy loads
     - 565
     - 443
   * - clock gate cells
     - 549
     - 240
   * - cells from ``core_clk`` to its deepest clock pin
     - up to 21
     - up to 14
   * - clock-pin slew, slow corner (flow extraction)
     - 116 ps
     - 169 ps
   * - ``core_clk`` insertion, mean and skew, slow
     - 2.300 ns, 0.414 ns
     - 2.202 ns, 0.640 ns
   * - ``core_clk`` insertion, mean and skew, fast
     - 1.018 ns, 0.187 ns
     - 0.869 ns, 0.242 ns
   * - ``fabric_clk`` insertion, mean and skew, slow
     - 0.616 ns, 0.047 ns
     - 0.697 ns, 0.252 ns
   * - ``fabric_clk`` insertion, mean and skew, fast
     - 0.274 ns, 0.021 ns
     - 0.281 ns, 0.091 ns
   * - worst setup, slow
     - +0.190 ns, ``u_det4/step[10]`` to ``u_det4/margin[26]``
     - +0.148 ns, ``u_det5/step[7]`` to ``u_det5/im_acc[12]``
   * - worst hold, fast
     - +0.029 ns, ``u_reader/drain_hypothesis[4]`` to ``u_peak/magnitude_h[4]``
     - +0.022 ns, ``u_peak/square_q[12]`` to ``u_reader/rd_en[0]`` (scan input)
   * - cell area
     - 1,411,710 um2
     - 1,262,812 um2

Insertion delay and skew are the views build's clock figures (ideal edge at the clock pin, each corner's extraction
alone, no driver). The split of run 12's clock power by ``flow/clock_power.tcl`` on the record run's database,
typical parasitics and activity (79.482 and 21.947 mW, equal to sign-off's)::

   root and trunk buffers           2.008     367       5798.8
   leaf buffers                     6.872    1552      22527.6
   delay buffers                    0.676     121       1756.3
   other clock buffers              0.424      51       1224.7
   dummy loads                      0.454     443       2848.6
   clock gates                      1.047     240       7402.8
   clock wires                      6.177
   register and macro clock pins     4.288
   registers, internal             42.069

Split this way, the buffers and dummy loads fell from 53.0 mW in run 9 to 10.4 mW. The wires and the clock pins now take almost half of the clock
network's power, and the registers' internal power (42.1 mW) is over half of the block's.

Area by stage
-------------

``flow/stage_cells.tcl`` counts cells by class at each stage. Area in um2, SRAMs left out:

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - Run 9, placed
     - Run 9, final
     - Run 12, placed
     - Run 12, final
   * - logic
     - 579,189
     - 528,199
     - 528,261
     - 528,185
     - 528,203
   * - registers (scan flops from placement on)
     - 475,583
     - 599,244
     - 599,246
     - 599,246
     - 599,246
   * - tie cells
     - 472
     - 59,766
     - 59,766
     - 20,292
     - 20,292
   * - placement repair and fanout buffers
     - 0
     - 54,056
     - 54,076
     - 54,216
     - 54,247
   * - clock buffers, gates, enables, dummy loads, far-register buffers
     - 401
     - 401
     - 151,895
     - 401
     - 42,820
   * - SRAM hold delays and hold buffers
     - 0
     - 0
     - 14,566
     - 0
     - 13,946
   * - port, scan and timing buffers, antenna diodes
     - 0
     - 2,218
     - 3,900
     - 2,116
     - 4,059
   * - total
     - 1,055,645
     - 1,243,884
     - 1,411,710
     - 1,204,456
     - 1,262,813

From synthesis to the final layout, run 9 added 356,065 um2 and run 12 207,168. Scan twins add 123,700 um2 to
both, which full scan needs. The placement repair and fanout buffers (5,450 and 1,785 cells) come from
Liberty's fanout limit of 8 on every net and stay. The tree builder's 443 dummy loads (2,849 um2) even out leaf
loads and were not removed.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 8af8c9a gave SIGNOFF PASS with 31 checks
(69 minutes on 12 threads, with the own checks). Clock-pin slew at typical was 110.3 ps
(``u_sched/u_cordic/y_reg[10]``), port skew 0.255 ns (sign-off's reading, ``core_clk`` at the slow corner), static
drop 0.047%. Six of the seven own checks passed; the stricter antenna deck failed::

   FAIL strict antenna deck: 12 markers (Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2,
   Ant.b_TopMetal1 2, Ant.b_TopMetal2 2) in 31 rules on chlorite_cse

Both markers of each layer lie on gates inside the cell RAM at (1,982.3 to 1,984.9, 487.5) um, near its pins
``A_ADDR[6]`` and ``A_ADDR[7]``, which SRAM hold delay cells drive. The cause was not traced, and no fix was run.

Port-register skew of run 14
----------------------------

Release 1.1's own port-register skew at the slow corner is 0.266 ns (release 1.0: 0.050 ns) against the 0.30 ns
limit, on the stream port: the 130 registers that capture ``chan_valid`` and ``chan_data`` or drive
``chan_ready``. ``make skew-trace`` (``flow/port_skew_trace.tcl``) on run 14's final database with the slow corner's
flow extraction gives the cause. The port's registers hang from 33 leaf buffers under eight buffers of the level above
the leaves (``clkbuf_6_*``); 112 of them are clocked between 2.400 and 2.581 ns, and the 18 under ``clkbuf_6_6__f_core_clk_regs``
at 2.659 to 2.665 ns. That buffer is a ``buf_4`` with six leaves: four on the west edge at x = 43 to
54 um, one 250 um east of it and one 300 um south::

   clkbuf_4_1_0_core_clk_regs sg13g2_buf_8 4 0.090 2.042
   clkbuf_6_6__f_core_clk_regs sg13g2_buf_4 6 0.342 2.454
   clkbuf_leaf_46_core_clk_regs sg13g2_buf_4 8 0.093 2.795
   clkbuf_6_6__f_core_clk_regs at (241.9, 797.6) um drives:
     clkbuf_leaf_46_core_clk_regs at (53.8, 918.5) um
     clkbuf_leaf_45_core_clk_regs at (42.7, 850.5) um
     clkbuf_leaf_44_core_clk_regs at (47.0, 782.5) um
     clkbuf_leaf_43_core_clk_regs at (49.9, 733.3) um
     clkbuf_leaf_42_core_clk_regs at (493.4, 858.1) um
     clkbuf_leaf_8_core_clk_regs at (326.4, 502.7) um

(cell, type, fanout, output slew and late arrival in ns). Its output slew is 342 ps at the slow corner, where
``clkbuf_6_1__f_core_clk_regs`` above the earliest registers gives 128 ps, so it takes 0.40 ns instead of 0.21 to
0.24 ns, and its slow edge adds about 0.10 ns in each leaf below it. It is the slowest of the tree's 1,919 buffers at that corner; 14 give more than 200 ps, all of them
buf_4: twelve at the ``clkbuf_6_*`` level, the root buffer of ``fabric_clk`` (221 ps) and the ``core_clk`` branch
``clkbuf_4_11__f_core_clk`` (235 ps)::

   clock buffers 1919 by output slew: 0-50 ps 128 50-100 ps 1515 100-150 ps 232 150-200 ps 30 200-250 ps 11
   250-300 ps 2 >=300 ps 1

The tree builder chose ``buf_4`` for these buffers from the list it was given; why its estimate of their load
fell short was not traced. With that one buffer made ``buf_8`` in a timing what-if on the same wires (neither placed nor routed), its
slew falls to 177 ps and the port's skew to 0.181 ns, where the next-latest leaves (2.581 ns) set it::

   with clkbuf_6_6__f_core_clk_regs as sg13g2_buf_8: output slew 0.177 ns, skew 0.181 ns (2.400 to 2.581)

A release that needs more margin would size the ``clkbuf_6_*`` buffers to their load after the tree (those
above 200 ps at the slow corner up to ``buf_8``). It was not built: run 14 meets the limit and is released.

Not checked
-----------

No trial was routed but e5 (run 10) and e6 (run 12), and run 10 was not signed off. The slow corner's clock-pin slew
has no limit of its own; it was read with the flow's extraction only. The tie groups' 60 um span was not varied.
