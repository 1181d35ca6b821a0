Spare report and the floorplan check's spares
=============================================

Release 1.3 adds spare groups to both levels (the plan, section Spare cells).
Two own checks hold them: the spare report on the routed levels, and the
spare items of the floorplan check on the placed ones.

Spare report
------------

``make check-spares`` runs ``scripts/spare_report.tcl`` in OpenROAD on
``build/ulc_lane/final.def`` and on ``build/ulc_top/final.def`` (with the
lane's LEF and the SRAMs' LEFs), and keeps ``reports/spares.txt`` of each
level only when it passes. You can run it on any DEF of a level by setting
``SPARE_LEVEL``, ``SPARE_DEF`` and, at the top, ``SPARE_LANE_LEF``.

A spare is any instance named ``spare_<group>_<kind><index>``, and its kind is
judged by its master cell too. An underscore ahead of the index is accepted,
since the layout flow writes ``spare_00_aoi22_0``. The report fails on:

- a missing input, no spares, a name it can't parse or a name whose kind
  differs from the master
- a group other than 4 AOI22, 4 OAI22, 4 INV, 2 NAND2, 2 NOR2, 1 XOR2 and
  1 BUF with two scan flops or none and at least one tie cell, or a kind
  missing from the level
- at the top, a gate-only group outside the south strip or a group with flops
  inside it (the strip is the area under the lanes, below their lower edge)
- spares at 1% or more of the level's cells. The basis is every standard
  cell with signal pins, spares included, without taps, fillers and decaps.
- a gate input or flop D on a net that no TIELO or TIEHI drives, a tie net
  of a spare that feeds another cell, or a gate output with a load
- a spare flop whose clock pin does not trace back through buffers,
  inverters and clock gates to a clock port, whose scan input is undriven,
  whose QN does not reach exactly one scan input or scan output, whose
  neighbours on the chain have another clock, or whose SE is not on
  ``scan_en``
- at the top, release 1.2's change not found on distinct spares within
  25 um of its registers

The change of release 1.2 took 7 AO33, 1 OAI22, 2 OR2 and 1 INV on the eight
registers ``u_ahb.ctrl_lane_en[0..7]``. In spare kinds that is an AOI22 and an
INV for each of registers 0 to 6, the OAI22 for register 7, and two NOR2 and
three INV shared by the registers: 20 gates, 8 of them AOI or OAI. Which
register had the OAI22 in release 1.2 does not matter, so the report gives it
to register 7. A shared gate counts from the nearest of the eight registers.
Every distance is Manhattan, cell centre to cell centre. Each gate gets its
own spare by bipartite matching, so a spare taken by one register is never
counted again for another.

The report also gives the farthest distance from any logic cell to the
nearest spare of each kind, and at the top the same for the cells of the
south strip. Logic cells leave out spares, taps, fillers, tie cells, the SRAMs
and the lanes. At the top the flops' figure leaves out the strip, where the
plan puts no flops. These distances have no target.

Floorplan check
---------------

``scripts/check_floorplan.py`` (``make check-floorplan``,
``check-floorplan-top``) now holds three spare items on the placed DEF, from
the DEF's connections:

- spares: every kind present, the groups as above, under 1% of the cells
- spare ties: every gate input and flop D on a tie cell's net, gate outputs
  open
- spare flops on chains: each on a chain from ``scan_in`` to ``scan_out``,
  with the flops on either side on its clock

Note that both checks fail on a build without spares.

Results
-------

Run spares-scratch used a scratch input: spare groups added by hand in an
OpenROAD session to the placed and routed DEFs of release 1.3's build without
spares (13 groups in the lane, 20 in the top, two of them beside the
registers). Runs spares-lane-1 and spares-top-2 read the placed and final
DEFs of the layout flow's first commit with spare groups. Run spares-top-1
read an earlier build of that flow, with 22 groups in the top, from its routed
DEF before Vt recovery.

=========================================== ================= =================
Figure                                      spares-lane-1     spares-top-2
=========================================== ================= =================
Groups with flops, gate-only                15, 0             15, 5
AOI22, OAI22, INV, NAND2, NOR2              60, 60, 60, 30,   80, 80, 80, 40,
                                            30                40
