Wire RC against the extracted wires of run 5
============================================

The flow repairs setup at placement, after the clock tree and at global routing on estimated parasitics, and
run 5 read its worst setup slack very differently at each stage: +0.303 ns after the tree, +0.132 ns at global
routing and -0.838 ns on the extracted wires before the ECO. The values in ``flow/wire_rc.tcl`` replace the
platform's wire RC so that the estimates match the extraction for the nets that decide setup.

Method
------

``flow/wire_rc_study.py`` (``openroad -python -no_init -threads 4 -exit flow/wire_rc_study.py``) loads run 5's
``5_3_fillcell.odb`` in func mode and finds the worst 300 setup paths at the slow corner on
``5_4_eco_in_slow.spef`` (slack -0.838 to +0.102 ns). Their 695 data nets, and the 186 clock nets between the
clock ports and their launch and capture registers, are compared net by net in three views on the same
database: the placement estimate, the global routing estimate on the stored guides, and the extraction. Resistance
is the sum of a net's resistors and capacitance its total wire capacitance, coupling included. Each net is
assigned the layer on which it has most of its routed length. Each layer's and the vias' share of the global
routing estimate is found by doubling that layer's values alone and estimating again.

The per-um values of the extraction come from a least-squares fit of every net's extracted R and C on its routed
length per layer (and, for R, its vias per cut layer). R fits exactly (explained variance 1.000), C to 0.978.
The layer values are those per-um values times the layer's routed over global-route length, and one scale each
for R and C then matches the totals. The wire values for placement match the totals of the nets routed within
1.5 times their Steiner length, with the new via resistance on every pin as the estimator adds it. The study
writes its tables to ``build/h_rc/wire_rc_study.txt`` and every net to ``build/h_rc/wire_rc_nets.tsv``.

Findings
--------

.. list-table:: Extracted per routed um, against the platform's values
   :header-rows: 1

   * - Layer
     - Routed (um)
     - Global route (um)
     - R extracted (ohm/um)
     - R platform
     - C extracted (fF/um)
     - C platform
   * - Metal2
     - 15,475
     - 25,819
     - 0.491
     - 2.535
     - 0.134
     - 0.169
   * - Metal3
     - 24,399
     - 24,528
     - 0.486
     - 1.543
     - 0.163
     - 0.183
   * - Metal4
     - 8,147
     - 7,553
     - 0.490
     - 0.631
     - 0.169
     - 0.166
   * - Metal5
     - 13,438
     - 13,558
     - 0.488
     - 0.684
     - 0.214
     - 0.086

Every via cut extracts at 22.3 ohm against the platform's 2.0 ohm. The platform's layer resistances carry the vias
in their per-um figure, and its Metal5 capacitance is 40% of the extracted one. Global routing puts 1.7 times the
routed length on Metal2, while the other layers agree within 8%. No net of the study has a
Metal1 wire, so Metal1 keeps the platform's values.

Thirty data and clock nets are routed more than 1.5 times their Steiner length and carry 27% of the extracted
capacitance. The worst are ``u_regs`` nets and the ``core_clk`` leaf ``clknet_leaf_281_core_clk_regs`` with the
candidate RAM inside their pin box, routed around it::

   u_regs/_1657_                  pins 2   hpwl 302 um   routed 1086 um   x3.6   C 213.4 fF (estimate 52.2)
   clknet_leaf_281_core_clk_regs  pins 9   hpwl 249 um   routed 1185 um   x3.6   C 217.0 fF (estimate 47.9)
   u_regs/_3746_                  pins 2   hpwl 321 um   routed  989 um   x3.1   C 203.9 fF (estimate 55.5)

No wire value can move these into the placement estimate, and scaling every net to cover them moves the
pessimism onto other paths (the row "placement, C matched on all nets" below). Global routing follows the
detours and needs no such allowance.

Extracted over estimated
------------------------

