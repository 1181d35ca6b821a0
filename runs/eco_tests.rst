=================
Release 1.2 tests
=================

Release 1.2 changes two things in the RTL, both as the patch ``eco/rtl.patch``:
``CTRL.lane_en`` resets to 0x00, so CTRL reads 0x0000_00D0 after a core reset,
and the lane's occupancy assertion is judged again only when ``blk_ready``
rises with 12 or fewer entries. The test side is the patch ``eco/test.patch``.
It enables the lanes by CTRL before the first frame mark wherever a run relies
on them, adds the run lane_reset and the lane testbench's
``+expect_overflow``, and gives the reference model the same reset value. No
check of an existing run changes, except that the reads of CTRL's reset value
(bring-up, reset_core and its reset race) now expect 0x0000_00D0, named
``CTRL_RESET``. The committed vectors stay as they are:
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
simulator, two runs at a time with 2 threads each, and Verilator CPU time, one
thread a run and two runs at a time, the median of three rounds. The machine
was shared, with a load of 4 to 6.

=============== ============================ ======== ====== ==========
Run             Result                       Cycles   Sim s  Verilator s
=============== ============================ ======== ====== ==========
workload        BENCH PASS                   11,228   1.4    3.0
onenode         BENCH PASS                   11,296   1.5    2.8
reset_core      BENCH PASS                   12,775   1.5    3.1
reset_bus       BENCH PASS                   9,057    1.3    2.3
reset_rx        BENCH PASS                   10,744   0.9    2.5
rx_faults       BENCH PASS                   13,166   1.4    3.6
upstream        BENCH PASS                   20,608   1.1    4.4
errors          BENCH PASS                   10,536   1.3    2.5
chain_end       BENCH PASS                   9,927    1.4    2.8
lane_enable     BENCH PASS                   2,788    0.7    0.9
lane_reset      BENCH PASS                   19,601   1.4    5.2
=============== ============================ ======== ====== ==========

The simulator took 13.9 s for the eleven runs. ``make eco-sim``, which runs
them one at a time with the lane runs, passed 16 of its 20 runs. The four
that failed are the lane holds of 36, 40, 45 and 49 cycles (section Lane
runs).

The machine's load moved a
Verilator run's CPU time by up to a quarter between rounds, so the bench of
the first test patch, which had the runs ctrl_reset, lane_join and
reset_traffic in place of lane_reset and took 40.8 s before, was timed in
turn with it:

======================== ========== ========== ==========
Verilator CPU time, s    Round 1    Round 2    Round 3
======================== ========== ========== ==========
Ten runs of design.json  28.1       26.5       28.7
lane_reset               5.7        4.5        5.2
Eleven runs              33.9       31.0       33.9
First patch, 13 runs     35.4       38.7       36.3
======================== ========== ========== ==========

The three runs that lane_reset replaces took 9.0 to 9.9 s together in the
same rounds, and lane_reset 4.5 to 5.7 s. It simulates about as long as
reset_traffic did (19,601 cycles against 19,252) but takes about a fifth more
CPU time, which was not looked into. workload still prints ``FIGURE
sums_per_kcycle 462.61``.

lane_reset runs with ``+test=lane_reset`` and no other plusarg, over the
frame marks of frames 0, 1 and 2:

#. The bus reset ends first. A CTRL read in the first hclk cycle after the
   core reset gets ERROR, and the read after it, the first one served,
   returns 0x0000_00D0. CTRL is then written with adaptation on, no role and
   every lane but 3 and 6, as if their converter tiles were still training.
#. Lane 6 is enabled 63 to 87 ns after its mark of frame 0, while it holds a
   block 0 that the other six have started. It must overflow and go down
   with STICKY bits 6 and 14, and lane 3, which holds block 0 too, must set
   none (STICKY 0x0000_4040 at block 30).
