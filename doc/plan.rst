DENC plan
=========

DENC is built as two levels. Four copies of the slice partition ``denc_slice``
each compare 1,024 words of the snapshot against their previous values and
pack the changed ones into frames. The top ``denc`` sends those frames to the
link PCS, scatters received frames into the mirror and streams the mirror back
to the emulator. What is seen at the ports is specified in doc/interface.rst.
This note gives the internal structure, the sizes derived from it, the clock
and test plans and the reasons for the floorplan. Figures that no run has
measured yet are marked as estimates, and the first synthesis replaces them.

Levels and modes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Routing
     - Sign-off configuration
   * - slice partition
     - ``denc_slice``
     - ``u_slice0`` to ``u_slice3``
     - M1 to M6
     - ``signoff/denc_slice.toml``
   * - top
     - ``denc``
     -
     - signals M2 to M7, power M8 and M9
     - ``signoff/denc.toml``

We build ``LANES = 8``: eight compare lanes a slice, one 128x64 macro a lane
and 128 beats a snapshot. The slice is hardened once and placed four times.

Both levels are timed in five modes. The flow's own SDC leaves ``scan_en`` and
``test_mode`` free, because OpenSTA sees no edge through a clock gate whose SE
is held at 1 and the flow would then repair nothing behind it. The sign-off
modes set them by case analysis (doc/constraints.rst), except ``scan_en`` in
shift, which stays free for the same reason.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - Held in sign-off
   * - ``func``
     - 888.8 ps
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 5.0 ns
     - ``test_mode`` 1, ``scan_en`` left free so the clock gates pass the clock
   * - ``capture``
     - 888.8 ps
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``mbist``
     - 888.8 ps
     - ``test_mode`` 0, ``scan_en`` 0, memory inputs from the BIST engines
   * - ``tap``
     - 888.8 ps
     - ``test_mode`` 0, ``scan_en`` 0, TAP data registers selected

``tck`` runs at 20 ns in every mode.

Word numbering and mirror banks
-------------------------------

A word index is ``i = {beat[6:0], slice[1:0], lane[2:0]}``. Lane ``l`` of
slice ``s`` holds its 128 words in its own macro at address ``beat``, so the
capture bus needs no reordering. ``slice_id`` is tied at the top and gives
index bits 4:3 inside the slice.

The mirror has eight banks of 512 words, each built from two 256x64 macros.
Bank address ``a = i[11:3]`` selects macro ``2k + a[8]`` of bank ``k`` and
address ``a[7:0]`` in it. The bank itself is the lane rotated by beat and
slice bits::

    k = i[2:0] ^ bank_rotation(a)
    bank_rotation(a) = {a[4] ^ a[0], a[3], a[2]} = {beat[2] ^ slice[0], beat[1], beat[0]}

Without the rotation (``k = lane``) a lane that changes on every beat sends all
its slots to one bank. With it, one lane visits all eight banks over eight
beats, and slice bit 0 in the top bit sends slices 0 and 2 to the other bank
half from slices 1 and 3 on the same beats. Read-out beat ``m`` reads bank
address ``m`` in every bank, and read-out lane ``k`` takes bank
``k ^ bank_rotation(m)`` to undo the rotation.

The scatter rate for the usual patterns follows from the rotation and the
scatter rule of doc/interface.rst (4-slot queues that take at most two slots
of a frame a clock, one write a bank a clock).
The rates below were worked through clock by clock for a whole snapshot with
frames in round-robin slice order. They are calculations. The ``rx_conflicts``
run measures four of the patterns after them.

.. list-table::
   :header-rows: 1

   * - Changed words on every beat, in every slice
     - Slots of one frame per bank
     - Scatter rate
   * - two fixed lanes, lane bit 2 differs
     - one in each of 8 banks
     - one frame a clock
   * - two fixed lanes, lane bit 2 equal
     - two in each of 4 banks, and the next slice's frame uses the other 4
     - one frame a clock
   * - one fixed lane
     - one in each of 8 banks
     - one frame a clock
   * - lane ``k ^ bank_rotation(a)``, all slots to bank ``k``
     - eight in one bank
     - one slot a clock (a frame every 8 clocks)
   * - two fixed lanes, no rotation
     - four in each of 2 banks
     - a frame every 4 clocks

The ``rx_conflicts`` run sends bursts of full frames and prints the scatter
rate in slots a clock:

.. list-table::
   :header-rows: 1

   * - Pattern in the run
     - Slots a clock
   * - lanes 0 and 1 of one slice on four beats, as the encoder packs them (two fixed lanes, bit 2 equal)
     - 7.42
   * - one slot in each bank
     - 7.42
   * - every slot of a frame in one bank, the next frame in the next bank
     - 1.27
   * - every slot of every frame in one bank
     - 0.98

7.42 slots a clock is 0.93 frame a clock. The one-bank pattern drains at the
single write a bank a clock, as calculated.

The two-lane case with equal bit 2 relies on the queues. With 2-slot queues it
falls to about 0.8 frame a clock, and with 4 slots it holds one frame a clock
even when two frames for the same bank half arrive back to back. The one-bank
case is the floor. The buffer then fills, credits stop and the far transmitter
waits, so nothing is lost.

