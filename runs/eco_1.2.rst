ECO of release 1.2
==================

Release 1.2 changes the function of release 1.1 (commit ``892652c``) by an ECO
on its routed top. ``CTRL.lane_en`` resets to 0x00 instead of 0xFF, so no lane
takes part in a sum, an update or a sticky event until software sets its bit,
and the lane's occupancy assertion is judged again only when ``blk_ready``
rises with 12 or fewer entries. The RTL and the scripts of release 1.1 stay as
they are, and ``make signoff`` still builds its databases, which are the ECO's
start. The changes live in two patches that make applies to a copy of the
sources under ``build/eco/src``:

================== ==========================================================
Patch              Change
================== ==========================================================
``eco/rtl.patch``  ``u_ahb.ctrl_lane_en`` resets to 0, and the lane's
                   occupancy assertion is armed again at a rise of
                   ``blk_ready`` with 12 or fewer entries
``eco/test.patch`` the bench writes ``CTRL`` wherever a run relies on
                   enabled lanes, the new run lane_reset, the lane bench's
                   ``+expect_overflow``, and the model's reset value
================== ==========================================================

The steps and their make targets:

1. ``make eco-sources`` copies the sources and applies both patches without
   fuzz.
2. ``make eco-synth`` synthesizes the patched lane and top with the frozen
   synthesis script and settings, run from the copy as its root. The patched
   lane's netlist equals release 1.1's byte for byte (249,741 lines), since the
   lane patch changes only an assertion. The top's netlist
   (``build/eco/ulc_top/synth/synth.v``) is ``files.synth`` of the top's ECO
   sign-off.
3. ``make eco-cones`` finds the registers whose next state changes and the
   cells that their new cones need (``scripts/eco_cones.py``).
4. ``make top-eco`` runs the ECO on release 1.1's routed top after its
   recovery stage: ``flow/top/eco_place.tcl`` to the global routes,
   ``flow/top/eco_route.tcl`` to detailed routing and fill, and
   ``flow/top/eco_final.tcl`` for the netlist, DEF and SPEF, then the GDS.
5. ``make lane-eco`` writes the lane's DEF again from release 1.1's
   (``flow/lane/eco.tcl``), since the lane does not change.

The changed registers
---------------------

Synthesis gives the patched top 41,509 cells against 41,543 in release 1.1,
with its logic mapped afresh across the design, so the netlists cannot be
compared gate by gate. ``eco_cones.py`` reads the routed netlist of release
1.1 and the patched synthesis with the kit's Liberty functions, sets the same
8,192 random states at every register output, port and macro pin of both
(a third with even bits, a third sparse and a third dense, so that rare terms
are set), holds ``scan_en`` at 0, and compares the next state of each of the
12,129 registers, which keep their names:

.. code-block:: text

   eco_cones: 58376 and 41509 cells, 12129 and 12129 registers
   eco_cones: 8 registers whose next state differs, over 8192 random states
   eco_cones: 22 of 23 routed nets with the random bits of _017875_ not proved equal to it
   eco_cones: 4 of 23 routed nets with the random bits of _017557_ not proved equal to it
   eco_cones: 43 cells in the new cones, 11 of them computing what the routed design lacks
   eco_cones: 21 functions read from the routed design

The eight registers are ``u_ahb.ctrl_lane_en[0]`` to ``[7]``, and no other
changes. Their fan-in cones in the patched synthesis hold 43 cells. The cones
are walked back from the registers' D pins, and a net whose function the
routed top already carries is read there instead of being built again: a
routed net with the same random bits is taken only after it is proved equal
over every value of its inputs (at most 19 here), and a register or port ends
the walk. That leaves 11 cells to add, eight AO33 and OAI22 gates, one per
register, that load the new data or clear the bit in reset, and the decode
and reset terms before them. ``make eco-cones-fault`` shows the search failing
when it is given release 1.1's own synthesis, where nothing changes.

The routed nets read by the cones are the eight registers' own outputs, eight
bits of ``req_wdata``, the CTRL write decode, the bus handshake term and the
core reset with ``test_mode``, of which the stage takes the copy nearest the
registers with no wire above M5.

Placement and routing
---------------------

The stage locks the 52,208 placed cells of release 1.1 and puts each new cell
over a run of abutting fillers exactly its width, the run nearest the pins
that it connects, so no cell moves and no new filler is needed. It removed 54
fillers.

