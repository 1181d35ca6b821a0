Hand-off views
==============

Chip integration takes each level as a hardened block, with the views that
``make handoff`` writes from the routed databases into
``build/handoff/ulc_lane`` and ``build/handoff/ulc_top``. The rules stand in
``flow/handoff.mk``, which the Makefile includes after the top's own rules.
The run of record is the one of run make-signoff-1, the sign-off of record:
``make -j 3 handoff THREADS=2`` in a clean clone of commit ``0acf6d4`` with a
copy of that run's build, started once its layout was done. It took 30
minutes beside the sign-off runs. The first runs of the target, on the routed
top of run top-route-5, ran as ``make -j4 handoff THREADS=1`` in about 30
minutes.

Views
-----

Every view of a level carries the level's name. ``CORNER`` is ``SS``, ``TT``
or ``FF``, and ``MODE`` is ``func`` or ``shift``.

========================= ====================================================================
File                      Content
========================= ====================================================================
``LEVEL.odb``             The routed database after the recovery stage (``recover.odb``), in the
                          layout tool's own schema
``LEVEL.def``             The routed DEF, for tools that can't read that schema
``LEVEL.v``               The routed netlist, without fill cells
``LEVEL.gds``             The merged GDS. The top holds the lane's GDS, and its SRAM cells
                          are empty because the kit has no SRAM layout
``LEVEL.lef``             The abstract, with every layer that the level routes on blocked over
                          its whole outline
``LEVEL_CORNER.lib``      The timing view of one corner, written in a session of its own
``LEVEL_CORNER.spef``     The extracted wires. The kit has one set of extraction rules, so
                          the three files are equal
``LEVEL_MODE_CORNER.sdc`` The constraints of one mode at one corner, with every clock arrival
                          written as a number
========================= ====================================================================

The top's LEF and Liberty come from ``flow/top/abstract.tcl``, written as the
lane's ``flow/lane/abstract.tcl``. Each Liberty view reads the committed
functional constraints without the port drivers, because the model would add
the driver's delay to every arc, and the lane's view of the same corner.

Constraints
-----------

The committed constraints count each port budget from the mean clock arrival
at the registers, which the sign-off helper that they source takes from the
built tree while the session reads them. You get a reference register for each
clock (``-reference_pin``). A hand-off SDC must stand alone in the chip's
timing, so ``scripts/handoff_sdc.tcl`` reads the routed DEF and SPEF of a
corner in OpenROAD, reads the committed constraints with the trees built,
writes them out with ``write_sdc`` and puts each reference register's clock
arrival into the budgets as a number. An input's ``-max`` delay adds the late
arrival and its ``-min`` delay the early one, and an output's delays take the
same arrivals off. The header of each file lists the registers and their
arrivals.

The arrival differs from corner to corner, so each mode has one SDC a corner,
as each level has one Liberty view a corner. For ``core_clk`` at the top the
arrivals in run make-signoff-1 are, in ps:

====== ================================================== ======= =======
Corner Reference register                                 Early   Late
====== ================================================== ======= =======
SS     ``u_synth.mul_low[0][0][7]``                       363.3   413.3
TT     ``u_synth.mul_low[0][2][6]``                       270.3   306.8
FF     ``u_combine.g_bank[1].g_entry[2].entry_addr[6]``   217.4   246.9
====== ================================================== ======= =======

One case keeps its bare budget. Where every path into an output starts in
another clock than its budget's, the crossing bound (``set_max_delay
-ignore_clock_latency``) drops the capture clock's latency, and the reference
arrival with it. The generator then writes the budget without the arrival.
This happens only at the lane's ``scan_out[0]`` in the functional mode, whose
chain shifts in ``rx_clk`` while its budget is against ``core_clk``. With the
arrival taken off, the check below saw that port 250.05 ps apart from the
committed constraints at SS, which led to the rule.

Note that the reference register depends on the tool that reads the committed
constraints, because each picks the register nearest the mean of its own
figures. On the routed top of run top-route-5, OpenROAD, as sign-off reads
them, picked ``u_hist.g_lane[4].head[81]`` at SS. OpenSTA on the routed netlist picked ``u_hist.g_lane[4].head[11]``
(412.2 ps late), and the layout flow's own session picked
``u_combine.c2_q[1][3]`` (403.0 ps late). The hand-off files follow
OpenROAD's reading.

