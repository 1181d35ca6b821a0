####################################
Pathankot-ULC specification and plan
####################################

Pathankot-ULC is the uplink combiner of one node in a chain of up to 16 radio
chips. Each node takes eight antenna streams from its converter tiles and
splits every stream into 16 subbands with a 2x-oversampled polyphase bank. It
weights each subband with a two-tap complex FIR whose taps adapt by normalized
LMS, and adds the eight weighted lanes into a local sum. The local sum is added
to the partial sum that arrives from the upstream node, and the result goes on
downstream. The error returns the other way. Every node adapts its taps from it
and forwards it upstream. The last node of the chain turns the final subband
sums back into one time-domain stream.

The block is built in ASAP7 for a core clock of 1.0625 GHz at the SS corner. It
has two levels. ``ulc_lane`` is hardened once and placed eight times
(``u_lane0`` to ``u_lane7``). ``ulc_top`` holds the lanes, the shared logic and
all 11 SRAMs. This document specifies the function, the timing, the clocks and
resets, and the physical plan. What you see at the ports and registers, and the
outcome wherever two requests meet, is specified in the interface
specification.

The size is set by TAPS, the number of taps per polyphase branch. Both filter
banks use a prototype of 16 x TAPS coefficients, and every unit is correct for
any TAPS from 3 to 6. TAPS was planned at 4 and is set to 3, the legal setting
that comes nearest 224,000 placed cells after the first synthesis. Even at
TAPS 3 the design is about 52% over that size, so the lanes are taller and the
die larger than first planned. The die outline is derived from the measured
areas in section Sizes and margins.


****************
Rates and widths
****************

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Quantity
     - Value
     - Derivation
   * - core_clk period
     - 941.176 ps
     - 1 / 1.0625 GHz
   * - Converter clock period
     - 2034.505 ps
     - 1 / 491.52 MHz, with data on both edges (983.04 Mtransfers/s)
   * - Sample
     - 12-bit I and Q
     - Four transfers of six bits, so 245.76 MS/s per lane
   * - Sample interval
     - 4.3234 core cycles
     - 1062.5 / 245.76
   * - Block
     - 8 samples, 34.587 core cycles (32.55 ns)
     - Decimation by 8 of a 16-subband, 2x-oversampled bank
   * - Update block interval
     - 8 blocks, 276.7 core cycles (260.4 ns)
     - Blocks whose number is a multiple of 8
   * - Frame
     - 256 blocks, 2048 samples, 8.333 us, 8,854 core cycles
     - Block numbers count modulo 256
   * - Subband sample, lane output
     - 16-bit I and Q
     - FFT output and FIR output
   * - Tap
     - 18-bit I and Q, unity 2^14
     - Magnitudes up to eight times unity
   * - Local sum
     - 19-bit I and Q
     - Eight 16-bit values span -2^18 to 8 x (2^15 - 1), so no overflow
   * - Chain sum
     - 21-bit I and Q, saturating
     - Holds four nodes at full scale. Longer chains rely on signals well
       below full scale and saturate otherwise
   * - Error
     - 15-bit I and Q
     - One word per subband per update block
   * - History record
     - 61 of 64 bits
     - x(n) and x(n-1) at 14-bit I and Q (56 bits) and a 5-bit shift
   * - Top sum rate
     - 0.4626 words per core cycle (462.6 per 1000 cycles)
     - 16 words per block of 34.587 cycles
   * - Sum bursts
     - 46% of cycles busy
     - 16 of 34.587 cycles
   * - Error words
     - 0.058 per core cycle
     - 16 words per 276.7 cycles
   * - Prototype
     - 16 x TAPS coefficients of 16 bits
     - 48 at TAPS = 3


****************
Timing reference
****************

Frame mark and block numbers
============================

The eight converter clocks of a chip come from one reference, so their phases
differ but their frequencies are equal. The chip's converter synchronization
makes every tile of every node mark the same sample as sample 0 of a frame. The
converter marks it by holding the frame strobe high for the first two
transfers of that sample, where every other sample has it high for the first
transfer only.

Each lane counts its samples from the frame mark. Block n holds samples 8n to
8n+7 of the frame, and block numbers count modulo 256, so block n means the
same instant in every lane of every node. The top extends the number with a lap
bit (bit 8) that toggles at every block 0. Blocks whose number is a multiple of
8 are update blocks, 32 per frame.

Bursts and frame flags
======================

Chain sums and errors cross between nodes as bursts of exactly 16 words in 16
consecutive cycles, subband 0 first. There is one sum burst per block and one
error burst per update block. The frame flag is high with the first word of the
burst of block 0 and with no other word. A burst may start in the cycle after
the last word of the previous burst. You find the word formats in the
interface specification, section Chain and error bursts.

Pairing by block number
=======================

A receiver counts bursts from the last frame flag, so it knows the block number
of every burst. The k-th sum burst after a flag belongs to block k, and the k-th
error burst belongs to update block 8k. An upstream sum of block n is added to
the local sum of block n, which the local-sum store holds at an address made
from n. An error of update block n is applied with the history records of update
block n, which the history store holds at an address made from n. Nothing is
paired by arrival order.

Resynchronization
=================

A receiver is out of sync after its reset, after a burst that is cut short
(valid low before the sixteenth word) and after a frame flag on any word other
than the first of a burst. Out of sync, it drops every word until the next frame
flag. It sets its sticky framing bit when it leaves sync and for every word
that it drops while out of sync. A frame flag on
the first word of a burst always restarts the count at block 0. When the flag
comes at a block other than the one expected, the receiver realigns, sets the
same sticky bit and stays in sync.

A sender that is not in sync sends nothing, and it restarts only with a flagged
block 0. A node with ``first`` in effect sends every local block in order, and
it restarts at block 0 after it has had no lane joined. The own burst of the
last block before such a stop is not sent, because it waits for the next block
to begin. A node without ``first``
forwards every burst that it receives in sync. No sender in sync ever leaves
out a burst, so silence between bursts is not a fault and a receiver stays in
sync through it. A node that loses words or is reset therefore never hands a
miscounted burst downstream.


*****
Units
*****

Lane level
==========

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Function
   * - lane_rx
     - Captures ``rx_data`` and ``rx_frame`` on both edges of ``rx_clk``,
       assembles samples from four transfers, finds the frame mark and writes
       numbered samples into the elastic buffer.
   * - lane_ebuf
     - 16-entry asynchronous FIFO of {frame mark, I, Q} from ``rx_clk`` into
       core_clk, with Gray pointers. Either side's reset restarts it empty.
   * - lane_pfb
     - Analysis polyphase filter. The delay line of 16 x TAPS samples is in
       flops and the coefficients are constants. It produces u[0] to u[15] in
       16 consecutive cycles.
   * - lane_fft
     - 16-point FFT as 4 x 4 with Q14 twiddles, and the phase correction of the
       2x-oversampled bank.
   * - lane_fir
     - Two-tap complex FIR per subband. Taps and the previous subband samples
       are in flops, and the FIR reads the tap registers directly.
   * - lane_nlms
     - Tap update from the error word and the record, by multiply, shift and
       step size, then the tap write. It also carries the tap accesses from
       the register interface.
   * - lane_ctrl
     - Sample counting from the frame mark, block holding, the ``blk_*``
       handshake, the up state, status pulses, record formation and the
       ``hist_*`` transfer.

Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Function
   * - top_ahb
     - AHB-Lite slave on hclk, the register file, and the request and
       acknowledge handshake into core_clk.
   * - top_sched
     - Keeps the block number with its lap bit and starts each block in every
       joined lane in one cycle. It also keeps the block count that places
       the lap windows of both stores.
   * - top_combine
     - Adder tree of the started lanes' outputs and the local-sum store with
       its valid flop per block.
   * - top_chain
     - The sum_in receiver, the five-stage path from the west edge to the east
       edge, the local-term prefetch, the sum_out sender and both role bits.
   * - top_hist
     - The history stores of the eight lanes with a valid flop per lane and
       slot, the err_in receiver, the head-record prefetch, the dispatch to the
       lanes and the err_out sender.
   * - top_synth
     - Synthesis bank at the chain end. 16-point IFFT, polyphase synthesis and
       its delay line in the 128x64.

Every SRAM is behind a wrapper (``ulc_sram_2048x39``, ``ulc_sram_256x128``,
``ulc_sram_128x64``), every clock gate is ``ulc_clock_gate`` around the ICGx1
cell, and every synchronizer is ``ulc_sync`` or ``ulc_reset_sync``.

Lane up state
=============

A lane is up when its converter domain is out of reset, its write pointer has
moved within the last 16 core cycles, its buffer has not overflowed, and it has
seen a frame mark since it last went down. The buffer overflows when a sample
arrives while all 16 entries are full, and that sample is lost. A ``blk_skip``
from the scheduler also takes the lane down, and so does a frame mark at any
sample count other than 0 while the lane is up. A missing mark at sample 0 is
tolerated, and the count simply wraps. A lane that goes down clears its delay
line and its previous subband samples to zero and keeps its taps. It comes up
again at the next frame mark, so its first block is block 0 and the samples
before the mark count as zero.

Every ``blk_start`` runs a pass. The clear after a drop waits 3 cycles and
then for any pass in flight, so a block that the scheduler started before it
saw the drop completes with the data that the lane held.

The capture side starts a sample at every frame mark. It writes nothing when
the strobe pattern breaks (no strobe on transfer 0, or a strobe on transfer 2
of a sample), and starts again at the next frame mark, so the lane goes down by
the write pointer rule.

A lane holds a complete block (``blk_ready``) until it is started, and stops
taking samples from the elastic buffer while it holds one and while the filter
reads its delay line for 16 cycles. It is ready again 24 cycles after a start
at the earliest. The rule for how soon it must be started is in section
Elastic buffer.

Block scheduling
================

The scheduler keeps a joined set of lanes. A lane joins at a block 0 and leaves
when it goes down, when its ``lane_en`` bit is cleared or when it is skipped.
The rules are:

- Before block 0, the scheduler waits until every up, enabled lane is ready. A
  lane ready with ``blk_first`` joins, and a lane ready without it gets
  ``blk_skip``.
