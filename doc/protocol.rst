Link protocol models
====================

The link protocol of DENC (credits, end-of-cycle markers, per-bank write
order, the read-out that blocks the scatter, and the link reset) is checked
in two Murphi models under ``murphi/``. They are run with Rumur, whose C
output is compiled with ``gcc -O2 -mcx16`` and run on two threads.

- ``denc_link.m`` is the message model. One direction of the link is modelled
  from end to end: the far DENC's two transmit slices and arbiter, the PCS
  with a frame channel, a credit channel and ``rx_link_up``, and this DENC's
  receive buffer, bank queues, macro input registers, mirror and read-out.
  The other direction is the same logic in the opposite roles. Every step
  (a capture, a grant, a delivery, a slot entering a queue, a read-out beat)
  is one rule, and the rules interleave freely.
- ``denc_scatter.m`` is the cycle model of the receive side. One rule is one
  clock edge, with the arriving frame and ``readout_ready`` chosen freely each
  clock. It has the receive buffer, the bank queues, the macro input
  registers, the beat held at the macro outputs, the read-out output stage
  with its count of beats in flight, and the credit counter. It has only the
  stalls that the DENC interface and the DENC plan state, and its read-out
  follows the RTL clock for clock (see Read-out in the cycle model).

Both models keep the data abstract. A word is one bit, and each slot, frame
and queue entry carries ghost fields (its cycle, and for a marker the image
that the read-out must show) that no logic reads. Idle entries are undefined,
so that they do not multiply the states.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - ``denc_link``
     - ``denc_scatter``
   * - Slices
     - 4
     - 2
     - (not modelled)
   * - Words
     - 4,096
     - 3 (word ``w`` in slice ``w`` mod 2, beat ``w``/2)
     - 3
   * - Banks
     - 8
     - 2 (word ``w`` in bank ``w`` mod 2)
     - 2, with 5 addresses (words at the first 2)
   * - Slots a frame
     - 8
     - 2
     - 2
   * - Credits and buffer entries
     - 8
     - 2
     - 2
   * - Bank queue slots
     - 4
     - 1
     - 2
   * - Frames between a slice and the arbiter
     - 11 + 2
     - 1
     - (not modelled)
   * - Read-out beats
     - 512
     - (one word a step)
     - 5
   * - Read-out beats in flight
     - below 4 issued and not taken, in 5 places (read in the macro input
       registers, beat at the macro outputs, output register and two skids)
     - (not modelled)
     - as in the design
   * - Resets in one run
     - any
     - 1, at any point
     - none after the start

A bank queue in the design takes at most two slots of a frame a clock. A
model frame has two slots, so the rule always holds in the models and is not
exercised by them.

At this size two slots of one frame meet in one bank queue (words 0 and 2),
frames of two cycles share the buffer, a marker and data of the next cycle
wait behind a read-out, and both credits can be in any one place at once.

Properties
----------

Both models check the same four things.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - The credits held by the far end, in the credit channel or on
       ``rx_credit``, owed by this end, and the frames in the channel and the
       buffer add up to the number of credits (``denc_link``: never more, and
       a lost credit shows as a deadlock). A frame must find a free buffer
       entry, and a slot a free queue place.
   * - Data
     - Every read-out beat equals the far end's lane memory of that cycle
       (``denc_link``) or the image of all received writes in arrival order up
       to the marker (``denc_scatter``).
   * - Order
     - A mirror write of cycle n+1 is an error unless the read-out of cycle n
       has already read its address. The arbiter may not grant a frame, or
       count a last frame, of the next cycle before the marker. A marker must
       belong to the cycle being filled. Same-index writes are checked through
       the data, because both word values are explored (``denc_scatter``
       sends any index in any slot, duplicates included).
   * - Deadlock
     - Rumur's check for a state with no move or only moves to itself, and
       liveness properties that hold when every state can reach them: a
       read-out can follow, every credit can return to the far end, and
       (``denc_link``) a keyframe reaches every word after a reset.

A message that the state does not expect fails the run: a frame at a full
buffer, a frame or credit before ``rx_link_up``, an empty data frame on the
link, a marker of another cycle, and a read and a write meeting at a macro
input.

``denc_scatter`` also holds its read-out to the DENC plan (section Read-out
stages) and the DENC interface (section Marker and read-out).

