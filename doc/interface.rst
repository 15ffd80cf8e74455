DENC interface
==============

DENC is the changed-signal delta encoder of one link port. Every emulation
cycle the emulator presents a snapshot of 4,096 words of 64 bits on the
capture port, 32 words a clock. DENC sends each word that differs from its
value in the previous snapshot, with its 12-bit index, to the link PCS in
frames of eight slots. In the other direction it writes the words of received
frames into a 4,096-word mirror and, after each end-of-cycle marker, streams
the whole mirror back to the emulator. The top level is ``denc``, and it
holds four copies of the slice partition ``denc_slice``.

All ports are synchronous to the rising edge of ``clk`` except the TAP ports
(``tck``) and the two resets. A *transfer* on a valid/ready interface happens
on a rising edge of ``clk`` where both valid and ready are 1.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 888.8 ps (1.125 GHz)
   * - ``rst_n``
     - in
     - 1
     - Link reset, active low, asynchronous assertion
   * - ``cap_valid``
     - in
     - 1
     - A capture beat is offered
   * - ``cap_first``
     - in
     - 1
     - The beat is beat 0 of a snapshot
   * - ``cap_last``
     - in
     - 1
     - The beat is the last beat of a snapshot
   * - ``cap_data``
     - in
     - 2048
     - 32 words of the beat
   * - ``cap_ready``
     - out
     - 1
     - DENC takes a beat on this edge if ``cap_valid`` is 1
   * - ``tx_valid``
     - out
     - 1
     - A frame is offered to the PCS
   * - ``tx_kind``
     - out
     - 2
     - Frame kind
   * - ``tx_mask``
     - out
     - 8
     - Valid slots of a data frame
   * - ``tx_data``
     - out
     - 608
     - Eight slots
   * - ``tx_ready``
     - in
     - 1
     - The PCS takes the frame
   * - ``rx_valid``
     - in
     - 1
     - A frame arrives from the PCS (no ready: credit flow control)
   * - ``rx_kind``
     - in
     - 2
     - Frame kind
   * - ``rx_mask``
     - in
     - 8
     - Valid slots
   * - ``rx_data``
     - in
     - 608
     - Eight slots
   * - ``rx_credit``
     - out
     - 1
     - One receive credit returned to the far end, each clock it is 1
   * - ``rx_link_up``
     - in
     - 1
     - The PCS reports both link ends out of reset
   * - ``readout_valid``
     - out
     - 1
     - A read-out beat is offered
   * - ``readout_last``
     - out
     - 1
     - The beat is beat 511 of the read-out
   * - ``readout_data``
     - out
     - 512
     - Eight mirror words
   * - ``readout_ready``
     - in
     - 1
     - The emulator takes the beat
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - IEEE 1149.1 test clock (50 MHz, asynchronous to ``clk``), mode and data
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous
   * - ``tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``tck``; 0 outside Shift-IR and Shift-DR (never high impedance)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode; both 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 176
     - Scan chains (128 through the slices, 48 of the top)

Word numbering
--------------

Word index ``i`` is 12 bits, ``i = {beat[6:0], slice[1:0], lane[2:0]}``.
Beat ``b`` of a snapshot carries words ``32b`` to ``32b+31``, and
``cap_data[64*j +: 64]`` is word ``32b + j``. Slice ``s`` owns words whose
bits ``[4:3]`` equal ``s``, which are ``cap_data[512*s +: 512]``.

Frames
------

A frame has a kind, an 8-bit mask and eight 76-bit slots. Slot ``j`` is
``data[76*j +: 76] = {index[11:0], word[63:0]}``.

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Name
     - Transmit
     - Receive
   * - 0
     - data
     - Changed words; the mask is ``2**n - 1`` for ``n`` of 1 to 8 slots, slots in ascending index
     - Each slot whose mask bit is 1 writes its word to the mirror at its index
   * - 1
     - marker
     - End of a snapshot; mask 0, data 0
     - End of a cycle; mask and data are ignored
   * - 2
     - configuration
     - Never sent
     - Each slot whose mask bit is 1 is a register write (address in the index field)
   * - 3
     - reserved
     - Never sent
     - Dropped, its credit returned, counted in ``rx_reserved_kind``

Capture
-------

Normal operation
~~~~~~~~~~~~~~~~

