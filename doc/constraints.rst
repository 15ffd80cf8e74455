Timing constraints
==================

Both levels are timed in picoseconds and femtofarads, the units of the
ASAP7 Liberty. Each level has one SDC for the flow (``sdc/LEVEL/flow.sdc``)
and one for each sign-off mode, which sources the flow's file and adds the
mode's case analysis. ``signoff/LEVEL.timing.toml`` lists the modes, the
budgets of the ports that the locked limits leave open, the port driver and
load, and the top's clock-domain crossings.

Clocks
------

``clk`` runs at 888.8 ps (1.125 GHz) and, in scan shift, at 5.0 ns on the
same tree. ``tck`` exists at the top only, at 20 ns, and is asynchronous to
``clk``. Both clocks carry 27 ps of setup and 8 ps of hold uncertainty.
The TAP's update registers (the instruction, ``link_select``, ``bist_start``
and ``status_clear``) take the falling edge of ``tck``, as IEEE 1149.1 asks,
so the paths between them and the rising-edge TAP registers are timed over
half a ``tck`` period, 10 ns, in every mode. No exception applies to them.

Clocks are ideal until ``::clock_tree_built`` is set to 1. From then on they
are propagated, and each port budget counts from the register nearest the
mean clock arrival (``at_mean_arrival`` from the sign-off package). The
flow's SDC is therefore sourced again after clock tree synthesis.

The register is chosen from the timing as it stands when the SDC is read,
so every stage reads the SDC again once its wires are estimated or
extracted, and then reads the parasitics once more. Slice run R4 read it
before the wires at every stage. Its ECO stage took a reference register
clocked 18 ps ahead of sign-off's at SS, read +6.9 ps on the ``bist_start``
and ``cap_accept`` paths where sign-off read -11.1 ps, and so left them
unrepaired.

Modes
-----

================ ======== ==============================================
SDC              clk      held by case analysis
================ ======== ==============================================
``flow.sdc``     888.8 ps nothing
``func.sdc``     888.8 ps ``test_mode`` 0, ``scan_en`` 0
``shift.sdc``    5.0 ns   ``test_mode`` 1
``capture.sdc``  888.8 ps ``test_mode`` 1, ``scan_en`` 0
``mbist.sdc``    888.8 ps ``test_mode`` 0, ``scan_en`` 0, BIST mode
                          registers at 1
``tap.sdc``      888.8 ps ``test_mode`` 0, ``scan_en`` 0
================ ======== ==============================================

Shift mode leaves ``scan_en`` free, where the plan's mode table holds it at
1. An ICG whose SE is held at 1 passes no clock edge in OpenSTA, so every
register behind a clock gate would be left untimed in shift, and shift hold
on a tree built for 1.125 GHz is the risk that this mode has to cover. With
``scan_en`` free, the scan paths and the functional paths are both timed at
5.0 ns, which includes every path of real shift.

The TAP is read in operation, so the tap mode holds what func holds. It
holds no instruction, which times every TAP data register as selected.

In mbist mode the wrappers' ``bist_mode`` selects are held at 1 on the
register that drives them. The SDC finds that register from the macros
(``fakeregfile_128x64`` in the slice, ``fakeram_256x64`` at the top) as the
only register in the fan-in of every macro input that a register drives.
It relies on three things:

- each engine drives ``bist_mode`` straight from one register, as
  ``denc_slice_bist`` and ``denc_mirror_bist`` do;
- every memory input is registered right before its wrapper, so the
  wrapper's mux is the only logic in between;
- the register's output pin is ``QN`` (held at 0) or ``Q`` (held at 1), as
  on the kit's flops.

The query needs neither register names nor ``SYNTH_HIERARCHICAL``. It traces
through constants, so the file can be sourced again, and it stops with an
error when a macro shows any other number of shared registers.

Top-level port budgets
----------------------

The locked limits give the link and emulator ports. We keep the same
figures in shift mode. The other budgets are ours.

================================================ ====== =============
ports                                            dir    max delay
================================================ ====== =============
``cap_valid``, ``cap_first``, ``cap_last``,      in     445 ps
``cap_data``
``cap_ready``                                    out    445 ps
``tx_ready``                                     in     355 ps
``tx_valid``, ``tx_kind``, ``tx_mask``,          out    355 ps
``tx_data``
``rx_valid``, ``rx_kind``, ``rx_mask``,          in     355 ps
``rx_data``, ``rx_link_up``
``rx_credit``                                    out    355 ps
``readout_ready``                                in     400 ps
``readout_valid``, ``readout_last``,             out    400 ps
``readout_data``
``tms``, ``tdi``                                 in     50% of tck
``tdo``                                          out    25% of tck
``scan_en``, ``test_mode``, ``scan_in``          in     25% of clk
``scan_out``                                     out    25% of clk
================================================ ====== =============

