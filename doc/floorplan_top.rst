Top floorplan
=============

The top level ``denc`` holds the four hardened slices, one in each corner
of the die, with their notches toward the centre. The notches and the
channel cross between the slices form the central square, which holds the
sixteen mirror memories and all of the top's own logic. The scripts are
``flow/denc/*.tcl``, with the sizes in ``flow/denc/settings.tcl``;
``make top-floorplan`` runs them through the power grid and
``make top-place`` through detailed placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - slice bounding box W, notch N
     - 155.52 um, 86.40 um (from the slice's placed database)
   * - die
     - 333.72 x 333.72 um
   * - vertical channel, horizontal channel
     - 11.970 um, 11.976 um
   * - central square
     - 184.8 x 184.8 um
   * - margin from the slices to the die edge
     - 5.30 to 5.40 um
   * - rows
     - notches and channel cross only, 0.54 um clear of each L

Frame
-----

``u_slice3`` (R0) sets the frame. Its origin lies on the 8.64 um frame
pitch, which is a whole number of rows, sites and M2 to M9 track pitches, so
its rows and tracks continue the die's own. We take the smallest such
origin that leaves the channel and a margin of at least 4.32 um to the die
edge:

- origin of ``u_slice3``: ceil((155.52 + 12 + 4.32) / 8.64) x 8.64 = 172.80 um
- die side: 2 x 172.80 - 12 = 333.60 um, rounded up to two rows, 333.72 um

The die grows with W, which the first slice synthesis set to 155.52 um
instead of the plan's 146.88 um (then 316.44 um).

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Orientation
     - Origin (um)
   * - ``u_slice0``
     - south-west
     - R180
     - 5.310, 5.304
   * - ``u_slice1``
     - south-east
     - MX
     - 172.800, 5.304
   * - ``u_slice2``
     - north-west
     - MY
     - 5.310, 172.800
   * - ``u_slice3``
     - north-east
     - R0
     - 172.800, 172.800

A mirrored slice keeps a pin on the die's tracks only when its origin is
offset by twice the track offset of the pin's layer. Only one layer in
each direction can be aligned, and the channel is narrowed by the
difference. The detailed router found no access point for off-track
slice pins on M3, M4 and M5 (``bist_fail`` on M4 of the southern slices
and ``cap_accept`` on M5 of ``u_slice2``, run 8), but reached off-track
M6 pins, so M3 and M4 are the aligned layers
(``aligned_pin_layers`` in ``settings.tcl``) and the slice puts no pin on
M5:

- Mirrored in x (MY, R180), the capture pins are all on M3 (offset
  0.009 um, pitch 0.036 um), which is aligned and makes the vertical
  channel 11.970 um.
- Mirrored in y (MX, R180), the notch side edge carries M4 and M6. M4
  (offset 0.012 um, pitch 0.048 um) is aligned, which makes the
  horizontal channel 11.976 um.

M6 cannot be aligned as well, and a mirror in y moves an M6 pin 24 nm off
the die's tracks, so the slice puts no signal pin on M6 (slice run R7). Its
pins on the vertical edges are on M4, a wire wide, and a die pin placed
across from a slice pin (the slice chains on the outer edges) is put on the
M4 track that the slice pin lies on. The pin stage stops if a slice pin
covers no track, as every M6 pin of the southern slices did on the abstract
of slice run R4 (128 chain pins).

Slices as placed blocks
-----------------------

OpenROAD has no L-shaped block. The placers, the tap inserter and pdngen
treat a slice as its bounding box, which covers its notch. The slice
abstract (below) has an L-shaped obstruction on M1 to M6 and nothing over
the notch, so routing is correct, but placement needs three measures:

- Rows are cut back from each L by 0.54 um and kept in the notches.
  Hard placement blockages cover the L.
- Around global placement, detailed placement and tap insertion, the
  slice master is declared a cover (``with_slices_as_cover`` in
  ``frame.tcl``). The tools then skip its area but keep its pins on their
  nets, and the rows and blockages keep cells off the L. The master is a
  block again in every saved database.
- pdngen drops the rails of every row piece that lies wholly inside a
  block's bounding box. For its first pass the slice master is shrunk to
  one site, with the instances left in place.

A check that reads the slice as a rectangle (``check_placement`` on a
saved database, and the sign-off macro check) therefore reports the
notch cells and the memories as overlapping a slice. Our own placement
check runs under the cover view.

Mirror memories
---------------

The sixteen ``fakeram_256x64`` (16.72 x 42.0 um, pins on the west edge on
M4) stand in two rows of eight along the horizontal channel, the northern
row 2.16 um above it and the southern row 2.16 um below. They are found by
master and numbered 2k + h from the bank and half indices in their path.

The southern row can stand lower by whole strap pitches
(``TOP_SOUTHERN_ROW_DROP``, 0 by default), which keeps the rails' polarity
and the strap pairs in the memory channels. One pitch (10.8 um) widens the
band between the rows from 16.3 to 27.1 um and narrows the south band from
42.2 to 31.4 um. Runs 16b and 17 placed it so. From run 18 it stays in
place (0), because the southern slices' group pins then face the south band
over the same upper 41 um of their notch side edge as the northern slices'
pins face the north band.

.. list-table::
   :header-rows: 1

   * - Notch
     - Memories (banks)
     - Orientation
   * - north-west
     - 0 to 3 (0, 1)
     - MY
   * - north-east
     - 4 to 7 (2, 3)
     - R0
   * - south-west
     - 8 to 11 (4, 5)
     - MY
   * - south-east
     - 12 to 15 (6, 7)
     - R0

In each row the lowest number stands nearest the vertical channel, and
every memory faces the die's centre line with its pins. A memory and the
channel in front of its pins take two strap pitches (21.6 um), so each
channel is 4.88 um wide and holds exactly one VDD and VSS strap pair,
which feeds its rails. Memories 0 and 4 (and 8 and 12) share the channel
on the centre line. The input registers of each memory are placed in its
channel. The rows end 8 um short of the slices' notch side edges, which
leaves those edges' pins free.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layers
   * - ``tx_*``
     - north
     - north-west notch column
     - M7
   * - ``rx_*``
     - north
     - north-east notch column
     - M7
   * - ``cap_data`` lanes 4 to 7 of slices 0 and 2
     - south
     - south-west capture column
     - M7
   * - ``cap_data`` lanes 0 to 3 of slices 0 and 2, ``readout_data[255:0]``, ``readout_valid``
     - south
     - south-west notch column
     - M7
   * - ``cap_data`` lanes 0 to 3 of slices 1 and 3, ``readout_data[511:256]``, ``readout_last``
     - south
     - south-east notch column
     - M7
   * - ``cap_data`` lanes 4 to 7 of slices 1 and 3
     - south
     - south-east capture column
     - M7
   * - ``cap_valid``, ``cap_first``, ``cap_last``, ``cap_ready``, ``readout_ready``
     - south
     - mouth of the vertical channel
     - M5, M7
   * - ``clk``, ``rst_n``, TAP, ``scan_en``, ``test_mode``, ``scan_in``/``scan_out`` 128 to 151
     - west
     - mouth of the horizontal channel
     - M4, M6
   * - ``scan_in``/``scan_out`` 152 to 175
     - east
     - mouth of the horizontal channel
     - M4, M6
   * - ``scan_in``/``scan_out`` of slice s (32s to 32s + 31)
     - west for slices 0 and 2, east for 1 and 3
     - straight across from the slice pin, on its M4 track, in the 16 um of
       the die edge by the die corners
     - M4

A notch column is the width of a slice's notch next to the vertical
channel, and a capture column the rest of the slice's width. Capture pins
are ordered along the edge as the slice pins that they feed, so the wires
over the slices do not cross. Pins keep clear of the M9 strap pairs,
whose via stacks block the vertical layers beneath them, so an 86 um
column offers about 1,030 free M7 tracks: the transmit and receive pins
use 60% of them, and the southern notch columns 74%. A capture column
(67 um) offers about 820, of which its 512 pins use 62%.

Power grid
----------

The top uses M1 and M2 rails in its rows and M8 and M9 above; its signals
stay on M2 to M7.

- M9 straps, 0.8 um wide, in VDD and VSS pairs 0.5 um apart (the
  wide-metal spacing), one pair every 10.8 um, centred on the vertical
  channel. Via stacks join them to the rails, and to the slices' M6
  straps wherever they cross. The M9 straps carry the supply pins.
- The memories' M4 pins reach M9 through short M5 and M6 straps inside
  each memory's outline, because pdngen builds no stack from M4 straight
  to M9.
- M8 straps, in the same pairs and pitch centred on the horizontal
  channel, tie the M9 straps together over the slices and the memories.
  They stay out of the rows because a rail's via stack cannot pass an M8
  strap.
- Every connection above M6 uses a cut pitch of 0.114 um, wider than
  pdngen's default, for the deck's via spacing.

Row pieces that no strap pair crosses whole are dropped. The margins
between the slices and the die edge have no rows. They carry only the
pins and the scan stubs.

Scan flops
----------

Before placement every ``clk`` flop (``DFFHQNx1``) becomes ``SDFHx1``,
with SE on ``scan_en``. SI is joined to the flop's own QN until the chains
are stitched after placement, so that no input floats and the placer sees
no net that will not exist. The reset synchronizer and the TAP's ``tck``
flops are left out. Their clocks are traced through clock gates, buffers
and inverters.

Placement
---------

Global placement is timing and routability driven at a target density
of 0.56. Before repair_design every buffer is removed. Each port that
switches then gets a buffer of its own:

- A pin on M7 over a slice has its buffer at the pin's x in the landing
  rows, the first rows straight across the slice from the pin, where its
  M7 wire lands. The wire between pin and buffer is do-not-touch, because
  a repeater on it would stand in the nearest rows and send the wire
  sideways over the slice. From the buffer on, the net is an ordinary one.
- An M7 pin in a channel mouth has its buffer beside the cells it feeds,
  and every other pin has it at the pin.

Each net of more than 64 loads that reaches no clock pin gets a fanout
tree: its loads are split at the median of the longer side of their box
into groups of at most 24, with a buffer at each group's centre, level by
level. Macro pins in the central square join the tree like cells. A slice
pin that faces a die margin would stay on the root, because a tree buffer
in a notch would feed it across the slice. Since slice run R6 no such pin
is left: the slices' ``scan_en`` and ``test_mode`` pins sit on their notch
side edges next to the horizontal channel. repair_design then buffers
every net longer than 100 um, since the top has no repair after global
route. Detailed placement may move a cell 80 um, which brings a repeater
left over a slice to the nearest row.

Landing rows
~~~~~~~~~~~~

A port buffer (``BUFx4``, 0.378 um) is about three pin pitches wide, so
one row cannot hold the buffers of a column at their pins' x. Each column
therefore gets as many landing rows as its buffers need at no more than
95% of the row, and pin i of the column (in x order) lands in row i mod n.
The rows are kept free by a placement blockage until the buffers are
placed and fixed, and each row is then packed so that every buffer stands
as near its pin's x as the order allows. A landing row holds 85.4 um of
sites in a notch column and 68.7 um in an arm, after its taps.

.. list-table::
   :header-rows: 1

   * - Column
     - Pins
     - Buffer width (um)
     - Rows
     - Fill
   * - northern notch column (transmit or receive)
     - 620, 621
     - 234.4, 234.7
     - 3
     - 92%
   * - southern notch column (capture lanes 0 to 3 of two slices, read-out)
     - 769
     - 290.7
     - 4
     - 85%
   * - southern capture column, landing in a horizontal channel arm
     - 512
     - 193.5
     - 3
     - 94%

Three rows would leave the southern notch columns 113% full, so about 91
buffers would land away from their pins' x.

Each S0 capture register (``u_capture/s0_data``) stands straight across
from its pin, in the rows behind the landing rows, dealt out the same way
at 75% of the row so that its hold buffers find room. It is placed and
fixed before global placement. The 512 capture pins of a southern notch
column take 16 or 17 rows there, and the 512 of a capture column 14 rows
of its arm. The northern slices' lanes 0 to 3 are therefore registered in
the south band, and their wire across the square starts from a flop, with
the slice's budget for the rest (Timing constraints, Capture inputs across
the square).

Transmit select
~~~~~~~~~~~~~~~

The select joins the two slices that face one band first (``u_pair_south``
for slices 0 and 1, ``u_pair_north`` for 2 and 3) and ORs the two pairs.
Each slice's group pins stand on the upper part of its notch side edge,
which faces the north band in the northern copies and the south band in the
southern ones, so bit k of both slices of a pair enters the band at the
same height from its two ends, and the placer puts the pair's AND-OR cells
between them. Only the south pair's output (616 wires) crosses the memory
rows, over their whole width, to the final OR by the transmit output. No
pair is fenced (``east_pair`` is empty).

Runs 16 to 17 paired the slices by side, which made one bus of each pair
run along the notch side edges past a memory row: fenced in the gap beside
the easternmost northern memory (runs 16 and 16b), then in the lowest rows
of the north band from x = 200 um (run 17), the east pair overflowed at
those edges in every run. The fence code stays for a pair named in
``east_pair``. The placer cannot take a fence inside a block's bounding box,
which covers the notch, so the fence rows are kept empty by a blockage
during global placement and the fence is made after it.

Any cell of the select that the placer leaves in an arm of the horizontal
channel is moved to the first site of the square at the same y before
legalization. The arms hold the capture stage of lanes 4 to 7, and a group
bus that turns into an arm crosses the edge cells of the L, which have no
horizontal track.

Bands
~~~~~

The memory rows cut the central square into a north band, a middle band
and a south band. Their fill at placement, cells without taps over rows,
with the transmit select's part:

.. list-table::
   :header-rows: 1

   * - Band
     - Run 16
     - Run 16b (southern row 10.8 um lower)
     - Select, run 16 / 16b (um2)
   * - north band
     - 59.6%
     - 58.1%
     - 116 / 122
   * - northern memory row and its gaps
     - 52.3%
     - 51.9%
     - 153 / 157
   * - middle band
     - 40.0%
     - 42.8%
     - 100 / 144
   * - southern memory row and its gaps
     - 44.1%
     - 37.6%
     - 100 / 53
   * - south band
     - 42.7%
     - 44.0%
     - 31 / 24

In runs 16 and 16b the east pair's fenced cells (90 um2) stood in the
northern memory row's east gap, and cells that repair added later under
its name (about 30 um2) lay south of the fence. The north band holds the final OR
(about 90 um2) and 30 um2 of the west pair, whose cells follow the group
pins of slices 0 and 2 down the west side of the square. In run 15 the
select put 196 um2 in the north band and 207 um2 in the south band.

Slice abstract
--------------

``flow/denc/slice_views.tcl`` writes the slice's LEF and one Liberty view
per corner (``ss``, ``tt``, ``ff``) from a slice database, each view in its
own session. The LEF has the slice's signal pins, its M6 straps as supply
pins, and the L as an obstruction on M1 to M6. A pin on the notch side edge
is given to the top as its first 0.192 um, and the rest of it lies under
the M4 obstruction. The global router places a block pin in the routing
cell (0.57 um) of its centre, and with the slice's whole 0.648 um pin the
centres on the notch side edges of ``u_slice1`` and ``u_slice3``, which lie
0.74 of a cell into their cells, fell into the next cell, which the L
closes (top run 18's first judge, 2,597 tracks of overflow; 686 with the
shorter pin). The timing model comes
from ``write_timing_model`` with the slice's flow constraints less
``set_driving_cell``. A routed slice is timed on the parasitics that
sign-off extracted from the same database, where they exist: on run R4
the flow's own extraction gave a ``clk`` insertion of 161.2 ps at SS and
95.2 ps at FF, and sign-off's 274.7 and 182.3 ps. A placed slice has
ideal clocks, so every figure that rests on its views is an estimate. Before
the slice had a placed database, the script wrote an estimated outline
(W = 146.88 um, N = 86.40 um) with the pins on the same edges and fixed
arc values.

Checks
------

Two of our own scripts cover what the placers and sign-off read wrongly
at the top. Neither is in ``make signoff`` yet.

``make own-pin-tracks`` runs ``scripts/check_pin_tracks.tcl`` on any top
database from the pin stage on (``OWN_PIN_DATABASE``, the final database
by default). It first holds the track grid of each pin layer to the kit's
``make_tracks.tcl``. A slice pin, taken in die coordinates, passes when
one track holds a whole wire of the layer's minimum width inside it and
the pin is at least the layer's minimum length along the track. A die
pin passes when its centre line lies on a track. Supply pins are left
out, because the grid's via stacks join them. The script prints a count
for each slice, layer and edge (the edge named in the slice's own frame)
and for each die edge and layer, then lists every pin off track, and
fails if there is one. ``make own-pin-tracks-bad`` moves ``u_slice3``
24 nm north and the pin of ``tx_valid`` 24 nm east
(``tests/cases/pin_off_track.tcl``) and passes only if the check then
finds the M4 pins of ``u_slice3`` and that die pin off track.

``make own-overlaps`` runs ``scripts/check_overlap_lists.tcl`` on the top's
sign-off output. Sign-off's ``placement:legal`` and ``macros:overlap``
items read each slice as its bounding box, so they list the cells, fill
and memories in the notches. The script reads every line of
``placement/legal.log`` and accepts an entry only if it is a slice and an
instance whose box overlaps the slice's bounding box and no rectangle of
its L, judged on the database that the run exported
(``layout/final.odb``). Any other entry, or a line it cannot read, fails
the check. The macro check prints only its count and five pairs, so the
script rebuilds its list from the database as every two instances with
overlapping boxes of which one is a block, judges each pair in the same
way, and fails unless the count and the five pairs agree with sign-off's
(from ``report.json``, or from the console log named by
``OWN_OVERLAP_REPORT`` when the run wrote no report). ``make
own-overlaps-bad`` moves a memory onto an arm of ``u_slice3`` and writes a
placement log with an entry of two top cells and a line that cannot be
read (``tests/cases/overlap_bad.tcl``). It passes only if the check fails
on each of them and on the missing report.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15 (slice run R4's abstract)
   * - pin tracks, final database
     - fail: 832 slice pins off track, all on M6 in ``u_slice0`` and
       ``u_slice1`` (350 on the notch side edge and 66 on the outer
       vertical edge of each), and the 128 M6 die scan pins across from
       them, each 24 nm from the nearest track; every M3 and M4 pin and
       every other die pin on track
   * - placement overlaps, sign-off output
     - pass: 7,907 overlap and 7,907 padding entries, every one a slice
       with a cell, tap or fill cell in its notch
   * - macro overlaps, sign-off output
     - pass: 359,082 pairs rebuilt, as many as sign-off counted, with its
       five named pairs among them; every one a slice with an instance in
       its notch (16 memories, 53,840 cells, 298,287 fill cells, 6,879
       taps and 60 tie cells)
