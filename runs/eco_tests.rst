=================
Release 1.2 tests
=================

Release 1.2 changes two things in the RTL, both as the patch ``eco/rtl.patch``:
``CTRL.lane_en`` resets to 0x00, so CTRL reads 0x0000_00D0 after a core reset,
and the lane's occupancy assertion is judged again only when ``blk_ready``
rises with 12 or fewer entries. The test side is the patch ``eco/test.patch``.
It enables the lanes by CTRL before the first frame mark wherever a run relies
on them, adds the runs ctrl_reset, lane_join and reset_traffic and the lane
testbench's ``+expect_overflow``, and gives the reference model the same
reset value. No check of an existing run changes, except that the reads of
CTRL's reset value (bring-up, reset_core and its reset race) now expect
0x0000_00D0, named ``CTRL_RESET``. The committed vectors stay as they are:
``python3 model/gen_vectors.py --check`` reports all 11 files current in the
patched copy, since the vectors hold no register state, and the model's 16
self-tests pass, the new ``test_lane_enable`` among them.

The runs were made in a copy under ``build/`` of ``rtl/``, ``tb/``,
``model/``, ``tests/``, ``design.json`` and ``designs/``, with both patches
applied by ``patch -p1`` from its root, and in a second copy with only the
test patch, on the RTL of release 1.1. The simulator ran as ``tools/sim.mk``
runs it (four-state, seed 1, ``+period_ns=0.941176``), with 2 threads and two
runs at a time, and Verilator built the top's bench as sign-off builds it.


Runs on the patched RTL
=======================

Every run of the top passes in both simulators. Seconds are wall time in the
simulator, two runs at a time under a load of about 6 on the shared machine,
and Verilator CPU time, one thread a run.

=============== ============================ ======== ====== ==========
Run             Result                       Cycles   Sim s  Verilator s
=============== ============================ ======== ====== ==========
workload        BENCH PASS                   11,228   1.4    2.4
onenode         BENCH PASS                   11,296   1.2    3.8
reset_core      BENCH PASS                   12,775   1.2    4.0
reset_bus       BENCH PASS                   9,057    1.1    3.0
reset_rx        BENCH PASS                   10,744   1.5    3.2
rx_faults       BENCH PASS                   13,166   1.3    3.8
upstream        BENCH PASS                   20,608   1.0    5.0
errors          BENCH PASS                   10,536   1.3    2.7
chain_end       BENCH PASS                   9,927    1.0    2.6
lane_enable     BENCH PASS                   2,788    0.6    0.8
ctrl_reset      BENCH PASS                   10,744   1.1    2.4
lane_join       BENCH PASS                   10,744   1.0    2.9
reset_traffic   BENCH PASS                   19,252   1.1    4.2
=============== ============================ ======== ====== ==========

The ten runs of ``design.json`` took 31.3 s of Verilator CPU time and the
three new ones 9.6 s, 40.8 s together. workload still prints
``FIGURE sums_per_kcycle 462.61``.

The new runs, each with ``+test=NAME`` and no other plusarg:

- ctrl_reset: the bus reset ends first, then a CTRL read in the first hclk
  cycle after the core reset gets ERROR, and the read after it, the first
  one served, returns 0x0000_00D0. No lane is enabled. Every lane is seen up
  in STATUS after the mark of frame 0 and down 300 ns later. The node
  forwards every sum_in burst unchanged, STATUS reads 0x0000_0300 and STICKY
  0x0001_0000 at block 40. ``last`` is then set with ``lane_en`` still 0 and
  zero upstream sums, and from the flagged block 256 every ``syn_out`` sample
  must be zero and within 128 cycles of its burst.
- lane_join: lanes 3 and 6 are not enabled at bring-up. Lane 6 is enabled
  63 to 87 ns after its mark of frame 0, while it holds a block 0 that the
  others have started, and must overflow and go down with STICKY bits 6 and
  14. Lane 3 is enabled at block 100, while it is down, and must set no bit.
  Both must join at block 256 with the subband samples of a join at that
  mark, and a tap of lane 3 must have moved from its reset value by block
  286.
