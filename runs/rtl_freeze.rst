RTL freeze
==========

The RTL is frozen at commit ``384edf9``. From here on an RTL change needs a
reason from a report, a review row or a failing test, and the run record that
gives it.

The last changes before the freeze each came from a run:

======================================== ======================================================
Change                                   Reason
======================================== ======================================================
RTL assertions armed at the first reset  Lane sign-off, gatesim: 16 of 16 items failed from
(commit ``8e00df5``)                     random start states at 0 ns (``top_synth.sv:848``),
                                         before any reset had acted
Elastic buffer bound judged only while   Testbench run ``test=lane_enable``: the occupancy
the lane is started in time (commit      assertion fired 45 ns after lane 7's enable bit was
``384edf9``)                             cleared, while the lane filled its buffer as the
                                         specification says it must
======================================== ======================================================

Both changes touch assertions only. Synthesis gives the same lane netlist from
the RTL before and after them, so the routed lane of run lane-signoff-4 stands.

After the freeze
----------------

One RTL change came after the freeze. The occupancy check of the elastic
buffer moved into the buffer, with the lane's ``blk_ready`` and ``blk_start``
as its inputs (commit ``ffc7e08``). Sign-off reads the RTL with its hierarchy
kept, and its rtl check stopped on the lane's reference into the buffer:

.. code-block:: text

   rtl/ulc_lane.sv:372:14: error: hierarchical reference across preserved module boundary

This change too leaves the lane's netlist as it was. Run lane-signoff-5
passes on it.

At the freeze the function checks gave these figures from sign-off's own runs
on the RTL of ``384edf9``, except the lane's mutants, which come from run
lane-signoff-4 on the RTL before the last assertion change:

============================ =============== =============== ===============
Figure                       Top             Lane            Limit
============================ =============== =============== ===============
Lines covered                99.0%           97.8%           90%
Branches covered             98.5%           94.3%           90%
Mutants caught, all          29 of 30        27 of 30        26 of 30
Mutants caught, control      17 of 20        14 of 20        14 of 20
Testbench runs               10, all pass    10, all pass    at most 12
============================ =============== =============== ===============

The top's coverage has four written exclusions in its sign-off configuration.
The surviving mutants, and why no port shows them within the specification,
are listed in the testbench's notes. Coverage runs in CI from the freeze on.

The outline of each level, derived from its utilization target and the frozen
netlist, is in the specification and plan, section Outlines at RTL freeze:
10,769 um^2 for the lane and 139,037 um^2 for the top.

Later tests against the frozen RTL
----------------------------------

The directed tests of review rows R16 and R18 and of the core reset that meets
a waiting write (``function_tests.rst``) all pass on the RTL of ``ffc7e08``,
and none called for an RTL change. The reset race was settled in the
interface specification and the reference model, which now allow OKAY or
ERROR for that write. A probe beyond the lane testbench's runs found that the
elastic buffer's occupancy assertion fires for a single start 34 to 49 cycles
late, where the buffer does not yet overflow. That start is beyond what the
top may do, so the assertion stays as frozen, and the fault is listed in
``signoff/pending`` with its proposed fix.

Release 1.3: release 1.2's change in the sources
------------------------------------------------

Release 1.2 made its change as patches on a copy of the RTL, the testbench and
the model, and as an ECO on release 1.1's routed top. Release 1.3 rebuilds from
RTL, so both patches are now in the sources, as post-freeze changes:

=========================== ======================================= ======================
File                        Change                                  Reason
=========================== ======================================= ======================
``rtl/top_ahb.sv``          ``CTRL.lane_en`` resets to 0x00         review row R23
``rtl/lane_ebuf.sv``        the occupancy assertion is judged again review row R24, lane
                            only at a rise of ``blk_ready`` with 12 runs ``hold=34`` to
                            or fewer entries                        ``49`` failing
``model/ulc_model.py``,     the model's reset value of ``lane_en``  review row R23
``model/test_model.py``
``tb/``                     enables by CTRL where runs rely on      review row R23
                            lanes, the run ``lane_reset`` and
                            ``+expect_overflow`` (from the lock)
=========================== ======================================= ======================

The lane's change is an assertion, so the synthesized lane is the same as
release 1.1's byte for byte (``make check-sources``).

Release 1.3: the late-start assertion
-------------------------------------

One more post-freeze change comes with release 1.3, in
``rtl/lane_ebuf.sv`` (commit ``9e2131b``). Its reasons are the lane
testbench's runs ``hold=36`` and ``hold=40``, which stopped on the
occupancy assertion with release 1.2's RTL although the buffer absorbed the
start, and review row S5, which asks that the assertion stay quiet for every
start that the buffer absorbs. The assertion is now judged again only when
``blk_ready`` rises with the buffer empty, rather than with 12 or fewer
entries. The record is ``late_start.rst``.

The change touches the assertion only. The lane synthesized from it
(``make synth-lane``) is byte for byte equal to release 1.1's lane netlist
(sha256 ``cee9a2d8...9d045d76`` for both).
