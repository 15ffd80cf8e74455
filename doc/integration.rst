DENC integration notes
======================

The chip carries one DENC for each link port, four in all. Each copy is the
hard block ``denc``, 333.72 x 333.72 um, which holds four placed copies of
the slice partition ``denc_slice``, the sixteen mirror memories and the top's
own logic. These notes give what the chip must provide around each copy and
what the hand-off contains. The ports, registers and their behaviour are
specified in the DENC interface.

Placing the four copies
-----------------------

A copy has its link pins on the north edge and its emulator pins on the
south edge, so each copy is placed with its north edge toward its link PCS
and its south edge toward the emulator's capture and read-out logic. Clock,
reset and test enter on the west edge, and the scan ports are split over the
west and east edges.

- The abstract allows the four orientations of ``SYMMETRY X Y`` (R0, MX,
  MY, R180). A mirrored copy moves its pins with it, so the chip's wiring to
  the PCS and to the emulator follows the orientation.
- Signals inside the block route on M2 to M7, and its supply grid uses M8
  and M9. The abstract obstructs M1 to M7 over the whole block, so the chip
  routes nothing across a copy. M8 and M9 over a copy carry only the block's
  own supply straps.
- Each copy needs the bump pattern given under Power and bumps. In every
  orientation a copy's lower-left corner therefore lies 41.86 um west and
  south of a bump of the chip's 50 um array, and copies stand a whole number
  of pitches apart. Abutted copies would not share one array, because
  333.72 um is not a multiple of 50 um.
- The pattern's parity fixes the rest. Copies whose orientations differ by
  one mirror (MY beside R0, for example) stand an odd number of pitches
  apart, counting x and y together (350 um side by side), and all other
  pairs an even number (400 um). The other count swaps VDD and VSS over
  the second copy.
- No netlist, abstract or timing view needs a change for a second, third or
  fourth copy. The netlist file defines ``denc`` and ``denc_slice`` once
  each, and the chip reads it once and instantiates ``denc`` four times (see
  Hand-off views).

Pins
----

Positions are in the block's own frame, x from the west edge and y from the
south edge, as the abstract written from run 11's global-route database
gives them. The pin stage of the final database places them the same way.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
     - Layer
   * - ``tx_valid``, ``tx_kind``, ``tx_mask``, ``tx_data``, ``tx_ready`` (620)
     - north
     - x = 75.3 to 160.0
     - M7
   * - ``rx_valid``, ``rx_kind``, ``rx_mask``, ``rx_data``, ``rx_credit``, ``rx_link_up`` (621)
     - north
     - x = 173.7 to 258.3
     - M7
   * - ``cap_data`` (2,048)
     - south
     - x = 6.2 to 327.5
     - M7
   * - ``readout_valid``, ``readout_last``, ``readout_data`` (514)
     - south
     - x = 126.3 to 258.3
     - M7
   * - ``cap_valid``, ``cap_first``, ``cap_last``, ``cap_ready``, ``readout_ready``
     - south
     - x = 162.4 to 171.2
     - M5, M7
   * - ``clk``, ``rst_n``, ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``scan_en``, ``test_mode``
     - west
     - y = 161.9 to 163.3
     - M4, M6
   * - ``scan_in``, ``scan_out`` (176 each)
     - west and east
     - y = 8.1 to 325.5
     - M4, M6

The read-out pins share the south edge with the capture pins of lanes 0 to 3
over the two southern notch columns. The scan pins of slices 0 and 2 are on
the west edge and those of slices 1 and 3 on the east edge, straight across
from the slice pins. The top's own chains use bits 128 to 151 on the west
edge and 152 to 175 on the east edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Notes
   * - ``clk``
     - 888.8 ps (1.125 GHz); 5.0 ns in scan shift
     - 27 ps, 8 ps
     - one tree for every register and all 48 memories
   * - ``tck``
     - 20 ns (50 MHz)
     - 27 ps, 8 ps
     - asynchronous to ``clk``; TAP only