- reset_traffic: a core reset of 20.9 ns at block 100 with every lane
  joined. CTRL in the first hclk cycle gets ERROR, then reads 0x0000_00D0,
  STATUS reads 0 and a tap holds its reset value. Frame 1 runs with no lane
  joined, the role and lanes are written at block 296, and the lanes join at
  block 512.

Some lines from the logs::

  [ctrl_reset 68.4 ns] CTRL 0x000000d0 in the first read served, which started 15.7 ns after the core reset, after 1 ERROR responses
  [ctrl_reset 704.4 ns] every lane was up after the mark of frame 0
  [ctrl_reset 1780.4 ns] STICKY 0x00010000
  [ctrl_reset 10112.4 ns] STICKY 0x00030000
  [ctrl_reset 10112.4 ns] 301 zero syn_out samples from block 256 on
  [lane_join 480.4 ns] lane 6 enabled 63.2 to 87.2 ns after its mark of frame 0
  [lane_join 1456.4 ns] STICKY 0x00004040
  [lane_join 9856.4 ns] lane 3 subband 6 w0 is (15916, 312) after the updates of blocks 256 and 264
  [lane_join 10112.4 ns] STICKY 0x00180000
  [reset_traffic 9788.4 ns] STICKY 0x00030000
  [reset_traffic 18120.4 ns] STICKY 0x00110000


The new runs on release 1.1
===========================

On the RTL of release 1.1, with the patched bench, each new run fails at its
first read of CTRL, which returns 0x0000_FFD0::

  BENCH FAIL ctrl_reset at 68.370 ns (cycle 73): CTRL is 0x0000ffd0 in the first read served after the core reset, expected 0x000000d0
  BENCH FAIL lane_join at 100.370 ns (cycle 107): AHB read of 0x010: 0x0000ffd0, expected 0x000000d0 under mask 0xffffffff
  BENCH FAIL reset_traffic at 100.370 ns (cycle 107): AHB read of 0x010: 0x0000ffd0, expected 0x000000d0 under mask 0xffffffff

To see that the later checks tell the releases apart too, the three ran once
more on release 1.1 with ``CTRL_RESET`` set to 0x0000_FFD0 in a scratch copy.
ctrl_reset then failed on the sum of block 0, since the lanes joined by
themselves, and reset_traffic on the sum of block 256, where they rejoined
after the core reset. lane_join passed, because the join rules did not
change::

  BENCH FAIL ctrl_reset at 510.588 ns (cycle 542): sum_out block 0 subband 0: expected (296465, -86372), got (296492, -86464) (lanes in 00000000, ...)
  BENCH FAIL reset_traffic at 8844.701 ns (cycle 9397): sum_out block 256 subband 0: expected (46507, -140614), got (46461, -140759) (lanes in 00000000, ...)


Lane runs
=========

``lane_tb`` ran with ``+hold=N``, once with ``+hold=50 +expect_overflow`` and
once with ``+never_start``, each in about 0.1 s. The RTL patch does not give
what the release asks for holds of 36 to 49 cycles.

======================== ================================================= ==============
Run                      Result on the patched RTL                         Release 1.1
======================== ================================================= ==============
hold=28, hold=29         BENCH PASS                                        pass
hold=34                  BENCH PASS                                        assertion
hold=36, hold=40         occupancy assertion at 1035.764 ns, then the      assertion
                         last line BENCH PASS and exit status 1
hold=45                  BENCH FAIL, the elastic buffer overflowed after   assertion, then
                         17 blocks                                         overflow
hold=49                  BENCH FAIL, the elastic buffer overflowed after   overflow
                         17 blocks
hold=50                  BENCH FAIL, the elastic buffer overflowed after   overflow
                         17 blocks
hold=50 +expect_overflow BENCH PASS, overflow and drop at 1021.6 ns        --
never_start              BENCH PASS                                        pass
======================== ================================================= ==============

A sweep of every hold from 28 to 56 in both simulators gave the same picture.
On release 1.1 the assertion fires from a hold of 33 cycles, at 1003.764 ns.
On the patched RTL it fires for 36 to 43, and from 44 on the buffer
overflows::

  [hold=36 990.6 ns] block 16 started 43 cycles after blk_ready, 36 more than the scheduler's 7
  ERROR: rtl/lane_ebuf.sv:207: [ProcAssertFail] concurrent assertion failed
         Time: 1035764  Scope: lane_tb.dut.u_ebuf.a_occupancy
  BENCH FAIL hold=45 at 1021.647 ns (cycle 1085): the elastic buffer overflowed after 17 blocks, hold 45 cycles

