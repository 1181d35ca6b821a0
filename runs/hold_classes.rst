Hold buffers by class
=====================

``scripts/hold_classes.tcl`` (``make hold-classes-lane``, ``make
hold-classes-top``) reads a routed level with both modes at SS and FF and
sorts each hold buffer (``hold*``) by the ends of the worst hold path through
it. A buffer that serves several paths is counted once, by its worst one, so
the classes differ a little from those of ``top_hold.rst``, which followed
nets. Slack below is that worst path's, over both modes and corners, from the
flow's timer on the extracted level.

Lane
----

Of the lane's 321 buffers at its inputs, 197 were on ``upd_rec``, 102 on the
error bus (``err_i``, ``err_q``, ``err_sub``), 12 on ``cfg_step`` and 4 on
``rx_rst_n`` in shift. Flat timing of release 1.0 at FF (``make
top-lane-inputs``) gives the earliest arrival at each lane input after that
lane's mean core_clk arrival, over all eight lanes:

============== ========== ============================================
Inputs         Earliest   Least input delay of the lane
============== ========== ============================================
``err_*``      26.3 ps    0, now 15 ps
``cfg_step``   54.6 ps    0, now 15 ps
``upd_rec``    -4.8 ps    0
``blk_update`` 6.4 ps     0
``tap_*req``   15.0 ps    0
============== ========== ============================================

The error bus and the step size come from registers that all lanes share, and
now have a least input delay of 15 ps, with their own entry in
``signoff/ulc_lane.toml``. ``upd_rec`` arrives up to 4.8 ps before the lane's
mean clock, so its budget can't be raised: the top's record registers sit on
early leaves, and the lane's capture flops for it (``u_nlms.in_x*``,
``u_ctrl.ctl_tap_w*``) on leaves 12 ps after the lane's mean at FF. Its
buffers stay, and moving them into the top saves nothing, since each lane has
its own record bus.

The 229 buffers between rx_clk and core_clk were all on D pins of scan flops
in the shift mode: the read side of the elastic buffer (``u_ctrl.smp_i``,
``u_ctrl.smp_q``, ``u_ctrl.up``, ``u_ctrl.smp_count``) and the first stages of
the write-pointer and overflow synchronizers. The ASAP7 scan flops' D checks
carry no condition on SE, so the timer keeps them while ``scan_en`` selects SI.
The shift constraints now leave D pins out of the hold checks on paths from
the elastic buffer's write side, the resets and the error and step inputs.
``scripts/shift_enable.tcl`` (``make check-shift-enable``) shows by constant
propagation that SE is 1 at every scan flop in shift, and ``make
check-shift-enable-fault`` shows it failing on a flop taken off scan_en.

Run lane-hold-1 rebuilt the lane from synthesis with ``make lane-final
lane-abstract THREADS=4``:

================================= =========== ===========
Hold buffers of the lane          release 1.0 lane-hold-1
================================= =========== ===========
Scan links, flops on two leaves   2,544       2,533
Scan links, one leaf or other     11          9
rx_clk to core_clk, in shift      229         0
Inputs                            321         309
core_clk registers                78          84
All                               3,183       2,935
================================= =========== ===========

Of the inputs, the error and step inputs went from 114 to 79 buffers and
``rx_rst_n`` from 4 to 0, while ``upd_rec``, whose budget did not change, went
from 197 to 222 as the repair took other paths. The lane's own timer gives
+14.3 ps of setup at SS and +7.8 ps of hold at FF (release 1.0: +14.7 and
+9.5). Flat hold into the lanes at FF is at least +25.4 ps with the routed top
of release 1.0 and +26.9 ps with that of run top-hold-5 (release 1.0: +24.3).

Top
---

The SRAM input class was 1,697 buffers on the history SRAMs' write data and 3
on ``u_syn``'s address. The write data come through one inverter from
``u_hist.g_lane[N].g_staging[M].part``, flops on early leaves beside each
SRAM, clocked within 20 ps of the SRAM at FF although the SRAMs led the mean
core register by 44 to 71 ps at SS. The history SRAMs that the tree stage
placed 87 ps or more ahead at SS needed no buffer in any of the runs below, and
those at 71 to 76 ps needed up to 227 each, so the planned lead is now 120 ps.
The tree's levels are about 30 ps apart, and the leads came out between 76 and
126 ps. The SRAMs' inputs keep at least 137 ps of setup at SS (lsum0 address,
run top-hold-4).

The shift mode held 271 buffers on the register handshake between hclk and
core_clk, and 623 in run top-hold-3 on paths from the chain, AHB and reset
inputs, every one ending at a D pin. The top's shift constraints now leave
those paths out as in the lane, and the shift enable check passes on the
routed top (12,129 scan flops). The converter inputs in shift (112 buffers in
run top-hold-5) end at D pins too, but inside the lane's timing view, where
the top's constraints can't name them, so they stay.

Runs top-hold-2 to top-hold-5 were built from the tree stage on, on the
placement of release 1.0, with ``make top-final THREADS=4`` and that
placement held with make's ``-o``. Top-hold-2 used the lane views of release
1.0 and came out equal to it, and the others the new views of run
lane-hold-1.

=========================== ========== ========== ========== ==========
Hold buffers of the top     top-hold-2 top-hold-3 top-hold-4 top-hold-5
=========================== ========== ========== ========== ==========
Lane views                  1.0        new        new        new
SRAM lead, planned          75         75         120        120
Shift exceptions on D pins  --         --         handshake, all three
                                                  resets
