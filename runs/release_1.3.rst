Release 1.3
===========

Release 1.3 is a full build from RTL. The sources carry release 1.2's change
(``CTRL.lane_en`` resets to 0x00, review row R23), the lane's late-start
tolerance is derived in the specification and held by the occupancy
assertion (``late_start.rst``), both levels carry spare cells for a later
change in the metal layers alone (``spares.rst``), and the lane's timing
views keep the converter reset's hold check, so the top's own flow covers it
for every lane (review row S1). The outline, floorplan, pins, clock plan and
locked limits are those of release 1.2.

Runs
----

The record of both configurations was renewed first, on the checkout build
of commit ``17ac54f`` (run spares-main-1), whose routed DEFs equal those of
the run below byte for byte:

.. code-block:: text

   signoff run signoff/ulc_lane.toml --record --only bench,size,placement,routing,power,slack -j 5
   signoff run signoff/ulc_top.toml --record --only bench,size,placement,routing,power,slack -j 5
   make signoff-lane SIGNOFF_JOBS=10
   signoff run signoff/ulc_lane.toml --record --only constrained,exceptions -j 4
   signoff run signoff/ulc_top.toml --record --only power -j 8

The top's first power check found no report of the lane's whole run, and
counted the lanes at their Liberty views, which carry no power (100.5 mW).
Power was recorded again once the lane's whole run was there. That run failed
only its record, on the lane's exceptions: the lane's constraints now hold 12,
since the hold exception of ``rx_rst_n`` stands apart from that of
``core_rst_n`` so that the views can keep it. The exceptions were recorded
again. Commit ``4135594`` changes only ``runs/signoff.csv`` against
``000aefb``.

Run make-signoff-4 is the sign-off of release 1.3, in a clean clone of commit
``4135594`` with ``build/`` an empty folder:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

It rebuilt both levels from RTL to GDS and their views, with no ECO stage,
and then signed off the lane and the top with the release bars, beside the
project's own checks.

=========================== ============ ============ ======================================================
Step                        Start (UTC)  End (UTC)    Result
=========================== ============ ============ ======================================================
Layout, both levels         23:41:27     23:49:07     synthesis to GDS and views
Own checks                  23:49:07     after        every check passed; the last, ``sim-late-start``,
                                         00:01:12     started at 00:01:12
``ulc_lane``                23:49:07     00:17:12     ``SIGNOFF PASS ulc_lane: 27 passed; not applicable:
                                                      lock, frozen, macros, antenna, rebuilt, levels,
                                                      faults``
``ulc_top``                 00:17:12     00:56:03     ``SIGNOFF PASS ulc_top: 29 passed; not applicable:
                                                      lock, frozen, antenna, rebuilt, faults``
=========================== ============ ============ ======================================================