- Before any other block, it waits until every joined lane is ready. A joined
  lane that shows ``blk_first`` gets ``blk_skip`` and leaves.
- A lane that stops goes down within 16 cycles by the up rule, so no wait lasts
  longer.
- The scheduler then pulses ``blk_start`` to all joined lanes in one cycle,
  with ``blk_update`` when the block number is a multiple of 8, and records
  the started set for the adder tree.
- With no lane joined, the next block is block 0 of the lap after that of the
  last started block (lap 0 after a reset), and the rule for block 0 applies.
  At least one lane must be ready with ``blk_first``.
- The scheduler reads the lanes' status through a boundary register, so it
  ignores the ``blk_ready`` of a lane that it has started until it has seen
  that ``blk_ready`` low.

A lane that comes up at a frame mark is therefore waited for only from the next
block 0, which is about 30 cycles later because the mark arrives at the same
sample in every lane. A lane that is up but not joined is neither started nor
waited for. It holds its block, overflows and goes down. The sticky status bits
of a lane whose ``lane_en`` bit is clear are not set. Clearing a ``lane_en`` bit
takes the lane out from the next block, and setting it lets the lane join at
the next block 0.

Lane enables
------------

From release 1.2 ``lane_en`` resets to 0x00, so no lane takes part in a sum,
an update or a sticky event after a core reset until software sets its bit. A
lane whose converter tile is still training when the core reset ends therefore
adds nothing to the chain. In release 1.1 it reset to 0xFF, and every lane
joined by itself at the first block 0 after its frame mark.

A lane whose bit is clear still comes up at every frame mark, and ``STATUS``
shows it up. It holds block 0, which is complete about 40 cycles after the
mark, is neither started nor waited for, and overflows its buffer about 75
cycles later. It goes down about 110 ns after the mark and stays down until
the next one. While no lane is enabled no block starts, so no local sum and no
record is written, ``STATUS`` keeps the last started block (0 after a core
reset), and no error updates a tap.

Setting a bit lets the lane join at the next block 0 that is started while
the lane holds it. The bit can come at four points:

- While the lane is down. The lane joins at the block 0 after its next mark,
  and no sticky bit is set. A bit that takes effect 150 ns or more after the
  mark always finds the lane down.
- While the lane holds block 0 and the scheduler still waits for the joined
  lanes to be ready with it. The lane joins at once.
- While the lane holds a block 0 that the joined lanes have already started.
  The lane is not started, overflows and goes down, now with its sticky
  overflow bit, and with its drop bit if the bit took effect before the drop.
  It joins at the block 0 after the next mark.
- While the lane holds block 0 and no lane is joined (the boot case, when
  software enables the first lanes after a core reset). The scheduler starts
  the block at once, however long the lane has held it. A start up to 42
  cycles after the scheduler's 7, the lane's tolerance of section Elastic
  buffer, is absorbed, and the lane joins at once. A later start is an
  accepted overflow. The buffer overflows, from 43 cycles at the worst phase
  of the converter clock and from 44 at every phase, and the lane goes down
  with its sticky overflow and drop bits. It joins at the block 0 after its
  next frame mark, as in the case above.

A change of every bit in one CTRL write acts on all lanes in the same cycle.

Joined status
-------------

From release 1.4 ``STATUS`` bit 21 ("lanes joined") tells software when the
lanes that it enabled have joined. In release 1.3 and earlier the bit read 0,
and software waited one frame after it enabled lanes before it read
``STATUS``.

The bit is a core_clk register in top_ahb. At every edge it takes
``(joined == lane_en) && (lane_en != 0)``, where ``joined`` is the scheduler's
set of lanes that are in step, up and enabled, so it follows the join state
one cycle late. A lane's bit of ``joined`` rises in the cycle of the
``blk_start`` of the block 0 at which the lane joins. It falls in the cycle in
which the scheduler's boundary register shows the lane down, in the cycle of
a ``blk_skip`` to the lane, and in the cycle in which its ``lane_en`` bit
clears. Bit 21 therefore reads 0 while any enabled lane is down or has not
joined yet. After a converter reset of one enabled lane, for instance, it
reads 0 until that lane rejoins at the block 0 after its next frame mark.
Clearing the ``lane_en`` bit of a lane that has not joined makes ``joined``
equal ``lane_en`` again, so bit 21 reads 1 from the next cycle if the other
enabled lanes have joined. With no bit set it reads 0.

The core reset clears the bit together with ``lane_en``. ``hresetn`` does not
reach it, because it sits on the core side, and it keeps following the join
state through a bus reset. It reaches hclk with the read data of the register
handshake, so it adds no crossing.

Software polls bit 21 after it sets ``lane_en`` and takes the bit as set only
when two reads that start at least 50 ns apart both return 1. ``STATUS`` bits
7:0 cannot tell it that a lane has joined, because a lane shows up there for
about 110 ns at each frame mark while it holds block 0 without joining, and
the frame mark cannot be seen from the bus. A single read of bit 21 is not
enough either, because of the boot case beyond the tolerance. There every
enabled lane joins at the late start, bit 21 rises, and the lanes that
overflow leave again soon after:

#. A start H cycles beyond the scheduler's 7 reaches the lane 10 + f + H
   cycles after the write of the held block's last sample (section
   Late-start tolerance).
#. The 17th sample after that one is refused 17 x 4.3233 = 73.5 cycles after
   it, so the overflow comes 63.5 - f - H cycles after the start. The lanes
   started latest overflow first.
#. The refusal reaches bit 21 about six cycles later, through the overflow's
   synchronizer, the lane's up state, the scheduler's boundary register and
   the bit's own register.
#. Bit 21 rose one cycle after the start, so it reads 1 for about
   68.5 - f - H cycles. For H from 49 down to 43, which overflows only for f
   above 0.17, that is 19 to 25 cycles, at most about 24 ns.

Bit 21 then reads 0 until the lanes that overflowed rejoin at the block 0
after their next frame mark, about a frame later. The core side captures
each read two to three core cycles after its request toggles on hclk, so two
reads that start 50 ns apart are captured at least 49 ns apart. Both can
return 1 only when the lanes stay joined, never from one such pulse.

Chain and roles
===============

The chain has two independent role bits, ``first`` and ``last``. A one-node
chain sets both.

Without ``first``, the node forwards each sum_in burst received in sync to
sum_out in exactly five cycles, adding the local sum of the same block. A burst
whose local sum is missing passes with a zero local term and sets a sticky bit.
A local sum is missing when its block's valid flop is clear, when the stored
lap bit differs from the expected one, or when it was not yet stored when the
burst arrived.

With ``first`` in effect, sum_in is ignored and the node sends its own local
sums. The burst of block n starts when the local sums of block n+1 begin to be
written. Every downstream node has then stored its own block n, because all
nodes take the same time from the converter pins to the local-sum store. Own
bursts never overlap, because blocks start at least 24 cycles apart. The sum_in
receiver keeps track of sync while ``first`` is in effect.

A change of ``first`` takes effect when the local sums of the next block 0
begin to be written, or at once while no lane is joined. When ``first`` comes
into effect, sum_in bursts that begin from then on are no longer forwarded, and
the own bursts start with block 0. When it goes out of effect, the own burst of
block 255 is not sent, and forwarding starts with the next flagged sum_in burst
that begins after that point. A burst that is being sent always completes.

A change of ``last`` takes effect at the first word of the next flagged burst
on sum_out, or at once while the sum_out sender is out of sync. The synthesis
then starts, or stops before that burst.

While no lane is joined, as after a core reset until software sets
``lane_en``, the node still follows its role:

- Without ``first`` it forwards every sum_in burst received in sync with a
  zero local term, so sum_out equals sum_in five cycles later, and each burst
  sets the sticky bit "local sum missing". A zero local term cannot saturate
  the sum.
- With ``first`` it sends nothing, because no block starts, and a chain whose
  first node has no lane enabled carries no sums at all.
- With ``last`` and without ``first``, the chain end runs the synthesis on the
  forwarded sums, which are the upstream sums alone. With both bits, as in a
  one-node chain, ``syn_out`` stays silent.

Every node forwards the error stream whatever its lanes, and no lane bit of
STICKY rises while its ``lane_en`` bit is clear.

Error dispatch and history
==========================

After the FIR pass of an update block, each lane sends its 16 records on
``hist_data``, 32 bits a cycle. The top writes them into that lane's history
store in the slot of the update block. The record of subband m holds the FIR
inputs x0 = xs_n[m] and x1 = xs_(n-1)[m], rounded to 14 bits, and the
normalization shift computed from their power. The shift is computed when the
record is made, so no logarithm lies on the error path.

The err_in receiver counts error bursts from the frame flag. For each lane the
head word of the next expected burst's slot (subbands 0 and 1) is read before
the burst arrives, and the following words are read one per two subbands while
the burst is dispatched, so no SRAM read lies on the error path. The dispatch
drives one shared error bus (``err_valid``, ``err_sub``, ``err_i``,
``err_q``) to all lanes, and to each lane its own record on ``upd_rec`` with
``upd_valid``. ``upd_valid`` is low for a lane that is not joined, when
adaptation is off, and when the lane's slot is not valid or holds the records
of another lap (section History store). The slot is checked at the first word
of each burst, and a joined lane whose slot is clear or of another lap while
adaptation is on sets the sticky bit "update skipped". The first error burst
after a realignment is forwarded but not used for updates, because its head
record was not prefetched. That alone does not set "update skipped".

Every burst received in sync frees its slot in every lane as its first word is
dispatched, also while adaptation is off. With ``adapt_en`` clear the taps keep
their values.

Each lane applies the error to both taps of the subband. It reads the taps,
adds the saturated update and writes them back in one cycle, so two updates of
one subband may come in consecutive cycles and each one starts from the result
of the previous one.

The err_out sender forwards every err_in burst received in sync to the west
edge in exactly five cycles, whatever the role bits and the adaptation enable.

Synthesis
=========

With ``last`` in effect, top_synth takes this node's own sum_out words, one
burst per block. It applies the phase correction and the 16-point inverse DFT,
and computes eight output samples per block in direct form from the newest
2 x TAPS blocks.

