=================
Integration notes
=================

Pathankot-ULC is delivered as one hardened block, ``ulc_top``, which holds
eight placements of the hardened lane ``ulc_lane``, the top's own logic and
11 SRAMs. You place it in the radio chip as a rectangle, feed its M7 supply
straps from the chip's grid, and connect it to the converter tiles on its
south edge, to the chip's chain links on its west and east edges, and to the
AHB fabric on its north edge. These notes give what you need for that. The
ports and registers are specified in the interface specification, and the
function, clocks and floorplan in the specification and plan.

These notes describe release 1.7 (commit ``fb567ff``, whose RTL, flow and
configuration are those of ``b0ff6da``), and its run of record is
make-signoff-9. Its lane is release 1.3's, and the lane's routed DEF and
netlist equal release 1.3's byte for byte. Its top was built again from RTL
that repairs two cases that release 1.6 left wrong at the ports (review rows
V4 and V5):

- A core register read cut by a core reset of 3 or 4 core cycles no longer
  returns the data of the previous core register read, since the register
  handshake takes the stretched core reset (section Resets).
- An error burst is paired with its records until block n+255 starts, about
  8,820 core cycles after its block, where release 1.6 stopped at 8,578
  cycles, below the 8 us error delay with the record latency added. A burst
  that comes before block n-1 starts is taken for the frame before.

Against release 1.6 (make-signoff-7), the top of make-signoff-9 holds 50,752
cells of 8,350.0 um^2 (52,270 of 8,467.6), 1,038 of them hold buffers (721),
its global route ends 102 tracks over the reserve (105), its core_clk
insertion is 486.9 ps at SS (458.3), and its power at TT is 216.49 mW
(216.63).

Release 1.6 repaired three faults of release 1.5, each of which gave wrong
data at the ports with no flag (review rows V1 to V3):

- A core register read that a reset cuts short no longer returns the data of
  the previous core register read (section Resets).
- An error burst that comes before its records are stored is skipped and
  sets STICKY bit 20, where release 1.5 updated the taps with the records of
  the frame before. The history store keeps the lap of each set of records
  in bit 63 of its SRAM words for this (section Roles in a chain).
- The lap windows of both stores follow a block count that goes on at the
  block rate while no lane is joined, so a sum burst of a later frame never
  pairs with sums stored before every lane left. It passes with a zero local
  term and sets STICKY bit 16 (section Lane enables after a core reset).

The top's outline, floorplan, power grid and port budgets are release 1.5's.
Release 1.6's rebuilt top held 52,270 cells, 721 of them hold buffers, against
51,513 and 822 in release 1.5 (section Estimates), and the pin placer chose new places
within their regions for pins of the west, east and north edges (section
Pins).

The interface specification now also gives the first frame mark that a
joined lane takes after a converter reset, the restart rule of the synthesis
and the wait states of TAP_CMD.

