Slice floorplan
===============

The slice ``denc_slice`` is an L: a square bounding box of side W with a
square notch of side N cut from its south-west corner, in the R0 frame of
``u_slice3``. W and N are multiples of 8.64 um (32 rows, 160 sites, and whole
M2, M4 and M6 pitches), so that rows, tracks and pins stay aligned in all four
orientations at the top. The scripts are ``flow/denc_slice/*.tcl``, with every
size in ``flow/denc_slice/settings.tcl``, and ``make slice-place`` runs them.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box W
     - 155.52 um (18 x 8.64)
   * - notch N
     - 86.40 um (10 x 8.64), W/sqrt(3) = 89.79 um
   * - L area
     - 16,722 um2
   * - rows
     - 542 of 0.27 um, cut back to x = N below y = N + 0.27 um
   * - utilization over the L
     - 50.1% placed and 52.7% after global route in run R6 (target 52%)

Outline
-------

We sized W from the first synthesis (runs/denc_slice_synth.rst) and kept N
near W/sqrt(3), so that the notch is a third of the bounding box:

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - scan netlist, 9,801 SDFHx1 and 19,462 other cells
     - 5,536
   * - taps and endcaps
     - 84
   * - port buffers (1,284 ports)
     - 90
   * - clock tree, hold and timing repair, 10% of the above (estimate)
     - 570
   * - eight fakeregfile_128x64 (8.36 x 33.6 um)
     - 2,247
   * - total
     - 8,527

At 52% this needs an L of 16,400 um2, and with N = W/sqrt(3) a W of 156.8 um.
The nearest frame step, W = 155.52 um with N = 86.4 um, gives an L of
16,722 um2 (51.0%). One step larger (164.16 um, N = 95.04 um) would give
47.6%, and one step smaller (146.88 um) 60.4%. The netlist has since grown by
the eleventh group FIFO entry (10,421 flops); placed, it fills 49.4% of the L,
which leaves about 2.6 points for the tree, hold buffers and repair.

Rows and keep-outs
------------------

- The core spans the whole width and leaves out one row at the north and
  south edges. A rail on the die edge loses its vias to the straps, since they
  cannot stand half outside the die.
- Rows below y = N + 0.27 um start at x = N. The first row above the notch is
  left out west of N, so that no rail straddles the notch's top edge.
- A hard placement blockage covers the notch.
- Routing obstructions on M1 to M6 cover the notch, stopping 0.064 um short of
  its edges so that the edge pins keep their spacing. They keep the slice's own
  router and straps out of the notch. They belong to the slice database only:
  the abstract carries an L-shaped obstruction and leaves the notch free for
  the top's mirror macros.

Lane macros
-----------

The macros are found by master and ordered by the lane number in their
instance path (``g_lane[k].u_lane/u_memory/u_macro``). All are in R0, so
their pins (M4, west edge) face the lane logic to their west. Origins lie on a
4.32 um grid in x (one strap pitch, on sites and M5 tracks) and a 2.16 um grid
in y (rows and M4 pins on track). Each has a 2 um halo, which cuts the rows
around it.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Position
     - Origins (um)
   * - 0 to 3
     - along the north edge of the upper arm, west to east, 30.24 um apart
     - x = 21.60, 51.84, 82.08, 112.32, y = 120.96
   * - 4 to 7
     - stacked along the east edge, lane 4 at the top, 34.56 um apart
     - x = 146.88, y = 103.68, 69.12, 34.56, 0

The north row ends 26 um short of the east stack, which leaves room for the
logic of lane 4 at the north-east corner.

The memory clock is early, so the memory inputs need few hold buffers, but
they must sit at the pins. A strip 4.32 um wide along each macro's pin edge
(outside the halo) is a partial blockage at 50% density during global
placement. It is removed before legalization, because the legalizer takes any
blockage as hard. Global placement filled the strips to 9% to 21%, against
45% over all rows.

Pins
----

``place_pin`` puts pins on the die boundary, and two of the four pin edges lie
inside the bounding box. Each pin is therefore made by ``pins.tcl`` as a
``dbBPin`` with one ``dbBox`` starting on the edge and pointing into the L.
Along an edge the pins are spread evenly over the layer's tracks clear of the
M5 and M6 straps. Every signal pin is exactly a wire wide, because the kit
allows only rectangles on M1 to M7, and a wider pin leaves a notch where the
top's wire ends on it (top run 17's detailed route probe, 3,224 ``Rect Only``
markers on R6's 56 nm M6 pins).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Span (um)
   * - notch top (y = N, x < N)
     - M3
     - ``cap_data[255:0]`` lane 0 first from the west, then ``cap_valid``,
       ``cap_first``, ``cap_last``, ``cap_accept``, ``cap_ready``
     - x = 1.0 to 85.4
   * - inner horizontal (y = 0, x > N)
     - M3
     - ``cap_data[511:256]`` from the west
     - x = 87.4 to 143.9
   * - notch side (x = N, y < N), upper part
     - M4
     - from the concave corner down: ``clk``, ``rst_n``, ``bist_*``,
       ``group_valid``, ``group_last``, ``group_ready``, ``group_mask``,
       ``group_data``
     - y = 85.5 to 44.64
   * - notch side, lower part
     - M4
     - ``cfg_keyframe``, ``cfg_compare_mask``, ``slice_id``, ``scan_en``,
       ``test_mode``, the last at the foot
     - y = 43.8 to 0.9
   * - outer vertical (x = W), above the macro stack
     - M4
     - ``scan_in[k]`` and ``scan_out[k]`` in pairs
     - y = 138.1 to 154.7

The upper part of the notch side edge faces an open band of the top in every
copy: the top's memory rows stand in front of the lower part, up to 44.16 um
from the horizontal channel in the northern copies and 42.18 um in the
southern ones (``group_pins_from``). The group buses therefore leave their
pins straight into the band where their pair of the transmit select stands.
634 pins share 852 M4 tracks there.

The BIST pins stand next to the clock and reset at the concave corner because
``bist_start`` clears both the BIST sequencer, which sits by the lane
memories, and the result registers, which follow their output pins. With the
BIST pins at the foot of the side edge in run R5, the wire ran 107 um from
the pin up to the sequencer and back down to the results, and missed setup
by 18.4 ps. ``scan_en`` and ``test_mode`` stand at the foot of the side edge,
on the top's horizontal channel, which brings them from the die's west edge
without crossing a slice. The scan pins use the top 16 um of the outer edge,
because the east stack's memories obstruct M4 below it.

Layers of mirrored copies
~~~~~~~~~~~~~~~~~~~~~~~~~

The top places ``u_slice3`` in R0, ``u_slice2`` in MY, ``u_slice1`` in MX
and ``u_slice0`` in R180. With y0 the lower edge of a copy, a slice shape at
height y lands at y0 + y in R0 and MY, and at y0 + W - y in MX and R180. The
northern copies have y0 = 172.8 um, and both that and W are multiples of
8.64 um and so of every track pitch up to M6, so R0 and MY keep every layer
on the top's tracks. In a copy mirrored about x, a track at offset o lands
on a top track only when y0 + W equals 2o modulo the pitch. The top narrows
its horizontal channel from 12 um until that holds for M4 (o = 12 nm, pitch
48 nm), which gives 11.976 um and y0 + W = 160.824 um for the southern copies.
M6 (o = 16 nm, pitch 64 nm) would need y0 + W at 32 nm modulo 64, which no
channel width gives together with M4, so the slice puts no signal pin on M6.
Runs R6 and earlier had M6 pins, drawn 56 nm tall in R6 to hold a top track
in both orientations, which broke the rect-only rule at the top.

The vertical edges' pins reach 0.648 um into the L, with M4 blocked between
them over that length. The abstract gives the top only their first 0.192 um
and keeps the rest under its obstruction, so that the global router, which
takes a block pin at its centre, finds each pin in a routing cell that also
holds open notch (Top floorplan, Slice abstract).

Over the slice the top routes on M7 only. At this W the loads of the plan's
M7 table become:

.. list-table::
   :header-rows: 1

   * - M7 over a slice (15.6 tracks/um)
     - Tracks
     - Wires
     - Load
   * - capture column of a southern slice (69.12 um)
     - 1,078
     - 512
     - 47%
   * - notch column of a southern slice (86.4 um)
     - 1,350
     - 774
     - 57%
   * - notch column of a northern slice (86.4 um)
     - 1,350
     - 621
     - 46%

Power grid
----------

- M1 and M2 rails (0.018 um) follow the rows, so they exist only over the L.
- M5 straps (0.12 um, VDD and VSS 0.072 um apart) and M6 straps (0.288 um,
  0.096 um apart) repeat every 4.32 um from an offset of 2.16 um, so the
  pattern repeats in every 8.64 um frame. The notch obstructions cut them.
- The M6 straps are the supply pins of the slice.
- The M5 straps cross every macro and join its M4 supply bars (88 vias a net
  on each macro).

``global_connect`` runs again after every stage that adds cells. The grid has
not been judged for IR drop yet.

Placement
---------

Global placement is timing-driven at a target density of 0.55. It is not
routability-driven, because that estimate spreads each net's demand over its
box, and every box that spans the notch overflows the notch's tiles, which
have no tracks. Then ``repair_design``, legalization, ``repair_timing -setup``
and a second legalization follow.

Checks
------

``make slice-check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the
placed database (any other with ``SLICE_CHECKED``). It fails when:

- the die is not W x W, W or N is off the 8.64 um frame, or N is more than
  4.32 um from W/sqrt(3);
- utilization over the L (cells, taps and macros; fill and decap cells,
  which are CORE SPACER in the kit's LEF, left out) lies outside 46% to 54%
  on a placed database, that is 52% with 6 points below for the tree and
  repair still to come and 2 points above, or outside 50% to 54% on the
  final database (``SLICE_FINAL=1``);
- a lane's pin channel is narrower than (W - 5 macro widths - the east
  channel) / 4, or the notch side differs from N;
- any instance is unplaced, or any cell, row or supply shape lies in the
  notch, or the notch blockage is missing;
- a cell supply pin is on no net;
- a port is on the wrong edge or layer, under a strap of its layer, or outside
  every interface, or ``clk`` and ``rst_n`` lie more than 5 um from the
  concave corner;
- a signal pin is not exactly a wire wide or not on its layer's track, or a
  group pin lies below ``group_pins_from`` (run R6's placed database fails
  both, on its 415 tall M6 pins and its group pins below 44.64 um, and every pin side
  item on its M6 pins);
- a lane macro is not in R0, not fixed, off its grid, off its edge, or within
  its halo of the notch;
- the flow's routing limit is not M6, or a pin, strap or wire lies above it;
- no scan chain is stitched ("chains: not stitched yet"), a chain exceeds
  400 flops, the chains differ by more than 2%, a clk flop is in no chain,
  a change of clock-gate branch or a slice exit has no lockup latch, or a
  chain ends on a synchronizer's first stage.

``make slice-check-floorplan-bad`` moves lane 0's macro into the notch with
``tests/cases/macro_in_notch.tcl`` and passes only if the check then fails.
``make check-chains-bad`` bypasses one lockup latch and cuts ten flops out
of a chain (``tests/cases/scan_chain_bad.tcl``), and ``make
own-floorplan-bad`` removes a quarter of the cells and moves lane 1's macro
12.96 um west (``tests/cases/slice_fill_channel.tcl``); each passes only if
the check fails.
