Layout checks and early sign-off
================================

The lane flow stops on four faults: a constraint that names nothing, an
unconstrained endpoint or port, an unconnected supply pin and an illegal
macro. ``scripts/check_floorplan.py`` then holds the placed lane and the
flow's settings to the floorplan and scan targets. Each check was run once on
a deliberately bad input: the placed lane at TAPS 4, and for the macro check
the top.

Flow checks
-----------

- An SDC without its output delays: the check listed the 72 outputs and
  stopped with ``144 pins or ports are not constrained``.
- One VDD pin disconnected after placement: ``check: unconnected supply pin
  _40803_/VDD``, and the session stopped.
- An SDC line on a port that does not exist: the constraints reader stopped
  with ``names objects or paths that match nothing (4 warnings)``.

- The top's synthesized netlist in a bare floorplan, with its SRAMs and lanes
  unplaced: ``check: illegal macro u_hist.u_hist0.u_mem at 0 0 R0`` for each
  of the 19, and the session stopped.

Scan inputs that nothing drives yet (7,830 at
TAPS 3) are counted and let pass until the chains are stitched.

Floorplan check
---------------

``make check-floorplan-fault`` writes a copy of the placed DEF with ``rx_clk``
moved from the south edge to the north edge and expects the check to fail:

.. code-block:: text

   check_floorplan: FAIL pin sides: 198 pins; 1 on the wrong edge, 0 in no group: rx_clk on the north edge (wanted south)
   check_floorplan: FAIL with 1 failures

On the placed lane itself every item passes: utilization 59.2% of the core
(58% at the floorplan), core 66.74 x 157.95 um, all 198 pins on their edges,
7,830 scan flops and no plain flop, signals on M2 to M6 and nothing above M6.
The keep-out and the SRAM orientation are not applicable to the lane, and the
chains are not stitched yet.

Early sign-off
--------------

``make early`` runs the sign-off command's early mode on the placed lane DEF
and on the top's synthesized netlist, with the lane's placed timing view
standing in for each lane.

===== ======== ======== ======== ============ ============ ============ ===============
Level Input    lock     taps     sdc          constrained  exceptions   Verdict
===== ======== ======== ======== ============ ============ ============ ===============
lane  placed   2 of 2   2 of 2   23 of 23     19 of 19     3 of 3       SIGNOFF PARTIAL
top   synth.   2 of 2   N/A      31 of 31     19 of 19     2 of 2       SIGNOFF PARTIAL
===== ======== ======== ======== ============ ============ ============ ===============

The first top run failed two items before its constraints were mended:

- sdc: the scan ports had functional delays but no limit of the specification
  to hold them to. The top's configuration now gives them the core budget in
  the functional mode.
- constrained: 256 endpoints behind the lanes' ``hist_data`` were untimed. The
  lane's timing view was being written during that run; with the view in
  place they are timed.

Both runs still note that the false paths on the top's scan ports match no
path, since the chains are not stitched. The lane's crossing check
(``--only crossings``, on the placed netlist) passes with the entries of
``signoff/ulc_lane.toml``. At the top it fails on one item: synthesis merges
the test-mode bypass of the core reset synchronizer with the raw reset into
one OA222 gate, so that ``core_rst_n`` reaches the lanes' reset pins in the
functional mode even with ``test_mode`` held at 0.

From a clean checkout, ``make ci`` took 5 min 15 s with the two early runs side
by side, and 7 min 24 s with them one after the other. On a machine loaded by
other jobs the two early runs took 10 min together.

CI from a clean checkout
------------------------

Two trials ran the CI from fresh clones with an empty home folder, on this
machine while whole sign-off runs used 8 of its 15 cores.

