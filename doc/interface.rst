=======================
Interface specification
=======================

Pathankot-ULC meets the rest of the chip at four interfaces. The converter
tiles deliver eight antenna streams on the south edge. The chain carries sums
from west to east and errors from east to west. The synthesis output leaves on
the north edge, and an AHB-Lite slave on the north edge gives access to the
control and status registers and to every tap. This document gives what you
see at the ports of ``ulc_top`` and ``ulc_lane`` and in the registers, fully
enough to verify the block from. The arithmetic, the internal timing and the
memories are specified in the specification and plan.

All data values are two's complement. A complex value is packed as {Q, I} with
I in the low half.


Top-level ports
===============

Every port of ``ulc_top`` is listed below. "Async" means that the port is
sampled through a synchronizer.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Scan shift enable, 0 in the functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the shift mode. Bypasses the reset synchronizers
   * - ``scan_in[17:0]``
     - in
     - 18
     - scan_clk
     - Scan chain inputs. Bits 2k and 2k+1 feed lane k's rx_clk and core_clk
       chains, bit 16 the top's core_clk chain and bit 17 its hclk chain
   * - ``scan_out[17:0]``
     - out
     - 18
     - scan_clk
     - Scan chain outputs, numbered as ``scan_in``

Chain, west edge
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``sum_in_valid``
     - in
     - 1
     - core_clk
     - Upstream sum word valid
   * - ``sum_in_frame``
     - in
     - 1
     - core_clk
     - Frame flag, high with the first word of block 0
   * - ``sum_in_data[41:0]``
     - in
     - 42
     - core_clk
     - Upstream sum, I in bits 20:0 and Q in bits 41:21
   * - ``err_out_valid``
     - out
     - 1
     - core_clk
     - Forwarded error word valid
   * - ``err_out_frame``
     - out
     - 1
     - core_clk
     - Frame flag, high with the first word of update block 0
   * - ``err_out_data[29:0]``
     - out
     - 30
     - core_clk
     - Forwarded error, I in bits 14:0 and Q in bits 29:15

Chain, east edge
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``sum_out_valid``
     - out
     - 1
     - core_clk
     - Downstream sum word valid
   * - ``sum_out_frame``
     - out
     - 1
     - core_clk
     - Frame flag, high with the first word of block 0
   * - ``sum_out_data[41:0]``
     - out
     - 42
     - core_clk
     - Downstream sum, I in bits 20:0 and Q in bits 41:21
   * - ``err_in_valid``
     - in
     - 1
     - core_clk
     - Error word valid
   * - ``err_in_frame``
     - in
     - 1
     - core_clk
     - Frame flag, high with the first word of update block 0
   * - ``err_in_data[29:0]``
     - in
     - 30
     - core_clk
     - Error, I in bits 14:0 and Q in bits 29:15

Synthesis output and AHB, north edge
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``syn_out_valid``
     - out
     - 1
     - core_clk
     - One output sample
   * - ``syn_out_data[31:0]``
     - out
     - 32
     - core_clk
     - Output sample, I in bits 15:0 and Q in bits 31:16
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - Slave select
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - hclk
     - Byte address. Bits 1:0 are ignored
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - hclk
     - Transfer type. NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 for a write
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - hclk
     - Transfer size. Only 2 (word) is served
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - hclk
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - Bus ready. The address phase is sampled only when it is high
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - Low while the slave inserts wait states
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - hclk
     - Read data, valid in the last cycle of a read's data phase
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 for OKAY, 1 for ERROR

Converter, south edge
---------------------

For each lane N from 0 to 7:

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rxN_clk``
     - in
     - 1
     -
     - Converter clock, 491.52 MHz, forwarded by the converter tile
   * - ``rxN_data[5:0]``
     - in
     - 6
     - rxN_clk, both edges
     - Sample data, six bits a transfer
   * - ``rxN_frame``
     - in
     - 1
     - rxN_clk, both edges
     - Sample and frame strobe
   * - ``rxN_rst_n``
     - in
     - 1
     - async
     - Reset of lane N's converter domain, active low

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Ports
     - Budget in the functional mode
     - Counted from
   * - ``sum_in_*``, ``err_out_*``
     - 376 ps input and output delay
     - The mean core_clk arrival at the registers
   * - ``sum_out_*``, ``err_in_*``
     - 424 ps input and output delay
     - The mean core_clk arrival at the registers
   * - ``syn_out_*``
     - 470 ps output delay
     - The mean core_clk arrival at the registers
   * - ``ahb_*``
     - 2.0 ns input and output delay
     - The mean hclk arrival at the registers
   * - ``rxN_data``, ``rxN_frame``
     - Valid from 330 ps before to 330 ps after each edge
     - The ``rxN_clk`` pin


Converter transfers
===================

Each sample takes four transfers of six bits, two per converter clock period.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - Transfer
     - Edge
     - ``rxN_data``
     - ``rxN_frame``
   * - 0
     - rising
     - I[11:6]
     - 1
   * - 1
     - falling
     - I[5:0]
     - 1 for sample 0 of a frame (the frame mark), else 0
   * - 2
     - rising
     - Q[11:6]
     - 0
   * - 3
     - falling
     - Q[5:0]
     - 0