Check
-----

``scripts/handoff_sdc_check.tcl`` reads each hand-off SDC alone in a fresh
OpenROAD session on the same DEF and SPEF. It fails on a file that names
``source``, ``at_mean_arrival``, ``-reference_pin`` or ``clock_tree_built``,
and on any warning or error that ``read_sdc`` prints. It then compares the
worst setup and hold slack of the paths from every input and to every output
with the slacks that the generator's session gave with the committed
constraints, and fails on a difference over 2 ps. A result is kept in
``build/handoff/checks/LEVEL_MODE_CORNER.pass`` only when it passes.

===================== ===== ============================================
Check                 Ports Largest difference
===================== ===== ============================================
``ulc_lane_func_SS``  196   0.00 ps
``ulc_lane_func_TT``  196   0.00 ps
``ulc_lane_func_FF``  196   0.00 ps
``ulc_lane_shift_SS`` 196   0.00 ps
``ulc_lane_shift_TT`` 196   0.00 ps
``ulc_lane_shift_FF`` 196   0.00 ps
``ulc_top_func_SS``   375   0.00 ps
``ulc_top_func_TT``   375   0.00 ps
``ulc_top_func_FF``   375   0.00 ps
``ulc_top_shift_SS``  375   0.00 ps
``ulc_top_shift_TT``  375   0.00 ps
``ulc_top_shift_FF``  375   0.00 ps
===================== ===== ============================================

``make handoff-check-fault`` shows the check failing on a missing SDC and on
a copy of ``ulc_lane_func_SS.sdc`` with one input budget 10 ps too large:

.. code-block:: text

   handoff: missing input: HANDOFF_SDC can't be read
   handoff-check-fault: missing SDC failed as it must
   handoff: blk_skip setup slack 273.0 ps, committed 283.0 ps
   handoff: FAIL with 1 port slacks apart
   handoff-check-fault: budget 10 ps off failed as it must

The first version of the check took the timer's slack property of each port. For
a port with no constrained path (the scan controls in the shift mode, unused
``upd_rec`` bits) that property gave the input delay as a negative slack with
the hand-off SDC and INF with the committed one, so the check now times the
paths from and to each port and counts a port without any as INF.

Release 1.1
-----------

For release 1.1 the same command ran in a clean clone of commit ``892652c``
with a copy of run make-signoff-2's layout, from 05:41 to 06:11 UTC, and every
check of its stand-alone SDC passed, the largest difference 0.00 ps. The
views now come from each level's recovered database. Its manifest is in
``release_1.1.rst``; the one below is release 1.0's. The port table below was
not made again for 1.1.

Manifest
--------

``build/handoff/MANIFEST`` lists every view with its size and checksum, and
the commit and state of the tree when it was written. ``make handoff``
rewrites it on every call. The run of record's:

.. code-block:: text

   commit 0acf6d4392a871d55c8a56a41f02a5b853b38cfb
   tree clean

   view                                        bytes  sha256
   ulc_lane/ulc_lane.def                    51891890  66d05343941ede9d7a67ef55a77017481242530c9cd78520a71d4cb188dab0e9
   ulc_lane/ulc_lane.gds                    56849352  9cce645e41e7b0bd1be84b90ad7c917ebcc90573f82b37479e64da8992d503c4
   ulc_lane/ulc_lane.lef                       34175  38642e5151c14cfceb34430ed0cb27e17d950ecd61a2b87bfc8fc9699cbdb91e
   ulc_lane/ulc_lane.odb                   105652381  219fc4a45b5a9a49862d9f679e5b2c78b35748219d5b923e8c4dd6c988526af4
   ulc_lane/ulc_lane.v                       5124714  2fba89db3719e6e53b7d4f0c138b3bd180241125cfe02d41e1eeabcdc5eeb67b
   ulc_lane/ulc_lane_FF.lib                   512365  0af0f6a38560f31e737efd45fe710da3d2f346c86ee2bc1910737ebc7849c998
   ulc_lane/ulc_lane_FF.spef                38300158  6c0cb8de790a3daee4189aa411a3c1e75f5343cc1081f2d005f34c50eb6fefc5
   ulc_lane/ulc_lane_SS.lib                   527566  de948f875f8df3fb44cf7d1bab76bebf9b424c3634aa306149a80167f35f6199
   ulc_lane/ulc_lane_SS.spef                38300158  6c0cb8de790a3daee4189aa411a3c1e75f5343cc1081f2d005f34c50eb6fefc5
   ulc_lane/ulc_lane_TT.lib                   529566  ad20eb787307a741e94994ea708977b62b8c42f8aad15e2e04d54976d7deefc8
   ulc_lane/ulc_lane_TT.spef                38300158  6c0cb8de790a3daee4189aa411a3c1e75f5343cc1081f2d005f34c50eb6fefc5
   ulc_lane/ulc_lane_func_FF.sdc               62334  bf2e526b7d341ad5b6fd876d70b056ccba0d39d809b00beebcb89a351afa26b8
   ulc_lane/ulc_lane_func_SS.sdc               62334  48bf57e5c7e85ba8b502f414fb3a8c9742902b260627d4bf08cdf6648908a79e
   ulc_lane/ulc_lane_func_TT.sdc               62334  d25880c8038959413c8ea7da87ab71c8a22c0a463f27f739d70c3c54a33accd9
   ulc_lane/ulc_lane_shift_FF.sdc              61071  66b760ef973d39661e459b42330e26d9ca89ba34a5b81bfab7510873d8691919
   ulc_lane/ulc_lane_shift_SS.sdc              61065  52703a2f1b9645a4dbfc3264c74a0de99cfddb5386bbb604a4bf52b1f892d117
   ulc_lane/ulc_lane_shift_TT.sdc              61066  3d5f4cc1bd1082e5a8a7d145de6ce3cdafee92d38f9ed79c775f9f451b9aa586
   ulc_top/ulc_top.def                     120027151  e4515f3ae1e846fa07a99e8ab3c9cccbe7abe21ff39904ca4cfc8342252e6eab
   ulc_top/ulc_top.gds                     178697458  232d8915bba41e60cbce9c69a715371a552c561a6f5683f36ab9e4f4b145a78e
   ulc_top/ulc_top.lef                         66722  23c251cec3d847caffbd7e08227a51d798acb6dcc168578fbb06659c56cd49ff
   ulc_top/ulc_top.odb                     270810249  f26f4af218e77f687019e145c93a3aca3d018e11338e5bca8fdf4fbe1bbdaa39
   ulc_top/ulc_top.v                         7443812  c0d6a89c62733cdb6c642ecfff04db245fefca114253d1bf026831924a615639
   ulc_top/ulc_top_FF.lib                    1104235  eec783fa3ca9a80ed5f0e91b48bde966519c8af9e7605f8be3d08daed92c17bf
   ulc_top/ulc_top_FF.spef                 104438141  7a490d050432823847622f7e1334803dd300ec2a498e46413ba61c8acb6ce1a4
   ulc_top/ulc_top_SS.lib                    1124232  00c83bca8a3ddf248144c05e6b9e7b486e6e0773c25ece76cebc7fd409a96376
   ulc_top/ulc_top_SS.spef                 104438141  7a490d050432823847622f7e1334803dd300ec2a498e46413ba61c8acb6ce1a4
   ulc_top/ulc_top_TT.lib                    1118727  fe797dfb508673d0ca21dab59a44d3f1da26646dee3dec4897292148b1f35c0c
   ulc_top/ulc_top_TT.spef                 104438141  7a490d050432823847622f7e1334803dd300ec2a498e46413ba61c8acb6ce1a4
   ulc_top/ulc_top_func_FF.sdc                131098  f1d3298bccf8ab5d1d328a99590d003076421f6b833f0a65d771640042b24162
   ulc_top/ulc_top_func_SS.sdc                130991  a0498cca84513b99001635cbf967bd8c32e21ed998dcd2a8fb2c108d1dc49815
   ulc_top/ulc_top_func_TT.sdc                131046  f32a8e74547d076409c32f58712fe8699ce0e9f162e1333190fee969c37dbced
   ulc_top/ulc_top_shift_FF.sdc               119285  f85f945cb37ce06db7905da2cae1157b6faa133416cc7dd5bc41b9e248514a8f
   ulc_top/ulc_top_shift_SS.sdc               119286  b73ad3046ffcc2653cbc0cd5d7d1728c4fd933a989487f2101434b0266b2568a
   ulc_top/ulc_top_shift_TT.sdc               119278  d2e3cd3debfa5cd21a8c2b05b55c44a00b03fe397459fc9ed5c7e06d6797c301

