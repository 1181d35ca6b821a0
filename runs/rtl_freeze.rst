RTL freeze
==========

The RTL is frozen at commit ``384edf9``. From here on an RTL change needs a
reason from a report, a review row or a failing test, and the run record that
gives it.

The last changes before the freeze each came from a run:

======================================== ======================================================
Change                                   Reason
======================================== ======================================================
RTL assertions armed at the first reset  Lane sign-off, gatesim: 16 of 16 items failed from
(commit ``8e00df5``)                     random start states at 0 ns (``top_synth.sv:848``),
                                         before any reset had acted
Elastic buffer bound judged only while   Testbench run ``test=lane_enable``: the occupancy
the lane is started in time (commit      assertion fired 45 ns after lane 7's enable bit was
``384edf9``)                             cleared, while the lane filled its buffer as the
                                         specification says it must
======================================== ======================================================

Both changes touch assertions only. Synthesis gives the same lane netlist from
the RTL before and after them, so the routed lane of run lane-signoff-4 stands.

After the freeze
----------------

One RTL change came after the freeze. The occupancy check of the elastic
buffer moved into the buffer, with the lane's ``blk_ready`` and ``blk_start``
as its inputs (commit ``ffc7e08``). Sign-off reads the RTL with its hierarchy
kept, and its rtl check stopped on the lane's reference into the buffer:

.. code-block:: text

   rtl/ulc_lane.sv:372:14: error: hierarchical reference across preserved module boundary

This change too leaves the lane's netlist as it was. Run lane-signoff-5
passes on it.

At the freeze the function checks gave these figures from sign-off's own runs
on the RTL of ``384edf9``, except the lane's mutants, which come from run
lane-signoff-4 on the RTL before the last assertion change:

============================ =============== =============== ===============
Figure                       Top             Lane            Limit
============================ =============== =============== ===============
Lines covered                99.0%           97.8%           90%
Branches covered             98.5%           94.3%           90%
Mutants caught, all          29 of 30        27 of 30        26 of 30
Mutants caught, control      17 of 20        14 of 20        14 of 20
Testbench runs               10, all pass    10, all pass    at most 12
============================ =============== =============== ===============

The top's coverage has four written exclusions in its sign-off configuration.
The surviving mutants, and why no port shows them within the specification,
are listed in the testbench's notes. Coverage runs in CI from the freeze on.

The outline of each level, derived from its utilization target and the frozen
netlist, is in the specification and plan, section Outlines at RTL freeze:
10,769 um^2 for the lane and 139,037 um^2 for the top.

Later tests against the frozen RTL
----------------------------------

The directed tests of review rows R16 and R18 and of the core reset that meets
a waiting write (``function_tests.rst``) all pass on the RTL of ``ffc7e08``,
and none called for an RTL change. The reset race was settled in the
interface specification and the reference model, which now allow OKAY or
ERROR for that write. A probe beyond the lane testbench's runs found that the
elastic buffer's occupancy assertion fires for a single start 34 to 49 cycles
late, where the buffer does not yet overflow. That start is beyond what the
top may do, so the assertion stays as frozen, and the fault is listed in
``signoff/pending`` with its proposed fix.

Release 1.3: release 1.2's change in the sources
------------------------------------------------

Release 1.2 made its change as patches on a copy of the RTL, the testbench and
the model, and as an ECO on release 1.1's routed top. Release 1.3 rebuilds from
RTL, so both patches are now in the sources, as post-freeze changes:

=========================== ======================================= ======================
File                        Change                                  Reason
=========================== ======================================= ======================
``rtl/top_ahb.sv``          ``CTRL.lane_en`` resets to 0x00         review row R23
``rtl/lane_ebuf.sv``        the occupancy assertion is judged again review row R24, lane
                            only at a rise of ``blk_ready`` with 12 runs ``hold=34`` to
                            or fewer entries                        ``49`` failing
``model/ulc_model.py``,     the model's reset value of ``lane_en``  review row R23
``model/test_model.py``
``tb/``                     enables by CTRL where runs rely on      review row R23
                            lanes, the run ``lane_reset`` and
                            ``+expect_overflow`` (from the lock)
=========================== ======================================= ======================

The lane's change is an assertion, so the synthesized lane is the same as
release 1.1's byte for byte (``make check-sources``).

Release 1.3: the late-start assertion
-------------------------------------

One more post-freeze change comes with release 1.3, in
``rtl/lane_ebuf.sv`` (commit ``9e2131b``). Its reasons are the lane
testbench's runs ``hold=36`` and ``hold=40``, which stopped on the
occupancy assertion with release 1.2's RTL although the buffer absorbed the
start, and review row S5, which asks that the assertion stay quiet for every
start that the buffer absorbs. The assertion is now judged again only when
``blk_ready`` rises with the buffer empty, rather than with 12 or fewer
entries. The record is ``late_start.rst``.

The change touches the assertion only. The lane synthesized from it
(``make synth-lane``) is byte for byte equal to release 1.1's lane netlist
(sha256 ``cee9a2d8...9d045d76`` for both).

Release 1.5: release 1.4's change in the sources
------------------------------------------------

Release 1.4 made STATUS bit 21 ("lanes joined") as a metal-only change on
release 1.3's routed top, with its RTL and testbench changes as patches on a
copy. Release 1.5 rebuilds the top from RTL, so both patches are now in the
sources, as post-freeze changes whose reason is release 1.4's metal-only
change:

=========================== ============================================ =========================
File                        Change                                       Reason
=========================== ============================================ =========================
``rtl/top_ahb.sv``          the core_clk register ``lanes_joined``,      release 1.4's metal-only
                            cleared by the core reset, read as STATUS    change (STATUS bit 21,
                            bit 21                                       lanes joined)
