========================
Chlorite-CSE integration
========================

Chlorite-CSE is delivered to the chip as a flat hard macro in IHP SG13G2 with the cell name ``chlorite_cse``. It
has two clock domains (``core_clk`` at 150 MHz and ``fabric_clk`` at 66 MHz), one reset pin for each, 246 signal
pins on Metal3 on its west and east edges and its supply pins on TopMetal1. The chip places it, joins its supply
pins from its own TopMetal2 grid, drives its clocks and times it from the views below. The function behind the
pins is given in the specification and the interface specification.

The figures in this manual come from run 27, the layout of release 1.2 (150 MHz, with spare cells) whose views are
committed with this manual. They were read from those views, from the clock figures of the same views build, from
run 27's final database with its extracted parasitics, and from the sign-off run on it (SIGNOFF PASS). Release 1.2
is not released yet (section Open items). Release 1.1's manual stands at commit c6fc15c.

Views
=====

``make views`` builds every view from the final database of the flow into the flow's work folder (``views/``
under it), and ``make update-views`` copies the small text views into ``views/`` of the repository, where they
are committed. The GDS, the netlists and the parasitics stay build products. ``make views`` also writes
``manifest.txt`` beside them, with the cell name, the outline and the SHA-256 of the database and of each view,
and a file of clock figures for each corner (section Clocks).

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - View
     - File
     - Committed
   * - Layout
     - ``chlorite_cse.gds``, the flow's merged GDS with the SRAMs
     - no
   * - Abstract
     - ``chlorite_cse.lef``
     - yes
   * - Timing, slow corner (1.08 V, 125 C)
     - ``chlorite_cse_slow_1p08V_125C.lib``
     - yes
   * - Timing, fast corner (1.32 V, -40 C)
     - ``chlorite_cse_fast_1p32V_m40C.lib``
     - yes
   * - Constraints of each mode
     - ``chlorite_cse_func.sdc``, ``chlorite_cse_shift.sdc``
     - yes
   * - Pin order
     - ``chlorite_cse.pins``, and the pin table of this manual (``chlorite_cse_pins.rst``)
     - yes
   * - Netlist
     - ``chlorite_cse.v``, and ``chlorite_cse_power.v`` with the ``VDD`` and ``VSS`` pins
     - no
   * - Parasitics
     - ``chlorite_cse_slow_1p08V_125C.spef`` (RC 11% above nominal), ``chlorite_cse_fast_1p32V_m40C.spef``
       (11% below)
     - no
   * - Clock figures
     - ``chlorite_cse_clocks_slow_1p08V_125C.txt``, ``chlorite_cse_clocks_fast_1p32V_m40C.txt``
     - no

The fast corner's standard cells are characterized at -40 C and its SRAMs at -55 C. Both are read together, and
the Liberty view carries the standard cells' conditions.

``make check-views`` reads the committed views as an integrator does and compares them with the final
database. OpenROAD reads the LEF, and every pin's direction, use, layer and shapes must equal the database's,
its size must equal the die, and the obstructions must be as described under Keep-outs. Every signal pin of the
pin order file must be at its place in the database, and the flow's pin placement script must place the pins
where a reordered copy of the file puts them. OpenSTA reads each Liberty file alone, with no warning, and its
pins, directions, area, supply pins and nominal conditions must agree with the database. Its clock-to-output
at every output, rising and falling, at a load of 10 fF, must lie within 1% or 5 ps (whichever is larger) of
the path on the database with that corner's parasitics and no derates. On run 27's views against its database
the check passed, with 45 outputs (180 edges) compared at each corner and a worst difference of 0.9 ps at the slow
corner (``pkt_rspdata[4]`` rise) and 0.7 ps at the fast one (``pkt_rspdata[1]`` rise).
``make check-views-bad`` moves ``irq`` by one track in a copy of the LEF and of the pin order file, delays its
rising clock-to-output in a copy of the fast Liberty by 50 ps, and removes the slow Liberty from another copy,
and it passes only if the check fails on each.

