Top clock tree and routing
==========================

The top's back end runs after ``make top-place`` as four more openroad
stages and a KLayout merge, each saving its own output under
``build/denc/``:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
   * - ``make top-cts``
     - ``flow/denc/clock_tree.tcl``
     - ``9_clock_tree.odb``
   * - ``make top-route``
     - ``global_route.tcl``, ``detail_route.tcl``
     - ``10_global_route.odb``, ``11_detail_route.odb``
   * - ``make top-final``
     - ``final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
   * - ``make top-gds``
     - ``util/def2stream.py`` of the installed flow
     - ``final.gds``
   * - ``make top-pictures``
     - ``picture.tcl``, ``congestion.tcl``
     - ``runs/denc_final.png``, ``runs/denc_congestion.png``

We ran the stages on 4 threads in a build folder of our own, first on the
run 5 placement and then on run 6 (runs/denc_place.rst), which has the new
RTL. The committed slice views still come from the placed slice, so for the
tree we wrote views from the slice's clock-tree database
(``build/denc_slice/8_clock_tree.odb``) with its tree propagated. Every
figure here rests on those views and on placement or route estimates, so
all are estimates.

Runs 16 and 16b
---------------

Both runs place the RTL with the transmit select in two pairs, on the
abstract of slice run R6 (every M6 pin 0.056 um tall, ``scan_en`` and
``test_mode`` on the notch side edge), written from R6's grid database,
with a slow view of R6's placed database. That view has ideal clocks
inside the slice, so every timing figure here is an estimate. Both runs
carry changes 1, 2 and 4 of the top floorplan review: die chain pins on
the track that their slice pin covers, port buffers and S0 registers
straight across from their pins in landing rows, and the east pair fenced
beside the northern memories. Run 16b also moves the southern memory row
one strap pitch (10.8 um) lower (``TOP_SOUTHERN_ROW_DROP=1``). Each ran on
3 threads, run 16 in ``build/denc`` and run 16b in ``build/top_r16b``,
through detailed placement. The tree and global route wait for R6's final
views.

Pins
~~~~

On R6's abstract ``scripts/check_pin_tracks.tcl`` finds no slice pin and
no die pin off track on either run's pin database (``reports/pin_tracks.log``)::

    PASS  u_slice0 M6 notch_side: 0 of 351 pins off track
    PASS  u_slice0 M6 outer_vertical: 0 of 64 pins off track
    PASS  die M6 west: 0 of 156 pins off track
    off track: 0 slice pins, 0 die pins

On R4's abstract (``build/top_scratch_r4``) the pin stage stops, as it
must::

    Error: pins.tcl, 243 128 slice chain pins cover no M6 track of the top, first scan_in[0]

In the quick route below, no net that reaches a slice's ``scan_en`` or
``test_mode`` pin has a guide over a slice's L, against 360 gcells of
overflow on those nets in run 15.

Landing rows
~~~~~~~~~~~~

The landing rows are sized in the floorplan notes (Top floorplan, Landing
rows): three in the northern notch columns and the arms, four in the
southern notch columns. Buffer displacement from the pin's x, by column,
on the placed databases (``report_landing`` in ``8_detail_place.log``)::

    column            pins mean um  max um  over 1 registers mean um  max um
    north/2/notch      620    0.44    1.64      35
    north/3/notch      621    0.41    1.33      15
    south/0/capture    512    0.45    1.24      15       512    0.04    0.68
    south/0/notch      769    0.25    0.98       0       512    0.04    0.69

.. list-table::
   :header-rows: 1

   * - Port buffers over a slice (3,803)
     - Run 15, placed
     - Runs 16 and 16b, placed
   * - mean displacement by column
     - 0.57 to 1.18 um
     - 0.23 to 0.46 um
   * - largest
     - 2.98 um
     - 1.64 um
   * - more than 1 um from the pin
     - 1,473
     - 84
   * - S0 registers more than 1 um from their pin (of 2,048)
     - 1,840
     - 1 (run 16, 2.81 um after legalization), 0 (run 16b)

The run 15 figures are taken on its placed database with the same
report. Its buffers moved further in the tree stage's legalization (501
of them 2 to 10 um, the top floorplan review), which the fixed buffers of
runs 16 and 16b do not.

Bands
~~~~~

Cell area over row area, without taps, by band of the central square
(``report_bands``), with the transmit select's part:

.. list-table::
   :header-rows: 1

   * - Band
     - Run 15, placed
     - Run 16
     - Run 16b
     - Select, run 16 / 16b (um2)
   * - north band
     - 61.5%
     - 59.6%
     - 58.1%
     - 116 / 122
   * - northern memory row and its gaps
     - 50.4%
     - 52.3%
     - 51.9%
     - 153 / 157
   * - middle band
     - 56.8% (16.3 um)
     - 40.0% (16.3 um)
     - 42.8% (27.1 um)
     - 100 / 144
   * - southern memory row and its gaps
     - 49.7%
     - 44.1%
     - 37.6%
     - 100 / 53
   * - south band
     - 31.1% (42.2 um)
     - 42.7% (42.2 um)
     - 44.0% (31.4 um)
     - 31 / 24
   * - west and east arms
     - 41.0%, 43.5%
     - 39.4%, 37.2%
     - 41.9%, 37.2%
     - 15 / 18