- Commit ``589f82f``, ``.ci/run``: the function checks passed at both levels
  (the top's lock, design, 22 bench items, 18 coverage items and mutants; the
  lane's lock, design, 14 bench items and coverage). The top's mutants took
  1,421 s of the run. The early sign-off of the top then stopped with
  ``corner TT: there is no file build/ulc_lane/abstract/ulc_lane_TT.lib``:
  the top's synthesis had made the lane route and write its SS view only. The
  top's early run now waits for the lane's views of every corner.
- Commit ``35c0363``, ``make ci``: the lane's flow through routing and its
  views, the equivalence check of the placed lane, the early runs of both
  levels (both SIGNOFF PARTIAL) and the floorplan check passed, in 10 minutes
  on four threads.

- Commit ``4d0e8ae``, ``.ci/run`` with ``SIGNOFF_JOBS=4`` and ``THREADS=4``:
  everything passed, from 15:55:59 to 16:34:20, 38 minutes on a machine that
  a whole sign-off run shared.

The whole CI therefore took close to 40 minutes on a loaded machine, twice
its aim of 20, most of it the top's mutants. The next section shows where the
time went and how it was cut.

CI time
-------

Up to commit ``53388c7``, ``make test`` ran every step one after the other:
the top's function check, then the lane's, then the lane's layout and the
early runs. The top's function check alone took two thirds of the time, and
its mutants most of that. Before the first mutant runs, the sign-off command
builds a proof model of the whole top, in one process that no job count speeds
up. The bench for the mutants is compiled once, beside that model, so the
compile adds no time. Each mutant then gets a proof and the bench's runs until
one fails: about 25 s for a caught mutant, and all ten runs (about 42 s) and a
second proof for each of the four survivors. The 55 mutants of the draw took
10 minutes at 4 jobs.

Commit ``5fa5538`` runs the top's function check beside the lane's and the
layout steps (``TEST_JOBS``), and the lane's route beside its equivalence
check and early run. Commit ``47dff69`` pins the job counts in ``.ci/run``: 8
jobs for the top's function check, 3 for the lane's, 4 threads for each layout
step and 3 steps at a time. The sign-off command has no setting that shortens
the mutant check without drawing fewer mutants (``[[mutants.keep]]`` takes
modules out of the draw, ``--seed`` draws others, ``patience`` only lengthens
time-outs), so the job count is the only lever there.

Three trials ran ``.ci/run`` from a fresh clone, with ``env -i`` and an empty
home folder, passing only ``PATH`` and ``FLOW_HOME`` (and ``SIGNOFF_JOBS=4
THREADS=4`` for the first, as in the trial above). The third ran the same
``.ci/run`` and Makefile as the second, at commit ``81b0875``, which differs
from ``47dff69`` only in this record. All three passed every step, with the same four survivors. The
load is the one-minute load average of the machine, read ten times during the
first trial and every minute during the others, and includes CI's own jobs.

=================================== ============== ============== ==============
Step (minutes)                      ``53388c7``    ``47dff69``    ``81b0875``
=================================== ============== ============== ==============
Top: lock and design                0.2            0.2            0.2
Top: bench and coverage             5.0            6.2            2.8
Top: reading and mutating the RTL   1.5            4.8            1.9
Top: proof model for the mutants    8.5            17.0           10.3
Top: mutants' bench, compiled       2.7            5.9            3.2
Top: mutant runs                    10.0 (4 jobs)  4.9 (8 jobs)   5.1 (8 jobs)
Top: survivors' second proofs       3.4            3.3            3.5
Top function check                  23.5           28.0           20.8
Lane function check                 2.7            10.6           5.3
Lane synthesis, floorplan, place    0.9            2.0            0.9
Equivalence of the placed lane      1.6            4.5            2.1
Early run, lane                     4.7            9.4            5.2
Lane route and views                4.1            6.5            3.4
Top synthesis                       0.2            0.3            0.2
Early run, top                      2.3            3.0            2.2
Floorplan check                     under 0.1      under 0.1      under 0.1
Whole ``.ci/run``                   35.5           28.1           20.9
Start (UTC)                         18:55:41       19:31:53       20:01:15
End (UTC)                           19:31:11       19:59:59       20:22:06
Load at start                       1.4            15.5           3.3
Load during the run                 5 to 15        7 to 30,       8 to 21,
                                                   mean 21        mean 13
=================================== ============== ============== ==============

The steps of the top's function check overlap, so its parts add up to more
than the whole. In the second trial, every step up to the mutant runs took 1.2
to 3.9 times as long as in the first, because the machine was busier: other
engineers' sign-off, mutant and layout runs, and CI's own steps, which now run
side by side. The proof model, one process, took 17 minutes instead of 8.5.
The mutant runs still took half the time at 8 jobs.

In the third trial, at a lighter load, the whole CI took 20.9 minutes, just
over the aim, against 35.5 one step after another. The lane's function check and all the layout
steps ended at 20:12:24, 11 minutes in, so the top's function check alone sets
the length of CI: 1.9 minutes to read the RTL, 10.3 for the proof model, 5.1
for the mutant runs and 3.5 for the survivors' proofs. The proof model is the
floor. It took 8.5 minutes in the first trial and 17 in the second, and no job
count or file of the project shortens it, so CI meets its aim of 20 minutes
only where other runs leave a core free for the proof model.

Not done
~~~~~~~~

- The top's early run still waits for the lane's routed views. A view written
  from the placed lane, in a folder of its own, would need the top's sign-off
  configuration to name its views through ``[vars]``, which is outside the
  files that this change touches. It would not shorten CI now, because those
  steps end well before the top's function check. A synthesis of the top
  without the lane's view is not enough either, because the early run reads
  the views that the configuration names, and stops when they are missing, as
  in the first trial of the previous section.
- Running the lane's function check and the layout steps at a lower priority,
  to give the proof model more of a loaded machine, was not tried.
- The README still gives about 40 minutes for CI.
- ``.ci/run`` installs with apt every package of its list that ``dpkg-query``
  does not find installed. All of them were installed on this machine, so the
  trials did not install anything. The same lines, given one package that was
  missing and ``apt-get install -s``, chose only that package and its
  dependencies. With ``signoff`` off the path, ``.ci/run`` stopped with
  ``ci: signoff is not on PATH``, and without ``FLOW_HOME`` it stopped with
  ``ci: FLOW_HOME must name the installed flow, with the asap7 platform``.

CI at release 1.2
-----------------

Release 1.1's recovery stage added a step to the lane's layout, which the
top's early sign-off waits for, so CI was timed again. One trial ran
``.ci/run`` from a fresh clone of commit ``83884d0`` with ``env -i``, an empty
home folder, and only ``PATH`` and ``FLOW_HOME`` passed. The ECO of release
1.2 adds nothing to what CI runs. The machine carried other work beside it,
sign-off and layout runs of four to eight threads.

=================================== ==============
Figure                              ``83884d0``
=================================== ==============
Start (UTC)                         15:12:09
End (UTC)                           15:28:28
Whole ``.ci/run``                   16.3 min (979 s)
Top: mutants                        16.3 min (977 s)
Load during the run                 8.5 to 23.1,
                                    mean 15.3
=================================== ==============

Every step passed. The top's mutants caught 29 of 30 and 17 of 20 in control
logic, the counts of release 1.1. CI met its aim of 20 minutes in this trial.
The top's mutant check took as long as the whole run, so it still sets CI's
length. The log stamps only the start and the end, so the length of the path
through the lane's recovery stage to the top's early sign-off was not read.

CI at release 1.3
-----------------

Release 1.3 adds the spare groups to the lane's placement and their items to
the floorplan check, and the sources take release 1.2's change, so CI was
timed again. One trial ran ``.ci/run`` from a fresh clone of commit
``17ac54f`` with ``env -i``, an empty home folder, and only ``PATH`` and
``FLOW_HOME`` passed. A whole sign-off run of the lane (10 jobs) ran beside
it.

=================================== ==============
Figure                              ``17ac54f``
=================================== ==============
Start (UTC)                         22:58:20
End (UTC)                           23:17:29
Whole ``.ci/run``                   19.2 min (1,149 s)
Top: mutants                        19.1 min (1,145 s)
Load during the run                 2.9 to 19.0,
                                    mean 11.5
=================================== ==============

Every step passed, with the floorplan check holding the lane's 330 spares
(present, tied and on their chains). CI met its aim of 20 minutes in this
trial, by 0.8 minutes. The top's mutant check still sets its length.

CI at release 1.4
-----------------

Release 1.4 adds the patched testbench's runs to ``make test`` (``eco-sim``:
the 11 runs of the ECO design file's bench, the new run ``lanes_joined`` and
the boot bench's two cases beyond the tolerance, in the simulator). The ECO
configuration's own lock, design and bench check (``make
check-function-eco``) took 8.3 minutes beside a lane sign-off, so it stays
out of CI and the release run covers it. One trial ran ``.ci/run`` from a
fresh clone of commit ``c933f94`` with an empty home folder. A whole sign-off
run of ``ulc_top_eco`` (12 jobs) and the project's own checks ran beside it.

