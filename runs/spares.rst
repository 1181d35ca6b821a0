Spare cells in both levels
==========================

Runs spares-lane-2 and spares-top-2 built the lane and then the top from
synthesis to hand-off (``make lane-handoff top-handoff THREADS=4``) with the
spare groups of the plan's section Spare cells, on commit ``f25e4e4`` and the
spare commits. The reference is a build of the same sources without spares,
made by the same targets on the same machine. Its stages read the same RTL,
constraints and scripts, apart from the spares. The lane's synthesized
netlist is identical in both. The top's differs, because its synthesis reads
the lane's timing view, which the lane's new placement changes. Both columns
give the flow's own figures from the stage logs, not sign-off's.

Runs spares-lane-1 and spares-top-1 were the same build on the commit before
the lane's converter reset kept its hold check in the lane's views. They gave
the same spares and placements, and are not recorded further.

Spares placed
-------------

The placement logs give the groups and their share of each level's cells:

.. code-block:: text

   spares: 15 groups, 1 grid points without room, aoi22 60, oai22 60, inv 60, nand2 30, nor2 30, xor2 15, buf 15, flop 30, tie 30
   spares: 330 spare cells, 0.91% of the level's 36327 cells
   spares: 20 groups, 22 grid points without room, aoi22 80, oai22 80, inv 80, nand2 40, nor2 40, xor2 20, buf 20, flop 30, tie 40
   spares: 430 spare cells, 0.94% of the level's 45584 cells

The first try at the top put two grid groups with ``core_clk`` flops into
the strip under the lanes, because the lowest grid row lay 10 um above the
core's foot and its points moved into the strip to find room. That gave 474
cells (1.04%). The strip is now blocked for the grid once its own gate-only
groups are placed, and the count fell to 430.

The final DEF and netlist of both levels still hold every spare. A count of
the instances in ``final.def`` gives the same kinds as above, every gate input
and flop D on a tie net of its own group, every gate output open, and every
spare flop in the chain list of its clock:

============ ======= ======= ======================================
Level        Groups  Cells   Flops by chain
============ ======= ======= ======================================
Lane         15      330     4 on ``rx_clk``, 26 on ``core_clk``
Top          20      430     2 on ``hclk``, 28 on ``core_clk``
============ ======= ======= ======================================

Release 1.2's change, 7 AOI22, 1 OAI22, 2 NOR2 and 10 INV around the eight
``CTRL.lane_en`` registers, finds distinct spares within 11.5 um of its
registers in the top's final DEF, against the criterion of 25 um.

Effect on the layout
--------------------

==================================== ================ ================ ================ ================
Figure                               Lane, reference  Lane, spares     Top, reference   Top, spares
==================================== ================ ================ ================ ================
Cells after placement                36,617           36,907           46,986           47,000
Setup at placement, SS (ps)          +25.2            +29.3            +56.3            +52.7
Setup at global route, SS (ps)       +9.2             +8.1             +12.5            +10.3
Hold at global route, FF (ps)        +10.1            +10.0            +8.4             +2.5
Global-route overflow, top           --               --               49 tracks on 37  26 tracks on 19
                                                                       edges            edges
Hold buffers inserted                745              746              3,496            2,208
Final setup, SS (ps)                 +10.0            +10.0            +10.1            +10.2
Final hold, FF (ps)                  +10.1            +9.3             +12.1            +12.4
Final cells                          37,860           38,323           52,476           51,158
Final cell area (um2)                6,357.9          6,383.3          8,524.6          8,473.8
Power at TT (mW)                     136.14           136.80           134.62           135.46
SLVT share                           5.8%             5.7%             1.4%             0.9%
==================================== ================ ================ ================ ================

The lane gains 330 cells at placement, 25 um2 of final cell area and
0.66 mW. Its slack, its global route (no overflow left in either) and its
hold buffers move no more than between two placements. Its tightest gcell
is the same in both runs, at 93% of capacity.

The top gains 14 cells at placement. Its overflow, hold buffers and final
cell count fell. The top's synthesis and the lanes' views both differ from
the reference, and the spares change the legalized placement and the scan
order, so these differences cannot be put down to the spares. The top's hold
at FF after global route was +2.5 ps before the routed repair, and the
final hold is +12.4 ps. In the congestion map of the placed top, the groups
in the band sit at its middle, above the overflowing foot.

The history channels beside the upper SRAMs fill to 50.7% and 34.2% at
placement, against 44.9% and 29.6% in the reference. Two grid groups lie in
each of the two channels (about 5.5 um2 of cells each), so most of the rise
comes from the different placement. The channels were sized for 45%.

Checks
------

On the levels of these runs:

======================================================= ==========================================
Check                                                   Result
======================================================= ==========================================
``make check-floorplan`` (lane, placed)                 PASS
``make eq-lane`` (placed lane against RTL)              EQUIVALENT, exit 0
``make early-lane``                                     SIGNOFF PARTIAL, every run check passed
``make check-floorplan-top`` (top, placed)              PASS
``make check-scan-lane`` on the lane's ``final.v``      PASS, 2 chains, flush and pattern
``make check-scan-top`` on both ``final.v``             PASS, 18 chains, flush and pattern
Lane sign-off ``structure``, ``equiv``, ``crossings``,  PASS each
``electrical``, ``placement``, ``clocks``
Lane sign-off ``slack``                                 PASS, setup +13.2 ps, hold +9.1 ps
Top sign-off ``structure``, ``equiv``, ``crossings``,   PASS each
``electrical``, ``placement``
Top sign-off ``slack``                                  PASS, setup +17.1 ps, hold +12.3 ps
Lane sign-off ``power``                                 PASS, 14.46 mW on the workload
Lane sign-off ``drc``                                   PASS, on 36 of the lane's 126 windows
======================================================= ==========================================

Each sign-off check ran alone (``signoff run signoff/ulc_lane.toml --only
CHECK -j 4``, and the same for the top). Release 1.2's lane had +14.0 ps of
setup and +9.8 ps of hold at sign-off, and its top +12.5 ps and +12.2 ps.
Its lane drew 14.47 mW on the same workload.

The lane's equivalence proof drops no spare. The spare gates have no load
and the spare flops feed only the scan inputs of the next flops, so with
``scan_en`` held low none of them reaches an output. Sign-off's ``equiv``
compares the final netlist with the synthesized one, which has no spares,
and passes on both levels for the same reason.

The router's repair warns at every stage after placement that the spare
ties hold too many pins and leaves them, since they are dont_touch. Each tie
drives up to 25 inputs. Neither Liberty nor the constraints limit fanout,
and ``electrical`` passes.

Not run: ``lvs``, ``ir`` and ``gatesim`` at either level, and ``drc`` at
the top. The lane's ``drc`` ran on the windows that the check draws by
default, not on the whole lane.