Port paths by the top's view and flat
-------------------------------------

``scripts/handoff_ports.tcl`` (``make handoff-ports``) times a few of the
top's ports twice in OpenSTA with the hand-off functional SDC of the corner.
The view's session instantiates ``ulc_top_CORNER.lib`` in a wrapper with the
same ports and leaves out the one command that names a cell inside the top
(the bound from the stretched core reset into the lanes). The flat session
links the routed top's netlist with the lane's netlist in every copy and reads
the top's SPEF and the lane's SPEF under each lane. A flat corner takes about
nine minutes on one thread. The first run took each port's slack property,
which gave ``ahb_haddr[0]`` (a bit that no register reads) its input delay as
a negative slack in the flat view, so the script now times the paths from and
to each port, and ``ahb_haddr[2]`` stands in the list. The figures come from
the script run with the target's settings, both corners side by side. Slack
in ps, where apart is the view's figure less the flat one:

==================== ========== ========== ======= ========== ========== ======= ========== ========== =======
Port                 Setup SS   Setup SS   Apart   Hold SS    Hold SS    Apart   Hold FF    Hold FF    Apart
                     view       flat               view       flat               view       flat
==================== ========== ========== ======= ========== ========== ======= ========== ========== =======
``sum_in_data[0]``   296.3      297.6      -1.4    91.3       89.7       1.6     39.7       38.1       1.6
``sum_in_valid``     308.1      310.2      -2.2    70.4       68.0       2.3     33.1       31.3       1.9
``err_in_data[0]``   199.8      200.7      -0.9    120.7      119.8      0.9     74.7       73.8       0.9
``ahb_haddr[2]``     1511.6     1511.8     -0.2    49.2       49.2       -0.1    22.2       22.2       -0.0
``rx0_data[0]``      346.2      346.0      0.2     168.5      168.9      -0.4    238.7      238.9      -0.2
``rx5_frame``        347.2      347.0      0.2     167.4      167.8      -0.4    237.9      238.1      -0.3
``sum_out_data[0]``  208.1      208.7      -0.6    228.8      228.5      0.3     125.6      125.5      0.1
``err_out_data[0]``  341.5      342.3      -0.8    162.0      162.0      0.1     81.1       80.9       0.2
``syn_out_data[0]``  280.7      281.2      -0.5    126.0      126.0      0.0     64.6       64.6       0.1
``ahb_hrdata[0]``    1721.8     1722.7     -0.9    197.5      197.7      -0.2    102.0      102.1      -0.1
==================== ========== ========== ======= ========== ========== ======= ========== ========== =======

The view follows the flat timing within 2.2 ps of setup (at ``sum_in_valid``,
where it is pessimistic) and 2.3 ps of hold (at ``sum_in_valid`` at SS, where
it is optimistic), in run make-signoff-1. Setup at FF gave differences of
1.9 ps at most and is left out of the table. On the routed top of run
top-route-5 the largest differences were 4.7 ps of setup, at
``ahb_haddr[2]``, and 1.5 ps of hold.

What was not built or checked
-----------------------------

- The views were not timed in a chip. The wrapper session is the only use of
  the top's Liberty view, and it covers the ten ports above.
- The layout flow warns that ``write_timing_model`` leaves out exceptions with
  ``-through`` or ``-to``. The top's bound from ``u_core_reset_out.stage3``
  into the converter clocks is such an exception, so the top's view may be too
  tight on those arcs. Nothing was timed to show how far.
- The hand-off SDC check compares slacks at the ports in OpenROAD only. Paths
  wholly inside a level do not depend on the port budgets and were not
  compared. OpenSTA read the functional SDCs at SS and FF in the port-path
  sessions, but those sessions compare the views, not the constraints.
- The GDS, DEF and netlists are copies of the files that the sign-off runs of
  record read. They were not checked again here.
- No view at TT was used beyond the constraint check.
