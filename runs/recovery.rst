Power and area recovery
=======================

Both levels end their layout with a recovery stage on the routed database,
run after detailed routing and before the final stage. It moves cells with
spare setup slack from SLVT to LVT, judged on the extracted wires at SS and
FF in both modes, and writes ``recover.odb``. The final stage, the lane's LEF
and Liberty views and the hand-off database read that database, so the top
is built on the recovered lane. Run recover-1 tried the stage on the routed
layouts of release 1.0 (run make-signoff-1) at commit ``b6b1e06``.

Cause
-----

Timing repair brings SLVT cells in wherever a path misses setup at some stage
of the flow, and no later stage takes them out once the path has slack again.
On the routed lane of release 1.0, 6,190 of its 6,754 SLVT cells had at least
25 ps of setup slack at every pin, over both modes and corners, and 516 of
them had at least 200 ps. An SLVT cell leaks about ten times as much as its
LVT twin (2.55 against 0.25 nW for ``INVx1`` in the kit's TT Liberty).

The stage
---------

``make lane-recover`` and ``make top-recover`` run ``flow/lane/recover.tcl``
and ``flow/top/recover.tcl``, which share the procedures of
``flow/recover.tcl``. Each reads ``route.odb``, extracts the wires as the
final stage does, and times the functional and shift modes at SS and FF, with
a TT scene for the power figures. The swaps then go as follows:

1. An SLVT cell may take its LVT twin only where both have the same site,
   size, pins and shapes on the routing and cut layers, so that only the
   implant layers differ and no wire moves. The script refuses any other
   pair. All 212 pairs of the kit match.
2. Every cell that the clocks reach stays as it is. These are the trees'
   buffers and gates, and the registers, whose LVT twins load the leaves
   differently (0.462 against 0.476 fF on ``SDFHx1``'s clock pin at SS) and
   so move insertion, skew and the port budgets that follow the mean clock
   arrival. Hold buffers and ``dont_touch`` cells stay too.
3. Each scene gets a setup floor of 5 ps (``lane_recover_setup_margin``,
   ``top_recover_setup_margin``) and a hold floor of the flow's 10 ps hold
   margin. A scene whose worst slack is already lower keeps that as its
   floor.
4. Cells with at least 8 ps of setup slack (``*_recover_least_slack``) are
   swapped one at a time, most slack first. A swap is undone at once if any
   slack at the cell's pins falls below the floors.
5. Every path that then ends below its floor has the swaps on it undone, or
   where none lies on it, those in its endpoint's fan-in and on that fan-in's
   nets. This repeats until no path ends below its floor. The wires are then
   extracted again and the check repeated. The stage fails if more pins break
   a slew, capacitance or fanout limit than before.

Each stage prints its progress and figures on lines that begin with
``recover:``, and writes the swaps to ``recover_swaps.txt``. The lane's stage
took 4 minutes and the top's 2.2 minutes on 4 threads.

Results
-------

The lane's stage swapped 4,667 cells (2,411 buffers and inverters, 672 full
adder, half adder and majority cells, 1,584 other logic) and undid 8 swaps
on paths that ended below their floor. It held 267 SLVT registers. The top's
stage swapped 3,158 cells (1,761, 505 and 892) and undid none:

.. code-block:: text

   recover: 4675 of 6487 cells tried swapped, 1812 refused by their slack
   recover: 8 swaps undone on paths below their floor
   recover: 4667 cells swapped from SLVT to LVT: 2411 buffers and inverters, 672 adder cells, 1584 other logic
   recover: after: 2087 SLVT of 40395 cells (5.2%), cell area 6556.6 um2
   recover: after: power at TT 136.735 mW (internal 75.434, switching 61.233), leakage 68.26 uW

The figures below come from the stages' reports in run recover-1, with slack
in ps. Power is at TT with the timer's default activity, not the workload,
and the top's excludes the lanes. The SRAMs' views give 1.42 mW of the top's
leakage, so its cells leak about 99 uW before and 75 uW after.

========================= ========== ========== ========== ==========
Figure                    Lane       Lane       Top        Top
                          before     after      before     after
========================= ========== ========== ========== ==========
SLVT cells                6,754      2,087      3,433      275
SLVT share                16.7%      5.2%       6.0%       0.5%
Cell area (um2)           6,556.6    6,556.6    8,929.4    8,929.4
Power at TT (mW)          138.05     136.74     133.71     132.22
Leakage at TT (uW)        96.7       68.3       1,516.9    1,492.7
Setup, func, SS           +14.7      +5.0       +52.1      +5.0
Setup, func, FF           +236.5     +232.4     +259.6     +246.8
Setup, shift, SS          +2,716.5   +2,703.2   +2,515.1   +2,515.1
Setup, shift, FF          +2,809.9   +2,805.8   +2,690.6   +2,690.6
Hold, func, SS            +23.5      +23.5      +26.6      +26.6
Hold, func, FF            +9.5       +9.5       +10.2      +10.2
Hold, shift, SS           +23.5      +23.5      +22.7      +22.7
Hold, shift, FF           +9.5       +9.5       +12.5      +12.5
========================= ========== ========== ========== ==========

The final stages of both levels gave the same slacks from a fresh extraction
of ``recover.odb``. The clock latencies that the stages print did not move at
either level (``core_clk`` 208.0 to 258.2 ps at SS in the lane).

Sign-off's slack group on the recovered lane passed (``signoff run
signoff/ulc_lane.toml --only slack --out build/sig_recover_lane -j 4``). Its
worst setup is +8.8 ps, against +19.4 ps in release 1.0, and its worst hold
stays at +9.3 ps:

======== ====== ========== ==========
Mode     Corner Setup      Hold
======== ====== ========== ==========
func     SS     +8.8       +23.9
func     TT     +173.5     +15.2
func     FF     +228.6     +9.3
shift    SS     +2,712.8   +23.9
shift    TT     +2,771.0   +15.2
shift    FF     +2,805.8   +9.3
======== ====== ========== ==========

The project's own reports (``make lane-reports top-reports``) passed at both
corners. Flat across the levels, setup at SS fell from +14.7 to +5.0 ps and
hold at FF stayed at +9.5 ps. The ``core_clk`` insertion (454.4 ps at SS) and
its skew across the lanes and the top (61.5 ps) equal release 1.0's. The
SLVT share of the whole design fell from 15.1% to 4.5%. The worst converter
window margins of the eight lanes are 342.0 and 170.4 ps at SS, against 345.9
and 167.7 ps before.

Sizing down
-----------

Sizing cells down was tried on the recovered lane with a scratch script that
used the same floors, held cells and undo rule, and was not committed. It
kept a size only with 5 ps of setup slack over the floor, for the wires that
a route would change. Of 1,276 cells with at least 13 ps of setup slack and a
smaller cell of the same function and threshold that fits their footprint,
952 were sized down and 310 of those undone, which left 642.
They saved 46.1 um2 (0.7% of the cell area), but power at TT rose by 0.77 mW
(+0.56%, internal power +1.30 mW, switching -0.53 mW), because the weaker
drivers slow the edges into their loads. The sizes also broke 522 slew,
capacitance or fanout limits, and undoing the 14 cells behind them took setup
at SS to -7.0 ps. A smaller cell moves its pins, so every touched net would also need
an incremental route. The gain is too small for that cost and the power goes
the wrong way, so the stage swaps thresholds only.

Running it
----------

You run the stage through make as any other stage. The recovery's settings
are new lines in ``flow/lane/settings.tcl`` and ``flow/top/settings.tcl``,
whose content every stage's stamp holds, so a plain make redoes both levels
from the floorplan. Run recover-1 kept release 1.0's routed databases with

.. code-block:: text

   make -o build/ulc_lane/route.odb -o build/ulc_top/route.odb top-final lane-reports top-reports THREADS=4

The lane's views changed with the recovered lane (its minimum period, for
one, from 926.5 to 936.2 ps), so a plain make would also lay the top out
again on them. Run recover-1 timed release 1.0's top with the new views
instead.

What was not checked
--------------------

- No whole sign-off ran at either level, and none of the top's checks.
  Sign-off's power on the workload, electrical, routing, antenna, DRC, LVS and
  IR checks did not run on the recovered levels, and neither GDS was written
  again.
- The equivalence of the recovered netlists with the RTL was not proved.
  Every swap replaces a cell with the twin of the same name but for its
  threshold suffix.
- The top was not laid out again on the recovered lane's views.

Release 1.1
-----------

In release 1.1 the stage leaves 10 ps of setup at SS, not the 5 ps of run
recover-1 (``lane_recover_setup_margin``, ``top_recover_setup_margin``), since
the top times the lane by its view and the recovered lane's least period had
come within 5 ps of the clock. It runs on each level's own routed database of
that release, built from synthesis. In run make-signoff-2 (``recover.log`` of
each level, the flow's timer, power at TT with the tool's default activity):

=============================== =============== =============== =============== ===============
Figure                          Lane, before    Lane, after     Top, before     Top, after
=============================== =============== =============== =============== ===============
Cells swapped                   --              4,439           --              4,179
SLVT share                      17.5%           5.8%            8.9%            0.9%
Setup, func SS                  --              +10.0 ps        --              +10.0 ps
Power at TT, default activity   137.36 mW       136.14 mW       133.52 mW       131.47 mW
Leakage at TT                   93.8 uW         67.0 uW         1,523.2 uW      1,489.2 uW
=============================== =============== =============== =============== ===============

Sign-off's power on the workload, with the hold buffers and the restitching
that came with the release, is 14.47 mW for the lane (14.87 at release 1.0)
and 216.1 mW for the top (219.4), whose split by kind is in
``release_1.1.rst``. The recovered netlists are proved equal to the RTL
(``equivalence_final.rst``), and every sign-off check of both levels ran on
them in run make-signoff-2.
