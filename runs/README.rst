Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates, the clock uncertainties, scan flops and clock gates, in functional mode, from ``flow/report_stage.tcl``
on the stage's database. Hold before the clock tree is taken with ideal clocks and is not a target at that stage. Overflow and
DRC counts start at global and detailed routing. Run 4's figures are sign-off's, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Synthesized cell area (um2)
     - Record
   * - 1
     - bf04051
     - detailed placement
     - -1.406
     - -18.03
     - not read
     - not run
     - not run
     - 69,321
     - 995,100
     - `First placement at 32 lanes <first_placement.rst>`_
   * - 2
     - 1f5ef3e
     - detailed placement
     - -0.029
     - -0.112
     - -0.515
     - not run
     - not run
     - 69,326
     - 1,005,900
     - `Placement at 24 lanes with revision A <lanes24_placement.rst>`_
   * - 3
     - be9ac7a
     - detailed placement, scan chains stitched
     - -0.068
     - -0.270
     - -0.471
     - not run
     - not run
     - 69,326
     - 1,005,900
     - the CI run of a clean clone; the eight chains cost 39 ps on the same detector adder
   * - 4
     - be9ac7a
     - GDS, whole sign-off run
     - -0.991
     - -107.4
     - -0.051
     - 0
     - 0 (router)
     - 69,326
     - 1,005,900
     - `First routed build and sign-off run <first_signoff.rst>`_
   * - 5
     - fd16eeb
     - GDS after two ECO rounds, ``make signoff``
     - -1.46
     - -40.64
     - +0.007 (fast)
     - 0
     - 0 (router), 5 (DRC deck)
     - 73,172
     - 1,393,600 (cells)
     - `Both 256x48 macros at the east edge <east_tables.rst>`_
   * - 6
     - dfdb38d
     - global routing
     - +0.302
     - not read
     - +0.030
     - 0
     - not run
     - about 73,000
     - 1,494,000
     - the same record; the candidate RAM under the north pin channel and the tree built without hard blockages
   * - 7
     - c6a7cd2
     - one ECO round on the routed database
     - +0.152
     - not read
     - +0.013 (fast)
     - 0
     - 0 (router)
     - 73,237
     - 1,494,232
     - `Clock gates beside their registers <clock_tree.rst>`_
   * - 8
     - 24ff048
     - GDS after two ECO rounds, ``make signoff``
     - +0.190
     - 0
     - +0.029 (fast)
     - 0
     - 0 (router), 1 (DRC deck)
     - 73,237
     - 1,494,232
     - the same record; SIGNOFF FAIL with 29 checks passed and one NW.b1 marker
   * - 9
     - be4808c
     - GDS after the well-spacing ECO stage, ``make signoff`` with ``--release``
     - +0.190
     - 0
     - +0.029 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 73,237
     - 1,494,232
     - `Well spacing at the macros' corners and release 1.0 <well_spacing.rst>`_; SIGNOFF PASS, release 1.0
   * - 10
     - 3cf666a
     - GDS after two ECO rounds
     - +0.130
     - 0
     - +0.030 (fast)
     - 0
     - 0 (router)
     - 73,237
     - 1,494,232
     - `A lean clock tree for release 1.1 <lean_clock_tree.rst>`_; buf_4 and buf_8 tree under a buf_8 root
   * - 11
     - 15b76f5
     - detailed routing, stopped
     - +0.109
     - 0
     - +0.024 (fast)
     - 0
     - not run
     - 73,237
     - 1,494,232
     - the same record; shared ties
   * - 12
     - 6993e42
     - GDS after two ECO rounds, ``make signoff`` with ``--release`` from 8af8c9a
     - +0.148
     - 0
     - +0.022 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 73,237
     - 1,494,232
     - the same record; shared ties and a buf_4 root
   * - 13
     - 8e7bcba
     - GDS after a diode stage on run 12's routed database
     - +0.162
     - 0
     - +0.030 (fast)
     - 0
     - 0 (router)
     - 73,237
     - 1,494,232
     - `Antenna protection of the memory inputs <memory_antennas.rst>`_
   * - 14
     - 315711a
     - GDS after the antenna stage, ``make signoff`` with ``--release`` from c6fc15c
     - +0.145
     - 0
     - +0.022 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 73,237
     - 1,494,232
     - the same record; a buffer beside the pin where a diode cannot join, release 1.1
   * - 15
     - a9aab6a
     - clock tree, release 1.1 at 6.667 ns
     - -0.437
     - -3.3
     - not read
     - not run
     - not run
     - not read
     - 1,448,056 (with macros)
     - `A 150 MHz speed grade <speed_grade_150.rst>`_; placed WNS -0.487 ns, TNS -72.0 ns
   * - 16
     - 75801c8
     - detailed placement
     - -0.127
     - -0.2
     - not read
     - not run
     - not run
     - not read
     - 1,469,081 (with macros)
     - the same record; the detector step
   * - 17 to 19
     - b657f17 to 5e0c20a
     - clock tree
     - +0.087, -0.013, +0.103
     - 0
     - not read
     - not run
     - not run
     - not read
     - 1,466,454 to 1,467,123 (with macros)
     - the same record; decoder and derotator steps, tree sizing, spare cells and SRAM balance
   * - 20
     - 9fdfc9d (RTL), 5e0c20a (flow)
     - GDS after two ECO rounds and the antenna stage, ``make signoff`` with ``--record`` (SIGNOFF FAIL)
     - +0.117
     - 0
     - +0.009 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 72,528
     - 1,466,528 (with macros)
     - the same record; fanout over 8 at 46 gated-tree roots, power 96.45 mW against 95
   * - 21
     - e333780 (RTL), 4f6d29f (flow)
     - GDS, after the second ECO round crashed the tool and was run again without buffer removal; ``make signoff``
       with ``--record`` (SIGNOFF FAIL)
     - +0.207
     - 0
     - +0.028 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 72,619
     - 1,467,392 (with macros)
     - `A 150 MHz speed grade <speed_grade_150.rst>`_; copies of at most 56 registers and the scheduler's booking
       gate; electrical passes, power 95.38 mW against 95; the stricter antenna deck finds one net at 200.43
   * - 22
     - d5e0a46 (RTL), 4f6d29f (flow)
     - GDS, ``make signoff`` with ``--record`` (SIGNOFF FAIL)
     - +0.021
     - 0
     - +0.027 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 72,542
     - not read
     - `A 150 MHz speed grade <speed_grade_150.rst>`_; gates on the packet port's request words and the CORDIC's
       datapath; power 93.83 mW; the fabric clock root drives 32 leaves; strict antenna deck one net at 200.13
   * - 23
     - d5e0a46 (RTL), c09eff4 (flow)
     - run 22's routed database through the ECO with the clock fanout split, ``make signoff`` with ``--record``
       (SIGNOFF PASS)
     - +0.021
     - 0
     - +0.027 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 72,542
     - not read
     - the same record; power 93.85 mW; strict antenna deck the same net as run 22
   * - 24
     - 8da8aa5 (RTL), c09eff4 (flow), 10 threads
     - first ECO round on the routed wires; stopped in the second round, not signed off
     - -0.124
     - -3.4
     - +0.010 (fast)
     - 0
     - 0 (router)
     - not read
     - 1,516,484 with macros, starting utilization 53.83%
     - `Window opening, deferral deadlines and silence <window_opening.rst>`_; the candidate RAM's read misses
       setup, its clock 0.430 ns after its earliest capture register
   * - 25
     - 8da8aa5 (RTL), b7be80b (flow), 6 threads
     - run 24's routed database through the first ECO round; later stages not run yet
     - +0.089
     - not read
     - +0.024 (fast)
     - 0
     - 0 (router)
     - not read
     - the same as run 24
     - the same record; two SRAM clock delay buffers bypassed
   * - 26
     - 8da8aa5 (RTL), b7be80b (flow), 10 threads
     - run 24's routed database through the ECO, antenna and final stages, ``make signoff`` with ``--record``
       (SIGNOFF PASS)
     - +0.091
     - 0
     - +0.023 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 73,039
     - the same as run 24
     - the same record; power 93.50 mW; the strict antenna deck finds no marker
   * - 27
     - 8379ec3 (RTL and flow), 10 threads
     - GDS from an empty build folder, ``signoff run --record`` and the own checks (SIGNOFF PASS)
     - +0.198
     - 0
     - +0.031 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 72,893
     - 1,516,562 with macros, starting utilization 53.83%
     - `Quiet channel in the tone detector <quiet_channel.rst>`_; power 93.83 mW; the strict antenna deck finds
       no marker

The model's detector study is recorded in `Detector timing study <detector_study.rst>`_, since it changed the RTL.
The layout picture ``layout.png`` shows run 27's final layout, and ``placement_units.png`` its standard cells by
unit. From run 15 the core clock is 6.667 ns, and the synthesized area is given with the macros, as the floorplan
step prints it. The setup, TNS and hold figures of runs 5, 8, 9, 12, 14, 20, 23, 26 and 27 are sign-off's, on its
extracted parasitics; run 6's are the flow's at global routing, after its repair, run 7's the flow's on the
extracted wires after its first ECO round, run 10's the flow's on the extracted wires before its second ECO round's
repair, run 11's the flow's estimate at global routing, run 13's the flow's on the extracted wires after its last
stage, those of runs 15 to 19 the flow's after the clock tree on placement estimates (``make unit-paths``), run 21's
the flow's on the extracted wires after its antenna stage, and those of runs 24 and 25 the flow's on the extracted
wires after their first ECO round. Power and area by run are in the record of runs 10 to 12.