A snapshot is the beats from a beat with ``cap_first`` to the next beat with
``cap_last``, both included; one beat may carry both. The beat with
``cap_first`` is beat 0 and every later transferred beat of the snapshot is
the next beat number. A complete snapshot has 128 beats. For each beat the
encoder compares every word with the word of the same index stored at the
previous snapshot, and the word is *changed* when
``((new ^ old) & compare_mask) != 0``. Every beat that belongs to a snapshot
stores its new words, whether changed or not.

``cap_ready`` comes from a register. It is 0:

- while ``rst_n`` is 0 (at once, with no clock edge needed), and in the clocks
  after the release until the block is out of reset;
- in the clock after every transfer of a beat with ``cap_last``, so a snapshot
  always ends with one idle clock;
- while a slice has no room for the frames that beats already taken can
  still produce (transmit back-pressure);
- from a BIST start until the next ``rst_n``.

A beat that has not transferred may change or be withdrawn.

With ``tx_ready`` held at 1, at most two words of each slice changing on each
beat and no frame of an earlier snapshot still waiting for ``tx``, a complete
snapshot takes 129 clocks: 128 beats and the idle clock after ``cap_last``. A
snapshot with more changed words, such as a keyframe, can take longer, and so
can the snapshot after it.

Words sent on transmit
~~~~~~~~~~~~~~~~~~~~~~

Each changed word is sent once, as one slot ``{i, new}`` of a data frame on
``tx``. A *keyframe* snapshot sends every one of its words, changed or not.
A keyframe is requested by ``rst_n`` and by every ``KEYFRAME`` or
``COMPARE_MASK`` register write, and the snapshot that starts while a request
is pending is a keyframe. The request stays pending until a keyframe snapshot
ends normally, with ``cap_last`` on beat 127. A keyframe snapshot that ends
early, runs past beat 127 or is cut by a ``cap_first`` therefore makes the
next snapshot a keyframe too. A write that lands during a keyframe snapshot
is kept, and the snapshot after it is a keyframe whatever the first one's
ending. Until a keyframe snapshot has ended normally, the far mirror can hold
stale words for the beats that the keyframe did not reach.

Each slice packs its own changed words into frames in ascending index, eight
slots a frame, carrying a partial group into the next beat. At the end of a
snapshot a slice sends its partial group as a frame with fewer than eight
slots. Frames of different slices interleave on ``tx`` in an order that is
free. After the last frame of a snapshot from all four slices, DENC sends one
marker frame (kind 1). Every snapshot ends with exactly one marker, also when
no word changed. No frame of the next snapshot is sent before that marker.

The set of slots between two markers is exactly the set of changed words of
the snapshot that the second marker ends. A frame never carries words of two
snapshots, except after a missing ``cap_last`` (see Framing faults).

``tx_valid`` never falls while a frame is offered and ``tx_ready`` is 0, and
``tx_kind``, ``tx_mask`` and ``tx_data`` then hold still. ``tx_ready`` may
toggle in any pattern.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted in clocks, from the edge at which the beat that completes a
group transfers on the capture port to the edge at which that frame transfers
on ``tx``, with ``tx_ready`` held at 1 and one slice active. The limit is
11 clocks. A full group is sent 9 clocks after its beat when no earlier frame
of its slice and no marker is in the transmit path, and otherwise 8 to 10
clocks after it. The last partial frame of a snapshot is
sent within 10 clocks of the ``cap_last`` beat.

With ``tx_ready`` at 1 and exactly two words of each slice changing on every
beat, over four or more back-to-back snapshots, DENC accepts at least 97
beats for every 100 clocks (the ideal is 128 in 129). With one slice changing
all eight of its words on every beat and the other three idle, the same holds.

Framing faults
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - Beat transferred outside a snapshot (after ``rst_n`` before the first ``cap_first``, or after a ``cap_last``)
     - Dropped: not compared, not stored, not sent
     - ``stray_beats``
   * - ``cap_last`` on beat 0 to 126 (early)
     - The snapshot ends there: flush, marker. Words of the beats not reached keep their stored values
     - ``early_last``
   * - 129th beat of a snapshot and later, no ``cap_last`` (late)
     - Those beats are dropped. A ``cap_last`` on a dropped beat still ends the snapshot. A beat with ``cap_first`` is never a late beat: it opens a new snapshot as in the next row
     - ``late_beats``, once per dropped beat
   * - ``cap_first`` inside an open snapshot (missing ``cap_last``)
     - The beat is beat 0 of a new snapshot, and all of its words are sent as changed, because its stored words were read at the wrong address. No marker is sent for the open one: its partial group carries on into the new snapshot's first frame, whose indices then restart from the new beat 0, and the slots of both snapshots lie between the same two markers
     - ``missing_last``