Outline and orientation
=======================

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Run 27
   * - Outline (LEF ``SIZE``, origin at the lower left corner)
     - 2,092.32 x 1,394.82 um
   * - Area (Liberty ``area``)
     - 2,918,409.8 um\ :sup:`2`
   * - Core, from the lower left corner
     - (34.08, 22.68) to (2,058.24, 1,372.14) um, 2,024.16 x 1,349.46 um
   * - Metal of the block other than signal pins and their wires
     - y from 22.05 to 1,372.77 um, on Metal1 to TopMetal1
   * - TopMetal2
     - none

The block is delivered in orientation R0, with its long edges north and south and its signal pins on the west
and east edges. The north and south edges carry no pins, and no metal of the block lies within 22.05 um of them.
The wires from the pins run on Metal2 to Metal5 up to the west and east edges. A placement mirrored about the
vertical axis (MY or R180) swaps the west and east pins, so the stream and the packet port change sides.

The SRAMs of the block stand along its north and south core edges and at its east end, and the block's outline
contains them. The specification (section Macros and channels) gives their places. Of the two 256x48 SRAMs, the
upright cell RAM reaches up to y = 767.94 um and the lying candidate RAM starts at y = 1,042.48 um, both flush
with the east core edge.

Signal pins
===========

Every signal pin is a 0.90 x 0.30 um rectangle on Metal3 that touches the die edge, centred on a Metal3 track.
The west edge holds 148 pins from y = 1,367.52 um down to 27.30 um, 8.82 to 9.24 um apart. The east edge holds
98 pins from y = 1,001.28 um down to 808.92 um, 1.68 to 2.10 um apart (four or five Metal3 tracks), between the
two 256x48 SRAMs. The order along each edge is the one given in the specification (section Pins), and the table
at the end of this manual gives every pin's place.

The pin order file lists one pin a line, from north to south on each edge::

   chan_valid west Metal3 0.450 1367.520 0.900 0.300

with the pin's name, edge, layer, centre (x and y, um) and size (width and height, um). When ``PIN_ORDER_FILE``
names such a file in the floorplan stage's environment, the flow's pin placement script places every pin as the
file says. The flow's stamps do not follow that file, so the floorplan stage must be redone by hand after a
change to it.

The inputs ``pkt_cmddata[16]`` to ``pkt_cmddata[23]`` (reserved header bits) are not read inside the block and have
no load. ``scan_mode`` reaches the test enables of the 263 clock gate cells and five gates of the reset
synchronizers' bypass through a tree of 52 ``sg13g2_buf_4`` in two levels, the first of which is eight buffers. Its
pin capacitance is 0.64 pF at the slow corner. ``fabric_clk`` drives two ``sg13g2_buf_4``. Every other input goes to
one cell, either a hold delay cell (153 pins) or a buffer, and every output is driven by a buffer. The ``scan_mode``
net also carries antenna diodes (section Keep-outs and antennas).

Supply
======

The supply pins are the block's TopMetal1 straps, which run north to south over the full core height.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Pin
     - Straps
     - Width
     - Centres
   * - ``VDD``
     - 54
     - 2.2 um
     - x = 49.70 um to 2,053.10 um, every 37.8 um
   * - ``VSS``
     - 53
     - 2.2 um
     - x = 68.60 um to 2,034.20 um, every 37.8 um

The straps of the two nets alternate 18.9 um apart and run from y = 22.46 um to 1,372.36 um. The 20 straps of
each net that lie in the west band and in the gaps between the rings reach 0.41 um further, ``VDD`` north to
1,372.77 um and ``VSS`` south to 22.05 um. The straps are not placed from the core edge but from the cell RAM's
pin edge (x = 1,939.20 um), with a ``VDD`` strap 0.6 um west of it, so that every supply pin of that RAM gets
at least two vias (specification, section Power grid). The block has no shape on TopMetal2, which is left to
the chip.

