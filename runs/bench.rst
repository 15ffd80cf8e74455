Bench, mutants and coverage
===========================

``make bench`` runs ``signoff run --only lock,design,bench,mutants,coverage``
at both levels, and CI runs the same target. The figures below come from
``make bench SIGNOFF_JOBS=8`` on the working tree of the commit that adds the
group FIFO fill trials to the ``flow_control`` run (below). It took 7 min 32 s
in all, 343 s of it the top's mutants. The mutant and coverage figures are the
same as on the RTL of design review row 88, which the earlier run of this page
measured with ``SIGNOFF_JOBS=6`` (about 10 minutes, 399 s of it the top's
mutants).

.. list-table::
   :header-rows: 1

   * - Level
     - design
     - bench
     - coverage (lines, branches)
     - mutants (all, control)
   * - ``denc_slice`` (tested as ``dut.u_slice0`` to ``u_slice3``)
     - 14 of 14
     - 15 of 15
     - 249 of 249, 79 of 79
     - pass: 27 of 30, 18 of 20
   * - ``denc``
     - 14 of 14
     - 16 of 16
     - 802 of 802, 359 of 359
     - pass: 29 of 30, 18 of 20

Figures from the same run::

    bench_throughput_pct=99.2 bench_latency_clocks=10
    bench_latency_full_group_clocks=9 bench_fullrate_pct=99.2
    bench_fill_held_frames=13
    bench_rx_slots_per_clock=7.42 bench_rx_one_bank_slots_per_clock=0.98
    bench_rx_bank_by_frame_slots_per_clock=1.27

The top's draw held six mutants of the TAP, the test bridge and its
synchronizers, among them ``done_count == 0`` inverted on the result copy,
and the bench caught all six. The survivors are the three known below
(``rx_credit``'s reset, ``room_first`` and the slice engine's ``step[5]``).
The twelve runs take 167,243 clocks in all: about 101,000 before the TAP and
bridge tests went into ``bist``, ``resets`` and ``link``, about 165,000 after
them, and ``flow_control`` grew from 6,858 to 8,818 clocks with the group FIFO
fill trials.

Group FIFO filled by a cycle's last beat
----------------------------------------

A one-line fault passed every test in CI: in the slice's group FIFO, the ready
count took ``stage_pending[0]`` (S1) twice in place of ``stage_pending[1]``
(S2). The count then misses a frame whenever S2 holds a changed word or a
flush while S1 is empty, and a slice's ready can rise one clock before the
FIFO has room for what may still come. No run filled a group FIFO to its last
entry: a monitor on a scratch copy of the FIFO saw at most 10 of its 11 frames
held after the first reset in any of the twelve runs, with the fault and
without it, and no write into a full FIFO. By the count, the fault costs a
frame only when the beat that it lets in is a cycle's last beat that owes a
flush frame while every other slot it counts brings a frame, and the FIFO is
then one frame over.

``flow_control`` now ends with eight trials. In each, one slice changes four
words on beat 0 and all eight on every later beat, so each beat from beat 1 on
gives one full frame and keeps four words back, and beat 127 gives two frames
(its full frame and the flush of the four). ``tx_ready`` falls once the block
has taken beat 118 in the first trial, one beat later in each following trial,
and rises 60 clocks later. The trials take the slices in turn and the far end
does not loop their frames back. In a trial whose beat 127 was taken before
``tx_ready`` rose, the data frames that leave after the stall are what the
block held for that slice, and the largest of those counts must be 13: the
group FIFO's 11 frames and the two entries of the transmit output stage. That
shows that one trial filled the FIFO to its last entry with beat 127's two
frames, and the reference model checks every frame that leaves. On this RTL,
trials 0 to 4 (stall after beats 118 to 122) leave beat 127 waiting at the
pins, and trials 5 to 7 (123 to 125) hold 13, 12 and 11 frames; the run prints
``FIGURE fill_held_frames 13``.

Both failures were seen on scratch copies, outside the repository:

- With the fault in a scratch copy of the group FIFO, trial 4 (slice 0, stall
  after beat 122) lets beat 127 in one clock early. The FIFO is one frame over,
  and at the ``tx`` pins the next frame of slice 0 carries the slots of a later
  beat (``slot 0 index fe4, expected ea4``) and a marker leaves while slice 0
  still owes 84 words, so the run fails at the ports of ``denc``.
- With the trials starting at beat 124 and only two of them, the largest count
  is 12 and the run fails on the bench's own check.

The fault is not among the mutants that sign-off draws, so the mutant figures
above do not count it. The survivor ``stage_pending[0]`` stuck at 1 (below)
still survives: on a scratch copy with it, all eight trials give the same
counts as on the RTL, and no trial that it fails has been found.

Coverage
--------

Coverage counts all twelve runs together, and the four slices count as one
module. Before the changes below, the slice was already fully covered, and
the top missed only states of the TAP controller.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``denc_slice``
     - 249 of 249
     - 79 of 79
     - 249 of 249
     - 79 of 79
   * - ``denc``
     - 741 of 745 (99.5%)
     - 308 of 324 (95.1%)
     - 745 of 745
     - 324 of 324