A keyframe snapshot that meets one of these faults leaves the keyframe request
pending (see Words sent on transmit).

Receive
-------

Credits
~~~~~~~

The receive buffer holds 8 frames. DENC owes the far end one credit for every
free buffer entry. After ``rst_n`` it owes 8. It returns an owed credit by
driving ``rx_credit`` to 1 for one clock, at most one credit a clock, and
only while ``rx_link_up`` is 1 and the block is out of reset and not in BIST.
Each frame that leaves the buffer adds one owed credit. The far end may send
one frame for every credit it has received.

``rst_n`` is a link reset: the chip asserts it together with the far end's
reset, so both ends restart from zero credits and both send a keyframe
snapshot first. ``rx_link_up`` rises once both ends are out of reset, so no
credit is sent while the far transmitter is still in reset.

``rx_link_up`` is registered, and the block sends credits only while that
register is 1. Which of ``rst_n`` and ``rx_link_up`` rises first is free.
If the register first holds 1 on edge ``k``, counted after the release of
``rst_n`` as in Resets (``k`` is 3 or more), ``rx_credit`` is 1 in the eight
clocks after edges ``k+1`` to ``k+8``, and the far end sees the credits on
edges ``k+2`` to ``k+9``. A fall of ``rx_link_up`` while ``rst_n`` stays
high stops the credits and keeps the count owed. The block resumes when
``rx_link_up`` rises again, so a PCS that drops it for a reset of the far
end alone hands out credits that the far end no longer expects. That case
is excluded by the link reset rule above.

The link PCS must keep these rules, without which a credit can be owned twice:

- The PCS keeps the count of credits that the far end has returned to this
  block's transmitter, and holds ``tx_ready`` at 0 while the count is 0.
- At either end's reset the PCS clears that count and discards every frame
  and every credit in flight, in both directions.
- ``rx_link_up`` is 0 from either end's reset until both ends are out of
  reset. No frame (``rx_valid``) and no credit arrives while it is 0.

A frame that arrives while the buffer is full is dropped and counted in
``rx_overflow``. Frames that arrive while the block is in reset are ignored.
``rx_valid`` is not qualified by ``rx_link_up``: a frame that the PCS
delivers while ``rx_link_up`` is 0 is taken like any other.

Inside the block a frame taken at the ``rx`` pins on edge ``e`` returns its
credit on ``rx_credit`` no earlier than the clock after edge ``e+3``, when
the scatter is free. Eight credits sustain one frame a clock when the loop
outside the block (``rx_credit`` high to the frame that it releases at
``rx_valid``) is at most 4 clocks.

Mirror banks and scatter
~~~~~~~~~~~~~~~~~~~~~~~~

The mirror has eight banks of 512 words. Word ``i`` lives in bank
``k = i[2:0] ^ {i[7] ^ i[3], i[6], i[5]}`` at bank address ``i[11:3]``. Frames
leave the buffer in arrival order. The slots of the frame at the head of the
buffer enter per-bank write queues of 4 slots in slot order: a slot enters
when every earlier slot of its frame has entered or enters in the same clock,
and its queue has room. A queue takes at most two slots of a frame in one
clock, the first two of that bank still waiting. Each bank writes one slot a
clock. Writes to the same index therefore reach the mirror in arrival
order, and within a frame a later slot wins.

A data frame with mask 0 leaves at once and is counted in
``rx_empty_frames``. A configuration frame performs its writes, in slot
order, when it reaches the head, and leaves.

Marker and read-out
~~~~~~~~~~~~~~~~~~~

A marker at the head of the buffer waits until every bank queue is empty and
every write has reached its memory, then leaves and starts a read-out. With
the buffer and the bank queues empty, no read-out running and no BIST run, a
marker taken at the ``rx`` pins on edge ``e`` leaves on edge ``e+2``, and
``readout_valid`` is 1 from the clock after edge ``e+5``. The read-out sends
512 beats on the read-out port. Beat ``m`` carries
``readout_data[64*k +: 64]`` = word ``8m + k`` for ``k`` of 0 to 7, and
``readout_last`` is 1 on beat 511 only. While a read-out runs, the scatter is
held: frames that arrive wait in the buffer, so no word of the next cycle is
written before the read-out has passed it. A read-out shows every word as
written by all frames received before its marker.