The S0 registers of the northern lanes 0 to 3 left the north band (210
um2 in run 15) for the south band. The east pair's 616 fenced cells (90
um2) stand in the gap beside the northern memories, and about 30 um2 that
repair added under its name lie south of the fence. In run 16 the
middle band cannot hold the scatter: 455 um2 of it lands in the south
band and 622 um2 in the north band. In run 16b the middle band holds
1,328 um2 of the scatter and the south band 71 um2.

A quick route (CUGR, ``quick_route.tcl``, clock routed as a signal) of
each placement was read by ``band_load.py``, guides over tracks in each
band (``reports/place_band_load.rpt``). The router's figures differ from
FastRoute's, so only the two runs compare:

.. list-table::
   :header-rows: 1

   * - Band, run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - north band, 16
     - 26.2%
     - 72.4%
     - 92.0%
     - 53.7%
     - 74.2%
     - 36.6%
   * - north band, 16b
     - 25.8%
     - 70.8%
     - 91.1%
     - 52.7%
     - 73.2%
     - 35.9%
   * - middle band, 16
     - 19.9%
     - 64.6%
     - 113.5%
     - 71.9%
     - 97.6%
     - 58.6%
   * - middle band, 16b
     - 20.7%
     - 66.5%
     - 101.7%
     - 64.7%
     - 86.7%
     - 50.3%
   * - southern memory row, 16
     - 14.1%
     - 76.3%
     - 52.5%
     - 62.2%
     - 39.5%
     - 58.2%
   * - southern memory row, 16b
     - 12.8%
     - 65.6%
     - 38.5%
     - 48.6%
     - 28.5%
     - 40.7%
   * - south band, 16
     - 20.9%
     - 53.2%
     - 82.0%
     - 41.2%
     - 67.6%
     - 25.7%
   * - south band, 16b
     - 21.7%
     - 54.3%
     - 86.4%
     - 40.8%
     - 71.9%
     - 23.2%

The northern memory row and the arms move by less than 3 points. CUGR's
own total is 66,411 of wire overflow on 39,274 nets for run 16 and 59,600
on 37,996 nets for run 16b.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Func, SS, placement estimates
     - Run 16
     - Run 16b
   * - first placement, worst setup
     - -57.3 ps
     - -63.8 ps
   * - after the slew limit on slice pins, worst setup (1 endpoint)
     - -24.0 ps
     - -7.6 ps
   * - read-out pins (``readout_data``)
     - +178.6 ps
     - +205.8 ps
   * - memory read data into registers
     - +268.8 ps
     - +265.3 ps
   * - S0 to the northern slices' capture pins
     - +219.8 ps
     - +215.8 ps
   * - through the east pair
     - +111.6 ps
     - +72.7 ps

The one endpoint left is ``u_tx_arbiter/group_ready[1]`` into
``u_slice1/group_ready``. The placed slice's view asks 474 ps of setup at
that pin with its clock ideal, where R4's routed view asked 228 ps, so
the figure will move with R6's final views.