The chip joins the straps from TopMetal2 lines that run east to west across the block, with TopVia2 cuts on each
crossing of the same net (0.9 um cuts, at least 1.06 um apart, enclosed by 0.5 um on both layers, so one column of
cuts fits on a 2.2 um strap). The chip's TopMetal2 lines must keep the kit's rule TM2.bR: two TopMetal2 lines of
which one is wider than 5 um and that run side by side for more than 50 um, which every line across the block does,
must be at least 5 um apart. Every strap of both nets must be joined, since the block's drop below is measured with
every strap held at the supply.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Supply figure
     - Requirement or share
     - Run 27
   * - Static IR drop, whole path to the cells
     - 3% a rail
     -
   * - Drop inside the block, from its TopMetal1 pins
     -
     - 0.057% (0.68 mV), worst rail
   * - Drop left to the chip, up to the TopMetal1 pins
     - 3% less the block's share
     - 2.94%
   * - Power at the testbench workload, at 6.667 ns and 15.15 ns
     - 95 mW (release 1.2's goal)
     - 93.8 mW, 26.9 mW of it in the clock tree

The drop and power figures are those of run 27's sign-off run (static drop with every TopMetal1 pin held at the
supply, activity from the workload run without cell delays).

Clocks
======

Each clock pin drives the root of the block's own tree. The RTL has seventeen clock gates (``sg13g2_slgcp_1``),
sixteen in the ``core_clk`` domain and one (the packet port's request words) in the ``fabric_clk`` domain, and
before the tree is built each is split by location into copies that stand beside their registers, one for each
group of at most 56 registers within 300 um (specification, section Clock tree and utilization targets). Run 27
has 263 gate cells, the seventeen gates and 246 copies, which share their gate's enable and test enable. The main
tree reaches the copies like any other sink. Each SRAM clock is balanced with the registers that capture its data,
and the 100 spare flops are clocked from ``core_clk`` like any register (section Spare cells).

The insertion delay and the skew below are measured from an ideal edge at the clock pin to the rising edge at
every register and SRAM clock pin, each arrival taken midway between its early and late value, with the
extracted parasitics of that corner and that corner alone loaded. They are the clock figures of the views build
of run 27.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 16 16 16

   * - Clock
     - Corner
     - Clock pins
     - Insertion delay, mean
     - Range
     - Skew
   * - ``core_clk``
     - slow
     - 9,772
     - 2.150 ns
     - 1.891 to 2.545 ns
     - 0.654 ns
   * - ``core_clk``
     - fast
     - 9,772
     - 0.841 ns
     - 0.741 to 0.983 ns
     - 0.242 ns
   * - ``fabric_clk``
     - slow
     - 392
     - 0.853 ns
     - 0.627 to 0.980 ns
     - 0.353 ns
   * - ``fabric_clk``
     - fast
     - 392
     - 0.342 ns
     - 0.261 to 0.388 ns
     - 0.128 ns

Timed with the block's SDC, which drives each clock pin through an ``sg13g2_buf_4``, the mean insertion delay at
the slow corner is 2.361 ns for ``core_clk`` and 0.991 ns for ``fabric_clk`` on run 27's database, against the
specification's limits of 3.0 ns and 2.0 ns. The specification limits the spread only at the port registers.

The chip's tree must reach the block's clock pins early by the block's insertion delay, so that the registers of
the chip that exchange data with the block are clocked at the same time as the block's registers. The Liberty
views give the range of the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each
clock pin, and a chip tree builder that reads them balances to them. Note that OpenSTA with ideal clocks
subtracts these arcs from every clock-to-output of the block, while with propagated clocks it counts the
whole clock-to-output, so the chip's timing after its tree must use propagated clocks.

Timing views
============

Each Liberty file was written by OpenSTA's ``write_timing_model`` in a session with its corner alone, with that
corner's parasitics and the functional mode's constraints without the SDC's drivers and loads. Every arc is
therefore the block's own at that corner, without on-chip variation derates, and the chip applies its own
derates (the block is closed with 5%). The views hold the functional mode only, in which ``scan_en`` and
``scan_mode`` are 0 and have no arcs. An output's table is indexed by the total load on its driver, and the
pin's ``capacitance`` is the block's own wire, so the chip's load adds to it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Pins
     - Clock
     - Slow corner
     - Fast corner
   * - ``chan_ready`` clock-to-output
     - ``core_clk``
     - 2.99 ns
     - 1.15 ns
   * - ``irq`` clock-to-output
     - ``core_clk``
     - 3.09 ns
     - 1.18 ns
   * - ``pkt_*`` clock-to-output
     - ``fabric_clk``
     - 1.31 to 1.93 ns
     - 0.52 to 0.77 ns
   * - ``chan_valid``, ``chan_data`` setup, hold
     - ``core_clk``
     - -1.10 ns, 1.41 ns
     - -0.42 ns, 0.52 ns
   * - ``frame_*`` setup, hold
     - ``core_clk``
     - -1.07 ns, 1.69 ns
     - -0.41 ns, 0.67 ns
   * - ``pkt_*`` inputs setup, hold
     - ``fabric_clk``
     - 3.01 ns, 0.35 ns
     - 1.03 ns, 0.14 ns

The figures are read from the Liberty views of run 27. The clock-to-output figures are at 10 fF of load beyond
the pin's own capacitance and relative to the edge at the clock pin, and the setup and hold figures are the
largest of their group. The long setup of the packet inputs is that of ``pkt_rspack``, which also drives the
load enable of the response register (specification, section Port budgets).

Port budgets
============

The SDC of each mode is the block's SDC as OpenSTA reads it in that mode at the slow corner, written out again with
every port named. A port delay counts from the clock's arrival at a reference register of the block, the register
nearest the mean insertion delay at the slow corner (``u_det6/corr[8]`` for ``core_clk``,
``u_pkt/f_req_words[206]`` for ``fabric_clk`` in run 27), so it is the part of the cycle left to the chip when the
chip's registers are balanced with the block's.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 23 23

   * - Ports
     - Edge
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``chan_valid``, ``chan_data``, ``chan_ready``
     - west
     - ``core_clk``
     - 4.89 ns, 0
     - 4.89 ns, 0
   * - ``frame_strobe``, ``frame_number``
     - east
     - ``core_clk``
     - 3.76 ns, 0
     -
   * - ``irq``
     - east
     - ``core_clk``
     -
     - 3.38 ns, 0
   * - ``pkt_*``
     - east
     - ``fabric_clk``
     - 6.06 ns, 0
     - 6.06 ns, 0
   * - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]`` in ``func``
     - west
     - ``core_clk``
     - 2.667 ns, 0
     - 2.667 ns, 0
   * - ``scan_in[7]``, ``scan_out[7]`` in ``func``
     - east
     - ``fabric_clk``
     - 6.06 ns, 0
     - 6.06 ns, 0
   * - every port with a delay in ``shift``
     - both
     - both, 40 ns
     - 16.0 ns, 0
     - 16.0 ns, 0

