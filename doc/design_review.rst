=============
Design review
=============

The plan of Pathankot-ULC was checked against the statement of work by working
concrete cases through it with arithmetic only: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Rows R1 to R9 come from the first reading
and R10 to R14 from a second one. R15 is a later change of the architecture,
the taller lanes and the re-packed spine, and its own review added R16 and
R17. R18 to R22 come from a later reading of the plan that worked through
stale data, lost words, scan and short resets. Every fix of R1 to R16 and R18
to R22 is in the specification and plan, that of R17 is in the top's
floorplan script, and those of R18 to R22 are in the RTL too. R23 and R24 are
the changes of release 1.2, whose RTL and test changes were patches in
``eco/`` at commit ``9c89c5e`` and are now in the sources, which ``make
check-sources`` holds to that patched copy. Release 1.3 completed the fix of R24.

The last column names the testbench run (``test=NAME``) or the flow run that
shows the fix holds, and says where it stands. "Run" means it has run and
passes, for the testbench in its own simulator runs. "Failing" names the list
that holds the failure, and "planned" means the run does not exist yet. Runs of
the testbench that fail would be listed among the open items of sign-off
with their first mismatch, and none is listed now.

The same readings found the rates, the word widths, the store capacities, the
single-port access budgets, the five- and twelve-cycle paths, the SRAM timing,
the crossing bound, the IR-drop split and the port counts sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - A block started only when all eight lanes hold one lets any advance
       of one lane over another pile up in the 16-entry elastic buffers. A 20 ns
       ``rxN_rst_n`` pulse in mid-traffic, releases 25 ns apart, a stopped
       converter clock or one extra frame strobe overflows the other lanes or
       stalls the node.
     - serious
     - Lanes count samples from the frame mark. The scheduler starts each
       block in the joined lanes. A lane that is down adds zero, sets its
       sticky bit and joins again at the block 0 after its next frame mark.
       The converter clocks share one reference.
     - ``test=reset_rx``: releases staggered by 25 ns, then converter resets
       of 5 ns, 20 ns and 1 us on six lanes in mid-traffic, with the other
       lanes checked against the model. ``test=rx_faults``: a stopped
       converter clock and an extra frame strobe. The RTL asserts an
       occupancy of 12 or fewer in every run. Run, both pass.
   * - R2
     - Sums and errors were paired by arrival order. A neighbour that starts
       100 ns later, a 100 ns core reset of a middle node (3,932 words lost)
       or one dropped error word misaligns every later sum or update, and
       nothing shows it.
     - serious
     - Frames of 256 blocks from the converter mark, 16-word bursts with a
       frame flag on block 0, local sums and records addressed by block
       number with a lap bit. A burst without its local sum passes with zero
       and a flag.
     - ``test=upstream``: upstream node 100 ns late, a burst cut after six
       words and 16 us of silence. ``test=errors``: one error word lost.
       ``test=reset_core``: core resets of the node alone in mid-traffic. All
       checked by block number. Run, all pass.
   * - R3
     - Each crossing was reset from one side. ``core_rst_n`` alone left a read
       pointer at 0 against a write pointer of 24, ``rxN_rst_n`` alone made a
       Gray pointer jump three bits, ``hresetn`` alone replayed a stale
       handshake, and an AHB access during a core reset hung the bus.
     - serious
     - Both sides of a crossing reset on either domain's reset, each through
       its own synchronizer. The read side takes the synchronized write
       pointer after a reset. Core register accesses get ERROR during a core
       reset. An assertion checks that a synchronized Gray pointer moves one
       code at most.
     - ``test=reset_core``, ``test=reset_bus`` and ``test=reset_rx``: each
       reset alone at several widths and phases in mid-traffic, with an AHB
       access, a ``sum_in`` and an ``err_in`` word and a converter sample in
       the first cycle after the release. Run, all pass.
   * - R4
     - With one role out of head, middle and tail, a one-node chain either
       never runs the synthesis or waits for ``sum_in`` forever.
     - serious
     - Two independent role bits, ``first`` and ``last``, each taking effect
       at the next block 0.
     - ``test=onenode``: both bits set with the own sums and ``syn_out``
       checked against the model, then ``first`` cleared in mid-traffic.
       Run, passes. No run changes ``last`` or sets ``first`` in
       mid-traffic.
   * - R5
     - The 11 SRAMs did not fit a 120 um spine. 162 um above the keep-out is
       less than a 2048x39 (166.6 um) or a stacked pair of 256x128 (168 um),
       and the narrowest packing needs 130.8 um before channels.
     - serious
     - Narrower lanes and a wider spine, with the SRAMs in columns in the
       spine and channels sized for the hold buffers, and the die derived
       after TAPS is set. The lanes and the spine were later sized again from
       the measured areas (R15).
     - Run top-place-3 places all 11 SRAMs and the lanes by query and passes
       the flow's macro check and the floorplan check. Run. Its global route
       still overflows (R6).
   * - R6
     - About 832 wires crossed the spine's west edge (32-bit subband, 64-bit
       record and 94-bit update per lane, plus the corridors) against about
       770 usable M4 and M6 tracks in the 30 um band.
     - serious
     - One error bus shared by all lanes and records sent 32 bits a cycle,
       which brings the count to about 700.
     - Global route of run top-route-5 with the count across the spine's
       west edge. 856 nets cross there, but 33 tracks overflow the router's
       25% reserve on 26 gcell edges, 18 of them at the spine's corners at
       the foot of the band, where the top's logic over lanes 3 and 4
       reaches the spine below the band. Detailed routing ends with no
       violation. Thinning the band's foot (top-overflow-1), spreading the
       lanes' pins (top-overflow-2) and regions for the lanes' bus registers
       (top-overflow-3 to -6) gave 38 to 246 tracks. Where the band
       cleared, the overflow moved to the strip under the lanes, and with
       the strip closed as well setup fell to -39.1 ps. With the SRAMs'
       clock lead of run top-hold-1 the count rose to 54 tracks on 44
       edges, none on a net that the lead moved, and detailed routing is
       still clean. In release 1.1 (run make-signoff-2), with some 5,600
       fewer hold buffers, it is 26 tracks on 20 edges, 18 of them in the
       north band. Failing for the global route's count, open in the run
       records "Top global-route overflow" and "Top hold buffers and the
       SRAMs' clock".
   * - R7
     - With the full 350 ps of converter clock insertion, hold at the capture
       flops fails at the slow corner (about -23 ps with 45 ps of data
       delay).
     - minor
     - Converter insertion planned at 150 to 250 ps, insertion less data
       delay kept between -244 and +292 ps, data delay matched if insertion
       grows.
     - The lane's converter report on the routed lane at SS and FF, which
       every lane shares since it is hardened once (run record "Lane
       reports"). Insertion is 153 ps at SS, clock less data delay 116.8 to
       119.9 ps, and the hold margin 171.2 ps at SS and 238.1 ps at FF. Run,
       passes. The window at the top's ``rxN_*`` ports needs flat timing at
       the top, which is planned.
   * - R8
     - A record of x(n) and x(n-1) at 16 bits with its shift is 69 bits, so
       two do not fit a 128-bit word, and one record a word holds only 256 of
       the 491.5 records needed.
     - minor
     - Regressors stored at 14-bit I and Q with a 5-bit shift, 61 of 64 bits.
     - Model study of rounded against full-precision regressors (section Model
       studies of the specification and plan), done: the floor with rounded
       records lies within 0.20 dB of the full-precision one. RTL assertions
       in the lane check each record's fields and shift when it is formed and
       its zero top bits when it is applied, in every bench run.
   * - R9
     - Each lane normalizes by its own power, so the loop gain grows with the
       antennas in the chain. With the error up to 31 update blocks late, a
       step that is stable on one chip diverges on 16.
     - minor
     - Step register reaching 2^-13. The specification and plan gives the
       stable step against chain length and delay.
     - Model study at 1, 4 and 16 nodes with an 8 us error delay, done: the
       fastest converging step is 2^-8, 2^-10 and 2^-12, and 2^-13 converges
       at 16 nodes.
   * - R10
     - All converter clocks of a middle node stop, so no local sum is
       written, while upstream bursts go on. A lap check alone finds the old
       slots matching every frame or every second frame, so old antenna data
       joins the chain without a flag. A core reset, which leaves the SRAMs as
       they are, has the same effect.
     - serious
     - One valid flop per block. It is set when the block is stored and
       cleared when a new block starts to be written into the slot, when its
       burst passes, at core reset, and for all blocks after one frame with no
       lane joined.
     - ``test=upstream``: every converter clock stopped while the upstream
       node is away. When it returns with the lanes still down, every burst
       passes with a zero local term, also for slots that hold unpassed sums
       of the same lap from two frames before. ``test=reset_core``: core
       resets in mid-frame. Run, both pass.
   * - R11
     - Lane 3 is down for 3 us and misses about 12 update blocks. It rejoins,
       and the errors of those blocks come back. Its slots hold records from
       32 update blocks earlier, or random data after power-up, so it makes
       192 wrong tap updates and no flag is set.
     - serious
     - One valid flop per lane and slot, set when the records are written and
       cleared when they are dispatched, when the lane goes down and at core
       reset. A clear slot gives ``upd_valid`` low and sets ``STICKY`` bit 20.
     - ``test=rx_faults``: a lane down for 2.8 us that rejoins while the
       errors of its down time return, with its taps checked not to move.
       ``test=reset_rx``: the pending updates of a reset lane are skipped.
       ``test=reset_core``: core resets during the record transfer of an
       update block, with the taps checked from the next frame. Run, all
       pass.
   * - R12
     - A middle node's core reset drops bursts 97 to 102. The downstream node
       counts the next burst (103) as 97 and adds the wrong valid local sums
       until the next frame flag. A reset that starts or ends inside a burst
       also shifts the subbands. The error stream corrupts taps the same way.
     - serious
     - A receiver is out of sync after its reset, a cut burst or a misplaced
       flag, and drops everything until the next frame flag. A sender out of
       sync sends nothing until it can start with a flagged block 0. A flag
       on the first word of a burst restarts the count.
     - ``test=upstream``: a burst cut after six words, silence, and a return
       at a flagged block 0, with ``err_in`` realigned by a flag.
       ``test=errors``: one error word lost, so ``err_in`` is out of sync to
       the next flag. ``test=reset_core``: words cut by core resets, and
       after each a flagged ``sum_in`` word and an unflagged error burst that
       must be dropped. Run, all pass. No run drives a frame flag on a word
       inside a burst.
   * - R13
     - A lane chain runs from an rx_clk flop to a core_clk flop. In the chip
       the scan clock reaches ``rxN_clk`` and ``core_clk`` by different paths
       that nothing bounds, and 300 ps of difference makes the chain lose a
       bit, while every timing run and the shift simulation pass.
     - serious
     - One chain per clock domain and no junction, 18 chains in all. In each
       lane's converter-domain chain the falling-edge capture flops come
       first, so no lockup latch is needed.
     - The lane's two chains are stitched one a clock domain, and its shift
       check passes a flush of zeros, a flush of ones and a pattern through
       both (run record "Lane scan, clock trees and routing"). Run, passes.
       The shift simulation through all 18 chains at the top and a CI check
       that every chain stays in one clock domain are planned.
   * - R14
     - An AHB write to a core register waits with ``ahb_hreadyout`` low.
       ``core_rst_n`` is low for three core cycles, the core side drops its
       half of the handshake, the hclk synchronizer misses the pulse and the
       bus hangs.
     - serious
     - The core reset sent to the other domains is held low for at least 16
       core cycles from its start. Every reset port has a minimum width. A
       waiting access ends with ERROR, or with OKAY when the core side
       answered it first (see R22).
     - ``test=reset_core``: a three-cycle core reset during a waiting
       core-register write, expecting OKAY or ERROR and a working bus
       afterwards. Run, passes.
   * - R15
     - The design came out about 52% over its planned size (340,852 cells at
       TAPS 3 against 224,000), so a lane at 58% needs about 10,540 um^2 of
       core, twice its plan. At the planned lane height the lanes are 67.8 um
       wide and the die is 751.7 x 193.9 um, 3.88:1 against the outline of
       about 2.4:1.
     - serious
     - Lanes of 52.056 x 207.09 um (763 rows of core). The spine is packed
       again to 137.16 um: the local-sum stores face each other over the
       keep-out, each half has two history columns facing across a shared
       channel, and no SRAM pins face a lane. The die is 574.776 x 241.920 um
       (2.376:1). This change was reviewed, which added R16 and R17.
     - Run top-place-3, the top floorplan run of record (run record "Top
       floorplan for the 206 um lane"), and the floorplan check, which
       passes at 52.8%. Run.
   * - R16
     - A single late ``blk_start`` of 36 cycles more than the scheduler's 7,
       which the plan and the interface allow, leaves 13 entries in the
       elastic buffer, not 12. In steady traffic a lane is ready when the
       eighth sample of its block becomes visible (cycle 0), is started at
       cycle 43 and reads nothing until cycle 59. Samples become visible every
       4.3234 cycles, the thirteenth at 56.2, so 13 are held (15 on the write
       side, with the 6 cycles of capture and pointer synchronization). The 36
       cycles are 12 x 4.3234 - 16, which leaves out the 7 cycles that the
       lane holds its block before the start.
     - minor
     - Fixed in the specification and in the interface: the single extra
       hold is 12 x 4.3234 - 16 - 7, so 28 cycles (22 if the assertion counts
       written entries). The 16-cycle wait for a stopping lane still fits, and
       the synthesis then catches up within three blocks.
     - Run ``hold=28`` and ``hold=29`` of the lane testbench ``lane_tb``:
       one ``blk_start`` held 28, then 29 cycles beyond a 7-cycle start,
       against the occupancy assertion, with no overflow or drop and every
       subband word checked. Both pass, in the lane's coverage check and in
       the simulator. A probe of the buffer found 12 entries at both holds
       and 13 from a hold of 34 cycles, where the assertion fires although
       the buffer overflows only from 50 (listed among the open items of
       sign-off).
   * - R17
     - The history channels are sized over the full 84.0 um of each 256x128,
       but the soft blockage at each channel's mouth takes the top 6 um
       beside the upper pair (``u_hist1`` and ``u_hist3`` west, ``u_hist5``
       and ``u_hist7`` east, y = 162.576 to 168.576 um). Their 2 x 174 um^2
       then lies over 78 um of 9.31 um wide rows (11.47 um less the halos),
       which is 47.9% against the 45% of the sizing rule. Sized by the rule,
       the channel would be 2 x 174 / (78 x 0.45) + 2.16 = 12.07 um, over the
       12 um limit.
     - minor
     - The mouth blockage stands above the column tops (168.864 to
       174.864 um since the SRAMs of a column stand 0.288 um apart), where
       the channels open onto the logic, so the upper pair keeps its 84 um
       and the channels stay at 11.47 um.
     - Top placement runs with the moved blockage, which report the cell
       density beside each upper history SRAM: 43.1% west and 40.2% east in
       run top-route-4, 45.8% and 50.0% west in two other draws of the
       placer, so the figure moves with the draw around the rule's 45%.
       Run, in the run record "Top scan, clock trees and routing".
   * - R18
     - With every lane of a node down, no local sum is written, but the store
       keeps its last 256 blocks. A one-bit lap derived from the incoming
       flags, or from the stopped local count, matches old slots, so the node
       adds stale antenna data to the chain with no flag. A core reset, which
       leaves the SRAMs as they are, has the same effect.
     - major
     - Fixed in the RTL and the specification (section Memories): a valid
       flop per block, set when the block's sums are stored and cleared when
       its burst passes, at core reset and one frame after the last lane
       leaves, and the lap bit checked against a window around the node's
       block count, which goes on at the block rate while no lane is joined
       (V3, release 1.6).
     - Run ``test=upstream``: the upstream node returns less than a frame
       after every lane left, and the bursts of blocks 277 to 294 pass with
       a zero local term, as every burst does after two frames. Run
       ``test=idle_lap`` for a later frame after every lane left, and
       ``test=reset_core`` for the core reset.
   * - R19
     - A lane that is down for a few microseconds writes no history records,
       but errors for its down time still return. Its slots hold records of
       32 update blocks before, or random data after power-up, and the lane
       would adapt its taps from them.
     - major
     - Fixed in the RTL and the specification (section Memories): a valid
       flop per lane and history slot, set when the records are written and
       cleared when the error is dispatched, when the lane goes down and at
       core reset. The update is skipped when it is clear.
     - ``test=rx_faults`` (lane down 2.8 us, its errors return 96 blocks
       late, taps must not move) and ``test=reset_rx``. Run.
   * - R20
     - After a core reset or a lost word, a node resumes mid-frame. Only
       block 0 carries a flag, so the downstream node counts the next burst
       as the wrong block, and a reset inside a burst shifts the subbands.
       The error stream has the same fault.
     - major
     - Fixed in the RTL and the specification (section Resynchronization):
       after a reset or any lost word a node sends no sum or error burst
       until it can start with a flagged block 0, and receivers restart
       their word and block counts at that flag.
     - ``test=reset_core``, ``test=upstream`` (a burst cut after six words)
       and ``test=errors`` (one error word lost). Run. The mutant that holds
       the synthesis' resync flag at 0 survives, as the testbench's notes
       say.
   * - R21
     - A scan chain that joins a converter-clock flop to a core-clock flop
       relies on the arrival of the scan clock at two ports on opposite
       edges of the die, which no requirement bounds. A chip-level skew of a
       few hundred picoseconds loses a bit.
     - major
     - Fixed in the specification (section Scan) and the layout: one chain
       per clock domain, so no chain joins two domains, 18 chains in all.
     - The lane's scan shift check on the routed lane (two chains, one a
       domain) and the crossing check of the lane's sign-off. Run for the
       lane; the top's chains are checked after its stitching.
   * - R22
     - A core reset of three cycles can fall between two samples of the hclk
       reset synchronizer. The core side then drops a waiting AHB request
       while the hclk side waits for its acknowledge, and the bus hangs.
     - major
     - Fixed in the RTL and the specification (section Clocks, resets and
       modes): the sampled core reset is stretched to 16 core cycles before
       it reaches the other domains, every reset port has a minimum width,
       and an access that is pending at a reset ends with an ERROR response.
       The interface specification now also allows OKAY for such an access,
       since the core side may have answered it before the reset took hold,
       and the register holds its reset value either way.
     - Run ``test=reset_core``: a three-cycle core reset during a waiting
       core register write, and one on each of the 21 core cycles after the
       address phase of a CTRL write. Each write ends with OKAY or ERROR, as
       the interface specification (section Where requests meet) now allows,
       and CTRL holds its reset value after each. Passes, with ERROR for
       resets in the first two cycles and OKAY for the later ones.
   * - R23
     - ``CTRL.lane_en`` resets to 0xFF (release 1.1). A lane whose converter
       tile is still training when the core reset ends comes up at its first
       frame mark and joins at the next block 0 by itself, so it adds its
       samples to the chain before software has judged the tile ready. A core
       reset in mid-traffic brings every lane back at the next mark in the
       same way.
     - major
     - ``lane_en`` resets to 0x00 in the RTL (release 1.2), so CTRL reads
       0x0000_00D0 after the core reset, and the specification (section Block
       scheduling) and the interface specification give what follows: a
       forwarding node passes sum_in with a zero local term and sets only
       STICKY bit 16, no lane bit rises although every lane overflows at each
       mark, a first node sends nothing, the chain end synthesizes the
       upstream sums alone, and a lane joins at the block 0 after its bit is
       set. The testbench enables its lanes by CTRL before the first mark,
       and the reference model takes the same reset value.
     - ``test=lane_reset``: CTRL in the first hclk cycle after the power-up
       core reset and after one in mid-traffic, and in the first access
       served after each, a lane enabled while it holds a block 0 that six
       others have started, a core reset at block 100 with those six joined,
       frame 1 with no lane enabled as a chain end on zero upstream sums, and
       every lane enabled while it is down and joined at block 512. Run,
       passes with the ten runs of the bench. On the RTL of release 1.1 it
       fails at its first read of CTRL, which returns 0x0000_FFD0 (run record
       "Release 1.2 tests"). Not run: the case of ``first`` with no lane
       enabled, non-zero upstream sums forwarded with no lane enabled, and the
       join of a lane enabled while other lanes stay joined.
   * - R24
     - A single block start 33 to 43 cycles beyond the scheduler's 7 stops on
       the elastic buffer's occupancy assertion at 13 entries, although the
       buffer does not overflow, since the assertion is judged again in the
       cycle after the late start while the backlog still grows during the
       filter's read. The block 0 of a lane enabled while it holds it with
       no lane joined (R23) is started that late. Release 1.2 bounded a
       single start at 49 cycles, on the premise of a first overflow at 50,
       and the runs disproved it: holds from 44 overflowed.
     - minor
     - The specification (section Elastic buffer) derives the lane's
       tolerance at the worst phase of ``rx_clk``, counting the write side's
       synchronized read pointer: 42 cycles beyond the scheduler's 7. A hold
       of 43 overflows at the worst phase and 44 at every phase. A boot
       start beyond the tolerance is an accepted overflow, and the lane joins
       at the next mark. The assertion is judged again only when
       ``blk_ready`` rises with the buffer empty (RTL, releases 1.2 and 1.3,
       no gate changes).
     - Run late-start-1 (``make sim-late-start``): lane testbench holds 28,
       29, 34, 36, 40 and 42 pass, 42 at all 90 phases of a sweep and 43
       overflows at 79 of them, 43 with ``+expect_overflow`` at the worst
       phase passes, and ``never_start`` passes. The boot testbench joins the
       lanes at once when started 40 to 42 cycles late and at the next mark
       when started 47 to 49 cycles late, with the assertion quiet. A
       faulted copy whose reader stalls fails on the assertion. Run, passes.

Release 1.3 review
==================

A further reading of the plan's section on release 1.3 against the design as
released at 1.2 hunted faults at its budgets, limits and mode changes. S1 and
S2 are serious. Each fix is in the specification and plan or in the flow, and
the last column names the run that shows it. Run make-signoff-4 is the
release run of 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - S1
     - Release 1.2's ECO put hold buffers ahead of ``rx_rst_n`` of lanes 6
       and 7, because flat timing in shift at FF missed hold into lane 7's
       reset synchronizer by 0.8 ps. A respin with release 1.1's flow drops
       them, and the lane's sign-off would still pass. The cause is the
       lane's timing view, written from the functional constraints, which
       have no hold check on the reset ports, so the top's hold repair never
       saw these paths.
     - serious
     - The lane's views keep the hold check of ``rx_rst_n`` against both of
       its clocks (specification, section Lane boundary budgets), so the
       top's own hold repair covers every lane's converter reset in shift.
       The top's functional constraints drop the check at their
       ``rx*_rst_n`` ports.
     - Flat timing in shift at FF (``make top-reports``,
       ``timing_shift_FF``), every path from each ``rx*_rst_n`` listed:
       the converter resets of lanes 0 to 7 hold by 25.0 to 56.7 ps over
       the 496 listed paths. On release 1.1's routed top the same report
       fails at -0.8 ps (lane 7), with 2.0 to 15.9 ps on the other lanes.
       Run, passes.
   * - S2
     - Groups of ten simple gates can't build release 1.2's change, which
       took eight complex gates in the north band's foot. From spares it
       needs about 20 gates, 8 of them AOI or OAI, and a 1% grid puts only
       one or two groups within 25 um.
     - serious
     - Release 1.2's change is stated in spare kinds (specification, section
       Spare cells): 7 AOI22, 1 OAI22, 2 NOR2 and 10 INV. Each group holds
       four AOI22 and four OAI22, and a denser row of four groups stands just
       above the band's foot over the control registers.
     - Spare report (``make check-spares``): count by kind and clock,
       farthest distance to each kind, and the reference change: 7 AOI22, 1 OAI22, 2 NOR2 and 10 INV
       found as distinct spares within 15.3 um of their registers, and every
       logic cell within 32.2 um (lane) and 78.5 um (top) of a spare of
       each kind.
       Run, passes.
   * - S3
     - A grid misses the 4 um strip under the lanes, where release 1.2's
       hold buffers went, 139 to 208 um from other top cell area, and flops
       there would need ``core_clk`` 200 um from any leaf.
     - minor
     - A row of gate-only groups along the strip, two under each span of
       four lanes.
     - Spare report at the top: four gate-only groups under the lanes, none with flops,
       and every logic cell of the strip within 57.0 um of a spare of each
       kind. Run, passes.
   * - S4
     - Spare flops on ``core_clk`` alone leave ``rx_clk`` (capture and
       buffer write side) and ``hclk`` without a flop that a change in the
       metal layers can use.
     - minor
     - Groups with ``rx_clk`` flops beside each lane's capture flops and
       write side, and one with ``hclk`` flops beside ``top_ahb``, each on
       its domain's chain.
     - Scan shift of all 18 chains on the routed netlists (``make
       check-scan-top``), the 16 converter reports and the spare report by
       clock: all 18 chains
       pass flush and pattern, all 16 converter reports pass, and the spare
       flops are 4 on ``rx_clk`` and 26 on ``core_clk`` in the lane, 2 on
       ``hclk`` and 32 on ``core_clk`` in the top. Run, passes.
   * - S5
     - The plan said that the scheduler never holds a start beyond 7 cycles.
       A stopped lane holds it 23, and a lane enabled while it holds block 0
       with no lane joined is started however late (boot case).
     - minor
     - The tolerance is derived at the worst phase (42 cycles beyond the
       scheduler's 7, specification section Elastic buffer). A boot start
       beyond it is an accepted overflow with a rejoin at the next mark, and
       the assertion is quiet in both cases until the backlog has drained.
     - ``make sim-late-start``: lane holds 28, 29, 34, 36, 40 and 42 pass,
       43 overflows at the worst phase, the boot run, and the faulted copy
       fails on the assertion (run late-start-2, and in make-signoff-4). Run,
       passes.
   * - S6
     - The top's synthesis reads the lane's timing view, which the spares
       change, so the top's netlist differs from release 1.2's without any
       fault.
     - minor
     - ``rtl/``, ``tb/`` and ``model/`` are compared with release 1.2's
       patched copy file for file and the lane's netlist with release 1.1's
       byte for byte. The top is proved equal to the RTL.
     - ``make check-sources`` and the equivalence proofs of both routed
       netlists (``make eq-final``) in make-signoff-4. Run, passes.
   * - S7
     - A change that reroutes only the nets that it touches does not hold
       with this router. Release 1.2's route rewired 48 nets for 44 and took
       five onto M6, since the router moves neighbours and clock trunks.
     - minor
     - A change in the metal layers routes its nets with every other net
       held as special wiring in a scratch session and splices the new
       wiring into the DEF (specification, section Metal-only changes).
     - The frozen check of ``ulc_top_eco`` on release 1.4's metal-only
       change: 46 nets rerouted, 0 changes on V5 to M9 (run make-signoff-5).


Release 1.4 review
==================

A reading of the plan's section on release 1.4 against the design as released
at 1.3 worked through ordinary operation, the resets and the budgets of the
metal-only method. T1 and T2 are serious. Each fix is in the specification and
plan, the interface specification or the flow, and the last column names the
run that shows it. Run make-signoff-5 is the release run of 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - T1
     - In the boot case beyond the lane's tolerance every enabled lane joins
       at the late start, so bit 21 rises, and falls again when the first lane
       overflows and leaves for a frame. Polls about 20 ns apart can catch
       the pulse.
     - serious
     - Software takes bit 21 only from two reads of 1 at least 50 ns apart
       (interface specification, section STATUS; integration notes, section
       Lane enables after a core reset). The pulse is 19 to 25 core cycles,
       at most about 24 ns, measured in the simulator (the plan gave 20 ns).
     - The boot bench of the patched copy: lanes 47 to 49 cycles late show a
       pulse of 17.9 ns and lanes 43 late one of 23.5 ns in the bench's view,
       and a reader of two reads 50 ns apart does not take the lanes as
       joined (``make eco-sim``, runs boot_47_49 and boot_43). Run, passes.
   * - T2
     - The frozen table kept base layers but listed no layers, and base
       layers compare only cells and fill. A route onto M6 would have passed
       and changed the M6 and V5 masks.
     - serious
     - ``layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]`` in the
       frozen table of ``ulc_top_eco``. The scratch session routes on M2 to
       M5, taps routed on M6 or above are left out, and the splice refuses a
       wire or via above M5.
     - The frozen check of ``ulc_top_eco`` under ``--release`` (run
       make-signoff-5), and ``make top-metal-route-fault``. Run, passes.
   * - T3
     - Binding by kind alone can take one of the ``hclk`` spare flops beside
       top_ahb, and bit 21 would then sample core_clk registers with no
       synchronizer.
     - minor
     - A flop binds by its kind and its clock port, traced back from its
       clock pin.
     - Sign-off's crossings on the ECO'd top, and the spare report: the used
       flop ``spare_01_flop_0`` on ``core_clk`` (run make-signoff-5). Run,
       passes.
   * - T4
     - Every register has only QN and the ties are tie-low, so each lane's
       term takes two gates. Built from the 24 registers the change needs 28
       to 34 gates, not 16 to 24.
     - minor
     - Counts corrected, and the gate list is split between the scheduler's
       nets and top_ahb's dense row. Synthesis kept ``joined``, its
       complement and ``any_joined``, so the list needs 16 gates and a flop.
     - The spare report on the ECO'd top gives the 17 spares in use by kind
       with the registers each reads (run make-signoff-5). Run, passes.
   * - T5
     - A flop that stores the complement clears to 1 and does not match the
       RTL register, and release 1.2's proof ended with no answer when only
       register-name suffixes differed.
     - minor
     - The flop keeps the RTL register's polarity (D is the next value, and
       the inversion follows QN), and the proof's copy of the netlist gives
       the spare flop the patched synthesis's register name.
     - The project's proof of the ECO'd top against the patched RTL
       (``make eq-top-final``), and sign-off's equiv and rtl checks (run
       make-signoff-5). Run, passes.