The 16 branches missing at the top were Pause-DR, Exit2-DR, Pause-IR and
Exit2-IR, and the moves from Capture-DR and Capture-IR straight to Exit1.
Every scan of the bench went through Shift without a stop. The bench already
has the twelve runs that signoff allows, so the new checks went into the
``bist`` run, which makes four more scans before its BIST start:

- an IR scan of ``1010`` (BYPASS) that pauses after two bits and must still
  shift out ``0001``;
- a 12-bit BYPASS scan that pauses after five bits and must show one bit of
  delay;
- an IR scan from Capture-IR straight to Exit1-IR, Pause-IR and Update-IR,
  which must select IDCODE, because Capture-IR loads ``0001``;
- an IDCODE scan from Capture-DR straight to Exit1-DR, with a pause before
  its first bit, which must read ``0x1DE5C001``.

The ``bist`` run grew from 11,610 to 13,682 clocks, and the twelve runs from
99,157 to 101,224 clocks. We saw the checks fail on a scratch copy of the TAP
in which Pause-DR and Pause-IR go to Shift on ``tms`` = 0: the run stopped on
the BYPASS and IDCODE checks.

No line or branch of the RTL was found unreachable, and no coverage
exclusion is used.

The ``resets`` run now plants its mirror fault at address 202 instead of
200. With 200, bits 0 to 2 of the reported mirror address were always 0, so
a mutant that held status bit 55 (mirror address bit 1) at 0 survived. It is
caught now.

The mirror BIST's descending address bit 7 stuck at 0 is caught now. The
mutant skips bank addresses 127 to 254 in both descending elements and
still reports the planted fault, because the model's fault is a read bit
stuck at 1, which the first ascending read always finds. March C- makes ten
accesses to each of the 256 addresses of a single-port memory, so the
mirror engine cannot be done within 2,560 clocks of the start. Both BIST
runs now read ``MBIST_STATUS`` once more, with Capture-DR 2,466 clocks
after the start, and the mirror fields must still read 0 there. On a
scratch copy of the engine with the mutant, the ``bist`` and ``resets`` runs
both failed at that read, and both pass on the RTL. Each run grew by 901
clocks (``bist`` from 13,727 to 14,628, ``resets`` from 20,495 to 21,396).
With this bench, ``signoff run --only bench`` passes 16 of 16 at the top,
and ``--only mutants -j 2`` (820 s, on the tree of the commit that added the
check) caught 29 of 30 in the all draw, with one more proved equivalent,
and 17 of 20 in the control draw.

Surviving mutants
-----------------

The bars are met, but these mutants survive, and each is a weakness of the
bench or a place where the specification leaves the behaviour open.

- Top: a bank queue's ``room_first`` stuck at 1 in the load of a place
  (``denc_bank_queue``, ``load_first`` of bank 1's place 1). This mutant is
  equivalent. A bank writes one slot in every clock in which it holds one,
  and room is counted from the occupancy before the edge, so a second slot
  enters only a queue that holds at most two and a first slot only one that
  holds at most three. A queue therefore never holds four slots after
  ``rst_n``, and ``room_first`` is always 1. An SBY proof (abc pdr) on
  ``denc_scatter`` showed it, assuming one-hot slot banks and no slot that
  is both first and second of its bank, which the receive buffer's slot
  plan ensures. That proof was run on a scratch copy of the RTL with the
  properties written inline and is not part of the repository. A monitor
  on another scratch copy saw at most three slots held in any bank over all
  twelve runs, and the mutant passes all twelve. Sign-off's own proof cuts
  the receive buffer out and leaves those inputs free, so the mutant stays
  undecided there.
- Top: ``denc_rx_credit`` without its reset. The output is forced low during
  ``rst_n``, which lasts at least 16 clocks, and the credit register is
  recomputed on the first edge after it.
- Top and slice: slice BIST sequencing mutants (``step`` bit 5 inverted, a
  bit of the ``&step`` compare, ``write_request`` stuck at 1). They reorder
  or shorten one March element, and a single stuck-at fault is still
  reported at the same lane and address.
- Slice: ``stage_pending[0]`` stuck at 1 and the group FIFO's ready reset
  value, which only make ``cap_ready`` more conservative for one clock, and
  BIST ``first_lane`` bit 1, which a fault in lane 5 alone cannot reach.
- Slice: bit 1 of the lane number in the compactor's ``select_lane`` stuck
  at 1. Slots 6 and 7 can only take lanes 6 and 7, whose bit 1 is already 1,
  so this mutant changes nothing, although the prover did not show it in
  time.
- Slice: the clock gate's scan enable stuck at 0, because scan is not
  simulated in the bench.

Sign-off's ``gatesim`` passes on the slice's final netlist of run R1
(runs/denc_slice_signoff.rst), and the project's own netlist simulations
are in runs/sim.rst. The top's final netlist does not exist yet.