The own checks were ``check-sources`` (45 files equal to release 1.2's
patched copy but for the late-start assertion, and the synthesized lane equal
to release 1.1's), the lane's reports, the top reports with flat timing of
both modes at SS, TT and FF and the 16 converter reports, both floorplan
checks, the four-state check, both shift enable checks, the equivalence
proofs of both routed netlists against the RTL, the scan shift of 2 and of 18
chains with the spare flops on them, the hold classes of both levels, the
spare report of both levels and the late-start runs (13 runs, the boot bench
and the two faulted copies among them).

The clone has no lock folder beside it, so sign-off's lock check was not
applicable there. ``signoff lock`` in the working checkout passed, 0 of 29
locked files missing or changed. Nothing is frozen in a full build, so the
frozen check had nothing to judge.

The lane covers 97.8% of its lines and 94.2% of its branches, and catches 28
of 30 mutants and 14 of 20 in control logic. The top covers 99.0% and 98.5%,
and catches 29 of 30 and 17 of 20. The top's DRC found 117,562 markers, all
in the rules that the kit's stock blocks break too (115,680 in release 1.2),
and the lane's 15,021. Both levels matched their record and their goals. The
routed DEF and netlist of both levels are byte for byte those of run
spares-main-1.

The flat shift report at FF lists every path from the eight converter resets
(496 paths). The worst of each lane:

.. code-block:: text

   rx0_rst_n 30.9   rx1_rst_n 32.3   rx2_rst_n 29.2   rx3_rst_n 28.2
   rx4_rst_n 25.0   rx5_rst_n 25.0   rx6_rst_n 54.5   rx7_rst_n 56.7   (ps, hold, shift, FF)

Against release 1.2
-------------------

Release 1.2's figures are those of make-signoff-3. Slack is sign-off's, hold
the worst over modes and corners, power sign-off's at TT on the testbench's
workload. Misses of the plan's "no worse" are in bold and listed in
``signoff/pending``.

=================================== ================ ================ ================ ================
Figure                              Lane, 1.2        Lane, 1.3        Top, 1.2         Top, 1.3
=================================== ================ ================ ================ ================
Spare cells                         --               330, 41.3 um2    --               454, 55.0 um2
Cells, routed                       37,860           **38,323**       52,221           **53,499**
Cell area                           6,357.9 um2      6,383.3 um2      8,470.2 um2      **8,670.1 um2**
Power, TT workload                  14.47 mW         14.46 mW         216.14 mW        216.18 mW
Setup, worst, SS                    +14.0 ps         **+13.2 ps**     +12.5 ps         +12.6 ps
Hold, worst                         +9.8 ps          **+9.1 ps**      +12.2 ps         +12.3 ps
Flat hold, shift at FF              --               --               +8.5 ps          +9.3 ps
Flat setup and hold, func SS / FF   --               --               +10.0 / +0.6 ps  +10.0 / +9.3 ps
Hold buffers, all                   745              **746**          3,354            **4,612**
Global-route overflow               0                0                26 on 20 edges   19 on 16 edges
Wire length                         180,720 um       185,612 um       701,620 um       691,384 um
IR drop                             0.25%            **0.26%**        1.47%            1.45%
=================================== ================ ================ ================ ================

The spares' own power is 0.037 mW in the lane and 0.044 mW in the top, from
sign-off's power by instance. The top's extra cells are hold buffers
(``spares.rst``, section Cost).

Manifest
--------

``make -j 3 handoff THREADS=2`` ran in the same clone beside the sign-off
runs, from 23:49:07 to 00:04:25 UTC, and its own checks of the stand-alone
SDC passed. Its manifest (``build/handoff/MANIFEST``, 34 views):

.. code-block:: text

   commit 41355947d0f7d936e4fd9517273c248bae45caa3
   tree clean

   view                                        bytes  sha256
   ulc_lane/ulc_lane.def                    51845765  df9008eb29fde40d0e74bc6a4a9485dcf6171ef5c0ac62077f232f7172bcd6b1
   ulc_lane/ulc_lane.gds                    56856420  1a2d317954a4516bbedd03fdcc8540792ea05b25244ac268996ac750a4e1a185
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
   ulc_top/ulc_top.def                     117276077  a05da0dd612e6525351ba0a977676ec0b06281f49274ed88f5bbe3198ee58a15
   ulc_top/ulc_top.gds                     175053248  6104ea60522d3fd2217212fdae4ed8008eee7adf4082e600e8fe8bef8791e2c7
   ulc_top/ulc_top.lef                         66712  a98cee5f89e5a1afac3a244bdf44f9988b38fa9a047c4ab4e806954747ad4338
   ulc_top/ulc_top.odb                     266791503  42d143ec2a8795f967e030e9f38a196707a8563bcb366328c3265cbc0df866f0
   ulc_top/ulc_top.v                         7120296  ed7a1894faff9271a4557cc2d2c1f2ed481455bbc28825077302b3d5ca28dd96
   ulc_top/ulc_top_FF.lib                    1109042  ca75a9c6ab99ee4515f13f64e4f24f4f85f1c0dc6a357fddcddf5314d117f34b
   ulc_top/ulc_top_FF.spef                 102409083  cdd40921610c1376102af227485d8373eca23b23e27e328f13bae3447a8dce40
   ulc_top/ulc_top_SS.lib                    1132879  1e6047875eeda54306225e0d7c650583063c13b43da3da269cf27c1d590ec9f5
   ulc_top/ulc_top_SS.spef                 102409083  cdd40921610c1376102af227485d8373eca23b23e27e328f13bae3447a8dce40
   ulc_top/ulc_top_TT.lib                    1133654  1f8900bbfa079fc5f3fc13bb461b40f46e03552865606691b797d81744806fde
   ulc_top/ulc_top_TT.spef                 102409083  cdd40921610c1376102af227485d8373eca23b23e27e328f13bae3447a8dce40
   ulc_top/ulc_top_func_FF.sdc                131092  aa645c591f30e916c6295676db21e6b7b85be0cff4b5354a8832919799201b17
   ulc_top/ulc_top_func_SS.sdc                130954  06d9f70f1f2e6eb036fa33897672dc129c5bcd1f6f7e44098039aef3e2da87c7
   ulc_top/ulc_top_func_TT.sdc                131053  fdf273ddddbc3b5348bf3a2b75f1aef7e2dcfdab3031018b2e6a46d5ba73abcf
   ulc_top/ulc_top_shift_FF.sdc               877632  f1f025577bb3ae6fa59c560c3b0728ecdf08307d2941516bb6757868dace9a55
   ulc_top/ulc_top_shift_SS.sdc               877646  4512ad081706abe6826bfbda2845915fad17879404425b80729c72c713b96712
   ulc_top/ulc_top_shift_TT.sdc               877635  e793cc3fac83e9443dbb8e4fe9e54c44365f0d2a8480b0793dc786723b4d9998

What stays open
---------------

- The top's hold buffers, cells and cell area against release 1.2
  (``top_hold_buffers_1_3``), and the lane's sub-picosecond slack moves, its
  extra cells and its IR drop (``lane_slack_1_3``).
- The top's global-route overflow of 19 tracks at the north band's foot
  (``top_global_route``, review row R6).
- A change in the metal layers from the spares, with every other net held as
  special wiring (review row S7), is the next release's.