Release 1.5 review
==================

A reading of the plan's section on release 1.5 against the design as released
at 1.4 worked from ordinary operation through the modes, the resets and the
lock to the budgets. U1 to U3 are serious. Each fix is in the plan, the
interface specification or the flow, and the last column names the run that
shows it. Run make-signoff-6 is the release run of 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - U1
     - The 75 ps SRAM lead at SS was derived with about 10 ps of derate on
       short unshared branches. A branch from the root shares almost nothing
       with the registers, so 5% OCV costs about 23 ps at FF and every SRAM
       input is about 13 ps short at FF.
     - serious
     - Each SRAM's branch leaves the register tree at the lowest net from
       which it can meet the lead, and the lead is derived again from the
       staging flops' early leaves and about 8 ps of OCV on the unshared
       branches: about 100 ps at SS for the write data alone, 90 ps planned
       against the inputs' setup (the plan's section SRAM clock branches).
     - The tree stage's report of each SRAM's branch, lead and input hold at
       FF before repair, and the SRAM input class of the hold classes
       (``runs/hold_recovery.rst``, run make-signoff-6). Run, passes.
   * - U2
     - With hold repaired after detailed routing, no setup repair follows.
       Release 1.3's first build fell from +11.0 to -5.8 ps at SS on the
       synthesis bank's column adders after hold repair and legalization.
     - serious
     - A setup repair on the extracted wires with its own route follows the
       post-route hold repair, and the stage fails below the 10 ps setup
       floor (``flow/top/route_setup.tcl``). The hold repair may therefore
       take setup slack where hold needs it, which the setup repair gives
       back (run hold15-10: +7.1 ps after the hold repair, +12.0 ps after the
       setup repair, hold unchanged).
     - The stage's setup before and after, and sign-off's setup at SS (run
       make-signoff-6). Run, passes.
   * - U3
     - The recovery stage judged on the top's timer with lane views, where
       flat hold has come out about 12 ps below it, so removing port and
       lane-pin buffers down to 10 ps would leave flat hold near -2 ps.
     - serious
     - Every buffer is judged flat across the lanes and on the lane's view,
       in both modes at SS and FF, and the stage's exit asks for flat hold of
       at least 9.3 ps. Before it, ``make top-hold-flat`` buffers the ends of
       paths through the top that are short in flat timing.
     - Flat timing of both modes at SS, TT and FF on the released top
       (``make top-reports``, run make-signoff-6). Run, passes.
   * - U4
     - Retiring the metal-only stage drops what tested bit 21: the bench run
       ``lanes_joined``, the boot runs beyond the tolerance and the bit-21
       mutants ran only in the ECO configuration.
     - minor
     - ``lanes_joined`` is in the top's sign-off bench, and the boot runs and
       the bit-21 mutants are own checks of ``make signoff``
       (``sim-lanes-joined``, ``sim-lanes-joined-mutants``). The finding's
       second part, that the lock's pending list needs a copy in the
       project, does not hold: the lock passes the patched bench without one.
     - The top's sign-off bench with ``lanes_joined``, and the boot runs and
       the 14 mutants of the bit-21 lines, all caught (run make-signoff-6).
       Run, passes.
   * - U5
     - A bench one cycle shorter than the least hresetn width spans an hclk
       edge, so both sides reset and it passes; the hang needs a pulse
       between two hclk edges with request and acknowledge set.
     - minor
     - The interface specification states the width of 2 hclk cycles and
       what a pulse between hclk edges does, and the integration notes
       repeat both. The RTL is unchanged.
     - The reset-width bench (``make sim-reset-width``, run reset-width-1 and
       run make-signoff-6): the bus hangs on pulses of 2 and 3 core cycles
       with the toggles set, and the first access after a 2-cycle reset
       completes. Run, passes.