A lane uses its samples from the first frame mark after it comes up, and a
frame mark always starts a sample. When the strobe pattern breaks (no strobe on
transfer 0, or a strobe on transfer 2), the lane stops using samples and goes
down, and it comes up again at the next frame mark. A frame mark at any other
sample than sample 0 of the lane's count also takes it down, and it comes up at
the next frame mark after that one. A missing mark at sample 0 is tolerated. The lane up rule is in the specification and
plan, section Lane up state.


Chain and error bursts
======================

Format
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Stream
     - Ports
     - Bursts
   * - Sums
     - ``sum_in_*``, ``sum_out_*``
     - One per block, 16 words, subband 0 first
   * - Errors
     - ``err_in_*``, ``err_out_*``
     - One per update block (block number a multiple of 8), 16 words,
       subband 0 first

The words of a burst come in 16 consecutive cycles with valid high. The frame
flag is high with the first word of the burst of block 0, and with no other
word. It is looked at only while valid is high. A burst may start in the cycle
after the last word of the previous one, and a seventeenth word with valid high
is the first word of the next burst. While valid is low the data is not
specified.

Receiving and sending
---------------------

The sum_in and err_in receivers and the sum_out and err_out senders follow the
rules of the specification and plan, section Timing reference. At the ports you
see the following:

- Out of sync, a receiver drops every word until a word with valid and frame
  high, which starts block 0. ``STATUS`` shows each receiver's sync state.
- A receiver leaves sync when valid goes low before the sixteenth word of a
  burst, and when the frame flag is high on any other word than the first of a
  burst. The flagged word is then dropped too, and the next flag is awaited.
- A frame flag on the first word of a burst at an unexpected block realigns the
  receiver to block 0 and keeps it in sync.
- Leaving sync, realigning and every word dropped while out of sync set the
  receiver's sticky framing bit.
- Every sum_in burst received in sync appears on ``sum_out`` exactly five
  cycles later with the same valid and frame pattern, when ``first`` is not in
  effect. The data is ``sat21(sum_in + L)`` per component, with L the local
  sum of the same block.
- Every err_in burst received in sync appears on ``err_out`` exactly five
  cycles later, unchanged.
- A burst that a receiver cuts short is cut on the sender's side at the same
  word, so the next node leaves sync too. The words of an error burst that come
  before a cut update their subbands.
- With ``first`` in effect, ``sum_out`` carries the node's own local sums, one
  burst per block, and the first of them is a flagged block 0.

Timing windows
--------------

A sum_in burst of block n finds its local sums when its first word comes after
they are stored and while its block lies in the lap window. The specification
and plan bounds the storage time (section Store timing) and defines the lap
window (section Memories). A burst outside these limits passes with a zero
local term. A chain of nodes of this design meets both limits, because a
node with ``first`` in effect sends block n only after block n+1 has started.

The lap window moves with the node's block count, which is the last started
block while a lane is joined and goes on at the block rate while none is. A
burst of block n therefore finds its local sums until block n+255 is started,
8,820 core cycles after block n, whether lanes have left since or not, and a
burst of a later frame never takes the sums of an earlier one. Stored sums
that were never passed are cleared once 8,855 cycles (one frame) have passed
with no lane joined.

An err_in burst of update block n updates the taps of a lane when its first
word comes after the records are stored (section Store timing of the
specification and plan) and before block n+255 is started, about 8,820 core
cycles after block n. A burst that comes after block n-1 was started and
before the records of block n are stored is skipped, and so is one that comes
later than the window. A burst that comes before block n-1 is started is
taken as the burst of update block n-256, a frame earlier. The 8 us error
delay of the statement of work, with the record latency added, lies inside
this window.


With no lane enabled
--------------------

After a core reset no lane is enabled, and the node then sends what its role
bits give, with a zero local term. No lane is started, so no local sum or
record is written, no tap changes and ``STATUS`` bits 21:12 stay 0.

.. list-table::
   :header-rows: 1
   :widths: 20 28 26 26

   * - Role
     - ``sum_out``
     - ``syn_out``
     - STICKY
   * - Neither bit, the reset value
     - Every sum_in burst received in sync, five cycles later and unchanged
     - Nothing
     - Bit 16 with the first forwarded burst, and bit 17 by the receiver
       rules
   * - ``last`` only, the chain end
     - As without a role
     - The synthesis of the forwarded sums, from the first flagged burst
       after ``last`` takes effect
     - As without a role, and bit 21 if the synthesis saturates
   * - ``first``, with or without ``last``
     - Nothing
     - Nothing
     - Bit 17 by the receiver rules, which still track sum_in

In every role each err_in burst received in sync is on ``err_out`` five cycles
later, and bits 7:0, 15:8, 19 and 20 stay clear, although every lane holds
block 0 at each frame mark, overflows its buffer and goes down. A zero local
term cannot saturate the chain sum. A chain whose first node has no lane
enabled therefore carries no sums, and its chain end emits no ``syn_out``
samples.


