Runs
====

One line a run that decided something. Slack is setup at SS in ps, with ideal
clocks before the trees; area is that of the cells and taps over the core.
Routed runs give sign-off's figures, with hold the worst over modes and
corners, and DRC the router's violations.

=================== ===== ================ ====== ======= ===== ======== ===== ============ ================
Run                 Level Stage reached    WNS    TNS     Hold  Overflow DRC   Area         Record
=================== ===== ================ ====== ======= ===== ======== ===== ============ ================
taps-3              lane  placed           +35.8  0       --    --       --    59.2% of     synthesis.rst
                                                                               10,542 um2
taps-4              lane  placed           +26.0  0       --    --       --    59.0% of     synthesis.rst
                                                                               11,028 um2
taps-5              lane  placed           +26.2  0       --    --       --    --           synthesis.rst
taps-6              lane  placed           +27.6  0       --    --       --    --           synthesis.rst
lane-place          lane  placed, TAPS 3   +35.8  0       --    --       --    59.2% of     lane_place.rst
                                                                               10,542 um2
early-top-1         top   synthesized      --     --      --    --       --    --           checks.rst
                          (fails sdc,
                          constrained)
early-top-2         top   synthesized      --     --      --    --       --    --           checks.rst
top-place-1         top   global route     -520.9 -17416  --    1,476    --    48.3% of     top_floorplan.rst
                          (core_clk                                            55,264 um2
                          -227.1)
top-place-2         top   global route     -497.4 -3580   +16.0 14       --    46.8% of     top_floorplan.rst
                          (core_clk                                            57,087 um2
                          +32.7)
early-top-placed    top   placed           --     --      --    --       --    --           top_floorplan.rst
                          (SIGNOFF
                          PARTIAL)
top-place-3         top   global route,    +49.7  0       +16.0 37       --    52.8% of     top_floorplan_2.rst
                          574.8 x 241.9                                        50,571 um2
                          um die
early-top-placed-2  top   placed           --     --      --    --       --    --           top_floorplan_2.rst
                          (SIGNOFF
                          PARTIAL)
lane-signoff-1      lane  routed, whole    +24.0  0       -84.1 0        0     61.6% of     lane_signoff.rst
                          sign-off FAIL                                        10,502 um2
                          (shift hold)
lane-route-2        lane  routed, shift    +26.8  0       +4.4  0        0     62.2% of     lane_signoff.rst
                          mode repaired                                        10,446 um2
lane-signoff-2      lane  routed, 10 ps    +24.2  0       +9.1  0        0     62.9% of     lane_signoff.rst
                          hold aim, whole                                      10,446 um2
                          sign-off FAIL
                          (gatesim)
top-cts-1           top   trees, hclk      -24.6  -311.7  -112  --       --    52.8% of     top_route.rst
                          tree at 65 ps                                        50,329 um2
                          (flow)                                               placed
top-cts-2           top   trees, hclk      -24.6  -160.2  -57.9 --       --    52.8% of     top_route.rst
                          delayed, scan                                        50,329 um2
                          ports fail                                           placed
                          (flow)
top-route-1         top   routed, 7 router +15.8  0       +1.3  27       7     52.5% of     top_route.rst
                          violations at                                        50,647 um2
                          SRAM corners                                         placed
                          (global route)
top-route-2         top   routed, shift    +40.1  0       -2.0  32       0     52.3% of     top_route.rst
                          hold -2.0 on                                         50,647 um2
                          extracted wires                                      placed
                          (flow)
top-route-3         top   global route,    +19.5  0       +3.5  57       --    --           top_route.rst
                          hold margin 15
                          (dropped)
top-route-4         top   routed, hold     +40.1  0       +10.3 32       0     55.2% of     top_route.rst
                          repaired, GDS                                        50,647 um2
                          (flow)
lane-signoff-3      lane  routed, rebuilt, +19.4  0       +9.3  0        0     63.1% of     lane_signoff.rst
                          whole sign-off                                       10,490 um2
                          FAIL (crossings,
                          record)
lane-signoff-4      lane  routed, whole    +19.4  0       +9.3  0        0     63.1% of     lane_signoff.rst
                          sign-off PASS                                        10,490 um2