========================== ============= ===================== ===============
Cell                       Kind          Place, um             From its target
========================== ============= ===================== ===============
eco049300, 049302 to 307   AO33x2        232.5 to 237.9,       0.1 to 0.5 um
                                         217.1 to 221.1
eco049301                  OAI22x1       233.280 221.130       0.0 um
eco049290                  OR2x2         236.412 218.700       0.1 um
eco049294                  OR2x2         210.060 220.860       0.1 um
eco049291                  INVx1         236.142 219.780       0.6 um
eco_hold_u_lane6_rx_rst_n  BUFx2         495.072 2.700         1.4 um
eco_hold_u_lane7_rx_rst_n  BUFx2         550.152 2.700         1.6 um
========================== ============= ===================== ===============

The two buffers are repairs. Flat timing of release 1.1 in the shift mode at
FF (run flat-timing-1, ``runs/flat_timing.rst``) found the tester's
``rx7_rst_n`` reaching the first stage of lane 7's converter reset
synchronizer 0.8 ps inside its hold time, and lane 6's with 2.0 ps to spare,
because those lanes' core clock leaves arrive latest. The stage puts one
``BUFx2`` ahead of each lane's ``rx_rst_n`` pin, beside the pin.

The stage then takes the wires off the 44 nets whose pins changed (the new
nets, the routed nets that gain a load, the registers' old D nets and the two
reset nets), routes them again incrementally with global routes on M2 to M5,
and routes in detail. The global route stored no new congestion marker, the
router ended with 0 violations and 0 antenna violations, and no filler had
to be added. The whole stage takes about a minute on 4 threads.

Timing was judged on the global routes before detailed routing. Estimated
there, the whole design reads the same as release 1.1 estimated the same way
(setup -48.0 ps at SS and hold +0.9 ps at FF, the estimate's known pessimism
against +10.0 and +12.5 ps extracted), and the paths through the new cells
had ample margin:

============ ==================== ====================
Scene        Setup through the    Hold through the
             new cells, ps        new cells, ps
============ ==================== ====================
func, SS     +499.4               +79.3
func, FF     +705.5               +35.8
shift, SS    +7463.5              +79.3
shift, FF    +7696.2              +35.8
============ ==================== ====================

Timing before and after
-----------------------

The layout's own report on the extracted wires, at the end of release 1.1's
final stage and of the ECO's, in ps:

============ ================ ================ ================ ================
Scene        Setup, 1.1       Setup, 1.2       Hold, 1.1        Hold, 1.2
============ ================ ================ ================ ================
func, SS     +10.0            +10.0            +31.5            +31.5
func, FF     +219.0           +219.0           +12.5            +12.5
shift, SS    +2544.4          +2544.4          +21.3            +21.3
shift, FF    +2708.8          +2708.8          +12.5            +12.5
============ ================ ================ ================ ================

Flat, with the routed lane in all eight places (``make top-reports``), release
1.1 from run flat-timing-1 and release 1.2 from the ECO'd top of this layout,
which make-signoff-3 rebuilt byte for byte, in ps:

===== ====== ============== ============== ============== ==============
Mode  Corner Setup, 1.1     Setup, 1.2     Hold, 1.1      Hold, 1.2
===== ====== ============== ============== ============== ==============
func  SS     +10.0          +10.0          +27.7          +27.7
func  TT     +189.6         +189.6         +15.7          +15.7
func  FF     +246.2         +246.3         +0.6           +0.6
shift SS     +2520.9        +2520.9        +27.7          +27.7
shift TT     +2627.0        +2626.4        +7.3           +15.7
shift FF     +2689.4        +2689.4        -0.8           +8.5
===== ====== ============== ============== ============== ==============

The worst hold across a lane boundary in shift rose from +28.6, +7.3 and -0.8
ps at SS, TT and FF to +38.2, +17.7 and +8.5 ps with the two buffers. Every
flat figure of the shipped top is at or above 0.

The frozen table
----------------

Sign-off compares the ECO'd top with release 1.1's routed DEF. The figures of
its frozen check on this layout:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   figures: cells_added=13 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=48
   goals: cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_added 13 (at most 45)