Synthesis output
================

With ``last`` in effect, ``syn_out_valid`` is high for one cycle with each
output sample, eight per block, in sample order. The cycles need not be
consecutive, so check the values in order and not their cycles. The samples of
a block follow its sum_out burst within the bound of the specification and
plan, section Synthesis, which also gives the restart rules.


Registers
=========

Access
------

A transfer starts at a rising edge of ``hclk`` when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY get OKAY with no
wait state.

- Only word transfers are served. A transfer of any other size gets ERROR and
  has no effect, at any offset.
- ID, SCRATCH and every unmapped offset are served on hclk with no wait state,
  also while the core is in reset. Unmapped offsets read 0 and ignore writes.
- A core register access holds ``ahb_hreadyout`` low until the core side has
  answered, for at most 4 wait states. TAP_CMD holds it for at most 7 wait
  states beyond the time that section Tap access gives for the access, and 8
  with both bits set.
- A write to a read-only register and unused bits of any register are ignored.
  Unused bits read 0, and TAP_CMD reads 0.
- An ERROR response takes two cycles with ``ahb_hresp`` high in both and
  ``ahb_hreadyout`` low in the first.
- A core register access while the core is in reset gets ERROR. An access
  that is waiting when the core reset comes ends with OKAY or ERROR, as
  section Where requests meet gives.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 8 14 48

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - hclk
     - 0x554C_4331
     - Block identifier
   * - 0x004
     - SCRATCH
     - RW
     - hclk
     - 0x0000_0000
     - Free for software
   * - 0x010
     - CTRL
     - RW
     - core
     - 0x0000_00D0
     - Role, adaptation and lane enables
   * - 0x014
     - STATUS
     - RO
     - core
     - 0x0000_0000
     - Lane and chain state
   * - 0x018
     - STICKY
     - W1C
     - core
     - 0x0000_0000
     - Events since last cleared
   * - 0x020
     - TAP_SEL
     - RW
     - core
     - 0x0000_0000
     - Tap to access
   * - 0x024
     - TAP_WI
     - RW
     - core
     - 0x0000_0000
     - Real part to write
   * - 0x028
     - TAP_WQ
     - RW
     - core
     - 0x0000_0000
     - Imaginary part to write
   * - 0x02C
     - TAP_CMD
     - WO
     - core
     -
     - Tap write and read commands
   * - 0x030
     - TAP_RI
     - RO
     - core
     - 0x0000_0000
     - Real part last read
   * - 0x034
     - TAP_RQ
     - RO
     - core
     - 0x0000_0000
     - Imaginary part last read

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - first
     - 0
     - Ignore sum_in and send the local sums. Takes effect as the
       specification and plan, section Chain and roles, states
   * - 1
     - last
     - 0
     - Run the synthesis bank on the node's own sum_out. Takes effect as the
       same section states
   * - 2
     - adapt_en
     - 0
     - Apply error words to the taps
   * - 7:4
     - step
     - 13
     - NLMS step size, mu = 2^-step
   * - 15:8
     - lane_en
     - 0x00
     - Bit k lets lane k take part
   * - 3, 31:16
     -
     - 0
     - Unused

CTRL reads 0x0000_00D0 after a core reset, with no role and no lane enabled.
Release 1.1 reset ``lane_en`` to 0xFF and CTRL read 0x0000_FFD0. Until software
sets a lane's bit, that lane takes part in no sum, update or sticky event,
although it still comes up at each frame mark for about 110 ns and ``STATUS``
shows it. What the node sends meanwhile is in section With no lane enabled,
and when a lane joins after its bit is set is in section Where requests meet.

``adapt_en`` and ``step`` are taken at the first word of each error burst and
held for the whole burst. The bits of ``first`` and ``last`` read back as
written, and ``STATUS`` shows when they are in effect. When CTRL is written
again before a role change has taken effect, the value held at that point
takes effect.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - lane up
     - Bit k is lane k's up state (``blk_up``)
   * - 8
     - sum_in in sync
     - The sum_in receiver is in sync
   * - 9
     - err_in in sync
     - The err_in receiver is in sync
   * - 10
     - first in effect
     - ``first`` has taken effect
   * - 11
     - last in effect
     - ``last`` has taken effect
   * - 20:12
     - block
     - Number of the last started block, with the lap bit in bit 20
   * - 21
     - lanes joined
     - 1 while at least one ``lane_en`` bit is set and every lane whose bit
       is set has joined
   * - 31:22
     -
     - 0

Bit 21 is new in release 1.4. Release 1.3 and earlier read it as 0.