top-route-5         top   routed, SRAM     +32.9  0       +10.1 33       0     55.5% of     top_route.rst
                          clock buffers,                                       50,647 um2
                          GDS (flow)
lane-signoff-5      lane  routed, whole    +19.4  0       +9.3  0        0     63.1% of     lane_signoff.rst
                          sign-off PASS                                        10,490 um2
                          (of record)
top-signoff-1       top   routed, whole    --     --      --    32       0     55.2% of     top_signoff.rst
                          sign-off stopped                                     50,647 um2
                          (structure,
                          exceptions,
                          clocks)
top-signoff-2       top   routed, whole    +40.4  0       +9.5  33       0     55.5% of     top_signoff.rst
                          sign-off PASS                                        50,647 um2
size-account        both  counted by unit  --     --      --    --       --    --           synthesis.rst
                          and kind
top-overflow-1      top   global route,    +10.7  0       +6.5  56       --    52.4% of     top_overflow.rst
                          band foot over                                       50,647 um2
                          lanes at 25%                                         placed
                          (stopped)
top-overflow-2      top   global route,    +15.6  0       -4.7  44       --    52.4% of     top_overflow.rst
                          lane pins                                            50,647 um2
                          spread (taken                                        placed
                          back)
top-overflow-3      top   global route,    +9.5   0       +6.0  246      --    52.6% of     top_overflow.rst
                          lane registers                                       50,647 um2
                          in regions                                           placed
                          (stopped)
top-overflow-4      top   global route,    +9.5   0       +6.0  246      --    52.6% of     top_overflow.rst
                          strip blockages                                      50,647 um2
                          hard (stopped)                                       placed
top-overflow-5      top   global route,    -11.5  -11.5   +1.9  134      --    52.4% of     top_overflow.rst
                          guide regions                                        50,647 um2
                          (stopped)                                            placed
top-overflow-6      top   global route,    -39.1  -39.1   -2.1  38       --    52.6% of     top_overflow.rst
                          strip closed                                         50,647 um2
                          too (taken                                           placed
                          back)
top-hold-1          top   routed, SRAM     +57.4  0       +10.5 54       0     54.2% of     top_hold.rst
                          clocks 44 to 86                                      50,647 um2
                          ps early,                                            placed
                          overflow over
                          the limit
                          (sign-off slack)
function-tests      both  RTL, directed    --     --      --    --       --    --           function_tests.rst
                          tests R16, R18,
                          reset race
make-signoff-1      both  routed, make     +57.4  0       +10.5 54       0     54.2% of     signoff_record.rst
                          signoff from a                                       50,647 um2
                          clean checkout,                                      placed
                          SIGNOFF PASS
                          at both levels
release-1.0         both  --release on     +57.4  0       +10.5 54       0     54.2% of     release_1.0.rst
                          make-signoff-1,                                      50,647 um2
                          SIGNOFF PASS                                         placed
                          at both levels
