Release 1.7
===========

Release 1.7 repairs two cases that release 1.6 left wrong at the top's ports
(review rows V4 and V5) and builds the top again from its RTL. The lane is
release 1.3's and is not rebuilt differently. The RTL change is commit
``69d0df1``, the placement change ``a5a2389``, and the testbench and its make
target follow in ``5fe27b2`` and ``4ba5f13``. Commit ``b0ff6da`` holds the
configuration that the sign-off below ran with, and the release is commit
``fb567ff``, which adds changes to documents and records only.

Repairs
-------

The handshake's core side took the unstretched core reset, so a core reset of
3 or 4 core cycles held ``armed`` low for as long, and hclk could miss it. A
CTRL read that waited at the reset then took the cleared acknowledge as its
answer. The core side now takes the stretched copy that the lanes and the
hclk side already take, so ``armed`` stays low for at least 16 core cycles.
No flop is added.

The history store's error window reached to the update block after the block
count w, so a burst of a frame earlier was paired only until block n+248
started, 8,578 core cycles after its block. That is below the 8 us error delay
with the record latency added (8,622 cycles). The window's top is now the
block after w, and a burst is paired until block n+255 starts.

==================== ============================================= ==================================================
Run                  What it checks                                First failure on release 1.6 (``60ee064``)
==================== ============================================= ==================================================
``short_reset_read`` 264 CTRL reads cut by core resets of exactly  OKAY and 0x00001234, TAP_WI's value, for a 3-cycle
                     3 and 4 core cycles, falls 0 to 6.5 ns after  reset falling 1.5 ns after the address phase
                     the address phase in 0.1 ns steps at four
                     phases of core_clk against hclk, after 3 and
                     2 core register accesses
``late_errors``      the first burst of the stream 8,640 cycles    STICKY bit 20 set by the burst of block 0, 8,640
                     after its block, a frame's bursts back to     cycles after its block
                     back from 200 cycles after its last block
                     (block 8 at 8,759 cycles), and block 256 at
                     8,780 cycles; every lane must update
==================== ============================================= ==================================================

On the current RTL ``short_reset_read`` ends with 189 ERROR and 75 OKAY with
CTRL's value. ``early_errors`` keeps its stimulus. Its bursts 10 to 45 cycles
after their block are still skipped with STICKY bit 20, and those 60 to 220
cycles before their block now come before block n-1 starts, so they are taken
for the frame before and update the taps from its records (20 skipped, 20
taken, 21 tap events). As written for release 1.6 the run failed on the new
window, since it expected those bursts to be skipped. ``make sim-repairs``
passes: each of the five repair runs passes on ``rtl/`` and fails on the
release before its repair. With ``REPAIR_SETS=HEAD:short_reset_read`` it
failed, as it must.

Placement at the spine's corners
--------------------------------

Run top17-1 laid out release 1.7's RTL on release 1.6's flow. Synthesis gave
264 fewer cells (41,645 against 41,909), spread over most cell kinds, and the
placer packed the band's foot at the spine's east edge. The global route
overflowed by 319 tracks on 265 edges, 306 of them in the north band, and the
stage stopped at its guard of 120:

.. code-block:: text

   global_route: overflow of 319 tracks on 265 gcell edges, 306 on 258 in the north band
   Error: global_route.tcl, 159 global_route: 319 tracks overflow on 265 gcell edges, over the limit of 120

The congestion report put the overflow on horizontal edges from x 350 to
380 um and y 210 to 240 um. Counting the placed cells in 20 x 6 um bins over
the band's lowest 24 um gave 300 to 540 cells a bin at that corner, against
100 to 300 in release 1.6's global-route database. Every net from the band
over lane 4 to the spine's logic below the band turns in those gcells, and
the cells placed there took the tracks that the turns need.

The flow now holds a box 12 um either side of each spine edge and 9 um high
at the band's foot to 35% density during global placement and removes it
before legalization (run tA-1 in a worktree, then top17-2 in the checkout).

==================== ============== ============ =========== ========== ============
Run                  Overflow       North band   Setup SS    Setup SS   Router
                                                 after GR    routed     violations
                                                 repair