Like the other bits, bit 21 is a register on core_clk. It takes the scheduler's
joined set one cycle late, and it is 1 when that set equals ``lane_en`` and is
not zero. A lane joins with the ``blk_start`` of the block 0 at which it joins,
so bit 21 rises one core cycle after the ``blk_start`` that completes the set.
When an enabled lane leaves, bit 21 falls one core cycle after the lane's bit
of 7:0 falls, or one cycle after a ``blk_skip`` to the lane. It also falls one
cycle after a CTRL write takes effect that sets the ``lane_en`` bit of a lane
that has not joined. Clearing the bit of a lane that has not joined, such as
one that is down, makes bit 21 read 1 from the next cycle if every other
enabled lane has joined and one bit stays set. The core reset clears it, and
``hresetn`` does not touch it (section Resets at the ports).

Take bit 21 as set only when two reads that start at least 50 ns apart both
return 1. A single read can catch a short pulse in the boot case beyond the
lane's tolerance, in which the lanes are enabled while they hold block 0 with
no lane joined and are started 43 to 49 cycles late (section Where requests
meet). Every enabled lane joins at that start, so bit 21 rises, and it falls
again 19 to 25 core cycles later, when the first lane that overflows leaves. It
reads 1 for at most about 24 ns and then 0 until the lanes that overflowed
rejoin at the block 0 after their next frame mark. Bits 7:0 cannot take its
place, because a lane shows up in them for about 110 ns at each frame mark
while it holds block 0 without joining. The derivation is in the specification
and plan, section Joined status.

STICKY
------

A bit is set by its event and cleared by writing 1 to it. When the event comes
in the same cycle as the clear, the bit stays set.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bits
     - Field
     - Set when
   * - 7:0
     - lane dropped
     - Lane k went down for any cause while its ``lane_en`` bit was set
   * - 15:8
     - lane overflow
     - A sample reached lane k's elastic buffer while all 16 entries were full
       and its ``lane_en`` bit was set
   * - 16
     - local sum missing
     - A forwarded burst had a zero local term. With no lane joined every
       forwarded burst sets it
   * - 17
     - sum_in framing
     - The sum_in receiver left sync, realigned, or dropped a word while out
       of sync
   * - 18
     - err_in framing
     - The err_in receiver left sync, realigned, or dropped a word while out
       of sync
   * - 19
     - chain saturation
     - A component of sum_out saturated
   * - 20
     - update skipped
     - The first word of an error burst was dispatched with ``adapt_en`` set
       while a joined lane's slot for that burst was clear
   * - 21
     - synthesis saturation
     - The synthesis saturated its IFFT output or an output sample
   * - 31:22
     -
     - 0

Tap access
----------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Register
     - Bits
     - Meaning
   * - TAP_SEL
     - 2:0
     - Lane
   * - TAP_SEL
     - 6:3
     - Subband
   * - TAP_SEL
     - 8
     - Tap index, 0 for w0 and 1 for w1
   * - TAP_WI, TAP_WQ
     - 17:0
     - Real and imaginary part to write. They read back zero-extended
   * - TAP_CMD
     - 0
     - Write the selected tap with TAP_WI and TAP_WQ
   * - TAP_CMD
     - 1
     - Read the selected tap into TAP_RI and TAP_RQ
   * - TAP_RI, TAP_RQ
     - 31:0
     - Real and imaginary part last read, sign-extended from 18 bits

A write to TAP_CMD holds the bus until the lane has done the access. The access
is sent to the lane once 11 core cycles have passed without an error word at
``err_in``, and a write is done 5 cycles later. A read is done when the second
word of its answer arrives. If that has not happened 63 cycles after the access
was sent, the access ends anyway, with OKAY, and TAP_RI and TAP_RQ are not
specified. With both bits set, the write is done first and the read returns the
written value. A write of TAP_CMD with neither bit set ends with OKAY and no
access. A tap can be accessed whether its lane is up or not, and the taps keep
their values while the lane is down.


Lane ports
==========