leaf-stitch-1       both  routed, chains   +16.6  0       +11.9 50       0     --           scan_leaf.rst
                          stitched by leaf
                          (flow's timer)
rc-1                both  routed, lane     +10.0  0       +12.5 36       0     --           scan_leaf.rst,
                          fails its                                                         hold_classes.rst
                          equivalence
                          proof (flow's
                          timer)
record-1.1          both  routed, record   +12.5  0       +9.8  26       0     53.3% of     release_1.1.rst
                          renewed, lane                                        50,647 um2
                          SIGNOFF PASS                                         placed
make-signoff-2      both  routed, make     +12.5  0       +9.8  26       0     53.3% of     release_1.1.rst
                          signoff from a                                       50,647 um2
                          clean clone                                          placed
                          with the release
                          bars, SIGNOFF
                          PASS at both
                          levels
eco-tests           both  RTL with the     --     --      --    --       --    --           eco_tests.rst
                          release 1.2
                          patches, 11 top
                          runs pass, lane
                          holds 36 to 49
                          fail
flat-timing-1       both  routed, flat     +10.0  --      -0.8  --       --    --           flat_timing.rst
                          timing of both
                          modes at SS,
                          TT and FF
                          (flat figures,
                          shift hold
                          fails at FF)
top-eco-1           top   ECO routed, 12   +10.0  0       +12.5 --       0     --           eco_1.2.rst
                          cells, equiv
                          fails at
                          ctrl_lane_en[1]
                          (unproved reuse)
top-eco-2           top   ECO routed, 13   +10.0  0       +12.5 --       0     --           eco_1.2.rst
                          cells, frozen
                          passes from M7
                          up, M6 changed
                          on 5 nets
make-signoff-3      both  ECO on release   +12.5  0       +9.8  26       0     53.3% of     release_1.2.rst
                          1.1, make                                            50,647 um2
                          signoff from a                                       placed
                          clean clone
                          with the release
                          bars
late-start-1        both  RTL, lane holds  --     --      --    --       --    --           late_start.rst
                          28 to 42 pass,
                          43 overflows at
                          the worst phase,
                          boot run passes
spares-lane-2       lane  routed with      +10.0  0       +9.3  0        0     61% of       spares.rst
                          spares (flow's                                       10,712 um2
                          figures)
spares-top-2        top   routed with      +10.2  0       +12.4 26       0     52.6% of     spares.rst
                          spares (flow's                                       50,647 um2
                          figures)                                             placed
respin-ref-1        both  routed from RTL  +10.1  0       +12.1 49       0     --           spares.rst
                          with release
                          1.2's change,
                          no spares
                          (flow's
                          figures)
spares-main-1       both  routed with      +12.6  0       +9.1  19       0     53.7% of     spares.rst,
                          spares, strip                                        50,647 um2   release_1.3.rst
                          groups under
                          the lanes; own
                          checks pass
make-signoff-4      both  release 1.3,     +12.6  0       +9.1  19       0     53.7% of     release_1.3.rst
                          make signoff                                         50,647 um2
                          from a clean
                          clone with the
                          release bars
metal-eco-0         top   release 1.4,     +4.5   0       +12.4 --       0     as release   eco_1.4.rst
                          metal-only                                           1.3
                          change, flow's
                          timing; tapped
                          the worst path
metal-eco-1         top   release 1.4,     +12.29 0       +12.3 --       0     as release   eco_1.4.rst
                          gate list                                            1.3
                          final, single
                          spacing; trial
                          sign-off PASS
metal-eco-2         top   release 1.4,     +10.0  0       +12.4 --       0     as release   eco_1.4.rst
                          new nets at                                          1.3
                          double spacing;
                          flow's timing
metal-eco-3         top   as metal-eco-2   +10.0  0       +12.4 --       0     as release   eco_1.4.rst
                          at triple                                            1.3
                          spacing; no
                          better, not
                          shipped
make-signoff-5      both  release 1.4,     +12.47 0       +9.1  --       0     as release   release_1.4.rst
                          make signoff                                         1.3
                          from a clean
                          clone with the
                          release bars
hold-cause-1        top   release 1.3,     --     --      --    --       --    --           hold_cause.rst
                          paths in each
                          stage's
                          estimate and
                          extracted
hold-recover-1      top   release 1.3's    +35.6  0       +11.0 --       0     4,612 to     hold_recovery.rst
                          routed top,                                          1,113 hold
                          recovery stage;                                      buffers
                          flow's timing
reset-width-1       top   RTL, reset-      --     --      --    --       --    --           reset_width.rst
                          width bench
hold15-1            top   routed; SRAM     --     --      --    42       0     5,480 hold   hold_recovery.rst
                          branches, hold                                       buffers
                          at global route
hold15-2            top   routed; no       --     --      --    55       0     3,632 hold   hold_recovery.rst
                          global-route                                         buffers
                          hold repair
hold15-3            top   routed; no       --     --      --    48       0     1,100 hold   hold_recovery.rst
                          padding; flat                                        buffers
                          hold +6.4 SS
hold15-4            top   routed; flat     --     --      --    48       0     1,102 hold   hold_recovery.rst
                          hold buffers                                         buffers
hold15-5            top   routed;          +1.4   0       +3.3  48       0     775 hold     hold_recovery.rst
                          recovery; trial                                      buffers
                          sign-off on the
                          router's
                          extraction
hold15-6            top   as hold15-5,     +10.1  0       +10.1 48       0     932 hold     hold_recovery.rst
                          open extraction                                      buffers
                          at every stage;
                          trial sign-off
release-try-1       both  make signoff     --     --      --    48       0     932 hold     spares.rst
                          at 9c13abc,                                          buffers,
                          stopped: top                                         476 spares
                          floorplan check
                          failed (22
                          spare groups)
spares-15-1         top   815786e, two     --     --      --    71       --    454 spares   spares.rst
                          band points
                          left to the
                          dense row;
                          stopped at
                          global route
spares-15-2         top   8d8ded5 to       +10.0  0       +10.1 72       0     867 hold     spares.rst
                          6594e36, band                                        buffers,
                          columns 2 and 3                                      454 spares
                          named; flow's
                          timing
hold15-7            top   6594e36 from a   +10.0  0       +10.1 72       0     1,989 to     hold_recovery.rst
                          clean clone;                                         867 hold
                          global-route                                         buffers
                          log read
hold15-8            top   hold untimed at  -3.2   --      --    80       0     908 hold     hold_recovery.rst
                          global route;                                        buffers
                          stopped at the
                          recovery exit
hold15-9            top   as hold15-8,     -3.2   --      --    80       0     908 hold     hold_recovery.rst
                          repair aimed                                         buffers
                          2 ps past;
                          stopped
hold15-10           top   1452b21; post-   +10.0  0       +10.0 80       0     908 to 822   hold_recovery.rst
                          route hold                                           hold
                          repair may take                                      buffers
                          setup; flow's
                          timing
release-try-2       both  make signoff at  -0.4   --      +9.3  80       0     822 hold     hold_recovery.rst
                          4077437,                                             buffers
                          stopped: flat
                          setup at SS in
                          the top reports
make-signoff-6      both  release 1.5,     +9.9   0       +10.0 80       0     822 hold     release_1.5.rst
                          from a clean                                         buffers
                          clone with the
                          release bars
top15-gr            top   global route of  +15.3  0       --    80       --    --           release_1.6.rst
                          release 1.5's
                          RTL, baseline
top-1               top   global route,    +13.4  0       --    130      --    --           release_1.6.rst
                          laps in flops;
                          stopped
top-2               top   global route,    +18.4  0       --    105      --    --           release_1.6.rst
                          laps in SRAM
                          bit 63
top-3               top   routed to final  +10.4  0       +10.1 105      0     875 hold     release_1.6.rst
                          from top-2's                                         buffers
                          database
make-signoff-7      both  release 1.6,     +10.4  0       +10.1 105      0     721 hold     release_1.6.rst
                          from a clean                                         buffers
                          clone with the
                          release bars
top17-1             top   global route of  +7.4   0       --    319      --    --           release_1.7.rst
                          release 1.7's
                          RTL on 1.6's
                          flow; stopped
tA-1                top   global route,    +19.4  0       --    102      --    --           release_1.7.rst
                          corners at 35%
                          in placement
top17-2             top   routed to final  +10.1  0       +10.2 102      0     1,038 hold   release_1.7.rst
                          with tA-1's                                          buffers
                          flow
make-signoff-8      both  clean clone of   --     --      --    --       --    --           release_1.7.rst
                          b0ff6da; stopped
                          in the top's
                          detailed route
so17-trial          top   signoff, 18      +10.1  0       +10.2 --       0     8,350 um2    release_1.7.rst
                          checks on
                          top17-2
so17-lane           lane  signoff under    +13.2  0       +9.1  --       0     6,383 um2    release_1.7.rst
                          the release
                          bars, PASS
so17-top-a          top   signoff split    --     --      --    --       --    --           release_1.7.rst
                          for time; 8
                          checks passed,
                          unfinished
make-signoff-9      both  release 1.7,     +10.1  0       +10.2 102      0     1,038 hold   release_1.7.rst
                          from a clean                                         buffers
                          clone with the
                          release bars
=================== ===== ================ ====== ======= ===== ======== ===== ============ ================

The RTL was frozen at commit ``384edf9``, after runs lane-signoff-3 and the
testbench run ``test=lane_enable``; the record is ``rtl_freeze.rst``.