``readout_valid`` and ``readout_data`` follow the same hold rule as
``tx_valid``. ``readout_ready`` may toggle in any pattern, and with
``readout_ready`` at 1 a read-out takes 512 consecutive clocks once started.

A mirror word that no frame has written since the last BIST or power-up reads
an undefined value.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset value
     - Write effect
   * - ``0x000``
     - ``COMPARE_MASK``
     - all ones
     - New compare mask, applied from the next snapshot's beat 0; that snapshot is a keyframe
   * - ``0x001``
     - ``KEYFRAME``
     - (none)
     - Any data: the next snapshot is a keyframe

All twelve index bits are decoded, so writes to other addresses are
ignored. Within a frame the writes apply in slot order, so the last
``COMPARE_MASK`` slot wins, and a frame with both addresses writes the mask
and requests the keyframe. A configuration frame with mask 0 writes
nothing. The registers are not readable.

A configuration frame lands when it is at the head of the receive buffer
and the scatter is not held. With the buffer empty, no read-out running and
no BIST run, a frame taken at the ``rx`` pins on edge ``e`` lands on edge
``e+2``. The write applies to the snapshot whose ``cap_first`` beat
transfers on edge ``e+3`` or later, counted at the capture pins. A write
that lands on the edge at which a ``cap_first`` beat transfers, or later,
applies from the snapshot after that one, and the snapshot that is already
open keeps the mask and keyframe setting that it started with. A
configuration frame behind data frames or a marker waits for them in the
buffer, and one that arrives during a read-out waits for the read-out to
end.

Status counters
~~~~~~~~~~~~~~~

Eight 8-bit counters, cleared by ``rst_n``, saturate at 255 and are read
through the TAP register ``LINK_STATUS``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Counter
     - Counts
   * - 7:0
     - ``stray_beats``
     - Capture beats outside a snapshot
   * - 15:8
     - ``early_last``
     - Snapshots ended by ``cap_last`` before beat 127
   * - 23:16
     - ``late_beats``
     - Beats dropped after beat 127
   * - 31:24
     - ``missing_last``
     - ``cap_first`` beats inside an open snapshot
   * - 39:32
     - ``rx_empty_frames``
     - Received data frames with mask 0
   * - 47:40
     - ``rx_reserved_kind``
     - Received frames of kind 3
   * - 55:48
     - ``rx_overflow``
     - Received frames dropped on a full buffer
   * - 63:56
     - ``markers_sent``
     - Markers transferred on ``tx``

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. The block has no pads, so it has no boundary-scan register and no
EXTEST or SAMPLE/PRELOAD; those belong to the chip's own TAP. Registers
shift least significant bit first, ``tdi`` is sampled on the rising edge of
``tck`` and ``tdo`` changes on the falling edge. Capture-IR loads ``0001``.
Update-IR and Update-DR take effect on the falling edge of ``tck`` in those
states, so an update stands even when ``tck`` stops low there.
Test-Logic-Reset, entered with ``trst_n`` low or by five ``tck`` with ``tms``
at 1, selects ``IDCODE`` and clears ``start``. ``trst_n`` also clears
``MBIST_STATUS``, while a reset by ``tms`` keeps it.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Length
     - Capture-DR loads
     - Update-DR
   * - ``0001``
     - ``IDCODE``
     - 32
     - ``0x1DE5C001``
     - none
   * - ``0100``
     - ``MBIST_CONTROL``
     - 1
     - the current ``start`` bit
     - writes ``start``
   * - ``0101``
     - ``MBIST_STATUS``
     - 62
     - the status fields below
     - none
   * - ``0110``
     - ``LINK_STATUS``
     - 65
     - bit 0 ready, bits 64:1 the counters (0 until ready)
     - none
   * - any other
     - ``BYPASS``
     - 1
     - 0
     - none

Memory BIST
~~~~~~~~~~~