Ratio of the totals, with the 10th and 90th percentiles of the per-net ratio in parentheses.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - C placement, platform
     - C placement, new
     - C global route, platform
     - C global route, new
     - R global route, platform
     - R global route, new
   * - data, mostly Metal2
     - 339
     - 0.98 (0.57-1.22)
     - 0.91 (0.54-1.14)
     - 0.62 (0.21-0.85)
     - 1.02 (0.39-1.55)
     - 1.38 (0.89-2.43)
     - 0.84 (0.62-1.23)
   * - data, mostly Metal3
     - 298
     - 1.07 (0.78-1.48)
     - 1.00 (0.73-1.38)
     - 0.79 (0.27-1.02)
     - 1.05 (0.43-1.39)
     - 1.56 (1.23-3.15)
     - 1.01 (0.82-1.26)
   * - data, mostly Metal5
     - 39
     - 2.23 (1.07-3.59)
     - 2.09 (1.00-3.36)
     - 1.77 (1.38-2.53)
     - 0.95 (0.78-1.13)
     - 1.52 (1.26-2.34)
     - 1.22 (1.01-1.40)
   * - data, over 200 um routed
     - 40
     - 1.98 (0.83-3.67)
     - 1.85 (0.77-3.44)
     - 1.44 (0.84-2.09)
     - 0.97 (0.78-1.23)
     - 1.28 (0.88-1.76)
     - 1.20 (1.02-1.40)
   * - data, all
     - 695
     - 1.45 (0.64-1.42)
     - 1.36 (0.60-1.33)
     - 1.06 (0.24-1.06)
     - 0.99 (0.42-1.46)
     - 1.49 (0.97-2.59)
     - 1.00 (0.63-1.26)
   * - clock
     - 186
     - 1.11 (0.84-1.32)
     - 1.06 (0.79-1.25)
     - 0.83 (0.60-1.00)
     - 1.02 (0.77-1.30)
     - 1.09 (0.74-1.66)
     - 1.00 (0.87-1.18)

For placement the summed resistance of the data nets goes from 1.88 to 1.01 of the extracted one, and of the
clock nets from 1.10 to 0.90. The per-net spread stays on the shorter nets: on global routing the nets over
200 um lie between 0.78 and 1.23.

Slack of the worst 20 paths
---------------------------

Each of the worst 20 paths on the extracted wires (all into ``u_regs/rsp_words``, -0.838 to -0.696 ns) is timed
again from its launch register to its endpoint under each estimate. Errors are estimate minus extraction.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean slack error (ns)
     - Largest slack error (ns)
     - Mean capture clock error (ns)
     - Design WNS (ns)
     - Design TNS (ns)
   * - extracted
     - 0
     - 0
     - 0
     - -0.838
     - -68.88
   * - placement, platform
     - +3.423
     - +3.513
     - +0.285
     - +0.490
     - 0
   * - placement, new
     - +3.261
     - +3.350
     - +0.264
     - +0.148
     - 0
   * - placement, C matched on all nets (x1.45)
     - +2.413
     - +2.494
     - +0.268
     - -1.011
     - -17.36
   * - global route, platform
     - +1.616
     - +1.783
     - +0.274
     - +0.132
     - 0
   * - global route, new
     - -0.102
     - -0.227
     - +0.057
     - -0.955
     - -80.94

The worst path's two long-wire buffers ``u_regs/place23770`` and ``place23769`` took 1.125 and 1.230 ns on the
extracted wires, and ``u_regs/_7596_`` 2.069 ns. Their nets run 2.5 to 3.1 times their Steiner length, mostly on
Metal5, around the candidate RAM. On global routing
with the new values the same 20 paths lie within 0.23 ns of the extraction, on the pessimistic side, and the
capture clock within 0.07 ns.

Use in the flow
---------------

The file holds every layer and via, so it can stand as ``LAYER_PARASITICS_FILE`` or be sourced after the
platform's ``setRC.tcl``. It acts where the flow repairs on estimates: global placement (timing-driven), the
resizer after placement, the clock tree stage with ``post_cts.tcl``, global routing and both ECO rounds. The
detailed placement step sources the platform's file itself, which only affects its report.

Not measured
------------

The flow has not been run with these values, so their effect on repair, area and routed slack is unknown. The
placement estimate was taken on the routed netlist, not on ``3_place.odb``. Hold and the fast corner were not
studied, because ``5_4_eco_in_fast.spef`` holds exactly the values of the slow file (the capacitance ratio of
every studied net is 1.0000). The slow and fast files of the check after the ECO are alike equal, and equal to
the nominal ``6_final.spef``. The ``adjust_rc`` factors of
``flow/eco_extract.tcl`` therefore had no effect, and the fit is to nominal RC, about 11% under the maximum RC at
which sign-off times the slow corner. TopMetal1, TopMetal2 and Metal1 carry no wire of the studied nets and keep
the platform's values. The fit rests on run 5's floorplan, and the candidate RAM has moved since, so the detours
that dominate the worst paths may now lie elsewhere.