Every input is driven in the budget by an ``sg13g2_buf_4``, ``chan_ready`` drives 20 fF and every other output
10 fF. The chip's drivers must be at least as strong, and its loads no larger. The reset pins have no clocked
budget. Inside the block each reaches its synchronizers within 6.667 ns (a ``set_max_delay`` of the SDC), and hold
is not checked on them. The paths between the two clocks are bounded to 6.667 ns inside the block, and the clocks
may be asynchronous at the chip.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. Each asserts its domain's reset at once
and is released through the domain's own two-flop synchronizer, so the chip may drive them from any clock or
none. Each pin must stay low for the minimum length of the specification (section Minimum reset lengths), during
which both clocks run, because each reset also clears the other domain's half of the mailbox through a
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 19 core cycles and 8 fabric cycles, 126.67 ns
   * - ``fabric_rst_n``
     - 8 fabric cycles, 121.2 ns

In scan mode (``scan_mode`` at 1) the synchronizers pass the reset pins straight through.

Scan
====

The block has full scan in eight chains, clocked by their domain's clock and shifted with ``scan_en`` and
``scan_mode`` both at 1. In the ``shift`` mode both clocks run at 25 MHz (40 ns). In functional operation both
are held at 0, and the SDC of the ``func`` mode sets them to 0 by case analysis. Capture uses the functional
clocks and is timed in the ``func`` mode.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Clock
     - Flops in run 27
     - Pins
   * - 0 to 6
     - ``core_clk``
     - 1,394 or 1,395
     - ``scan_in[i]``, ``scan_out[i]``, west
   * - 7
     - ``fabric_clk``
     - 392
     - ``scan_in[7]``, ``scan_out[7]``, east