Writing ``start`` = 1 while it is 0 clears ``MBIST_STATUS`` and starts March C-
(``w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0``) on all 48 memories
at once, at the ``clk`` rate: one engine in each slice runs its eight lane
memories, and one at the top runs the sixteen mirror memories. Every engine
finishes within 3,000 ``clk`` cycles of the start, and the mirror engine takes
at least 2,560, because March C- makes ten accesses to each address of a
single-port memory. Each engine's result is
then loaded into ``MBIST_STATUS``, which is kept through ``rst_n`` and
cleared by ``trst_n`` or the next start. The result reports the first
failing read in time; where several memories fail on that read, the one with
the lowest number.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``12s+0``
     - slice ``s`` done
   * - ``12s+1``
     - slice ``s`` fail
   * - ``12s+4 : 12s+2``
     - slice ``s`` failing lane
   * - ``12s+11 : 12s+5``
     - slice ``s`` failing address (0 to 127)
   * - 48
     - mirror done
   * - 49
     - mirror fail
   * - 53:50
     - failing mirror memory, ``2k + h`` for bank ``k`` and half ``h``
   * - 61:54
     - failing address in that memory (0 to 255)

Fields other than done read 0 when fail is 0. Mirror memory ``2k + h`` holds
the bank addresses whose bit 8 is ``h``, at their bits 7:0.

Within 4 ``clk`` cycles of the falling edge of ``tck`` in the Update-DR that
writes ``start`` = 1, capture, scatter, read-out and credits stop until the
next ``rst_n``. No beat transfers on the capture port after the fourth rising
edge of ``clk`` that follows that falling edge, ``cap_ready``,
``readout_valid`` and ``rx_credit`` are 0 from then on, an unfinished read-out
is abandoned, and the content of every memory is undefined. Frames already inside the transmit path may still
be offered on ``tx``, and their content is undefined. Frames that arrive
on ``rx`` are still taken into the buffer until it is full, and counted in
``rx_overflow`` after that. ``rst_n`` must follow a BIST run before traffic
resumes.

An engine's result is loaded into ``MBIST_STATUS`` within 6 ``tck`` cycles of
its done, if ``start`` stays 1 and done stays high for that time. Writing
``start`` = 1 while it is already 1 changes nothing. Writing ``start`` = 0, or
a Test-Logic-Reset, returns the engines to idle and leaves ``MBIST_STATUS``
as it stands, so an engine that had not finished reads done 0. If ``start``
is still 1 when ``rst_n`` is released, the engines run again and traffic
stays stopped. An engine's fields load only while its done bit there is 0,
so ``MBIST_STATUS`` keeps the first run's result where it was loaded, and
takes the second run's where ``rst_n`` came before the load.

Link status read
~~~~~~~~~~~~~~~~

Each Update-IR that selects ``LINK_STATUS`` freezes a new copy of the
counters, also when it was already selected. Bit 0 reads 1 once the copy is
frozen, which takes at most 4 ``tck`` cycles after Update-IR; the counters
keep counting behind it. Capture-DR loads bits 64:1 only behind the
synchronized ready bit, so they read 0 whenever bit 0 reads 0. ``rst_n``
clears the ready bit and leaves the copy in place. A Capture-DR on either of
the first two rising edges of ``tck`` after the first rising edge of ``clk``
with ``rst_n`` at 0 may still load the copy frozen before the reset, with bit 0
at 1. Later ones read 0 until the next Update-IR that selects
``LINK_STATUS``. The ready bit needs ``clk`` to run.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Everything clocked by ``clk``: capture, compare state, frames in flight, receive buffer and queues, owed credits (set to 8), counters and the ``LINK_STATUS`` ready bit, configuration registers (to their reset values), BIST engines
     - The TAP, its instruction, ``MBIST_CONTROL`` and ``MBIST_STATUS``; mirror and lane memory contents
   * - ``trst_n``
     - 2 ``tck`` cycles (40 ns)
     - The TAP and its registers (the instruction, ``start`` and ``MBIST_STATUS``); a BIST run in progress is stopped within 4 ``clk`` cycles
     - Everything else clocked by ``clk``
   * - both together
     - 40 ns and 16 ``clk`` cycles, whichever is longer
     - all of the above
     -

``clk`` must run during ``rst_n``; ``tck`` need not run during ``trst_n``.
The logic needs ``rst_n`` low across four ``clk`` edges: the first may miss
the synchronizer's recovery, and one edge each goes to the top's reset
register, the slices' reset register and the synchronous resets behind them.
The minimum of 16 cycles keeps four times that. ``trst_n`` clears the TAP at
once, and the start bit that it clears reaches the engines through two
synchronizer stages, so 40 ns covers the 4 ``clk`` cycles with a wide margin.