The ports of ``ulc_lane`` are internal to the block, but they are the boundary
of the hardened lane, and a testbench can observe them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_clk``
     - in
     - 1
     -
     - Converter clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - Converter domain reset, the raw port
   * - ``rx_data[5:0]``
     - in
     - 6
     - rx_clk, both edges
     - Converter data
   * - ``rx_frame``
     - in
     - 1
     - rx_clk, both edges
     - Converter strobe
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - The top's synchronized and stretched core reset, synchronized again in
       the lane
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - Shift mode
   * - ``scan_in[1:0]``
     - in
     - 2
     - scan_clk
     - Bit 0 feeds the rx_clk chain, bit 1 the core_clk chain
   * - ``scan_out[1:0]``
     - out
     - 2
     - scan_clk
     - Chain outputs, numbered as ``scan_in``
   * - ``blk_start``
     - in
     - 1
     - core_clk
     - One-cycle pulse. Process the held block now
   * - ``blk_update``
     - in
     - 1
     - core_clk
     - With ``blk_start``. The block is an update block, so send its records
   * - ``blk_skip``
     - in
     - 1
     - core_clk
     - One-cycle pulse. The lane is out of step and goes down
   * - ``blk_ready``
     - out
     - 1
     - core_clk
     - The lane holds a complete block and waits for ``blk_start``
   * - ``blk_first``
     - out
     - 1
     - core_clk
     - With ``blk_ready``. The held block is block 0 of a frame
   * - ``blk_up``
     - out
     - 1
     - core_clk
     - The lane is up
   * - ``sub_valid``
     - out
     - 1
     - core_clk
     - Lane output word valid
   * - ``sub_i[15:0]``, ``sub_q[15:0]``
     - out
     - 32
     - core_clk
     - Lane output of one subband
   * - ``hist_valid``
     - out
     - 1
     - core_clk
     - Record word valid
   * - ``hist_data[31:0]``
     - out
     - 32
     - core_clk
     - Half a record, or tap read data with ``tap_rvalid``
   * - ``tap_rvalid``
     - out
     - 1
     - core_clk
     - Tap read data on ``hist_data``
   * - ``err_valid``
     - in
     - 1
     - core_clk
     - Error word valid, shared by all lanes
   * - ``err_sub[3:0]``
     - in
     - 4
     - core_clk
     - Subband of the error word
   * - ``err_i[14:0]``, ``err_q[14:0]``
     - in
     - 30
     - core_clk
     - Error word
   * - ``upd_valid``
     - in
     - 1
     - core_clk
     - With ``err_valid``. Update this lane with ``upd_rec``
   * - ``upd_rec[63:0]``
     - in
     - 64
     - core_clk
     - This lane's record for the error word, or the tap access fields
   * - ``tap_wreq``, ``tap_rreq``
     - in
     - 1 each
     - core_clk
     - One-cycle tap write or read request, never with ``err_valid``
   * - ``cfg_step[3:0]``
     - in
     - 4
     - core_clk
     - NLMS step, held for each error burst and changed only with the first
       word of a burst
   * - ``sts_overflow``
     - out
     - 1
     - core_clk
     - One-cycle pulse. The elastic buffer overflowed
   * - ``sts_drop``
     - out
     - 1
     - core_clk
     - One-cycle pulse. The lane went down, for any cause

Block handshake
---------------

``blk_ready`` is high while the lane holds a complete block. The top pulses
``blk_start`` only for a lane whose ``blk_ready`` it has seen high, and
``blk_ready`` is low in the next cycle. Every ``blk_start`` runs a pass, also
one that arrives in the cycles just after the lane went down. ``blk_ready``
rises again no sooner than 24 cycles after ``blk_start``, and it must not be
held off by the lane for longer than 32 cycles after it while samples are
available. ``blk_skip`` makes the lane drop its block and go down, and
``sts_drop`` pulses.

The top must pulse ``blk_start`` within 10 cycles of ``blk_ready`` on average.
A single start may come up to 28 cycles later than the scheduler's 7, and the
elastic buffer still holds 12 or fewer entries. The lane's tolerance is a
single start up to 42 cycles later than the scheduler's 7, at every phase of
``rx_clk``. The buffer absorbs it, the lane stays up, and the backlog drains
within about 11 blocks. A start 43 cycles late overflows the buffer at the
worst phase, and one 44 or more cycles late at every phase. The derivation is
in the specification and plan, section Elastic buffer.

Outputs and records
-------------------

For every started block, ``sub_valid`` is high for 16 consecutive cycles,
subband 0 first, starting exactly LANE_SUB_LATENCY cycles after ``blk_start``.
This holds also when the lane goes down in between. LANE_SUB_LATENCY is the
constant in ``ulc_pkg``, 26 cycles.

After a block started with ``blk_update``, the lane sends 32 words on
``hist_data`` with ``hist_valid``, in the order subband 0 bits 31:0, subband 0
bits 63:32, subband 1 bits 31:0, and so on. The words pause for the two
cycles of a tap read, so valid may have gaps. The last word comes no later than
60 cycles after ``blk_start``, plus 2 cycles for each tap read answered during
the transfer. The record format is in the specification and plan, section
Arithmetic.

Tap access at the lane
----------------------

``tap_wreq`` or ``tap_rreq`` comes with the tap fields on ``upd_rec``. These
are the real part in bits 17:0, the imaginary part in bits 35:18, the subband
in bits 39:36 and the tap index in bit 40. A read samples the tap in the cycle
after ``tap_rreq`` and answers on ``hist_data`` with ``tap_rvalid`` high 4 and
5 cycles after ``tap_rreq``, first the real and then the imaginary part, each
sign-extended to 32 bits. The answer goes out at once, and record words wait
for it, so ``tap_rvalid`` never overlaps ``hist_valid``.

When a tap changes
------------------

Each lane applies an error word with ``upd_valid`` to both taps of the word's
subband. It writes the taps at the fourth rising edge of core_clk after the
cycle in which the word was on ``err_*``. A ``sub_*`` word of subband m
includes the update when it leaves the lane 7 or more cycles after the cycle of
the update's word on ``err_*``, and does not include it when it leaves 6 or
fewer cycles after.

A tap write is done at the second rising edge after the cycle of ``tap_wreq``,
so a ``sub_*`` word includes it from 5 cycles after that cycle on and not
before. A tap access that meets an update write in the lane waits for the first
cycle without one. The top never lets the two meet (section Where requests
meet).


