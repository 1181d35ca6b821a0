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
  moved are removed (1 in the lane, 24 in the top, in rc-1).
- The stage writes ``scan_chains.txt``, which the shift check reads, and
  repairs slew and load on the new links before the timing repair.

``scripts/scan_links.tcl`` (``make scan-links``) follows each scan input
back through buffers and inverters on the routed DEF and sorts the link by
the clock nets of its two flops. It counts the hold buffers (``hold*``) on
the way and the link's length between cell centres. ``make
scan-links-fault`` shows it failing on a missing layout.

Results
-------

Release 1.0 is the build of run make-signoff-1. Run rc-1 is the release
candidate: both levels rebuilt from synthesis with ``make lane-handoff
top-handoff THREADS=8`` at commit ``8825248``, with the restitching, the
constraint changes of ``hold_classes.rst`` and the recovery stage of
``recovery.rst``.

=================================== =============== =============== =============== ===============
Scan links                          Lane, 1.0       Lane, rc-1      Top, 1.0        Top, rc-1
=================================== =============== =============== =============== ===============
Links                               7,830           7,830           12,129          12,129
Links between leaves                3,685           502             4,373           583
Link wire between cell centres      11,088 um       15,442 um       30,585 um       30,894 um
Hold buffers on links               2,559           284             5,160           531
Hold buffers on links between       2,548           271             5,141           517
leaves
All hold buffers of the level       3,183           678             8,966           3,794
=================================== =============== =============== =============== ===============

The hold buffers on scan links fell by 89% in the lane and 90% in the top,
against the release's target of 75%. The lane's links grew by 39% in length,
because the leaves come in the order of their arrival, not of their place. The
top's stayed as long, since its 581 core_clk leaves are larger and fewer links cross
between them.

The scan shift check (``make check-scan-lane``, ``make check-scan-top``)
passes on the routed netlists of rc-1, all 18 chains:

.. code-block:: text

   scan shift: chain 0 passed, 512 flops, 511 cycles, output parity 0
   scan shift: chain 1 passed, 7318 flops, 7318 cycles, output parity 0
   SCAN SHIFT PASS: 18 chains, flush and pattern

What remains
------------

About half of the links that still cross between leaves carry a buffer. The
hold check of such a link sees the 5% derate on each flop's own branch below
the two leaves' common buffer, about 10 ps at FF where the branches part near
the root, and the order within the 2 ps window does not cover that. Ordering
the leaves by the tree's own shape, so that each link joins leaves with a
common parent, was not tried.