A queue takes only the first two waiting slots of its bank in a clock, so that
its input is two 8:1 selects instead of a crossbar from 8 slots to 4 entries.
The first three patterns never put more than two slots of a frame in one bank,
and in the last two the single write a bank a clock limits first, so no rate
in the table changes. The ``rx_conflicts`` figures above were taken with the
two-slot rule in place and are the same as before it.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - S1
     - capture registers at the slice pins, loaded from the top's S0: ``cap_valid``, ``cap_first``, ``cap_last``, ``cap_accept``, 512 data bits
     - A beat transfers when ``cap_valid`` and ``cap_accept`` are 1. The lane macros read the predicted beat number on the same edge.
   * - S2
     - words, eight change flags
     - XOR with the old word, AND with the compare mask, OR-reduce. The S1 word is written back at its own beat address.
   * - S3
     - prefix sums, residual
     - ``residual_next = (residual + popcount) mod 8``, with a carry for a full group
   * - S4
     - slot crossbar
     - Places each changed word on its slot after the held ones.
   * - S5
     - carry merge
     - Up to 7 held slots plus 8 new ones, one full frame out a clock.
   * - FIFO
     - 11 frames, the head drives ``group_*``
     - valid/ready to the top

The memory read address is a register holding the predicted next beat number.
It is 0 after reset, after ``cap_last`` and after an early or late end, and
otherwise the count plus one. This keeps the ``cap_first`` pin out of the
memory address path. When ``cap_first`` arrives inside an open snapshot the
read was made at the wrong address, so every word of that beat is forced
changed.