==================== ============== ============ =========== ========== ============
make-signoff-7 (1.6) 105 on 92      90 on 84     +18.4 ps    +10.4 ps   0
top17-1              319 on 265     306 on 258   +7.4 ps     --         --
top17-2              102 on 87      87 on 79     +19.4 ps    +17.7 ps   0
==================== ============== ============ =========== ========== ============

The remaining overflow lies in the gcell row at 210.90 to 211.47 um, which is
mostly inside the lanes and has 11 tracks, at both corners. The row
``top_global_route`` stays in ``signoff/pending``.

Figures
-------

The layout of run top17-2 (commit ``a5a2389``, the same RTL and flow as
``b0ff6da``) gives these figures by the project's own reports
(``make top-reports``, ``make hold-classes-top``, ``make check-spares``) and
by trial so17-trial, a run of ``signoff`` on the top with every check but
those that need the lane's report, the netlists' simulation and the decks.
The release run make-signoff-9 rebuilt the same layout and gave the same
figures (section Sign-off).

======================== ======================= =======================
Figure                   Release 1.6             Release 1.7
======================== ======================= =======================
Top cells, placed        52,270                  50,752
Top cell area            8,467.6 um^2            8,350.0 um^2
Synthesized cells        41,890                  41,626
Hold buffers (classes)   721                     1,038
Wire length              787,222 um              712,009 um
Setup, func SS           +10.35 ps               +10.11 ps
Hold, all modes          +10.08 ps               +10.22 ps
Flat func SS / TT / FF   +10.0 / +188.7 /        +10.0 / +202.2 /
setup                    +227.4 ps               +254.7 ps
Flat func hold, worst    +9.3 ps FF              +9.3 ps FF
core_clk insertion       458.3 / 286.9 ps        486.9 / 305.9 ps
core_clk skew            74.2 / 61.4 ps          75.7 / 61.6 ps
SRAM clock lead, SS      80.1 to 143.7 ps        76.5 to 119.8 ps
Converter spread, SS     4.7 ps                  4.8 ps
Power, TT workload       216.63 mW               216.49 mW
Static IR drop, top      1.48%                   1.47%
======================== ======================= =======================

Sign-off
--------