Every minimum delay is 0. ``rst_n`` and ``trst_n`` have no budget (see
below).

- The tester drives ``tms`` and ``tdi`` from the falling edge of ``tck``,
  so they arrive half a period before the rising edge that samples them.
- ``tdo`` leaves on the falling edge and is sampled on the next rising edge.
  The tester gets half of that half period, which leaves 5 ns inside.
- The tester gets a quarter of the clock period on each scan pin, 1.25 ns
  in shift. The at-speed modes keep the same share (222 ps), because the
  scan pins carry no at-speed data but must still be constrained.

Slice port budgets
------------------

A slice port path is shared with the top, and the two parts add up to the
period less the setup uncertainty, 888.8 - 27 = 861.8 ps. The port delay is
the top's part.

================================= ====== ======== ======== =============
ports                             dir    delay    slice    top's part
================================= ====== ======== ======== =============
``cap_valid``, ``cap_first``,     in     480 ps   381.8 ps top S0
``cap_last``, ``cap_data``                                 register, wire
``cap_accept``                    in     533 ps   328.8 ps register,
                                                           fan-out
``rst_n``, ``slice_id``           in     533 ps   328.8 ps register
                                                           across the die
``bist_start``                    in     444 ps   417.8 ps register
                                                           across the die
``cfg_compare_mask``,             in     444 ps   417.8 ps register
``cfg_keyframe``
``group_ready``                   in     340 ps   521.8 ps register,
                                                           wire
``cap_ready``                     out    533 ps   328.8 ps wire, AND,
                                                           register
``bist_done``, ``bist_fail``,     out    533 ps   328.8 ps wire to the
``bist_fail_lane``,                                        TAP
``bist_fail_address``
``group_*``                       out    444 ps   417.8 ps input buffer
``scan_en``, ``test_mode``        in     50%               25% outside,
                                                           25% tree
``scan_in``                       in     30%               25% outside,
                                         min               5% wire
                                         -120 ps
``scan_out``                      out    30%               25% outside,
                                                           5% wire
================================= ====== ======== ======== =============

- Capture inputs are registered at the top's south pins (S0) and reach
  the slice pins a clock later. Lanes 0 to 3 of a northern slice cross the
  central square, about 250 um. With 0.8 ps/um for a repeated M7 wire at
  the slow corner, 50 ps of clock-to-output and 40 ps for the port buffer,
  the top needs about 290 ps, and we give it 480 ps. The first placement
  had these inputs arriving unregistered at 685 ps and missed setup by
  160 ps inside the slice, which is why the S0 stage exists.
- ``cap_accept`` is the top's ``cap_ready`` register, which drives the four
  slices and the ``cap_ready`` pin from the centre. The slice registers it
  at S1.
- ``rst_n`` comes from the top's reset synchronizer and ``bist_start`` from
  the start synchronizer, both west of the die's centre, so the top needs
  most of the period to reach the far slices. The slice registers
  ``rst_n`` at its pin. ``bist_start`` is not registered. It clears the
  BIST sequencer and the result registers in the same clock, so both ends
  of its wire count.
- ``bist_start`` had 533 ps until slice run R2, whose sign-off missed setup
  at SS by 28.7 ps inside the slice (the start gating fans out to the
  result registers, which the tree clocks 42 ps before the reference pin),
  and it has 444 ps since. Run R5 still missed by 18.4 ps. Its BIST pins
  stood at the foot of the notch side edge, the result registers followed
  their output pins there, and the sequencer stood by the lane memories,
  so the wire ran 107 um from the pin to the sequencer and the same
  distance back down to the results. From run R6 the BIST pins stand at
  the concave corner, the point of the edge nearest the sequencer, and the
  budget stays. The wire still runs up to the sequencer and back to the
  results, but over about 65 um each way.
- That lengthens the top's part. The start synchronizer of top run 15 (at
  x = 76.7, y = 177.4 um) is then 284 um from the farthest slice pin,
  ``u_slice1/bist_start``, where the pin at the foot was 202 um away. At
  SS the top needs 76 ps of clock-to-output, 19 ps for the inverter behind
  it and 227 ps for the repeated wire at 0.8 ps/um, so 322 ps of its
  444 ps if the synchronizer is clocked at the slices' mean arrival. Run
  15 clocked it about 80 ps after that mean, which would leave the top
  about 40 ps, so the synchronizer must stay on a branch near the mean.