Resets at the ports
===================

Each reset can come alone, at any time and in mid-traffic. No port accepts a
transfer while the logic behind it is in reset. ``hresetn`` must be low for at
least 2 hclk cycles, so that two rising edges of hclk see it low. The other
minimum widths are in the specification and plan, section Resets, and a
shorter pulse of those ports may be missed. A shorter pulse of ``hresetn`` can
hang the bus, as section Short pulses of hresetn gives. Every reset port is
sampled through three flops, so a reset takes hold at the fourth rising edge
of its clock after the port falls, and the column "While it lasts" holds from
that edge on. The bus outputs are not driven from ``hresetn`` directly,
because that path would have no timing room between the 2.0 ns input and
output budgets of the 4 ns hclk period.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it lasts
     - After it ends
   * - ``core_rst_n``
     - ``sum_out_valid``, ``err_out_valid`` and ``syn_out_valid`` are low, and
       a burst in progress is cut. Words on ``sum_in`` and ``err_in`` are
       ignored. Every lane is down. ``STATUS`` bit 21 is cleared. Core
       register accesses get ERROR, and one that was waiting when the reset
       came ends with ERROR, or with OKAY and for a read its register's value
       from before the reset. ID and SCRATCH are served.
     - Core registers, taps and the synthesis hold their reset values, so the
       node has no role and no lane enabled until software sets them. Both
       receivers are out of sync and both senders silent until a flagged
       block 0. A lane joins at a block 0 after its ``lane_en`` bit is set, as
       section Where requests meet gives. In release 1.1 every lane joined by
       itself at the next block 0 after a frame mark. ``STATUS`` bit 21 reads
       0 until software has set ``lane_en`` and every enabled lane has
       joined.
   * - ``hresetn``
     - The slave ignores the bus and drives ``ahb_hreadyout`` high,
       ``ahb_hresp`` OKAY and ``ahb_hrdata`` 0. On the first three rising
       edges of hclk after the fall it may still take and serve a transfer. A
       transfer that is still waiting or in its ERROR response when the reset
       takes hold ends at once with OKAY and read data 0, and a core register
       write in flight is then done completely or not at all. Processing, the
       chain and the core registers go on unchanged, and ``STATUS`` bit 21
       goes on following the joined lanes. A read that the reset ends or
       ignores returns 0 in every bit, bit 21 included, and a read served on
       the first three edges returns its register's value.
     - SCRATCH is 0. Core registers keep their values, bit 21 included.
   * - ``rxN_rst_n``
     - Lane N is down and adds zero from its next block on. Its history slots
       are no longer valid. ``STATUS`` bit N is 0 and ``STICKY`` bit N is set
       if the lane is enabled. If it is enabled, ``STATUS`` bit 21 falls one
       core cycle after bit N. The other lanes, the chain and the bus are not
       affected.
     - Lane N joins at the next block 0 after the first frame mark it takes,
       if its ``lane_en`` bit is set. Until then bit 21 reads 0, unless
       software clears that bit, after which bit 21 reads 1 if every other
       enabled lane has joined and one bit stays set.

First cycle after a reset
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Access in the first cycle after the release
     - Outcome
   * - ``core_rst_n``
     - A word on ``sum_in`` or ``err_in``, flagged or not
     - Ignored. Words from the sixth core cycle after the release on are taken
       by the receiver rules, so a flagged one starts block 0. Between, either
       can happen.
   * - ``core_rst_n``
     - An AHB access to a core register in the first hclk cycle
     - ERROR. Accesses that start 40 ns or more after the release are served.
       Between, either can happen.
   * - ``core_rst_n``
     - A ``STATUS`` read that is served
     - Bit 21 is 0, because ``lane_en`` is 0x00 until software writes CTRL.
   * - ``core_rst_n``
     - An AHB access to ID, SCRATCH or an unmapped offset
     - Served normally.
   * - ``core_rst_n``
     - A converter transfer
     - Not used. A frame mark that comes 40 ns or more after the release is
       taken, and the lane comes up. It joins at a block 0 once its
       ``lane_en`` bit is set.
   * - ``hresetn``
     - An AHB transfer whose address phase falls on one of the first three
       rising edges of hclk after the release
     - Ignored, with OKAY, no wait state and ``ahb_hrdata`` 0, so a
       ``STATUS`` read shows bit 21 as 0 whatever the lanes do. After a reset
       of exactly 2 hclk cycles, the first edge after the release is the
       third after the fall, on which the slave still takes a transfer, and
       the reset ends that transfer with OKAY at the next edge. A write then
       has no effect, a core register access gets one wait state and reads 0,
       and a read of ID or SCRATCH returns its value from before the reset.
       A transfer from the fourth edge on is served.
   * - ``hresetn``
     - A ``STATUS`` read from the fourth rising edge of hclk after the release
     - Served with the wait states of any core register access. The core side
       of the handshake leaves its reset three core cycles after the release
       and is ready again before the hclk side takes a transfer, so the read
       waits no longer. Bit 21 shows the joined lanes, which the reset did not
       change.
   * - ``rxN_rst_n``
     - A transfer on ``rxN_data``
     - Not used. A frame mark is taken from the cycle that the table below
       gives on, and one that comes earlier may be missed. A mark that is
       missed delays the lane by one frame.
   * - ``rxN_rst_n``
     - A ``STATUS`` read
     - Served normally. Bit N is 0 until the lane comes up at a frame mark,
       and bit 21 is 0 while lane N is enabled and has not joined again.