A burst is kept only when its 16 words come in 16 consecutive cycles from its
first word. A gap, a restart, ``last`` going out of effect or a new first word
inside the burst drops the words taken so far, and that block gives no output.

The synthesis starts a new run, in which the terms of earlier blocks are zero:

- at reset, and with the first burst after ``last`` comes into effect
- at a flagged block 0 on sum_out that does not follow block 255 of a sum_out
  stream that stayed in sync, which covers every resync and realignment of the
  sum_in receiver while ``first`` is not in effect
- at a burst whose block does not follow the last block kept
- when more than 256 cycles pass between the last word of one burst and the
  first word of the next, so first words 273 or more cycles apart

With ``first`` in effect a realignment of the sum_in receiver does not touch
sum_out, so it does not restart the synthesis.

The first sample of a block appears on ``syn_out`` 33 cycles after the last
word of its sum_out burst when the synthesis is idle, and the other seven
follow every 4 cycles. The engine takes 32 cycles per block, and a block that
finds it busy waits in one of three block slots. Counting the kept bursts in
order, burst k is kept when its first word comes at least 32 (k - j) - 43
cycles after that of every kept burst j <= k - 3. Otherwise it is dropped, and
the next burst starts a new run. Three bursts back to back are therefore kept
and a fourth is dropped. Any steady spacing of 32 cycles or more keeps every
burst, and so does any spacing of at least 24 cycles that averages at least 32
over every four bursts. A steady spacing of 31 cycles drops blocks.

The bursts of a chain follow the block starts of its first node. They average
34.587 cycles and catch up after a hold at 24 cycles a block. Within the hold
bound of section Elastic buffer that takes at most four blocks, which the rule
above keeps.


*********
Latencies
*********

Edges are counted as in the tables below. A word that you drive in cycle 0 is
captured at edge E1, and a register clocked at edge Ek drives its output in
cycle k.

Upstream sum to downstream sum
==============================

The path is five registers across the full width of the die, about 144 um
apart.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Place
     - Register
   * - E1
     - West edge
     - ``sum_in_*`` input register. The receiver counts the word.
   * - E2
     - North band, west
     - Transport register. The local term of the word leaves the prefetch
       FIFO.
   * - E3
     - North band above the keep-out
     - ``sat21(sum_in + L)`` per component. L is zero when the local sum is
       missing. With ``first`` in effect the register takes L alone.
   * - E4
     - North band, east
     - Transport register.
   * - E5
     - East edge
     - ``sum_out_*`` output register.

A word on sum_in in cycle 0 is on sum_out in cycle 5. The err_out path has the
same five registers from the east edge to the west edge, and shares E1 and E2
with the dispatch path.

Error to taps in use
====================

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Place
     - Register
   * - E1
     - East edge
     - ``err_in_*`` input register. The receiver counts the word.
   * - E2
     - North band, east
     - Transport register.
   * - E3
     - Spine
     - Dispatch. The error word, its subband, and for each lane the prefetched
       record and ``upd_valid``.
   * - E4
     - North band above the spine
     - First fanout register.
   * - E5
     - North band, one per lane group
     - Second fanout register, driving ``err_*`` and ``upd_*`` at the lane
       pins.
   * - E6
     - Lane, at its north pins
     - Lane input register in lane_nlms, for the error word and the record.
   * - E7
     - Lane
     - Products of e and conj(xr) for both taps.
   * - E8
     - Lane
     - Sums of the products, shifted by s (normalization and step size).
   * - E9
     - Lane
     - Rounding and ``sat18(w + d)``, written into the tap registers. The tap
       read, the add and the write take one cycle.
   * - E10
     - Lane
     - The FIR's operand register takes the new taps.

A tap is therefore in use 10 cycles after you drive its error word on err_in,
within the bound of 12.

Lane pass
=========

``blk_start`` starts the pass in the same cycle (``pass_start``). The first
subband word leaves the lane LANE_SUB_LATENCY = 26 cycles later: 3 cycles in
lane_pfb to its first output, 20 in lane_fft and 3 in lane_fir. lane_fft takes
a new block 19 cycles after the previous one, and passes come at least 24
cycles apart.

Store timing
============

The interface specification states when a burst finds its local sums and when
an error finds its records. Those windows rest on two bounds that the design
meets while no lane goes down. Both are counted from the last transfer of
sample 8n+7 at the pins of the latest up lane:

- The sixteenth local sum of block n is stored no later than
  LANE_SUB_LATENCY + 56 core cycles after it.
- The records of update block n are stored and their slot valid no earlier than
  60 and no later than LANE_SUB_LATENCY + 96 core cycles after it.

LANE_SUB_LATENCY is given in section Lane pass. The first bound covers the
capture and pointer synchronization (6 cycles), the wait for the slowest lane
and the start (4), the 16 subband words, the adder tree (4), the write buffer
(4) and the valid flop, with about 20 cycles to spare. The second adds record
formation and the 32-word transfer, which the lane ends within the bound that
the interface specification gives in section Outputs and records. The earliest
store follows from the shortest capture and start (3 cycles), the first record
word 24 cycles after the start, 32 words back to back and the eighth SRAM write
with its valid flop (2).


********
Memories
********

Every SRAM is single-ported, with one access a cycle. Read data is valid in the
cycle after the access.

.. list-table::
   :header-rows: 1
   :widths: 17 17 13 53

   * - Instance
     - Macro
     - Size (um)
     - Use and address
   * - ``u_lsum0``, ``u_lsum1``
     - fakeram7_2048x39
     - 20.33 x 166.6
     - Local sums, even subbands in ``u_lsum0`` and odd in ``u_lsum1``, at
       word (block mod 256) x 8 + subband / 2. Word = {lap, Q[18:0], I[18:0]}.
   * - ``u_hist0`` to ``u_hist7``
     - fakeram_256x128
     - 16.72 x 84.0
     - Records of one lane at word (update block / 8 mod 32) x 8 + subband / 2.
       The even subband's record is in bits 63:0 and the odd one's in 127:64.
       Bit 63, which the record leaves at zero, holds the lap of the update
       block.
   * - ``u_syn``
     - fakeram7_128x64
     - 16.72 x 21.6
     - Synthesis delay line. Word (p mod 8) x 8 + q holds v_p[15-q] in bits
       63:32 and v_(p-1)[7-q] in bits 31:0, with p counting the blocks that
       the synthesis has processed since reset. Words 64 to 127 are unused.

Local-sum store
===============

Over both banks the store takes 16 writes and 16 reads per block, so each bank
is busy for 16 of 34.587 cycles. The 4,096 words hold one frame, 8.33 us.
Writes wait in a buffer of four entries and reads have priority. Both streams
alternate between the banks, so a write that meets a read on its bank waits one
cycle and then runs out of phase with the reads. The read stream is the
prefetch of the local terms of the next expected sum_in burst, or with
``first`` in effect the own burst. The prefetch reads the 16 terms of the
next expected block into a FIFO, one a cycle, as soon as that block's valid
flop is set, and stage E2 of the chain takes them from there. The prefetch
follows the receiver's count, so the first burst after a realignment finds no
terms and passes with a zero local term.

One valid flop per block records that the slot holds a complete block. It is
cleared when the first sum of a new block for the slot enters the write buffer,
and set when both banks have stored their last word of that block. It is
cleared again when the slot's upstream
burst passes, at core reset, and for every block once one frame (8,855
cycles) has passed with no lane joined. A burst never reads a half-written
block, and no block is used twice.

The lap bit is checked against the expected lap of the burst. The scheduler
keeps a 9-bit block count w for both stores. While a lane is joined, w is the
number of the last started block. While none is, w goes on at the block rate,
one step for every 8,855/256 core cycles without a joined lane since the last
start, with the fraction carried, and the next start sets it again. With b the burst's block number, the
expected 9-bit number B is the one with B mod 256 = b in the window from w - 254
to w + 1 (modulo 512). The burst uses its slot only when the valid flop is set
and the stored lap equals bit 8 of B. A burst up to 254 blocks (8.27 us) late
is therefore paired, one that comes before its local block was started finds
an older lap, and one of a later frame never finds an earlier frame's sums.
The oldest of the 256 stored blocks, w - 255, is not in the window, because
its number stands for block w + 1.

History store
=============

Each lane's store takes 8 writes per update block (four ``hist_data`` words
make one SRAM word) and 8 reads per error burst, the head word among them. Its
512 records cover 32 update blocks, 8.33 us. The window below pairs a burst
for 255 blocks after its update block, which holds the 8 us error delay with
the record latency added. During a burst, reads take every other cycle at
most, so a write that meets a read waits one cycle in the assembly register.
The read of the next slot's head word takes a cycle that neither uses, and it
fits in the free cycles of the previous burst, so bursts may come back to back.

The records of a lane are written into the slot of the last update block that
the lane was started with. Record words that come while no such set is pending
are ignored, and a new update start abandons a set that is still incomplete,
so that slot stays clear.

One valid flop per lane and slot records that the slot holds a complete set of
records. It is cleared when the first word of a new set is written and set when
the eighth is written. It is cleared again when the slot's error burst is
dispatched, when the lane goes down and at core reset. A set that is being
written when the lane goes down still sets its flop when complete, because its
block was started before.

The store writes bit 8 of the set's update block into bit 63 of each SRAM word,
where the record has a zero, and clears that bit again on the way to the lane.
An error burst of slot k expects the update block U with U mod 256 = 8k in the
window from w - 254 to w + 1 (modulo 512), with w the block count of section
Local-sum store. A lane uses the slot only when its valid flop is set and the
lap in the prefetched head word equals bit 8 of U. The window's top is the
block after w, so a burst that comes after block U - 1 was started but before
its own records are stored finds the set of a frame earlier and is skipped,
and one that comes before block U - 1 is started is taken for U - 256. A
burst is paired until block U + 255 is started.

Synthesis delay line
====================

Output q of block n uses v_(n-l)[15-q] for even l and v_(n-l)[7-q] for odd l,
with l from 0 to 2 x TAPS - 1. The two terms with l and l+1 (l even) share one
word, so each output needs TAPS words. The first K word pairs of every output
come from registers and the other TAPS - K from the SRAM:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - TAPS
     - 3
     - 4
     - 5
     - 6
   * - Word pairs from registers (K)
     - 1
     - 1
     - 2
     - 3
   * - Blocks held in registers
     - 1.5
     - 1.5
     - 3.5
     - 5.5
   * - SRAM accesses per block
     - 24
     - 32
     - 32
     - 32