``rst_n`` forces ``cap_ready``, ``tx_valid``, ``readout_valid`` and
``rx_credit`` to 0 at once, before any clock edge, and a transfer in
progress is lost. The release takes effect on counted edges, where edge 1 is
the first rising edge of ``clk`` after ``rst_n`` rises:

.. list-table::
   :header-rows: 1

   * - In operation (``test_mode`` 0)
     - With ``test_mode`` 1
     - Event
   * - edges 1 and 2
     - none
     - the top's registers are still held in reset; ``rx_valid`` is ignored
   * - edge 3
     - edge 1
     - the top leaves reset: the first edge that takes ``rx_valid`` and samples ``rx_link_up``
   * - edge 4
     - edge 2
     - the slices leave reset
   * - after edge 4
     - after edge 2
     - ``rx_credit`` may be 1, if ``rx_link_up`` was 1 on the edge before
   * - after edge 5
     - after edge 3
     - ``cap_ready`` may be 1 (not during a BIST run)

The first capture transfer can therefore happen on edge 6 (edge 4 in test
mode). ``tx_valid`` and ``readout_valid`` stay 0 until there is a frame or a
read-out. A frame may reach ``rx_valid`` only after the PCS has seen a
credit, so the far end never sends on an edge that the block ignores. Each
reset may be asserted at any time, also in the middle of a transfer between
``clk`` and ``tck``. A ``rst_n`` in mid-traffic loses every frame in flight
and every cycle not yet read out.

Test mode
---------

With ``test_mode`` at 1 the reset synchronizers are bypassed and ``rst_n``
drives the flops' reset and the forcing of the ready and valid outputs
directly. ``scan_en`` at 1 shifts every chain by one bit a ``clk`` edge and
enables every clock gate. Chains are listed in the scan hand-off files.
Outside production test both inputs are 0.

Where requests meet
-------------------

Each row is a case in which two requests reach one address, resource or
register, with its outcome. Where the table says the order is free, a
testbench must accept either order.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``cap_first`` and ``cap_last`` on one beat
     - A snapshot of one beat: beat 0 is compared and stored, its partial group is flushed, a marker follows, and ``early_last`` counts it
   * - Frames of several slices ready for ``tx``
     - The order between slices is free. Each slice's own frames keep ascending index, and no frame of the next snapshot leaves before the marker
   * - Several slots of one frame in one mirror bank (a bank conflict)
     - The slots enter that bank's queue in slot order, at most two in a clock, and the bank writes one slot a clock. A slot that cannot enter holds every later slot of its frame, in any bank. The frame leaves the buffer with its last slot, and its credit follows
   * - Two slots of one frame with one index
     - Both are written, in slot order, so the later slot's word stays in the mirror
   * - One index in two frames
     - Written in arrival order, so the later frame's word stays
   * - A marker while writes are queued or held at a macro input
     - The marker waits until every queue is empty and no write is held. The read-out then shows every slot of every frame received before the marker
   * - A frame (of any kind) arriving during a read-out
     - It waits in the buffer until the read-out's last beat has transferred, and returns its credit only when it leaves. A second marker starts its read-out after the first one ends
   * - A frame arriving with the buffer full
     - Dropped and counted in ``rx_overflow`` alone, whatever its kind or mask. No credit is returned for it
   * - A configuration write and a snapshot start
     - The write applies to the snapshot whose ``cap_first`` beat transfers after the edge on which the write lands, as given under Configuration registers
   * - A configuration write during an open snapshot
     - The open snapshot keeps its mask and keyframe setting. The write applies from the next snapshot, which is a keyframe. A write that lands during a keyframe snapshot is kept, so the snapshot after it is a keyframe again
   * - A BIST start during traffic
     - Capture, scatter, read-out and credits stop within 4 ``clk`` cycles, as given under Memory BIST, until the next ``rst_n``
   * - ``start`` written to 0 during a BIST run
     - The engines return to idle. ``MBIST_STATUS`` keeps what it holds, and traffic stays stopped until ``rst_n``
   * - A ``LINK_STATUS`` read while events are counted
     - The copy holds the counts of one ``clk`` edge between the falling edge of ``tck`` in Update-IR and 4 ``tck`` cycles after it. Each counter counts its event within 4 ``clk`` cycles of it at the pins, except ``rx_empty_frames`` and ``rx_reserved_kind``, which count a frame when it reaches the head of the receive buffer with the scatter free. Later events appear in the copy frozen by the next Update-IR that selects ``LINK_STATUS``
   * - Any other TAP access during traffic
     - No effect on traffic
   * - ``rst_n`` alone, in mid-traffic
     - As in the reset table. The TAP and ``MBIST_STATUS`` are kept. With ``start`` at 1 the engines run again after the release and traffic stays stopped
   * - ``trst_n`` alone
     - The TAP enters Test-Logic-Reset with ``IDCODE`` selected, and ``start`` and ``MBIST_STATUS`` are cleared. A BIST run stops within 4 ``clk`` cycles. If its start had already reached ``clk``, traffic stays stopped until the next ``rst_n``. Traffic is otherwise unaffected
   * - ``rst_n`` and ``trst_n`` together
     - Both domains are cleared. The order of release is free
   * - ``rst_n`` and ``rx_link_up``
     - The order is free. Credits start as given under Credits
   * - ``rst_n`` during a transfer on ``tx``, ``cap`` or ``readout``
     - The valid or ready output falls at once and the transfer does not happen. The PCS discards what it holds of the link, by the PCS rules under Credits