Ports, pins, pin order, outline, placement and the clock tree are unchanged,
and so are M7 with the grid's M7 straps, the V6 cuts and every layer above.
Sign-off counts no cell without signal pins, so the 54 removed fillers appear
neither under ``cells_removed`` nor in ``except``, where a name that matches
no change fails the check. It counts 48 rerouted nets against the stage's 44,
since the detailed router also moved four neighbours' wires.

M6 is not kept, though the table should keep it with M7. Five of the rerouted
nets (``_017414_``, ``_017582_``, ``_017783_``, ``eco_net017872`` and
``net5463``) get a via from M5 and a short M6 segment from the detailed router
in the north band's foot, where the ``CTRL.lane_en`` registers sit and where
the top is most congested (review row R6), although their global routes end
on M5. It is listed in ``signoff/pending`` as ``top_eco_frozen_m6``.

The lane's configuration keeps every item and all 20 layers, and starts from
release 1.1's routed DEF. Sign-off refuses a start equal to the final layout
byte for byte, so ``make lane-eco`` reads that DEF into the router's database
and writes it again. The copy lists the converter capture region's cells in
another order and is otherwise the same file, and the frozen check passes 28
of 28 items on it.

Equivalence
-----------

Sign-off's equiv compares the routed ECO netlist with the patched synthesis,
and its rtl check with the patched RTL; in make-signoff-3
equiv proved every one of the 12,129 registers, 143 outputs and 2,284 macro
inputs equal to the patched synthesis, and rtl proved 11,491 of 12,133
registers and every output and macro input equal to the patched RTL, the rest
resting on its random runs as sign-off does for restructured logic. Both
passed.

The project's own proof of the routed ECO netlist against the patched RTL,
with ``scan_en`` low, is ``make eq-top-final`` on the shipped top, and it
passed in make-signoff-3. It reads the patched synthesis's hints, and its copy
of the netlist gives the eight changed registers the names that the patched
synthesis gives them. The routed top keeps release 1.1's instances, whose
names end in the cell type that synthesis inferred for a register set in
reset (``u_ahb.ctrl_lane_en[0]$_SDFFE_PP1P_``), where the patched synthesis
has one cleared in reset (``..._PP0P_``). With release 1.1's hints and names
the proof ended without an answer after 737 s, and with the patched hints
alone after 719 s. The renaming is the sed script that the cone search writes
(``build/ulc_top_eco/proof_names.sed``), applied to the proof's copy only.

What failed on the way
----------------------

- The first cone search read a routed net wherever its 8,192 random bits
  (all even then) matched, without a proof. One cone input, the CTRL write
  decode or the core reset (a function of 19 inputs), matched a copy of the
  core reset alone (3 inputs), which differs only when a CTRL write arrives,
  too rare for even bits. Sign-off's equiv failed on
  ``u_ahb.ctrl_lane_en[1]``. The search now proves each routed net that it
  reads and uses sparse and dense bits as well.
- With global routes on M2 to M5, the detailed router still took five nets
  onto M6. With global routes on M2 to M4 it took one of them to M7 as well,
  and with the router's top layer set to M5 on the routed top it broke 20,689
  rules, and 74,788 once the other nets' guides were cleared. A route of the
  changed nets alone, with every other net held as fixed shapes, was not
  tried.
- The lane's frozen check refused release 1.1's DEF as the final layout
  (``frozen.start is the final layout itself``), for a byte-for-byte copy as
  well, and could not read the routed database as a start, whose schema is
  newer than its router reads.
- Adding the three directed tests as runs of their own gave the bench 13 runs
  against sign-off's 12 and 40.8 s of simulation against 40 s. They are one
  run, lane_reset (``runs/eco_tests.rst``).

Not done
--------

- ``flow/top/eco_final.tcl`` repeats 30 lines of ``flow/top/final.tcl``, whose
  database name the ECO folder now links, so the release's script could
  write the ECO'd top's views itself. ``scripts/eco_cones.py`` and
  ``scripts/eco_synth_changes.py`` each read the kit's Liberty functions and
  evaluate a netlist on random states. Neither was merged after the release
  run, so that release 1.2's commit stays the one signed off.
- The four-state, scan and equivalence checks ran on the ECO'd top; the hold
  buffers of the ECO'd top were not counted again by class
  (``make hold-classes-top`` reads release 1.1's top).
