Scan chains stitched by clock leaf
==================================

At release 1.0 the chains were stitched once, by location, after the first
global placement, before any clock tree existed. A link between two flops on
different leaves of the tree then carried the skew between those leaves into
its hold check in the shift mode, and the routed lane held 2,559 hold buffers
on its scan links, the top 5,160. Links between flops of one leaf needed
almost none (7 in the lane, 4 in the top).

Change
------

The placement stage still stitches by location, so that the placer sees the
chains, and writes that order to ``scan_chains_place.txt``. The tree stage of
both levels now stitches them again (``stitch_scan_chains_by_leaf`` in
``flow/common/scan_stitch.tcl``), once the trees are built and timed:

- Each chain keeps its domain, its ports and its flops, so the 18 chains and
  their lengths are those of release 1.0. Falling-edge flops still come first
  and synchronizer stages stay off the ends.
- The flops are grouped by the net on their clock pin. The leaves are taken
  in falling order of their early clock arrival at FF, so that a link between
  two leaves launches from the later one. Among leaves that arrive within
  2 ps of the latest one left (``lane_scan_leaf_window``,
  ``top_scan_leaf_window``), the one nearest the chain's end comes next.
  Inside a leaf each flop is followed by the nearest one left.
- The chain's head net behind ``scan_in`` and the buffer ahead of
  ``scan_out`` are kept, and buffers that drive nothing once the links have
  moved are removed (1 in the lane and 21 in the top in run make-signoff-2).
- The stage writes ``scan_chains.txt``, which the shift check reads, and
  repairs slew and load on the new links before the timing repair.

``scripts/scan_links.tcl`` (``make scan-links``) follows each scan input
back through buffers and inverters on the routed DEF and sorts the link by
the clock nets of its two flops. It counts the hold buffers (``hold*``) on
the way and the link's length between cell centres. ``make
scan-links-fault`` shows it failing on a missing layout.

Results
-------

Release 1.0 is the build of run make-signoff-1, and release 1.1 that of run
make-signoff-2 (``release_1.1.rst``), which also carries the constraint
changes of ``hold_classes.rst`` and the recovery stage of ``recovery.rst``.
``make scan-links`` gives:

=================================== =============== =============== =============== ===============
Scan links                          Lane, 1.0       Lane, 1.1       Top, 1.0        Top, 1.1
=================================== =============== =============== =============== ===============
Links                               7,830           7,830           12,129          12,129
Links between leaves                3,685           502             4,373           482
Link wire between cell centres      11,088 um       15,406 um       30,585 um       28,848 um
Hold buffers on links               2,559           284             5,160           342
Hold buffers on links between       2,548           272             5,141           321
leaves
All hold buffers of the level       3,183           745             8,966           3,352
=================================== =============== =============== =============== ===============

The hold buffers on scan links fell by 89% in the lane and 93% in the top,
against the release's target of 75%. The lane's links grew by 39% in length,
because the leaves come in the order of their arrival, not of their place. The
top's got 6% shorter, since its 480 core_clk leaves are larger and fewer links
cross between them.

The scan shift check (``make check-scan-lane``, ``make check-scan-top``)
passes on the routed netlists with the chain lists of the tree stage, all 18
chains, in run make-signoff-2.

The first trial of the restitching (run rc-1) failed the lane's equivalence
proof at ``u_ctrl.smp_q[7]``, and sign-off's ``equiv`` check named the same
register. The walk back from a scan output had passed a slew buffer that the
elastic buffer's read mux shares, and moved it to the new last flop, so the
mux read ``u_ebuf.g_entry[0].value[0]`` in place of ``g_entry[6].value[7]``.
The walk now stops at a net with other loads and checks that the part it
leaves behind does not invert. Both levels' routed netlists are then proved
equal to the RTL (``equivalence_final.rst``).

What remains
------------

About half of the links that still cross between leaves carry a buffer. The
hold check of such a link sees the 5% derate on each flop's own branch below
the two leaves' common buffer, about 10 ps at FF where the branches part near
the root, and the order within the 2 ps window does not cover that. Ordering
the leaves by the tree's own shape, so that each link joins leaves with a
common parent, was not tried.