Slice ports
-----------

The slice is seen only through the top, but its ports are fixed for
integration and for the flat timing of the hierarchy.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock; reset already synchronized at the top
   * - ``slice_id``
     - in
     - 2
     - Slice number, tied at the top; gives index bits 4:3
   * - ``cap_valid``, ``cap_first``, ``cap_last``, ``cap_data``
     - in
     - 1, 1, 1, 512
     - The top-level capture inputs registered once at the top (S0), this slice's quarter of the data
   * - ``cap_accept``
     - in
     - 1
     - The top's ``cap_ready`` register, registered in S0 with the beat; a beat transfers when ``cap_valid`` and ``cap_accept`` are 1
   * - ``cap_ready``
     - out
     - 1
     - Registered: this slice has room for a beat three clocks later
   * - ``group_valid``, ``group_last``, ``group_mask``, ``group_data``
     - out
     - 1, 1, 8, 608
     - A frame of this slice; ``group_last`` marks its last frame of a snapshot. A frame with mask 0 has ``group_last`` and means that nothing was left
   * - ``group_ready``
     - in
     - 1
     - Registered at the top, and may be 1 while ``group_valid`` is 0: the frame transfers when ``group_valid`` and ``group_ready`` are 1
   * - ``cfg_compare_mask``, ``cfg_keyframe``
     - in
     - 64, 1
     - Sampled on the edge at which a beat with ``cap_first`` transfers; the top drives them one clock behind its configuration registers
   * - ``bist_start``
     - in
     - 1
     - Synchronized BIST start, a level
   * - ``bist_done``, ``bist_fail``, ``bist_fail_lane``, ``bist_fail_address``
     - out
     - 1, 1, 3, 7
     - Engine result, held while ``bist_start`` is 1
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 32, 32
     - Scan

What was checked
----------------

Every outcome above was read from the frozen RTL. The self-checking
testbench compares the block with its reference model in twelve runs
(``throughput``, ``latency``, ``allchange``, ``rx_conflicts``,
``flow_control``, ``configuration``, ``residuals``, ``framing``, ``bist``,
``resets``, ``fullrate`` and ``link``), which ``make bench`` runs at both
levels. They cover the framing faults, the bank conflicts, configuration
writes between and inside snapshots, BIST in mid-traffic, each reset alone
and both together at their minimum lengths, a reset in each clock of the
BIST start crossing, an access in the first cycle after each reset, and a
slice's group FIFO filled to its last entry by a cycle's last beat and its
flush frame while ``tx_ready`` is 0 (``flow_control``).

These points rest on the RTL alone, with no directed run:

- a configuration write that lands exactly on the edge of a ``cap_first``
  transfer, or one edge before it (the reference model applies a write when
  the frame reaches the pins, and the testbench writes well clear of a
  snapshot start);
- a frame at ``rx_valid`` while ``rx_link_up`` is 0, and a fall of
  ``rx_link_up`` while ``rst_n`` stays high, which the PCS rules exclude.