=================================== ==============
Figure                              ``c933f94``
=================================== ==============
Start (UTC)                         03:43:45
End (UTC)                           04:04:58
Whole ``.ci/run``                   21.2 min (1,273 s)
Top: mutants                        21.2 min (1,269 s)
``eco-sim``, 14 runs                26 s
Load at the end                     9.4 (1 min),
                                    11.8 (15 min)
=================================== ==============

Every step passed. CI missed its aim of 20 minutes in this trial by 1.2
minutes, under a whole top sign-off beside it. The top's mutant check sets its
length, as before, and ``eco-sim`` adds half a minute beside it. The trial at
release 1.3 had a lane sign-off beside it, so the two lengths are not measured
under the same load.

CI at release 1.5
-----------------

Release 1.5 moves bit 21's tests into the sources: ``lanes_joined`` is a run
of the top's sign-off bench (12 runs against 11), and release 1.4's patched
bench left ``make test``. Two trials ran ``.ci/run`` from a fresh clone with
``env -i``, an empty home folder, and only ``PATH`` and ``FLOW_HOME`` passed,
on an otherwise idle machine of 15 cores, right after the release run
make-signoff-6. The load is the one-minute load average, read every minute,
and includes CI's own jobs.

=================================== ================= =================
Figure                              ``c4f63a2``       ``903c619``
=================================== ================= =================
Job counts                          8 top, 3 lane,    12 top, 3 lane,
                                    4 threads a       2 threads a
                                    layout step       layout step
