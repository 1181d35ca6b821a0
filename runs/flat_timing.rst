Flat timing in both modes
=========================

The top's own reports time the whole design flat: the top's netlist and SPEF
with the lane's netlist and SPEF of the same corner in each of ``u_lane0`` to
``u_lane7``, one session for each mode and corner. Until now they timed the
functional mode at SS and FF only. ``make top-reports`` now also writes
``timing_TT.txt`` in the functional mode and ``timing_shift_SS.txt``,
``timing_shift_TT.txt`` and ``timing_shift_FF.txt`` in the shift mode, and
``make top-timing`` runs the six flat timing sessions alone. Each fails on a
negative slack and on any input it can't read, and is kept only when it
passes.

The shift session reads ``constraints/ulc_top_shift.sdc``, whose one scan
clock reaches both trees of every lane. The top's constraints see each lane as
its timing view, so the session adds the one exception of the lane's own shift
constraints for each copy: the paths from the elastic buffer's write side
(``u_ebuf.g_entry*``, ``u_ebuf.wr_gray*``, ``u_ebuf.overflow_toggle*``) into
the lane's D pins carry no hold check. The functional session adds the lane's
bounds on its crossings between ``core_clk`` and its converter clock, as
before.

Run flat-timing-1
-----------------

The run of record is on a clean rebuild of the layout of commit ``892652c``
(release 1.1), made at main's HEAD (commit ``8875979``). The routed DEF,
netlist and SPEF of both levels have the sha256 of release 1.1's hand-off
manifest (make-signoff-2), and the core clock and converter reports repeat its
figures (``core_clk`` skew 58.6 ps and insertion 459.0 ps at SS, converter
margins 350.3 and 163.0 ps). The kit has one set of extraction rules, so each
level's three SPEF files are the same, and the corners differ by their
Liberty views. In ps:

===== ====== ============= ============ ============= ============ =======
Mode  Corner Setup, flat   Hold, flat   Setup across  Hold across  Session
                                        a boundary    a boundary
===== ====== ============= ============ ============= ============ =======
func  SS     +10.0         +27.7        +76.5         +70.6        44.7 s
func  TT     +189.6        +15.7        +192.5        +51.5        46.1 s
func  FF     +246.2        +0.6         +246.2        +27.0        38.3 s
shift SS     +2520.9       +27.7        +2520.9       +28.6        11.2 s
shift TT     +2627.0       +7.3         +2627.0       +7.3         14.2 s
shift FF     +2689.4       **-0.8**     +2689.4       **-0.8**     11.7 s
===== ====== ============= ============ ============= ============ =======

Five of the six reports pass, and ``timing_shift_FF`` fails. Each session ran
alone on four threads while the machine carried other work (load 15 to 19 on
15 cores). ``make top-reports`` with its eleven sessions took 3 min 51 s at
``-j 2`` under the same load.

The functional figures at SS and FF repeat those of make-signoff-2. At SS the worst
setup is inside lane 2 (``u_fft.acc_im[3][1][11]`` to ``u_fft.tw_p2_im[1][30]``)
at the recovery stage's 10 ps floor, and at FF the worst hold is 0.6 ps at
``scan_out[16]``. At TT the worst setup is the input ``err_in_data[22]`` into
``u_hist.e1_data[22]``, and the worst hold a scan path inside lane 0 (15.7
ps).

In shift, setup has over 2.5 ns to spare at every corner. The worst hold
across a lane boundary at TT and FF is the same path, from the port
``rx7_rst_n`` to the first stage of lane 7's reset synchronizer into
``core_clk``:

.. code-block:: text

   top_timing: FAIL u_lane7 hold, paths into the lane                        -0.8   (target >= 0 ps)
   top_timing: FAIL hold of every path across a lane boundary                -0.8   (target >= 0 ps)
   top_timing: worst hold across a boundary from rx7_rst_n to u_lane7/u_rx_reset_core.stage1$_DFF_P_/D
   top_timing: FAIL with 3 misses

The tester's input delay of 0 counts from the mean clock arrival, which the
constraints take from a top register (``u_synth.ram_wd[61]``) at 229.0 ps at
FF. The data reaches the D pin 64.7 ps later, through the top's port buffer,
the lane's input buffer and three hold buffers. Lane 7 has the latest core
tree and clocks the synchronizer at 280.3 ps, 51.3 ps after the reference, and
with 8 ps of uncertainty and 6.2 ps of hold time the path misses by 0.8 ps.
The same path through each lane holds by 10.1 to 15.9 ps at FF in lanes 0 to
5 and by 2.0 ps in lane 6 (7.3 to 24.1 ps at TT). The lane's own constraints
count the same input delay from the lane's mean clock arrival, and the top's
sign-off times the lane's pin through its view, which passed in make-signoff-2
on this layout. Only flat timing puts the top's reference against lane 7's
tree. The miss stands in ``signoff/pending`` as ``top_timing_shift_FF``. A
hold buffer on the top's ``rx6_rst_n`` and ``rx7_rst_n`` wires would close it.