Scan-shift drop (``scripts/ir_shift.tcl``, each slice at R4's 23.40 mW)
passes on both placed databases: 1.91% on VDD and 1.78% on VSS for run
16, 1.77% and 1.78% for run 16b, against 2.0%. The worst VDD point in
both is the cluster of receive-buffer clock gates at x = 88 um in the
north band, each still carrying its whole gated clock before the tree.
The grid stage's ``check_power_grid`` passed on both, so the lower row
leaves every rail fed.

Faults on the way
~~~~~~~~~~~~~~~~~

- A fence for the east pair stopped the global placer::

      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

  The placer counts every fixed block over a fence, and the bounding box
  of ``u_slice3`` covers the whole notch. The fence rows are now kept
  empty by a blockage during placement, and the fence is made after it.
- ``check_placement`` stops on a database with a fence
  (``vector::_M_range_check: __n (which is 738) >= this->size() (which is
  685)``). The fence is removed after the final legalization, once its
  616 cells are seen inside it.
- Repair resizes fixed port buffers and S0 registers in place
  (``s0_data[1652]`` overlapped its neighbour, ``DPL-0033``). Before each
  legalization only a landed cell that overlaps its neighbour is released.
- The first placement left 617 ps of slew on ``u_slice1/group_ready`` and
  up to 366 ps on capture pins, because the slice's view has no slew limit
  on its pins and repair_design saw none. The cells' own limit (320 ps)
  is set on the design for repair_design, which took the worst setup from
  -57.3 to -24.0 ps (run 16) and from -63.8 to -7.6 ps (run 16b).

Choice
~~~~~~

Run 16b goes on. Its middle band is lower on every layer above M2 (M4
from 113.5% to 101.7%, M6 from 97.6% to 86.7%), the southern memory row
drops by 10 to 17 points, and the north band by 1 to 2. The south band
rises by 1 to 4 points on M3, M4 and M6 and stays below 87%. Read-out
timing holds (+205.8 ps at the pins, the northern read data 3.5 ps
slower), the scan-shift drop passes, and the scatter sits in the middle
band. Its memory clock branch and hold are not judged yet.

Not checked
~~~~~~~~~~~

- No tree, FastRoute global route or detailed route has run on either
  placement. The band loads come from CUGR.
- The southern memories' clock branch and their hold lead in run 16b
  need the tree (the clock-tree stage builds one branch a notch row).
- Every timing figure rests on the placed slice's view of R6.
- The scan-shift drop takes the slices at R4's shift power, since R6 has
  no power figure yet.

Clock tree
----------

The tree is built for ``clk`` and ``tck`` with LVT buffers and the clock
wires estimated on M5. The slices are macro sinks, and the tree builder
balances them with the insertion delay that their Liberty view gives
(``max_clock_tree_path``, 223 to 230 ps at SS in the views we used). The
sixteen mirror memories are taken off the clock net first, because the
builder would otherwise put them on its macro tree with the slices. After
the tree each notch row of four memories gets one ``BUFx8`` in front of its
clock pins. The buffer is fed from the tree net, between the clock pin and
the nearest register, whose arrival at FF brings the memory edge 40 ps
ahead of the registers' mean arrival (doc/plan.rst, Memory hold). The
stage then sets ``::clock_tree_built``, reads the flow SDC again, repairs
setup at SS and hold at FF with a 10 ps margin, and legalizes.

.. list-table::
   :header-rows: 1

   * - Memory branch (run 6)
     - Fed from
     - Latest memory edge at FF (ps)
     - Lead on the registers' mean (ps)
   * - south-east
     - ``clk_regs``
     - 230.1
     - 46.7
   * - south-west
     - ``delaynet_72_clk``
     - 232.0
     - 44.7
   * - north-east
     - ``delaynet_22_clk``
     - 236.7
     - 40.1
   * - north-west
     - ``delaynet_17_clk``
     - 233.4
     - 43.4

The registers' mean arrival is 276.7 ps at FF. Over all registers the
latency runs from 214 to 569 ps across both corners (``cts_latency.rpt``).

Views from an unbuffered slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first tree, on the committed views, inserted 2,482 delay buffers in
front of the registers, and clock arrival ran from 3.0 to 8.1 ns::

    [INFO CTS-0036]  inserted 2482 delay buffers
    3044.89 7289.40 latency

A view written from a placed slice has ideal clocks, and its ``clk`` pin
carries the whole unbuffered clock net: 2,112 fF of pin load and 736 ps of
insertion delay at SS (2,776 fF and 3.6 ns in a later one). The builder
balances the top's registers to that. With views written from the slice's
tree the pin load is 9.6 fF, and the same stage inserted 73 delay buffers
(83 on run 6).

The stage now stops when any register's clock arrives later than one
period at SS, and names the slice views. ``make top-cts-bad`` runs it on a
copy of the views whose ``clk`` pin has 2.5 pF and 3 ns, and expects that
stop::

    Error: clock_tree.tcl, 50 register clock arrival reaches 14698 ps at SS,
    over 889 ps: check the slice views' clk pin

Hold repair and the capture inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair inserted 8,956 buffers on 3,612 endpoints of run 6 (6,110 on
run 5). The worst endpoints were port registers, at -106.8 ps
(``u_rx_input/frame_data[4]``). The port registers are not clocked at the
mean arrival, and by a different amount at each corner. ``u_capture/s0_data[166]`` is clocked
at 347 ps at FF, 67 ps after the reference pin, but 41 ps before the mean
at SS. The hold repair put six ``BUFx2`` on ``cap_data[166]``, which cost
404 ps at SS, and the func mode now misses on the capture inputs only::

    Startpoint: cap_data[166] (input port clocked by clk)
    Endpoint: u_capture/s0_data[166]$_DFF_P_
                                 -52.5   slack (VIOLATED)

The hold of that path after repair is +121 ps at FF, so the repair
overshot. The port registers' arrival has to come within 5% of the period
of the mean at both corners in sign-off anyway, and the next step is a
tree that keeps them there, with hold repair after it.

Setup repair after the tree leaves out paths from ``scan_en`` and
``test_mode``, which every mode at 888.8 ps holds by case analysis. The
run 6 figures below were taken before that change.

Global route
------------

Signals use M2 to M7 with the platform's layer adjustment of 0.25, the
clock M4 to M7. Over a slice only M7 is free, because the slice abstract
obstructs M1 to M6 over its L, and the stage stops if a layer below M7 is
not obstructed there. The route must end with no overflow.

Neither placement routes. On run 5 the router was still removing overflow
at extra iteration 12 of 50 after 40 minutes and was stopped. A second try
with an adjustment of 0.10 on M3 to M7 did not converge within 10
iterations, and the router then started its iterations again with the
clock nets' rules removed. On run 6 it was at iteration 6 of 50 after
12 minutes.

For a map we routed both placements once with CUGR, which finishes in a
minute and keeps its overflow. Run 6 ended with::

    Nets with overflow: 57060.
    Total wire overflow:   438993
    Bottleneck:            (3, 461, 291)

against 53,943 nets and 332,671 on run 5.

.. image:: denc_congestion.png
   :width: 450

``congestion.tcl`` draws the map from the route guides: demand over the
tracks of M2 to M7 in each routing cell, with the slices' and memories'
obstructions taken out. Blue is free, green half full, yellow 80% and red
full. The bottleneck is M4 in the east arm of the horizontal channel
(263 um, 166 um), and its twin in the west arm was the bottleneck of run 5.
The capture lanes 4 to 7 of all four slices have their pins on the inner
horizontal edges, facing these arms, and their wires run along the arms
on M4 and M6 from S0 in the notches. The other full areas are the band
north of the northern memories (receive buffer, transmit arbiter and
output stage, and the slices' ``group_*`` pins), the channel centre
(scatter) and the band south of the southern memories (read-out), with the
mouths of the vertical channel at the die edges. The congestion is set by
the floorplan and the RTL, and no router setting that we tried removes it.

Detailed route
--------------

Not reached. As a test of the stage we started it on the CUGR route, and
pin access stopped it on three slice pins::

    [ERROR DRT-0073] No access point for u_slice0/bist_fail (denc_slice).
    [ERROR DRT-0073] No access point for u_slice1/bist_fail (denc_slice).
    [ERROR DRT-0073] No access point for u_slice2/cap_accept (denc_slice).

``bist_fail`` is an M4 pin 2.2 um from the end of the notch side edge of
the southern slices, where the mirrored M4 pins lie half a track off the
die's grid. ``cap_accept`` is an M5 pin at the west end of the notch top
edge of ``u_slice2``, mirrored in x. Both are pin positions of the slice
abstract.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage (run 6)
     - Time
     - Func setup at SS (ps)
     - Func TNS (ns)
     - Hold at FF (ps)
     - Cells over the rows
     - Other
   * - placement (runs/denc_place.rst)
     - 25 min 54 s
     - +3.0
     - 0
     - -8.7 (SS, ideal clocks)
     - 10,370 um2, 42.5%
     -
   * - clock tree and repair
     - 30 min 43 s
     - -52.5
     - -2.92
     - +5.5
     - 11,766 um2, 48.2%
     - flow SDC -482.5 ps (``scan_en`` into the slices)
   * - global route
     - over 12 min
     -
     -
     -
     -
     - overflow still at iteration 6 of 50
   * - detailed route, final, GDS
     - not run
     -
     -
     -
     -
     - pin access fails on three slice pins

The tree stage was then run again in ``build/denc`` on the committed
scripts (the latency stop, setup repair without the test inputs), with the
slice's Liberty views written from run R1 (runs/denc_slice_signoff.rst),
whose ``clk`` insertion is 163 to 173 ps at SS. The abstract LEF stayed
the placed slice's, so that placement did not have to run again.

.. list-table::
   :header-rows: 1

   * - Stage (run 6, R1 views)
     - Time
     - Func setup at SS (ps)
     - Func TNS (ns)
     - Hold at FF (ps)
     - Cells over the rows
     - Other
   * - clock tree and repair
     - 23 min 27 s
     - -43.2
     - -1.30
     - +5.5
     - 11,723 um2, 48.0%
     - 52 delay buffers, 8,552 hold buffers; memory branches lead the registers' mean (242.2 ps at FF) by 45.9 to 58.2 ps
   * - global route, 10 congestion iterations with overflow kept
     - stopped after 1 h 40 min
     -
     -
     -
     -
     - the router restarted its iterations five times, removing the clock nets' rules each time, and never wrote a database

Before repair, the tree left setup at -246.7 ps and hold at -72.8 ps
(3,541 endpoints).

.. list-table::
   :header-rows: 1

   * - Stage (run 5)
     - Time
     - Func setup at SS (ps)
     - Func TNS (ns)
     - Hold at FF (ps)
     - Other
   * - placement with setup repair
     - 10 min 32 s
     - -185.8
     - -22.65
     - -4.5 (SS, ideal clocks)
     - flow SDC -194.1 ps
   * - clock tree on the placed-slice views
     - stopped
     -
     -
     -
     - 2,482 delay buffers, latency 3.0 to 8.1 ns
   * - clock tree and repair
     - 31 min 57 s
     -
     -
     - +8.5
     - flow SDC -646.4 ps on the ``group_ready`` round trip through ``u_slice1``
   * - global route
     - stopped after 40 min
     -
     -
     -
     - overflow at iteration 12 of 50

Runs 7 to 9
-----------

Runs 7 and 8 were trials on the old and new power grids, with the port
buffers of ``repair_design.tcl`` and the slice views of run R3. Their build
folders were lost with the machine they ran on, so only the figures
written down at the time are kept here. Run 9 is the first top run of the
rebuilt slice (run R4, capture pins on M3 alone), placed on views written
from the slice's floorplan and given its tree on views written from the
slice's clock-tree database (``clk`` insertion 218.5 ps at SS).

.. list-table::
   :header-rows: 1

   * - Run
     - Placement, func setup at SS (ps)
     - Tree, func setup at SS / hold at FF (ps)
     - Hold buffers
     - Global route
     - Overflow (gcells)
   * - 8
     - +1.8
     - +1.1 / +4.4
     - 6,997
     - 19 min 56 s, slices as covers
     - 13,157 (M6 7,142, M7 3,903)
   * - 9
     - +2.4 (flow SDC -105.8)
     - -14.1 / +6.5
     - 5,674 on 2,485 endpoints
     - 22 min 03 s, slices as covers
     - 16,177 (M2 897, M3 1,089, M4 1,687, M5 876, M6 7,715, M7 3,913)

Both routes ended with their overflow kept, and both stages then stopped
at ``estimate_parasitics -global_routing`` with ``EST-0005``, run 9 before
it wrote its database. The estimate now runs right after the route.

We read run 9's congestion report (``reports/route_congestion.rpt``) by
region and by net. The overflow had four causes:

- Hold buffers on the slices' own scan chains. A ``scan_in`` port stands
  on the die edge straight across from its slice pin, but the hold repair
  put a buffer on 128 of those nets, in the nearest rows, which are in the
  central square. Each wire then crossed a slice twice, sideways, where
  only M7 (vertical) is open, for about 120 gcells of overflow a net
  (``scan_in[110]``, ``u_slice3/scan_in[16]`` and others), 1,310 in the
  south-west alone.
- Logic in the channel arms. The placer filled the north arm of the
  vertical channel with receive logic (``u_rx_input``, ``u_rx_buffer``),
  and its mouth overflowed by 2,463 gcells. The plan keeps the arms for
  wires and repeaters.
- The centre between the northern memories (x 150 to 200 um, y 175 to
  225 um): 4,110 gcells, three quarters of them horizontal, on the
  transmit select, the scatter queues and the memory write data. The
  memories stand 4.9 to 5.3 um apart with their pins on M4 in those gaps,
  so their nets leave over the memories on M6.
- Port nets at the notch edges: transmit data over the north-west slice
  (821 gcells at x 55 to 80 um) and receive data over the north-east one
  (739), where the registers' band under the pins was full.

Run 10 took the four fixes that these call for at once: no buffer on a
net between a top port and a slice pin (the clock-tree stage marks them
do-not-touch: 256 nets, the slices' 128 ``scan_in`` and 128 ``scan_out``),
no rows in any arm, a placement density of 0.56 for 0.62, and a layer
adjustment of 0.15 on M4 and M5 and 0.10 on M6 and M7 for 0.25, which
leaves M2 and M3 their room for pin access. Its tree was built on slice
views written from run R4's routed database (``clk`` insertion 161.2 ps
at SS, against 218.5 ps from the clock-tree database).

.. list-table::
   :header-rows: 1

   * - Run 10
     - Figure
   * - placement
     - func setup +2.2 ps at SS, rows 50.6% full (21,425 um2 of rows)
   * - clock tree and repair
     - func setup -1.6 ps at SS, hold -30.2 ps at FF, 2,996 hold buffers, rows 54.9% full
   * - hold misses left
     - six slice pins, ``scan_in[29]`` to ``[31]`` of ``u_slice0`` and
       ``u_slice1``, -36.8 ps at FF: the slice view asks 86.5 ps of hold
       there, and the nets carry no buffer now
   * - global route (22 min)
     - overflow 16,658 (M2 97, M3 73, M4 989, M5 65, M6 13,827, M7 1,607);
       setup on route estimates -356.8 ps, TNS -189.25 ns

The centre between the northern memories fell from 4,110 gcells to 35,
and the north mouth from 2,463 to 0. The overflow moved to the square's
west and east edges (5,204 and 4,431 gcells at x 55 to 80 and 255 to
280 um, y 55 to 165 um), on the capture stage's nets (``s0_data``) and the
capture port nets. Lanes 4 to 7 of every slice have their pins along the
horizontal channel's arms, and their capture registers had stood in the
arms' rows. With those rows cut, each bit ran from the port into the
square and back out along the arm. Run 11 cuts only the rows of the
vertical channel's arms.


Run 11
~~~~~~

.. list-table::
   :header-rows: 1

   * - Run 11
     - Figure
   * - placement
     - func setup +3.8 ps at SS, rows 47.3% full (22,918 um2 of rows)
   * - clock tree and repair (slice views of R4's routed database)
     - func setup -8.9 ps at SS, hold -22.2 ps at FF (the slices'
       ``scan_in[29]`` to ``[31]``), 50 delay and 2,597 hold buffers; the
       memory branches lead the registers' mean at FF by 41.1 to 51.0 ps
   * - global route (14 min 47 s)
     - overflow 586 (M2 10, M3 22, M4 43, M5 12, M6 464, M7 35), most of it
       at the west notch edges (x 60 to 80 um, y 200 to 260 um); setup on
       route estimates -332.6 ps, TNS -37.37 ns, hold -52.5 ps at FF

The setup misses on the route estimates are the capture inputs of the
northern slices' lanes 0 to 3 (``cap_data[1024]`` to ``[1279]`` and
``[1536]`` to ``[1791]``, worst -284.6 ps on ``cap_data[1634]``). Their
pins are on the south edge, and the port buffer stood beside its capture
register at the north side of the square, so each bit crossed the
southern slice and the whole square, about 260 um, on one do-not-touch
wire. The placement estimate had priced that wire at +3.8 ps.

Detailed routing was started on run 11 with the 586 gcells of overflow
and the setup miss left, so that the top goes through every stage and
the whole sign-off in this pass; both stand in signoff/pending.

Run 12 was a trial in a build folder of its own, from run 11's global
placement and on the final slice views, with ``repair_design.tcl``
changed to put each port buffer of a pin over a slice in the first row
straight across the slice from the pin, where the wire lands, so that
repair could buffer the rest of the net. It placed at +4.9 ps and left
-0.1 ps after the tree, but on route estimates it still missed by
-249.5 ps (TNS -28.31 ns, ``cap_data[1436]`` alone at -201.6 ps, the next
at -104.7 ps), with 999 gcells of overflow. The change is not committed.
What remains is the lack of any timing repair after global route at the
top, which the slice flow has.

The project's own checks on run 11's global-route database
(``scripts/check_vt_mix.tcl``, ``check_floorplan_top.tcl`` and
``ir_shift.tcl``, as ``make own-checks`` runs them on a final database):
SLVT 22.8% of 68,398 cells (limit 28%), rows 51.0% full, channels of
11.970 and 11.976 um (limit 12.000 um), margins of 5.304 to 5.400 um,
memory channels of 4.880 to 5.312 um, and a scan-shift drop of 1.78%
(VDD) and 1.80% (VSS) against 2.0%, with each slice taken at run R4's
23.40 mW. All pass.

Detailed route of run 11 (8 threads): pin access completed with no
``DRT-0073`` (review row 46), in about 30 minutes and 28 GB; the first
iteration ended with 101,021 violations in 33 minutes and the next six
with 50,790, 49,205, 22,160, 17,296, 13,986 and 13,362, about 25 to 36
minutes each. The route was still running at 16:15 UTC, 3 h 52 min after
it started, when the session ended.

A second trial on run 12's tree database, with timing repair after the
global route (``repair_design``, ``repair_timing`` for setup and hold,
legalization and an incremental route, as the slice's stage does), was
started beside it and had not reported when the session ended; it gave
no figure.

Runs 13 to 15 and the detailed route's markers
----------------------------------------------

We first read where run 11's detailed route left its markers. Its
global-route database was routed again for two iterations (8 threads,
``-droute_end_iter 1``, which runs iterations 0 and 1, 1 h 10 min beside
other runs, ending at 50,790 violations as run 11 did), and the marker
report was tallied by type, layer and region with ``flow/denc/markers.py``
(33,171 markers):

.. list-table::
   :header-rows: 1

   * - Region
     - Markers
     - Most frequent
   * - channel cross (the centre between the memory rows)
     - 9,410
     - M3 shorts 2,103, M3 spacing 1,112, M2 end-of-line 1,075
   * - notch side edge of ``u_slice0`` (within 0.5 um)
     - 5,705
     - M7 and M6 end-of-line keep-out, V6 cut spacing and cut shorts
   * - notch side edge of ``u_slice1``
     - 2,153
     - V6 cut spacing 689, M6 shorts 448
   * - notch side edges of ``u_slice2`` and ``u_slice3``
     - 136
     -
   * - the four notches
     - 15,102
     - M3 shorts and spacing, M2 end-of-line

.. image:: denc_route_markers_r11.png
   :width: 450

The two red columns are the notch side edges of the southern slices. The
router logged ``DRT-0418`` (no pin on the routing grid) for 832 of their
pins, all on M6, and ``DRT-0421`` for the 128 die-edge scan pins straight
across from their outer edges. The southern slices are mirrored in y, and
the die's tracks can hold only one horizontal layer of a mirrored slice on
grid. M4 is that layer, so the M6 pins lie 24 nm off their tracks (a
pin at 0.016 um past a track in the slice lands 0.040 um past one at
the top). Each is reached by a via straight up from the pin, and those
via columns break the cut spacing and end-of-line rules that no later
iteration mends: run 11's last iterations kept about 780 V6, 2,380 M6
and 1,280 M7 markers unchanged. A track of one line through each off-track
pin put all of them on the grid (no ``DRT-0418`` left), but the track
assigner then used those 411 lines across the whole die, and the first
iteration stood at 105,290 violations at 40% against 50,169 without. It
was stopped and taken out. The lasting fix is a slice pin shape that
covers a track in both orientations (0.056 um tall instead of 0.032 um),
which needs a slice run of its own (review row 50).

Run 13 put each port buffer of a pin over a slice in the first row
straight across the slice, where the M7 wire lands, and repaired timing
after the global route under an incremental route. Its row search also
took rows up to 20 um to the side, and the wires then needed a horizontal
run over the slice: 4,115 gcells of overflow at the notch corners. The
repair had not ended after 50 minutes and was stopped.

Run 14 took only rows straight across, and slice views timed on
sign-off's parasitics of run R4 (``clk`` insertion 274.7 ps at SS and
182.3 ps at FF, against 161.2 and 95.2 ps on the flow's own extraction).
The tree closed hold (+6.8 ps at FF, 2,789 hold buffers) at -8.8 ps of
setup. The global route left 1,230 gcells of overflow (M6 1,014) and read
-316.5 ps on route estimates; three ``scan_en`` tree nets crossed
``u_slice2`` sideways at y = 290 um (363 gcells), because the slices'
``scan_en`` pins face the die margin and the fanout tree had grouped them
with the top's flops. The repair after the route went through 1,000 of
74,338 nets in two minutes and was stopped.

Run 15 buffers every net over 100 um at placement (6,055 buffers on 3,321
nets), leaves the slice pins on the root of each fanout tree and has no
repair after the route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 14
     - Run 15
   * - placement, func setup at SS
     - -1.7 ps (run 13's placement)
     - -7.8 ps, rows 48.9% full
   * - tree and repair, func setup at SS / hold at FF
     - -8.8 / +6.8 ps, 2,789 hold buffers, rows 50.6%
     - -12.3 / +8.2 ps, 5,487 hold buffers, rows 53.6%
   * - global route
     - 12 min 34 s, overflow 1,230 (M6 1,014)
     - 13 min 51 s, overflow 1,204 (M6 946, M7 133)
   * - route estimates, func setup at SS / hold at FF
     - -316.5 ps (flow constraints) / -26.9 ps
     - -181.6 ps / -62.0 ps; flow constraints -399.0 ps
   * - worst setup paths on route estimates
     -
     - ``cap_data[1394]`` and ``[1353]`` to their S0 registers (-181.6 and
       -168.8 ps), the mirror's ``bank_write_enable[7]`` into the receive
       buffer (-113.9 ps)

.. image:: denc_congestion.png
   :width: 450

Run 15's congestion map shows the remaining hot spots: the band between
the two memory rows (the scatter and the memory write data) and the band
north of the northern memories (the receive buffer). The overflow itself is
again most at the notch edges, in gcells that the slices' obstruction
closes (capacity 0, usage 1), where the pins of the notch side edges and
the over-slice port wires meet the L.

Run 15's detailed route
~~~~~~~~~~~~~~~~~~~~~~~

Run 15 was detailed-routed on 10 threads with the iterations cut short at
four (``TOP_ROUTE_ITERATIONS=3``, iterations 0 to 3), beside the slice's
own route, so that the top would reach a final database, a GDS and a full
sign-off run in this pass. Pin access again logged ``DRT-0418`` for the
southern slices' M6 pins.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 11 (8 threads)
     - Run 15 (10 threads)
   * - 0
     - 101,021
     - 116,893
   * - 1
     - 50,790
     - 61,383
   * - 2
     - 49,205
     - 57,965
   * - 3
     - 22,160
     - 27,609
   * - time for the four
     - about 2 h 10 min
     - 1 h 41 min with pin access, peak 27.4 GB

The route was written with its 27,609 violations (24,214 markers in the
report), the final stage took 3 min 37 s and the GDS merge with run R4's
slice GDS 21 s. By region the markers are:

.. list-table::
   :header-rows: 1

   * - Region
     - Markers
   * - channel cross (the band between the memory rows)
     - 8,248
   * - the four notches
     - 9,512
   * - notch side edges of ``u_slice0`` and ``u_slice1`` (off-track M6 pins)
     - 5,121
   * - over the slices, other edges, margins
     - 1,333

.. image:: denc_route_markers_r15.png
   :width: 450

The two causes are the ones run 11 showed: the southern slices' pin shape
(review row 50) and the full horizontal layers of the central bands (the
top floorplan review). The route was not continued, because neither will
yield to more iterations at the rate of about 25 minutes each.

Own checks on run 15's final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-vt own-floorplan own-ir`` on ``build/denc/final.odb``, with run
R4's slice in place:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``scripts/check_vt_mix.tcl``)
     - pass, 21.9% of 70,947 cells (limit 28%)
   * - rows, channels, margins, memories (``scripts/check_floorplan_top.tcl``)
     - pass, rows 53.6% full (limit 56%), channels 11.970 and 11.976 um,
       margins 5.304 to 5.400 um, memory channels 4.880 um
   * - scan-shift drop (``scripts/ir_shift.tcl``), each slice at R4's 23.40 mW
     - pass, 1.78% (11.20 mV) on VDD and 1.80% (11.40 mV) on VSS against
       2.0% (12.6 mV), a margin of 1.4 and 1.2 mV
   * - top chains (``make top-scan-handoff``)
     - 48 own chains of 299 to 300 flops, 47 lockup latches, and the 128
       slice chains through the top

The scan-shift margin is about 0.2% of the supply, as on run 11: the grid
is unchanged, and each slice is still taken at R4's shift power. A slice
whose shift power rose by a tenth would bring the top to its limit.

Sign-off of run 15
~~~~~~~~~~~~~~~~~~

``signoff run signoff/denc.toml -j 12 --record`` on run 15's final
database, with run R4's slice views (sign-off's parasitics) and GDS, in
all five modes, started at 21:21 UTC. It had not ended when this pass
ended, so it wrote no verdict, no report.json and no line in
runs/signoff.csv. Its checks, as they ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, size, coverage, bench, structure, design, grid, equiv, gatesim, rtl, mutants, power, parasitics, corners
     - pass
   * - placement
     - open under its 'tool:' row: ``legal`` counts 7,907 overlaps of the
       slices' bounding boxes with cells and fill in the notches; the
       other three items pass
   * - macros
     - open under its 'tool:' row: ``overlap`` counts 359,082 pairs of a
       slice's bounding box with the memories and cells; the other ten
       items pass
   * - lvs
     - fail: ``gds/cells``, the slice drawn twice over its kit cells and
       vias by the GDS merge; after the merge fix (``--only lvs``, 6 min
       21 s) that item passes, and 21,120 database wires missing from the
       GDS and 261 shorts remain
   * - drc
     - fail, 2 of 22 items (``gds/cells`` as above, and eleven rules on M4
       to M7, most M4.W.3 with 6,820 markers and M4.S.1 with 2,897), on
       232 of the 1,156 windows, in 26 min 30 s
   * - crossings
     - fail, 8 of 17: 181 crossings unlisted and four entries matching
       nothing, because the entries named the units' nets, which repair
       had renamed; with the entries naming the launching registers
       (``--only crossings``) 17 of 17 pass
   * - electrical
     - fail, 0 of 31: 1,057 pins over the slew limit at SS (worst 926 ps on
       the transmit select) and 5 over the capacitance limit
   * - slack
     - fail, 78 of 105: setup -203.7 ps at SS in func (1,484 endpoints,
       ``u_tx_arbiter/grant[0]`` to the output stage) and -92.0 ps at TT
       (``cap_data[931]``); hold -62.9 ps at FF (5,121 endpoints,
       ``u_rx_input/frame_data`` into the receive buffer), also in shift
   * - clocks, sdc, constrained, exceptions, routing, ir and the rest
     - not reported: the four at-speed modes' timing audits at SS were
       still running 58 minutes after the start when this pass ended, and
       the run had given no line for these checks

The timing is that of a route with 27,609 violations and no repair after
placement and the tree, so it shows where the design stands, not a
closure figure.

Not done or not checked
-----------------------

- No top database was routed, so ``final.odb``, ``final.gds``, the final
  picture and the sign-off run do not exist. The final stage and the GDS
  merge were run only on the clock-tree database with fill, to test them,
  and the merge on a slice GDS streamed from the slice's tree database,
  since ``build/denc_slice/final.gds`` was not there yet.
- On that filled, unrouted database ``signoff run --only
  placement,macros,grid`` passed the grid and failed two items that read a
  slice as its bounding box: ``placement:legal`` (6,419 overlaps of the
  slices with cells and fill in the notches) and ``macros:overlap``
  (389,624 pairs, the memories among them). ``scripts/check_floorplan_top.tcl``
  passed on the same database and stands in for both.
- The func figures of the clock-tree stage on run 5 were read after the
  shift SDC in the same session, which leaves its 5 ns period set, and
  are not given. The stages now report the func mode only.
- Antenna repair is in the global route stage, but the kit's LEF has no
  antenna rules.
- Shift-mode hold is covered only through the flow SDC, which leaves
  ``scan_en`` and ``test_mode`` free. No stage reads ``shift.sdc``.

Power grid for scan shift
-------------------------

The project's scan-shift IR check (``make own-ir``, 50% toggle at 5 ns,
bump points on a 50 um array) read 6.0% on VDD and 6.7% on VSS at the
placed run 6, against the top's share of 2.0%. The drop map showed cells
next to a bump already 6 to 8 mV down and most of the die near 25 mV.
Each bump fed a single 0.8 um M9 strap, which over the logic was the only
path, because M8 was kept out of the rows (a via stack from a rail cannot
pass an M8 strap). Over the slices M8 was in practice one pair every
21.6 um, since the straps in between fell on the slice pin rows. Wider
M8 and M9 straps at the same pitch made pdngen stop with ``PDN-0179``
(channels between the memories left without VSS on M2).

The grid now builds M8 after every stack: one 0.2 um strap over each rail
of its own net, across the whole die. pdngen leaves a strap alone where
it covers a same-net stack, and the strap clears the other net's stacks
by 0.15 um, so every rail keeps its stacks and M8 crosses the logic. A
2.0 um M9 pair sits midway between the regular pairs and joins M8 only.
The stacks to the rails, memories and slices are unchanged, so M7 over a
slice stays 15.4% blocked. Each trial rebuilt the grid on a copy of a
placement with its supply wiring stripped and ran ``scripts/ir_shift.tcl``
as ``own-ir`` does.

.. list-table::
   :header-rows: 1

   * - Grid
     - Placement
     - VDD
     - VSS
   * - as before (0.8 um M9 pairs, M8 over slices and memories only)
     - run 6
     - 6.37%
     - 7.04%
   * - as before
     - run 7
     - 6.35%
     - 7.06%
   * - wide M9 pairs, M8 0.32 um at 1.62 um, old M8 removed
     - run 6
     - 3.00%
     - 2.71%
   * - as above, M8 on rails of its own net
     - run 6
     - 2.67%
     - 2.39%
   * - M8 0.2 um on every rail (the committed grid)
     - run 6 placed, before the tree
     - 2.34%
     - 1.78%
   * - the committed grid
     - run 7 placed (``make own-ir``)
     - 1.75%
     - 1.78%
   * - the committed grid
     - run 7 after the clock tree
     - 1.78%
     - 1.80%

The VDD miss on run 6 before the tree is a cluster of four receive-buffer
clock gates, each still carrying its whole gated clock load. The worst
points are now the slices (9.8 to 11.35 mV), whose current the analysis
takes out at the middle of each M6 pin. The margin is about 1.3 mV, so a
10% rise in slice power would bring the check close to its limit. Supply
vias rise from 89,807 to 146,742. The sign-off bump points
(``signoff/denc.toml``) follow the new straps. DRC on the new M8 and M9
shapes has not been run yet.
