Release 1.0
===========

Release 1.0 is commit ``0acf6d4``, the commit of the sign-off of record
(``signoff_record.rst``). Its clean ``make signoff`` (run make-signoff-1,
21:03:45 to 22:44:17 UTC) gave SIGNOFF PASS at both levels with every own
check passing, and ``make handoff`` built every view of both levels from the
same layout (``handoff.rst``). The release runs then read that run's build:

.. code-block:: text

   signoff run signoff/ulc_lane.toml --release -j 14 --out build/signoff_release/ulc_lane
   signoff run signoff/ulc_top.toml --release -j 14 --out build/signoff_release/ulc_top

============ ============ ============ =====================================================================
Level        Start (UTC)  End (UTC)    Verdict
============ ============ ============ =====================================================================
``ulc_lane`` 22:53:17     23:13:10     ``SIGNOFF PASS ulc_lane: 28 passed; not applicable: frozen, macros,
                                       antenna, rebuilt, levels, faults``
``ulc_top``  23:13:10     00:14:07     ``SIGNOFF PASS ulc_top: 30 passed; not applicable: frozen, antenna,
                                       rebuilt, faults``
============ ============ ============ =====================================================================

At a release only the design's own testbench counts for coverage and
mutants, not the lane testbench of the lane's configuration. The lane then
catches 27 of 30 mutants and 14 of 20 in control logic (90% and 70%, the
control bar exactly), and covers 97.8% of its lines and 94.2% of its
branches. The top's figures at the release equal those of the run of record:
setup +57.4 ps at SS, hold +10.5 ps at FF, 29 of 30 and 17 of 20 mutants,
99.0% of lines and 98.5% of branches. The top's DRC took 61 minutes of the
run. The two open rows of ``signoff/pending`` carry keys of the project's
own, which match no check, so neither run counted them.

Manifest
--------

The manifest of the views that ``make handoff`` wrote is in ``handoff.rst``
(34 views, commit ``0acf6d4``, tree clean). Nothing built is committed.

Later commits
-------------

The commits after ``0acf6d4`` add run records, the README's figures from the
run of record, the integration notes' figures and the pictures drawn from the
same layout. None changes the RTL, the constraints, the flow or the sign-off
configuration.

What stays open
---------------

- The top's global route ends 54 tracks over the router's reserve at the foot
  of the north band (``signoff/pending``, ``top_global_route``). Detailed
  routing is clean.
- The lane's occupancy assertion fires for a single start 34 to 49 cycles
  late (``signoff/pending``, ``lane_late_start_assertion``), beyond what the
  top may do.
- The design is about 50% over its planned size (``synthesis.rst``).
- The top's IR drop is fed over all its top straps, not from the chip's bumps.
