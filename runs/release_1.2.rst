Release 1.2
===========

Release 1.2 is release 1.1 (commit ``892652c``) with a functional ECO on its
routed top: ``CTRL.lane_en`` resets to 0x00, and the lane's occupancy
assertion is judged again only when ``blk_ready`` rises with 12 or fewer
entries. The change and its ECO are recorded in ``eco_1.2.rst``, its tests in
``eco_tests.rst``, and the flat timing of both modes at every corner in
``flat_timing.rst``. What ships is release 1.1's lane, unchanged, and the
ECO'd top.

Runs
----

The record of both ECO configurations was written first, on the working
build of commit ``a8b99c5``, whose ECO'd top and lane DEFs equal those of the
run below byte for byte:

.. code-block:: text

   signoff run signoff/ulc_lane_eco.toml --record -j 6
   signoff run signoff/ulc_top_eco.toml --record -j 6 --only bench,size,placement,routing,power,slack,constrained,exceptions,frozen
   signoff run signoff/ulc_top_eco.toml --record --only power -j 8

The lane's run was whole and gave SIGNOFF PASS. The top's first power check
found no report of the lane's ECO run at the path that its configuration
names, so power was recorded again in a run of its own once the lane's report
was there. The figures are commit ``9c89c5e``, which changes only
``runs/signoff.csv``.

Run make-signoff-3 is the sign-off of release 1.2, in a clean clone of commit
``9c89c5e`` with ``build/`` an empty folder:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

It rebuilt release 1.1's databases of both levels, ran the ECO on them, and
then signed off the lane and the ECO'd top with the release bars, beside the
project's own checks. Release 1.1's own top was not signed off again.

=========================== ============ ============ ======================================================
Step                        Start (UTC)  End (UTC)    Result
=========================== ============ ============ ======================================================
Release 1.1's layout        18:13:56     18:21:48     both levels to GDS and views
ECO                         18:21:48     18:23:13     patched copy and synthesis, lane and top ECO, GDS
Own checks                  18:23:14     after        every check passed; the last, the top's scan shift,
                                         18:32:27     started at 18:32:27
``ulc_lane_eco``            18:23:14     18:51:57     ``SIGNOFF PASS ulc_lane_eco: 28 passed; not applicable:
                                                      lock, macros, antenna, rebuilt, levels, faults``
``ulc_top_eco``             18:51:57     19:37:03     ``SIGNOFF PASS ulc_top_eco: 30 passed; not applicable:
                                                      lock, antenna, rebuilt, faults``
=========================== ============ ============ ======================================================

The own checks were the patched testbench's runs with the lane holds
(``make eco-sim``: 16 passed, and the four holds listed in
``signoff/pending`` failed as listed), the ECO design files' check, the
lane's reports, the top reports across the hierarchy with flat timing of both
modes at SS, TT and FF and the 16 converter reports, both floorplan checks,
the four-state check on the patched RTL, both shift enable checks, the
equivalence proofs of the lane and of the ECO'd top against the patched RTL,
and the scan shift of 2 and of 18 chains.

The clone has no lock folder beside it, so sign-off's lock check was not
applicable there. ``signoff lock`` in the working checkout passed, 0 of 29
locked files missing or changed.

At a release only the design's own testbench counts for coverage and
mutants. The lane then covers 97.8% of its lines and 94.2% of its branches,
and catches 28 of 30 mutants and 14 of 20 in control logic. The top covers 99.0% and 98.5%, and catches 29 of 30 and 17 of 20. The top's
DRC found 115,680 markers, all in the rules that the kit's stock blocks break
too (115,672 in release 1.1). The run ended at 19:37:03 with ``signoff:
every step passed``, and both levels matched their record and their goals.

Against release 1.1
-------------------

Release 1.1's figures are those of make-signoff-2. Slack is sign-off's, hold
the worst over modes and corners, power sign-off's at TT on the testbench's
workload. The lane did not change, and its figures repeat release 1.1's.

