ECO path after release 1.2
==========================

Release 1.3 rebuilds both levels from RTL that already holds release 1.2's
change, so release 1.2's patches, its ECO design files and its two sign-off
configurations were taken off main. Release 1.2 still builds from commit
``9c89c5e``, which holds them. The ECO stages stay as the block's path for a
later change, with their start and the new synthesis given to make
(``ECO_START``, ``ECO_SYNTH``, ``ECO_LANE_START``), and the code that they
repeated was merged. Every run below used copies of release 1.1's routed top
and release 1.2's ECO'd top from an earlier build, or the build itself where
nothing was written into it, with THREADS=4. Run eco-path-1 read the lane's
views from a lane laid out again from the current sources.

Merged code
-----------

``flow/top/eco_final.tcl`` repeated 30 lines of ``flow/top/final.tcl``. It
was removed, and ``make top-eco-final`` now runs ``final.tcl`` in the ECO's
folder, where the ECO's database is linked as ``recover.odb``. The cone
search (``scripts/eco_cones.py``) and the synthesis comparison
(``scripts/eco_synth_changes.py``) had each their own Liberty and netlist
parser and logic walk. Both now import ``scripts/netlist_logic.py`` and keep
only their own random states and reports.

The duplicate listing (``duplicates --most 40``) before and after:

=================== ============================ ============================
Folder              Before                       After
=================== ============================ ============================
``flow/``           56 pairs, the largest        58 pairs, none with the ECO's
                    ``eco_final.tcl`` against    final stage; the largest left
                    ``final.tcl``, lines 5 to    is ``eco_route.tcl`` against
                    34 (30 lines)                ``route.tcl``, 21 lines
``scripts/``        18 pairs, one of them        17 pairs, none between the
                    between the two ECO scripts  ECO scripts
=================== ============================ ============================

The opening lines that every stage script repeats (settings, views,
constraints) stood in more than eight places before, which the listing leaves
out (four runs, two after), so with one file fewer some of them are listed
now, and they are most of the list. ``eco_route.tcl`` and ``route.tcl``
still share their detailed-route and antenna steps, since merging them would
change the top's route stage, which was not run again here.

Runs
----

=================== =============================================== ==========
Run                 Check                                           Result
=================== =============================================== ==========
final-merge-1       ``make top-final`` on release 1.1's recovered   identical
                    top against the committed ``final.tcl``:
                    ``final.v``, ``final.def``, SPEF
final-merge-2       ``make top-eco-final`` on release 1.2's ECO'd   identical
                    database against ``eco_final.tcl``:
                    ``final.v``, ``final.def``, SPEF, path reports
cones-merge-1       both scripts before and after the merge on      identical
                    release 1.1's routed and synthesized top and
                    the top synthesized again from the current RTL
                    with release 1.1's lane view
eco-path-1          ``make eco-cones top-eco-final`` with the new   identical
                    make variables (release 1.1's top, the top      to release
                    synthesized again, ``u_ahb.ctrl_lane_en``, the  1.2's
                    reset pins of lanes 6 and 7): cones, cells
                    added, fillers removed, nets rerouted,
                    ``final.v``, ``final.def``, SPEF
lane-eco-1          ``make lane-eco`` on release 1.1's lane         identical
                    against release 1.2's lane DEF                  to release
                                                                    1.2's
check-sources-1     ``make check-sources`` and                      pass; the
                    ``make check-sources-fault``                    faults fail
=================== =============================================== ==========

In cones-merge-1 the cones and register names equal those that release 1.2's
ECO used, and the change list's first line now reads "the release's
synthesis" instead of "release 1.1's synthesis". In check-sources-1, 45 files
of ``rtl/``, ``tb/`` and ``model/`` equal the patched copy, and the lane's
netlist equals release 1.1's (249,741 lines).

.. code-block:: text

   check_sources: PASS 45 files in rtl tb model equal the patched copy of 9c89c5e, but for those allowed
   check-sources: build/ulc_lane/synth/synth.v equals build/check_sources/lane_892652c/build/ulc_lane/synth/synth.v, 249741 lines

Not run: the GDS and hand-off views of an ECO'd top, a whole ``make signoff`` (its own checks
``check-spares`` and ``sim-late-start`` come from other branches), and the
long flow of release 1.2 from its commit. That commit's tree was checked by
``make -n signoff``, ``make eco-sources`` (both patches apply) and
``designs/eco_designs.py --check``, and it names no file outside itself.