#. A core reset of 20.9 ns at block 100, with six lanes joined. A CTRL read in
   the first hclk cycle gets ERROR, the first one served returns 0x0000_00D0,
   and so does one 45 ns after the reset. STATUS reads 0 and a tap of lane 5
   holds its reset value.
#. ``last`` is set at block 120 with ``lane_en`` left at its reset value. It
   takes effect at once, because ``sum_out`` is out of sync after the reset
   (STATUS 0x0000_0800 at block 200). The upstream sums are zero from here.
#. Frame 1 runs with no lane enabled. Every lane is seen up in STATUS after
   the mark of frame 1 and down 300 ns later. From the flagged block 256 the
   node forwards the upstream sums with a zero local term, and every
   ``syn_out`` sample must be zero and come within 128 cycles of its burst.
   STATUS reads 0x0000_0B00 and STICKY 0x0003_0000 at block 296.
#. At block 296 ``last`` is cleared and every lane enabled while it is down.
   ``last`` must stay in effect and the lanes must wait until block 512
   (STATUS 0x0000_0B00 and STICKY 0x0001_0000 at block 508). Then every lane
   joins with the subband samples of a join at that mark, lane 3's tap must
   have moved by block 542, and at block 552 STATUS reads 0x0000_03FF and
   STICKY 0x0011_0000. The synthesis must have given exactly the 2,048
   samples of blocks 256 to 511.

Some lines from the log::

  [lane_reset 68.4 ns] CTRL 0x000000d0 in the first read served, which started 15.7 ns after the core reset, after 1 ERROR responses
  [lane_reset 480.4 ns] lane 6 enabled 63.2 to 87.2 ns after its mark of frame 0
  [lane_reset 1456.4 ns] STICKY 0x00004040
  [lane_reset 3738.8 ns] core reset 20.89 ns wide in mid-traffic
  [lane_reset 3776.4 ns] CTRL 0x000000d0 in the first read served, which started 13.9 ns after the core reset, after 1 ERROR responses
  [lane_reset 9040.4 ns] every lane was up after the mark of frame 1
  [lane_reset 10112.4 ns] STICKY 0x00030000
  [lane_reset 17016.4 ns] STICKY 0x00010000
  [lane_reset 18188.4 ns] lane 3 subband 6 w0 is (16196, -766) after the updates of blocks 512 and 520
  [lane_reset 18448.4 ns] STICKY 0x00110000
  [lane_reset 18448.4 ns] 2048 zero syn_out samples, those of blocks 256 to 511, and none after last left

The table below gives where each check of the three earlier runs went. Three
frame marks hold all of them only if the no-lane frame follows the core
reset and also carries the chain end, so three checks changed:

- ctrl_reset forwarded the non-zero upstream sums of the vectors with no lane
  enabled over blocks 0 to 100. In lane_reset the upstream sums are zero
  wherever no lane is enabled, because the synthesis of the chain end must
  see zero sums, so a node that dropped the upstream term there would pass.
- lane_join joined lanes 3 and 6 at block 256 beside six lanes that stayed
  joined. In lane_reset the core reset takes those six out, and every lane
  joins at block 512 together.