Release 1.6 repairs
===================

Three faults of release 1.5 showed at the ports with legal input and gave wrong
data with no flag. Each fix is in the RTL of the top and in the interface
specification or the specification and plan, and the last column names the run
of the testbench that fails on release 1.5 and passes on release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - V1
     - After an odd number of core register accesses, a reset of the core
       side clears the acknowledge and so matches it to the waiting request.
       The hclk side, not yet reset, takes that as the answer, and a CTRL
       read cut by ``hresetn`` or ``core_rst_n`` ends with OKAY and the data
       of the previous core register read.
     - serious
     - The core side sends its armed flag to hclk through its own
       synchronizer. A reset drops it a cycle before the acknowledge is
       cleared, it rises again only once request and acknowledge are both
       clear, and hclk takes an acknowledge only while it sees the flag. A
       cut read ends with OKAY and its own value or 0 under ``hresetn``, and
       with ERROR or OKAY and its own value under ``core_rst_n`` (interface
       specification, Resets at the ports and Where requests meet).
     - ``test=reset_read``: both resets, odd and even access counts, the
       reset 0 to 4 cycles after the read's address phase.
   * - V2
     - The history store's valid flops keep no lap. An error burst that comes
       before its records are stored finds the set of the same slot from a
       frame earlier, if that set was never dispatched, and updates the taps
       with samples 8.3 us old. With an error return earlier than the record
       storage, every update from the second frame on does so.
     - serious
     - Each slot keeps bit 8 of its set's update block, and a burst uses the
       slot only when that lap equals the expected one, from the window
       w - 254 to w + 1 around the block count w. A burst that comes before
       its records are stored is skipped and sets STICKY bit 20
       (specification and plan, History store).
     - ``test=early_errors``: the first burst of frame 1 comes 10 cycles
       after its block's last sample, and then every burst before its
       records for three frames, and no tap may change.
   * - V3
     - The local-sum store's lap window follows the last started block,
       which stands still while no lane is joined. Within the frame before
       the valid flops are cleared, a burst of a later frame finds a
       never-passed block of its number in the window and adds sums 256
       blocks old. This is the residual corner of R18.
     - serious
     - The scheduler's block count goes on at the block rate while no lane
       is joined, and both lap windows follow it, so a burst of a later
       frame never pairs with an earlier frame's sums (specification and
       plan, Local-sum store).
     - ``test=idle_lap``: every lane leaves at block 100 to 200, the upstream
       node comes back at the next frame, and every burst passes with a zero
       local term and sets STICKY bit 16. ``test=upstream`` now expects its
       bursts 256 blocks late to pass with a zero local term.

