Well spacing at the macros' corners and release 1.0
===================================================

Run 9 took run 8's routed database through one more scripted ECO stage, ``make wells`` (``flow/eco_wells.tcl``),
and the final stage, in ``build/flow9`` (a copy of run 8's folder) at 8 threads, with the flow of commit c1ca126.
The stages before it were found up to date and not run again.

Cause
-----

Run 8's sign-off run failed on one NW.b1 marker at (476.76, 1252.35), at the south-west corner of ``u_ring0``
(record `Clock gates beside their registers <clock_tree.rst>`_). The row under each north ring's pin edge is kept
empty by a placement blockage, since the wells of cells there would come within 1.8 um of the macro's well. The
blockage starts at the ring's west edge, and the ``core_clk`` leaf buffer ``clkbuf_leaf_49_core_clk`` stood just
west of it, still in range of the macro's well diagonally.

Fix
---

The new stage runs on the database of the second ECO round. For every one-row blockage along a macro's pin edge
whose row wells would come closer than 1.8 um to the macro's, it adds a blockage past the macro's ends, as wide as
the diagonal clearance plus both wells' reach (0.39 um past the row edge, 0.225 um past the SRAM outline, as drawn
in the kit's layouts), rounded up to whole sites and one more. The row's wells are taken to reach past either edge
of the row, so the clearance holds for both row orientations. The cells standing there are moved by the detailed
placer with every other cell locked, and their nets are routed again::

   eco_wells: u_ring0/macro_32.u_macro, west end: blockage (474.240, 1247.400) to (476.640, 1251.180)
   eco_wells: u_ring3/macro_32.u_macro, west end: blockage (474.240, 143.640) to (476.640, 147.420)
   eco_wells: u_ring3/macro_32.u_macro_555 (sg13g2_tielo) moved from (474.720, 143.640) to (472.800, 147.420)
   eco_wells: clkbuf_leaf_49_core_clk (sg13g2_buf_16) moved from (464.640, 1247.400) to (456.480, 1254.960)
   eco_wells: u_reader/ring_capture\[98\]$_DFF_P__6443 (sg13g2_tiehi) moved from (472.800, 143.640) to (470.880, 147.420)
   eco_wells: 4 nets rerouted

The two tie cells at ``u_ring3`` had given no marker in run 8, since the conservative clearance also covers rows
whose wells face away from the macro. Detailed routing ended with no violation and no antenna violation. The
extraction of the result at both corners read the same slack as run 8's second ECO round:

.. list-table::
   :header-rows: 1

   * - Extracted, 1.11 and 0.89 times nominal RC
     - Setup (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - run 8, after the second ECO round
     - +0.210
     - +0.149
     - +0.030
   * - run 9, after the well-spacing stage
     - +0.210
     - +0.149
     - +0.030

The views were built again from the new database (``make update-views``) and committed. Every figure of the two
Liberty files moved by 0.6 ps or less, but the setup and hold of ``scan_in[0]`` at the slow corner, which moved by
6 ps (its first register's clock branch was not touched, and the cause was not traced). The SDC's reference
register for ``core_clk`` changed, since the mean insertion delay moved by under 1 ps.

Sign-off
--------

A run of ``signoff run --record`` with size, placement, routing, power, slack, constrained, exceptions, bench and
goals, from a checkout of commit 952bd09 on the same database, wrote the figures of this layout to ``runs/signoff.csv`` (setup +0.190 ns, hold +0.029 ns, 124.24 mW), since
a release run compares with the record and cannot write it. The release run followed.

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit be4808c (the flow stages found up to date
in ``build/flow9``, the views built again), at 12 threads, took 51 minutes, 47 of them in ``signoff run``::

   PASS  drc          3 of 3 items passed, 1416 s
   PASS  lvs          11 of 11 items passed, 1467 s
   PASS  slack        39 of 39 items passed, 2349 s
   PASS  clocks       16 of 16 items passed, 2624 s
   PASS  mutants      2 of 2 items passed, 2725 s
   PASS  ir           2 of 2 items passed, 2797 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chlorite_cse: 31 passed; not applicable: frozen, levels, faults

Frozen, levels and faults have nothing to judge: the configuration freezes nothing, the block holds no hardened
block, and no fault of the project's own is listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Setup slack, ``func``, slow / typical / fast
     - +0.190 / +1.389 / +1.747 ns
   * - Hold slack, ``func``, slow / typical / fast
     - +0.146 / +0.073 / +0.029 ns
   * - Setup and hold slack, ``shift``, slow
     - +2.595 ns, +0.146 ns
   * - Clock-pin slew at typical, port-register skew
     - 69.9 ps, 0.139 ns
   * - Static IR drop
     - 0.092% (1.1 mV)
   * - Power at the workload
     - 124.24 mW, 66.31 mW of it in the clock
   * - Coverage, lines and branches
     - 98.6%, 98.0%
   * - Mutants
     - 26 of 30, 19 of 20 in control logic
   * - Utilization, router violations, DRC markers
     - 67.74%, 0, 0

The project's own checks passed on the same layout in the same ``make signoff``: scan shift through all eight
chains, 1,792 of 1,792 scripted registers at their sites, the clock figures (``core_clk`` mean insertion 2.446 ns
and ``fabric_clk`` 0.741 ns at the slow corner, port-register skew 0.044 ns), no TopMetal2 shape, the four-state
run and the hand-off views.

Antennas under a stricter deck
------------------------------

The kit's antenna deck takes a net as protected when any diode joins it, even one that only a higher metal
reaches, so the lower metals' area during manufacture goes unjudged there. ``make check-antenna``
(``checks/antenna_strict.py``) runs a copy of the deck, made at run time, that counts a diode only where the
layers up to the one judged already join it. It was added after the release and run by hand on run 9's GDS, not
within the release run::

   PASS strict antenna deck: 0 markers in 31 rules on chlorite_cse

It took 15.4 minutes. ``make check-antenna-bad`` builds one inverter whose input carries a 300 by 0.5 um Metal1
strip and a protection diode that only Metal2 joins; the stricter copy fails it with 14 markers (Ant.b from
Metal1 up, since the ratios add up over the layers), and the kit's deck, run once by hand on the same layout,
gave none.

Not checked
-----------

The wells' reach past the row edge and the SRAM outline is a constant of the stage, read in the kit's layouts at
run 8's marker, not taken from the GDS at run time. A kit or SRAM with other wells needs new values. The stage
repeats about 20 lines of the ECO round's routing and fill, which stay in two scripts so that the ECO stage of
run 8 was not run again.