XOR2, BUF, flops, ties                      15, 15, 30, 30    20, 20, 30, 40
Spare flops by clock                        core_clk 26,      core_clk 28,
                                            rx_clk 4          hclk 2
Spares of the routed level's cells          330 of 38,323     430 of 51,296
                                            (0.86%)           (0.84%)
Spares of the placed level's cells          330 of 36,907     430 of 47,000
(floorplan check)                           (0.89%)           (0.91%)
Inputs tied, outputs open                   735, 270          970, 360
Spare flops on their domain's chain         30 of 30          30 of 30
Farthest logic cell from an AOI22, OAI22    30.3, 28.6 um     81.8, 81.0 um
Farthest logic cell from an INV, NAND2      30.1, 29.2 um     81.9, 82.6 um
Farthest logic cell from a NOR2, XOR2, BUF  28.5, 32.2,       82.2, 82.9,
                                            30.7 um           82.6 um
Farthest logic cell from a flop             30.2 um           94.4 um (strip
                                                              left out)
South strip, farthest from each gate kind   --                55.1 to 56.7 um
Reference change, distinct spares in 25 um  --                20 of 20
Spare report                                PASS              FAIL, 1 miss
Floorplan check                             PASS              PASS
=========================================== ================= =================

At the top every gate of the reference change was found within 11.3 um of its
register, and the shared gates within 4.0 um:

.. code-block:: text

   spares: reference u_ahb.ctrl_lane_en[0] at (219.5, 233.1): aoi22 spare_02_aoi22_2 10.7 um, inv spare_02_inv_0 10.3 um
   spares: reference u_ahb.ctrl_lane_en[7] at (230.8, 229.1): oai22 spare_03_oai22_2 4.9 um
   spares: PASS reference change, distinct spares within 25 um     20 of 20   (target 20 gates, 8 AOI/OAI)

The top fails one item:

.. code-block:: text

   spares: FAIL gate-only groups outside the south strip                1   (target 0)
   spares: gate-only groups outside the strip: 07

Group 07 stands at the foot of the spine (242.7, 1.6), west of the keep-out
and not under a lane, where core_clk does reach. Either it gets its flops or
it moves under a lane. The farthest logic cell from a gate spare at the top is
about 82 um away, at (286.7, 41.7) above the keep-out, where the nearest
groups stand at y = 81.7 um and in the strip.

Run spares-top-1 failed three items. Besides group 07, two groups with
core_clk flops stood in the strip under lanes 1 and 5, and its placed DEF
held 474 spares against 470 for 1% of its 47,031 cells (the routed one was at
0.86%). Neither is left in spares-top-2.

In run spares-scratch the top had two groups beside the registers, and the
report failed with 18 of 20 gates: the change needs ten INV, and two groups
hold eight. At least three groups must stand within 25 um of the registers.

Faults
------

``make spare-report-fault`` expects three failures. On the lane of run
spares-lane-1 and the final top of run spares-top-2 it gave:

- a missing layout: ``spares: missing input: SPARE_DEF
  build/ulc_lane/missing.def can't be read``
- the routed lane with the tie taken off one AOI22 input (``sed`` on the
  DEF's nets): ``spares: FAIL spare inputs on a tie cell 734 of 735``, with
  ``untied: spare_00_aoi22_0/A1``
- the routed top with the 110 spares within 40 um of the registers moved
  away (``scripts/spare_fault.py``): ``spares: FAIL reference change,
  distinct spares within 25 um 0 of 20``, where the top itself finds 20

``make check-floorplan-fault`` now also writes the placed lane with one spare
AOI22 input off its tie (``--untie-spare``) and expects the check to fail. On
the lane of run spares-lane-1:

.. code-block:: text

   check_floorplan: FAIL spare ties: 734 of 735 inputs on a tie cell, 0 gate outputs loaded: spare_00_aoi22_0/A1
   check_floorplan: FAIL with 1 failures

Not checked
-----------

- The report does not see dont_touch, which a DEF does not carry.
- A spare flop's chain is judged by its two neighbours, not by every flop of
  the chain.
