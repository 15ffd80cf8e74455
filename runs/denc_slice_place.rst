Slice placement
===============

``make slice-place`` took the slice from its netlist to a legal placement in
``build/denc_slice/7_detail_place.odb`` on the outline of doc/floorplan.rst
(W = 155.52 um, N = 86.4 um). Timing is at SS from the WC Liberty, with
``sdc/denc_slice/flow.sdc`` (5% OCV, 27 ps setup uncertainty), ideal clocks
and placement parasitics. On 8 threads the floorplan, pins, macros, grid and
scan stages take 10 s together, global placement under 3 min, and repair
with legalization 0.5 to 1.5 min.

.. image:: denc_slice_place.png
   :width: 450

Cells are coloured by module: lanes blue, capture control yellow, compactor
red, group FIFO green, BIST purple, lane macros pale, notch grey.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - L used
     - Area (um2)
   * - A: first placement
     - first, 29,263 cells
     - -160.1
     - -24.46
     - +10.8
     - 47.6%
     - 7,952
   * - B: configuration pins at the corner, no routability mode
     - first
     - -119.2
     - -18.53
     - +10.6
     - 47.6%
     - 7,958
   * - C: B and setup repair at placement
     - first
     - -69.6
     - -8.32
     - +10.6
     - 47.6%
     - 7,966
   * - D: C on the deeper FIFO
     - 30,053 cells
     - -63.7
     - -5.81
     - +10.7
     - 49.5%
     - 8,273
   * - E: D with capture inputs at 480 ps
     - 30,053 cells
     - -1.4
     - -0.03
     - +11.3
     - 49.4%
     - 8,256

Hold is the worst SS slack with ideal clocks. Area is that of every instance,
macros included. Global routing of run E (M2 to M6) has no overflow::

    Total          1855902        558843           30.11%             0 /  0 /  0

From run E's log, before and after the setup repair::

    wns max -23.95
    tns max -4708.29
    [INFO RSZ-0094] Found 539 endpoints with setup violations.
    [INFO RSZ-0051] Resized 20 instances: 3 up, 0 up match, 0 down, 17 VT
    wns max -1.44
    tns max -30.26
    worst slack min 11.28
    PASS  utilization: 49.4% over the L (6009 um2 of cells, 2247 um2 of macros, L 16722 um2), limits 46.0 to 54.0%

Routability mode
----------------

Run A used routability-driven global placement, which never converged::

    [INFO GPL-0042] Number of overflowed tiles: 21949 (29.67%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Its estimate spreads each net's demand over the net's box. The notch is 31%
of the bounding box and has no tracks, and every net whose box spans it
overflows there, which matches the 29.7% of overflowed tiles. Global routing
of the same placement had no overflow (28% of the tracks used). From run B on
the placement is timing-driven only.

Configuration pins
------------------

In run A the worst paths went from ``cap_first`` to the enable of
``u_beat_control/compare_mask``. The picture showed the capture control at the
foot of the right column, 80 um from ``cap_first``, because the 65
configuration pins that feed the mask register were at the foot of the notch
side edge. In run B they sit at the concave corner beside the capture
controls, and the capture control follows them there.

Capture control paths
---------------------

In runs B to D every violating endpoint started at a capture control pin
(``cap_first``, ``cap_last``, ``cap_valid``). The SDC then gave these pins an
input delay of 685 ps, which left 177 ps before the setup time, and the RTL
runs them through four to six gates and out to registers in all eight lanes.
The repair in run C sized these paths, swapped 84 cells to SLVT and upsized
the input buffer, and gained 50 ps, but logic depth was the limit. The ten
worst paths of run D all ran from ``cap_first`` to
``g_lane[4..7].u_lane/read_address[3,5,6]``, at -63.7 to -62.9 ps::

    685.0  685.0 v input external delay
      4.2  689.2 v cap_first (in)
     19.4  708.6 v input515/Y (BUFx12f_ASAP7_75t_SL)
     46.6  755.2 v u_beat_control/_352_/Y (OR4x1_ASAP7_75t_SL)
     55.6  810.8 v u_beat_control/_353_/Y (OR4x2_ASAP7_75t_SL)
     20.4  831.1 ^ u_beat_control/_357_/Y (OAI21x1_ASAP7_75t_SL)
     46.5  877.6 ^ u_beat_control/_363_/Y (OA211x2_ASAP7_75t_SL)
      9.3  886.9 ^ g_lane[5].u_lane/read_address[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The 150 violating endpoints of run D, by register:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
   * - ``g_lane[*].u_lane/read_address``
     - 56
     - -63.7
   * - ``u_beat_control/compare_mask``
     - 64
     - -57.1
   * - ``u_beat_control/predicted_beat``
     - 7
     - -45.4
   * - ``u_beat_control/snapshot_late``
     - 1
     - -43.1
   * - ``g_lane[*].u_lane/write_enable``
     - 8
     - -25.4
   * - ``u_beat_control/snapshot_keyframe``, ``s1_end``
     - 2
     - -20.0
   * - ``g_lane[*].u_lane/write_address``
     - 12
     - -14.2

The top now registers the capture bus before the slices, and the SDC gives
the slice's capture inputs 480 ps (run E). The same paths then have 36 ps
(``cap_accept``, still at 533 ps) to 131 ps of slack.

Scan enable
-----------

The 43 violating endpoints of run E are all SE pins of scan flops, reached
from ``scan_en`` (input delay half the period) through the placement buffer
tree of 10,421 loads. The ten worst (``report_checks -path_delay max
-group_path_count 10``) end on ``u_group_fifo/g_entry[*].stored[277]`` and
``stored[287]``, at -1.4 to -1.0 ps::

    444.4  444.4 v input external delay
      5.6  450.0 v scan_en (in)
     44.1  494.1 v input585/Y (BUFx12_ASAP7_75t_R)
     81.3  575.4 v place4883/Y (BUFx24_ASAP7_75t_L)
     83.5  658.9 v place4747/Y (BUFx6f_ASAP7_75t_SL)
     72.3  731.2 v place4723/Y (BUFx10_ASAP7_75t_L)
     70.0  801.1 v place4720/Y (BUFx2_ASAP7_75t_L)
      1.0  802.2 v u_group_fifo/g_entry[3].stored[277]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
    -61.1  800.7   library setup time

This is the enable tree, not RTL logic, and the repair after the clock tree
can rebalance it. Every path that starts at a register has at least 104 ps of
slack. ``bist_start`` reaches ``u_bist/bist_fail_address`` with 5 ps, the
closest RTL input path.

Open
----

- ``scripts/check_floorplan.tcl`` fails with "chains: not stitched yet"
  until the chains exist. Every other item passes on run E, and the check
  fails as it should on ``tests/cases/macro_in_notch.tcl``.
- ``signoff run signoff/denc_slice.toml --early`` on run E passes lock,
  placement (taps), exceptions, constrained and sdc.
- Not judged yet: hold at FF and with a clock tree, IR drop of the grid,
  detailed routing, and the Vt mix.

Run F
-----

After the top took frames straight from the slice FIFO heads (group_ready is
now a same-clock ready with a 420 ps budget) and the FIFO grew to 11 frames,
``make slice-place`` was run again from synthesis (4 min 38 s on 8 threads)::

    Design area 8255 um^2 34% utilization.
    tns max 0.00
    wns max 0.00
    worst slack max 2.20
    worst slack min 11.21

Six pins on one net still break the slew limit after repair (the net of
``u_compactor/s4_beat[3]``, up to 382 ps against 320 ps). It is an open item
for the repair after the clock tree.
