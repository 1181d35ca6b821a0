==========================
Late start of a lane (1.3)
==========================

Release 1.2 bounded a single late block start at 49 cycles beyond the
scheduler's 7, on the premise that the elastic buffer first overflows at 50.
The runs of releases 1.1 and 1.2 overflowed from 44, and holds of 36 and 40,
which the buffer absorbs, stopped on the occupancy assertion. Release 1.3
derives the lane's tolerance, changes the assertion, and checks both in the
lane testbench and in a new top-level boot run.

Derivation
==========

The specification and plan, section Elastic buffer, gives the derivation. In
steady traffic the lane reads the last sample of a block 2 + f cycles after
its write, where f (0 < f <= 1) is the time to the next core edge, and takes
its next sample 24 + H cycles later for a hold of H. The write side sees the
read pointer as it stood at its previous write, so the 17th sample after the
block's last one overflows unless the lane has taken a sample by the write of
the 16th, 16 x 4.3233 = 69.17 cycles after it. A hold is absorbed when
26 + f + H < 69.17. The tolerance is therefore 42 cycles. A hold of 43
overflows for f above 0.17, and a hold of 44 at every phase.

A trace of the lane at a core period of 0.9412865 ns (f = 0.18) shows the
margin. With a hold of 42 the block's last sample is written at 948.181 ns and
read at 950.229 ns, the lane reads again at 1012.354 ns, and the 16th sample
is written at 1013.285 ns, so the write side sees the read pointer move. With
a hold of 43 the lane reads again at 1013.295 ns and the 17th write is
refused::

  DBG 1013.285 W wr=23 rdrx=8 rd=8 occrx=15 full=0
  DBG 1017.354 W wr=24 rdrx=8 rd=13 occrx=16 full=1
  BENCH FAIL hold=43 at 1021.766 ns (cycle 1085): the elastic buffer overflowed after 17 blocks, hold 43 cycles

The trace came from a scratch copy of ``lane_ebuf.sv`` with display
statements, and is not part of any make target.

Change
======

The occupancy assertion is now judged again only when ``blk_ready`` rises
with the buffer empty. In steady traffic the lane waits for the last sample
of each block, so the buffer is empty at every rise of ``blk_ready`` and the
assertion stays armed. After a start that lies beyond the 12-entry bound, the
backlog takes about 11 blocks to drain, and the assertion stays off until
then. After a hold of 42, ``blk_ready`` rose with 9, 8, 7, 6, 5, 4, 4, 3, 2
and 1 entries in the ten blocks after the late one, and the assertion was
armed again at the eleventh. The synthesized lane (``make synth-lane``) is
byte for byte equal to release 1.1's lane netlist. ``make check-sources`` on
commit ``a9f85e2`` passes: ``rtl/lane_ebuf.sv`` differs from release 1.2's
patched copy as its allowed list permits, every other file of ``rtl/``,
``tb/`` and ``model/`` is equal, and the lane synthesized from the branch
equals release 1.1's lane synthesized in its own tree (249,741 lines).

Runs
====

Run late-start-1 is ``make sim-late-start`` on commit ``bb3d0f5``, in the
simulator, four-state, seed 1, about 23 s of wall time. Every one of its 13
runs passed:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Run
     - Result, release 1.3
     - Release 1.2
   * - ``sim-lane-hold-28``, ``29``, ``34``
     - BENCH PASS
     - pass
   * - ``sim-lane-hold-36``, ``40``
     - BENCH PASS
     - assertion
   * - ``sim-lane-hold-42``
     - BENCH PASS
     - assertion
   * - ``sim-lane-worst-phase``
     - Hold 42 at 0.941600 ns (f = 0.51), BENCH PASS
     - --
   * - ``sim-lane-overflow``
     - Hold 43 at 0.941600 ns with ``+expect_overflow``, overflow at
       1021.2 ns and the lane down, BENCH PASS
     - --
   * - ``sim-lane-never-start``
     - BENCH PASS
     - pass
   * - ``sim-lane-phases``
     - Hold 42 passes at 90 of 90 phases, hold 43 overflows at 79 of 90
       and passes at 11
     - --
   * - ``sim-boot``
     - BENCH PASS, the assertion quiet
     - assertion in all eight lanes
   * - ``sim-boot-fault``
     - Fails as it must
     - --
   * - ``sim-occupancy-fault``
     - Fails on ``a_occupancy`` as it must
     - --

Run late-start-2 repeated it on commit ``50db508``, after the boot bench
moved to ``tests/boot`` and the branch took in the sources check of release
1.3, and all 13 runs passed again.

The phases are those of block 16 against the converter clock. The lane
testbench has no random choices, so the seed does not change a run (seeds 1,
2, 3 and 7 gave the same result for a hold of 43). The phase is set instead
with ``+period_ns``: 90 core periods from 0.941176 ns in steps of 22.1 fs move
block 16 over about two core periods of phase. This also slows the core by up
to 0.21%, which moves the 69.17 cycles of the derivation by up to 0.14 cycles.
At the default period of 0.941176 ns f is 0.06, so a hold of 43 passes
there, which is why the overflow runs use 0.941600 ns.

A scratch sweep of every hold from 28 to 43 at the same 90 phases on commit
``9e2131b`` (run late-start-sweep-1) passed every hold from 28 to 42 at every
phase, and the hold of 43 overflowed at 79 phases. On release 1.2's RTL a
sweep of holds 39 to 43 at the same phases (run late-start-sweep-rel12)
stopped on the assertion for 39 to 42 at every phase, and the hold of 43
overflowed at 79 phases and stopped on the assertion at the other 11.

Boot run
--------

