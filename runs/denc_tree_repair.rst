Top clock tree balance and repair after global route
====================================================

The top's tree serves four kinds of sink from the ``clk`` port: the four
slice pins, each with the insertion delay of its own timing view, the
sixteen mirror memories on four early branches, the 47 clock gates with
their gated registers, and the ungated registers. The global route stage
now repairs slew, setup and hold on the route's own parasitics. Both
stages were developed on run 15's placement and slice views (run R4 on
sign-off's parasitics, ``clk`` insertion 274.7 ps at SS and 182.3 ps at
FF) in a scratch folder, on 3 threads. Every figure is a placement or
route estimate, and the clock groups are read late at both corners, one
corner at a time, as sign-off reads them.

Hold into the receive buffer
----------------------------

After run 15's global route, hold missed by 62 ps at FF on 5,121
endpoints, every one a bit from ``u_rx_input/frame_data`` into one of the
eight receive buffer entries. The worst path shows where the time goes::

    Startpoint: u_rx_input/frame_data[500]$_DFF_P_
    Endpoint: u_rx_buffer/gen_entry[5].stored[500]$_DFF_P_
     338.1  338.1   clock network delay (propagated)
     481.3  481.3   clock network delay (propagated)
      -5.8  483.4   clock reconvergence pessimism
            -62.0   slack (VIOLATED)

The two registers hang on different trees. The tree builder takes a
clock gate for a macro, so all 47 gates had joined the four slices on its
macro tree (``Clock net "clk" for macros has 51 sinks``). The launch
register sits on the register tree, behind 13 delay buffers and seven
levels of the H-tree. The capture register sits behind the macro tree's
root, ten delay buffers, a macro leaf that drives five sinks spread over
up to 311 um, the gate, and the four levels of its own gated tree. The
two paths share only the port and its first buffer, so 5.8 ps of
pessimism is removed where about 330 ps on each side is derated apart.

.. list-table::
   :header-rows: 1

   * - Hold path above, FF
     - Placement estimate
     - Route estimate
   * - launch clock (``frame_data``, early)
     - 312.0 ps
     - 338.1 ps
   * - capture clock (``stored``, late)
     - 378.9 ps
     - 481.3 ps
   * - macro leaf ``clkbuf_leaf_6_clk``
     - 33.0 ps
     - 74.9 ps
   * - slack, with three hold buffers in the path
     - +12.0 ps
     - -62.0 ps

The tree stage had repaired hold on placement estimates, which priced the
long macro leaves at less than half of what the route gives them. The
5,487 hold buffers of run 15 were the price of the split at the root, and
the route then took the rest.

The tree
--------

The gates now leave ``clk`` before the build. Each gated net gets a
clock of its own for the time of the build, so that the builder gives it
a tree of its own, and the clocks are deleted after it. The builder then
sees only the slices as macros and the ungated registers. After the
build, every gate and every slice pin hangs behind a buffer of its own on
one net of the path from the root to its nearest ungated register. All
of them are tried on the first net of their paths at once, then on the
second and so on, and each keeps the net whose larger miss of SS and FF
against the ungated registers' mean is smallest. The buffer stands
beside the net's driver, so that the tree net carries only its input. A
first try that hung the gates straight on the upper nets skewed the
register tree under them: the S0 registers ranged up to 70 ps after the
mean at SS.

The builder's own balancing now delays the register tree by 12 buffers
(about 120 ps at FF) to meet the slices' insertion, where run 15 had 108
delay buffers on both trees. The same hold path now shares the register
tree down to ``clkbuf_0_clk_regs`` and needs no hold buffer::

     306.8   ^ u_rx_input/frame_data[500]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      26.7   ^ clock_tap_38/Y (BUFx4_ASAP7_75t_L)
     357.0   ^ u_rx_buffer/gen_entry[5].stored[500]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -24.9   clock reconvergence pessimism
      28.6   slack (MET)

.. list-table::
   :header-rows: 1

   * - Tree stage (placement estimates)
     - Run 15
     - New tree
   * - delay buffers inserted by the builder
     - 108
     - 12
   * - hold at FF before repair, endpoints
     - -76.6 ps, 6,360
     - -58.6 ps, 1,897
   * - hold buffers
     - 5,487
     - 3,648
   * - func setup at SS / hold at FF after repair
     - -12.3 / +8.2 ps
     - -3.5 / +8.5 ps
   * - rows full
     - 53.6%
     - 52.9%

Clock groups
------------

The port registers' limit is 5% of the period from the registers' mean
(44.4 ps) at every corner. The slices are counted with their view's
insertion delay, and the memories are meant to lead by about 40 ps at
FF (``memory_clock_lead``).