The converter side holds its reset for at least 8 converter cycles and the
lane's core side for at least 16 core cycles from the start of the reset, so
after a short pulse a frame mark must come later. The cycle counts rising
edges of ``rxN_clk`` after the release, up to the edge that carries transfer 0
of the mark. For a width between two rows, use the row of the shorter width.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Width of ``rxN_rst_n``
     - First cycle whose frame mark is taken
   * - 2 rxN_clk cycles
     - 10
   * - 10 ns
     - 7
   * - 16 ns
     - 4
   * - 20 ns or more
     - 3

After a long reset a mark on the first or second edge is missed. The table holds
for a lane that is not joined. A lane that is joined when the reset starts
takes every mark from 29 ns after ``rxN_rst_n`` falls. It may miss an earlier
one, even on the table's edges, because it clears its delay line after the
pass of its last started block, which takes up to 43 core cycles, and it then
joins at the next frame mark.

A reset of one domain never changes what the ports of another domain accept,
except through the rules above.

Short pulses of hresetn
-----------------------

The block is not made safe for an ``hresetn`` pulse shorter than 2 hclk
cycles. A pulse that falls between two rising edges of hclk is never seen on
the hclk side, but the synchronizer that takes ``hresetn`` into core_clk
catches it whenever a rising edge of core_clk falls within it. That resets the
core side of the register handshake alone, which drops its armed flag and
clears its acknowledge. The hclk side keeps its request, its state and
SCRATCH, and waits with any core register access while it sees the core side
unarmed. The core registers, the chain and processing are not touched.

The hclk side toggles the request one hclk cycle after the address phase of
each core register access, and a reset of the hclk side (``hresetn`` of at
least 2 hclk cycles, or a core reset) clears it. After the pulse the core side
serves nothing until it sees the request clear. What follows depends on how
many core register accesses the hclk side has passed on since its last reset.
An access that gets ERROR does not count, and TAP_CMD counts as a core
register access.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - When the pulse comes
     - Outcome
   * - No core register access waiting, and an even number passed on
     - None. The handshake arms again, and the bus goes on.
   * - No core register access waiting, and an odd number passed on
     - The handshake never arms again. ID, SCRATCH and unmapped offsets are
       still served, but the next core register access holds
       ``ahb_hreadyout`` low until the next reset.
   * - A core register access waiting, which makes the number odd
     - Either the access is served and the next core register access holds
       ``ahb_hreadyout`` low until the next reset, or the access itself holds
       it low until then.
   * - A core register access waiting, which makes the number even
     - Either the access is served, or it ends with OKAY without being
       served, so that a write has no effect and a read returns the data of
       the last core register read that was served. The bus goes on.

