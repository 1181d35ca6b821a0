Equivalence of the routed netlists
==================================

``make eq-final`` proves each level's routed netlist (``build/ulc_lane/final.v``
and ``build/ulc_top/final.v``) equal to the RTL in the functional mode, with
``scan_en`` held low as the specification's section Modes and scan sets it. The
lane is proved whole. The top is proved with its eight lanes and its 11 SRAMs
as boxes, read from their timing views and compared at their pins, so the lane
enters the top's proof only through its pins. Clock-tree buffers, hold
buffers and port buffers are compared as logic. Taps carry no logic and are
dropped, and the fillers are in the DEF only. Both proofs take the netlist
without its ``scan_out`` port, since the chains drive it there and the RTL
ties it low. ``test_mode`` is left free, so each proof holds for both of its
values and needs no constant. Each proof runs with a wall budget of 900 s, and
a proof that ends with no answer fails the target.

The run below was made at commit ``fd98801`` with ``THREADS=4``, on copies of
release 1.0's routed netlists from run make-signoff-1 (commit ``0acf6d4``).
The copies equal that build's files: ``ulc_lane/final.v`` (sha256
``2fba89db3719``), ``ulc_top/final.v`` (``c0d6a89c6273``) and the lane's SS
timing view (``de948f875f8d``). The layout stages were not rerun, so make was
told to take the netlists as they were:

.. code-block:: sh

   make eq-final THREADS=4 -o build/ulc_lane/final.v -o build/ulc_top/final.v \
       -o build/ulc_lane/abstract/ulc_lane_SS.lib
   make eq-final-fault THREADS=4 -o build/ulc_lane/final.v -o build/ulc_top/final.v \
       -o build/ulc_lane/abstract/ulc_lane_SS.lib

Results
-------

Both proofs are complete: each ended equivalent (exit 0) with every compare
point decided and the proof's certificate checked. The reference counts a
register word as one point, and the netlist counts every register pin.

========================= ======================= ============================
Figure                    ``ulc_lane``            ``ulc_top``
========================= ======================= ============================
Verdict                   equivalent, complete    equivalent, complete
Compare points            276 of 276              2,634 of 2,634
of which outputs          72                      143
of which register words   204                     207
of which box pins         0                       2,284 (8 lanes, 11 SRAMs)
Netlist's compare points  31,596                  51,150
Register bits, RTL/net    7,899 / 7,898           12,204 / 12,198
Taps dropped              2,291                   6,149
Proof wall time           87.9 s                  26.8 s
Processor time            213 s                   65 s
Peak memory               2.1 GB                  1.5 GB
Make target               1 min 29 s              28 s
========================= ======================= ============================

The register bits that the netlists lack are those that synthesis removed as
unread (``u_ctrl.power[0]`` in the lane, ``u_chain.queue_block[*][8]`` and
``u_synth.part_high[*][30]`` in the top). The whole ``make eq-final`` took
1 min 57 s (02:58:10 to 03:00:07 UTC). ``make eq-lane`` on the placed lane
was run again after the change to the equivalence make include and stayed
equivalent (78.5 s).

Top: unknown values of the reference
------------------------------------

The top's first jobs ended with no answer. Its reference holds unknown values
where the RTL reads past the end of an array, which synthesis reports in its
findings for ``top_synth`` (the three-slot arrays ``slot_state``,
``slot_word`` and ``slot_new_run`` read with a two-bit index) and
``ulc_proto_pkg``. A proof that holds the netlist to every value of such an
unknown can't relate the registers, because the netlist gives one value
there. The top's job therefore lets such an unknown take any value, as the
synthesis tool's own notes advise for these findings. The lane's reference
holds an unknown constant, but its proof passes with the strict setting, which
it keeps.

=== ============ ====================== ================================ ===========
Job Lane box     Unknown values         Result                           Time
=== ============ ====================== ================================ ===========
1   RTL ports    held to every value    no answer (exit 2), synthesis    12 min 49 s
                                        stages unread, since they know
                                        the lane by its timing view
2   timing view  held, budget 1,800 s   no answer (exit 2), no relation  15 min 37 s
                                        between the registers
3   timing view  held, ``core_rst_n``   no answer (exit 2), budget       23 min 16 s
                 and ``hresetn`` named  spent at 1,392 s
                 as the resets
4   timing view  any value              equivalent (exit 0)              28 s
=== ============ ====================== ================================ ===========

Check on a bad input
--------------------

``make eq-final-fault`` reuses each proof's reference and job on a copy of its
netlist with one buffer made an inverter (``scripts/netlist_fault.py``), and
passes only when the check finds a difference (exit 1). Both failed as they
must:

===== ====================================== ================================ =========
Level Copy                                   Result                           Time
===== ====================================== ================================ =========
Lane  ``output186`` on ``sub_valid`` made an difference at ``sub_valid``      134.9 s
      inverter
Top   ``rebuffer2021`` on pin ``blk_start``  difference at                    126.7 s
      of ``u_lane0`` made an inverter        ``u_lane0.blk_start``
===== ====================================== ================================ =========

A first fault, the lane's AND2 ``_38811_`` made an OR2, was run by hand. It
ended with no answer (exit 2) after 785 s of search, which the targets count
as a failure but which shows no difference. The fault target therefore
inverts a buffer whose output the proof compares directly.

What is not checked
-------------------

- Glitches on clocks and resets, and the crossings between clocks: with
  several clocks the check leaves them out. Sign-off checks the crossings.
  Synthesis notes that a change of ``test_mode`` can pulse each lane's
  ``core_rst_n`` pin, which the integration notes rule out by holding
  ``test_mode`` still while the block runs.
- The scan path: with ``scan_en`` low and ``scan_out`` taken off, the chains
  and the lanes' ``scan_out`` pins at the top are not compared. The scan
  shift simulation of all 18 chains covers them.
- The lane's logic inside the top, which the lane's own proof covers for the
  same lane netlist that the top's view was written from.
- Release 1.1's netlists, on which the targets have not been run yet. Neither
  target is part of ``make signoff`` or CI.

Release 1.1
-----------

Release 1.1 changes the routed netlists by the restitching of the chains in
the tree stage and by the recovery stage, so both proofs were made again on
its layout, and ``make signoff`` now runs ``make eq-final`` among its own
checks.

The first proof of the restitched lane failed (exit 1) at ``sub_i``, with
``u_rx_reset_core.stage3`` and the gate ahead of it as suspects, and
sign-off's ``equiv`` check of the same lane named ``u_ctrl.smp_q[7]``. A
compare of the placed and routed netlists, pin by pin through buffers, found
one input of the elastic buffer's read mux moved from
``u_ebuf.g_entry[6].value[7]`` to ``g_entry[0].value[0]``. The restitching had
walked back from a scan output through a slew buffer that the mux shares and
moved it to the new last flop. A proof of the netlist written from the tree
stage's database failed the same way. The walk now stops at a shared net
(``scan_leaf.rst``), and both proofs pass:

========================= ======================= ============================
Figure                    ``ulc_lane``            ``ulc_top``
========================= ======================= ============================
Netlist                   run make-signoff-2,     run make-signoff-2,
                          commit ``892652c``      commit ``892652c``
Verdict                   equivalent (exit 0),    equivalent (exit 0),
                          complete                complete, an x of the
                                                  reference taken as any value
========================= ======================= ============================

The proofs of run make-signoff-2 are among its own checks
(``release_1.1.rst``).