The registers hold the newest block in its slot and the older halves that the
first K pairs and the next SRAM write need. A block makes 8 writes and
8 x (TAPS - K) reads, within the budget of 33. The architecture planned 1, 2, 4
and 6 blocks. One block cannot be built at TAPS 3, because the word written for
block n also holds v_(n-1)[7-q], and the other settings keep half a block fewer
for the same access count.

Every SRAM has a typical-only Liberty view, so its timing carries a derate of
10% and every figure that rests on it is an estimate.


**********
Arithmetic
**********

All values are two's complement. A complex value is packed as {Q, I} with I in
the low half. The model, the RTL and the testbench follow these rules bit for
bit. Two functions are used::

   rnd(v, s)  = (v + 2**(s-1)) >> s          for s >= 1, arithmetic shift
   satN(v)    = min(max(v, -2**(N-1)), 2**(N-1) - 1)

Products and sums are exact until a rounding or saturation names the width.

Prototype
=========

The prototype has L = 16 x TAPS coefficients of 16 bits::

   h_real[i] = numpy.sinc((i - (L-1)/2) / c) * numpy.kaiser(L, beta)[i]
   h[i]      = round(32767 * h_real[i] / max(h_real))

   (c, beta) = (13, 4) at TAPS 3, (13, 6) at TAPS 4,
               (14, 4) at TAPS 5, (14, 6) at TAPS 6

The integer tables are generated once into the package ``ulc_proto_pkg`` by
``model/gen_proto.py``, which is committed with it. Round half to even is used
there. These choices give 38 to 47 dB of reconstruction SNR through analysis
and synthesis.

Analysis bank
=============

x[s] are the samples of one lane, counted from its frame mark. Samples before
the lane came up are zero. For block n and k = 0 to 15, separately for I and
Q::

   u[k] = sat16(rnd(sum(h[k + 16 t] * x[8 n + 7 - k - 16 t] for t in 0 .. TAPS-1), 13))

The 16-point DFT X[m] = sum_k u[k] W^(k m), with W = exp(-j 2 pi / 16), is
computed as 4 x 4::

   A[n2][k1] = sum(u[4 n1 + n2] * (-j)**(n1 k1) for n1 in 0..3)          exact
   B[n2][k1] = A[n2][k1]                         if n2 * k1 == 0
             = cmul_rnd(A[n2][k1], T[n2 * k1])   otherwise
   X[k1 + 4 k2] = sum(B[n2][k1] * (-j)**(n2 k2) for n2 in 0..3)           exact

   T[p] = (round(16384 cos(2 pi p / 16)), round(-16384 sin(2 pi p / 16)))   (I, Q)
   cmul_rnd(a, t).re = rnd(a.re t.re - a.im t.im, 14)
   cmul_rnd(a, t).im = rnd(a.re t.im + a.im t.re, 14)

The phase correction negates X[m] when m is odd and the block number n is odd.
The subband sample is::

   xs_n[m] = sat16(rnd(X[m], 3))          per component

FIR and lane output
===================

For subband m of block n, with taps w0[m] and w1[m]::

   y   = w0[m] * xs_n[m] + w1[m] * xs_(n-1)[m]      complex, exact
   sub = sat16(rnd(y, 14))                          per component

xs_(n-1) is zero for the first block after the lane came up. The taps reset to
w0 = 16384 + 0j and w1 = 0.

History record
==============

For update block n and subband m, with x0 = xs_n[m] and x1 = xs_(n-1)[m]::

   xr    = sat14(rnd(x, 2))                          per component, for x0 and x1
   P     = x0r.i**2 + x0r.q**2 + x1r.i**2 + x1r.q**2
   shift = floor(log2(P)) if P >= 1 else 0          range 0 to 28

The 64-bit record is [13:0] x0r.i, [27:14] x0r.q, [41:28] x1r.i,
[55:42] x1r.q, [60:56] shift and [63:61] zero.

NLMS update
===========

The error e of update block n and subband m is the desired signal less the
chain sum at the chain end, in LSBs of the chain sum, saturated to 15 bits by
the node that forms it. With the record r of that block and subband and the
step field (0 to 15), for tap i = 0 and 1::

   p_i.re = e.re * xr_i.re + e.im * xr_i.im          p_i = e * conj(xr_i)
   p_i.im = e.im * xr_i.re - e.re * xr_i.im
   s      = r.shift + step - 12
   d_i    = p_i << (-s)   if s <= 0
          = rnd(p_i, s)   if s > 0                   per component
   w_i    = sat18(w_i + d_i)                         per component

The step size is mu = 2^-step, so the reset value of 13 gives 2^-13. The stable
step against chain length and error delay is given in section Model studies.
With ``adapt_en`` clear no tap changes, and the history slots are still freed
as each error burst is dispatched.

Local sum and chain
===================

The local sum of a block is the exact 19-bit sum of ``sub`` over the lanes
started for that block. Lanes not started add zero. Per component::

   sum_out = sat21(sum_in + L)         first not in effect
   sum_out = L, sign-extended          first in effect

L is zero for a burst whose local sum is missing. Any saturated component sets
the sticky chain saturation bit.

Synthesis
=========

For block n of chain sums Y[m] (21 bits)::

   Y'[m] = -Y[m] if (m odd and n odd) else Y[m]

The inverse DFT V[k] = sum_m Y'[m] W^(-k m) uses the same 4 x 4 structure, with
input index m = 4 n1 + n2 and output index k = k1 + 4 k2, with (+j) in place of
(-j) and conj(T[p]) in place of T[p], and with the twiddle products rounded by
rnd(., 14). Then::

   v[k] = sat16(rnd(V[k], 5))                            per component

   syn[8 n + q] = sat16(rnd(sum(h[8 (2 TAPS - 1 - l) + 7 - q] * v_(n-l)[(15 - q + 8 l) mod 16]
                                for l in 0 .. 2 TAPS - 1), 15))      q = 0 .. 7

The samples leave in order, q = 0 first. Terms of blocks before the synthesis
started or restarted are zero. A saturation in v or in the output sets the
sticky synthesis saturation bit.


********
Clocking
********

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 44

   * - Clock
     - Source port
     - Period
     - Domain
   * - core_clk
     - ``core_clk``
     - 941.176 ps
     - All processing, the SRAMs, the chain ports and the lane interfaces
   * - rx0_clk to rx7_clk
     - ``rxN_clk``, ``rx_clk`` in the lane
     - 2034.505 ps, both edges
     - Capture and the write side of one lane's elastic buffer
   * - hclk
     - ``hclk``
     - 4 ns
     - AHB slave and register file
   * - scan_clk
     - Every clock port at once
     - 10 ns
     - Scan shift only

All clocks are asynchronous to one another in the functional mode. There are no
generated or divided clocks. Lower rates use enables.

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Crossing
     - Direction
     - Method
   * - Elastic buffer, one per lane
     - rx_clk to core_clk
     - Gray write pointer through ``ulc_sync`` to the read side and Gray read
       pointer back to the write side. An entry is read only after the
       pointer that covers it has been synchronized.
   * - Register handshake
     - hclk to core_clk and back
     - Request toggle with held address and data, acknowledge toggle with held
       read data, and the core side's armed flag, each through ``ulc_sync``.
       A reset of the core side drops armed a cycle before it clears the
       acknowledge, and hclk takes an acknowledge only while it sees armed,
       so a reset never passes for an answer. The core side takes the
       stretched core reset, so armed stays low for at least 16 core cycles
       and hclk sees every legal core reset.
   * - Core reset state
     - core_clk to hclk
     - The stretched core reset through a reset synchronizer on hclk, which
       makes core-register accesses end with ERROR.
   * - Resets
     - Every domain to the domains that share its crossings
     - ``ulc_reset_sync`` in the receiving domain.

Every crossing path is bounded by ``set_max_delay`` of one core period, so the
bits of a Gray pointer arrive within one core cycle of one another and a
synchronized pointer moves by one code at most per cycle. An RTL assertion
checks that.

Clock trees
===========

The core_clk tree enters at the north edge above the spine. It balances the
top's registers and SRAMs against the lanes' own insertion, to at most 590 ps
at every flop and at most 100 ps of skew across the lanes and the top. The
insertion budget matches the link logic of the neighbouring nodes.

Each converter clock drives a short tree inside its lane. Its capture flops are
balanced within 20 ps, and its whole domain within 80 ps. Insertion is limited
to 350 ps from the top's ``rxN_clk`` port and planned at 150 to 250 ps, because
hold at the capture flops is lost near 330 ps at the slow corner (section Sizes
and margins). The data delay spread across the lane's seven converter inputs is
at most 40 ps, so the data paths from the south pins to the capture flops are
kept equal and short.

SRAM clock branches
-------------------

The 11 SRAM clock pins are not sinks of the register tree. Each SRAM has a
branch of its own: a branch buffer beside the driver of a register tree net, the
wire to the SRAM, delay cells, and a driver beside the SRAM's pin edge. No SRAM
pin loads a register net, so the register tree is balanced on flops alone. The
branch leaves at the lowest net above the SRAM's nearest leaf from which it can
still meet the planned lead, so that it shares as much of the trunk as it can
with the registers beside the SRAM, and the delay cells then set the lead. The
lead is measured over the mean core register.

The lead is set by hold at the SRAM inputs against setup at them. The history
SRAMs' write data come from staging flops that sit on gated leaves, about
45 ps ahead of the mean core register at FF, through one inverter. At FF an
SRAM input needs its 50 ps hold time, 8 ps of uncertainty and the 10 ps margin
against about 44 ps of clock to output and 16 ps of inverter. The unshared
parts of the two clock paths are about 80 ps each at FF, so 5% OCV on both
costs about 8 ps. The SRAM must therefore lead the staging flops by about
16 ps at FF, or lead the mean register by about 62 ps at FF, which is about
100 ps at SS, since the tree's delays at SS are 1.66 times those at FF. A
branch from the root would share nothing with the flops, and OCV would then
cost about 23 ps at FF.

