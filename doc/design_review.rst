Design review
=============

The plan was reviewed twice before the RTL units were written, each time by
working concrete cases through it. Each row below is one fault, shown by its
failing case, with its severity, the change made or the reason for none, and
the run or check that covers it. Rows 1 to 24 come from the first review,
rows 25 to 29 from the second, and rows 30 to 32 from cases that the
specification adds. Rows 33 to 38 were found later, by the first slice
placement, the first top synthesis and placement and the Murphi message
model, rows 39 and 40 by the netlist simulations and the project's own
scan-shift IR run, and rows 41 to 44 by the first routes and sign-off runs
of both levels. Rows 52 to 64 come from the second closure pass: the slice
pins for mirrored copies, the top floorplan changes and their results at
global route, the paired transmit select, the top's tree and repair, the
slice ECO, and the four findings of the review of the amended top
floorplan (rows 58 to 61), and the first top routes on the new
floorplans (rows 62 to 64). Rows 83 and 84 come from the first flat
timing of both levels together, rows 85 and 86 from run 24h's global
route, row 87 from run 25's detailed route. Bench runs
are named by run, and the Murphi models (the message model and the scatter
cycle model) are described in doc/protocol.rst.
A row is closed when its run passes, and runs/ keeps the results.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Slice 0 holds a residual of 1 and all eight lanes change on beat 127. S5 sends a full group and still owes the flush (word 4071), while beat 0 of the next snapshot completes another group a clock later. S5 has one output, so a frame is lost or the flush mixes with the next cycle ahead of the marker.
     - high
     - No beat is taken in the clock after ``cap_last``. The flush frame uses that slot and the residual clears.
     - ``residuals`` (back-to-back snapshots ending with residuals 0, 1, 7 and 8 + 7, every word changing)
   * - 2
     - Every slice ends every snapshot with a mask-0 frame. In the throughput pattern a snapshot needs 128 + 4 + 1 = 133 grants (96.2% against 97). In the latency case the idle slices' empty frames win the round robin ahead of the active slice's last group, which then takes 11 clocks before any wire stage.
     - high
     - A mask-0 ``group_last`` frame is sent only when a slice has nothing else to mark, and the top's arbiter retires it at the slice's FIFO head without a grant. The latency is 10 clocks with S0 (row 33).
     - ``throughput``, ``latency``
   * - 3
     - With compare-mask bit 0 cleared, word 5 changes in bit 0 only. It is not sent but is stored locally, and after the mask is restored it compares equal, so the far mirror keeps the old bit until a keyframe.
     - medium
     - Every configuration write makes the next snapshot a keyframe.
     - ``configuration`` (clear and restore a mask bit, check the far mirror)
   * - 4
     - March C- ends with a read-0 pass, so all mirror macros hold zeros while the far transmitter keeps sending only changes.
     - medium
     - A BIST start stops capture, scatter and credits until ``rst_n``. ``rst_n`` is a link reset, so both ends restart with a keyframe. ``MBIST_STATUS`` survives ``rst_n``.
     - ``bist`` (start in mid-traffic, then ``rst_n`` and a full cycle)
   * - 5
     - A slice has no way to form index bits 4:3.
     - low
     - ``slice_id[1:0]``, tied at the top.
     - ``allchange`` (every index of every slice)
   * - 6
     - A marker that leaves once the bank queues are empty can pass a write still held at a macro input, and the read-out misses that word.
     - low
     - The marker also waits until no write is held at a macro input.
     - ``rx_conflicts`` (marker right behind a conflicting frame), scatter cycle model
   * - 7
     - Scan pins on M4 at the outer edge sit over the lane macro stack.
     - low
     - Scan pins use M6 only.
     - CI floorplan check (pin edges and layers)
   * - 8
     - Eight credits cover a round trip of only 8 clocks, and nothing stated it.
     - low
     - doc/plan.rst derives the loop and doc/interface.rst states it (at most 4 clocks outside the block).
     - ``rx_conflicts`` (far model with a credit loop of 4 clocks)
   * - 9
     - With bank = lane, two lanes changing on every beat put four slots of each frame in one bank, and the scatter drains two slots a clock.
     - low
     - The bank is rotated by beat and slice bits, and the read-out undoes it. The usual patterns then scatter one frame a clock.
     - ``rx_conflicts``
   * - 10
     - With ``tx_ready`` entering only a flop, the output register cannot reload in the clock its frame is taken, so ``tx_valid`` drops every other clock. The throughput run would print 49.6, and a read-out would deliver four words a clock.
     - high
     - ``tx_ready`` and ``readout_ready`` drive the load enables of the output stages directly, with 506 ps and 461 ps for that inside the block. The read-out first let ``readout_ready`` reach the read enables as well. Since row 38 it issues reads from a registered count of at most four beats in flight into a three-entry output stage, so ``readout_ready`` stays in the output stage (doc/protocol.rst, Read-out in the cycle model).
     - ``throughput``, ``flow_control`` (read-out with ``readout_ready`` at 1 and toggling)
   * - 11
     - The flush collides with the next snapshot, shown from a residual of 5 and three changes on beat 127. This is the fault of row 1.
     - high
     - As row 1. The FIFO count keeps an entry for the flush.
     - ``residuals``
   * - 12
     - Our ``rst_n`` alone, with 5 credits held at the far end and 3 frames buffered here, returns 8 more, and the far end holds 13 credits against 8 entries. The far end's reset alone restarts it at zero credits while this block returns credits only as frames leave, and the link deadlocks.
     - high
     - ``rst_n`` is a link reset asserted together with the far end's, so both sides restart from zero credits and a keyframe (doc/integration.rst).
     - message model (joint reset, and a one-ended reset as the failing case), ``resets`` (``rst_n`` in mid-traffic)
   * - 13
     - ``rst_n`` is released at capture beat 61. The emulator resumes at 61 while the slices count it as beat 0, so 67 beats are numbered wrongly.
     - high
     - First fixed by dropping beats up to the first ``cap_last``, which row 29 replaces with ``cap_first``. A ``cap_last`` on another beat is counted and realigns the count.
     - ``resets`` (release at every beat position class), ``framing`` (early and late ``cap_last``)
   * - 14
     - With ``scan_en`` held at 1 the timer sees no edge through any clock gate and repairs no shift hold behind it. SDFHx has no reset pin and DFFASRHQNx1 no scan input, so asynchronous-reset flops cannot be scanned, and a synchronous reset alone lets ``cap_ready`` take a beat on the first edge of reset.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. Every scanned flop has a synchronous reset, the reset synchronizer holds the only non-scan ``clk`` flops, and the ready and valid outputs fall at once while ``rst_n`` is asserted.
     - shift-mode hold at FF in sign-off, ``resets`` (first edge of reset)
   * - 15
     - A reserved-kind frame or a mask-0 data frame has no rule, so its credit can be lost.
     - low
     - Both leave at once, return their credit and are counted.
     - ``link``
   * - 16
     - A slice that takes a beat on its own ``cap_ready`` can take one that another slice refuses.
     - low
     - Each slice qualifies a beat with the top's registered ``cap_ready`` (``cap_accept``).
     - ``fullrate`` (one busy slice, three idle)
   * - 17
     - Stitching in placement order alone puts a lockup latch at nearly every hop.
     - low
     - Chains are ordered by clock-gate branch first and then by placement.
     - scan shift simulation through every chain, CI scan check
   * - 18
     - A chain that ends on a synchronizer's first stage shifts out a value captured from another clock domain.
     - low
     - No chain ends on a synchronizer's first stage.
     - CI scan check
   * - 19
     - The north channel arm is 12 x 59 um. Its 1,240 transmit and receive registers would fill 66% of its flop sites while at least 984 wires cross its south mouth of 770 tracks (128%). The south arm would hold 515 read-out registers and pins in 12 um of die edge.
     - high
     - The I/O registers lie in rows along the outer sides of the notches, under their pins. The arms carry only wires and repeaters.
     - top global route without overflow, congestion map in the run record
   * - 20
     - Empty frames cost the throughput limit, which allows at most 2.96 lost clocks a snapshot. This is the fault of row 2.
     - high
     - As row 2.
     - ``throughput``
   * - 21
     - The flop and cell counts left out registers that the plan places: about 3,500 in S1 to S5, a FIFO sized by beats in flight, and hold buffers for 640 memory inputs. The slice reaches about 62% at W = 140 um, and the top's named registers come to about 12,100 flops and 5,900 hold buffers.
     - medium
     - The budgets in doc/plan.rst count every register, the memories are clocked early instead of buffered, and W is sized from the first synthesis.
     - first synthesis cell count, placed utilization over the L
   * - 22
     - A 300 um die at 50 um pitch has 36 bump sites, 18 a rail with VDD and VSS alternating, but the IR model gave each rail its own 50 um array. Each bump carries 13.5 mA, not 6.75, and the drop doubles.
     - medium
     - The bumps alternate on one 50 um array. Logic power is an estimate (80 mW) until the first power run, and the straps are sized for the current a bump.
     - sign-off IR with those sources, scan-shift IR run
   * - 23
     - A W that is not a multiple of the track pitches puts pins off track under MX and MY.
     - low
     - W and the notch are multiples of 8.64 um.
     - CI floorplan check
   * - 24
     - The latency count left out the FIFO's own register.
     - low
     - Counted. With S0 (row 33) and without the transmit input buffers the latency is 10 clocks against 11.
     - ``latency``
   * - 25
     - Shift sign-off held ``scan_en`` at 1, so the clock gates passed no edge and shift hold behind them went unchecked.
     - high
     - ``scan_en`` is left free in the shift mode's SDC (doc/constraints.rst), so the gates pass the clock.
     - shift-mode hold at FF in sign-off
   * - 26
     - A five-frame group FIFO serves each entry once per ready loop, so one slice changing all eight words on every beat runs at about 5/8 of a frame a clock at best.
     - high
     - The FIFO is 11 frames, since S0 (row 33) adds a clock to the ready loop (derived in doc/plan.rst). With 10 frames ``fullrate`` gives 97.7, with 11 it gives 99.2.
     - ``fullrate`` (one slice, eight words a beat)
   * - 27
     - The slice cannot refuse the beat after ``cap_last``, so a flush frame and a full frame of that beat can reach S5 together.
     - high
     - The top's ``cap_ready`` register is 0 in the clock after every ``cap_last`` transfer, computed from the ``cap_valid`` and ``cap_last`` pins.
     - bench assertion that no beat transfers in that clock, ``residuals``
   * - 28
     - The far end leaves reset later than this block. The 8 initial credits go out while its receiver is still in reset and are lost, and the link stalls.
     - high
     - A new input ``rx_link_up`` from the PCS gates every credit.
     - ``link`` (both release orders)
   * - 29
     - ``rst_n`` is released before beat 0. Beats are dropped up to the first ``cap_last``, so the whole first snapshot is lost with no marker, and the far end's cycles no longer match ours.
     - high
     - A new input ``cap_first`` marks beat 0. After ``rst_n``, beats are dropped only until the first ``cap_first``.
     - ``framing``, ``resets``
   * - 30
     - A ``cap_first`` inside an open snapshot (missing ``cap_last``) finds the lane memories read at the predicted address, not at 0, so beat 0 would be compared with the wrong words.
     - medium
     - Every word of that beat is sent as changed, and ``missing_last`` counts the case.
     - ``framing``
   * - 31
     - A BIST run leaves every lane and mirror macro undefined, so a capture after it compares against unknown words and a read-out returns them.
     - medium
     - From the synchronized start, ``cap_ready``, ``readout_valid`` and ``rx_credit`` stay 0 until ``rst_n``, which restarts both ends with a keyframe.
     - ``bist``
   * - 32
     - A keyframe snapshot cut short by an early ``cap_last`` consumes the request. The words of the beats not reached stay stale at the far end until the next keyframe, because later changes are found against this block's stored words.
     - medium
     - First left to a ``KEYFRAME`` write from outside. The message model then found the same fault (row 36), and the request now stays pending until a keyframe snapshot ends normally.
     - as row 36
   * - 33
     - The capture pins feed the slices directly. A northern slice's capture controls arrive at its pins 685 ps into the period and leave 177 ps for four to six gates to the lane read addresses and the compare mask. The first slice placement missed setup by 160 ps on these paths, and by 63.7 ps after repair on the 11-frame FIFO.
     - high
     - The top registers the whole capture interface at its south pins (S0), and the slice's capture inputs get 480 ps of the period. The FIFO grows to 11 frames (row 26). With the transmit input buffers later removed, the latency is 10 clocks for a full group and for the flush frame counted from ``cap_last``. The placed slice then has a worst setup slack of -1.4 ps (run E), on ``scan_en`` paths only.
     - runs/denc_slice_place.rst (runs A to E), ``latency`` (prints 10), ``fullrate``
   * - 34
     - The top synthesizes to 73,076 cells (ORFS, an RTL revision from before the keyframe, ``LINK_STATUS`` and output reset changes) and to 73,163 on the present RTL, against the planned 34,000 and the 51,000 that the size check allows. The receive buffer, the bank queues, the transmit input buffers and the read-out take most of them. A later netlist had 67,942 logic cells.
     - high
     - The transmit input buffers are removed and the arbiter takes frames from the slice FIFO heads with a same-clock ``group_ready``. The receive buffer writes entries in place, and the read-out and transmit output registers hold their data inverted behind the QN-only scan flops. The top now has 48,427 logic cells (52,911 cells, 14,398 registers) against 51,000 (doc/plan.rst, Budgets).
     - size check of sign-off on the top's ORFS netlist (passes)
   * - 35
     - A credit pulse leaves this end one clock before a joint reset and reaches the far end after its release. The far end then holds three credits for two buffer entries (message model variant ``denc_link_keep_in_flight``).
     - high
     - The PCS keeps the far end's credit count, clears it and discards every frame and credit in flight at either end's reset. ``rx_link_up`` stays 0 until both ends are out of reset (doc/interface.rst, Credits, and doc/integration.rst).
     - message model, ``link`` (reset in a clock that returns a credit, with the bench's PCS model discarding what is in flight)
   * - 36
     - The keyframe snapshot after ``rst_n`` ends after its first beat. A word of a later beat never changes, so it is never sent and the far mirror keeps it stale (``denc_link_early_last``). This is the fault of row 32.
     - medium
     - A keyframe request stays pending until a keyframe snapshot ends normally, with ``cap_last`` on beat 127. ``denc_link_early_last_kept`` holds with this rule.
     - message model. No bench run yet.
   * - 37
     - The plan retired an empty ``group_last`` frame at the top's input buffer in the clock it arrived. Slice 0 has delivered its last frame of cycle n and is held, and its empty last frame of cycle n+1 is retired and counted toward marker n, so a frame of cycle n+1 goes out ahead of that marker (``denc_link_retire_while_held``).
     - high
     - The RTL retires an empty last frame only while its slice is not held. Otherwise the frame waits at the slice's FIFO head like a data frame.
     - message model. No bench run yet.
   * - 38
     - The placed top misses setup at WNS -951 ps and TNS -650 ns, against -44 ps. The scatter's slot-order logic behind the receive head stage is 24 levels deep (-951 ps). ``group_ready`` misses by 375 ps, the ``test_mode`` reset bypass into the forced outputs by 267 ps, ``scan_en`` into the slices by 258 ps and ``readout_ready`` into the mirror by 212 ps.
     - high
     - The receive buffer prefetches the next frame with a slot plan (bank one-hot and the nearest earlier slots of the same bank), the scatter keeps three state bits a slot, and each bank queue keeps its occupancy as a thermometer, so ``head_leave`` steers only a few enables. The arbiter decides a clock ahead and ``group_ready`` leaves a register. The read-out has a third output entry and issues reads from a registered count, so ``readout_ready`` stays in the output stage. Placement run 6 has +3.0 ps in the func mode. The ``test_mode`` and ``scan_en`` paths are timed only by the flow SDC, which leaves both free, and no mode times them at 888.8 ps.
     - runs/denc_place.rst (run 6), flat timing of the hierarchy
   * - 39
     - After reset, with every flop unknown at the start, ``readout_last`` stays X until the first read-out. The output stage reloads the last-beat flag every clock while it is empty, from the held beat number, which has no reset.
     - medium
     - The flag is qualified by ``held_valid``, which is reset.
     - four-state netlist simulation (``make sim-x-reset``)
   * - 40
     - In scan shift at 50% toggle the top's supplies drop 6.0% (VDD) and 6.7% (VSS) against 2.0%, worst at the mirror memories and the central logic. The top has M9 straps of 0.8 um on a 10.8 um pitch, and M8 only over the slices and memories, so between bumps the current crosses the logic on the vertical straps alone.
     - high
     - M8 straps of 0.2 um over every rail of their own net, laid after the stacks so that none is dropped, and a 2.0 um M9 pair midway between the regular pairs. The placed run 7 reads 1.75% (VDD) and 1.78% (VSS) (runs/denc_route.rst, Power grid for scan shift).
     - own scan-shift IR check (``make own-ir``), sign-off ``ir``
   * - 41
     - The top's global route never converged (57,060 nets over in a trial on run 6). The global router closes the top routing layer over any block whose obstructions reach the layer below it, so M7 had no capacity over the slices, and every wire that crosses a slice went round through the die margins and the channel arms.
     - high
     - The slices are declared covers around global routing, so their obstructions count layer by layer and M7 stays open (1.09 M to 2.89 M track gcells). The overflow of a trial on the run 7 tree fell from 409,277 to 11,152.
     - runs/denc_route.rst (runs 7 and 8)
   * - 42
     - The top's ports had no buffers, which sign-off's ``electrical`` check requires, and repair_design put repeaters on the wires over the slices at the nearest rows, in the notches and the margins, so those nets ran sideways over the slices where no horizontal track is free.
     - medium
     - Every switching port gets a buffer. For a pin over a slice it stands beside the register that the port feeds or is fed by, the wire between is marked do-not-touch, and after placement the pins over each slice are handed out again in the order of their buffers.
     - runs/denc_route.rst, sign-off ``electrical``
   * - 43
     - Nine capture pins of lanes 4 to 7 lay under lane 7's memory at the slice's inner bottom edge, shorted to a VSS rail (runs R1 and R2).
     - high
     - The pin script stops those pins short of the east stack's halo.
     - sign-off ``routing`` and ``lvs`` (run R3)
   * - 44
     - The slice's group FIFO clock gates were split into copies after the chains were stitched, and setup repair cloned two gates for the lockup latch behind them, so chains crossed 900 gate copies without a lockup latch (run R2) and two latches sat on branches of their own (run R3).
     - medium
     - The gates are split before stitching, so the chains follow the copies, and repair no longer clones gates. The ECO stage clocks each lockup latch from the net of the flop in front of it.
     - own chain check (``chain_lockups``)
   * - 45
     - Every slice chain leaves through an exit lockup latch, which passes its bit at the falling edge. Clocked from the group FIFO gate copy of the flop in front, the latch came 116 ps after the reference latency, and ``scan_out`` missed setup at speed by up to 100 ps after extraction (run R3).
     - medium
     - The exit lockup latches are clocked from the root of the clock port, which the tree balances to the reference latency, and the ECO stage leaves them there. The root is no later than a gated branch by more than the tree's skew, so the latch keeps its hold margin. The chain check accepts an exit latch on the root.
     - run R3's final timing report, own chain check
   * - 46
     - The top's detailed router found no access point for off-track slice pins on M3, M4 and M5 of the mirrored slices (``u_slice0/bist_fail``, ``u_slice1/bist_fail``, ``u_slice2/cap_accept``, run 8). Only one layer a direction can be kept on track by the slice's origin.
     - high
     - The slice puts its capture pins on M3 alone and has no pin on M5; the top aligns M3 and M4. Off-track M6 pins were reached in a pin-access trial.
     - top detailed route (``DRT-0073``)
   * - 47
     - Hold repair at the top put buffers on the nets from the die edge straight to the slices' scan pins. The only rows are in the central square, so each such wire crossed its slice twice sideways, where only M7 is open (run 9, about 120 gcells of overflow a net).
     - high
     - The clock-tree stage marks the 256 port-to-slice-pin nets do-not-touch. The six slice pins ``scan_in[29]`` to ``[31]`` of the southern slices then miss hold at FF by 36.8 ps on placement estimates (run 10): the slice must take more hold margin on its ``scan_in`` inputs in its next run.
     - runs/denc_route.rst (runs 9 and 10)
   * - 48
     - The placer filled the north arm of the vertical channel with receive logic (2,463 gcells of overflow at its mouth, run 9), while the plan keeps the arms for wires and repeaters. Cutting the rows of every arm moved the capture registers of lanes 4 to 7 out of the horizontal arms, whose edges carry those lanes' slice pins, and their wires doubled back (14,229 gcells, run 10).
     - high
     - Rows are cut from the arms of the vertical channel only. The capture stage of lanes 4 to 7 stays in the horizontal arms, next to its slice pins, as a band of registers along the wires.
     - runs/denc_route.rst (runs 9 to 11)
   * - 49
     - The requirements estimate the top at about 17,000 cells, and the limits plan 34,000. Run 6's synthesis has 14,535 registers and 48,139 logic cells (sign-off ``size``). 17,000 cells would leave 2,465 logic cells for all of those registers, fewer than the 2,683 inverters behind the S0 and receive pin registers alone.
     - medium
     - The plan derives the top's size unit by unit from the registers in the RTL and the selects that each register needs, and takes about 48,000 cells as the corrected estimate. The bank queues, the read-out and the mirror inputs hold 20,371 of the 33,604 logic cells. The RTL is frozen, and nothing is padded or cut.
     - doc/plan.rst (Top size), sign-off ``size`` on the top's synthesized netlist (48,139 against 51,000)
   * - 50
     - The southern slices are mirrored in y, and the top's tracks hold only M4 of their horizontal pin layers on grid. Their 832 M6 pins on the notch side edges, and the 128 die-edge scan pins across from them, lie 24 nm off the M6 tracks. The router reaches each through a via column at the pin, which leaves cut spacing and end-of-line markers that no iteration removes (about 7,900 of the 33,171 markers of run 11's route after two iterations). No choice of slice origin or top track offset puts both M4 and M6 of a mirrored slice on grid with these pitches.
     - high
     - The slice's M6 pins on the notch side edge and the outer edge are drawn 0.056 um tall, so that each covers the M6 track of the unmirrored slice (0.016 um past a pitch) and of the mirrored one (0.040 um past), with the pins three tracks apart as now. This changes the slice abstract and needs a slice run from its pin stage. Until then the top's route keeps those markers. A one-line track through each pin at the top was tried and rejected (run 11, twice the first iteration's violations).
     - runs/denc_route.rst (runs 13 to 15), ``DRT-0418`` in the top's detailed route log
   * - 51
     - Run 15's top keeps 1,204 of global-route overflow, and run 11's detailed route kept 13,362 violations. In the central square the horizontal layers are full while the vertical ones carry about half their tracks. The band between the memory rows is 16.3 um tall and carries the receive head broadcast and the bank queues (794 wires on 790 tracks). The north band fills 69% of its rows against 34% in the south band, with M4 and M6 at 103% and 105% at its centre. The transmit select pairs each east slice bit with a west one, so all 1,236 group bits of ``u_slice1`` and ``u_slice3`` cross the square. Over the slices, three test nets cross sideways to the outer-edge ``scan_en`` and ``test_mode`` pins (360 gcells), and port nets jog where their buffers stand 2 to 10 um from their pins (467).
     - high
     - Four changes, ranked in the top floorplan review and not yet run. The slice run of row 50 also moves ``scan_en`` and ``test_mode`` to the notch side edge. Every over-slice port buffer and S0 register is landed at its pin's x, with S0 of the northern lanes 0 to 3 in the south band. The southern memory row moves one strap pitch lower, which makes the band between the rows 27.1 um tall. The transmit select is paired by side (slices 0 and 2, 1 and 3).
     - Top floorplan review (Changes), top global route with no overflow, run 11's marker tally repeated by region
   * - 52
     - The slice's M6 pins lie on its own tracks, and a y-mirrored copy (``u_slice1`` MX, ``u_slice0`` R180) puts them 24 nm off the top's M6 tracks, since the top keeps M4 on track. With slice run R4's abstract, 832 slice pins (700 on the notch side edges, 132 on the outer edges) and the 128 die-edge scan pins across from them are off track (run 15).
     - high
     - Slice run R6 draws every M6 pin 56 nm tall, from 16 nm below its own track to 40 nm above it, so that it holds a whole wire on a top track in all four orientations, and keeps the pins at least two tracks apart at the wide-metal spacing of 0.072 um. The top places each die scan pin on the track that its slice pin covers, 16 nm above the pin's lower edge in die coordinates, and its pin stage stops if a slice pin covers none. ``scan_en`` and ``test_mode`` move to the notch side edge.
     - own pin track check (``make own-pin-tracks``: run 15 fails on 832 slice and 128 die pins, runs 16, 16b and 17 pass with none), slice floorplan check item ``pins_m6_tracks`` (R5 fails, R6 passes)
   * - 53
     - ``bist_start`` missed setup by 18.4 ps at SS into ``u_bist/bist_fail_address`` on run R5's route, where the global route had priced it at +15.5 ps. Its pin sat at the foot of the notch side edge and the port buffer by the memories, so the wire ran about 107 um up and 108 um back down to the result registers.
     - medium
     - The BIST pins stand at the concave corner, after ``clk`` and ``rst_n``, which halves the wire. The budget and the RTL are unchanged. The top's wire to ``u_slice1`` grows from 202 to 284 um, which its part of the budget covers (doc/constraints.rst, Slice port budgets).
     - slice run R6 (+71.7 ps on the routed database), slice sign-off
   * - 54
     - Run 15's one-hot transmit select joins a west slice with an east one at its first level, so all 1,236 group bits of ``u_slice1`` and ``u_slice3`` cross the central square, and M4 at the south band's centre reaches 97% of its tracks (top floorplan review).
     - medium
     - The select is paired by side, ``u_pair_west`` (slices 0 and 2) and ``u_pair_east`` (slices 1 and 3), each a ``denc_tx_pair`` kept as hierarchy, then an OR. No register is added and the latency stays at 10 clocks. This is an RTL change after freeze, proven equal to the frozen select. Runs 16 to 17 overflowed along the notch side edges with it, and row 66 pairs the select by band.
     - ``make equiv-tx-select`` (select, arbiter and whole top, 75,401 matched signals) and its bad case, top bench, mutants and coverage (``denc.bench_txselect``: 28 of 30, 17 of 20), band loads of runs 16, 16b and 17
   * - 55
     - R5's ECO stage extracted the routed slice in the session that later routed it. Extraction rewrites every net's wiring and drops the router's 69,264 patch shapes, so the router met every kept net as changed metal (731,258 violations at 30% of its first pass, in two attempts with different guides).
     - high
     - The routed database is extracted in a session of its own and the stage reads only the SPEF. It stops if a kept net's wiring has changed before the route. Cells are first swapped to a faster threshold flavour, which keeps footprints and wires. The swaps are chosen under the incremental global route and applied to the routed database in a session with no router, because the router's callback stops a session that swaps outside an incremental route and takes the swapped cells' wires inside one. The routed repair still stops on R6's guides (RSZ-0074, GRT-0703), so R6's ECO ends after its swaps (-14.5 to -3.4 ps, three slew misses cleared, on the flow's extraction), and the rest stays open.
     - runs/denc_slice_eco.rst (R5 trials), runs/denc_slice_signoff.rst (R6)
   * - 56
     - The top's tree builder took every clock gate for a macro and put the 47 gates on the macro tree with the four slices. ``u_rx_input/frame_data`` launched from the register tree and the receive buffer captured behind a gate on the macro tree, so the two shared only the port's first buffer, and a macro leaf spanning 311 um came out 42 ps later on the route than on placement. Hold missed by 62.9 ps at FF on 5,121 endpoints after run 15's route, after 5,487 hold buffers.
     - high
     - The gates leave ``clk`` before the build and each gated net gets its own tree. Each gate and slice pin then hangs behind a buffer on the register-tree net that best meets the registers' mean at SS and FF, taking the slices' insertion from their timing views. On run 15's placement the path passes with no hold buffer (+29.1 ps on the route) and the tree needs 3,648 hold buffers.
     - runs/denc_tree_repair.rst, the tree stage's insertion and skew table by group
   * - 57
     - Repair after the top's global route went through fewer than ten nets a second (runs 13 and 14), because each repeater made the resizer rebuild the route's parasitics, which ran the whole global router while overflow remained (45% of the time in ``findNetsNearPosition``). Run 15 then went without repair and ended with 1,057 pins over the slew limit.
     - high
     - The route stage writes the route's parasitics as SPEF, sets placement estimates and reads the SPEF back, so repair runs without the router (19 s for ``repair_design``), and the changed nets are routed incrementally afterwards.
     - runs/denc_tree_repair.rst, top global route of run 17
   * - 58
     - A southern notch column carries 769 pins over the slice. At 0.378 um a buffer they need 290.7 um of row, and three landing rows of 85.9 um hold only 257.7 um, so about 88 buffers would land away from their pin's x.
     - high
     - Landing rows are sized from each column's pin count: four in the south (85% full), three in the north (92%) and the arms (94%).
     - top runs 16 and 16b: port buffers 0.23 to 0.46 um from their pins on average, 84 of 3,803 more than 1 um off (run 15: 1,473)
   * - 59
     - Tall pins on the notch side edge alone leave the southern slices' outer-edge scan pins off the M6 grid, and a die scan pin drawn at its tall slice pin's centre is 12 nm off both tracks that the pin covers, so all 256 die scan pins would be off grid.
     - high
     - Every M6 pin of the slice is tall (row 52), and each die pin is placed on the top track that its slice pin covers.
     - the top's pin stage stops on R4's abstract (128 slice chain pins cover no M6 track), own pin track check on runs 16, 16b and 17 (none off)
   * - 60
     - Moving the southern memory row one strap pitch lower shrinks the south band from 42.2 to 31.4 um, so M4 at the band's centre would be about 90% of its tracks once the bus of ``u_slice1`` leaves it.
     - medium
     - Runs 16 (row in place) and 16b (row lower) were placed and globally routed side by side. The lower row takes the southern memory row's overflow from 578 to 56 tracks, and the south band keeps room (9 tracks of overflow, M4 at 57.9%), so the lower row goes on.
     - runs/denc_route.rst (runs 16 and 16b, global route before the tree)
   * - 61
     - Both pairs of the paired select end up in the north band and add 215 to 500 um2 there, which would take its fill to 61% to 64%.
     - medium
     - The band fills are restated with the select counted: 59.6% (run 16) and 58.1% (run 16b), with 116 and 122 um2 of select in the band.
     - doc/floorplan_top.rst (band fills), runs 16 and 16b
   * - 62
     - The top floorplan review placed the east pair of the paired select in the gap at the east end of the northern memory row. The gap's two openings have 439 vertical tracks each and carry 388 and 460 of the select's wires, so the router ran the bus of ``u_slice1`` over ``u_slice3`` on M7 and turned it into the gap with no horizontal layer free: 60% of run 16b's overflow before the tree (2,735 of 4,567 tracks) sat there.
     - high
     - Run 17 fences the east pair in the lowest rows of the north band from x = 200 um to ``u_slice3``, where the northern row's vertical tracks are 55% used, and moves select cells out of the horizontal arms. Overflow before the tree fell from 4,567 to 3,506 and, after the tree, from 5,209 (16b) to 4,331, which is still far from none.
     - runs/denc_route.rst (runs 16b and 17, before and after the tree)
   * - 63
     - In runs 16b and 17 most of the global route's overflow lies in gcells at the slices' notch side edges that the slice abstract's obstruction closes, where the group, configuration and BIST wires come down from M7 over the slice to the M6 and M4 pins (about 2,300 of run 17's 2,924 overflow gcells). A one-iteration detailed route of run 17 left markers in or next to 1,379 of the 2,301 such gcells, 4,371 of them within 0.6 um of ``u_slice3``'s notch side edge (V6 cut spacing, M6 and M7 end-of-line, M6 shorts), so the edge overflow does not clear.
     - high
     - The group pins move to the part of the notch side edge that faces an open band, and the select is paired by band, so each bus reaches its pins from inside the notch (rows 66 and 67).
     - runs/denc_route.rst (run 17, detailed route probe)
   * - 64
     - The tall M6 pins of row 52 break the kit's rect-only rule on M6 where the top's 0.032 um wire ends on a 0.056 um pin: run 17's one-iteration detailed route has 3,224 ``Rect Only`` markers on M6, two on each of 1,612 of the 1,660 connected M6 slice pins, against 12 in run 15's first iteration.
     - high
     - Slice run R7 draws every signal pin a wire wide on M3 or M4 (row 65).
     - runs/denc_route.rst (run 17, detailed route probe); slice run R7
   * - 65
     - A tall pin cannot be reached end-on without breaking the rect-only rule (row 64), and no pin layer can be on track in both the plain and the y-mirrored copies on M4 and M6 at once: the mirrored copies need the top's M4 and M6 tracks at offsets 0.024 and 0.032 um modulo their pitches, which never agree.
     - high
     - Slice run R7 puts every signal pin on the notch side edge and the outer edge on M4 alone, the layer that the top keeps on track, drawn a wire wide (0.024 um), so a wire ends on it as one rectangle. The scan pins move from the outer edge's whole length to its part above the macro stack (16 um, 302 free M4 tracks for 64 pins), and the top's die scan pins follow them onto M4. The slice has no signal pin on M6.
     - slice floorplan check items ``pins_wire_width`` (R6's placed database fails on its 415 tall M6 pins, R7 passes with 1,284 of 1,284) and the M4-only pin sides, top pin track check
   * - 66
     - With the select paired by side (row 54), one group bus of each pair must run along the notch side edges from the band that its pins face to the other band, past a memory row whose end leaves a gap of about 8 um. Runs 16, 16b and 17 overflowed there, and in run 17 the bus of ``u_slice1`` climbed over ``u_slice3`` on M7 and crossed its notch side edge where no horizontal layer is open (about 940 tracks). Runs 16 to 17 had 3,506 to 5,416 tracks of overflow before the tree against run 15's 1,204, whose one-hot select joined a western slice with an eastern one.
     - high
     - The select is paired by band again (``u_pair_south`` for slices 0 and 1, ``u_pair_north`` for 2 and 3), with the pairs kept as hierarchy, an RTL change after freeze proven equal to the frozen select. Slice run R7 puts the group pins, the BIST pins, the clock and the reset on the upper 41 um of the notch side edge, which faces the north band in the northern copies and the south band in the southern ones with the southern memory row in place, and the configuration and test controls below them. No pair is fenced.
     - ``make equiv-tx-select`` and its bad case, top bench, mutants, coverage and netlist simulation (runs/denc_tx_band.rst); top run 18 before the tree: 686 tracks of overflow (FastRoute, first placement 733)
   * - 67
     - The global router places a block's pin in the routing cell of its centre and opens one extra track for it on the side of the block's bounding box nearest the pin. The routing cells are 0.57 um, so the notch side edges of ``u_slice1`` and ``u_slice3`` (x = 259.2 um) lie 0.74 of a cell into theirs and the outer edges of those slices (x = 328.32 um) on a cell boundary. R7's notch side pins reach 0.648 um into the L (one cell of 0.576 um was assumed), with M4 blocked between them, and run 18's first route put the eastern pins' centres in a cell under the obstruction: 2,597 tracks of overflow, most of it at those edges. Pulling run 17's M4 to M6 obstruction back 1.2 um from the notch side edges had taken 3,506 to 3,067.
     - high
     - The abstract gives the top only the first 0.192 um of each notch side pin and puts the rest under the M4 obstruction, which puts every notch side pin's centre in a cell that holds open notch as well (run 18: 2,597 to 686 tracks on the same placement). The outer edges' scan pins still have their centres in a cell under the obstruction (about 120 tracks on the scan stubs), which a one-iteration detailed route of that region must show clear. ``global_route -grid_origin`` would move the cells, but in this version it left them at 0, 570, 1,140 dbu.
     - top run 18, FastRoute judges before the tree (runs/denc_route.rst)
   * - 68
     - Top run 18's capture wires went round through the die margins: ``cap_data[1313]`` ran 332 um of guide for a pin 162 um from its buffer (56 fF, setup -227.0 ps at SS), and 562 of the 2,052 capture wires over the southern slices ran more than 1.25 times their straight length.
     - high
     - The global route closes the vertical layers in the east and west die margins. Closing the horizontal layers of the south and north margins as well took run 19's first route to 3,407 tracks of overflow and setup to -825.9 ps, because over a slice only M7 runs and a port wire takes its jog between pin and buffer in those margins (in run 18, 1,253 capture and 206 read-out wires had guides there, most within 1.25 times their length), so they stay open. Run 19c after repair: worst capture input -109.4 ps at SS (``cap_data[1764]``, run 18: -227.0 ps), but 653 of 3,805 port wires over the slices still have a guide over 1.25 times their length (``route_port_detours.rpt``). In run 20 one capture wire took a 619 um guide for 162 um (``cap_data[1291]``, -1,232 ps) through the channel and back along the west margin on M2 and M3, through routing cells whose M3 the adjustment had closed, while M7 over the slice at that x carried 4 of about 8 tracks. Closing the margins is not enough, and this row stays open.
     - top runs 19 and 19c at global route (runs/denc_route.rst)
   * - 69
     - The tree stage repaired the capture inputs' hold for a straight wire on placement estimates, and the buffers stayed on wires that the route then sent round: fifteen capture inputs of ``u_slice1`` missed setup by up to 89 ps with four or five hold buffers each (run 18).
     - medium
     - The capture inputs are left out of the tree's hold repair, under a hold false path that is taken off before the database is written, so the route stage repairs them once on the routed wire. In run 19 that stage then put 8,232 ``BUFx2`` cells in, 1,392 of them in one 30 um square of landing rows at the foot of ``u_slice1``'s notch, and the overflow after repair rose from 1,582 to 3,255 tracks (row 70).
     - top run 19 at global route
   * - 70
     - With only ``BUFx2`` for hold (the kit's list of cells not to use bars every ``*xp*`` cell, the delay cells among them), a capture input needed four or five hold cells beside its S0 register, and the landing rows filled with them.
     - high
     - The top frees the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (RVT) for its tree and route sessions. Hold repair takes ``HB4xp67`` (36 ps at FF, 2.4 times a ``BUFx2`` in 1.4 times its area). Run 19c: 2,027 hold cells at the tree and 1,100 at the route (run 19: 2,988 and 8,232), overflow after repair 1,772 tracks against 3,255, the landing-row square from about 1,240 tracks to about 80. One capture input (``cap_last``) is left at -3.9 ps of hold at FF (RSZ-0064).
     - top run 19c at global route
   * - 71
     - The route stage's setup repair priced the nets that it changed on Steiner trees, and its incremental route then took some of them round the memory rows (run 18: ``head_select`` into the scatter read -12.6 ps in the repair and -73.6 ps after the route).
     - medium
     - A second setup and hold repair runs on the route's parasitics after the first incremental route, with an incremental route of its own. Run 19c: setup TNS from -10.31 to -8.65 ns on the flow constraints, whose worst (-335.7 ps) is ``scan_en`` into the slices, which no mode at 888.8 ps times. In func mode the worst classes left are a capture input (-109.4 ps), the head read (-71.0 ps, row 72), ``u_start_sync`` into the mirror's bank controls (-70.1 ps) and ``u_mirror/bank_write_enable`` into the receive buffer's ``queued`` (-40.6 ps).
     - top run 19c at global route
   * - 72
     - The one-hot head select of the receive buffer drove the 8:1 read of 608 bits through fan-out trees over the whole north band, and the read then crossed the northern memory row to the bank queues and ran through the configuration decode into ``compare_mask``: run 19's route missed setup at SS by 133.9 ps there.
     - high
     - The head read is registered in the head stage (``head_data``, 608 flops, replacing the 8-bit select), loaded on the same gated clock from the entry that becomes the head, with ``frame_data`` where that entry is written on the same edge. An RTL change after freeze, proven equal to the frozen read at every clock after reset.
     - ``make equiv-rx-head`` and its bad cases, top bench, coverage and mutants; top run 20 at global route: no head path into the bank queues among the failing ones, and ``head_data`` into ``compare_mask`` at -57.6 ps (run 19c: -71.0 ps from ``head_select``), the rest of that path being the configuration decode
   * - 73
     - The slice's ECO stage could not repair a routed database: R7 kept one slew pin at 322.7 ps and one M3 spacing marker at ``cap_data[300]``, and the stage only swapped threshold flavours (R6's repair had stopped on ``GRT-0703``).
     - high
     - The stage prices changed nets on placement estimates under the extracted SPEF, gives each extracted slew miss a branch buffer halfway to its load, routes again the nets that the route's last report names, and stops routing when no marker is left that is not against a blockage.
     - slice run R7e (runs/denc_slice_eco.rst) and its sign-off
   * - 74
     - The top grid's rails reach the M9 straps through via stacks at every rail, under both straps of every pair, and pdngen drew each level as a 7-cut array 0.71 um across. Under every pair about 20 M3 tracks, the pin layer, are closed, and run 19c's detailed route left 74% of its markers in the central bands within 1.5 um of a pair (M3 shorts and spacing against VDD and VSS, end-of-line on M2 and M4).
     - high
     - The stacks are drawn with two cuts a level (``-max_columns 2``), about 0.16 um across. With every memory at its full planned power (row 75), the top's scan-shift drop on run 21's placement is 1.92% on VDD and 2.04% on VSS against the 2.0% limit, so the narrower stacks cost the VSS rail its margin; the figures first given here (1.80% and 1.89%) had the memories understated.
     - top run 21 (global route, detailed route to 8,749 violations after four passes), own IR check on run 21 with the corrected power
   * - 75
     - The own scan-shift drop check set each memory's power with ``set_pdnsim_inst_power`` to the planned power less the memory model's own, on the reading that the call adds to the model. It replaces it, so each lane memory entered the slice's solve at about 0.6 mW in place of 1.8 mW: the analyzer's total was 13.00 mW against the 22.71 mW stated, and 112 mW against 122.77 mW at the top.
     - high
     - Each memory is set to its planned power, and the check now reads the analyzer's own total power and fails unless it is within 2% of the total it states. The old setting fails that item (13.00 mW against 22.71 mW). Slice R7e: 0.24% on VDD and VSS (was 0.22% and 0.15%), limit 1.0%. Top run 21's placement: 1.92% and 2.04% (was 1.80% and 1.89%), limit 2.0%, so the top's VSS rail misses.
     - ``scripts/ir_shift.tcl`` on slice R7e's final database and top run 21's placement (``build/ir_fix``)
   * - 76
     - The top had no ECO stage on the routed database, and run 21's routed database held two pairs of fixed port buffers that overlapped by 54 nm, because the route stage's repair had made one of each pair wider in place.
     - high
     - ``flow/denc/eco.tcl`` repairs on the extracted wires as the slice's stage does, frees fixed cells that overlap in a row, returns a fixed cell that it made wider to its old size in the SLVT flavour, routes again only the changed nets, and runs the router's repair passes until no marker is left; the final stage reads its database. On run 21 the repair took setup from -218.9 to -19.0 ps and hold to +8.1 ps on the extracted wires, with 3,687 nets routed again.
     - top run 21's ECO (runs/denc_route.rst)
   * - 77
     - Over a slice the top routes on M7 alone, and the M9 strap pairs drop via stacks with 0.8 um M7 pads every 0.54 um. The global route put long port wires on the tracks under the stacks, and after four repair passes of run 21's ECO 1,342 of 4,970 markers were M7 shorts and spacing between port wires and VDD or VSS, which the detailed router cannot clear in its windows.
     - high
     - The strap bands, as the pin placement keeps clear of them, are to be closed on M7 in the global route. On run 21's tree database that gives 1,835 tracks of overflow against 1,755 and 589 detoured port wires against 714; closing M3 and M5 too gives 3,278. The global route stage closes them on M7 from the next run on; run 21 was routed without it.
     - first routes of run 21's tree database (``build/grt_bands``, ``build/grt_bands_all``)
   * - 78
     - The registered head read of the receive buffer (row 72's change) took the top's synthesized netlist to 51,212 logic cells, over the 51,000 that sign-off's ``size`` allows on the planned 34,000; run 21e's sign-off run failed the item. 1,837 of the 2,457 cells added were inverters: one behind each head flop's QN output, one behind an entry flop and one behind the ending OR-AND gate of each bit's 8:1 read.
     - high
     - The head register holds its data inverted (``head_data_n``), as the read-out and transmit output registers do, so ``head_data`` comes from the QN outputs and the read maps onto OR-AND gates of the entries' QN outputs. Run 22's netlist has 50,411 logic cells (54,573 cells). ``make equiv-rx-head`` proves the changed buffer equal to the frozen read, ``make equiv-rx-head-bad`` still fails on both bad reads, and the top's bench, coverage and mutants pass on the RTL.
     - sign-off ``size`` on run 21e's final database; top run 22's synthesis; ``make equiv-rx-head``
   * - 79
     - The pins over the slices kept the places that the pin stage spread evenly over the free M7 tracks, handed out again only in their buffers' order. Two in three stood more than half a routing cell from their buffer (2,042 of 3,803 on run 21), and over a slice a jog has no horizontal layer. The pins near the strap bands stood in routing cells that the band's closure leaves with 1 or 2 tracks of capacity, under 4 to 6 pins, and those cells carried M7's overflow on run 21's tree database.
     - medium
     - The global route deals each group out again over the free tracks of its span with the least total distance to the buffers, keeps out of every routing cell that a band touches and takes at most nine tenths of any other cell's tracks (the router's M7 adjustment). On run 21's tree database the overflow falls from 1,835 to 1,763 tracks; the detoured port wires stay at 589, so the detours have another cause (runs/denc_route.rst, Run 22).
     - first routes of run 21's tree database (``build/grt_pins``, ``build/grt_pins2``), top run 22's global route
   * - 80
     - Sign-off's ``ir`` on run 21e's final top read 5.39% on VDD and 5.34% on VSS against the top's 2.0%. Three causes add up. Sign-off counts each memory at its typical view's own energy plus the planned estimate (4.4 mW a mirror memory and 8.0 mW a lane memory on the workload, against the planned 1.2 and 1.8 mW), so the block draws 423 mW where about 174 mW were planned. Each bump was a single point on one strap. And the port buffers in the landing rows, which switch every clock into wires across the slices, were fed only at the regular strap pairs 10.8 um apart, so their two rails dropped about 22 mV more than the rows behind them; the scan and clock buffers at the die ends of the arms came next.
     - high
     - Each bump is taken as a 16 um pad over the M9 straps of its net (``signoff/denc.bumps.toml``, written and compared by ``scripts/ir_shift.tcl``), and every rail of the landing rows and arms also gets a stack under the mesh pair of its net (``flow/denc/grid.tcl``). In a scratch variant of ``scripts/ir_shift.tcl`` that reads sign-off's power of each instance, on run 21e's final database with the stacks added by hand, the drop fell from 7.99% (one point a bump, sign-off's memory power) to 3.44% on VDD and 3.07% on VSS (pads, stacks, memories at the planned power). That solver reads about 1.5 times sign-off's figure. The rest is at the memory clock buffers (24.1 mV). The memory power is a pending row. No top run has the stacks yet.
     - sign-off ``ir`` on run 21e; scratch analyses in ``build/ir_func`` (runs/denc_ir.rst)
   * - 81
     - Sign-off's ``lvs`` found 21,120 wires, vias or pins of the top's database missing from its GDS on runs 15 and 21e, the same count both times. They are the M4 enclosures of the mirror grid's ``VIA45_1_2_58_58`` vias (120 x 96 nm in the DEF, 104 x 24 nm in the GDS): the slice has a via cell of the same name with the smaller enclosure, KLayout's stream of the top added the slice's shapes to the top's cell, and the merge then replaced the cell with the slice's copy.
     - high
     - The top is streamed with the slice left empty, and the merge renames a slice cell whose name the top draws otherwise before it reads the slice's GDS in. Its check compares every top cell with the stream as well as every slice cell with the slice's GDS, and ``make top-gds-check-bad`` runs it on the old merge, where it fails on that via.
     - run 22's GDS (one cell renamed); sign-off ``lvs`` on run 22
   * - 82
     - Run 22's detailed route put 3,278 markers in the northern notches, mostly beside the channel cross in the north band. The placer held that band at 50 to 56%, and the port buffers, the repair, the tree with its hold cells and the route's repair then took it to 71% mean and 97% in its densest 8.64 um bins.
     - medium
     - The placement density target is 0.50 in place of 0.56 (run 23). At global route the band's fill after detailed placement fell from 60% to 56% in its top row of bins and from 87% to 79% at worst, and the tree needed 1,289 hold cells in place of 1,996, but the overflow fell only from 1,988 to 1,930 tracks, because the demand moved into the middle and read-out bands.
     - top run 23's global route (runs/denc_route.rst, Run 23)
   * - 83
     - The first flat runs, on run 22 and slice R7e, read hold through a slice pin at -140.0 ps at SS, with the top's registers clocked about 270 ps after the slices'. Two faults of the flat script made most of it. The timer keeps one parasitic network a net, so with the two levels' SPEF read as they are the top's wire up to each slice pin (44 ps on each slice clock pin) and the slices' pieces of the port nets were left out (5,045 drivers partly annotated). And the top's constraints, sourced over the flat design, counted the port budgets from a register near the mean of all registers, slices' included, 80.8 ps earlier than the top's own, so the capture inputs' hold read -152.1 ps where the top's sign-off reads -71.2 ps.
     - high
     - ``scripts/stitch_spef.py`` joins the two levels' SPEF at the slice pins (``make check-stitch`` with two bad cases), and the script names the reference register that the top's sign-off chose (``sdc/denc/flow.sdc`` takes it where given). ``make own-flat-timing`` on run 22 then agrees with the top's sign-off on the whole design (setup -178.4 ps, hold -71.2 ps at SS and -65.9 ps at FF) and reads the boundary within 15 ps of it, in the optimistic direction for the views: setup -58.2 ps on ``group_ready`` into the slices' head clock gates (sign-off -46.3 ps), hold +10.7 ps at SS on ``cap_ready`` (sign-off +25.2 ps).
     - ``make own-flat-timing`` on run 22 (runs/flat_timing.rst)
   * - 84
     - Flat timing of run 22 put the top's registers 110 to 140 ps after the slices' at SS and 35 to 60 ps after at FF (late means), where the tree stage had reported the slices 57 ps ahead at SS and 16 ps behind at FF. Three faults of the tree's derivation: it took each slice's insertion from its model's ``max_clock_tree_path``, the latest register (264.5 ps at SS), not the registers' mean that the slice's budgets count from (220.7 ps); it balanced on placement estimates, under which the top's registers came 7.8% early and the slice pins 0.9 to 6.9% late against sign-off's parasitics; and it counted the slices as registers, so each slice was its own nearest register and was tried only on its own macro path near the root. Flat and the top's sign-off both read ``group_ready`` into the slices' head clock gates at about -50 ps at SS from it.
     - high
     - The slice views' sessions write the registers' mean clock arrival beside each model, the tree balances the slice pins with it, weighs pins and registers with route factors measured on run 22 (``flow/denc/settings.tcl``), and leaves the slices out of its register lists. Hung on the register path (run 24e), the slices' taps stood at the root delay chain by the clock port and drove unbuffered wires across the die, and at global route one slice clock pin read 671 ps at FF (7,361 hold cells); with a delay chain beside the pin (run 24f), 534 ps. Since run 24g each slice stays on its own macro path and gets a chain of the root chain's buffer spread along the line from its tap to its pin, whose length the search picks (0 to 16), after the idle macro buffers go and the taps are legalized (run 24h). Run 24g's global route was sane again (hold +6.7 ps after 837 cells, func -225.8 ps on a detoured capture wire); run 24h's tree reads the slices 30 to 35 ps ahead at SS and 14 to 16 ps ahead at FF with the route factors, where run 22's flat timing had 110 to 140 and 35 to 60 ps. The report still reads the slices about 35 ps earlier at SS than the search, for a reason not found, and no tree of this kind has been routed or timed flat.
     - top runs 24 to 24h at the tree stage and global route (runs/denc_route.rst, Runs 24 to 24h)
   * - 85
     - Each gate's tap buffer stood beside the driver of the tree net that it hung on and drove an unbuffered wire to its gate, 45 to 130 um long for 25 of the 47 gates of run 24h. The global route took one of them (``clock_tap_26`` to the entry gate of ``u_scatter`` bank 1, entry 3) round the north band on a 385 um guide for 112 um, 67 fF on a ``BUFx4``: the gate's registers were clocked at about 624 ps at FF on route estimates against a mean near 340 ps, and the hold repair stopped at -59.4 ps on ``head_data_n`` into them.
     - high
     - A tap stands beside the pin of its net, driver or load, nearest to the pin that it drives, and the tree logs its longest tap wire. Run 25's global route: hold +9.6 ps at FF after the repair, no tap wire over 60 um taken round. The longest gate tap wire is still about 102 um, where the chosen net has no pin near the gate; such a wire is not buffered.
     - top run 25's tree and global route (runs/denc_route.rst, Run 25)
   * - 86
     - The global router kept a tenth of every M7 column back, over the slices too, where M7 is the only open layer and carries only straight port wires. In run 24's congestion report 1,389 of 2,357 tracks of overflow lay in routing cells with no capacity, mostly port wires stepping sideways over a slice where their own column was full. On run 24h's tree database, keeping the tenth only in the central square by a region adjustment left 1,489 tracks of 1,880, because the router cuts the first and last rows and columns of a region by about half their tracks for any share short of 1.0 (374 tracks in the one row at the north notch edge).
     - high
     - M7's adjustment is 0.0 everywhere (``flow/denc/settings.tcl``; ``apply_route_adjustments`` in ``flow/denc/frame.tcl`` sets it for the route, the ECO and the quick route). First route of run 24h's tree database: 920 tracks (was 1,880). Run 25: 839 at the first route and 936 after the repairs, func setup -24.6 ps at SS (run 24h: -204.2 ps), 248 port wires over 1.25 times their length (592). 713 of the 936 tracks are in cells with no capacity (382 port wires beside the southern notch corners, 128 on the east slices' scan stubs, row 67). With no track kept back, 1,364 routing cells of the central square carry 9 or more M7 guides, which the detailed route has to show it can fill.
     - first routes of run 24h's tree database (``build/grt_judge`` e0 to e4), top run 25's global route (runs/denc_route.rst, Run 25)
   * - 87
     - Run 25's detailed route left 2,626 of its 7,863 markers after pass 3 in the read-out band of ``u_slice1``'s notch (y 75 to 85 um), in columns under the regular M9 strap pairs at x 187.8 to 189.1, 198.6 to 199.9 and 209.4 to 210.7 um, whose via stacks reach the rails of every row. The band's rows there were 97% full: S0 registers, the capture inputs' hold cells (0.53 of the registers' area), port buffers and other logic.
     - high
     - Run 26 fills the S0 registers' rows to 0.55 in place of 0.75 (``register_fill``). The box then held about 90% in cells, but the freed room went to hold cells and other logic, and its detailed route left 2,841 markers in the band box (run 25: 2,764), 1,871 of them within 1 um of a regular strap's centre. Open: the markers follow the strap pairs' stacks among the port buffers and S0 registers; keeping cells and pins from under those stacks in the landing and register rows, or fewer hold cells on the capture inputs, are the next changes to judge.
     - top runs 25 and 26, detailed route passes 0 to 3 (runs/denc_route.rst, Run 26)
   * - 88
     - Three faults of the top's test logic, found by simulating the RTL against the DENC interface and IEEE 1149.1. The bridge loaded an engine's status on the tck edge where the synchronized done was 1 and sampled the result on that edge, while ``rst_n`` (or a falling start) clears done and result on one clk edge, so an ``rst_n`` 10 to 45 ns after a slice engine's done (0 to 20 ns for the mirror engine) loaded done 1 with fail 0, and the run after the reset could not load: a failing memory read as good. The LINK_STATUS copy, which ``rst_n`` cleared under a ready bit still set on the tck side, had the same cause. The TAP took Update-IR and Update-DR on the rising edge that leaves those states, so with tck stopped low after the falling edge the instruction, the LINK_STATUS freeze and the start write waited for the next rising edge (100 stray beats counted into a frozen copy, 200 beats captured after a start). Test-Logic-Reset entered by five tck with tms at 1 kept start at 1.
     - high
     - The TAP's update registers (instruction, LINK_STATUS select, start and a registered status clear) take the falling edge of tck, and Test-Logic-Reset clears start by either way in; a reset by tms keeps ``MBIST_STATUS``. The bridge copies an engine's result on the tck edge that first sees the synchronized done and loads the copy only if done is still seen three edges later, so done was sampled high a tck period either side of the copy. The link copy moves only while the hold is low and is no longer cleared by ``rst_n``; a flag set once the hold has stopped it and cleared by ``rst_n`` returns as the ready bit. The crossing reasons in ``signoff/denc.timing.toml`` say so. New checks in the ``bist``, ``resets`` and ``link`` runs (resets 4 to 80 ns after each engine's done, tck stopped low in Update-IR and Update-DR, a tms reset with start at 1, LINK_STATUS over ``rst_n``) fail on the old RTL and pass on the new; bench, coverage (802 of 802 lines, 359 of 359 branches) and mutants (29 of 30, 18 of 20) pass at the top, and sign-off's size check on the synthesized netlist counts 50,635 logic cells (limit 51,000). The top is laid out again from synthesis (run 27).
     - RTL simulation against the DENC interface; ``make bench`` on the changed RTL (runs/bench.rst)
   * - 89
     - On run 28's routed database, the capture input ``cap_data[732]`` missed setup by 218.8 ps at SS behind two ``HB4xp67`` hold cells. The resizer's hold repair had put the first after the port buffer, where it drove the whole port wire (14.8 fF, 346 ps output slew, 230.0 ps at SS), and the second beside the register (220.4 ps). Together they gave 176.7 ps at FF, where the path missed hold by about 37 ps without them.
     - high
     - Before the resizer's hold repair, the global route stage gives each data pin of a register on an input port's buffer net that misses hold at FF a delay cell at the pin, the smallest of four LVT delay cells whose delay at FF covers the miss, and another in front of it while the miss stays (``hold_at_port_registers``); the ECO stage calls it too. Run 29's global route on run 28's tree: func setup -127.5 ps at SS against -138.6 ps, hold +3.6 ps, 897 tracks of overflow against 968. The global route still takes some of the short nets between two such cells round the crowded read-out band (12.7 fF, 159.4 ps at SS on ``cap_data[757]``).
     - top run 29's global route; its detailed route and extracted timing (runs/denc_route.rst, Run 29)
   * - 90
     - Run 29's sign-off read port register skew of 100.5 ps at SS against 44.4 ps (``u_rx_input/link_up`` 100.5 ps after the mean), and its capture inputs needed 3,510 delay cells for hold. The tree priced clock wires at M5's 19.3 Ohm/um. On run 29's final database its estimates put ``link_up`` 56.1 ps and the S0 registers 5.1 ps after the registers' mean at SS, where the extracted wires put them 108.6 and 25.3 ps after, so the tree could not see the late branches.
     - high
     - Every top stage prices clock wires at the kit's correlation (51.4 Ohm/um), at which the same estimates read 119.1 and 16.9 ps, and the route factors are read again at that price. The S0 registers get four branches of their own, hung ``s0_clock_lead`` (10 ps) before the registers' mean. Run 30 on run 29's placement: 153 hold cells in the tree (1,297), 985 delay cells beside the port registers (3,510), func setup -48.7 ps at SS after the global route's repairs (-127.5 ps) with no capture input among the violating endpoints. Open: the tree's estimates still put 157 read-out output registers up to 58 ps before the mean at SS, because the root chain's taps step about 27 ps.
     - top run 30's tree and global route; its detailed route and extracted timing (runs/denc_route.rst, Run 30)
