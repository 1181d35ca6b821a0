Release 1.1
===========

Release 1.1 takes out the hold buffers that release 1.0 (commit ``0acf6d4``)
carried on its scan links and works the other hold classes at their causes,
moves cells with spare setup slack from SLVT to LVT, and proves both routed
netlists equal to the RTL. The RTL and the testbench are those of release
1.0. The changes and their runs are recorded in ``scan_leaf.rst``,
``hold_classes.rst``, ``recovery.rst`` and ``equivalence_final.rst``.

Runs
----

The record was renewed first, on a layout of commit ``c2b1034`` built from
an empty folder in a clean clone, whose DEFs equal those of the working build
byte for byte:

.. code-block:: text

   signoff run signoff/ulc_lane.toml --record -j 6
   signoff run signoff/ulc_top.toml --record -j 8 --only bench,size,placement,routing,power,slack,constrained,exceptions

The lane's run was whole and gave SIGNOFF PASS, and the top's passed every
group that it ran. Their figures are commit ``892652c``, which changes only
``runs/signoff.csv``.

Run make-signoff-2 is the sign-off of release 1.1, in that clean clone moved
to commit ``892652c``. Its layout is the one above, built at ``c2b1034`` from
an empty build folder. Since no input of any stage changed between the two
commits, ``make signoff`` found every stage current and went straight to the
sign-off runs and the own checks. The sign-off runs carried the release bars:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

============ ============ ============ =====================================================================
Level        Start (UTC)  End (UTC)    Verdict
============ ============ ============ =====================================================================
``ulc_lane`` 05:40:46     06:03:56     ``SIGNOFF PASS ulc_lane: 28 passed; not applicable: frozen, macros,
                                       antenna, rebuilt, levels, faults``
``ulc_top``  06:03:56     07:17:51     ``SIGNOFF PASS ulc_top: 30 passed; not applicable: frozen, antenna,
                                       rebuilt, faults``
============ ============ ============ =====================================================================

Beside them, every own check of ``make signoff`` passed between 05:40:46 and
05:59:19 UTC: the lane's reports, the top reports across the hierarchy with
the 16 converter reports, both floorplan checks, the four-state check, both
shift enable checks, the equivalence proofs of both routed netlists, and the
scan shift of 2 and of 18 chains. The run ended at 07:17:51 with ``signoff:
every step passed``. Both levels matched the renewed record (17 of 17 items
each) and the outline goals.

At a release only the design's own testbench counts for coverage and
mutants. The lane then catches 27 of 30 mutants and 14 of 20 in control logic
(90% and 70%, the control bar exactly), as at release 1.0, and covers 97.8%
of its lines and 94.2% of its branches. The top catches 29 of 30 and 17 of
20, and covers 99.0% and 98.5%. The top's DRC found 115,672 markers, all in
the 14 rules that the kit's stock blocks break too.

The renewed record and ``make signoff --release`` could not be one run:
sign-off refuses ``--record`` beside ``--release`` and asks for the record in
a run of its own. The release bars were therefore carried by the sign-off of
``make signoff`` itself, not by separate ``--release`` runs after it.

Against release 1.0
-------------------

Release 1.0's figures are those of ``runs/signoff.csv`` at its commit (run
make-signoff-1). Slack is sign-off's, hold the worst over modes and corners;
power is sign-off's at TT on the testbench's workload. The other rows are the
project's own reports and counts on each run's layout.

=================================== ================ ================ ================ ================
Figure                              Lane, 1.0        Lane, 1.1        Top, 1.0         Top, 1.1
=================================== ================ ================ ================ ================
Hold buffers on scan links          2,559            284              5,160            342
(target: at most 640 and 1,289)
Hold buffers, all                   3,183            745              8,966            3,352
Cells, routed                       40,395           37,860           57,587           52,208
Cell area                           6,556.6 um2      6,357.9 um2      8,929.4 um2      8,468.6 um2
Power, TT workload                  14.87 mW         14.47 mW         219.4 mW         216.1 mW
SLVT share of cells                 16.7%            5.8%             6.0%             0.9%
Setup, worst, SS                    +19.4 ps         +14.0 ps         +57.4 ps         +12.5 ps
Hold, worst                         +9.3 ps          +9.8 ps          +10.5 ps         +12.2 ps
Flat setup and hold                 --               --               +14.7 / +9.5 ps  +10.0 / +0.6 ps
Wire length                         178,354 um       180,720 um       705,716 um       701,480 um
Global-route overflow               --               --               54 tracks        26 tracks
core_clk insertion, skew at SS      --               --               454.4, 61.5 ps   459.0, 58.6 ps
Converter data delay spread, SS     2.1 ps           3.2 ps           1.1 ps           5.6 ps
IR drop                             0.25%            0.25%            1.46%            1.47%      
=================================== ================ ================ ================ ================

Every target of the release is met: at least 75% fewer hold buffers on scan
links at each level (89% and 93%), less cell area (3.0% and 5.2%) and less
power (2.7% and 1.5%) at both levels, every other figure within its limit,
and a global-route overflow of 26 tracks against release 1.0's 54, with the
flow's acceptance limit of 60 unchanged. Setup margins fell, since the
recovery spends setup slack down to 10 ps at SS by design, and the flat hold
across the hierarchy at FF is +0.6 ps.

Power by kind
-------------

``scripts/power_split.py`` adds up sign-off's per-instance power table of
each run by kind. The lanes are macros at the top, so their part is the
macro power less the SRAMs'. Figures in mW:

=================================== ========== ========== ========== ==========
Kind                                Lane, 1.0  Lane, 1.1  Top, 1.0   Top, 1.1
=================================== ========== ========== ========== ==========
Registers                           7.249      7.251      12.315     12.321
Logic and other buffers             4.661      4.551      2.004      1.986
Clock tree and clock gates          2.810      2.637      6.019      5.833
Hold buffers                        0.151      0.028      0.189      0.076
SRAMs (assumed power)               --         --         33.887     34.194
Lanes                               --         --         164.977    161.735
All                                 14.872     14.467     219.391    216.145
=================================== ========== ========== ========== ==========

The hold buffers that came off draw little power at the workload's activity,
and the leakage that the recovery saved is a few tens of uW at TT. Most of
the lane's saving is in its clock tree and logic, which lost the hold
buffers' load and many SLVT cells' larger input capacitance.

Manifest
--------

``make -j 3 handoff THREADS=2`` ran in a second clean clone of commit
``892652c`` with a copy of make-signoff-2's layout, beside the sign-off runs,
from 05:41 to 06:11 UTC, and its own checks of the stand-alone SDC passed.
Its manifest (``build/handoff/MANIFEST``, 34 views):

.. code-block:: text

   commit 892652c053c49f60eec149a5aa480619f9b2dadd
   tree clean

   view                                        bytes  sha256
   ulc_lane/ulc_lane.def                    51572192  9af8e7f2f1fc7049c167a6886575962a0b050f7c3c53b91221c4160c3e4656fb
   ulc_lane/ulc_lane.gds                    56496052  923617e024066f56d6e3cecc1cc781a0db0308dc8c46e32ab42707d806cafe80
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
   ulc_top/ulc_top.def                     116901538  514464f4be1d158c6191f160569f95fdf622c58341526cab2f4e7527fe711142
   ulc_top/ulc_top.gds                     174057902  652d2ae06268aa504985d946da1a3bde316f5aaec588d3b14f9a19a1ad59831b
   ulc_top/ulc_top.lef                         66718  319778e532eec0c8d206b19baba9b8a0592c98ff5cc06831161f06af06b0a897
   ulc_top/ulc_top.odb                     267155549  d678f12cd5029c26a20a5cccb1378b3a54171a84c24f1ffa4e236f902bde8b7f
   ulc_top/ulc_top.v                         7021301  d9274ab6852a783ffdacceef0e340d0c4b10322807a0a0ddbe22ead02a6f5c78
   ulc_top/ulc_top_FF.lib                    1111863  6b58935f123f565c0c5c6849e2a802ea04dc3b8a0c07bd9abc274dd296ce207d
   ulc_top/ulc_top_FF.spef                 102043833  40c71814eed5c6c063112931c83d6bcee187187ee244edd5f49ad749119efff1
   ulc_top/ulc_top_SS.lib                    1142108  622c3d359e472949ce55b2a40935e9c4a10d009c15064bea227672da739e9e96
   ulc_top/ulc_top_SS.spef                 102043833  40c71814eed5c6c063112931c83d6bcee187187ee244edd5f49ad749119efff1
   ulc_top/ulc_top_TT.lib                    1130471  3e9780502aa25034f94b0ac5c459a5f2d353ecbbec7d082da8d5214a77f4b012
   ulc_top/ulc_top_TT.spef                 102043833  40c71814eed5c6c063112931c83d6bcee187187ee244edd5f49ad749119efff1
   ulc_top/ulc_top_func_FF.sdc                131074  68ba5e9814dba183e9ed9fd664093dfef16e9bb69706fb9b1e03a07f5ced91bc
   ulc_top/ulc_top_func_SS.sdc                130950  8c71a5f2519cc8b50951d26299c3f983f016b57c65b1185715d5a4b72b5a7929
   ulc_top/ulc_top_func_TT.sdc                131043  5222180a7186a0d8d4f66dc0faa359a068360b0aac21ec58ffa3184fe063a4be
   ulc_top/ulc_top_shift_FF.sdc               876173  0861ec47998c30188deb3aad19b639301ae9285c9346425e8c29df859a6d50fb
   ulc_top/ulc_top_shift_SS.sdc               876167  d406a69005afcc12b07432dfca39934d2c4fcad06737705969d3f89666e74d21
   ulc_top/ulc_top_shift_TT.sdc               876175  3c39a267bfa460105021bb58856a1b5c1b52d86d4b17765bacd789faa7c42fd2

Later commits
-------------

The commits after ``892652c`` add run records, the README's and the
integration notes' figures, the per-lane converter reports and the picture of
the routed top from the same layout, and the figure text of the pending row
``top_global_route``. None changes the RTL, the constraints, the flow or the
sign-off configuration.

What stays open
---------------

- The top's global route ends 26 tracks over the router's reserve at the foot
  of the north band (``signoff/pending``, ``top_global_route``). Detailed
  routing is clean.
- The lane's occupancy assertion fires for a single start 34 to 49 cycles
  late (``signoff/pending``, ``lane_late_start_assertion``), beyond what the
  top may do.
- The top holds 1,307 hold buffers at SRAM inputs and 1,043 between core
  registers (``hold_classes.rst``).
- The top's equivalence proof lets an x of the reference take any value
  (``equivalence_final.rst``).
- The recovery and the hold buffers' removal leave less setup margin than
  release 1.0 at the top, and +0.6 ps of flat hold at FF.
- The design is about 50% over its planned size (``synthesis.rst``).
- The top's IR drop is fed over all its top straps, not from the chip's bumps.
- The lane's and the top's recovery scripts repeat about 48 lines, and the
  two stitching procedures about 10; they were not merged, since the release
  was signed off on them.