The lead costs setup at the SRAM inputs one for one. With a lead of 88 ps at
SS, the worst input of ``u_hist6`` had -39.6 ps of setup before repair at the
tree stage, against 76 ps or more at the other history SRAMs. The planned
lead is therefore 90 ps at SS, about 10 ps short of the write data's need,
which one hold buffer on some write data bits makes up. The read paths gain
setup from the lead and lose hold by it, and the SRAMs' 218 ps of clock to
output covers that loss. The SRAM figures rest on the SRAMs' typical view and
are estimates.

The tree stage reports each SRAM's branch, its lead against the plan, and the
worst hold at its inputs at FF and setup at SS before repair. The realized
leads on the extracted top are listed in the recovery record.


******
Resets
******

Each domain has its own reset port, and each level that uses a reset has its
own ``ulc_reset_sync`` for it. Flops take a synchronous reset from that
synchronizer, because no ASAP7 scan flop has an asynchronous one, so the clock
must run during a reset. In ``test_mode`` the synchronizers pass the port
through.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Port
     - Minimum width
     - What it resets
   * - ``core_rst_n``
     - 3 core cycles
     - Every core_clk flop in the top and the lanes: scheduler, receivers and
       senders, valid flops, taps, delay lines, core registers. ``lane_en``
       returns to 0x00, so no lane joins until software sets it (section
       Block scheduling). The SRAM
       contents stay, and the valid flops make them unused. Through a
       stretched copy it also resets the lanes' converter side, including
       the write side of every elastic buffer, and the hclk side of the
       handshake.
   * - ``hresetn``
     - 2 hclk cycles
     - The AHB slave, SCRATCH and the hclk side of the handshake, and through
       a core synchronizer the core side of the handshake. Core registers and
       processing are not touched.
   * - ``rxN_rst_n``
     - 2 rx_clk cycles
     - Lane N's capture and the write side of its elastic buffer, and through
       a core synchronizer the read side. The lane goes down and rejoins at
       the next frame mark.

A ``ulc_reset_sync`` samples its port through three flops. With a stretch of
S cycles its output stays low for at least S cycles from the start of the
reset, while a longer reset is released three cycles after the port. Each
reset port goes through its own synchronizer into every clock domain that it
resets:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Synchronizer
     - Input
     - Stretch
   * - Top, core logic
     - ``core_rst_n``
     - None
   * - Top, copy for the lanes, hclk and the handshake
     - ``core_rst_n``
     - 16 core cycles
   * - Top, hclk side
     - The stretched core copy, and ``hresetn`` through its own synchronizer
     - None
   * - Top, core side of the handshake
     - ``hresetn``, together with the stretched core copy
     - None
   * - Lane, converter side
     - ``rxN_rst_n`` and the top's stretched core copy, each through its own
       synchronizer
     - 8 converter cycles each
   * - Lane, core side
     - The top's stretched core copy, and ``rxN_rst_n`` for the read side of
       the elastic buffer, each through its own synchronizer
     - 16 core cycles each

Both sides of every crossing therefore reset on either domain's reset. The
converter side of a lane stays in reset for at least 8 converter cycles and
its core side for at least 16 core cycles, so each side is held until the
other side's pointer has settled. After a reset the read side of an elastic
buffer takes the synchronized write pointer as its own, so the buffer restarts
empty even when the other side did not see the reset (a stopped converter
clock). The core reset is stretched for the other domains because a pulse of
three core cycles can fall between two hclk edges. Sixteen core cycles
(15.1 ns) cover three hclk edges and seven converter clock edges. The top's
own core logic takes the unstretched copy, so the lanes and the handshake
leave reset a few cycles after it. The port-level outcome of each reset is in
the interface specification, section Resets.


**************
Modes and scan
**************

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Settings
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0. All clocks as in section Clocking.
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1. The tester drives the 100 MHz scan
       clock on every clock port, and the constraints define one clock
       ``scan_clk`` on all of them.

The design has full scan with the ASAP7 scan flops and clock gating with
``ulc_clock_gate``, whose test enable is ``scan_en``. There is one chain per
clock domain and no chain joins two domains, because nothing bounds the
arrival of the scan clock at the converter ports against that at ``core_clk``
in the chip. No chain ends on the first stage of a synchronizer. In the RTL the
scan outputs are tied low, and the chains are stitched in the netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain (``scan_in`` / ``scan_out`` bit)
     - Flops
   * - 2k, for lane k
     - Lane k's rx_clk domain
   * - 2k + 1, for lane k
     - Lane k's core_clk domain
   * - 16
     - The top's core_clk domain
   * - 17
     - The top's hclk domain

The chains are unbalanced, since each follows its domain's flop count. The
longest sets the shift time.

The converter-domain chain of each lane mixes the seven falling-edge capture
flops of lane_rx with rising-edge flops. The falling-edge flops are stitched
first, next to ``scan_in``, and the rising-edge flops after them, so no
lockup latch is needed. The scan clock rises at the start of each tester
cycle and falls in its middle, so a falling-edge flop launches its bit half a
cycle before the rising-edge flop behind it captures it, and every flop holds
its own bit. The opposite order would let a falling-edge flop capture in the
same cycle the bit that the rising-edge flop before it has just taken.


*********
Floorplan
*********