=================================== ================ ================ ================ ================
Figure                              Lane, 1.1        Lane, 1.2        Top, 1.1         Top, 1.2
=================================== ================ ================ ================ ================
Cells, routed                       37,860           37,860           52,208           52,221
Cell area                           6,357.9 um2      6,357.9 um2      8,468.6 um2      8,470.2 um2
Power, TT workload                  14.47 mW         14.47 mW         216.1 mW         216.1 mW
Setup, worst, SS                    +14.0 ps         +14.0 ps         +12.5 ps         +12.5 ps   
Hold, worst                         +9.8 ps          +9.8 ps          +12.2 ps         +12.2 ps  
Flat hold, shift at FF              --               --               -0.8 ps          +8.5 ps
Flat setup and hold, func           --               --               +10.0 / +0.6 ps  +10.0 / +0.6 ps
Hold buffers, all                   745              745              3,352            3,354, with the
                                                                                        ECO's 2
Wire length                         180,720 um       180,720 um       701,480 um       701,620 um
IR drop                             0.25%            0.25%            1.47%            1.47%   
=================================== ================ ================ ================ ================

Manifest
--------

``make -j 3 handoff THREADS=2 TOP_SHIPPED=build/ulc_top_eco`` ran in the
same clone beside the sign-off runs, from 18:24 to 18:39:48 UTC, and its own
checks of the stand-alone SDC passed. The lane's views are release 1.1's, the
top's are the ECO'd top's. Its manifest (``build/handoff/MANIFEST``, 34
views):