.. list-table::
   :header-rows: 1

   * - Group, from the mean (ps)
     - Run 15, SS
     - Run 15, FF
     - New tree, SS
     - New tree, FF
   * - slice pins with insertion (4)
     - -64.9 to -41.0
     - -11.5 to +6.1
     - -47.3 to -46.4
     - +37.4 to +38.3
   * - memories (16)
     - -135.1 to -93.8
     - -86.6 to -54.3
     - -134.3 to -95.0
     - -74.4 to -50.6
   * - S0 registers (2,052)
     - -31.0 to +10.3
     - -17.3 to +17.4
     - -13.9 to +22.7
     - -4.8 to +22.4
   * - other port registers (1,777)
     - -51.3 to +0.9
     - -32.1 to +6.6
     - -21.3 to +13.2
     - -10.4 to +12.8
   * - the rest (10,540 and 10,587)
     - -45.3 to +53.8
     - -24.5 to +44.8
     - -48.7 to +37.6
     - -30.5 to +30.6
   * - registers' mean
     - 590.1
     - 360.4
     - 580.6
     - 338.0

Run 15's figures are from its tree database on placement estimates, read
by a separate session at each corner. The new tree's are from the stage's
own report after repair (``clock tree and repair``).

The slices cannot meet the mean at both corners from any tap. Their view
takes 1.51 times as long at SS as at FF (274.7 against 182.3 ps), and
the top's registers 1.72 times (580.6 against 338.0 ps), so a pin that
lands on the mean at FF lands about 38 ps early at SS even on a tap that
scales like the register tree. The nets early enough for them (the root,
the builder's delay buffers and the macro tree) run along the die's
horizontal centre line, while the slices' ``clk`` pins lie about 90 um
above and below it (``u_slice0/clk`` at 74.3, 75.4 um), so every such tap
reaches its slice through 110 to 150 um of wire, which scales with the
corner less still. The search kept the builder's macro nets, with the
miss split 47 ps early at SS and 38 ps late at FF. The first costs the
paths into the slices setup at SS, the second costs hold into the slices
at FF, and both are timed through the views.

Repair after global route
-------------------------

Runs 13 and 14 repaired after the route under an incremental route and
went through fewer than ten nets a second, so run 15 had no repair there.
We profiled the same repair on run 15's tree database, with the stage as
runs 13 and 14 had it: its own global route, the estimate on its wires,
``global_route -start_incremental`` and ``repair_design``. It went through 2,000 of
77,480 nets in ten minutes. ``perf`` over 150 s of it::

    45.09%  grt::FastRouteCore::findNetsNearPosition
    13.51%  grt::FastRouteCore::mazeRouteMSMD
     4.11%  grt::Graph2D::getUsageRedH
     3.43%  grt::Graph2D::getUsageRedV

and five ``gdb`` stack samples 15 s apart, all under the same calls::

    grt::FastRouteCore::mazeRouteMSMD
    grt::FastRouteCore::run
    grt::GlobalRouter::findRouting
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::ensureWireParasitic
    rsz::Resizer::resizeToTargetSlew
    rsz::RepairDesign::makeRepeater
    rsz::RepairDesign::repairNetWire

Each repeater that the repair tries makes its net dirty, and the next
parasitic estimate routes the dirty nets again. With overflow left on
the grid, every such call runs the router over the whole grid, ripping
up and routing again the nets near overflowed gcells. In a fresh session
the router starts from the saved guides alone, and the same
``repair_design`` on run 15's route went through every net in 23.4 s
(110 buffers on 62 nets), or 18.3 s after ``-start_incremental``. We
first held the router's congestion iterations at 0 during the repair in
the stage's own session. On the new tree's route that still made no
progress in the first minute (0 of 75,568 nets), and three ``gdb``
samples had moved to the router's whole-grid overflow count
(``FastRouteCore::getOverflow2D``, ``check2DEdgesUsage``,
``Graph2D::updateCongestionHistory``), still under
``ensureWireParasitic`` for each repeater.

The stage therefore writes the route's parasitics as SPEF, estimates
every net on placement, and reads the SPEF back at each corner, so that
repair sees the route's parasitics on every net it leaves alone and
prices the nets it changes on their Steiner trees, without the router.
The changed nets are routed again under ``-start_incremental`` and
``-end_incremental`` afterwards. On run 15's route the SPEF read back
gave -396.2 ps of setup at SS against -399.0 ps from the router's own
estimate (flow constraints), and ``repair_design`` then took 19.1 s (161
buffers on 152 nets, with the stage's 15 ps slew margin).

The stage repairs slew and capacitance, routes the changed nets, reads
the parasitics again, repairs setup (without the paths from ``scan_en``
and ``test_mode``) and hold with the tree stage's 10 ps margin, and
routes the changed nets once more. The SDC is read again on the routed
wires before the figures are taken, so that the port budgets count from
the register nearest the mean with them.

Results at global route
-----------------------

We ran the global route stage on the new tree's database and, for
comparison, on run 15's own tree database, each on 3 threads. The first
column is run 15's own stage, which had no repair. Its slew count was
read from its route database in a separate session.

.. list-table::
   :header-rows: 1

   * - Route estimates
     - Run 15
     - Run 15's tree, new stage
     - New tree, new stage
   * - global route (``GRT-0303``)
     - 12 min 08 s (8 threads)
     - 12 min 36 s
     - 13 min 00 s
   * - overflow after the route (gcells)
     - 1,204
     - 1,204
     - 1,120 (M6 801, M7 112, M4 108)
   * - overflow after the repair's incremental routes
     - no repair
     - 1,945
     - 1,402
   * - buffers from ``repair_design`` / hold buffers
     - none
     - 161 / 1,114
     - 161 / 2,339
   * - func setup at SS, TNS
     - -181.6 ps, -5.59 ns
     - -309.0 ps, -14.11 ns
     - -108.6 ps, -0.97 ns
   * - func hold at FF
     - -62.0 ps
     - +7.2 ps
     - -0.2 ps
   * - pins over the slew limit (320 ps at SS)
     - 316
     - 200
     - 212
   * - whole stage
     - 13 min 51 s (8 threads)
     - about 29 min
     - about 26 min
   * - rows full
     - 53.6%
     - 55.6%
     - 53.8%

The overflow after the incremental routes is the sum over the gcells of
the router's congestion report, since the incremental route prints no
total. On run 15's tree the hold repair after the route put its buffers
on the pin registers' outputs, which also feed the receive head's slot
plan, and that path (``u_rx_input`` to ``u_rx_buffer/next_plan[7]``)
then missed setup by 309.0 ps. On the new tree the same hold path
needs no buffer on the route either::

     331.9   ^ u_rx_input/frame_data[500]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     383.8   ^ u_rx_buffer/gen_entry[5].stored[500]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -26.2   clock reconvergence pessimism
      29.1   slack (MET)

The new tree's worst setup misses are capture inputs whose wire over a
slice is do-not-touch (``cap_data[1359]`` to its S0 register, -108.6
ps, 52 fF and 283.7 ps of wire from the pin to its port buffer). Among
the rest is the mirror's ``bank_write_enable[7]`` into the receive
head's clock gate enable (-35.7 ps). Of the 212 pins over the slew limit, 158 are the
inputs of port buffers at the end of such wires (worst 821 ps on
``cap_data[1359]``). The other 54 lie on nets that the repair priced on
Steiner trees and the router then took round the crowded bands (worst
524.7 ps in ``u_tx_arbiter/u_select``).

Clock groups on the new tree's route estimates, after the repair, read
one corner at a time:

.. list-table::
   :header-rows: 1

   * - Group, from the mean (ps)
     - Run 15, SS
     - Run 15, FF
     - New tree, SS
     - New tree, FF
   * - slice pins with insertion
     - -113.4 to -72.3
     - -52.9 to -14.9
     - -122.8 to -96.9
     - -44.1 to -16.4
   * - memories
     - -161.3 to -90.6
     - -113.3 to -43.6
     - -133.6 to -62.6
     - -87.3 to -14.7
   * - S0 registers
     - -52.3 to -9.5
     - -34.1 to +2.1
     - -11.5 to +22.0
     - -5.8 to +24.0
   * - other port registers
     - -88.4 to -21.2
     - -63.1 to -10.8
     - -32.6 to +21.4
     - -26.6 to +18.6
   * - the rest
     - -65.2 to +95.6
     - -48.6 to +78.2
     - -30.2 to +67.2
     - -27.2 to +52.9
   * - registers' mean
     - 651.8
     - 408.4
     - 621.4
     - 380.2

The port registers now stay within 44.4 ps of the mean at both corners
on route estimates. The slices do not. Their pins' long wires are priced
lower on the route than on the placement estimate, while the register
tree grows by about 40 ps, so the slices end 97 to 123 ps early at SS.

Not done or not checked
-----------------------

- The run 16 goals at global route are not met on run 15's placement:
  overflow is 1,402 gcells (the floorplan's, which run 16 changes), setup
  misses by 108.6 ps on the do-not-touch capture wires, and 212 pins are
  over the slew limit. Hold is repaired (-0.2 ps at FF after the last
  incremental route, against the repair's own +10 ps).
- The incremental routes after the repair raise the overflow (1,120 to
  1,402). A second repair on the route's own parasitics after the first
  incremental route, as the slice's stage does, was not tried.
- The slices' tap is chosen on placement estimates, and the route moves
  them 50 to 75 ps further ahead of the mean at SS. It was not chosen
  again on route estimates.
- Every figure is a placement or route estimate on the slice views of
  run R4. No detailed route and no ``signoff`` run was made on these
  databases, and the memories' Liberty is a typical-only model.
- The tree stage took 28 min on 3 threads beside other runs, about half
  of it in the search for the gates' and slices' nets.
- The stage's stop on slice views with an unbuffered clock pin was seen
  once more on the bad views of ``make top-cts-bad`` (register clock
  arrival 18,195 ps at SS), run by hand in the scratch folder.