SRAM inputs                 1,700      587        125        125
Scan links                  5,147      6,069      6,052      5,959
core_clk registers          1,226      1,081      1,003      1,036
hclk registers, crossings   271        295        0          0
Ports                       543        1,031      837        823
Lane pins                   79         492        418        499
All                         8,966      9,555      8,435      8,442
Global-route overflow       54         43         57         37
=========================== ========== ========== ========== ==========

The lane of run lane-hold-1 has its core_clk root buffer 44 um from its pin
(2.4 fF became 8.2 fF at the pin in its views), and the top's tree built on
those views moved every class, the scan links by about 900. The two runs on
the same views (top-hold-3 and top-hold-5) show what the lead and the shift
exceptions gave: 1,113 fewer buffers, 462 of them at the SRAMs.

Most of the top's remaining buffers are no longer needed at their size. In
release 1.0, 4,314 of the 8,966 lie on paths with 30 ps of hold slack or more,
among them 1,161 of the 1,226 between core registers, every one at output
ports and lane outputs, and every one on the handshake. The global-route stage
put in 2,930 buffers where its estimate showed hold up to 27 ps short, and
2,233 of them have 30 ps or more on the extracted top. The core register class is
mostly ``u_hist.g_lane[N].rec`` to ``u_hist.e4_rec`` (495) and
``u_hist.g_lane[N].head`` to ``rec`` (211), captured about 45 ps after launch
at FF and now with 62 to 66 ps of slack.

Runs top-hold-3 to top-hold-5 pass flat timing across the lanes
(``scripts/top_timing.tcl``) at SS and FF, the core clock report (59.2 ps of
skew at SS, run top-hold-5) and the converter reports of all eight lanes at
both corners.

The release candidate
---------------------

The whole rebuilds that followed, from synthesis on the new lane views and
with the chains stitched by leaf (``scan_leaf.rst``), drew a new placement of
the top each time, and the planned lead of 120 ps went wrong on it. The tree
stage hangs each SRAM's buffer, which stays beside the SRAM, on a net several
levels up, and five of them landed on one fourth-level net. Their wires
delayed the registers below that net, so that ``u_hist.g_lane[N].head``
launched about 100 ps before ``rec`` captured at FF. The top held 8,518 hold
buffers, 3,371 of them between core registers and 3,667 at SRAM inputs. Taking
the first level that meets the lead instead of the nearest one changed nothing
there, and moving the buffer beside the net's driver clocked two SRAMs 160 and
180 ps after the registers. The lead is therefore 75 ps again (6,501 buffers
on that placement).

Three more changes were tried on the way to the release and two were taken
back:

- Leaving hold out of the top's global-route stage, so that only the
  extracted wires after detailed routing set it, gave 4,980 buffers on that
  placement. On the next placement the repair on the extracted wires put
  about 120 ps of buffers on every ``rxN_data[1]``, and the converter data
  delay spread reached 131 ps against its limit of 40 ps. The stage repairs
  hold again.
- The shift exceptions from the lane's reset, error and step ports, and from
  the top's reset, chain, error and AHB ports, were taken out, because
  sign-off's ``constrained`` check refuses a port that is timed for setup with
  its hold cut (40 lane ports). The exceptions from the elastic buffer's write
  side and the register handshake stay, and the lane's functional budget of
  15 ps on the error and step inputs stays, though the shift mode's tester
  budget of 0 binds those inputs again.
- Even with the global-route repair, two hold buffers came onto
  ``rxN_data[1]`` and ``rxN_frame`` of every lane, where the routed top had
  over 100 ps of hold to spare, and the spread was 54.8 ps. The top's three
  hold repairs now leave the converter data nets alone (``converter_data_nets``
  in ``flow/top/views.tcl``). The spread is back within its limit and the
  converter reports pass.

Run make-signoff-2, the sign-off of release 1.1, gives (``make
hold-classes-lane``, ``make hold-classes-top`` on its layout):

=============================== =========== =========== =========== ===========
Hold buffers                    Lane, 1.0   Lane, 1.1   Top, 1.0    Top, 1.1
=============================== =========== =========== =========== ===========
Scan links                      2,555       284         5,147       340
Ports                           321         386         543         653
Lane pins                       --          --          79          0
rx_clk to core_clk, in shift    229         0           --          --
hclk registers                  --          --          271         9
SRAM inputs                     --          --          1,700       1,307
core_clk registers              78          75          1,226       1,043
All                             3,183       745         8,966       3,352
=============================== =========== =========== =========== ===========

The SRAM inputs and the core registers are now the top's largest classes.
The realized SRAM leads come out under the planned one where the tree stage
predicts a level's arrival from the buffer's delay at its leaf, while the
wire from a higher net to the buffer beside the SRAM is longer, and going up
further delays the registers below. A separate branch for the SRAMs from the
root of the tree, with delay cells to set the lead, would leave the register
tree as it is; it was not tried. The lane's input ports went from 321 to 386,
since the error and step inputs need their buffers in the shift mode again.

Not checked
-----------

No sign-off group was run on these layouts, so the figures are the flow's and
the project's own scripts'. The lane's hand-off constraints were checked for
func and shift at FF only. The record lead of 120 ps was not tried against
other values, and the removal of the oversized buffers was not tried, since it
belongs to the repair stages. The top's SRAM figures rest on their typical
view and are estimates. A full rebuild of the top from synthesis on the new
lane views, made by accident through a report target's prerequisites, ended
its global route with 306 tracks of overflow, 297 of them in the north band;
it was not looked into.