Run make-signoff-9 ran ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` in a clean clone of commit ``fb567ff``, which holds
``b0ff6da``'s sources, flow and sign-off configuration with later changes to
documents and records only. It built both levels from RTL to GDS from 16:44:47
to 17:04:25 UTC. The routed DEFs of both levels equal those of the checkout
build top17-2 byte for byte, and every own report equals top17-2's, so the
figures above are make-signoff-9's as well. The own checks ran from 17:04:25 to
17:21:23 UTC and every one passed, among them check-sources and
sim-repairs:

.. code-block:: text

   sim-repairs: every run passes on rtl/ and fails on the RTL before its repair, end 17:21:23
   own: every check passed

The lane's sign-off ran from 17:04:25 to 17:59:24 UTC, the top's from
17:59:24 to 19:04:53 UTC:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2690 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ulc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   PASS  coverage     18 of 18 items passed, 2559 s
   PASS  gatesim      24 of 24 items passed, 2639 s
   PASS  power        12 of 12 items passed, 3365 s
   PASS  mutants      2 of 2 items passed, 3885 s
   PASS  drc          3 of 3 items passed, 3913 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=216.49 period_ns=0.94118 setup_slack_ns=0.01
   SIGNOFF PASS ulc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   signoff: end 2026-12-24 19:04:53 UTC
   signoff: every step passed

The top's coverage is 99.0% of lines and 98.5% of branches, and its mutant
check caught 29 of 30 and 17 of 20 in control logic. The lane's are 97.8% and
94.2%, 28 of 30 and 14 of 20. The clean clone has no lock folder beside it, so
the lock check is not applicable there. On the checkout, ``signoff run
signoff/ulc_lane.toml --only lock`` and the same for ``ulc_top`` gave LOCK
PASS, 3 of 3 items each.

An earlier clean-clone run of ``b0ff6da`` (make-signoff-8) was stopped in the
top's detailed route at 14:32 UTC, since it could not end within the working
session. The levels' sign-off then ran on the checkout build of top17-2: the
lane gave SIGNOFF PASS (so17-lane), and the top's checks, split in three runs
for time (so17-top-a, -drc and -mut), did not end. Run make-signoff-9
replaces them.

Manifest
--------

``make -j 3 handoff THREADS=2`` ran in the clone of make-signoff-9 after its
sign-off, from 19:52 to 20:07 UTC, and its own checks of the stand-alone SDC
passed (24 PASS lines, largest difference 0.00 ps against a tolerance of
2.0 ps). The lane's DEF, LEF and netlist equal those of release 1.5's
manifest byte for byte. The SPEF of each level is the same file at every
corner, since the kit has one set of extraction rules. Its manifest
(``build/handoff/MANIFEST``, 34 views):

.. code-block:: text

   commit fb567ff0f20a4f81d06fd04e66b4748c9e30eca3
   tree clean

   view                                        bytes  sha256
   ulc_lane/ulc_lane.def                    51845765  df9008eb29fde40d0e74bc6a4a9485dcf6171ef5c0ac62077f232f7172bcd6b1
   ulc_lane/ulc_lane.gds                    56856420  fda0374e558c3ae7d6dc3d71598b0e22b18e9eaeb32c67bcbf8fc176b4345bad
   ulc_lane/ulc_lane.lef                       34175  38642e5151c14cfceb34430ed0cb27e17d950ecd61a2b87bfc8fc9699cbdb91e
   ulc_lane/ulc_lane.odb                   105735400  31a54205a828477578902bdead281c7e57335a9ed00901060c847c95238f965b
   ulc_lane/ulc_lane.v                       4968918  180ab8159cdc7b93fdde3382337fd9361ac9ab4e424f40a36d1fc4813fb8f020
   ulc_lane/ulc_lane_FF.lib                   503908  a3c124d3a86478939337174c0a25b1e0727372edb6229bc16f48bc7e1c035283
   ulc_lane/ulc_lane_FF.spef                38642786  72c5bf524d1781c28b5930e54c12ca72ff05b07f79f92a9c665c199c7c5084c4
   ulc_lane/ulc_lane_SS.lib                   526847  c8e01e1833a25c4a6c9c38e0e5534c6b352c644384bf79dc94e21677e9664fd7
   ulc_lane/ulc_lane_SS.spef                38642786  72c5bf524d1781c28b5930e54c12ca72ff05b07f79f92a9c665c199c7c5084c4
   ulc_lane/ulc_lane_TT.lib                   521812  4ce0b189ec9fd6de1edeb8eca38297275c93c806cd9b433b7312d0fe911d7f51
   ulc_lane/ulc_lane_TT.spef                38642786  72c5bf524d1781c28b5930e54c12ca72ff05b07f79f92a9c665c199c7c5084c4
   ulc_lane/ulc_lane_func_FF.sdc               62345  b204686b6c2722119e177efc59b18557fdc0469dfab96e2d944825b1ad44e1ac
   ulc_lane/ulc_lane_func_SS.sdc               62337  929589461ef3c11fcbcbef0e3ae78544d90394c444c308c6917ae069b99e8aee
   ulc_lane/ulc_lane_func_TT.sdc               62333  46989eca6d8590c44468af73bf2d83c42453fc58a76f1e2203adec5dbc5954e1
   ulc_lane/ulc_lane_shift_FF.sdc             548649  37cbe186e974d0bd4e133155f6b885cb49efa647ccdc15053bce0b22938e7d91
   ulc_lane/ulc_lane_shift_SS.sdc             548657  8bfb59f72a77ef8d1964669ee94f3ca9cd287b7a20bbac390e675f8adef91645
   ulc_lane/ulc_lane_shift_TT.sdc             548657  56dfca438aa3b5a827b018c962cffd4e0150f219ec2155ad8ce7a7a308e278f6
   ulc_top/ulc_top.def                     119227722  efd27aec669ef260d37ebf35fcfba10df53464e72f9ce6413d0dc7406a55df26
   ulc_top/ulc_top.gds                     177640152  c6380b7cadea6333a04fb73ddeccb774a429d9ab4003eaae2e3fd13eafcb77a5
   ulc_top/ulc_top.lef                         66715  c9d26156e3d2e440b03eee0c63d7ea0ffae7375ee5d84dfa80cbfc17673e8e44
   ulc_top/ulc_top.odb                     269841069  e36e2a08ef67259dd89218002fd0ea03f70aaea07c3bd2dce322cfd1d6365718
   ulc_top/ulc_top.v                         6923370  483c7ee7a0f137fb0f42751b83de2185e9003cf07e2116286263b95c2885d99c
   ulc_top/ulc_top_FF.lib                    1109843  d9b6012ae95dd2fb63ca24be140914d200f37385dc069268ea7c2cacb534410f
   ulc_top/ulc_top_FF.spef                 115528494  91ce6aa3956e093b54b4aafb293873cc279d31962a824fa14914c4edaf8efd09
   ulc_top/ulc_top_SS.lib                    1136116  1975d725a65f8cdc476284374eeadb2a580fdf0bf1c98b69cae9126487177abc
   ulc_top/ulc_top_SS.spef                 115528494  91ce6aa3956e093b54b4aafb293873cc279d31962a824fa14914c4edaf8efd09
   ulc_top/ulc_top_TT.lib                    1118761  47e24b9ef48df10433c3a695fd8a54cabaf6fcc8d38294e10619d1f6b285defd
   ulc_top/ulc_top_TT.spef                 115528494  91ce6aa3956e093b54b4aafb293873cc279d31962a824fa14914c4edaf8efd09
   ulc_top/ulc_top_func_FF.sdc                131080  0d16d8ad996cceaacf1feecebbb3c75fe17f4b9c6e03e4879ac8c79ba14de3e7
   ulc_top/ulc_top_func_SS.sdc                131037  c9833eac1df01402d81435e08eddc8507d6065cf95e65e45f25e5b6a760194b5
   ulc_top/ulc_top_func_TT.sdc                131007  59630f0d36e524d995304f1c165390aba51947e43e4e09d9a8cda94539c2fd5a
   ulc_top/ulc_top_shift_FF.sdc               879225  84051011111f0ca728d68fc3b0440782fe41a97b8d2de9db386d091d8f8acf4a
   ulc_top/ulc_top_shift_SS.sdc               879224  c6c5bceb9cdf0e6d5d17291b8aadede762f49099a21547015d6c55bfed5d1f33
   ulc_top/ulc_top_shift_TT.sdc               879237  5b4fe0150db036d202b27e3988ef549c342f093f273ca57619113fd8027c548a

Hold buffers and the clock tree
-------------------------------

The hold classes (``make hold-classes-top``) of the routed tops of
make-signoff-7 (release 1.6) and top17-2 were compared buffer by buffer, with
each buffer's worst hold path, and the tree stage's logs were read.

- The rise lies in the class "registers, core_clk", 519 buffers against 200.
  Of these, 227 sit between the history store's per-lane head and record
  registers (``u_hist.g_lane[*].head`` to ``rec``) and 148 between the record
  and stage-4 registers (``rec`` to ``e4_rec``), against 25 and 11. Their
  capture clock arrives on average 67.9 and 54.5 ps after their launch clock,
  against 46.4 and 43.3 ps. These paths have no logic, so that extra skew is
  met by buffers alone. The input and output port classes rose by 58 and 40,
  while the SRAM classes fell from 135 to 31.
- The record registers of lanes 0, 1 and 3 were placed just above the
  history SRAMs' tops (168.9 um) on the spine's west side, at median y 174 to
  176 um, against medians of 25, 212 and 167 um in release 1.6, while their
  head registers stayed spread along the SRAM columns (medians 35 to 126 um).
  The two ends of those paths therefore sit under different branches of the
  tree.
- The core_clk tree has the same 12,084 sinks, with 663 buffers against 727,
  536 leaf buffers against 580, and paths 4 to 12 levels deep against 4 to 11.
  At the tree stage core_clk's insertion at SS is 440.4 ps against 420.7 ps,
  and the tree stage's hold repair inserts 594 buffers against 407.

Why the placer moved those records and why the tree builder made fewer,
deeper branches was not traced further. The RTL change of release 1.7 does not
touch those registers.

Not checked
-----------

- The testbench's hclk and core_clk periods are in the exact ratio 4 to 17,
  so core_clk meets hclk at four phases only. ``short_reset_read`` found the
  fault on release 1.6 only after 3 accesses with a 3-cycle reset at one of
  them.
- ``late_errors`` runs with ``first`` alone, since the synthesis checker's
  vectors assume the reset taps.
- No run sends a burst after block n+255 starts, which the reference pairs
  with block n+256.
- The hold buffers and the core_clk tree were compared with release 1.6's
  as far as the section above says, and no run was made to win either back.