``rtl/ulc_top.sv``          the scheduler's ``joined`` vector into       the same
                            ``top_ahb``
``tb/``                     bit 21 checked in every STATUS read, and     the same
                            the run ``lanes_joined`` (from the lock)
``tests/boot/boot_tb.sv``   the bit's pulse beyond the tolerance, the    the same
                            two-read rule, and the bit at every
                            core_clk edge through a core reset
=========================== ============================================ =========================

``make check-sources`` holds ``rtl/``, ``tb/``, ``model/`` and ``tests/boot/``
to the patched copy of release 1.4 (commit ``29eb4d9``) file for file, and the
lane to release 1.3 (commit ``4135594``), whose RTL the change leaves alone:

.. code-block:: text

   check_sources: PASS 46 files in rtl tb model tests/boot equal the patched copy of 29eb4d9, but for those allowed
   check-sources: build/ulc_lane/synth/synth.v equals build/check_sources/lane_4135594/build/ulc_lane/synth/synth.v, 249741 lines
   check-sources: built df9008eb29fde40d0e74bc6a4a9485dcf6171ef5c0ac62077f232f7172bcd6b1  build/ulc_lane/final.def
   check-sources: built 180ab8159cdc7b93fdde3382337fd9361ac9ab4e424f40a36d1fc4813fb8f020  build/ulc_lane/final.v
   check-sources: the routed lane's DEF and netlist equal release 1.3's, byte for byte

The routed lane's sums are those of release 1.3's release run
(make-signoff-4). For this run the lane was rebuilt from its floorplan at four
threads, after the spare settings that both levels share moved into
``flow/common/spares.tcl``, and its floorplan, placement, parasitics and
abstract views also equal release 1.3's byte for byte, as does the top's
placement of release 1.3's netlist with its spare groups. The synthesized lane
has sha256 ``cee9a2d8...9d045d76``, as in release 1.3. ``make
check-sources-fault`` shows each of the three comparisons failing on a changed
line, cell and digit.

The tests of bit 21 move with it. ``lanes_joined`` is now a run of the top's
sign-off bench (24 of 24 items pass in sign-off's bench check, with 12 runs),
and ``make signoff`` runs the boot bench beyond the tolerance (``make
sim-lanes-joined``) and the 14 mutants of the bit's lines (``make
sim-lanes-joined-mutants``, 14 caught, four of them by the boot runs alone)
among its own checks. ``make sim-lanes-joined-fault`` shows the three bit-21
checks failing on a copy with the bit stuck at 0. These are one-off runs on
the sources before any release 1.5 layout, not a release run. The top's whole
sign-off with the new run, and CI's length without release 1.4's patched
bench, were not run here.

Release 1.6
-----------

Three faults of release 1.5 at the top's ports changed the RTL of the top
after the freeze, each with a bench run that fails on release 1.5 (review rows
V1 to V3):

==================== ==================================== ==================================================
File                 Change                               Failing run on release 1.5 (commit ``c4f63a2``)
==================== ==================================== ==================================================
``top_ahb.sv``       the core side's armed flag to hclk   ``test=reset_read``: a CTRL read cut by hresetn
                     through its own synchronizer; hclk   ends with OKAY and 0x00001234, TAP_WI's value
                     takes an acknowledge only while it
                     sees it
``top_hist.sv``      each set's lap in bit 63 of its      ``test=early_errors``: the own sums of block 256
                     SRAM words, checked in the head      change, since the burst 11 cycles after its block
                     word against the window w - 247 to   took the records of the frame before
                     w + 8
``top_sched.sv``,    a block count that goes on at the    ``test=idle_lap``: the burst of block 280 adds the
``top_chain.sv``,    block rate while no lane is joined,  local sum of block 24, stored a frame before
``ulc_top.sv``       which both lap windows follow
==================== ==================================== ==================================================

The first form of the history change held the laps in 256 flops with a
32-to-1 select per lane, and its global route overflowed by 130 tracks (run
top-1) against 80 for release 1.5's RTL on the same flow (run top15-gr); the
lap moved into the SRAM word, which the record leaves at zero (run top-2, 105
tracks). ``make sim-repairs`` runs the three runs on ``rtl/`` and on release
1.5's RTL and fails unless each passes on the first and fails with a bench
failure on the second; with ``REPAIR_RELEASE=HEAD`` it failed on all three, as
it must. ``make check-sources`` lists the five RTL files and the bench's
changed files as allowed to differ from release 1.4's patched copy. The lane's
sources are unchanged.

Two cases that release 1.6 left wrong at the top's ports changed the RTL of
the top again, each with a bench run that fails on release 1.6 (review rows
V4 and V5, commit ``69d0df1``):

==================== ==================================== ==================================================
File                 Change                               Failing run on release 1.6 (commit ``60ee064``)
==================== ==================================== ==================================================
``top_ahb.sv``,      the handshake's core side takes the  ``test=short_reset_read``: a CTRL read cut by a
``ulc_top.sv``       stretched core reset                 3-cycle core reset ends with OKAY and 0x00001234,
                                                          TAP_WI's value
``top_hist.sv``      the error window's top at the block  ``test=late_errors``: the first burst, 8,640 cycles
                     after w, so the window runs from     after its block, is skipped and sets STICKY bit 20
                     w - 254 to w + 1
==================== ==================================== ==================================================

``make check-sources`` already lists these files as allowed to differ from
release 1.4's patched copy, and the lane's sources are unchanged.