One load of the longest chains takes 1,395 shift cycles, 55.8 us at 25 MHz. ``scan_mode`` carries 0.64 pF
(slow corner), and the chip's driver must be sized for it.

Keep-outs and antennas
======================

The LEF obstructs Metal1 to Metal5 over the whole outline, cut back by one Metal3 track (0.42 um) around each
signal pin, and TopMetal1 everywhere outside the supply straps, cut back by one TopMetal1 pitch (2.28 um) around
each strap. It obstructs nothing on TopMetal2, where the chip may route over the block under the kit's rules and
TM2.bR. The chip reaches each signal pin on Metal3 from outside the outline. The east pins stand 1.68 to 2.10 um
apart, four or five Metal3 tracks, so the chip must leave the channel in front of them free over their span from
y = 808.77 um to 1,001.43 um.

The LEF gives the antenna figures of the cells on each pin's net inside the block: ``ANTENNAGATEAREA`` of the
gates that an input reaches and ``ANTENNADIFFAREA`` of an output's driver and of the antenna diodes that the
block's router placed on the net.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Pins in run 27
     - ``ANTENNAGATEAREA``
     - ``ANTENNADIFFAREA``
   * - 153 inputs to one hold delay cell
     - 0.1092 um\ :sup:`2`
     -
   * - 32 inputs to one ``sg13g2_buf_1``
     - 0.1807 um\ :sup:`2`
     -
   * - ``scan_en``, ``scan_in[0]``, ``scan_in[6]`` and ``scan_in[7]``, one ``sg13g2_buf_4`` each
     - 0.3146 um\ :sup:`2`
     -
   * - ``fabric_clk``, two ``sg13g2_buf_4``
     - 0.6292 um\ :sup:`2`
     -
   * - ``scan_mode``, eight ``sg13g2_buf_4`` and diodes
     - 2.5168 um\ :sup:`2`
     - 90.6930 um\ :sup:`2`
   * - ``core_rst_n`` (``sg13g2_buf_8``), ``core_clk`` (``sg13g2_buf_16``)
     - 0.7254, 1.4508 um\ :sup:`2`
     -
   * - 37 outputs from ``sg13g2_buf_1``, 8 (``scan_out``) from ``sg13g2_buf_4``
     -
     - 0.7086, 1.4136 um\ :sup:`2`

With these the chip's antenna check sees the block's gates and diodes on nets that cross its edge. The LEF gives
no ``ANTENNAPARTIALMETALAREA``, so the metal of such a net inside the block is not counted. Inside the block the
SRAM inputs are protected by the flow's last routing stage with diodes and, where a diode cannot join, a buffer
beside the pin. In run 27 the router's antenna check after that stage found no violation, sign-off's antenna check
passed, and the stricter antenna deck found no marker on the GDS.

Spare cells
===========

The base layers carry 100 groups of spare cells for a later change in metal alone, on a grid of about 145 by 150
um over the core, so that every movable cell lies within 150 um of a group (112.8 um at most in run 27). Each group
holds one ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
``sg13g2_a21oi_1`` and ``sg13g2_buf_2`` with their inputs tied low by ties of the group's own, and one
``sg13g2_sdfrbpq_1`` clocked from ``core_clk`` and stitched into a core scan chain, with its data tied low and
its reset tied high. The 800 cells are fixed and named ``spare_<group>_<cell>``, and the flow lists them with their
sites in ``spare_cells.tsv`` beside the final database. The spare gates draw leakage only. The spare flops are
clocked and part of the scan test, so they take their share of the clock power (the 800 spare cells took 0.67 mW
in run 21's sign-off run).

Open items
==========

- Release 1.2 is not released. Run 27 passed sign-off with ``--record`` (SIGNOFF PASS) and the project's own
  checks, and a release run from a clean checkout has not been made.
- The Liberty views carry only the paths through the pins, so they show no path inside the block.
- There is no typical-corner Liberty, no power data in the Liberty views and no view of the ``shift`` mode's
  timing other than its SDC.
- The partial metal areas of the pin nets are not in the LEF.

Pin table
=========

.. include:: ../views/chlorite_cse_pins.rst