- reset_traffic reset the core with all eight lanes joined, and lane_reset
  with six, since lanes 3 and 6 are not joined at block 100.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check of the earlier runs
     - In lane_reset
   * - CTRL after the power-up reset: ERROR in the first hclk cycle,
       0x0000_00D0 at the first read served (ctrl_reset)
     - The same, and again after the core reset in mid-traffic
   * - Every lane up after the first mark with none enabled, then down
       (ctrl_reset)
     - The same at the mark of frame 1, after the core reset
   * - Forwarding with no lane enabled, STATUS 0x0000_0300 and STICKY
       0x0001_0000 at block 40 (ctrl_reset)
     - Forwarding of zero sums in frame 1, STATUS 0x0000_0B00 and STICKY
       0x0003_0000 at block 296, bit 17 from the realignment after the reset
   * - ``last`` set in mid-frame waits for the flagged burst (ctrl_reset)
     - ``last`` cleared at block 296 stays in effect to block 512. Set while
       ``sum_out`` is out of sync, it takes effect at once
   * - Zero ``syn_out`` samples from the flagged block 256 (ctrl_reset)
     - The same, for exactly blocks 256 to 511
   * - Lane 6 enabled while it holds a block 0 that the others have started,
       STICKY 0x0000_4040 (lane_join)
     - The same
   * - Lane 3 enabled while down, no STICKY bit before it joins (lane_join)
     - Every lane enabled while down, STICKY 0x0001_0000 at block 508
   * - Lanes 3 and 6 join at block 256, and a tap of lane 3 moves (lane_join)
     - Every lane joins at block 512, and the same tap is read at block 542
   * - Core reset in mid-traffic, then CTRL, STATUS 0 and a tap at its reset
       value (reset_traffic)
     - The same, with six lanes joined
   * - A frame with no lane after it, STICKY 0x0003_0000 (reset_traffic)
     - The same, as a chain end
   * - Lanes enabled again join at the next block 0, STICKY 0x0011_0000
       (reset_traffic)
     - The same


The new run on release 1.1
==========================

On the RTL of release 1.1, with the patched bench, lane_reset fails at its
first read of CTRL, which returns 0x0000_FFD0::

  BENCH FAIL lane_reset at 68.370 ns (cycle 73): CTRL is 0x0000ffd0 in the first read served after the core reset, expected 0x000000d0

To see that the later checks tell the releases apart too, the run went once
more on release 1.1 with ``CTRL_RESET`` set to 0x0000_FFD0 in a scratch copy.
The write that sets ``last`` after the core reset keeps ``lane_en`` at its
reset value, so the lanes joined by themselves at block 256, and the run
failed on the sum of that block::

  BENCH FAIL lane_reset at 8844.701 ns (cycle 9397): sum_out block 256 subband 0: expected (0, 0), got (-46, -145) (lanes in 00000000, lanes that may have left:, tap events 12 to 12)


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

The first test patch added the runs ctrl_reset, lane_join and
reset_traffic. With them the bench had 13 runs and took 40.8 s of Verilator
CPU time, over the twelve runs and 40 s that sign-off's bench check allows, so
they were folded into lane_reset. Its first version expected ``last``, set at
block 120 after the core reset, to wait for the flagged burst of block 256 as
in ctrl_reset, and failed at block 200::

  BENCH FAIL lane_reset at 6960.370 ns (cycle 7395): STATUS is 0x00000800, expected 0x00000000 under mask 0x001fffff (last waits for the next flagged burst, both receivers out of sync)

The specification (section Chain and roles) lets ``last`` take effect at once
while the ``sum_out`` sender is out of sync, as it is after a core reset until
the next flagged burst, so the run now expects 0x0000_0800. That version also
wrote ``lane_en`` as 0 together with ``last``, and it passed on release 1.1
with ``CTRL_RESET`` at 0x0000_FFD0, because the write cleared the bits that
the old reset value had set. The write now keeps ``lane_en`` at its reset
value.


Not checked
===========

- A node with ``first`` and no lane enabled, which sends nothing, is
  specified from the RTL and not run.
- Gate-level runs, coverage and mutants with the patched bench, and sign-off's
  bench check on the patched copy, were not run.
- ``tb/README.rst`` is not part of the patch, so its run tables still list
  release 1.1's runs.
- lane_reset forwards only zero upstream sums while no lane is enabled, and
  no lane joins beside lanes that stay joined after its bit is set (see the
  table above).
- The eleven runs of ``designs/ulc_top_eco.json`` took 31.0 to 33.9 s of
  Verilator CPU time here, timed as above. Sign-off's own bench check, which
  holds them to 40 s, was not run on the patched copy.