- ``slice_id`` is a tie and is timed as a register output, so the index
  bits that it feeds need no exception.
- Configuration registers sit with the receive logic near the centre.
- ``group_ready`` leaves a register of the top's arbiter, which decides
  one clock ahead. The top's part is its clock-to-output (about 50 ps) and
  about 150 um of repeated wire from the centre to the slice pin (about
  120 ps), well inside 340 ps. The slice keeps 521.8 ps for the pop: the
  head reload clock-gate enable, the pointers and the cap_ready select. An
  earlier arbiter drove it combinationally from the FIFO heads and missed
  by 375 ps after placement. The budget was 420 ps until slice run R3,
  whose global route missed by 59 ps into the enables of the split group
  FIFO clock gates. Those gates are clocked at the root of their own small
  trees, about 130 ps before the registers' mean arrival, so their enable
  check loses that much of the cycle.
- ``cap_ready`` travels to the centre, where the top ANDs the four slices
  and registers the result.
- ``group_*`` leave the FIFO head register and reach the top's transmit
  output stage, whose frame select and load need about 300 ps of the top's
  part.
- ``bist_*`` cross into ``tck`` at the TAP, so the top's part is bounded by
  the crossing bound below rather than by the period.
- ``scan_en`` and ``test_mode`` fan out across the die at the top before
  they reach a slice, so the top keeps a quarter of the period for that
  tree. The scan pins sit on the slice edge that lies on the die edge, so
  5% covers the top's wire. A lockup latch at a slice exit launches
  ``scan_out`` on the falling edge, and in shift it still has 1.0 ns.

Capture inputs across the square
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture pins of a northern slice's lanes 0 to 3 stand on the south
die edge, in the south-west or south-east notch column, while the slice's
own pins for those lanes face the north side of the central square. Each
bit crosses the southern slice and then the square:

- From the die pin to the first row of the southern slice's notch, about
  70 um, the wire runs on M7 over the slice, with no row for a repeater. It
  is do-not-touch, and its port buffer stands in that row, straight across
  the slice from the pin (top run 14 on).
- From the port buffer to the S0 register beside the slice pin, about
  185 um, the net is an ordinary one. repair_design buffers every net of
  more than 100 um at placement, so this one gets at least one repeater.
- From S0 to the slice pin, a few micrometres, the slice's 480 ps applies.

The top's part of the input is 888.8 - 27 = 861.8 ps less its
``cap_data`` port delay of 445 ps, so 416.8 ps for the 70 um M7 wire
driven by the port's driving cell, the port buffer, the repeated 185 um
and the S0 register's setup. At the slow corner that is about 135 ps for
the M7 wire (run 15 measured 299 ps over 155 um, below), 40 ps for the
buffer, 0.8 ps/um or 150 ps for the repeated wire and 22 ps of setup,
347 ps in all, which leaves about 70 ps. The margin assumes that S0 is clocked at the registers' mean arrival, which
the port budget counts from. Run 15's route estimate shows what breaks
it: ``u_capture/s0_data[1394]`` (lane 5 of ``u_slice2``, a capture column
bit that lands in the horizontal channel's west arm beside its S0
register) was clocked 124 ps ahead of the mean (531.5 against 655.5 ps at
SS), and its 155 um M7 wire over ``u_slice0`` took 299 ps on a 58 fF
load, so it missed by 181.6 ps. The S0 registers must sit on tree
branches within 5% of the period of the mean, as sign-off's ``clocks``
check asks for every port register.

Scan input hold
~~~~~~~~~~~~~~~

Every other slice input has a minimum delay of 0 from the slice's mean
arrival. ``scan_in`` has -120 ps, so the slice's own hold repair puts the
hold delay of each scan input inside the slice. The top cannot add it. Its
wire from a ``scan_in`` port on the die edge to the slice pin carries no
buffer, because buffers there crossed the slices and congested the top's
global route (top runs 9 and 10).

The figure is derived at FF, where hold binds. The tester may change
``scan_in`` at the top's reference register, ``T`` after the top's clock
port, and the unbuffered wire delays it by only about 1 ps, which we leave
out. The top's tree reaches the slice's
``clk`` pin at ``C``, and the slice's registers have their mean ``m``
after that pin. Relative to the slice's mean, the data can therefore
change at ``T - C - m``, and with 10 ps to spare at the top the slice must
hold data that changes at

    d = T - C - m - 10 ps.