.. list-table::
   :header-rows: 1

   * - Property
     - Message when it fails
   * - A beat held at the macro outputs moves on no later than the edge at
       which a macro next reads or writes.
     - ``read-out beat overwritten at the macro outputs``
   * - The registered count equals the reads in the macro input registers
       plus the beats held and in the output stage.
     - ``the read-out count matches the beats in flight`` (invariant)
   * - Beats reach the port in address order.
     - ``read-out beat out of order``
   * - The output register holds still while ``readout_ready`` is 0.
     - ``read-out beat changed before it was taken``
   * - With ``readout_ready`` at 1 in every clock since the marker left, each
       beat after the first follows in the next clock.
     - ``read-out below full rate with readout_ready at 1``

Results
-------

The runs below come from ``make -f murphi/model.mk model`` with
``RUMUR_FLAGS='--threads 2'`` (13 min 59 s of wall time for the whole target,
compilation included). Each run is a variant
made by editing one or two constants of its model. A variant listed with a
counterexample passes the target only when it fails with that message. The
state counts of a failing run vary a little from run to run, because the two
threads race to the first error.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
     - States
     - Time
   * - ``denc_link``
     - none
     - all properties hold
     - 3,181,120
     - 60 s
   * - ``denc_link_near_reset``
     - this end reset alone
     - credit owned twice
     - 1,315
     - 0 s
   * - ``denc_link_far_reset``
     - far end reset alone
     - deadlock
     - 8,734
     - 0 s
   * - ``denc_link_keep_in_flight``
     - PCS keeps frames and credits across the reset
     - credit owned twice
     - 1,069
     - 0 s
   * - ``denc_link_retire_while_held``
     - empty last frame retired while its slice is held
     - frame of the next cycle ahead of the marker
     - 6,443
     - 0 s
   * - ``denc_link_early_last``
     - a keyframe snapshot may end after its first beat
     - liveness: a keyframe never reaches word 2
     - 3,216,472
     - 197 s
   * - ``denc_link_early_last_kept``
     - any snapshot may end early, and the keyframe request is kept until a
       snapshot completes
     - all properties hold
     - 6,371,792
     - 154 s
   * - ``denc_scatter``
     - none
     - all properties hold
     - 755,937
     - 87 s
   * - ``denc_scatter_no_held_check``
     - the marker ignores a write held at a macro input
     - all properties hold (same states)
     - 755,937
     - 92 s
   * - ``denc_scatter_release_at_marker``
     - scatter not held during the read-out
     - read and write meet at a macro input
     - 6,506
     - 1 s
   * - ``denc_scatter_issue_at_four``
     - a read is issued with four beats in flight
     - read-out beat overwritten at the macro outputs
     - 87,825
     - 3 s
   * - ``denc_scatter_hold_at_three``
     - no read is issued with three beats in flight
     - read-out below full rate with ``readout_ready`` at 1
     - 152,847
     - 3 s

Both models had to be cut down to stay under five minutes a run:

- With two frames between each slice and the arbiter, ``denc_link`` reached
  26,379,200 states in 595 s. The group FIFO is therefore one frame in the
  model. The RTL has no input register at the top since the arbiter takes
  frames straight from the slice FIFO heads.
- ``denc_link_early_last`` took 301 s with the mid-traffic reset allowed. It
  runs without it, since the first snapshot after power-up is already the
  first after ``rst_n``.

Decisions taken for the models
------------------------------

The DENC interface did not state the following when the models were written.
The models take them as given. The PCS rules are now in the DENC interface
(section Credits) and the integration notes, and the RTL keeps an empty last
frame while its slice is held.

- The far end's credit count is kept by the PCS, which holds ``tx_ready`` low
  without a credit. The far end's link reset clears it.
- The PCS discards every frame and credit in flight when either end enters
  reset. ``rx_link_up`` is 0 from then until both ends are out of reset. No
  frame and no credit arrives while it is 0.
- An empty ``group_last`` frame counts as its slice's last frame, so it waits
  at its slice's FIFO head while its slice is held, like a data frame.
- The arbiter may grant slices in any order. The round robin is one of them.
  The marker takes a credit like any frame and returns it when it leaves the
  buffer to start the read-out, not when the read-out ends.
- A frame leaves the buffer, and its credit becomes owed, at the edge at which
  its last slot enters a queue. A frame written into the buffer at one edge
  can send slots into the queues at the next edge at the earliest.
- Room in a bank queue is counted from its occupancy before the edge. A slot
  that leaves a queue frees its place for the next clock only.
- The scatter is held from the edge at which the marker leaves until the edge
  at which the ``readout_last`` beat transfers. Frames of every kind wait at
  the head meanwhile, including mask-0, reserved and configuration frames.