The port budgets below count from the mean clock arrival of the block's
registers, as sign-off times them. The chip sees the block's clock pin,
which leads those registers by the insertion delay inside the block, so the
chip's tree must reach each copy's ``clk`` pin that much ahead of the
registers on the other side of each interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside the block
   * - capture
     - ``cap_valid``, ``cap_first``, ``cap_last``, ``cap_data`` in; ``cap_ready`` out
     - 445 ps
   * - transmit
     - ``tx_*`` out; ``tx_ready`` in
     - 355 ps
   * - receive
     - ``rx_*`` in; ``rx_credit`` out
     - 355 ps
   * - read-out
     - ``readout_*`` out; ``readout_ready`` in
     - 400 ps
   * - TAP
     - ``tms``, ``tdi`` in; ``tdo`` out
     - 50% of the ``tck`` period in, 25% out
   * - scan and test control
     - ``scan_en``, ``test_mode``, ``scan_in`` in; ``scan_out`` out
     - a quarter of the ``clk`` period

Every minimum delay is 0. ``rst_n`` and ``trst_n`` are asynchronous and have
no budget. Each input goes straight into a register at its pins, except for
the uses below, which the driving logic must allow for:

.. list-table::
   :header-rows: 1

   * - Input
     - Left inside the block
     - Drives
   * - ``tx_ready``
     - 506 ps
     - load enables of the transmit output register and skid
   * - ``readout_ready``
     - 461 ps
     - load enables of the read-out output register and its two skids
   * - ``cap_valid``, ``cap_first``, ``cap_last``
     - 416 ps
     - the top's ``cap_ready`` and keyframe registers, besides the capture registers

Insertion delay and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing views give each port's arcs against the block's clock pin, with
the tree inside, and the session that writes each view also records the
registers' clock latency from the pin and their mean arrival, from which
the budgets count. On the final top these figures are not yet measured:
``make handoff`` on the top's final database gives them, once the top's
detailed route ends and its sign-off run has extracted it. The table below
is from the writers' trial on run 11's global-route database (``make
handoff-top HANDOFF_TOP_DATABASE=build/denc/10_global_route.odb
HANDOFF_OUT=build/handoff_test``), whose
route still had 586 gcells of overflow and whose wires are route estimates,
so every figure in it is an estimate. Setup and hold are the worst over the
bits of each group, and clock-to-output is read at the 10 fF load of the
constraints.

.. list-table::
   :header-rows: 1

   * - Figure (ps), estimate from run 11
     - SS
     - TT
     - FF
   * - ``clk`` latency from the pin, earliest (a mirror memory) to latest register
     - 274 to 523
     - 207 to 400
     - 172 to 333
   * - mean register clock arrival
     - 427
     - 327
     - 271
   * - ``cap_data`` setup, hold
     - 134, 406
     - 198, 314
     - 224, 264
   * - ``cap_ready`` clock-to-output
     - 682 to 699
     - 525 to 543
     - 439 to 456
   * - ``tx_data`` clock-to-output
     - 513 to 715
     - 383 to 525
     - 310 to 429
   * - ``tx_ready`` setup, hold
     - -32, 316
     - -34, 237
     - -37, 198
   * - ``rx_data`` setup, hold
     - -229, 395
     - -165, 303
     - -130, 254
   * - ``rx_credit`` clock-to-output
     - 751 to 769
     - 590 to 602
     - 500 to 510
   * - ``readout_data`` clock-to-output
     - 515 to 735
     - 382 to 545
     - 309 to 441
   * - ``readout_ready`` setup, hold
     - -21, 306
     - -10, 237
     - -5, 200
   * - ``tdo`` clock-to-output (falling ``tck`` edge)
     - 301 to 314
     - 224 to 227
     - 178 to 178

A negative setup time means that the data may arrive after the edge at the
clock pin, because the registers' own clock arrives later still. Against
the mean arrival M, an input leaves ``888.8 - 27 - M - setup`` ps outside
and an output ``888.8 - 27 - (clock-to-output - M)``. At SS on these
estimates ``tx_data`` leaves 574 ps against its budget of 355, but
``cap_data`` leaves 300 ps against 445, which agrees with the capture
setup miss that run 11's own global-route report gives. The model's own
clock tree arcs on ``clk`` read 288 ps as the minimum and 249 ps as the
maximum at SS, which is no range, so these notes use the recorded latency
instead. The trial's full tables are
``build/handoff_test/denc/denc_CORNER_ports.txt`` and
``denc_CORNER_clock.rpt``, and ``make handoff`` writes the same files under
``build/handoff/denc/``.