The run of record, make-signoff-9, ran ``make signoff THREADS=4
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` on a clean checkout from 16:44 to
19:04 UTC: both levels from RTL to GDS, sign-off whole on the lane and the top
under the release bars, and the project's own checks on them, among them the
reports across the lanes and the top with the routed lane in all eight places
(``make top-reports``, called "top reports" below). Both levels gave SIGNOFF
PASS under the release bars, and every own check passed, among them the runs
of the five repairs, each of which passes on release 1.7's RTL and fails on
the release before its repair (``make sim-repairs``). Every table names the
run of each figure, and a table that names an earlier run gives figures that
release 1.7 did not measure again. A figure marked "estimate" rests on the
SRAMs' typical-only timing view or on the SRAM powers assumed in section
Power.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 58

   * - Release
     - Commit
     - Run
     - Change
   * - 1.0
     - ``0acf6d4``
     - make-signoff-1
     - First release
   * - 1.1
     - ``892652c``
     - make-signoff-2
     - New layout and shift-mode hold checks, on the RTL of release 1.0
   * - 1.2
     - ``9c89c5e``
     - make-signoff-3
     - ECO on release 1.1's routed top that resets ``CTRL.lane_en`` to 0x00
   * - 1.3
     - ``4135594``
     - make-signoff-4
     - Both levels built from RTL with release 1.2's change, and spare cells
       in both
   * - 1.4
     - ``29eb4d9``
     - make-signoff-5
     - ``STATUS`` bit 21 from 17 spare cells of release 1.3's routed top, in
       the metal layers alone
   * - 1.5
     - ``c4f63a2``
     - make-signoff-6
     - Top built from RTL with bit 21, SRAM clock branches and fewer hold
       buffers, on release 1.3's lane
   * - 1.6
     - ``60ee064``
     - make-signoff-7
     - Top built from RTL with three repairs at its ports (review rows V1 to
       V3), on release 1.3's lane
   * - 1.7
     - ``fb567ff``
     - make-signoff-9
     - Top built from RTL with two repairs at its ports (review rows V4 and
       V5), on release 1.3's lane


Outline and floorplan
=====================

.. image:: images/top_floorplan.png
   :alt: Floorplan of the top with the eight lanes, the SRAM columns in the
         spine, the keep-out and the north band

The floorplan of run make-signoff-1, north up, which every later release keeps
except for the places of the pins within their regions. The lanes are light
blue, the SRAMs green, and the black gaps between the SRAM columns are the
logic channels. The keep-out is the dark square at the foot of the spine, the
north band is the black strip above the lanes, and the red marks are pins. This
picture is generated: ``make top-floorplan-picture`` draws it from the top's
floorplan into ``build/ulc_top/floorplan.png``, which is copied here unchanged.

The outlines were fixed at RTL freeze, as the specification and plan derives
them in section Outlines at RTL freeze. Each comes from the cells of the
frozen netlist and the starting utilization of its level, 58% for the lane
and 52% for the top's own core. The sign-off goal ``die_area_um2`` holds each
level to its outline, and the routed DEFs of both levels in make-signoff-9
have exactly these sizes.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Lane
     - Top
   * - Outline
     - 52.002 x 207.090 um
     - 574.722 x 241.920 um (2.376:1)
   * - Area (``die_area_um2``)
     - 10,769 um^2
     - 139,037 um^2
   * - Routing layers
     - Up to M6
     - Up to M7

Coordinates below are in microns from the top's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Region
     - Place
     - Contents
   * - Lanes
     - R0 at y = 4.050. Lanes 0 to 3 at x = 0.864 + 55.296 k, lanes 4 to 7
       at x = 355.968 + 55.296 (k - 4), with gaps of 3.294
     - Converter pins on the lane's south edge, interface pins on its north
       edge
   * - Spine
     - x = 218.754 to 355.968, full height
     - The 11 SRAMs in five columns with three logic channels, and the
       top's logic above them
   * - Keep-out
     - x = 267.354 to 307.368, y = 0 to 30.000, at the foot of the spine
     - Nothing of the top below M7 (section Process monitor keep-out)
   * - South strip
     - y = 0.540 to 4.050, under the lanes
     - The top's buffers at the converter ports
   * - North band
     - y = 211.140 to 241.380, the full width
     - The chain and error corridors, the lane buses, the AHB slave and the
       synthesis bank

Process monitor keep-out
------------------------

The top leaves the keep-out free for the chip's process monitor. Its floorplan
blocks cells there and places routing obstructions on M1 to M6, and no top
port is placed on the south edge over it. The top's M7 supply straps cross the
keep-out like the rest of the die, four VDD and four VSS straps at the pitch
given in section Power. The top's router may also use M7 there, although in
make-signoff-9 no signal wire of the top crosses the keep-out on any layer. M8
and M9 are free.

You can therefore route the monitor on M1 to M6 inside the keep-out and leave
it through the south edge, or reach it from above on M8 and M9 with vias
between the M7 straps. If the monitor needs M7 free of signals too, the top's
floorplan must add an M7 obstruction there, which the current flow does not
place.


Pins
====

Every signal pin of the top is a rectangle of 0.024 x 0.084 um on the die
edge, on M4 on the west and east edges and on M5 on the north and south
edges. Within a group the pins are at least two tracks apart (0.096 um). The
flow's pin script (``flow/top/floorplan.tcl``) keeps each group inside the
region of the third column, and the pin placer chooses the places within it.
The spans in the fourth column are those of the routed DEF of make-signoff-9.
They can move within the region whenever the top is built again, and pins of
the west, east and north edges moved between releases 1.3 and 1.5 and again
in releases 1.6 and 1.7. The converter pins and the lanes' scan pins kept
their places.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 28 12

   * - Ports
     - Edge
     - Region
     - Span in make-signoff-9
     - Layer
   * - ``err_out_*`` (32), ``sum_in_*`` (44)
     - West
     - y = 226.260 to 241.380, upper half of the band
     - y = 226.332 to 229.692 (``err_out_*``) and 227.868 to 233.532
       (``sum_in_*``), the two groups interleaved where they overlap
     - M4
   * - ``err_in_*`` (32), ``sum_out_*`` (44)
     - East
     - y = 226.260 to 241.380
     - y = 226.332 to 235.356, the two groups interleaved
     - M4
   * - ``ahb_*`` (86), ``hclk``, ``hresetn``
     - North
     - x = 218.754 to 281.361, over the west half of the spine
     - x = 218.844 to 240.924 (``hresetn`` at 228.732, ``hclk`` at
       232.860)
     - M5
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[17:16]``, ``scan_out[17:16]``
     - North
     - x = 281.361 to 293.361, the middle 12 um
     - x = 281.436 to 293.340 (``core_clk`` at 288.060)
     - M5
   * - ``syn_out_*`` (33)
     - North
     - x = 293.361 to 355.968, over the east half of the spine
     - x = 352.572 to 355.932
     - M5
   * - ``scan_in`` and ``scan_out`` bits 2k and 2k+1 (4 per lane)
     - North
     - Over lane k
     - x = 49.788 to 50.076 over lane 0, then the same place in every lane
     - M5
   * - ``rxN_clk``, ``rxN_data[5:0]``, ``rxN_frame``, ``rxN_rst_n`` (9 per
       lane)
     - South
     - Under lane N's converter pins, 1 um either side
     - x = 29.244 to 30.012 under lane 0, then the same place in every lane
     - M5

Under each lane the converter pins lie, from west to east, in the order
``rxN_rst_n``, ``rxN_frame``, ``rxN_data[5]`` to ``rxN_data[2]``,
``rxN_clk``, ``rxN_data[0]``, ``rxN_data[1]`` in make-signoff-9. Route them
from the tile as one matched group, because the window of section Converter
ports is counted at these pins.

The lane's own pins face the top only. Its LEF has the interface pins on the
north edge and the converter pins on the south edge, on M3 and M5 at a least
spacing of two tracks.


Power
=====

The grid of the top ends in M7 straps, which are its supply pins in the routed
DEF. The chip's grid must meet them from M8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value (make-signoff-9)
   * - M7 straps
     - 53 VDD and 53 VSS, vertical, 0.544 um wide, each net at a pitch of
       10.8 um across the whole die, from y = 0.531 to 241.389
   * - Strap centres
     - VSS at x = 3.564 + 10.8 n, VDD at x = 8.964 + 10.8 n (n = 0 to 52)
   * - Shorter straps
     - Three more VDD straps in the gaps between lanes, at x = 109.712,
       164.304 and 520.144, from y = 2.130 to 218.418
   * - Below M7
     - M6 straps at 10.8 um and M5 straps at 5.4 um in the top, M1 and M2
       rails in its rows. The M7 straps land on the lanes' M6 supply pins,
       and the M5 straps on the SRAMs' M4 supply pins

Connect every M7 strap along the whole height with M8 straps and V7 vias. The
top's IR drop was computed with every M7 strap held at the supply over its
full length, so a sparser connection adds a drop that has not been computed.

IR-drop budget
--------------

The statement of work allows a static drop of 3% on each rail for the block,
from the M7 straps down to the cells. The levels' drops add, so the 3% is
split 1.0% to the lane and 2.0% to the top, and none of it is left for the
chip. The drop in the chip's grid down to the M7 straps is yours and
comes on top of these figures. Measured, the two levels take at most 1.73%
together, on VSS, so if you want the whole path from the bumps within 3%, the
chip's grid may take up to 1.27% at the block.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Level
     - Budget
     - Static drop
     - Run
   * - Lane
     - 1.0%
     - 0.24% on VDD, 0.26% on VSS
     - make-signoff-9
   * - Top
     - 2.0%
     - 1.36% on VDD, 1.47% on VSS (estimate)
     - make-signoff-9
   * - Both levels
     - 3.0%
     - 1.73% at most
     -

The drops were computed with the activity of the testbench's sustained
workload and these SRAM powers, which the statement of work gives and the
sign-off configuration holds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM
     - Count
     - Power each
     - Total
   * - fakeram_256x128 (history)
     - 8
     - 4 mW
     - 32 mW
   * - fakeram7_2048x39 (local sums)
     - 2
     - 6 mW
     - 12 mW
   * - fakeram7_128x64 (synthesis)
     - 1
     - 2 mW
     - 2 mW

The block's power in the workload run is 216.49 mW at TT (make-signoff-9,
estimate).


Clocks
======

Every register of the block is clocked from one of ten clock ports. Each
port's tree is built inside the block, so you deliver each clock to its pin
and balance your own logic against the block's insertion given here.

.. list-table::
   :header-rows: 1
   :widths: 14 44 12 12 18

   * - Port
     - Figure
     - SS
     - FF
     - Run
   * - ``core_clk``
     - Mean arrival at the top's registers, from which the chain and
       synthesis budgets count
     - 416.4 ps
     - 252.7 ps
     - make-signoff-9
   * - ``core_clk``
     - Mean arrival over all 70,828 core_clk flops, lanes included
     - 424.8 ps
     - 262.5 ps
     - make-signoff-9, top reports
   * - ``core_clk``
     - Latest arrival at any flop (limit 590 ps)
     - 486.9 ps
     - 305.9 ps
     - make-signoff-9, top reports
   * - ``core_clk``
     - Skew across the lanes and the top (limit 100 ps)
     - 75.7 ps
     - 61.6 ps
     - make-signoff-9, top reports
   * - ``hclk``
     - Mean arrival at the top's registers, from which the AHB budgets count
     - 407.0 ps
     - 228.6 ps
     - make-signoff-9
   * - ``rxN_clk``
     - Latest arrival at a lane's converter flops, worst of the eight
       (limit 350 ps)
     - 172.9 ps
     - 101.5 ps
     - make-signoff-9, top reports

Balance the chip's link registers and its AHB fabric to the mean arrivals of
``core_clk`` and ``hclk`` at both corners. The port budgets in section Port
budgets assume that your registers see the clock at exactly that mean. The
converter clocks need no balancing, because their window is counted at the
pins.

The constraints assume these uncertainties. Your clock's jitter and any error
in balancing your registers against the block must fit in them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - Mode
     - Setup
     - Hold
   * - ``core_clk``, ``hclk``
     - Functional
     - 28 ps
     - 8 ps
   * - ``rx0_clk`` to ``rx7_clk``
     - Functional
     - 60 ps
     - 8 ps
   * - ``scan_clk``, on every clock port
     - Shift
     - 28 ps
     - 8 ps

Timing also carries an on-chip variation derate of 5% early and late, and 10%
on the SRAMs, whose view is typical only.


Port budgets
============

Each budget is the time outside the block, as an input or output delay. It
counts from the mean arrival of the port's clock at the top's registers, and
its minimum is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Budget
     - What it leaves to the chip
   * - ``sum_in_*``
     - 376 ps
     - Your link register's clock-to-output and the wire to the west pin
   * - ``err_out_*``
     - 376 ps
     - The wire from the west pin and your link register's setup
   * - ``err_in_*``
     - 424 ps
     - Your link register's clock-to-output and the wire to the east pin,
       whose link logic is planned farther away
   * - ``sum_out_*``
     - 424 ps
     - The wire from the east pin and your link register's setup
   * - ``syn_out_*``
     - 470 ps
     - The wire from the north pins and the setup of the register that takes
       the samples
   * - ``ahb_*``
     - 2.0 ns
     - The AHB fabric's paths to and from the north pins, against ``hclk``
   * - ``scan_in``, ``scan_out``
     - 471 ps (functional), 2.0 ns (shift)
     - The tester's paths. In the functional mode each port is timed against
       the clock of its own chain
   * - ``rxN_data``, ``rxN_frame``
     - Valid 330 ps either side of each edge
     - The converter tile's window at the pins, counted from ``rxN_clk`` at
       the pin

The budgets assume more of the link than its delay:

- Every input is driven by a BUFx4f_ASAP7_75t_L and every output drives
  5 fF. Where your wire loads an output with more, put a buffer of yours
  near the pin.
- Your link registers are clocked by ``core_clk`` at the mean arrival of the
  table in section Clocks.
- With a minimum of 0, an input may change at the mean clock arrival. The
  block only guarantees that an output does not change before that arrival,
  so the wire after the pin must cover the hold time of your register.

Every port path meets its budget. The worst slack over all of the top's paths,
port paths included, is +10.1 ps of setup at SS and +10.2 ps of hold at FF
(make-signoff-9, estimate). From release 1.1 a recovery stage after detailed
routing moves cells from SLVT to LVT as long as every path keeps 10 ps of
setup slack in both modes and at both corners, so the worst setup slack lies
near that floor. From release 1.5 it leaves the cells on the paths from the
inputs and to the outputs alone, because flat timing places the port budgets
by the mean clock arrival of every register, lanes included, and reads those
paths up to 10.4 ps below the top's own timing. Flat setup is +10.0 ps at SS
(top reports of make-signoff-9).

Converter ports
---------------

At the slow and the fast corner the block keeps these margins against the
converter window, worst of the eight lanes (top reports of make-signoff-9).
They bound the skew that you may add between ``rxN_clk`` and its data on the
way from the tile to the pins. The top's hold repair leaves the converter data
nets alone, so that no hold buffer delays one of a lane's seven inputs against
the others.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - Setup margin, by which data may arrive later than the window states
     - 354.6 ps
     - 314.0 ps
   * - Hold margin, by which data may change earlier
     - 161.3 ps
     - 235.3 ps
   * - Data delay spread over a lane's seven inputs (limit 40 ps)
     - 4.8 ps
     - 1.2 ps


Resets
======

Each clock domain has its own active-low reset port, and each can be asserted
alone, at any time and in mid-traffic. The block samples every reset port
through three synchronizer flops and resets its registers synchronously,
because no ASAP7 scan flop has an asynchronous reset. The clock of a domain
must therefore run while its reset is low. A reset takes hold at the fourth
rising edge of its clock after the port falls.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Port
     - Minimum width
     - Resets
   * - ``core_rst_n``
     - 3 core_clk cycles
     - All core_clk logic of the top and the lanes. A copy stretched to 16
       core cycles resets the lanes, the core side of the register
       handshake, and through a synchronizer on hclk its hclk side
   * - ``hresetn``
     - 2 hclk cycles
     - The AHB slave, SCRATCH and both sides of the register handshake. The
       chain and the core registers run on
   * - ``rxN_rst_n``
     - 2 rxN_clk cycles
     - Lane N's capture and both sides of its elastic buffer. The lane goes
       down and rejoins at the block 0 after the first frame mark that it
       takes, which for a lane that was joined can come later than for one
       that was not (interface specification, section First cycle after a
       reset)

In the functional mode the reset ports have no timing against a clock. The
constraints bound the wire from each port to its first synchronizer flop by
one core period, so you may drive them from any domain. What each reset does
at the ports, and when an access in the first cycle after it is served, is in
the interface specification, section Resets at the ports.

A reset of at least its minimum width that comes while a core register read
waits never returns the data of another access. Under ``hresetn`` the read
ends with OKAY and read data 0, or with OKAY and its own register's value, and
under ``core_rst_n`` it ends with ERROR, or with OKAY and its own value. The
interface specification gives the cases in sections Resets at the ports and
Where requests meet. In release 1.5 a read cut short in this way after an odd
number of core register accesses could end with OKAY and the data of the
previous core register read (review row V1).

The resets need no order among themselves. A bring-up that meets the rules of
the interface specification is:

#. Start ``core_clk``, ``hclk`` and the converter clocks with every reset
   port low, and ``test_mode`` and ``scan_en`` low.
#. Release ``hresetn`` and ``core_rst_n``, ``hresetn`` after at least 2
   rising edges of hclk. The slave serves transfers from the fourth hclk edge
   after ``hresetn`` rises, and core registers from 40 ns after ``core_rst_n``
   rises.
#. Write CTRL with the node's role bits, ``adapt_en``, the step and
   ``lane_en``. While no lane is joined, a change of ``first`` takes effect at
   once. From release 1.2 no lane joins without this write (section Lane
   enables after a core reset).
#. Release the ``rxN_rst_n`` of the running converters, and let the converters
   send their frame mark. A lane joins at the next block 0 after its mark.
#. Poll ``STATUS`` until bit 21 reads 1 in two reads that start at least
   50 ns apart. Every enabled lane has then joined (section Lane enables
   after a core reset).

Hold ``hresetn`` low for at least 2 hclk cycles whenever you assert it, also
in mid-traffic, so that two rising edges of hclk see it low. The block is not
made safe for a shorter pulse. A pulse that falls between two rising edges of
hclk is never seen on the hclk side, but it resets the core side of the
register handshake alone whenever a rising edge of core_clk falls within it.
Depending on the core register accesses that the hclk side has passed on
since its last reset, the handshake may then never arm again, and a core
register access holds ``ahb_hreadyout`` low until the next reset, which stalls
the bus. Software cannot tell these cases apart, so treat every pulse shorter
than 2 hclk cycles as one that hangs the bus, and drive ``hresetn`` from a
source that cannot glitch, such as a flop on hclk. A bus that hangs this way
recovers with an ``hresetn`` of at least 2 hclk cycles, which ends the waiting
access with OKAY and read data 0, or with a core reset, which ends it with
ERROR. The interface specification, section Short pulses of hresetn, gives
every case.


Scan
====

The block has full scan with 18 chains, one for each clock domain of each
level, so no chain joins two domains and shift does not depend on the skew
between the clock ports. In the shift mode you hold ``test_mode`` and
``scan_en`` high and drive the 100 MHz scan clock on every clock port
(``core_clk``, ``hclk`` and ``rx0_clk`` to ``rx7_clk``). ``test_mode`` also
makes the reset synchronizers pass their ports through. In the functional mode
both are held low, and ``test_mode`` must not change while the block runs.
The block defines no capture mode.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 18 20

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Domain
     - Flops
     - Shift cycles
     - ``scan_out``
   * - 2k, for lane k
     - Lane k's converter clock
     - 516
     - 515
     - As loaded
   * - 2k + 1, for lane k
     - Lane k's ``core_clk``
     - 7,344
     - 7,344
     - As loaded
   * - 16
     - The top's ``core_clk``
     - 12,076
     - 12,076
     - As loaded
   * - 17
     - The top's ``hclk``
     - 114
     - 114
     - As loaded

A converter chain shifts in one cycle less than its flop count, because its
first seven flops capture on the falling edge of the scan clock. Every chain
has an even number of inverting links, so every ``scan_out`` gives the data
as loaded. In releases 1.3 and 1.4 chain 16 had 12,051 flops and gave the
complement. The longest chain sets the shift time, 12,076 cycles or 120.8 us a
load at 100 MHz. The counts are those of make-signoff-9 and include the spare
flops (section Spare cells).
``scan_en`` reaches every scan flop through a buffer tree of the top (352
buffers in make-signoff-9).

The tree stage stitches the chains again once the clock trees are built. Each
chain visits its flops leaf by leaf, with the leaves in falling order of their
clock arrival, so that a link between two leaves launches from the later one.
In make-signoff-9 this leaves 287 hold buffers on the scan links of a lane and
171 in the top, against 2,559 and 5,160 in make-signoff-1. The chains keep the
domains, ports and lengths of the table. The shift check of all 18 chains
(``make check-scan-top``, flush with zeros and ones and a pseudo-random
pattern) passed on the routed netlist of make-signoff-9, with the routed
lane's netlist in each lane.

In the shift mode the constraints leave the D pins of flops out of the hold
checks on paths from each lane's elastic-buffer write side and from the top's
register handshake. Those paths reach their flops only at the D pin, which
shift does not select, because ``scan_en`` holds SE at 1 on every scan flop.
``make check-shift-enable`` and ``make check-shift-enable-top`` check this
on the routed netlists, and both passed in make-signoff-9. The functional mode
times these paths in full.


Roles in a chain
================

A chain has 1 to 16 nodes, each a chip with this block. Sums flow from west to
east, so the ``sum_out`` of a node feeds the ``sum_in`` of the next one
downstream. Errors flow back from east to west, and the ``err_out`` of a node
feeds the ``err_in`` of the next one upstream. Two bits of CTRL set a node's
role.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Node
     - ``first``
     - ``last``
     - Connections
   * - The only node of a one-node chain
     - 1
     - 1
     - ``sum_out`` feeds the logic that forms the error, and that error enters
       ``err_in``. Tie ``sum_in_valid`` low
   * - The most upstream node
     - 1
     - 0
     - Tie ``sum_in_valid`` low. ``err_out`` is not used
   * - A middle node
     - 0
     - 0
     - Both neighbours on both streams
   * - The chain end
     - 0
     - 1
     - ``sum_out`` feeds the logic that forms the error, and that error enters
       ``err_in``. ``syn_out`` carries the combined stream

``first`` ignores ``sum_in`` and sends the node's own local sums, and
``last`` runs the synthesis bank on the node's own ``sum_out``. Every node
applies the error to its taps while ``adapt_en`` is set, and forwards it
upstream whatever its role.
A node with ``first`` ignores its ``sum_in``, but tying ``sum_in_valid`` low
also keeps that receiver's sticky framing bit quiet. The specification and
plan gives when a role change takes effect (section Chain and roles).

The chain relies on two things outside the block. The converter
synchronization must make every tile of every node mark the same sample as
the start of a frame, since the nodes pair sums and errors by block number.
The error bursts must reach the ``err_in`` of every node within the window of
the interface specification, section Timing windows. A burst that comes before
its records are stored is skipped, and sets STICKY bit 20 for every joined
lane while ``adapt_en`` is set. In release 1.5 such a burst updated the taps
with the records of the frame before (review row V2). The reset value of the
step field is stable from 1 to 16 nodes, and a short chain adapts faster with
a larger step, as the specification and plan shows in section Model studies.


Lane enables after a core reset
===============================

From release 1.2 ``CTRL.lane_en`` resets to 0x00, and CTRL reads 0x0000_00D0
after a core reset. In release 1.1 it reset to 0xFF (CTRL 0x0000_FFD0), and
every lane joined by itself at the first block 0 after its frame mark, even one
whose converter tile was still training. No port, timing or layout figure
changes with it.

Boot software must therefore write CTRL after every core reset, at power-up
and after a core reset in mid-traffic alike. One write sets the role bits,
``adapt_en``, the step and the ``lane_en`` bit of every lane whose converter
tile is ready. Core registers are served from 40 ns after ``core_rst_n``
rises. Make the write before the tiles send their first frame mark where you
can, because a lane joins at a block 0:

- A bit set while its lane is down makes the lane join at the block 0 after
  its next frame mark, about 8.3 us later at most. A lane is down for all of a
  frame except about 110 ns after each mark, and a bit that takes effect 150 ns
  or more after the mark always finds it down.
- A bit that takes effect in the first 150 ns after a mark, while the lane
  holds block 0, can make the lane overflow its elastic buffer and go down.
  It then sets STICKY bit 8 + k and often bit k, and the lane joins one frame
  later. With no lane joined, the block 0 is started late instead. A start up
  to 42 cycles beyond the scheduler's 7, the lane's tolerance, is absorbed
  and the lane joins at once. A later one overflows the buffer, and the
  lane goes down and joins one frame later. In run late-start-1 a block 0
  started 97 ns after lane 0's mark was 40 to 42 cycles late in the eight
  lanes, and one started 104 ns after the mark was 47 to 49 cycles late.

From release 1.4 ``STATUS`` bit 21 ("lanes joined") tells you when the lanes
have joined. Release 1.4 built it from spare cells in the metal layers alone,
and from release 1.5 it is part of the RTL and synthesized with the rest of the
top, with the same behaviour. It reads 1 while at least one ``lane_en`` bit is
set and every lane whose bit is set has joined. After you enable lanes, at boot
or in mid-traffic, poll ``STATUS`` and take bit 21 as set only when two reads
that start at least 50 ns apart both return 1. Every enabled lane has then
joined, and you can clear STICKY bits 15:0. With the converters sending their
marks, expect this within about one frame (8.33 us) of the CTRL write. In
release 1.3 and earlier bit 21 read 0, and you waited one frame after enabling
lanes before you read ``STATUS``.

A single read of bit 21 can mislead you. In the boot case beyond the tolerance
above, every enabled lane joins at the late start, so bit 21 rises, and it
falls again 19 to 25 core cycles later, when the first lane that overflows
leaves. It reads 1 for at most about 24 ns and then 0 for about a frame, so one
read or back-to-back reads can catch the pulse, but two reads 50 ns apart
cannot both. ``STATUS`` bits 7:0 cannot tell you that a lane has joined either,
because a lane shows up there for about 110 ns at each frame mark while it
holds block 0 without joining, and you cannot see the frame mark from the bus.
The interface specification gives bit 21 in section STATUS, and the
specification and plan derives the pulse in section Joined status.

Bit 21 falls when an enabled lane leaves for any cause, for instance when its
converter reset is asserted, and rises again when the lane rejoins at the
block 0 after the first frame mark that it takes (section Resets). If you
clear the ``lane_en`` bit of a lane that is down, bit 21 reads 1 again once
the other enabled lanes have joined. The core reset clears bit 21 with
``lane_en``, and ``hresetn`` leaves it as it is, although a read that
``hresetn`` cuts short can return 0 (section Resets).

The errors of update blocks from before the join that come back after it find
no records, so STICKY bit 20 ("update skipped") also rises once the lane has
joined, for up to the error delay. Clear it once that delay has passed.

Until a lane of a node is enabled, the chain sees the following from it:

- A node without ``first``, which is also the reset value, passes every sum_in
  burst received in sync to ``sum_out`` unchanged, five cycles later, and sets
  STICKY bit 16 (local sum missing).
- A node with ``first`` sends nothing on ``sum_out``, so a chain carries no
  sums until its first node has a lane joined.
- The chain end (``last`` without ``first``) runs the synthesis on the
  upstream sums alone. A one-node chain sends nothing on ``sum_out`` or
  ``syn_out``.
- Every node forwards the error stream, and no tap changes.
- No lane sets a STICKY bit, although every lane still comes up at each frame
  mark and shows in ``STATUS`` for about 110 ns, holds block 0, overflows and
  goes down.

A node whose converter tile is still training when the core reset ends keeps
that lane's bit clear, and the node runs with the other lanes. The lane adds
zero, its taps keep their values, and it sets no STICKY bit, whether or not
the tile sends frame marks or any clock yet. When the tile is ready, set the
bit with the other fields unchanged. The lane joins at the block 0 after its
next mark with its delay line filled from that mark, as after any rejoin, and
bit 21 reads 1 again once it has.
The interface specification gives each case in section Where requests meet,
and the specification and plan derives it in section Block scheduling.

When every lane of a node leaves in mid-traffic, because software clears
``lane_en`` or every converter is reset, a node without ``first`` goes on
forwarding. A sum burst of a block that the node started before the last lane
left still finds its local sums within the lap window of the interface
specification, section Timing windows. Every other burst passes with a zero
local term and sets STICKY bit 16. The window goes on at the block rate while
no lane is joined, so a burst of a later frame never takes sums that were
stored before the last lane left. In release 1.5 the window stood still, and
for one frame such a burst could add sums 256 blocks old (review row V3).


Estimates
=========

The SRAMs are the kit's fakeram macros, with a LEF abstract and a typical-only
Liberty view and no layout. Every figure that rests on them is an estimate:

- setup and hold slack of the top (make-signoff-9) and of the flat design
  (its top reports), since paths start and end at SRAM pins, which carry the
  doubled derate of the constraints
- the top's static IR drop and power (make-signoff-9), which rest on the
  assumed SRAM powers

The figures of the lane alone and the converter margins involve no SRAM. The
clock figures depend on the SRAMs only through the load of their clock pins.
Each of the 11 SRAM clock pins hangs on a branch of its own, apart from the
register tree: a buffer beside a driver of the tree, the wire to the SRAM,
delay cells where the lead needs them and a driver beside the SRAM's pins
(specification and plan, section SRAM clock branches). The branches clock
every SRAM ahead of the top's core registers, by a planned 90 ps at SS. On the
extracted top the SRAMs lead the mean of the top's own flops by 76.5 to 119.8
ps at SS and by 56.6 to 82.7 ps at FF (flat core clock report, top reports of
make-signoff-9). The lead offsets the SRAMs' 50 ps hold time, which spares
their input paths hold buffers.

Hold is repaired by the tree stage and, on the extracted wires, after detailed
routing. A recovery stage then takes out the hold buffers that no path needs.
The routed top holds 1,038 hold buffers in make-signoff-9, 31 of them at SRAM
inputs, against 721 in release 1.6 (make-signoff-7), 822 in release 1.5
(make-signoff-6), 4,612 in release 1.3 (make-signoff-4) and 3,354 in release
1.2 (make-signoff-3). The lead was planned for the fakeram view, so plan it
again for the real memories' hold time and clock to output
(``top_sram_clock_lead`` in ``flow/top/settings.tcl``).


Spare cells
===========

Both levels carry spare groups for a later change in the metal layers alone.
Each group holds four AOI22, four OAI22, four INV, two NAND2, two NOR2, one
XOR2, one BUF and two scan flops, in LVT cells of drive 1 (the buffer 2), with
every gate input and each flop's D on a TIELO cell of the group. Gate outputs
are open. The flops are clocked by the domain around them and sit on that
domain's scan chain, so full scan holds and a change can use them without a
new clock route. Gate-only groups along the strip under the lanes hold no
flops, since no top clock reaches that strip.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Level
     - Groups
     - Cells
     - Where
   * - ``ulc_lane``
     - 15
     - 330
     - Grid of 26 x 29.4 um, two groups with ``rx_clk`` flops beside the
       capture flops and the elastic buffer's write side, the rest with
       ``core_clk`` flops
   * - ``ulc_top``
     - 21
     - 454
     - Grid of 72 um, one group with ``hclk`` flops beside ``top_ahb``, four
       in a row just above the foot of the north band over the ``CTRL``
       registers, four gate-only groups in the strip under the lanes, the rest
       with ``core_clk`` flops

Every spare instance is named ``spare_G_KIND_I`` (group, kind and index, for
example ``spare_03_aoi22_1``), so a change finds them by name and master. The
layout flow marks the gates and ties dont_touch. The netlist and DEF carry no
such attribute, so if you run any optimization on the block's netlist, keep
``spare_*`` from being removed or resized. The spares add no path in the
functional mode, since no gate output is connected and the flops feed only
the next flop's scan input. The spare report (``make check-spares``) gives
each level's spares by kind and clock, and shows that release 1.2's change
(20 gates in spare kinds, 8 of them AOI or OAI) finds its gates within 25 um
of the eight ``CTRL.lane_en`` registers.

In release 1.7 every spare of both levels is free, as in releases 1.5 and
1.6. The top's 454 spares are 42 tie cells and 412 gates and flops: 84 AOI22,
84 OAI22, 84 INV, 42 NAND2, 42 NOR2, 21 XOR2, 21 BUF and 34 flops (32 on
``core_clk``, 2 on ``hclk``). The dense row over the ``CTRL`` registers holds
16 AOI22, 16 OAI22, 16 INV, 8 NAND2, 8 NOR2, 4 XOR2, 4 BUF and 8 ``core_clk``
flops. The lane's 330 spares are those of release 1.3. The ``hclk`` group and
the dense row follow ``top_ahb`` and the ``CTRL`` registers wherever global
placement puts them. In make-signoff-9 the four groups of the dense row are
centred at y = 224.1 um from x = 204.2 to 236.6 um, over the ``lane_en``
registers at x = 211.7 to 226.8 um, and the ``hclk`` group at x = 220.0 um,
y = 235.2 um. These places move whenever the top is built again, so take every
group's place from this release's DEF. A change of release 1.2's size finds
its 20 gates among the spares within 9.1 um of its registers (spare report of
make-signoff-9). A later change in the metal layers alone may use any of these
spares, and its method is in the specification and plan, section Metal-only
changes.


Limitations and open items
==========================

- The SRAMs have no layout, so their cells in the top's GDS are empty. You
  must merge the real memories, with the same outline and pins, and time the
  block again with their real views. The top's DRC took each SRAM as its LEF
  pins.
- The top's global route ends 102 tracks over the router's reserve on 87
  gcell edges, 87 tracks of them on 79 edges in the north band
  (make-signoff-9), against 105 tracks on 92 edges in release 1.6
  (make-signoff-7). Detailed routing ends with no violation.
- The top's power at TT on the workload is 216.49 mW (make-signoff-9,
  estimate), 0.31 mW over release 1.3's 216.18 mW (make-signoff-4).
- The top's IR drop assumes the supply at every M7 strap, not the chip's bumps
  and grid.
- The shipped top was timed flat across the lanes and the top in both modes at
  SS, TT and FF (top reports of make-signoff-9), and every figure is at or
  above 0. The worst setup is +10.0 ps at SS in the functional mode, inside
  lane 7 (``u_fft.out_count[0]`` to ``pair01_re[19]``). The worst hold is +9.3
  ps at FF in both modes, inside lane 1 in the functional mode and lane 2 in
  shift (``u_ebuf.u_sync_rd.meta[1]`` to the scan input of
  ``u_core_reset_rx.g_stretch.history[6]``). Every path from a converter reset
  ``rxN_rst_n`` holds by 17.1 ps or more in shift at FF (``rx1_rst_n``), since
  the lane's views keep that hold check and the top's hold repair covers it (on
  release 1.1's layout lane 7's missed by 0.8 ps). In shift the top delivers
  ``core_clk`` to the lanes' pins about 150 ps after ``rxN_clk`` at SS (run
  top-route-4, not measured again). The flat runs time the lanes' paths
  between the two clocks with the top's trees. In lanes 0 and 7 no path from a
  converter-clock flop into a core-clock flop carries a hold check in shift,
  since those paths start at the elastic buffer's write side, which the shift
  constraints leave out of the hold checks at D pins.
- DRC reports 122,161 markers in 14 rules that the kit's stock blocks break
  too in the top, and 15,021 in 12 such rules in the lane (make-signoff-9).
  Sign-off's deck ran on a sample of windows, 290 of the top's 1,450 and 36
  of the lane's 126, so markers outside them are not counted. Your chip-level
  DRC will see them.
- The block has no capture mode and no test patterns. Only the shift of its
  chains is constrained and checked.
- The design is about 50% over its planned size of 224,000 cells at TAPS 3,
  the nearest legal setting (run taps-3), so the outline is larger than first
  planned.
- The directed test of review row R16 is the lane testbench's runs
  ``hold=28`` and ``hold=29``, one block start held to the bound of the fix
  and one cycle beyond it, with ``never_start``. From release 1.3 the runs of
  ``make sim-late-start`` add holds up to the lane's tolerance of 42 cycles,
  the first overflowing hold at the worst phase and a boot of the top on
  either side of the tolerance (review row R24).
- The residual corner of review row R18, a late sum burst that paired with
  sums stored before every lane left, is closed in release 1.6 by the repair
  of row V3, which the testbench's run ``idle_lap`` covers.
- Sign-off's mutant check of make-signoff-9 leaves 4 survivors in the top (1
  of its 30 mutants over all modules and 3 of its 20 in control logic) and 8
  in the lane (2 and 6). The testbench's notes (``tb/README.rst``, section
  Surviving mutants) give the reasons for the top's four and for seven of the
  lane's. The lane's survivor that keeps the lane up after an overflow
  (``'!overflow'`` stuck at 1 in ``lane_ctrl``) has none there, since those
  notes count it as caught by the lane testbench's run ``never_start``.
- ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are not read, since the slave
  serves word transfers only.