In shift the top's tree delivers ``core_clk`` to each lane later than its
converter clock, so the paths from a lane's converter-clock flops into its
core-clock flops would be the hold risk. A query in the same shift sessions at
SS and FF, on lanes 0 and 7 only (the flops of each tree found by tracing the
lane's two clock pins), found no timed hold path that way, since those paths
start at the elastic buffer's write side, which the shift constraints leave
out of the hold checks at D pins. The paths the other way,
from the read pointer into its synchronizer, hold by 159.7 ps (lane 0) and
171.1 ps (lane 7) at FF. The query is not part of the reports.

Failing inputs
--------------

``make top-timing-fault`` runs each of the six sessions with the top's SPEF
missing and with a bad one, and passes only if each fails. The functional mode
gets the top's wire into ``u_lane7/blk_start`` with a thousand times its
capacitance. The shift mode gets the top's leaf net into
``u_lane2/core_clk`` with a thousand times its capacitance, which clocks the
lane late and breaks hold into it, because at the shift mode's 10 ns period no
wire breaks setup. A factor of 100 was tried first: it added only 12 ps to
that short net at SS, and the shift session passed. On run flat-timing-1 all
twelve runs failed as they must, in 2 min 47 s at ``-j 2``:

.. code-block:: text

   top_timing: missing input: REPORT_TOP_SPEF build/ulc_top/missing.spef can't be read
   timing-fault-shift-FF: timing_shift_FF_missing failed as it must
   top_timing: FAIL setup of every path, flat                            -10515.4   (target >= 0 ps)
   timing-fault-func-TT: timing_func_TT failed as it must
   top_timing: FAIL hold of every path, flat                                -45.3   (target >= 0 ps)
   timing-fault-shift-SS: timing_shift_SS failed as it must
   top_timing: FAIL hold of every path, flat                                -28.6   (target >= 0 ps)
   timing-fault-shift-FF: timing_shift_FF failed as it must

The functional faults read -17094.6, -10515.4 and -7294.3 ps of setup at SS,
TT and FF, and the shift faults -45.3, -35.0 and -28.6 ps of hold.

The same leaf net served the core clock report's own fault in
``make top-reports-fault`` with a factor of 100. On this layout that left the
skew at 58.6 ps, so the core clock report passed and the fault target failed.
It now takes a factor of 1000 too, the skew reads 136.7 ps, and the whole
fault target passed (7 min 23 s).

The ECO'd top
-------------

Every own check of the top runs on the routed top that ``TOP_SHIPPED`` names:
``build/ulc_top`` by default, and the ECO'd top, ``build/ulc_top_eco``, for
release 1.2. The floorplan DEF, the scan chain list and the lane stay those of
``build/ulc_top`` and ``build/ulc_lane``. The top's equivalence proof and the
four-state check read the RTL folder ``TOP_SHIPPED_RTL`` (``rtl`` by default,
the patched copy ``build/eco/src/rtl`` for the ECO), and the proof takes its
hints from ``TOP_SHIPPED_STAGES`` (the synthesis stages of ``build/ulc_top``
by default). For the ECO'd top you call:

.. code-block:: sh

   make signoff-own TOP_SHIPPED=build/ulc_top_eco TOP_SHIPPED_RTL=build/eco/src/rtl \
       TOP_SHIPPED_STAGES=FOLDER/stages

where ``FOLDER`` is the synthesis of the patched RTL. The reports, the proof
and the simulator checks of the ECO'd top then go into
``build/ulc_top_eco/reports`` and ``build/ulc_top_eco/eq_final``. The ECO'd
top has no placed DEF, so ``check-floorplan-top`` holds its routed DEF, which
on release 1.1's layout gives the same verdicts as the placed DEF (utilization
53.3% against 52.5%). At the defaults every command of the own checks is the
one of release 1.1, as ``make -n`` of each target shows.

The ECO'd top did not exist yet, so a folder of links to release 1.1's final
files stood in for it, and a copy of ``rtl`` patched with ``eco/rtl.patch``
for the ECO's RTL. On that stand-in:

======================== =============================================== =========
Check                    Result                                          Time
======================== =============================================== =========
top-reports              the seven reports of release 1.1 repeat its     1 min 33 s
                         lines
top-timing               the six flat sessions repeat the lines of       1 min 10 s
                         flat-timing-1, shift FF failing as above
check-floorplan-top      PASS on the routed DEF                          10 s
check-shift-enable-top   PASS, 12,129 scan flops with SE at 1            35 s
check-scan-top           PASS, 18 chains, flush and pattern              10 s
check-fourstate          PASS on the patched RTL, where ``CTRL.lane_en`` 0.4 s
                         resets to 0
check-fourstate-fault    failed as it must on the patched RTL            0.4 s
eq-top-final             equivalent to ``rtl``; not equivalent to the    15 s,
                         patched RTL (exit 1), as it must be, since the  1 min 7 s
                         stand-in keeps the old reset value (first
                         difference at ``u_lane4.blk_skip``)
======================== =============================================== =========

The proof against the patched RTL used the release's synthesis stages as
hints. Whether the ECO's proof needs the patched synthesis's stages was not
tried.

Not covered
-----------

- The ECO'd top itself, which did not exist yet. Its figures need these runs
  again.
- The lane's proof (``eq-lane-final``) stays against ``rtl``, since the lane's
  database does not change in the ECO.
- Every figure at an SRAM pin rests on the SRAMs' typical-only view with the
  doubled derate, and is an estimate.
- The miss of ``timing_shift_FF`` is not repaired. ``make signoff`` fails in
  its own checks (``top-reports``) until it is.