A dump of the hold of 36 shows why. The late block peaks at 13 entries while
the check is off. ``blk_ready`` of block 17 rises at 1013.2 ns with 7 entries,
so the check is armed again, block 17 starts 7 cycles later, and during its
16-cycle read the buffer holds 13 again at 1034.8 ns. The backlog drains by
less than one sample a block, so a single late start leaves more than 12 in
the block after it. Block 18's ``blk_ready`` rose with 6 entries and peaked
at 12. The overflow from a hold of 44 rather than 50 comes from the writer,
which judges the buffer full from the read pointer after its synchronizer
and so counts about two entries more than the reader. It is the same on
release 1.1, whose runs show the assertion before the overflow for holds of
44 to 47. The lane's gates decide it, so no change of the assertion can make holds
of 44 to 49 pass.

For a make target: ``lane_tb +hold=50 +expect_overflow`` must end with the
line ``BENCH PASS`` and exit status 0, after the notes ``the elastic buffer
overflowed, block 16 held 50 cycles`` and ``the lane went down``. Without
``+expect_overflow`` the same hold ends with ``BENCH FAIL hold=50 at
1021.647 ns (cycle 1085): the elastic buffer overflowed after 17 blocks, hold
50 cycles`` and exit status 1. With ``+expect_overflow`` a hold of 43, which
does not overflow, fails with ``hold of 43 cycles: overflow 0, drop 0 six
blocks on``.


What failed on the way
======================

The unpatched bench failed every run on the patched RTL at its bring-up read
of CTRL, at 100.37 ns (428.37 ns in reset_rx)::

  BENCH FAIL workload at 100.370 ns (cycle 107): AHB read of 0x010: 0x000000d0, expected 0x0000ffd0 under mask 0xffffffff

With only that expected value changed, all ten runs passed. In reset_rx,
however, bring-up wrote CTRL only after the late lane's release at 392 ns,
just before its first mark, and bring-up ended at 484 ns, while the lanes held
block 0 from about 430 ns. Block 0 was started late, short of the hold that
overflows the buffer, and the run passed by that margin. The bench now enables the lanes 45 ns after the
core reset, while the converters are released, in every run.

To specify what a ``lane_en`` bit does when it is set close to a frame mark,
the write was moved in steps of 10 ns in a scratch copy of the bench, with no
lane and with lanes 0 to 6 joined. The times are those of the write's end
after the mark of frame 1:

==================== ================================ ================================
Write ends after     No lane joined, all eight set    Lanes 0 to 6 joined, lane 7 set
==================== ================================ ================================
27 to 47 ns          join at block 256                join at block 256
55 to 87 ns          join at block 256                STICKY 0x8080, join a frame later
95 ns                join, assertion in lane 0        STICKY 0x8080, join a frame later
107 to 115 ns        STICKY 0xFFFF, join a frame      STICKY 0x8080, join a frame later
                     later
127 ns               STICKY 0xFF00, join a frame      STICKY 0x8000, join a frame later
                     later
147 ns and later     join a frame later               join a frame later
==================== ================================ ================================

With no lane joined, a bit set in that window starts block 0 late, so the
assertion of review row R24 can fire in a system simulation of the boot, and
a later bit makes the lanes overflow with their STICKY bits set. The
specification (section Block scheduling), the interface specification and
the integration notes now say so.


Not checked
===========

- A node with ``first`` and no lane enabled, which sends nothing, is
  specified from the RTL and not run.
- Gate-level runs, coverage and mutants with the patched bench, and sign-off's
  bench check on the patched copy, were not run.
- ``tb/README.rst`` is not part of the patch, so its run tables still list
  release 1.1's runs.
- With the three new runs, ``design.json`` would name 13 bench runs, over the
  12 that sign-off's bench check takes, and the 40.8 s of Verilator CPU time
  lies over its 40 s.