Top run 11 (tree on slice views of R4) gives ``T`` = 244.2 ps, ``C`` =
164.5 to 173.3 ps over the four slices and ``m`` = 144.0 ps (R4), so
``d`` = -83.1 ps for the latest slice pin. With a minimum delay of 0 the
southern slices' ``scan_in[29]`` to ``[31]`` missed hold at the top by
22.2 ps, because the slice view asked 86.5 ps of hold at the pin. We take
-120 ps, which keeps the 10 ps at the top for a slice pin up to 37 ps
later than in run 11, since the top's tree is still being rebuilt. The
delay costs 8 to 14 buffers a scan input, 381 in all against R4's 108,
about 20 um2. At 888.8 ps the 30% budget leaves the path 595 ps, and the
slowest scan input of R5's global route still met setup by 96.5 ps at SS.
The FF view of R5's routed slice asks at most -37.3 ps of hold at a
``scan_in`` pin, where R4's asked 86.5 ps.

Crossings and asynchronous inputs
---------------------------------

Only the top has them. The slice's inputs are all synchronous to ``clk``.

Every path between ``clk`` and ``tck``, and every path from ``rst_n`` and
``trst_n``, is bounded by ``set_max_delay -ignore_clock_latency`` at 888.8
ps, one ``clk`` period, with ``set_false_path -hold``. There is no blanket
false path and no clock group.

- A level into a ``denc_sync`` that arrives within one ``clk`` period keeps
  the synchronizer's latency within one cycle of its two stages. The
  specification relies on that for the LINK_STATUS ready bit (4 ``tck``
  cycles) and for a ``trst_n`` stopping BIST (4 ``clk`` cycles).
- Held data (engine results, the counters copy) settles within the same
  888.8 ps, far inside the ``tck`` period that its synchronized flag takes.
- ``rst_n`` reaches the clear pins of ``denc_reset_sync`` and, in test mode,
  every flop's reset through the bypass. The valid outputs that reset
  forces low (``cap_ready``, ``tx_valid``, ``rx_credit``, ``readout_valid``)
  lose their output delay from the bound, which leaves 443.8 ps to
  ``cap_ready``. OpenSTA does not time through a clear pin, so in the other
  modes only the recovery check at the synchronizer bounds ``rst_n``.

The ``[[crossing]]`` entries name the registers and slice pins that launch
each crossing.

================== ============== ===================================
crossing           scheme         from
================== ============== ===================================
BIST start, hold   synchroniser   ``u_tap.bist_start``,
                                  ``u_tap.link_select``
engine done, ready synchroniser   ``u_slice*.bist_done``,
                                  ``u_mirror_bist.done``,
                                  ``u_test_bridge.copy_kept``
engine results     qualified      ``u_slice*.bist_fail*``,
                                  ``u_mirror_bist.fail*``
counters copy      qualified      ``u_test_bridge.counters_copy``
reset              reset          ``rst_n`` in func, mbist and tap
reset, bypassed    other          ``rst_n`` in shift and capture
TAP reset          other          ``trst_n``, released with ``tms``
                                  high
================== ============== ===================================

The engine results are qualified by a copy in ``tck``. ``rst_n`` or a
falling start clears an engine's done and its result on one ``clk`` edge,
while the synchronized done follows two ``tck`` edges later. The bridge
copies the result on the ``tck`` edge that first sees the synchronized done
and loads that copy into ``MBIST_STATUS`` only if done is still seen three
edges later. Done was then sampled high a full ``tck`` period before and
after the copy, and a reset with a new run takes about 800 ``clk`` cycles,
so the copy is a finished run's result. The counters copy moves only while
the hold is low, which spans every instruction scan, and ``rst_n`` clears
the ready flag (``copy_kept``) instead of the copy.

Drivers, loads and derates
--------------------------

- Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L``, a
  mid-size buffer such as the chip's own logic would use.
- Every output carries 10 fF, about 50 um of M4 to M7 wire and a few gate
  inputs.
- Cells and nets are derated by 5% early and late. The two macros have only
  a typical view, so ``fakeregfile_128x64`` and ``fakeram_256x64`` take 10%.
- The SDC sets no maximum transition or fanout. The Liberty limits apply,
  and sign-off measures clock slew itself.

Flow use
--------

``flow.sdc`` holds no case analysis, so ``scan_en`` and ``test_mode`` stay
free and the flow repairs shift hold behind the clock gates. It sources
nothing but the sign-off package, because ORFS copies it into its own
results folder before reading it. Its ``set clk_period`` line gives ORFS
the period for ABC. It serves one corner or several (``CORNERS = slow
fast``).