The die is 574.776 x 241.920 um, an outline of 2.376:1. The eight lanes stand
in one row on the south edge, lanes 0 to 3 west of the spine and 4 to 7 east
of it. The spine between lanes 3 and 4 holds the 11 SRAMs and most of the
top's logic, and the north band runs across the die above the lanes. Section
Sizes and margins derives every size. The figures here are those of the top's
floorplan run of record, run top-place-3 (run record "Top floorplan for the
206 um lane").

The floorplan script computes the outline from the netlist and from the lane's
abstract, and it finds the lanes and the SRAMs by instance name. A change of
TAPS or of the RTL therefore moves the outline with it. Utilization at a level
is the area of its standard cells and SRAMs over its own core area, which for
the top is the die's core less the lane footprints and the keep-out.

.. image:: images/ulc_top.png
   :width: 100%

The routed top of run make-signoff-4, release 1.3 (``make
top-final-picture``), north up, without its supply nets. The keep-out is the
dark square at the foot of the spine, under the two local-sum stores.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Region
     - Place
     - Contents
   * - Keep-out
     - 40 x 30 um at the middle of the south edge, widened to whole sites
       (x = 267.354 to 307.422 um)
     - The chip's process monitor. No cells and no top routing below M7. The
       local-sum stores stand on its north edge.
   * - Lanes
     - 52.056 x 207.090 um each, R0, at y = 4.05 um with a pitch of
       55.296 um (gaps of 3.24 um). Lane 0 starts at x = 0.864 um and lane 4
       at x = 355.968 um
     - Converter pins on the south edge with the capture flops beside them,
       interface pins on the north edge. Data flows from south to north. The
       gaps between lanes carry wires only.
   * - South strip
     - 4.05 um under the lanes
     - The top's port buffers for the converter pins, each within 4 um of its
       lane's converter pins. The rest of the strip is blocked to the placer.
   * - Spine
     - 137.160 um wide (x = 218.808 to 355.968 um), full height, keep-out at
       its foot
     - Five SRAM columns with three logic channels between them, and above
       the columns the adder tree, the local-sum and history control and the
       error dispatch.
   * - North band
     - 30.24 um across the die (y = 211.14 to 241.38 um)
     - The chain corridor west to east, the error corridor east to west, the
       lane buses to the spine, top_ahb and top_synth near their pins.

SRAM columns
============

No SRAM turns, since each macro has its M4 pins on one edge. R0 puts them on
the west edge and MY on the east edge, and no other orientation is used. The
columns are packed from the middle outwards:

- The two 2048x39 stand on the keep-out and face each other across the middle
  channel.
- Each half has two history columns that face each other across a channel
  they share. The inner column has its back to a local-sum store and the outer
  one its back to the lane.
- The histories of the west lanes are west of the keep-out and those of the
  east lanes east of it.
- The 128x64 sits on top of the east outer column and faces the east channel.

No SRAM pins face a lane. Every channel therefore opens at its top onto the
logic above the columns, not onto the corner where the band meets the spine.

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - Column or channel
     - x (um)
     - y (um)
     - Orientation
   * - ``u_hist0``, ``u_hist1``
     - 219.456 to 236.176
     - 0.576 to 168.576
     - MY, pins east
   * - West channel, 11.47 um
     - 236.176 to 247.644
     -
     - Interface logic of the four west histories
   * - ``u_hist2``, ``u_hist3``
     - 247.644 to 264.364
     - 0.576 to 168.576
     - R0, pins west
   * - ``u_lsum0``
     - 264.924 to 285.254
     - 30.000 to 196.600
     - MY, pins east
   * - Middle channel, 4.24 um
     - 285.254 to 289.494
     -
     - Interface logic of both local-sum stores
   * - ``u_lsum1``
     - 289.494 to 309.824
     - 30.000 to 196.600
     - R0, pins west
   * - ``u_hist4``, ``u_hist5``
     - 310.392 to 327.112
     - 0.576 to 168.576
     - MY, pins east
   * - East channel, 11.47 um
     - 327.112 to 338.580
     -
     - Interface logic of the four east histories and of ``u_syn``
   * - ``u_hist6``, ``u_hist7``
     - 338.580 to 355.300
     - 0.576 to 168.576
     - R0, pins west
   * - ``u_syn``
     - 338.580 to 355.300
     - 168.576 to 190.176
     - R0, pins west

Each pair of histories is stacked, the lower-numbered one at the foot. The
outer columns stand 0.65 um from lane 3 and 0.67 um from lane 4, and those
slivers and the ones beside the keep-out carry no rows. The highest column
ends at 196.6 um, below the band. A soft blockage 6 um deep keeps each
channel's mouth free of cells, since the placer would otherwise crowd it with
the SRAMs' registers. At the two history channels it stands above the column
tops, so that the rows beside the upper SRAMs keep their full height, and at
the middle channel below the tops of the local-sum stores.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Ports
   * - West
     - ``sum_in_*`` and ``err_out_*``, in the upper half of the band
   * - East
     - ``sum_out_*`` and ``err_in_*``, in the upper half of the band
   * - North
     - The AHB ports with ``hclk`` and ``hresetn`` over the west half of the
       spine, ``syn_out_*`` over its east half, and ``core_clk``,
       ``core_rst_n``, ``scan_en``, ``test_mode`` and the top's own scan bits
       16 and 17 in the 12 um between them. Each lane's four scan bits are
       above that lane.
   * - South
     - ``rxN_clk``, ``rxN_data``, ``rxN_frame`` and ``rxN_rst_n`` under lane
       N's converter pins, none over the keep-out

Pins on the west and east edges are on M4, and those on the north and south
edges on M5. The chain and error corridors run in the upper half of the band,
above the lane buses, which turn down into the spine at its edges.

Lanes route up to M6 and the top up to M7. The top therefore crosses a lane
only on M7, which is vertical, and every horizontal top bus runs in the north
band or the spine. For the top's runs the lane's abstract blocks M1 to M6
over the whole lane, except thin strips at its two pin edges.

Spare cells
===========

Both levels carry groups of spare cells, so that a later change of function
can be made in the metal layers alone. The placement script adds them right
after global placement (``flow/common/spares.tcl``, with the pitches and kinds
in each level's settings), ahead of the scan stitch. The outline, the
floorplan, the pins and the clock plan do not change.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Kind
     - Per group
     - Cell
   * - ``aoi22``, ``oai22``
     - 4 each
     - ``AOI22x1``, ``OAI22x1``
   * - ``inv``
     - 4
     - ``INVx1``
   * - ``nand2``, ``nor2``
     - 2 each
     - ``NAND2x1``, ``NOR2x1``
   * - ``xor2``, ``buf``
     - 1 each
     - ``XOR2x1``, ``BUFx2``
   * - ``flop``
     - 2
     - ``SDFHx1``, the scan flop of the rest of the design
   * - ``tie``
     - 2
     - ``TIELOx1``, one for every 25 inputs

All cells are LVT. The complex gates come four of each, since a change of
a register's next state is mostly an AND-OR term, and the inverters turn an
AOI22 into an AND-OR and a NOR2 into an OR. Every gate input and each flop's D
is tied low by a tie cell of its own group, and the gate outputs are left
open. The gates and ties, and the tie nets, are dont_touch, so that repair,
recovery and buffer removal leave them. The flops are not dont_touch, because
the tree builder stops at a dont_touch sink, but no step removes a flop. Each
flop takes the ungated root of the clock around it and sits on that clock's
scan chain, so full scan holds and a change can use it without a new clock
route.

Every instance is named ``spare_<G>_<kind>_<i>`` and every tie net
``spare_<G>_tie<i>``, with G the group number of two or three digits, unique
at its level. No other object is named ``spare_*``.

Placement
---------

Groups go first beside the registers of a clock domain, then along the dense
row and the strip, and last on a grid over the standard-cell area. A grid
point is moved to the nearest place within half a pitch where a group fits on
rows, clear of macros, lanes, halos, placement blockages and fences, and it is
dropped where no such place exists, where a group of the earlier kinds
already stands within half a pitch, or where the settings leave it out. The detailed placer then legalizes them
with the rest.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Groups
     - Lane
     - Top
   * - Domain
     - Two, with ``rx_clk`` flops: beside the capture flops (``u_rx.rise_*``,
       ``u_rx.fall_*``, outside their fence) and beside the buffer's write
       side (``u_ebuf.wr_*``)
     - One, with ``hclk`` flops, at the centre of the ``hclk`` flops of
       ``u_ahb``
   * - Dense row
     - None
     - Four, at 10.8 um, centred over the ``core_clk`` control registers
       (``u_ahb.ctrl_*``), 13 um above the lanes' top edge
   * - Strip
     - None
     - Gate-only groups at about 110 um along the 4 um strip under the lanes,
       kept under each span of four lanes, since no top clock reaches it
   * - Grid
     - 26.0 x 29.4 um, first row 14.7 um below the core's top
     - 72 x 72 um, first row 15 um below the core's top, in the band

The budget is about 1% of a level's cells, counted as the placement reports
them before the spares are added. A group with flops has 22 cells and a
gate-only group 20. The lane's 36,327 cells allow 363, so 16 groups, of which
two are the ``rx_clk`` groups. The other 14 share the lane's 10,712 um2 of
core at 765 um2 each, a pitch of 27.7 um, which fits the lane's 52 um width
as two columns of 26.0 um and its height as seven rows of 29.4 um. One grid
point lies beside the capture group and is dropped, so the lane holds 15
groups.

The top's 45,584 cells allow 456 spare cells. The dense row takes 88 and the
``hclk`` group 22. The strip gets one group for about every two lanes, two
under each span of four lanes (four groups, 80 cells). That leaves about 260
cells, or 12 groups, for the grid. Its first row runs through the middle of
the band, above the foot, and the rest falls in the spine, where most points
land on an SRAM and move into a channel. At 72 um the band row has eight
points, of which the third and fourth from the west (x 180 and 252 um) are
left to the dense row and the ``hclk`` group. The spine takes six, so the top
holds 21 groups, 454 cells. At release 1.3 the half-pitch rule dropped the two
band points, but with bit 21 in synthesis the control registers lie 48 um
further west and it dropped only one, which put the top at 22 groups, over its
1%. The two points are therefore named in the settings.

The foot of the band is its lowest 13 um over the lanes, where the global
route of the top overflows (run record "Top global-route overflow"). The
dense row stands just above it, beside the control registers, rather than in
it.

=================== ========== ========= ========================== ============
Level               Groups     Cells     Share of the level's cells Flops
=================== ========== ========= ========================== ============
Lane                15         330       0.91%                      4 ``rx_clk``, 26 ``core_clk``
Top                 21         454       1.00%                      2 ``hclk``, 32 ``core_clk``
=================== ========== ========= ========================== ============

The counts are those of run make-signoff-4, against the cells that the
placement reports before the spares are added (36,327 and 45,584).

Reference change
----------------

A change of the size of release 1.2's must find its cells among the spares
near the registers that it changes. Release 1.2 changed the eight
``CTRL.lane_en`` registers (``u_ahb.ctrl_lane_en[0..7]``, in the band's foot)
with 7 AO33, 1 OAI22, 2 OR2 and 1 INV. In spare kinds each AO33 is an AOI22
and an INV, and each OR2 a NOR2 and an INV, so the change takes 20 gates: 7
AOI22, 1 OAI22, 2 NOR2 and 10 INV. It can be made from spares when each
register finds its own gates as distinct spares within 25 um of it
(Manhattan, cell centre to cell centre), and the shared NOR2 and INV cells
within 25 um of the nearest of the eight registers.

The dense row is sized for this. Its four groups, 10.8 um apart, hold 16
AOI22, 16 OAI22, 8 NOR2 and 16 INV over 33 um, and the ``hclk`` group above
them adds four more AOI22, OAI22 and INV. In run spares-top-2 the eight
registers lie in a box of 11 x 9 um, and every gate of the change finds a
distinct spare within 11.5 um of its register, whichever register takes the
OAI22.

Metal-only changes
------------------

A change of function in the metal layers alone starts from a released routed
top and keeps its placement, base layers and clock tree, and its masks from V5
up. No cell is added, removed, moved or resized, so hold on a new path is met
by the choice and place of spares, with a spare buffer or inverter pair as
delay where needed, and antennas by routing alone. Release 1.4 is the first
such change.

In release 1.4 the change came as two files in ``eco/``. The gate list holds
one spare gate or flop a line with the nets it reads and drives. A gate's
input is another gate of the list or a tap, a named function of registers and
ports of the routed top, such as the scheduler's ``joined`` bit of a lane. The
taps file gives each tap as an expression over register outputs. The stage
then works in these steps.

#. The routed nets that carry each tap are found by the same 8,192 random
   states in the routed netlist and in the synthesis of the patched RTL, and
   the gate list is evaluated over the same states against that synthesis at
   every register it feeds. A net routed on M6 or above is left out, because
   routing it again would change those masks.
#. Each gate takes the free spare of its kind nearest the mean of its inputs,
   in the list's order, and a flop also its clock port. The spare's inputs
   are cut from their tie cells and connected, and the wires of every changed
   net are taken off: the new nets, the taps, the ties whose pins left and the
   net whose register input moved.
#. A scratch copy of the DEF holds every other net as special wiring of the
   same shapes. The router routes the changed nets on M2 to M5 with no cell
   added, and their wires are spliced into the connected DEF. A wire or via
   above M5 fails the splice.
#. The top's final stage extracts the result at every corner and writes the
   netlist, and the GDS is streamed as for the base top.

The held nets keep their shapes but not their non-default rules, so the router
does not see the double spacing of the clock nets. Tapped nets lose their old
wires, so a tap that lies on a path near the worst setup slack would cost that
path. The taps are therefore chosen with setup slack to spare, and the flat
timing report lists the worst path through every used spare.

Release 1.5 carries bit 21 in its sources, so the stage left make at that
release. The method lives in release 1.4's commit ``29eb4d9``: the stage
``flow/top/metal.mk`` with ``flow/top/metal_eco.tcl``,
``flow/top/metal_route.tcl`` and ``flow/top/metal_db.tcl``, the scripts
``scripts/eco_taps.py`` and ``scripts/def_nets.py``, the gate list and taps
in ``eco/``, the sign-off configuration ``signoff/ulc_top_eco.toml``, and
the reports' options for the spares in use (the spare report's list of used
spares, the floorplan check's ``--spares-used`` and the flat timing's paths
through each used spare). A later metal-only change starts from those
files. To rebuild release 1.4, check its commit out in a worktree of its own
and run make there:

.. code-block:: text

   git worktree add ../pathankot-ulc-1.4 29eb4d9
   cd ../pathankot-ulc-1.4
   make top-metal

``make top-metal`` rebuilds release 1.3 from its sources and makes the change
on its routed top, in the worktree's own ``build/``. ``make signoff`` there
also signs off both levels, as run make-signoff-5 did.



**********
Power plan
**********

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Grid
   * - Lane
     - M1 and M2 rails, with M5 vertical and M6 horizontal straps at a pitch
       of 5.4 um. The M6 straps are the lane's power pins.
   * - Top
     - M1 and M2 rails in its own rows, M5 straps at a pitch of 5.4 um that
       also land on the SRAMs' M4 supply pins, M6 straps at 10.8 um, and M7
       straps at 10.8 um across the whole die that land on the lanes' M6
       pins.

The M5 straps come in VDD and VSS pairs. At every pair the stacked vias down to
the M2 rails take one M4 track in each row, which matters in the north band
(section Sizes and margins, Tracks across the spine's west edge).

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add. The derivation is in section Sizes and margins. The
power of the standard cells is to come from the activity of the sustained
workload run, and the strap pitches are to be checked against it.


*******
Vt plan
*******

The base threshold is LVT. Synthesis maps to LVT only, and SLVT replaces LVT
only on paths that fail setup at the SS corner after placement. The share of
SLVT cells stays at or below 32% at each level, so the whole design meets it
too. No other threshold is used.


*****************
Sizes and margins
*****************

Size against the plan
=====================

The statement of work estimated about 26,000 cells a lane, about 16,000 for
the top's own logic and about 224,000 in all. TAPS 3 is the legal setting
that comes nearest, with 340,852 cells in run taps-3 (+52%). The design as
built measures as follows, and these figures are the plan's sizes from here
on. Nothing was cut or added to reach them, and no target changes. The
figures come from the routed lane of run lane-signoff-5, the routed top of
run top-route-5 and the netlists that they were built from (run record "Cell
counts against TAPS", section Cell account by unit and kind).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - First plan
     - Synthesized
     - Placed
     - Routed
   * - Lane, each
     - about 26,000
     - 35,074
     - 36,617
     - 40,395
   * - Eight lanes
     - about 208,000
     - 280,592
     - 292,936
     - 323,160
   * - Top's own cells
     - about 16,000
     - 41,538
     -
     - 64,717
   * - Whole design
     - about 224,000
     - 322,130
     - 334,474 with the top as synthesized (+49%)
     - 387,877 (+73%)

Counts leave out well taps, end caps, fill cells, the SRAMs and the lane
instances. The README's 334,493 counts the top's 19 lane and SRAM instances
as cells too.

The routed sizes are made up as follows:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Lane
     - Top's own
   * - Registers that hold specified data (storage)
     - 5,700
     - 7,220
   * - Pipeline, boundary and transport stages
     - 1,873
     - 4,141
   * - Control registers and synchronizers
     - 257
     - 768
   * - Logic and clock gates
     - 27,244
     - 29,409
   * - Synthesized
     - 35,074
     - 41,538
   * - Hold buffers
     - 3,183
     - 16,058
   * - Clock trees, repair, scan enable and port buffers, and logic that
       repair changed
     - 2,138
     - 7,121
   * - Routed
     - 40,395
     - 64,717

The storage is what the widths and depths of this specification call for,
except that lane_ctrl holds the records of all 16 subbands of an update block
where about 10 would do, 366 bits a lane. Four units hold 84% of the lane's
synthesized cells, namely lane_fir (9,100), lane_fft (8,622), lane_pfb
(6,418) and lane_nlms (5,416), which hold the multipliers and adders of the
stated widths. In the top, top_synth takes 19,639 cells and top_hist 14,299.
Of top_hist's, 4,352 are registers that carry each lane's records through the
input register, the write assembly, the head word, the waiting record, the
dispatch and two fanout stages. After synthesis the layout adds
hold buffers above all, 7,360 of them at the SRAM inputs, which rest on the
SRAMs' typical-only views and are therefore an estimate.

This changed the floorplan. A lane at 58% needs about twice its planned area.
At the lane height first planned the lanes came out 67.8 um wide and the die
751.680 x 193.860 um, or 3.88:1 against the statement of work's outline of
about 2.4:1 (run top-place-2). The lanes were therefore made taller and the
spine packed again, as the rest of this section derives.

Lane outline
============

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Value
     - Derivation
   * - Lane cells
     - 6,043 um^2
     - 35,811 cells at TAPS 3 with the flops counted as their scan twins (run
       lane-place)
   * - Lane core at 58%
     - about 10,540 um^2
     - The cells with the well taps and end caps over 0.58. That run's core
       was 66.74 x 157.95 um, 10,542 um^2
   * - Lane core height
     - 206.01 um
     - 763 rows of 0.27 um, from the die outline below
   * - Lane core width
     - 50.976 um
     - 944 sites at 58% for the lane netlist that run top-place-3 used
       (5,999 um^2 of cells). The 10,540 um^2 above gives 51.2 um
   * - Lane outline
     - 52.056 x 207.090 um
     - The core with a margin of 0.54 um on every side

The routed lane comes from a later lane netlist and is 0.27 um narrower, with a
core of 50.706 x 206.01 um (10,446 um^2, 57.7% at its floorplan, run record
"Lane reports"). The top's floorplan takes the lane's size from its abstract,
so the top's next run follows it.

Lane height and die outline
===========================

The die's core must hold the eight lanes, the keep-out and the top's own core
at 52%. For an outline of 2.4:1 that area fixes the height, and the lane takes
what the band and the strip leave.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Value
     - Derivation
   * - Top's own cells and SRAMs
     - 25,777 um^2
     - 7,406 um^2 of cells with their scan flops and 18,371 um^2 of SRAMs
       (2 x 3,387 + 8 x 1,404.5 + 361.2), as the floorplan script counts them
       in run top-place-3
   * - Top's own core at 52%
     - 49,571 um^2
     - 25,777 / 0.52
   * - Die core needed
     - about 137,000 um^2
     - Eight lanes of 52.056 x 207.09 um (86,243 um^2), the keep-out
       (1,200 um^2) and the top's own core
   * - Core at 2.4:1
     - about 573 x 239 um
     - The height is the square root of 137,000 / 2.4
   * - Lane height
     - about 205 um
     - 239 um less the band (30.24 um) and the strip's rows (3.51 um)

The lane height was set at 763 rows while the top's own core was still
estimated at about 52,400 um^2, which gives about 206 um of lane core by the
same sum. With the measured core, and with the spine set by the SRAMs rather
than by the 52% (section Spine width), the die comes to 2.376:1, 1% under
2.4:1. A micron of lane height moves the ratio by about 0.02.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Value
     - Derivation
   * - Die height
     - 241.920 um
     - 0.54 um of margin, 3.51 um of strip rows, the 207.09 um lane, the
       30.24 um band (112 rows) and 0.54 um of margin
   * - Die width
     - 574.776 um
     - 0.864 um of margin at each side, eight lanes of 52.056 um, six gaps of
       3.24 um and the 137.16 um spine
   * - Top's own core
     - 50,571 um^2
     - The core of 573.048 x 240.84 um less the lanes and the keep-out
   * - Top utilization
     - 51.0% at the floorplan, 52.8% placed
     - 25,777 um^2, then 26,682 um^2 (8,311 um^2 of cells and taps and the
       SRAMs), over 50,571 um^2 (run top-place-3)

The lane pitch and the spine are rounded up to the 0.432 um grid that the
sites and the M3 and M5 tracks share, which turns the 3.0 um gaps into
3.24 um.

Spine width
===========

The spine is the wider of two figures, what the SRAM columns and their
channels need and what the top's utilization of 52% needs.

Each channel is sized from the cells at the pins of the SRAMs that face it.
These are the flops and inverters that drive each input or take each output,
and five hold buffers (BUFx2) for each input. Their area is spread over the
SRAM's height at a density of 45%. The floorplan script finds these cells in
the netlist and prints the need of each kind of SRAM:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Value
     - Derivation
   * - Channel for a 256x128
     - 4.61 um
     - 174 um^2 over 84.0 um at 45%
   * - Channel for a 2048x39
     - 0.44 um
     - 33 um^2 over 166.6 um at 45%
   * - Channel for the 128x64
     - 6.57 um
     - 64 um^2 over 21.6 um at 45%
   * - West and east channels
     - 9.22 um
     - Two histories face each one, 2 x 4.61. The 128x64's 6.57 um fits in
       the east one
   * - Middle channel
     - 2.0 um
     - Two local-sum stores need 0.88 um, raised to the least width of 2.0 um
       that holds a row's end caps and a few cells
   * - Columns of one half
     - 54.85 um
     - 20.33 + 2 x 16.72, and two gaps of 0.54 um
   * - Halos
     - 2.16 um a channel
     - 1.08 um on each side of every channel
   * - Spine for the SRAMs
     - 137.04 um
     - 2 x (54.85 + 9.22 + 2.16) + 2.0 + 2.16, and eight sites (0.43 um)
       for rounding the columns to the site grid. The script sums the
       unrounded needs
   * - Spine for 52%
     - 133.01 um
     - The width of a 240.84 um high core that holds the lanes, the keep-out
       and the top's own core at 52%, less the eight lanes and their gaps
   * - Spine
     - 137.16 um
     - 137.04 um rounded up to the lane grid

The spare 0.12 um is shared among the channels in proportion to their need.
With the halos and the rounding to sites, the channels are 11.47 um west,
4.24 um in the middle and 11.47 um east. A packing that turned the outer history columns' pins towards the lanes
needs four channels, a spine of 141.48 um and a die of 579.096 um (2.394:1).

Tracks across the spine's west edge
===================================

Every horizontal top bus between the west lanes and the spine crosses the
spine's west edge in the north band. The plan counts these wires:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Wires
     - Per lane
     - Total
   * - ``sub_*`` (valid and 32 bits)
     - 33
     - 132
   * - ``hist_*`` and ``tap_rvalid``
     - 34
     - 136
   * - ``upd_*`` (valid and 64 bits)
     - 65
     - 260
   * - ``blk_*``, ``sts_*``, ``tap_wreq``, ``tap_rreq``
     - 10
     - 40
   * - Shared error bus and ``cfg_step``
     -
     - 39
   * - Chain corridor (``sum_in`` path) and error corridor (``err_out`` path)
     -
     - 76
   * - Scan, reset and test control of the west lanes
     -
     - 19
   * - Total
     -
     - 702

The band is 30.24 um high. At the spine's west edge the global router counts
785 M2 tracks, 630 M4 tracks (48 nm pitch) and 473 M6 tracks (64 nm pitch),
1,888 in all. It keeps a quarter of them for the detailed router, which leaves
1,416 tracks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Planned
     - Run top-place-3
   * - Nets across the west edge in the band
     - 702
     - 957, of which 204 lie inside logic cones that the placer split across
       the edge
   * - Tracks those nets take
     -
     - 279 M2, 310 M4, 257 M6
   * - Global-route overflow
     - none
     - 37 tracks on 30 gcell edges, 33 of them on 28 edges in the band

By count the band has room, since the routes at the edge take 846 tracks, 60%
of those left. The overflow is local. Of its 30 gcell edges, 27 are in the three gcell columns
nearest the spine's edges that hold an M5 strap pair (x = 218.2, 358.6 and
369.4 um), where the stacked vias take M4 tracks, and M4 carries 24 of the 37
tracks. The other three are at the top corners of lanes 3 and 4. This is open.
What is left to try is a grid that takes fewer M4 tracks at its straps in the
band, or fewer nets across the spine's edges.

Converter capture window
========================

Data is valid from 330 ps before to 330 ps after each clock edge at the pins.
With c the clock insertion and d the data delay to a capture flop, setup needs
c - d >= -330 + 60 + t_setup, and hold needs c - d <= 330 - 8 - t_hold. With the
scan flop's setup of about 26 ps and hold of about 30 ps at SS, c - d must stay
between -244 and +292 ps. With data delays near 45 ps, the full 350 ps of
insertion would fail hold, so the insertion is planned at 150 to 250 ps. That
leaves about 140 ps of hold margin and about 400 ps of setup margin. The data
delay is matched when insertion grows.

The routed lane meets this with room on both sides (run record "Lane
reports"):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Converter insertion at the capture flops
     - 153.0 ps
     - 90.0 ps
   * - Data delay to the capture flops
     - 21.8 to 25.4 ps
     - 12.2 to 13.4 ps
   * - Clock less data delay
     - 116.8 to 119.9 ps
     - 66.2 to 71.7 ps
   * - Setup margin against the window
     - 350.3 ps
     - 314.7 ps
   * - Hold margin against the window
     - 171.2 ps
     - 238.1 ps

The window at the top's ``rxN_*`` ports adds the top's port buffers in the
south strip, which only flat timing at the top shows.

Lane boundary budgets
=====================

Every lane input goes straight into a flop, after at most a little logic, and
every lane output comes straight from a flop. The period is split in half at
the lane boundary, so the lane's constraints give 471 ps of input delay and
471 ps of output delay against core_clk (minimum 0). Inside the lane,
941 - 471 - 28 = 442 ps is left for the wire from the pin to the flop and its
setup, or for the clock-to-output and the wire to the pin. The top gets its
471 ps for the paths between its registers and the lane pins. The top is timed
with the lane's Liberty view, which carries the lane's clock insertion, so the
100 ps of skew across the levels is spent in the top's share.

The converter reset ``rxN_rst_n`` has no clock of its own in the functional
mode, where its hold is not checked. In shift the tester drives it against
the lanes' clock trees, and the lane whose tree comes latest sees it earliest.
The lane's views therefore keep the hold check of ``rx_rst_n`` against both of
the lane's clocks, so that the top's hold repair adds the delay that each lane
needs. The top's functional constraints drop the check at their ``rx*_rst_n``
ports, and flat timing in shift lists every path from each of them.

IR drop
=======

The static IR-drop limit of 3% per rail is split 1.0% to the lane and 2.0% to
the top, because a lane's drop adds to that of the top's grid above it. At
0.63 V they are 6.3 mV and 12.6 mV. The SRAM powers assumed are 4 mW per
256x128, 6 mW per 2048x39 and 2 mW for the 128x64, 46 mW in all. At 0.63 V the
SRAMs draw 6.3 mA per 256x128, 9.5 mA per 2048x39 and 3.2 mA for the 128x64,
73 mA in all, which the M5 straps over each macro carry up to the M7 straps.

Elastic buffer
==============

A block of 8 samples arrives every 34.587 cycles. After a start the lane takes
no sample during the filter's 16-cycle read, then takes the next 8 samples at
up to one a cycle, and then holds that block until the next ``blk_start``. The
buffer therefore stays bounded only when ``blk_start`` comes within 10 cycles of
``blk_ready`` on average (34.587 - 16 - 8). The scheduler takes about 7 cycles,
for its boundary register, the wait for the last lane of the joined set and
the start register. A single hold of up to 28 cycles more than that, such as
the 16-cycle wait for a lane that stops, keeps the occupancy at 12 or fewer of
the 16 entries. Twelve samples take 12 x 4.3234 = 51.9 cycles to arrive, of
which the 16-cycle read and the 7 cycles of the scheduler are already spent,
which leaves 28.9 cycles. An RTL assertion checks that bound, and the buffer overflows
only when all 16 entries are full.

Late-start tolerance
--------------------

A single start can come later than the 12-entry bound and still be absorbed
by the buffer. The longest such start is the lane's tolerance: 42 cycles
beyond the scheduler's 7, so 49 cycles after the top first sees
``blk_ready``. It is set by the write side, which judges the buffer full from
its copy of the read pointer after the pointer's Gray code has crossed a
two-flop synchronizer on ``rx_clk``.

The derivation counts core cycles of 0.941 ns. A sample arrives every
4.069 ns (245.76 MS/s), which is 4.3233 cycles, and one sample is one write
at a rising edge of ``rx_clk`` every two periods of 2.035 ns.

#. In steady traffic the lane waits in the buffer for the last sample of each
   block. The write pointer crosses two core flops, so that sample is read at
   the third core edge after its write, 2 + f cycles after it, where f
   (0 < f <= 1) is the time from the write to the next core edge. The
   buffer is empty at that edge, and ``blk_ready`` is high from it.
#. The top sees ``blk_ready`` one cycle later. A start H cycles beyond the
   scheduler's 7 reaches the lane 7 + H cycles after that, and the filter
   then reads for 16 cycles. The lane takes its next sample 24 + H cycles
   after the edge of step 1, which is 26 + f + H cycles after the write of
   the block's last sample.
#. The two flops on the write side delay the read pointer by two ``rx_clk``
   periods, which is one sample period, so a write sees the read pointer as
   it stood at the previous write. The 17th sample after the block's last
   one is therefore refused unless the lane has taken a sample before the
   16th is written, 16 x 4.3233 = 69.17 cycles after the block's last
   sample.
#. The start is absorbed when 26 + f + H < 69.17, that is, when
   H < 43.17 - f.

The worst phase is f close to 1, where the block's last sample is written
just after a core edge and waits almost a whole cycle for the synchronizer.
There a hold of 42 is absorbed and a hold of 43 overflows. A hold of 42 is
absorbed at every phase, a hold of 43 overflows for f above 0.17, and a hold
of 44 or more overflows at every phase. In the lane testbench (run
late-start-1) the hold of 42 passed at all 90 phases of a sweep over two core
periods and the hold of 43 overflowed at 79 of them.

Release 1.2 gave a bound of 49 cycles, from a first overflow at 50 that was
worked out for 17 samples on the read side, with neither synchronizer. The
runs of releases 1.1 and 1.2 disproved it, since holds of 44 overflowed at the
testbench's own phase.

A start between the 12-entry bound and the tolerance leaves a backlog. After a
hold of 42 the buffer still holds about 9 entries when ``blk_ready`` of the
next block rises, and the backlog drains by less than one sample a block,
because the lane needs 7 + 16 + 8 = 31 of the 34.59 cycles of each block. It
takes about 11 blocks.

The occupancy assertion checks the 12-entry bound. It is not judged while a
lane waits more than 35 cycles after ``blk_ready`` (7 + 28), and it is
judged again only when ``blk_ready`` next rises with the buffer empty, as it
always does in steady traffic. It therefore stays quiet for every start that
the buffer absorbs, the boot case included, until the backlog has drained,
and it still fires above 12 entries in steady traffic. Release 1.2 judged it
again when ``blk_ready`` rose with 12 or fewer entries, so it fired on the
backlog in the block after a hold of 36 to 43. The check has no gates, and
the synthesized lane is the same in releases 1.1, 1.2 and 1.3.

A start beyond the tolerance overflows the buffer. The lane goes down, with
``sts_overflow`` and ``sts_drop``, and joins at the block 0 after its next
frame mark, as section Lane up state gives. The top starts that late only in
the boot case of section Lane enables.



Outlines at RTL freeze
======================

Each level's outline is derived from its utilization target and the cells of
the frozen netlist, as the floorplan scripts compute it. The die areas below
are the figures that the sign-off goal ``die_area_um2`` holds each level to.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Lane
     - Top
   * - Cells placed in the core
     - 5,995.3 um^2 (35,074 cells, the flops as their scan twins)
     - 25,772 um^2 (7,401 um^2 of cells, 18,371 um^2 of SRAMs)
   * - Utilization target
     - 58%, with the well taps and end caps counted
     - 52% of the top's own core
   * - Core
     - 50.922 x 206.010 um (763 rows of 943 sites), 10,490 um^2, 57.8%
     - 50,647 um^2 of own core beside the lanes and the keep-out, 50.9%
   * - Die
     - 52.002 x 207.090 um
     - 574.722 x 241.920 um (2.376:1)
   * - ``die_area_um2``
     - 10,769
     - 139,037

The lane's width is the cell and tap area over 0.58 and over the 206.01 um core
height, rounded up to whole sites. The top's spine would be 132.71 um wide at
52%, but the SRAM columns and their channels need 137.04 um, so the spine is
137.214 um on the 0.432 um grid and the top comes to 50.9%. The die width adds
eight lanes of 52.002 um, six gaps of 3.24 um and the margins, and the height is
set by the lane, the band and the strip (section Lane height and die outline).

*************
Model studies
*************

These studies use the bit-accurate model of one node. They settle the rounding
of the history regressors and the stable step size against chain length and
error delay.

.. include:: studies.rst
