DENC integration notes
======================

The chip carries one DENC for each link port. Each is a hard block ``denc``
that contains four placed copies of the slice partition ``denc_slice``. The
ports and their behaviour are specified in doc/interface.rst. These notes
collect what the chip and its neighbours must do around the block, and list
the views that are handed over.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - transmit and receive to the link PCS, ``rx_link_up``
   * - south
     - capture and read-out to the emulator
   * - west
     - ``clk``, ``rst_n``, TAP
   * - west and east
     - scan

Link reset and credits
----------------------

``rst_n`` is a link reset. The chip must assert it together with the far
end's reset, so that both transmitters restart from zero credits and both
ends send a keyframe first. One end must never be reset alone. Our reset
alone gives the far end more credits than our buffer holds, and the far end's
reset alone stalls the link for good.

The PCS must also keep the following rules, on which the message model of
doc/protocol.rst relies:

- It keeps the count of credits that the far end has returned to this
  block's transmitter, and holds ``tx_ready`` low while that count is 0.
- When either end enters reset, it clears that count and discards every frame
  and every credit in flight in both directions. A credit that crossed a reset
  would leave the far end with more credits than buffer entries.
- It drives ``rx_link_up`` to 0 from either end's reset until both ends are
  out of reset, and delivers no frame and no credit while ``rx_link_up`` is 0.

The block returns its 8 initial credits, one a clock, only while
``rx_link_up`` is 1, so either end may leave reset first. A frame that
arrives without a credit is dropped and counted in ``rx_overflow``.

For one frame a clock on receive, the far end and the PCS must close the loop
from an ``rx_credit`` pulse to the frame that it releases at ``rx_valid``
within 4 clocks. A longer loop of ``k`` clocks gives ``8 / (4 + k)`` frames a
clock.

Capture port
------------

- The emulator marks beat 0 of a snapshot with ``cap_first`` and the last beat
  with ``cap_last``. One beat may carry both.
- ``cap_ready`` comes from a register, and the emulator holds its beat while
  it is 0. It is always 0 in the clock after a ``cap_last`` transfer, so a
  full snapshot takes at least 129 clocks.
- After ``rst_n`` the block drops beats until the first ``cap_first``, so every
  snapshot must start with ``cap_first``.
- Framing faults are counted in ``LINK_STATUS``. A keyframe request (after
  ``rst_n`` or a configuration write) stays pending until a keyframe snapshot
  ends normally, with ``cap_last`` on beat 127. A keyframe snapshot that ends
  early, runs late or is cut by ``cap_first`` is therefore followed by another
  keyframe, and no outside write is needed. Until a keyframe snapshot has
  ended normally, a read-out at the far end may show stale words for the beats
  that the keyframe did not reach.

Inputs used before a register
-----------------------------

The capture, link and read-out inputs go straight into registers at the
pins, the whole capture bus included (S0), except for the uses below. These
come before any register, and the logic that drives them must keep to the
port budget:

.. list-table::
   :header-rows: 1

   * - Input
     - Port budget
     - Left inside the block
     - Drives
   * - ``tx_ready``
     - 355 ps
     - 506 ps
     - load enables of the transmit output register and skid
   * - ``readout_ready``
     - 400 ps
     - 461 ps
     - load enables of the read-out output register and skid, and the read enables at the mirror's macro input registers near the die centre
   * - ``cap_valid``, ``cap_first``, ``cap_last``
     - 445 ps
     - 416 ps
     - the top's ``cap_ready`` register and keyframe registers, besides the S0 registers

A ready that only entered a flop would allow one transfer every two clocks,
which is why the two readies are used directly. ``readout_ready`` reaches the
read enables because the read-out holds one of its three beats in flight at
the macro outputs, and a read may be issued only when that beat will move on
in the same clock.

BIST and reset
--------------

A BIST run leaves every memory undefined and stops capture, scatter,
read-out and credits until the next ``rst_n``. The sequence is:

1. Write ``start`` = 1 in ``MBIST_CONTROL``.
2. Read ``MBIST_STATUS`` until all five done bits are 1, within 3,000 ``clk``
   cycles of the start.
3. Write ``start`` = 0. If ``start`` is still 1 when ``rst_n`` is released,
   the engines run again and traffic stays stopped.
4. Assert ``rst_n`` together with the far end's reset.

``MBIST_STATUS`` survives ``rst_n`` and is cleared by ``trst_n`` or the next
start.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clock during reset
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` must run
   * - ``trst_n``
     - 2 ``tck`` cycles
     - ``tck`` need not run

Either reset may be asserted at any time. No port takes a transfer while
``rst_n`` is 0 or for up to 4 clocks after its release.

Production test
---------------

- ``test_mode`` at 1 bypasses the reset synchronizer, so ``rst_n`` reaches the
  flops' resets directly and the tester controls it as an ordinary input.
  ``test_mode`` and ``scan_en`` must be 0 in operation.
- ``scan_en`` at 1 shifts every chain by one bit a ``clk`` edge and opens every
  clock gate. Shift runs on ``clk`` at 200 MHz (5.0 ns).
- There are 176 chains of at most 400 flops. ``scan_in[32*s +: 32]`` and
  ``scan_out[32*s +: 32]`` belong to slice ``s``, whose chains leave it
  through a lockup latch, and bits 175:128 to the top's own chains.
- Chains are stitched in layout after placement. The RTL and the synthesized
  netlist tie ``scan_out`` to 0, so only the final netlist and the scan files
  describe the chains.
- The TAP follows IEEE 1149.1 with a 4-bit instruction register but has no
  boundary register. It serves this block's BIST and status only.

Slice copies
------------

One slice layout is placed four times, each turned so that its notch faces
the die centre. The chip sees only ``denc``, and the slice's own views are
handed over for the flat timing of the hierarchy.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
   * - ``u_slice0``
     - south-west
     - R180
   * - ``u_slice1``
     - south-east
     - MX
   * - ``u_slice2``
     - north-west
     - MY
   * - ``u_slice3``
     - north-east
     - R0

Hand-off views
--------------

The Makefile will build the views of both levels under ``build/denc_slice/``
and ``build/denc/``. The flow stages that write them are not written yet, so
none has been built.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
     - State
   * - GDS
     - ``build/denc_slice/final.gds``
     - ``build/denc/final.gds``
     - not built yet
   * - LEF abstract
     - ``build/denc_slice/views/denc_slice.lef``, with an L-shaped obstruction
     - ``build/denc/views/``
     - not built yet
   * - Liberty, slow (SS, 0.63 V, 100 C), typical and fast
     - ``build/denc_slice/views/denc_slice_{ss,tt,ff}.lib``
     - ``build/denc/views/``
     - not built yet
   * - final netlist, with scan stitched
     - yes
     - yes
     - not built yet
   * - SPEF
     - one a corner
     - one a corner
     - not built yet
   * - SDC
     - one a mode (``func``, ``shift``, ``capture``, ``mbist``, ``tap``)
     - one a mode
     - not built yet
   * - scan chain definitions and test protocol
     - 32 chains
     - 48 own chains and the slices' 128
     - not built yet
   * - BIST and TAP simulations on the final netlists
     -
     - both levels together
     - not run yet