The old word arrives 240 ps after the memory clock edge (218 ps clock-to-output
in the macro's typical view plus the 10% derate for a typical-only view). A
lane reads the next beat's address on the edge at which it writes the current
one, so a read and a write never meet on one address during a snapshot. The
idle clock after ``cap_last`` covers the one case where they would (the
prediction returns to 0 while beat 0 of a one-beat snapshot is written).
Only beats that belong to a snapshot are written back.

S3 is the only one-clock recurrence of the slice. The popcount comes from the
S2 flags and does not depend on the residual, so the loop itself is a 3-bit
add with a carry out.

``cfg_compare_mask`` and ``cfg_keyframe`` are sampled on the edge at which a
``cap_first`` beat transfers into S1. In a keyframe every word of the snapshot
is flagged. The top resets its keyframe register to 1, so the first snapshot
after ``rst_n`` is a keyframe. A keyframe request stays pending until a
keyframe snapshot ends normally, with ``cap_last`` on beat 127. A keyframe
snapshot cut short by an early ``cap_last``, late beats or a ``cap_first``
therefore makes the next snapshot a keyframe too. Without this rule the far
mirror kept stale words for the beats that the keyframe did not reach
(doc/protocol.rst).

End of a snapshot. The top's ``cap_ready`` register is 0 in the clock after
every ``cap_last`` transfer, so no beat follows the last one. The last beat,
taken into S1 at edge ``L``, reaches S5 at ``L+4`` with at most one full
frame, and the compactor loads the flush frame into S5 at ``L+5``, in the slot
of the missing beat. S5 never has two frames for one clock. ``group_last``
goes on the flush frame, or on the last full frame when nothing remains. A
mask-0 ``group_last`` frame is sent only when the slice has no frame left to
mark.

Transmit path
-------------

Every capture input goes straight into the top's S0 registers at the south
pins: ``cap_valid``, ``cap_first``, ``cap_last`` and the 2,048 data bits. The
slices take their capture ports from S0, so the wires to the northern slices
start at a register and have a whole clock. Driven from the pins, they do not
fit in the 416 ps that the capture budget leaves (see Floorplan).

The top registers ``cap_ready`` as the AND of the four slice ``cap_ready``
outputs, so the slices advance in lockstep, and S0 passes that register to
every slice as ``cap_accept`` together with the beat. The same register is
forced 0 in the clock after a ``cap_last`` transfer, computed from the
``cap_valid`` and ``cap_last`` pins and the register itself. The keyframe
registers use ``cap_valid`` and ``cap_first`` in the same way: the request is
cleared, and a second register marks the keyframe snapshot as open, at the
``cap_first`` transfer at the pins. The open mark clears only when S0 holds a
``cap_last`` on beat 127 of that snapshot. These are the only uses of a
capture pin before a register, and the registers are placed beside the pins.

The slices see a beat one clock after the pins, so they also sample
``cfg_compare_mask`` and ``cfg_keyframe`` one clock later. The top drives both
from copies that follow its configuration registers by one clock. A write that
lands on the edge at which a ``cap_first`` beat transfers at the pins therefore
still applies from the snapshot after it.

The arbiter takes frames straight from the four slice FIFO heads into the
output stage. Its ``group_ready`` to each slice comes from a register, so the
wire to the slice starts at a flop and neither the slice heads nor
``tx_ready`` reach a slice in the same clock. The arbiter therefore decides
one clock ahead, from what it sees at the slice heads now:

- A head that does not transfer on this edge is still there in the next
  clock. If it holds data, the slice takes part in the round robin. If it is a
  mask-0 ``group_last`` frame of a slice that is not held, it gets a ready
  of its own, which needs no room and no grant, and the slice counts as done
  from that clock on, because the ready cannot miss.
- A slice that passes a data frame on this edge shows its next head only in
  the next clock. When no known head asks for the grant, that slice gets it
  blind. One busy slice then sends a frame every clock, and a mask-0 frame
  that meets a blind grant is retired like any other.
- A data grant is given only when the output stage's skid will be empty in
  the next clock. That is known a clock ahead only with ``tx_ready``, which
  enters the ready registers as the last term (506 ps budget).

A slice that has delivered its ``group_last`` frame is held until all four
have, then one marker frame is sent and all four are released. While its
slice is held, a mask-0 ``group_last`` frame waits at the slice's FIFO head
like a data frame, because it belongs to the next snapshot. The output stage
is a register and a skid, and ``tx_ready`` drives its load enables directly.
It holds its data inverted, because the scan flops have only a QN output and
an inverter a bit would otherwise follow them.

The granted frame is selected in two levels. The slices that face one band of
the central square are joined first, the south pair (``u_pair_south``) taking
``u_slice0`` and ``u_slice1`` and the north pair (``u_pair_north``) taking
``u_slice2`` and ``u_slice3``. An OR of the two pair outputs then acts as the
final 2:1, because a pair whose slices are not granted gives zero and the
grant is one-hot. Each pair is a module of its own (``denc_tx_pair``, an
AND-OR of 616 bits), and synthesis keeps it, so the floorplan finds its cells
under ``u_tx_arbiter/u_select/u_pair_south`` and
``u_tx_arbiter/u_select/u_pair_north``. Each group bus then stays in the band
that its slice's group pins face, and only one pair's output crosses the
memory rows. The select has no register, and
``make equiv-tx-select`` proves it equal to the one-hot AND-OR over all four
slices that it replaced, alone, inside the arbiter and in the whole top with
the slices, memories and clock gates as boxes.

The frame of a full group passes these registers between the beat that
completes it and the ``tx`` port:

- S0 at the capture pins
- S1 to S5 in the slice
- the slice's FIFO head, for two clocks when the slice had no frame waiting,
  because the registered ready follows the head by one clock
- the output stage

A frame that follows another of the same slice can leave the FIFO head after
one clock on a blind grant, or wait behind the frame before it, so it is sent 8
to 10 clocks after its beat, as the interface's latency rule says. The last
partial frame of a snapshot is sent in the idle clock after ``cap_last``. The
``latency`` run times every frame against the limit of 11. It prints 9 for a
full group (``latency_full_group_clocks``) and 10 over all frames
(``latency_clocks``), which the partial frame counted from its ``cap_last``
takes, and so does a full group queued on ``tx`` behind the previous
snapshot's last frame and marker.
One clock remains for a pipeline stage on a long wire. The throughput run
prints 99.2 beats for every 100 clocks against the limit of 97, and the
``fullrate`` run 99.2.

Receive path
------------

Received frames are registered at the ``rx`` pins, where the bank of each
slot is worked out, and written in place into an 8-frame buffer whose entries
are clock-gated. The slots of the head frame enter the bank queues (4 slots
each) in slot order, up to two a bank in one clock, and the frame leaves with
its last slot. The leave reaches the buffer as a registered pulse, one clock
later, so an entry is never rewritten while the scatter still reads it.

The slot order is a loop of one clock from the head frame's slot state
through the queues' occupancy and back, so everything that does not change
while a frame waits is worked out before the frame reaches the head:

- A next stage behind the head holds the following frame whenever there is
  one. The head stage reloads from it, or, with nothing queued, from the pin
  registers in the edge at which the entry is written, so a frame whose slots
  all enter at once leaves no gap. The leave reaches only the clock-gate
  enables of the two stages, a few flags and the slot state.
- Both stages hold a slot plan: each slot's bank one-hot, and its nearest and
  second-nearest earlier slot of the same bank.
- The scatter keeps three bits a slot: waiting, first waiting slot of its bank
  and second. A slot passes when it is first and its queue holds at most 3,
  or second and the queue holds at most 2. After the clock, a slot left
  waiting is first or second from whether its two earlier same-bank slots are
  still waiting, which the prefix of passing slots gives directly.
- Each queue keeps its occupancy as a thermometer with one-hot read and write
  positions. The first and second waiting slots of its bank are written at
  the tail whenever those places are free, and only the tail and the
  occupancy wait for the prefix.

The head stage registers the head frame's data (``head_data``, 608 bits)
beside its slot plan, so the wires that run to the bank queues and the
configuration decode start at flops. The frame is read from the entries one
clock early. Like the slot plan, it comes from the next stage's entry while
that stage holds a frame, and otherwise from the entry at ``fetch_select``.
Where that entry is written on the same edge, ``frame_data`` is taken
instead. The read depends only on registers and the pin registers.
``head_leave`` and ``head_free`` reach the head stage through its clock gate
(``u_head_gate``) alone, because they arrive late from the scatter. An entry
is never written while its frame is the head and held, because ``count``
keeps that frame until ``frame_left``. The register was added after top run
19, whose global route missed setup at SS by up to 133.9 ps on paths from
the one-hot head select through the 8:1 read, across the northern memory
row, to the bank queues and the compare mask. It replaces that select, which
nothing else read, so the buffer gains 600 flops (608 added, 8 removed).
Like the read-out and transmit output registers, the head register holds
its data inverted (``head_data_n``) and drives ``head_data`` from the flops'
QN outputs, since a true-polarity register needs an inverter a bit behind
the kit's QN-only scan flop (see Top size).

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Loaded
   * - entries (``gen_entry[*].stored``)
     - 8 x 642: 608 data, kind, mask and 24 bits of slot banks
     - through the entry's own clock gate, when a frame is taken at ``write_pointer``
   * - next stage (``next_select``, ``next_plan``)
     - one-hot entry and slot plan
     - through ``u_next_gate`` on ``next_load``
   * - head stage (``head_plan``)
     - slot plan
     - through ``u_head_gate`` on ``head_free``
   * - head stage (``head_data_n``, ``head_data`` inverted)
     - 608
     - through ``u_head_gate`` on ``head_free``, from the early read
   * - control (``count``, ``write_pointer``, ``fetch_select``, ``queued``, ``head_valid``, ``next_valid``, ``frame_left``, ``overflow``)
     - 23
     - on ``clk``, with a synchronous reset

``head_data`` equals the combinational read that it replaced in every clock
from the second edge of ``rst_n`` on, so the ports and the latency are
unchanged. ``make equiv-rx-head`` proves this by 1-step induction in
SymbiYosys (smtbmc with Yices) on a miter of the buffer and the one frozen at
2b2b44a, with every port and shared register equal and the occupancy of the
entries as proven invariants. The clock gates are the latch model of the
kit's ICG, which Yosys turns into clock enables. The proof assumes that both
buffers power up alike apart from the new register, ``scan_en`` at 0 and
``rst_n`` low for the first two edges, well within the 16 clocks that DENC
interface (Resets) asks for. ``make equiv-rx-head-bad`` must see it fail on
a read without the bypass of a written entry, and on a read that uses
``head_free``.

Each bank writes one slot a clock
into its macro input register (address, data, write enable and one enable for
each of its two macros). A data frame with mask 0 or a frame of kind 3 leaves
at once and returns its credit. A configuration frame writes ``COMPARE_MASK``
or ``KEYFRAME`` in slot order at the head and leaves.

A marker waits until every queue is empty and no write is held in a macro
input register, then leaves and starts the read-out. The scatter is held until
the read-out completes. The read-out reads address ``m`` in all banks. Each
macro keeps its output until its next read, so the macro outputs hold the beat
as a pipeline stage and need no register of ours. The beat is unrotated on its
way into a three-entry output stage (a register and two skids) that drives
``readout_*``. Like the transmit output stage it holds its data inverted.
The unrotation takes the half of each bank by ``m[8]`` and then
passes three stages of conditional swaps, of neighbours one, two and four lanes
apart, controlled by the three bits of ``bank_rotation(m)``. A read-out takes
512 clocks, so a cycle on the receive side takes at least 512 clocks plus the
scatter of its frames.

The credit counter resets to 8 owed credits. It sends one ``rx_credit`` pulse
a clock while credits are owed, the registered ``rx_link_up`` is 1, the block
is out of reset and no BIST has started since ``rst_n``. Each frame that leaves the
buffer adds one. The eight status counters sit at the top in the ``clk``
domain. The top follows the snapshot framing itself from its S0 registers to
count capture faults.

Sizes and margins
-----------------

Group FIFO
~~~~~~~~~~

The depth comes from the ready loop, which runs from a frame leaving the FIFO
to the frame of a newly accepted beat entering it:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``p``
     - a frame leaves the FIFO head and frees an entry
   * - ``p+1``
     - the slice's ``cap_ready`` register can rise
   * - ``p+2``
     - the top's ``cap_ready`` register can rise
   * - ``p+3``
     - a beat transfers at the pins into S0
   * - ``p+4``
     - it enters S1 with ``cap_accept``
   * - ``p+5`` to ``p+8``
     - S2 to S5
   * - ``p+9``
     - its frame is written into the FIFO
   * - ``p+10``
     - the earliest edge at which that frame can leave

An entry therefore carries at most one frame every 10 clocks. ``tx_ready`` can
fall at any time, so the slice never counts on a frame leaving before it has
left. Its ``cap_ready`` is 1 only while::

    frames held after this edge + frames in S1 to S4 (4) + slots in the ready loop (3) + the beat it admits (1) + the flush (1) <= 11

counting one frame at most for each slot. The frames held after the edge are
those in the FIFO, less one that leaves on the edge, plus the one that S5
writes on it. The slots of the ready loop are S0, the top's pins and the next
beat.

With one busy slice changing all eight words on every beat, a frame enters
and one leaves at each edge, so one frame is held and the sum is
1 + 4 + 3 + 1 + 1 = 10. The eleventh entry covers the clock in which the
marker is sent and the busy slice's head does not leave. With ten entries the
sum reaches 11 there once a snapshot, ``cap_ready`` falls and the loop loses
two more clocks, and the ``fullrate`` run gives 97.7 beats for every 100
clocks instead of 99.2. The flush term keeps an entry for the flush frame even
when the FIFO is backed up and the missing beat after ``cap_last`` had no
entry of its own.

Receive buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``e``
     - a frame is taken at the ``rx`` pin registers
   * - ``e+1``
     - it is written into the receive buffer
   * - ``e+2``
     - its slots enter the bank queues and it leaves the buffer (scatter free)
   * - ``e+3``
     - ``rx_credit`` is 1 for its credit in the following clock
   * - ``e+3+k``
     - the frame that this credit releases is at ``rx_valid``, after an outside loop of ``k`` clocks
   * - ``e+4+k``
     - that frame is taken at the pins

A credit comes round every ``4 + k`` clocks. Eight credits sustain one frame a
clock while ``4 + k <= 8``, that is for an outside loop of at most 4 clocks,
and give ``8 / (4 + k)`` frames a clock beyond that. The buffer has one entry
for each credit, so a far end that keeps to its credits never overflows it.

Read-out stages
~~~~~~~~~~~~~~~

At one beat a clock three beats are in flight: a read in the macro input
registers, the beat held at the macro outputs and the beat in the output
register. A read overwrites the held beat one clock after it is issued, so it
is issued only when the held beat is sure to move on by then. The block counts
the beats issued and not yet taken at the port, and issues a read while that
count is below 4. The held beat moves on whenever the second skid is empty.

With the count at 4 before an edge, a read in flight and a held beat leave at
most two beats in the output stage, so the held beat always finds a place
without the pop of that clock. The read issue therefore depends on registers
only, and ``readout_ready`` drives nothing but the output stage's load
enables, beside the south pins. With two entries the issue needed that pop,
and ``readout_ready`` had to reach the macro input registers near the centre
of the die. A third entry costs 513 flops. Full rate needs the count at 3
during the clock, which is below 4, so a read-out with ``readout_ready`` at 1
still takes 512 consecutive clocks.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` enters two reset synchronizers at the top. Their outputs fall at
once and release two edges after ``rst_n`` rises. ``u_reset_sync`` drives the
reset tree, which the top and each slice may register once more for fan-out.
``u_reset_sync_outputs`` drives nothing but the forcing of the four ready and
valid outputs (``cap_ready``, ``tx_valid``, ``rx_credit``,
``readout_valid``), so it can be placed beside them and stays off the reset
tree. The two can release a clock apart, which is harmless because none of
the four registers rises before the second edge after the tree's release.
Everything else has a synchronous reset, so it needs edges:

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` edges
   * - asynchronous assertion can miss the setup of the first fan-out register
     - 1
   * - top fan-out register
     - 1
   * - slice fan-out register
     - 1
   * - synchronous reset of every flop, including held memory writes and both sides of every valid/ready handshake
     - 1
   * - total needed
     - 4

The top can leave reset one clock before the slices, and its ``cap_ready``
register (the AND of the slice readies) keeps the capture port closed until
both are out. The minimum of 16 ``clk`` cycles keeps four times the needed
count, so an added fan-out stage does not change it. The release takes two
synchronizer and two fan-out edges, which gives the 4 clocks after release in
doc/interface.rst.

A register behind a clock gate that needs a reset must have the reset in its
gate enable, because a synchronous reset acts only on an edge. We keep resets
off gated data registers where the valid bits alone are enough.

``trst_n`` clears the TAP flops at once. Its one effect in the ``clk`` domain
is the start bit falling, which reaches the engines through two synchronizer
stages and stops them within 4 ``clk`` cycles (3.6 ns). Two ``tck`` cycles
(40 ns) cover that with a wide margin and do not need ``tck`` to run.

Memory hold
~~~~~~~~~~~

The macros' Liberty views ask for 50 ps of hold on every input and exist only
for the typical corner. A slice has 640 such inputs (8 macros with 80 each:
read enable, 7 read address, write enable, 7 write address and 64 data, with
the write mask tied). The top has 1,184 (16 macros with 74 each: enable, write
enable, 8 address and 64 data).

We clock the memories early. The clock tree script gives the macro clock pins
their own branch, tapped nearer the root than the flop leaves. The RTL
registers every memory input right before its wrapper, with only the wrapper's
BIST mux in between, so the register-to-macro path has most of a cycle to
spare and can give up the skew. An SDFHx1 clock-to-Q at FF is about 30 ps
(kit Liberty, light load), so with 8 ps of hold uncertainty the memory edge
must lead by about 28 ps before the mux and wire help. We aim for 40 ps at FF,
which grows to about 80 ps at SS (estimate). The read data leaves the macro
early by the same skew, which adds it to the S2 compare and to the read-out
path, the two paths that start 240 ps after the memory edge.

The fallback is hold buffers on the memory inputs, about five buffers an input
at FF (estimate): about 3,200 cells in a slice and 5,900 at the top. We take it
only if the early branch cannot hold the skew at every macro, which shift and
functional hold at FF in sign-off will show.

Budgets
~~~~~~~

The estimates below were written before any synthesis. The measured column
comes from ORFS synthesis at the WC corner: the slice from the netlist with
the 11-frame FIFO (runs/denc_slice_synth.rst, Later synthesis), the top from
``make top-synth`` on the RTL of run 6 in runs/denc_place.rst, with the
slices as black boxes. The top's registers and cells are derived unit by unit
under Top size below.

.. list-table::
   :header-rows: 1

   * - Slice
     - Flops, estimate
     - Flops, synthesis
   * - S1 to S5 (word stages, 7 held slots and the S5 frame)
     - about 3,500
     -
   * - group FIFO, 11 x 618 (608 data, 8 mask, last, valid)
     - 6,798
     -
   * - BIST engine, control, memory address and enable registers
     - about 350
     -
   * - total
     - about 10,650
     - 10,421

The slice's flops came out as estimated. The logic around them did not. It
has 30,053 standard cells (5,036 um2), against the 26,000 of the
requirements and our estimate of 28,000. The outline was sized from the first
synthesis (doc/floorplan.rst): W = 155.52 um with a notch of 86.40 um, one
8.64 um step above the first outline. The placed slice fills 49.4% of the L,
and its worst setup slack is -1.4 ps, on ``scan_en`` paths only (run E in
runs/denc_slice_place.rst).

Top size
~~~~~~~~

We plan the top's size from its registers. Each unit's registers are counted
from the widths in its RTL, and the logic that a register needs follows from
what selects its input and what reads its output. A stage that only holds a
bit needs about one cell a register, and a register fed from eight slots or
read through a rotation needs several. The table gives both for every unit of
the synthesized netlist of run 6 (``build/denc/synth.v``). Its registers are
the flops of each module path, which agree with the RTL widths, and its logic
cells are the other cells of the same paths, buffers and ties aside, as
sign-off's ``size`` counts them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Logic cells
     - Logic a register
     - What sets the logic
   * - S0 capture stage (``u_capture``): 2,048 data and 18 framing
     - 2,066
     - 2,108
     - 1.0
     - an inverter a bit, because the scan flop has only a QN output
   * - receive pin registers and credits (``u_rx_input``, ``u_rx_credit``)
     - 625
     - 661
     - 1.1
     - as S0
   * - receive buffer (``u_rx_buffer``): 8 entries of 642 (608 data, kind, mask and 24 bits of slot banks), 307 in the next and head stages and control
     - 5,443
     - 4,428
     - 0.8
     - entries load through their clock gates with no input select, and the head's one-hot 8:1 select (about five cells a bit) is shared by eight entries
   * - bank queues and scatter (``u_scatter``): 8 x (4 x 73 + 12) and 26
     - 2,458
     - 9,156
     - 3.7
     - each place can take any of the eight slots of the head frame, so a bank has two 8:1 selects of 73 bits and a 4:1 read, about 1,100 cells
   * - mirror input registers (``u_mirror``): 8 banks x 75
     - 600
     - 3,129
     - 5.2
     - the choice of scatter write or read-out read for every bank, and the BIST mux on the 74 inputs of each of the 16 macros
   * - read-out (``u_readout``): output register and two skids of 514 (data, last, valid), 34 issue and held-beat registers
     - 1,576
     - 8,086
     - 5.1
     - every beat bit passes the half select, three rotation swaps and the loads of the three entries, about 15 cells a bit
   * - transmit arbiter and output stage (``u_tx_arbiter``, ``u_tx_output``): 2 x 619, 16 control
     - 1,254
     - 2,631
     - 2.1
     - the 4:1 select of the slice FIFO heads (618 bits) and the skid select
   * - TAP, mirror BIST engine and test bridge (``u_tap``, ``u_mirror_bist``, ``u_test_bridge``)
     - 314
     - 2,010
     - 6.4
     - the engine compares 16 x 64 read bits a clock with 79 registers
   * - configuration and status counters (``u_config``, ``u_status``)
     - 195
     - 1,384
     - 7.1
     - the compare mask is taken from the last of the eight slots of a frame that addresses it
   * - reset synchronizers and the top module
     - 4
     - 11
     -
     -
   * - total
     - 14,535
     - 33,604
     - 2.3
     -

The corrected estimate of the top is therefore 14,535 registers and 33,604
logic cells, 48,139 cells in all, which is sign-off's ``size`` figure for
run 6. Synthesis adds 4,381 buffers and ties (52,520 cells), and no hold
buffers are counted. We plan the top at about 48,000 cells, within the
51,000 that the size check allows on the limits' planned 34,000.

The requirements' estimate of about 17,000 cells would leave 2,465 logic
cells beside the 14,535 registers, fewer than the 2,683 inverters that the S0
and receive pin registers alone need behind their QN-only scan flops. The
registers themselves follow from the function: the
receive buffer holds the eight frames that the credits allow, each bank queue
four slots, and the output and read-out stages the entries that full rate
needs (Receive buffer and credits, Read-out stages). Most of the logic lies
in three units whose registers sit behind wide selects, the bank queues, the
read-out and the mirror inputs, with 20,371 logic cells on 4,634 registers.
The design is neither padded nor cut to reach the earlier figure.

The first top syntheses gave 73,163 cells and 67,942 logic cells, most of them
selection logic on 608-bit frames and 512-bit beats. Three changes brought the
top within the size check's limit:

- The transmit input buffers are gone, and the arbiter takes frames straight
  from the slice FIFO heads.
- The receive buffer writes entries in place, and the bank queues read through
  a one-hot position.
- The read-out and transmit output registers hold their data inverted, which
  saves an inverter a bit behind the QN-only scan flops.

The registered head read of the receive buffer (Receive path) added 600
flops, and its first netlist, the one that top runs 20 and 21 placed, had
51,212 logic cells (55,132 cells, 14,977 flops): sign-off's ``size`` on run
21e's final database failed on it against 51,000. Of the 2,457 cells added,
1,837 were inverters, one behind each head flop's QN output, one behind an
entry flop in each bit's 8:1 read, and one behind the OR-AND gate that ends
it, because the kit's only AND-OR-invert cell of three pairs is an xp33
cell, which the flow's do-not-use list leaves out. With the head register held inverted the read maps onto
OR-AND gates of the entries' QN outputs and those inverters are gone: the
netlist of top run 22 has 50,411 logic cells (54,573 cells), 589 under the
limit.

The placed top (runs/denc_place.rst) misses setup with a WNS of -951 ps and
a TNS of -650 ns, before timing repair. The worst path is the scatter's
slot-order logic behind the head stage, 24 levels deep. The other misses are
``group_ready`` (-375 ps), the ``test_mode`` reset bypass into the forced
outputs (-267 ps), ``scan_en`` into the slices (-258 ps) and ``readout_ready``
into the mirror (-212 ps).

The scatter, ``group_ready`` and ``readout_ready`` paths have since been
restructured in the RTL, as described under Transmit path, Receive path and
Read-out stages. No placement has run on that RTL yet. A Yosys mapping of the
whole top onto the slow RVT Liberty, timed in OpenSTA with ideal clocks and
no wires, compares the two versions. The wires are left out, so only the
comparison counts:

.. list-table::
   :header-rows: 1

   * - Path
     - Before: cells, arrival
     - After: cells, arrival
   * - scatter loop, slot state and queue occupancy to the same
     - 15 logic and 4 buffers, 975 ps
     - 10 logic and 3 buffers, 734 ps
   * - ``group_ready`` at the slice pin
     - 9 logic and 3 buffers, 554 ps
     - a register, 143 ps
   * - from ``readout_ready``
     - 11 logic, 871 ps to the read address
     - 4 logic, 615 ps to the read-out occupancy, none to the mirror

The same mapping has no register or port path of the top over 12 levels of
logic, and counts 48,935 cells with 14,373 flops, against 46,819 and 14,238
before. The third read-out entry accounts for about half of the increase,
and the next stage and slot plans of the receive buffer for most of the rest.
The ``test_mode`` and ``scan_en`` paths are open.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``clk``
     - 888.8 ps, and 5.0 ns in shift on the same tree
     - west pin
     - every register but the TAP, all 48 macros (early branch)
   * - ``tck``
     - 20 ns, asynchronous to ``clk``
     - west pin
     - TAP controller and its registers, top only

The top's tree enters each slice at its ``clk`` pin at the concave corner,
near the die centre. It is built with the slice's own insertion delay from the
slice's Liberty view, so the registers on both sides of the boundary see the
edge together, and flat timing across the hierarchy checks the result.

Clock gates are instantiated only through ``denc_clock_gate`` (ICGx2), with SE
on ``scan_en``. They gate wide registers that load rarely, such as the group
FIFO and receive buffer entries. Gating therefore acts in capture, and every
gate passes the clock in shift.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - ``rst_n``
     - pin to ``clk``
     - ``u_reset_sync`` and ``u_reset_sync_outputs`` (``denc_reset_sync``): assert at once, release after two edges, bypassed when ``test_mode`` is 1
   * - MBIST start
     - ``tck`` to ``clk``
     - ``denc_sync`` on the start level
   * - engine done and result
     - ``clk`` to ``tck``
     - ``denc_sync`` on each engine's done. The result is copied on the ``tck`` edge that first sees the synchronized done, and the status fields load from that copy if done is still seen three edges later, because ``rst_n`` or a falling start clears done and result on one ``clk`` edge.
   * - ``LINK_STATUS`` hold
     - ``tck`` to ``clk``
     - The IR decode, set on the falling edge of ``tck`` in Update-IR, passes ``denc_sync``. While hold is 1 the copy register keeps its value, also through ``rst_n``.
   * - ``LINK_STATUS`` ready
     - ``clk`` to ``tck``
     - A flag set once hold has stopped the copy, and cleared by ``rst_n``, returns through ``denc_sync`` as bit 0. Capture-DR loads this bit, and the copy only while it is 1, so the counter bits read 0 until the copy is frozen. After an ``rst_n``, a Capture-DR on either of the first two rising edges of ``tck`` after the first rising edge of ``clk`` with ``rst_n`` at 0 may still load the whole copy frozen before the reset, with bit 0 at 1, and later ones read 0 until the next Update-IR that selects ``LINK_STATUS``.
   * - ``trst_n``
     - pin
     - asynchronous clear of the TAP flops only

The multi-bit results and the copy register are held still while the other
domain samples them, so only the qualifying bits pass through synchronizers.

Test structures
---------------

Scan covers every ``clk`` flop with muxed-D scan flops (SDFHx*). These have no
reset pin, so every scanned flop has a synchronous reset. The flops of the two
reset synchronizers are the only ``clk`` flops outside the chains. The TAP and
its ``tck`` registers also stay out, because the TAP runs the test and the TAP
simulation covers it.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Capacity at 400
   * - slice
     - 32
     - 326 (10,421 flops from synthesis)
     - 12,800
   * - top's own
     - 48
     - about 400 (see below)
     - 19,200

The top has 176 scan ports: ``scan_in[32*s +: 32]`` and
``scan_out[32*s +: 32]`` serve slice ``s``, and bits 175:128 the top's own
chains. Chains are stitched by our own odb script after placement. They are
ordered by clock-gate branch first and then by placement, hold at most 400
flops and are balanced within 2% at each level. A lockup latch (DLLx1) sits at
every change of branch and at the end of every slice chain, where it leaves
the slice. No chain ends on a synchronizer's first stage. Until stitching the
RTL ties the slice ``scan_out`` and the top's bits 175:128 to 0. The placed
top has 14,228 scan flops (``SDFHx1``) outside the slices, with its 12 ``tck``
flops left out, so 48 chains hold about 297 flops each.

MBIST is written in RTL. One March C- engine in each slice runs its eight lane
macros in parallel, and one at the top runs the sixteen mirror macros, all at
the ``clk`` rate through the wrappers' BIST inputs. March C- takes 10
operations a word, so a lane engine needs 1,280 clocks and the mirror engine
2,560 on its single port, within the 3,000 cycles of doc/interface.rst. The
TAP (IEEE 1149.1, 4-bit IR) carries ``IDCODE``, ``BYPASS``,
``MBIST_CONTROL``, ``MBIST_STATUS`` and ``LINK_STATUS``. Its update registers
(instruction, LINK_STATUS select, ``start`` and the status clear) and ``tdo``
are falling-edge flops.

The macros and special cells sit behind wrappers: ``denc_sram_1r1w_128x64``
(fakeregfile_128x64 with the BIST mux), ``denc_sram_sp_256x64`` (fakeram_256x64
with the BIST mux), ``denc_clock_gate``, ``denc_sync`` and
``denc_reset_sync``. Our own models of both macros are in ``models/``.

Floorplan
---------

The slice outline is an L: a square of side W with a square notch of a third
of its area cut from the inner corner. W and the notch are multiples of
8.64 um (two rows and the M2, M4 and M6 pitches), so that rows, tracks and pins
line up in all four orientations. doc/floorplan.rst gives the measured W and
the pin coordinates. In the R0 frame (``u_slice3``, notch at the south-west)
the data flow sets the shape:

- The capture bus enters on the two inner edges: lanes 0 to 3 on the notch top
  edge and lanes 4 to 7 on the inner horizontal edge.
- The lane macros line the outer edges, lanes 0 to 3 along the north edge of
  the upper arm and lanes 4 to 7 along the east edge of the right column, with
  their pins toward the lane logic. Each word runs from its pin to S1, to the
  macro and to the compare without crossing another lane.
- The eight lanes meet at the concave corner. The crossbar and carry merge lie
  in the band along both notch edges, and the group FIFO sits at the notch
  side edge beside the ``group_*`` pins, facing the top's arbiter.
- ``clk`` and ``rst_n`` enter at the concave corner, near the die centre.
  Scan pins are on the outer vertical edge on M6 only, because the macro stack
  blocks M4 there.
- The notch stays empty of rows, taps, grid and obstruction, so the top can
  place its mirror macros in it.

The slice outline is W = 155.52 um with a notch of 86.40 um
(doc/floorplan.rst). The top die is then 333.72 um square: two slices, the
12 um channel and about 5 um of margin on each side. Each slice is turned so
that its notch faces the die centre:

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

The channels between slices are 12 um wide. The four notches and the channel
cross form a central square (about 185 um) that holds the 16 mirror macros,
four in each notch with their pins toward the centre, and the top's logic. The scatter sits
at the centre, where it reaches all sixteen macros over similar distances.
The receive buffer and the transmit arbiter lie toward the north, and the
read-out toward the south. The transmit and receive I/O registers are placed
in rows along the north sides of the two northern notches, under their pins,
and the read-out and S0 capture registers along the south sides of the
southern notches. The channel arms carry only wires and repeaters.

Over a slice the top routes only on M7, which is vertical. Capture wires for a
northern slice therefore run over the southern slice below it. Lanes 4 to 7
cross the horizontal channel, and lanes 0 to 3 cross the central square (about
250 um, with repeaters there). That wire does not fit in the
888.8 - 445 - 27 = 416 ps that the capture budget leaves, so every capture pin
first enters S0 at the south edge, and the wire from S0 to the slice's S1
register has a whole clock. With M7 at 15.6 tracks a micron, the first outline gives:

.. list-table::
   :header-rows: 1

   * - M7 over a slice
     - Tracks
     - Wires
     - Load
   * - capture column of a southern slice (60.5 um)
     - 945
     - 512 (lanes 4 to 7 of that slice and of the one above)
     - 54%
   * - notch column of a southern slice (86.4 um)
     - 1,350
     - 512 (lanes 0 to 3 of both), 4 capture controls, 258 read-out
     - 57%
   * - notch column of a northern slice (86.4 um)
     - 1,350
     - 620 (transmit) or 621 (receive)
     - 46%

doc/floorplan.rst repeats this at the measured W.