``tests/boot/boot_tb.sv`` is a top-level testbench that reuses the locked
bench's converter tiles and bus master, since the locked benches' plusargs
cannot time an enable against a lane's ``blk_ready``. It stands outside
``tb/`` because ``make check-sources`` holds ``tb/`` to release 1.2's
patched copy file for file. It waits until
all eight lanes hold block 0 with no lane enabled, writes ``lane_en`` a set
number of core cycles later, and measures each lane's start against its
``blk_ready`` as the lane testbench counts its hold. At frame 0 the lanes are
started 40 to 42 cycles late and must join at once, be started in each of
blocks 0 to 40 with no overflow, and leave STICKY clear. They are then
disabled, go down without a sticky bit, and at frame 1 are started 47 to 49
cycles late. Each must overflow and go down, with STICKY 0x0000_FFFF, and the
first start after that must be block 0 of frame 2, followed by blocks 1 to
40. Some lines of ``build/sim/boot.log``::

  frame 0: lane 0 started 42 cycles beyond the scheduler's 7
  frame 0: lane 7 started 40 cycles beyond the scheduler's 7
  every lane joined at block 0 and was started in each of blocks 0 to 40
  frame 1: lane 0 started 49 cycles beyond the scheduler's 7
  frame 1: lane 7 started 47 cycles beyond the scheduler's 7
  STICKY 0x0000ffff
  every lane overflowed and went down after the late boot
  every lane joined at the mark of frame 2 and was started in each of blocks 0 to 40

The same run passed at core periods of 0.9412865, 0.9414, 0.9416, 0.9418
and 0.9420 ns too (run boot-phases-1, by hand), with the same starts to
within one cycle.

On release 1.2's RTL the same run (boot-rel12) ended with BENCH PASS, but
the assertion fired in all eight lanes, ten times in all, so the simulator
exited with status 1::

  ERROR: build/explore/old/lane_ebuf.sv:207: [ProcAssertFail] concurrent assertion failed
         Time: 515294  Scope: boot_tb.dut.u_lane0.u_ebuf.a_occupancy

Faulted copies
--------------

``sim-occupancy-fault`` copies ``rtl/`` to ``build/sim/fault`` and makes the
lane hold its reader for the whole pass of every block (43 cycles rather than
16), so the buffer fills in steady traffic with every start 7 cycles after
``blk_ready``. The hold of 28 must then fail, first on the assertion::

  ERROR: build/sim/fault/rtl/lane_ebuf.sv:207: [ProcAssertFail] concurrent assertion failed
         Time: 515294  Scope: lane_tb.dut.u_ebuf.a_occupancy

``sim-boot-fault`` makes the copy's buffer never full, so no late start
overflows. The boot run must fail, and it does at its first check of the lanes
going down::

  BENCH FAIL boot delay_within=34 delay_beyond=38 at 1984.370 ns (cycle 2108): STATUS is 0x0002a4ff, expected 0x00000000 under mask 0x000000ff (every lane down after it was disabled)

``make sim-late-start SIM_LANE_HOLDS=44`` shows the target itself failing:
the hold of 44 overflows, the other twelve runs pass, and the target ends
with ``late-start: FAILED: sim-lane-hold-44`` and exit status 2.

Sign-off's function checks
--------------------------

Sign-off's ``lock``, ``design`` and ``bench`` checks ran for both levels,
the top on commit ``9e2131b`` and the lane on ``bb3d0f5``, which hold the
same RTL. Both benches run the top's eleven runs, with the new assertion in
all eight lanes:

================= ========================================== ======================
Run               Result                                     Bench check, s
================= ========================================== ======================
so-bench-top-1    lock 3 of 3, design 14 of 14, bench 23 of  337 s
                  23, SIGNOFF PARTIAL (only these run),
                  ``bench_sums_per_kcycle=462.61``
so-bench-lane-1   lock 3 of 3, design 14 of 14, bench 15 of  366 s
                  15 (through ``ulc_tb``, all eight lanes),
                  SIGNOFF PARTIAL (only these run)
================= ========================================== ======================

The lane's coverage and mutant checks ran too (so-cov-lane-1, on the RTL and
benches of ``bb3d0f5``, 648 s and 905 s). Coverage gave lines 97.8% and
branches 94.2%, and the mutants 28 of 30 over all modules and 15 of 20 in
control logic, the lane's own bench alone 28 and 14. These are the figures of
the testbench notes from before the change. The writer's full flag stuck at 0
(survivor 95) still survives sign-off's benches. It is the fault of
``sim-boot-fault``, which the boot run catches, but the boot run is not one of
sign-off's benches.

The top's coverage and mutant checks (so-cov-top-1, on the same RTL, 388 s and
1,425 s) gave lines 99.0% (1,840 of 1,858), branches 98.5% (701 of 712), and
mutants 29 of 30 over all modules and 17 of 20 in control logic, again the
figures from before the change. Every check of both runs passed.

``make sim`` (ten top runs, the lane holds and ``never_start``) and the top's
``lane_reset`` run also pass in the simulator.

Not checked
===========

- The boot testbench reads the lanes' ``blk_ready`` and ``blk_start`` and the
  scheduler's block number by hierarchical reference, so it runs on the RTL
  only. It is not in ``design.json``'s bench, so sign-off's bench, coverage
  and mutant checks do not run it.
- The boot run covers each side of the tolerance with all eight lanes
  together. No run starts some lanes within the tolerance and others beyond
  it at one boot, since one write starts every enabled lane in one cycle and
  the lanes' phases differ by less than two cycles.
- The converter's own phase in the lane testbench is fixed, and the phase is
  swept through the core period only.
- Gate-level runs of either bench were not made.