- Read-out reads use the same macro input registers as the writes, and every
  bank reads the same address. The issue rule and the output stage are taken
  from the RTL (see Read-out in the cycle model).

Faults in the specification
---------------------------

The models found three faults. Each is now fixed in the specification or the
RTL, and the DENC design review lists them with their cover.

- The DENC interface said that the far end restarts from zero credits after a
  joint reset, but not that the PCS must discard what is in flight. A credit
  pulse that leaves this end one clock before the joint reset and reaches the
  far end after its release gives the far end three credits for two entries
  (``denc_link_keep_in_flight``). The discard rule is now in the DENC
  interface (section Credits) and the integration notes.
- The DENC interface (section Framing faults) let a keyframe request be
  consumed by a snapshot of any length. When the keyframe snapshot after
  ``rst_n`` ends early, words of the beats not reached are never sent until
  they change, and the far mirror keeps stale values for them
  (``denc_link_early_last``). The request now stays pending until a keyframe
  snapshot ends normally on beat 127, and the interface says that read-outs
  before then may show stale words. ``denc_link_early_last_kept``, which keeps
  the request until a snapshot completes, shows that every word is then
  resent without help.
- The DENC plan (section Transmit path) retired an empty ``group_last`` frame
  at the top's input register "in the clock it arrives" with no grant. Read
  literally, that also retires it while its slice is held, and the next
  cycle's end of that slice is counted toward the current marker
  (``denc_link_retire_while_held``). The RTL retires it only while its slice
  is not held.

The condition that a marker waits for no write held at a macro input is not
needed with the registered macro input as planned. ``denc_scatter`` reaches
exactly the same states without it, because the held write reaches the memory
at the edge at which the marker leaves, and the first read is issued a clock
later. We keep it, since it costs one clock a cycle at most and covers a read
issued in the marker's own clock.

Read-out in the cycle model
---------------------------

The read-out of ``denc_scatter`` follows ``denc_readout`` clock for clock.
The marker leaves at an edge, and the first read is issued in the next clock.
A read is issued while the registered count of beats issued and not yet taken
is below 4 (``BEATS_IN_FLIGHT``). It loads the macro input registers of both
banks with the same address, the macros read at the next edge, and the beat
is then held at their outputs. A macro keeps its read data only until its
next read or write, so the held beat must move on no later than the edge at
which the following read reaches the macros.

The held beat moves into the output stage whenever the spare is empty. The
stage is the output register, the skid and the spare, filled in that order.
The output register loads while it is empty or when its beat is taken, and
each skid while it is empty or on a pop. ``readout_ready`` reaches these load
enables and the count, never the read issue. The read-out ends at the edge at
which the beat of the last address transfers, and the scatter takes the
buffer head again in the next clock.

Five beats make the shortest read-out in which the count holds a read back,
so the model has five addresses, and only the first two hold words. The
earlier version of this model had a registered macro output and a two-beat
FIFO, as the read-out was first planned. With the RTL's read-out and five
beats, the base run grew from 215,665 states (18 s) to 755,937 (87 s). The
results on order and data now hold for the read-out as built.

Two variants in ``murphi/model.mk`` pin the count from both sides:

- ``denc_scatter_issue_at_four`` issues a read with four beats in flight.
  With ``readout_ready`` at 0 from the marker on, the fifth read reaches the
  macros while beat 3 is held there and the output stage is full.
- ``denc_scatter_hold_at_three`` issues no read with three beats in flight.
  With ``readout_ready`` at 1 throughout, the port is empty in the clock after
  beat 2 transfers. This is why the two-entry stage of an earlier RTL needed
  the pop of the same clock in its read issue.

We also made four wrong edits to scratch copies of the model, one at a time,
to see the other read-out properties fail. They are not kept as variants,
because they break the model's own copy of the RTL equations rather than a
choice of the design.

.. list-table::
   :header-rows: 1

   * - Edit
     - First failure
     - States
   * - The held beat moves on even when the spare is full
     - ``the read-out count matches the beats in flight``
     - 73,605
   * - The output register reloads while its beat waits
     - ``read-out beat changed before it was taken``
     - 35,764
   * - The output register takes the held beat ahead of a waiting skid
     - ``read-out beat out of order``
     - 60,699
   * - The count drops on ``readout_valid`` without ``readout_ready``
     - ``the read-out count matches the beats in flight``
     - 7,903

Counterexamples and their bench tests
-------------------------------------