Start (UTC)                         15:14:30          15:42:47
End (UTC)                           15:37:44          16:00:37
Whole ``.ci/run``                   23.2 min          17.8 min
Top: bench                          501 s             535 s
Top: mutants, from the start        1,391 s           910 s
Lane: bench, from the start         985 s             1,061 s
Load during the run                 1.7 to 7.9        1.4 to 12.7
=================================== ================= =================

Every step passed in both trials, with the top's mutants at 29 of 30 and 17
of 20 in control logic. In the first trial the machine's load stayed under 8
while the top's mutant check ran with 8 jobs, and that check set CI's length.
With 12 jobs for it the mutant check ended after 15.2 minutes, and the lane's
function check, at 3 jobs, now sets the length at 17.8 minutes, within the
aim of 20. The layout steps at two threads each ended well before either.

CI at release 1.6
-----------------

Release 1.6 adds the extra bench of the repairs' runs to the top's function
check (reset_read, early_errors and idle_lap beside the twelve runs of
sign-off's bench, 35.2 s and 8.9 s of Verilator CPU time on an idle machine).
One trial ran ``.ci/run`` from a fresh clone of commit ``07f8a5e`` with an
empty home folder, beside the top's sign-off of the release run
make-signoff-7, so the machine carried both: the one-minute load average
stayed between 9 and 14 on 15 cores.

=================================== =================
Figure                              ``07f8a5e``
=================================== =================
Start (UTC)                         05:15:41
End (UTC)                           05:52:36
Whole ``.ci/run``                   36.9 min
Top: bench, from the start          895 s
Top: mutants, from the start        2,212 s
Lane: bench, from the start         1,782 s
=================================== =================

Every step passed, with the top's mutants at 29 of 30 and 17 of 20 in
control logic, and its coverage at 99.0% of lines and 98.5% of branches with
the extra bench. The trial does not measure CI's length against its aim of
20 minutes, since the release run's sign-off shared the machine. An earlier
trial of commit ``60ee064`` was stopped at 04:52 to leave the machine to the
release run. Its length on an idle machine was not measured here.

CI at release 1.7
-----------------

Release 1.7 adds the runs ``short_reset_read`` and ``late_errors`` to the
extra bench of the top's function check. One trial ran ``.ci/run`` from a
fresh clone of commit ``5f125ba`` (release 1.7's sources) with ``env -i``, an
empty home folder, and only ``PATH`` and ``FLOW_HOME`` passed, on a machine of
15 cores with nothing else running, right after the release run
make-signoff-9.

=================================== =================
Figure                              ``5f125ba``
=================================== =================
Start (UTC)                         19:09:32
End (UTC)                           19:50:33
Whole ``.ci/run``                   41.0 min
Top: bench, from the start          1,027 s
Top: coverage, from the start       1,118 s
Top: mutants, from the start        2,457 s
Lane: bench, from the start         2,060 s
Load during the run                 3.0 to 11.2
=================================== =================

Every step passed. CI misses its aim of 20 minutes by 21 minutes. The
machine was not the limit, since its load stayed between 3 and 6 for most of
the run. Each simulator build spends about 16 minutes compiling one C++ file
of 13.7 MB (10.6 MB at release 1.6). Most of it is a single function of
188,309 lines, the testbench's main initial block with the tasks of every run
inlined into it, and the other files had compiled within the first two
minutes. The top's check builds the model for the
bench and again for the mutants one after the other, and the lane's check
builds it for the bench and again for coverage, so each check waits for two
such builds. Moving the runs' procedures out of that block, for example into
modules of their own, would let the build compile them side by side. That changes the
testbench, which release 1.7 does not, and was not tried.