Release 1.7 repairs
===================

Two cases that release 1.6's repairs left wrong at the ports, each with its
fix in the RTL of the top and the run of the testbench that fails on release
1.6 and passes on release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - V4
     - A core reset of 3 or 4 core cycles holds the handshake's armed flag
       low for as long, so it can fall between two hclk edges and hclk never
       sees it. A CTRL read that waits at the reset then takes the cleared
       acknowledge as its answer and ends with OKAY and the data of the
       previous core register read.
     - serious
     - The core side of the handshake takes the stretched core reset, so
       armed stays low for at least 16 core cycles (specification and plan,
       Crossings, and interface specification, Where requests meet).
     - ``test=short_reset_read``: core resets of 3 and 4 core cycles
       falling 0 to 6.5 ns after the read's address phase in 0.1 ns steps,
       at the four phases of core_clk that the testbench's clocks give
       against hclk, after odd and even access counts.
   * - V5
     - The window of V2 reached to the update block after w, so a burst
       counted as early from eight blocks before its own, and one of a frame
       earlier was paired only until block n+248 started, 8,578 core cycles
       after its block. That is below the 8 us error delay with the record
       latency added (8,622 cycles), and such a burst was skipped.
     - serious
     - The window's top is the block after w, so a burst is paired until
       block n+255 starts (specification and plan, History store).
       ``test=early_errors`` takes its bursts that come before block n-1
       starts as bursts of a frame earlier.
     - ``test=late_errors``: the first burst of the stream comes 8,640
       cycles after its block, a frame's bursts come back to back from 200
       cycles after its last block, and block 256's comes 8,780 cycles after
       it. Every lane takes the update.