The slice's views are final. ``make handoff-slice`` wrote them from slice
run R7e's signed-off database, with the parasitics of R7e's own sign-off
run. The chip never sees the slice's ports, but the flat timing of the two
levels rests on these arcs. The table gives them as
``flow/handoff/port_timing.tcl`` reads them from
``build/handoff/denc_slice/denc_slice_CORNER.lib``, and the clock rows come
from ``denc_slice_CORNER_clock.rpt`` beside it. Every figure is against the
slice's ``clk`` pin with no driver on it. Setup and hold are the worst over
the bits of each port, and clock-to-output is read at the 10 fF load of the
slice's constraints.

.. list-table::
   :header-rows: 1

   * - Figure (ps), slice run R7e
     - SS
     - TT
     - FF
   * - ``clk`` latency from the pin, earliest (lane 6 memory) to latest register
     - 132.3 to 277.7
     - 95.9 to 207.1
     - 76.0 to 167.3
   * - mean register clock arrival
     - 205.1
     - 154.8
     - 126.7
   * - ``clk`` clock tree arcs of the view, minimum and maximum
     - 139.2, 264.5
     - 100.9, 197.2
     - 80.0, 159.3
   * - ``cap_valid`` setup, hold
     - 64.5, 103.6
     - 45.8, 85.0
     - 37.5, 76.9
   * - ``cap_first`` setup, hold
     - 94.2, 85.8
     - 66.3, 69.3
     - 52.6, 63.6
   * - ``cap_last`` setup, hold
     - 49.2, 100.8
     - 20.9, 85.2
     - 8.0, 79.0
   * - ``cap_data`` setup, hold
     - -35.6, 123.4
     - -45.6, 99.4
     - -47.9, 90.0
   * - ``cap_accept`` setup, hold
     - 51.2, 116.6
     - 36.3, 91.0
     - 32.6, 80.0
   * - ``cap_ready`` clock-to-output
     - 391.2 to 403.2
     - 289.3 to 293.8
     - 231.2 to 232.9
   * - ``group_valid`` clock-to-output
     - 474.1 to 474.4
     - 346.2 to 347.1
     - 273.9 to 274.7
   * - ``group_last`` clock-to-output
     - 392.3 to 408.2
     - 291.4 to 296.6
     - 234.2 to 235.1
   * - ``group_mask`` clock-to-output
     - 377.5 to 438.1
     - 282.0 to 321.8
     - 227.9 to 257.0
   * - ``group_data`` clock-to-output
     - 316.1 to 560.7
     - 233.2 to 389.7
     - 185.4 to 297.6
   * - ``group_ready`` setup, hold
     - 236.8, 134.6
     - 195.8, 99.7
     - 170.5, 83.3
   * - ``cfg_compare_mask`` setup, hold
     - -59.6, 126.8
     - -57.4, 100.3
     - -53.0, 88.2
   * - ``cfg_keyframe`` setup, hold
     - -63.7, 114.3
     - -59.5, 90.3
     - -54.6, 79.7
   * - ``bist_start`` setup, hold
     - 66.6, 128.5
     - 47.1, 99.0
     - 39.6, 85.6
   * - ``bist_done`` clock-to-output
     - 360.9 to 371.5
     - 263.5 to 267.4
     - 207.9 to 208.9
   * - ``bist_fail`` clock-to-output
     - 409.3 to 418.9
     - 299.6 to 303.1
     - 236.3 to 237.4
   * - ``bist_fail_lane`` clock-to-output
     - 385.6 to 411.7
     - 283.4 to 297.5
     - 224.6 to 232.8
   * - ``bist_fail_address`` clock-to-output
     - 356.1 to 388.3
     - 260.8 to 281.4
     - 206.1 to 221.2
   * - ``rst_n`` setup, hold
     - -63.9, 102.1
     - -66.2, 88.7
     - -63.4, 85.3
   * - ``slice_id`` setup, hold (tied at the top)
     - 61.4, 90.1
     - 42.6, 78.6
     - 33.8, 76.1
   * - ``scan_en`` setup, hold
     - 392.9, 123.0
     - 336.1, 98.1
     - 307.5, 82.3
   * - ``scan_in`` setup, hold
     - 240.6, -110.4
     - 135.3, -62.5
     - 80.4, -32.2
   * - ``scan_out`` clock-to-output
     - 320.8 to 340.7
     - 237.1 to 249.7
     - 190.6 to 199.5