Each counterexample becomes a test of the top-level testbench. The bench's PCS
model discards frames and credits in flight when either end resets, and holds
``rx_link_up`` low until both are out of reset. The joint resets are in the
``resets`` and ``link`` runs, the credit in flight in ``link`` (a reset in a
clock that returns a credit) and the read-out blocking in ``flow_control``.
The tests for the retired empty frame and the cut-short keyframe are not
written yet. The two read-out counterexamples are covered by checks that the
bench applies to every read-out.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Bench test
   * - This end reset alone after one credit reached the far end. The far end
       keeps it and this end owes 8 again.
     - Joint reset in mid-traffic, repeated with the far model holding 0, 1, 4
       and 8 credits and with credits in flight. Expected: no ``rx_credit``
       while ``rx_link_up`` is 0, exactly 8 credits after it rises, never more
       than 8 held by the far model, ``rx_overflow`` 0.
   * - Far end reset alone while both credits were in the credit channel. The
       far end restarts with none, and this end owes none.
     - The same joint reset with every credit returned and held by the far
       model. Expected: a frame flows within 20 clocks of ``rx_link_up``
       rising in both directions, and the first snapshot each way is a
       keyframe.
   * - A credit in flight at a joint reset arrives after the far end's release.
     - ``rx_credit`` pulses in the clock before ``rst_n`` falls, and the far
       model's reset is released before ``rst_n``. Expected: the far model
       ends with 8 credits and ``rx_overflow`` stays 0.
   * - Slice 0 has delivered its last frame of cycle n, and its empty last
       frame of cycle n+1 is retired before slice 1's last frame of cycle n.
     - Snapshot n changes one word in slice 0 and 40 words in slice 1.
       ``tx_ready`` falls after slice 0's frame transfers and stays low until
       50 clocks after snapshot n+1, in which nothing changes, has ended.
       Expected: two markers, every frame of n before the
       first, nothing between them, ``markers_sent`` 2.
   * - The keyframe snapshot after ``rst_n`` ends after its first beat, and
       word 2 (a later beat) is never sent again.
     - After ``rst_n``, the first snapshot ends with ``cap_last`` on beat 63,
       and the following complete snapshots leave beats 64 to 127 unchanged.
       Expected: the second snapshot is a keyframe,
       and from its read-out on the far mirror equals the snapshot. Repeat
       with a ``missing_last`` and after a ``COMPARE_MASK`` write.
   * - The scatter released at the marker sends a slot of the next cycle into
       a bank queue, and its write meets the first read-out read.
     - Frames of cycle n+1 fill the buffer during a read-out, writing words
       that the read-out has not reached, with ``readout_ready`` toggling.
       Expected: read-out n shows cycle n only, read-out n+1 shows the new
       words, and ``rx_credit`` pauses until ``readout_last``.
   * - A read issued with four beats in flight overwrites beat 3 at the macro
       outputs while ``readout_ready`` is 0.
     - ``link`` holds ``readout_ready`` at 0 from before a marker until eight
       frames wait in the buffer, then takes the read-out. Expected: every
       beat in order and equal to the reference model, and no beat that
       changes while ``readout_ready`` is 0.
   * - With no read issued at three beats in flight, the port is empty for a
       clock after beat 2 although ``readout_ready`` is 1.
     - Every run with ``readout_ready`` at 1, and ``flow_control``, which fails
       unless one read-out ran that way. Expected: 512 clocks from the first
       beat to ``readout_last``.

What the models leave out
-------------------------

- The other link direction, which is the same logic, and any coupling between
  the directions apart from the shared reset.
- Capture beats and the slice pipeline. A snapshot is one step, and at this
  size a slice sends one frame a snapshot, so the carry of a partial group
  into the next beat, the group FIFO depth and ``cap_ready`` are not covered
  here. The bench's ``flow_control`` run fills a group FIFO to its last entry.
- Framing faults other than ``early_last``, configuration frames (the cycle
  model treats them as frames that leave without writing), the compare mask,
  BIST and the TAP.
- The ``rx`` pin register, the bank rotation (a fixed word-to-bank map stands
  in), the two macros of a bank, and the clock timing of the message model.
- In the read-out, the unrotation and the half select, which hold no state,
  and the ``stop`` of a BIST start. ``readout_last`` is taken from the beat
  address, where the RTL carries it as a flag with the beat.
- Throughput and the credit loop latency. Liveness is checked as "can be
  reached", so a read-out that the emulator never takes is not reported.
- More than one reset in a run, and resets in the cycle model.