.. code-block:: text

   commit 9c89c5e488fb784a282eca2225a3a56beb6175f2
   tree clean

   view                                        bytes  sha256
   ulc_lane/ulc_lane.def                    51572192  9af8e7f2f1fc7049c167a6886575962a0b050f7c3c53b91221c4160c3e4656fb
   ulc_lane/ulc_lane.gds                    56496052  e88948f8df98b09b816288915c982b21cd68e7f8f1d0266baeb5c2543f33e6f7
   ulc_lane/ulc_lane.lef                       34175  38642e5151c14cfceb34430ed0cb27e17d950ecd61a2b87bfc8fc9699cbdb91e
   ulc_lane/ulc_lane.odb                   105018053  33db0c5719f585886fb029ddc53ae4111b6366db99564199453e01705873cba8
   ulc_lane/ulc_lane.v                       4926506  91cafec5c342e5c95248491bf40abe73da5bf4a422794513abeba0d0ca99ca7b
   ulc_lane/ulc_lane_FF.lib                   512528  7fd13a4bdc9cc5f5c3dbdb6ec920b101ce830f9be3c440bad43b64de4c080322
   ulc_lane/ulc_lane_FF.spef                37906920  41fd3e9f52c3400c829f85d72b535e413a545187f71decc85d6d44646c8d59b3
   ulc_lane/ulc_lane_SS.lib                   522242  de186b116b5b39c8807eb5fcc857bb1320ff81918425512d094802f8cd8755f1
   ulc_lane/ulc_lane_SS.spef                37906920  41fd3e9f52c3400c829f85d72b535e413a545187f71decc85d6d44646c8d59b3
   ulc_lane/ulc_lane_TT.lib                   535595  560adda3658fb5542638bb7955aeed755be4bc00a8f640c767f28affce4016d1
   ulc_lane/ulc_lane_TT.spef                37906920  41fd3e9f52c3400c829f85d72b535e413a545187f71decc85d6d44646c8d59b3
   ulc_lane/ulc_lane_func_FF.sdc               62336  e7b0a883aee248d5b84c29f4a62e6ace1c4e6f711263c816b107dc98697b9350
   ulc_lane/ulc_lane_func_SS.sdc               62334  42a2e2f9eb914a80a562d6ef6e7969d73958009c0be341298f15161fed3568bb
   ulc_lane/ulc_lane_func_TT.sdc               62337  24ea9fb1e9faa219eade46deae67cd98744648bc6f61f98a9b14ab5e7432f74c
   ulc_lane/ulc_lane_shift_FF.sdc             547366  c0f9147300c6a4b5f358e26cb3b9ad83ea3e45d80d145ffd6edc8a216e3d3ee9
   ulc_lane/ulc_lane_shift_SS.sdc             547365  5fd9bd96a1a6e2c1bd17121e3125eedade396a895cf19a71cd94c210742b2ad6
   ulc_lane/ulc_lane_shift_TT.sdc             547367  d4f98c804bead978a91608d4773c5827acae19ce2d0a74c3a0503ae7964f7557
   ulc_top/ulc_top.def                     116919704  2f0ab6ba1d033ecc14a236d7898be7ad45890647268fe8dfd79edc39e3ac4645
   ulc_top/ulc_top.gds                     174082824  c77d6b53df183a347ca6738d5221ab9750cdcd681171cfefe813f8555f152c9c
   ulc_top/ulc_top.lef                         66718  319778e532eec0c8d206b19baba9b8a0592c98ff5cc06831161f06af06b0a897
   ulc_top/ulc_top.odb                     267180955  06b4aa1035871044404132f0e838d52a296a560134cb490d376876863d4ab6c7
   ulc_top/ulc_top.v                         7023495  5f7177a5e88079a29f08447a27dc11a6c81d7bd4c8fa2f476cd4bfe9a31d8d1c
   ulc_top/ulc_top_FF.lib                    1111861  a7fcf606e213a8031478a0914ee8efac64dd3c40ef5fdfba549dc33e2fcb332f
   ulc_top/ulc_top_FF.spef                 102063676  a455b9ee5a9e1dead6496e46f38a950154d5d285c982077a54bcc4113df9da4b
   ulc_top/ulc_top_SS.lib                    1141630  3792c6e0da47021af4b2b2f1182b86f725c2c7c2d307dc78a7ce0a2db390ddf5
   ulc_top/ulc_top_SS.spef                 102063676  a455b9ee5a9e1dead6496e46f38a950154d5d285c982077a54bcc4113df9da4b
   ulc_top/ulc_top_TT.lib                    1130434  ce5601a85dbb61b7c1f6fc62994a35f01feafbe4240a1f8fce8e4d4b087daae3
   ulc_top/ulc_top_TT.spef                 102063676  a455b9ee5a9e1dead6496e46f38a950154d5d285c982077a54bcc4113df9da4b
   ulc_top/ulc_top_func_FF.sdc                131075  0a08224ddac7a96c52a6cc3a6358f69830a094d89fdefd949dc1c6a0731f8342
   ulc_top/ulc_top_func_SS.sdc                130950  8c71a5f2519cc8b50951d26299c3f983f016b57c65b1185715d5a4b72b5a7929
   ulc_top/ulc_top_func_TT.sdc                131043  5c0f080f22601e48d227033b06e7a495fca9b6d6481749365fa4d43f1975bb72
   ulc_top/ulc_top_shift_FF.sdc               876171  ad843dca523c461d1f576fdb9489a174918bd251f4d6054ac46fa3c1831b32c2
   ulc_top/ulc_top_shift_SS.sdc               876167  d406a69005afcc12b07432dfca39934d2c4fcad06737705969d3f89666e74d21
   ulc_top/ulc_top_shift_TT.sdc               876175  3c39a267bfa460105021bb58856a1b5c1b52d86d4b17765bacd789faa7c42fd2

Later commits
-------------

The commits after ``9c89c5e`` add run records, the README's and the
integration notes' figures, the per-lane converter reports of make-signoff-3
and the picture of the routed ECO'd top. None changes the RTL, the patches,
the constraints, the flow or the sign-off configurations.

What stays open
---------------

- The ECO keeps the top's layers from M7 up, but not M6, which its frozen
  table should keep too (``signoff/pending``, ``top_eco_frozen_m6``).
- The lane holds of 36, 40, 45 and 49 cycles, which release 1.2 should pass,
  fail: 36 and 40 on the occupancy assertion and 45 and 49 on a real overflow
  from 44 cycles (``lane_late_start_assertion``).
- The top's global route ends 26 tracks over the router's reserve at the foot
  of the north band (``top_global_route``). Detailed routing is clean.
- The top holds 1,307 hold buffers at SRAM inputs and 1,043 between core
  registers (``hold_classes.rst``).
- The top's equivalence proofs let an x of the reference take any value.
- The design is about 50% over its planned size (``synthesis.rst``).
- The top's IR drop is fed over all its top straps, not from the chip's bumps.