An access that holds ``ahb_hreadyout`` low ends at the next reset. An
``hresetn`` of at least 2 hclk cycles ends it with OKAY and ``ahb_hrdata`` 0
when the reset takes hold, and a core reset ends it with ERROR. After either
reset the bus is served as section First cycle after a reset gives. Because
software cannot tell these cases apart, treat every pulse shorter than 2 hclk
cycles as one that hangs the bus.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. "Either" means that the order is free, and a test must accept both
results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - AHB tap write against an NLMS update of the same tap
     - The top starts a tap access only when no error word has been captured
       at ``err_in`` in the previous 11 cycles. Error words captured later are
       applied after the access, so the order is that of arrival at the core
       side. When the first error word comes between 8 and 10 core cycles
       after the address phase of the TAP_CMD write, the order is free, and
       the final tap is either the written value or ``sat18(written + d)``
       with d from the update. Earlier the update goes first, later the
       write.
   * - AHB tap read against an update
     - The read returns the tap after every update whose error word came
       before the access was started, and none after. Near an update, either.
   * - Tap write or update against a FIR pass
     - As section When a tap changes gives, fixed by the cycle.
   * - Two updates of one subband
     - Applied in order, each to the result of the previous one, also when
       they come in consecutive cycles.
   * - Error words while a tap access waits
     - The error path never waits. The tap access waits until 11 cycles have
       passed with no error word, so errors at one word per cycle hold
       TAP_CMD for as long as they last.
   * - Local-sum write against read on one bank
     - The read goes first and the write waits in the write buffer. A read
       never meets a write of its own slot, because a slot is used only after
       its sixteenth word is stored. Nothing shows at the ports.
   * - History write against a read on one lane's store
     - A record read for a burst goes first and the write waits one cycle. The
       head prefetch waits for both. A slot is read only while it is valid,
       and it is no longer valid once a new set of records starts to be
       written into it. An error that comes that late is skipped.
   * - A sum burst without its local sum
     - It passes with a zero local term, so ``sum_out`` = ``sum_in``, and
       ``STICKY`` bit 16 is set.
   * - An error burst without its records
     - ``upd_valid`` is low for that lane, and the other lanes update. The
       burst is still forwarded on ``err_out``. ``STICKY`` bit 20 is set when
       the lane is joined, ``adapt_en`` is set and the lane's slot is clear or
       holds the records of another lap at the burst's first word. An error
       burst that comes before its records are stored is such a burst
       (section Timing windows).
   * - An error burst with ``adapt_en`` clear
     - Forwarded. The slots are used up as if dispatched, no tap changes and
       no sticky bit is set.
   * - The first burst after a realignment
     - A sum burst passes with a zero local term and sets ``STICKY`` bits 16
       and 17. An error burst is forwarded, updates no tap and sets bit 18.
       It sets bit 20 only for a joined lane whose slot is clear or of another
       lap.
   * - A change of ``first`` or ``last`` in mid-traffic
     - Takes effect at the next block 0 as the specification and plan,
       section Chain and roles, states. No burst is cut or mixed from two
       sources. Up to one frame of sums may be missing on ``sum_out`` at the
       change.
   * - A change of ``lane_en`` in mid-traffic
     - A cleared bit takes the lane out from the next block. A set bit lets
       the lane join at the next block 0 that is started while it holds it.
       Set while the lane is down, the lane joins at the block 0 after its
       next mark. Set while the lane holds block 0 and the joined lanes have
       not yet started it, the lane joins at once. Set after they have
       started it, the lane overflows and goes down, which sets STICKY bit
       8 + k, and bit k too if the bit took effect before the drop, and the
       lane joins at the block 0 after the next mark. With no lane joined the
       block 0 that the lane holds is started at once. A start up to 42
       cycles later than the scheduler's 7 is absorbed and the lane joins at
       once. A later start is an accepted overflow: from 43 cycles at the
       worst phase of ``rx_clk`` and from 44 at every phase the buffer
       overflows, and the lane goes down with the same bits and joins at the
       block 0 after its next mark. The overflow comes while the backlog is
       largest, in the freeze of the pass of block 1 or 2, so the lane may
       still be started for blocks 1 and 2, which it holds complete, and it
       leaves before block 3. A bit that
       takes effect 150 ns or more after the lane's mark always finds the
       lane down and sets no STICKY bit. ``STATUS`` bit 21 follows each of
       these cases as section STATUS gives, with a short pulse after a start
       43 to 49 cycles late.
   * - A ``STATUS`` read against a lane that joins or leaves
     - The core side captures ``STATUS`` in one core cycle of the access, and
       the crossing does not fix that cycle against the bus. A read captured
       in the cycle in which a lane joins or leaves returns either value of
       bit 21.
   * - A ``STATUS`` read after a CTRL write that changes ``lane_en``
     - The write takes effect before it ends on the bus, so the read returns
       bit 21 for the new ``lane_en``. A lane that the write enables has not
       joined yet, so bit 21 reads 0 unless the lane joins in between.
   * - A change of ``step`` or ``adapt_en`` during an error burst
     - Takes effect from the next burst.
   * - An AHB access during a core reset
     - ERROR for a core register access that starts while the reset lasts.
   * - A core reset against the core side's answer to a waiting access
     - The core side answers a request a few core cycles after it arrives,
       also in the three cycles before a reset takes hold. The reset drops the
       core side's armed flag one or more cycles after the answer and holds
       it low for at least 16 core cycles, so hclk sees it after the
       shortest core reset. hclk sees the answer and the flag through
       synchronizers of the same kind.
       hclk takes an answer only while it sees the flag set. An access to a
       core register or TAP_CMD that is waiting when ``core_rst_n`` falls
       therefore ends with OKAY when its answer reached hclk first, and
       otherwise with ERROR once the reset reaches hclk. A read that ends
       with OKAY returns its register's value from before the reset, never
       another register's. Either way every core register and tap holds its
       reset value once the reset has taken hold, so such a write has no
       lasting effect. Under ``hresetn`` a waiting access ends the same way,
       with OKAY and read data 0 in place of ERROR.
   * - Back-to-back bursts on ``sum_in`` or ``err_in``
     - Accepted and forwarded back to back. The synthesis limits for close
       bursts are in the specification and plan, section Synthesis.
   * - Saturation of the chain sum
     - Each component saturates alone to 21 bits, the burst goes on, and
       ``STICKY`` bit 19 is set.
   * - Saturation in the synthesis
     - The value saturates to 16 bits, and ``STICKY`` bit 21 is set.
   * - A STICKY clear in the cycle of a new event
     - The bit stays set.
   * - Words on ``sum_in`` while ``first`` is in effect
     - Ignored, but the receiver keeps track of sync and sets its framing
       bit.
   * - A frame flag with valid low
     - Ignored.
