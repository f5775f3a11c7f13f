Antenna protection of the memory inputs (runs 13 and 14)
========================================================

Run 12, release 1.1's layout, passed sign-off's antenna check and the kit's antenna deck, but the project's stricter
copy of the deck (``make check-antenna``, which counts a diode only where the layers up to the one judged already
join it) found 12 markers: Ant.b from Metal2 to TopMetal2 at two gates inside the cell RAM at (1,983, 487.5) um.
Runs 13 and 14 trace the cause and add a flow stage that removes it. Both start from run 12's routed database in
``build/flow13`` (a copy of run 12's folder) at 6 threads.

Cause
-----

The two gates are the cell RAM's ``A_ADDR[7]`` input (0.20 um\ :sup:`2` of gate in the macro's LEF and in the
drawn layout). Its net runs from the hold delay cell ``u_cell_ram/sram_hold_delay_9528160`` at (1,894, 296) um up the
pin channel beside the memory: 170 um of Metal2, joined to the driver's output only through a Metal3 segment at its
south end. While Metal2 is the top layer made, that Metal2 is joined to the memory's gate and to no diffusion, so
the deck's Metal2 ratio is 245.3, plus 0.9 of the memory's own Metal1, 246.2 against 200. The memory's LEF gives
the pin 12.4 um\ :sup:`2` of its own Metal2 (``ANTENNAPARTIALMETALAREA``), a ratio of 62 before any routing, so such
an input reaches the limit with about 140 um of routed Metal2. The router's own check passes the net: the kit's LEF
rules give a net whose diffusion reaches 0.16 um\ :sup:`2` a limit of 3,200, and the delay cell's drain is such a
diffusion.

The reading of the flow
-----------------------

``flow/macro_antennas.tcl`` reads the same ratio on the routed database for every memory input: for each metal from
the pin's first gate layer up, it joins the net's wire segments, vias and pins as far as the metals made so far
join them, and adds the area of that metal in the pin's part over the LEF's gate area, unless the part holds a cell
output or a diode; the pin's own metal comes from its LEF. On run 12's ``A_ADDR[7]`` it gives 244.9 where the drawn
layout gives 246.2 (the LEF does not give the memory's Metal1, and its gate area is 0.2% above the drawn one). Every
input at 90% of the limit or above gets a remedy; one at the limit after the remedies stops the stage. The reading
flags run 12's net (244.9 before any remedy), so the stop would have fired on run 12's database.

Run 13: a diode at each flagged input
-------------------------------------

Flow of commit 8e7bcba. The ECO stage, repeated from the routed database with its steps moved into
``flow/eco_route.tcl``, gave a database identical byte for byte to run 12's. The new stage read five of the 1,360
memory inputs at 90% or above:

.. list-table::
   :header-rows: 1

   * - Input
     - Reading before
     - Diode, distance to the unprotected wires
     - Reading after
   * - ``u_cand_ram`` ``A_DIN[23]``
     - 189
     - (1,573.44, 1,005.48) um, 12.3 um
     - below 180
   * - ``u_cell_ram`` ``A_DIN[1]``
     - 199
     - (1,937.76, 774.90) um, 23.4 um
     - 199
   * - ``u_cell_ram`` ``A_ADDR[7]``
     - 245
     - (1,907.52, 321.30) um, 26.5 um
     - below 180
   * - ``u_ring2`` ``A_DIN[29]``
     - 197
     - (1,861.44, 1,217.16) um, 16.1 um
     - below 180
   * - ``u_ring4`` ``A_DIN[21]``
     - 192
     - (1,203.84, 173.88) um, 3.5 um
     - below 180

The stricter deck on run 13's GDS found 12 markers again, now at the cell RAM's ``A_DIN[1]`` gates at (1,945,
753.7) um: a ratio of 200.1 (199.2 of Metal2 and 0.9 of the memory's Metal1), where run 12 had passed it. Its
net runs 185 um of Metal2 up the pin channel from the long-wire buffer ``u_cell_ram/wire28862``. The channel's rows
end 6.2 um short of the memory and hold only the capture registers, so the nearest free site lay above the
memory's corner, and the router joined the diode through Metal4, which protects nothing at Metal2. Routed again
with the diode, the net's Metal2 part gave 200.1 under the deck, where run 12's route of it had passed.

Run 14: a buffer beside the pin where the diode cannot join
-----------------------------------------------------------

Flow of commit 315711a. After the diodes, an input still at 90% gets an ``sg13g2_buf_2`` on the free site nearest
to the pin, which takes over the pin; the long wire then ends at the buffer's input, a standard cell gate of 0.21
um\ :sup:`2` with no metal of its own. ``macro_pin_buffer_0`` went to (1,931.52, 771.12) um, 26.1 um from
``A_DIN[1]``, and the reading then gave no memory input at 180 or above. In run 13 the path into ``A_DIN[1]`` had
5.86 ns of setup slack at the slow corner. Detailed routing of the changed nets ended with
no violation and the router's antenna check with none.

The extraction after the stage at both corners:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - run 12, after the ECO
     - +0.164 ns
     - +0.125 ns
     - +1.829 ns
     - +0.030 ns
   * - run 14, after the antenna stage
     - +0.162 ns
     - +0.125 ns
     - +1.829 ns
     - +0.030 ns

The stricter deck on run 14's GDS: ``PASS strict antenna deck: 0 markers in 31 rules on chlorite_cse``
(``make check-antenna``, 16 minutes at 4 threads). The stage took 18 minutes at 6 threads, most of it the two
detailed routing passes, and gave a database identical byte for byte when run again.

Release
-------

Commit bcfb442 shortened the stage's comments, and the stage and the final stage, run again in ``build/flow14``,
gave the same database byte for byte. The ``--record`` run on it wrote ``runs/signoff.csv`` (commit c6fc15c), and
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of c6fc15c gave::

   PASS  antenna      1 of 1 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 1771 s
   PASS  lvs          11 of 11 items passed, 1432 s
   SIGNOFF PASS chlorite_cse: 31 passed; not applicable: frozen, levels, faults
   PASS check-antenna: PASS strict antenna deck: 0 markers in 31 rules on chlorite_cse

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - Setup, slow corner
     - +0.148 ns
     - +0.145 ns
   * - Hold, slow, typical and fast corners
     - +0.124, +0.068, +0.022 ns
     - +0.124, +0.067, +0.022 ns
   * - Power at the workload, clock share
     - 79.48 mW, 21.95 mW
     - 79.48 mW, 21.95 mW
   * - Cell area
     - 1,262,812 um\ :sup:`2`
     - 1,262,848 um\ :sup:`2`
   * - Stricter antenna deck
     - 12 markers
     - none

Weaknesses
----------

- The reading stays 0.6 to 1.5 below the drawn layout's ratio on the two nets compared (246.2 against 244.9, 200.1
  against 198.6 before the diode); the 10% margin covers that, and the stricter deck on the GDS judges the result.
- The diode in the pin channel of the cell RAM cannot join a trunk there below Metal4; a floorplan that leaves a
  site free at the end of the channel rows would let it, and would spare the buffer. The floorplan was not changed.
- The diode ``macro_diode_1`` stays on ``A_DIN[1]``'s old net, where it protects only from Metal4 up.