``test_mode`` has no arc in the views. The earliest latency ends on the read
clock pin of lane 6's memory, whose load comes from the memory's typical
view at every corner, so that figure is an estimate at SS and FF. No port
arc ends on a memory, because every memory input comes from a register.

Sign-off's ``clocks`` check on R7e drives ``clk`` through the constraints'
BUFx4, which moves the mean arrival to 227.7 ps at SS, 169.9 ps at TT and
137.6 ps at FF. It finds the port register furthest from that mean 42.9 ps
later at SS (``group_data[109]``), 29.7 ps at TT and 22.4 ps at FF
(``group_data[99]``), against the limit of 44.4 ps.

Resets
------

``rst_n`` is a link reset. The chip must assert it together with the far
end's reset, so that both transmitters restart from zero credits and both
ends send a keyframe first. One end must never be reset alone: our reset
alone gives the far end more credits than our buffer holds, and the far
end's reset alone stalls the link for good.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clock during reset
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` must run
   * - ``trst_n``
     - 2 ``tck`` cycles (40 ns)
     - ``tck`` need not run
   * - both together
     - 40 ns and 16 ``clk`` cycles, whichever is longer
     -

Either reset may be asserted at any time. ``rst_n`` forces ``cap_ready``,
``tx_valid``, ``readout_valid`` and ``rx_credit`` low at once. The first
capture transfer can follow on the sixth ``clk`` edge after ``rst_n`` rises,
and the first credit leaves after the fourth, as the DENC interface gives
edge by edge in its section Resets.

The PCS must keep these rules, on which the link protocol relies:

- It keeps the count of credits that the far end has returned to this
  block's transmitter, and holds ``tx_ready`` low while that count is 0.
- When either end enters reset, it clears that count and discards every
  frame and every credit in flight in both directions. A credit that
  crossed a reset would leave the far end with more credits than buffer
  entries.
- It drives ``rx_link_up`` to 0 from either end's reset until both ends are
  out of reset, and delivers no frame and no credit while ``rx_link_up`` is
  0. The block does not qualify ``rx_valid`` with ``rx_link_up``, so this
  rule is the PCS's alone.

The block returns its 8 initial credits, one a clock, only while
``rx_link_up`` is 1, so either end may leave reset first. For one frame a
clock on receive, the far end and the PCS must close the loop from an
``rx_credit`` pulse to the frame that it releases at ``rx_valid`` within 4
clocks. A longer loop of ``k`` clocks gives ``8 / (4 + k)`` frames a clock.

Capture port
------------

- The emulator marks beat 0 of a snapshot with ``cap_first`` and the last beat
  with ``cap_last``. One beat may carry both. After ``rst_n`` the block drops
  beats until the first ``cap_first``.
- ``cap_ready`` comes from a register. It is always 0 in the clock after a
  ``cap_last`` transfer, so a full snapshot takes at least 129 clocks. A beat
  that has not transferred may change or be withdrawn.
- A keyframe request (after ``rst_n`` or a configuration write) stays
  pending until a keyframe snapshot ends normally, with ``cap_last`` on beat
  127. Until then a read-out at the far end may show stale words for the
  beats that the keyframe did not reach.

Test
----

Production test
~~~~~~~~~~~~~~~

- ``test_mode`` and ``scan_en`` must be 0 in operation.
- Scan test starts with ``test_mode`` at 1, which bypasses the reset
  synchronizers, so ``rst_n`` reaches the flops' resets directly and the
  tester controls it as an ordinary input. ``rst_n`` is held at 1 while a
  pattern is held, and ``trst_n`` at 0 keeps the TAP out of the way.
- ``scan_en`` at 1 shifts every chain by one bit a ``clk`` edge and opens
  every clock gate. Shift runs on ``clk`` at 200 MHz (5.0 ns). Capture runs
  at speed (888.8 ps) with ``scan_en`` at 0.
- There are 176 chains of at most 400 flops. ``scan_in[32*s +: 32]`` and
  ``scan_out[32*s +: 32]`` belong to slice ``s`` (325 to 326 flops a chain,
  each leaving the slice through a lockup latch), and bits 175:128 to the
  top's own chains (299 to 300 flops a chain).
- The chain order, the lockup latches and the held inputs are in the scan
  hand-off files (``handoff/denc_scan_chains.json``,
  ``handoff/denc_slice_scan_chains.json`` and the two test protocols). The
  top's files were written from run 11's global-route database and must be
  written again from the final one.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, but has no
boundary register, because the block has no pads. It serves this block's
memory BIST and status only, and the chip's own TAP must select it, for
example by daisy-chaining ``tdi`` and ``tdo``. ``tdo`` drives 0 outside
Shift-IR and Shift-DR, so it must not share a wire with another ``tdo``.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - ``0001``
     - ``IDCODE`` (after Test-Logic-Reset)
     - 32 bits, ``0x1DE5C001``
   * - ``0100``
     - ``MBIST_CONTROL``
     - 1 bit, ``start``
   * - ``0101``
     - ``MBIST_STATUS``
     - 62 bits: done, fail and the first failing address of each engine
   * - ``0110``
     - ``LINK_STATUS``
     - 65 bits: a ready bit and eight 8-bit event counters
   * - any other
     - ``BYPASS``
     - 1 bit

A BIST run leaves every memory undefined and stops capture, scatter,
read-out and credits until the next ``rst_n``. The sequence is:

1. Write ``start`` = 1 in ``MBIST_CONTROL``.
2. Read ``MBIST_STATUS`` until all five done bits are 1, within 3,000 ``clk``
   cycles of the start.
3. Write ``start`` = 0. If ``start`` is still 1 when ``rst_n`` is released,
   the engines run again and traffic stays stopped.
4. Assert ``rst_n`` together with the far end's reset.

``MBIST_STATUS`` survives ``rst_n`` and is cleared by ``trst_n`` or the next
start. A Test-Logic-Reset by ``tms`` clears ``start`` and keeps
``MBIST_STATUS``.

Power and bumps
---------------

The static drop limit of 3% on each rail is shared between the levels,
because their drops add: 1.0% inside a slice, measured from its M6 pins, and
2.0% at the top, from the bumps to its cells and to the slice pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - slice power, all-change workload (TT)
     - 77.75 mW, of which 63.97 mW in the lane memories (estimate)
     - sign-off ``power``, slice run R7e
   * - slice static drop, same workload (TT, 0.7 V)
     - 0.82% VDD (5.74 mV), 0.53% VSS (3.69 mV) (limit 1.0%, estimate)
     - sign-off ``ir``, slice run R7e
   * - slice static drop, scan shift at 50% toggle (SS, 0.63 V)
     - 0.24% VDD (1.53 mV), 0.24% VSS (1.54 mV) at 22.71 mW, of which 14.40 mW in the lane memories (limit 1.0%, estimate)
     - ``scripts/ir_shift.tcl``, slice run R7e
   * - top power, all-change workload (TT)
     - 423 mW, of which 311 mW in the four slices and 70.3 mW in the mirror memories (estimate)
     - sign-off ``power``, top run 21e
   * - top static drop, same workload (TT, 0.7 V)
     - 5.39% VDD, 5.34% VSS, fed at one point a bump (limit 2.0%, not met, estimate)
     - sign-off ``ir``, top run 21e
   * - top static drop, scan shift at 50% toggle (SS, 0.63 V)
     - 0.99% VDD, 1.01% VSS with 16 um bump pads (limit 2.0%, estimate), each slice at R7e's 22.71 mW; 1.82% and 1.84% fed at one point a bump
     - ``scripts/ir_shift.tcl`` on top run 22's tree database

The memories have only typical, abstract views, so every power and drop
figure above is an estimate. In sign-off's ``power`` on R7e the eight lane
memories draw 49.57 mW by their typical view and 14.40 mW more from the
1.8 mW a memory that the sign-off configuration adds, 63.97 mW in all. The
scan-shift check gives each memory 1.8 mW in place of its view's figure.
With 423 mW at 0.7 V, each of the 18 VDD bumps carries about 34 mA. Of
those 423 mW, 249 mW come from the memories' own typical views (3.20 mW a
mirror memory and 6.20 mW a lane memory on the workload), to which sign-off
adds the planned 1.2 and 1.8 mW. With the memories at the planned figures
alone the block would draw about 174 mW.

The grid is built for bumps on a 50 um array centred on the block: six
columns and six rows at x and y = 41.86 + 50n um (n = 0 to 5) in the block's
own frame, 36 bumps in all. VDD and VSS alternate like a checkerboard, 18
of each, with VDD on the bump at (41.86, 41.86) and on every bump whose
column and row numbers add up to an even number. Each bump is taken as a
16 um square pad that joins every M9 strap of its net running under it,
which is smaller than the pad that a 50 um pitch usually carries, so the
drop errs high. The sign-off IR run and the scan-shift check feed the grid
at the same squares along those straps (``signoff/denc.bumps.toml``, which
``scripts/ir_shift.tcl`` writes and compares). A mirrored copy mirrors the pattern, so the chip's
array must give it the same nets at the mirrored points. At every column of
the array a strap of each net lies within 2.8 um, so a copy fed with the
other parity would still connect, but its drop has not been analysed.

Hand-off views
--------------

``make handoff`` writes the views of both levels from each level's final
database into ``build/handoff/denc_slice/`` and ``build/handoff/denc/``,
reads every one of them back, and fails if any cannot be read. None of them
is committed. The scan files are committed under ``handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files (LEVEL is ``denc_slice`` or ``denc``)
     - Written by
     - Read back by
   * - GDS
     - ``LEVEL.gds``, a copy of the level's ``final.gds``; the top's holds the slice's layout
     - the flow's GDS stage
     - KLayout: one top cell of the level's name, the outline of the abstract, and four placements of a non-empty ``denc_slice`` in the top
   * - abstract
     - ``LEVEL.lef``: the slice with its L-shaped obstruction on M1 to M6 and its M6 straps as supply pins; the top with its obstruction on M1 to M7 and its M8 and M9 straps as supply pins
     - ``flow/denc/slice_views.tcl``, ``flow/handoff/views.tcl``
     - OpenROAD over the kit's technology: one pin for every port of the netlist, supply layers, obstruction layers, the free notch of the slice and the pin edges of the top
   * - timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``, each written in a session of its own from the flow constraints without ``set_driving_cell``, with sign-off's parasitics of that corner
     - ``flow/handoff/views.tcl``
     - OpenSTA: each corner's view linked in a netlist of the block's ports and timed against each mode's constraints
   * - netlist
     - ``LEVEL.v``; the top's file holds the module ``denc_slice`` and then ``denc``
     - ``flow/handoff/netlist.tcl``
     - OpenSTA: linked against the kit's cells and the memory views, every port reaching a pin, the top also with the slice's timing view in place of its module, and a chip of four ``denc`` copies
   * - parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - copied from the level's sign-off run, if that run judged the same database
     - OpenSTA: every net with a load annotated
   * - constraints
     - ``LEVEL_MODE.sdc`` for ``func``, ``shift``, ``capture``, ``mbist`` and ``tap``
     - ``flow/handoff/sdc.tcl``
     - OpenSTA: read on the netlist and on each timing view
   * - port timing
     - ``LEVEL_CORNER_ports.txt``
     - ``flow/handoff/port_timing.tcl``
     - (a table for these notes)
   * - scan chains and test protocol
     - ``handoff/LEVEL_scan_chains.json``, ``handoff/LEVEL_test_protocol.txt``
     - ``make scan-handoff``
     - the scan shift simulation (``make sim``)

Some points about the views:

- The constraints are boundary constraints. They hold the mode's clocks,
  case analysis, derates, drivers, loads, crossing bounds and port delays,
  with every port delay counted from the clock port. Sign-off counts the same
  budgets from the register nearest the mean clock arrival, which the block's
  own constraints in ``sdc/`` find at run time. The ``mbist`` file leaves out
  the case analysis on the BIST mode registers, which lie inside the block,
  so at the boundary it equals ``func``.
- Read back on these constraints with its SS Liberty view, the slice's
  ``scan_out`` ports show -221.8 ps in the four at-speed modes (+600.4 ps
  in shift). The path launches on the falling edge at an exit lockup, and
  its arc (340.7 ps) already holds the slice's clock insertion. The
  read-back takes the 266.6 ps output budget from the clock port rather
  than from the registers' mean arrival (205.1 ps later at SS), and it
  applies the late derate a second time, since the view was written with
  it and the boundary constraints carry it too, together with the driving
  cell on ``clk`` (about 32 ps of pessimism with the derate). Sign-off of
  the slice times the same path at +30.4 ps, and on the top's run 21e
  database, with the flow's extraction, the die ``scan_out`` ports fed by
  ``u_slice0`` and ``u_slice1`` have +179.6 ps and +188.8 ps in ``func``.
  The read-back judges no slack, and the boundary constraints have not
  been changed: a chip that times a copy on them must add the insertion
  delay as clock latency and take the derate off once.
- The kit has one set of extraction rules, so the three parasitics files of
  a level hold the same values.
- The timing views of a final database rest on sign-off's parasitics, the
  same files as the hand-off's. The slice views that the top's own flow
  reads take sign-off's parasitics of the same database where they exist,
  and otherwise the flow's own extraction, which leaves out the via
  resistance that sign-off adds. On slice run R4 the flow's extraction put
  the mean clock arrival of the slice's registers at SS at 145 ps, against
  213 ps with sign-off's parasitics (both without a driver on ``clk``), and
  the clock-to-output of ``group_data`` at SS at 302 ps, against 582 ps.
  Top runs built on views from the flow's extraction were balanced with the
  earlier figures, so the flat timing of the two levels must show what they
  cost across the slice boundary.
- A timing view from ``write_timing_model`` holds one table for each arc,
  taken late, and a timer reads the same table for hold. Through the
  slice's views the top read its boundary paths up to 15 ps better than
  flat timing of the two levels did (``make own-flat-timing`` on slice R7e
  and top run 22, runs/flat_timing.rst): hold on ``cap_ready`` +25.2 ps on
  the view against +10.7 ps flat at SS, setup on ``group_ready`` -46.3 ps
  against -58.2 ps. The block's own views are written the same way, so the
  chip should keep at least that margin on paths through a copy's ports,
  or time them flat.
- The kit has no layout for the memories. Their cells in both GDS files are
  empty, and the chip's own memory layout must take their place.
- The three Liberty corners are SS (0.63 V, 100 C), TT and FF. The memories
  have only a typical view, which serves every corner.

What was run
------------

- ``make handoff-slice`` on slice run R7e's final database, the one that
  passes ``signoff run``, into ``build/handoff/denc_slice/``: abstract, GDS,
  netlist, one Liberty view and one SPEF a corner and one SDC a mode, every
  view written and read back clean (99 read-back items, 15 timed pairs of
  corner and mode among them), with the parasitics of R7e's own sign-off
  run. The port tables of these views give the slice figures under
  Insertion delay and port timing. Slice run R4's final database had given
  the same result earlier.
- ``make handoff-top HANDOFF_TOP_DATABASE=build/denc/10_global_route.odb
  HANDOFF_OUT=build/handoff_test`` on run 11's global-route database:
  abstract, timing views, netlist and constraints written and read back,
  the top linked with the slice module and with the slice's timing view,
  and the chip of four copies linked (865,532 instances). A
  global-route database has no GDS and no extracted wires, so the GDS and
  the parasitics were not written, and the timing views rest on route
  estimates.
- ``make handoff-bad``: the read-back fails on a Liberty view cut short
  (``FAIL  read_liberty``) and on a netlist with a cell that no library has
  (``FAIL  link``), as it must.
- ``make handoff`` and ``make handoff-bad`` on slice R7e and top run 22's
  final databases (exit 0 in 13 min 25 s; runs/denc_route.rst, Hand-off
  views of run 22): every view of both levels written and read back, the
  bad cases failed. Run 22's database still holds 5,564 router markers and
  misses timing, so its views are not release views, and the top figures
  in these notes still come from the trial on run 11 above.
- ``make own-flat-timing`` on the same two levels: the project's own
  check, not part of the hand-off (runs/flat_timing.rst).
