Slice run R7e, signed off
=========================

R7e is R7's routed database through the ECO stage's routed repair
(runs/denc_slice_eco.rst), then the final stage and the GDS. The repair put
one buffer halfway along the 120 um branch to ``u_compactor/_10493_``, one
more where ``repair_design`` found a slew miss on placement estimates, and
routed again 11 nets with ``cap_data[300]`` among them, whose M3 spacing
marker against the VSS via stack cleared in the route's 22nd pass. The run
used 8 threads in ``build/denc_slice`` (``run_r7e.sh``, then
``make slice-gds`` and the sign-off runs in ``after_r7e.sh``).

``signoff run`` on R7e's final database (``build/signoff/denc_slice``, 4
jobs, 29 min, after its own parasitics run of 4 min) ends in
``SIGNOFF PASS denc_slice``: 29 checks pass and five have nothing to judge
(frozen, antenna, rebuilt, levels, faults). A first full run had failed
``routing`` and ``electrical`` only because their pending rows had nothing
left to cover, so the rows were removed and the run repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R7e
   * - setup at SS, every mode at 888.8 ps
     - +13.5 ps
     - +13.1 ps
   * - hold at FF
     - +7.1 ps
     - +7.2 ps
   * - pins over the slew limit
     - 1 (322.7 ps)
     - 0
   * - routing markers
     - 1 (M3 spacing at ``cap_data[300]``)
     - 0
   * - cell area, wire length, power
     - 6,522.2 um2, 386,760 um, 77.74 mW
     - 6,522.5 um2, 386,786 um, 77.75 mW

``signoff run --release`` on the same database (``build/signoff/denc_slice.release``,
3 jobs, beside two top runs) also ends in ``SIGNOFF PASS denc_slice`` with
the same 29 checks. The top's ``levels`` check then refused that report,
because the top's receive buffer, which the slice's bench reads too, had
changed since (run 22). ``signoff run --release -j 4`` was run again on the
same database with the tree of commit 35415ae (the new BIST timing check
in the bench) from 13:47 to 14:20 UTC, and it ends in ``SIGNOFF PASS
denc_slice`` with 29 checks.

The own checks on the final database pass (``build/own_checks_r7e``): 52.9%
over the L, SLVT 12.7% of 35,262 cells, every pin a wire wide and on track,
and a scan-shift drop of 0.22% on VDD and 0.15% on VSS at 22.71 mW. The
chain flush was not run again on R7e, whose ECO added no flop and moved no
chain element.

The scan-shift drop figures above understate the memories (design review
row 75). ``scripts/ir_shift.tcl`` gave each memory its planned power less
the model's own, but ``set_pdnsim_inst_power`` replaces an instance's power
rather than adding to it. The check now sets the planned power and fails
unless the analyzer's own total is within 2% of the stated one
(``build/ir_fix``, 2 threads).

.. list-table::
   :header-rows: 1

   * - Database
     - analyzer's total, old / new
     - drop VDD, old / new
     - drop VSS, old / new
   * - slice R7e final (limit 1.0%)
     - 13.00 / 22.70 mW (22.71 stated)
     - 0.22% / 0.24%
     - 0.15% / 0.24%
   * - top run 21 placed, slices at 22.71 mW (limit 2.0%)
     - 112 / 123.00 mW (122.77 stated)
     - 1.80% / 1.92%
     - 1.89% / 2.04% (fail)

The old setting fails the new item on the slice (``power_VDD``: analyzer's
total 13.00 mW against 22.71 mW stated), so the item is seen to fail on a
bad input. The slice keeps a wide margin. The top's VSS rail misses on run
21's grid, whose two-cut stacks (row 74) took part of the margin; the
earlier top figures in runs/denc_route.rst (runs 15, 16b, 20 and 21) were
all taken with the memories understated.

Slice run R7, to sign-off
=========================

Run R7 changes only the pins and what the route does with them. Every
signal pin is now a wire wide on M3 or M4, because R6's 56 nm M6 pins broke
the kit's rect-only rule where the top's wire ended on them (top run 17's
probe, 3,224 markers). M4 is the horizontal layer that the top keeps on
track in all four copies, so the notch side edge carries M4 alone: the
clock, reset, BIST and group pins on its upper 41 um, which faces an open
band of the top in every copy, and the configuration and test controls
below. The 64 scan pins moved to M4 on the outer edge above the macro
stack (design review rows 65 and 66). Synthesis is R6's netlist. The run
used 8 threads in ``build/denc_slice`` (``run_r7.sh``, ``make slice-gds``).

The notch side pins reach 0.648 um into the L with M4 blocked between them,
for an abstract that left that strip open to the top's router. The top's
global router could not use it (Top floorplan, Slice abstract), and the
abstract now gives the top the first 0.192 um of each pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - R6
     - R7
   * - placement, over the L
     - 50.1%
     - 50.1% (floorplan check: all passed)
   * - global route overflow, setup / hold
     - 0, +14.4 / +7.1 ps
     - 0, +14.55 / +7.14 ps
   * - detailed route
     - 0 violations, 1 h 32 min
     - 140 markers after 10 passes, 1 h 15 min, 18.1 GB
   * - ECO
     - 4 threshold swaps
     - 2 threshold swaps, no wire changed

**Blockages between the pins.** The detailed router reads a blockage wider
than 25 nm as wide metal, which must stand 72 nm from a pin, so 139 of the
markers are a pin against the blockage beside it. The first attempt kept
140 such markers from its fifth pass to its 36th, where it was stopped.
Splitting the blockages into one wire-wide blockage a track left 2,335
markers after three passes and was stopped too. The route now ends after
ten passes, and the final stage removes the 289 blockages between the pins
(not the notch's own), which are no layout.

**One real marker.** The 140th marker is a metal spacing of 9 nm between
``cap_data[300]`` and VSS on M3 at (97.15, 0.27) um, at the foot of a
capture pin on the inner edge, which the ten passes did not clear. R6's
route had none there.

Sign-off
--------

``signoff run`` on R7's final database (``build/signoff/denc_slice``, 4
jobs, 26 min 27 s, after its own parasitics run of 4 min 27 s) passed 25
checks, among them lvs, drc, clocks, equiv, gatesim, ir and mutants. Setup
and hold are met in all five modes: +13.5 ps at SS (func, capture, mbist
and tap; shift +852.1 ps) and +7.1 ps at FF. It failed:

- ``routing``: the one M3 spacing marker between ``cap_data[300]`` and VSS
  at (97.150, 0.270) um;
- ``electrical``: one pin over the slew limit at SS in every mode,
  ``u_compactor/_10493_/A`` at 322.7 ps against 320 ps;
- ``slack``: only its pending row, which R6's -4.6 ps had needed and which
  is removed;
- ``record``: the recorded setup slack was R6's, and runs/signoff.csv now
  holds R7's figures.

The ECO stage swaps thresholds only, so it can neither resize the slow
driver nor reroute ``cap_data[300]``. Both misses stand in the pending list
until the routed repair works. A second run of ``slack``, ``electrical`` and ``routing``
(``build/signoff/denc_slice.recheck``) with the pending list updated gave
slack pass and the other two open on their rows. The own checks on the final database pass:
52.9% over the L, SLVT 12.7%, 32 chains of 325 to 326 flops, scan-shift
drop 0.22% on VDD and 0.15% on VSS at 22.71 mW (``build/own_checks_r7``).

Slice run R6, to sign-off
=========================

Run R6 keeps R5's clock tree, repair and ECO settings and changes the pins
and one repair step. Every M6 pin now holds a wire on the top's track in all
four orientations, the BIST pins stand at the concave corner, and
``scan_en`` and ``test_mode`` moved to the notch side edge. It was built
from an empty ``build/denc_slice`` with ``make slice-place`` and ``make
slice-route`` at ``SLICE_THREADS=8``. Synthesis gave R5's netlist byte for
byte. The figures for R6 are the flow's own, on global-route estimates and
on the routed database with the flow's extraction, before any ECO.

Causes and fixes
----------------

**M6 pins of mirrored copies.** The top mirrors ``u_slice1`` and
``u_slice0`` about x and narrows its horizontal channel to 11.976 um so
that M4 stays on track. M6 then lands 24 nm off the top's tracks, and top
run 11's route could not reach those pins cleanly (DRT-0418, about 7,900
markers). Each M6 pin now reaches from 16 nm below its track to 40 nm above
it, which holds a whole wire on the slice's own track and on the track
24 nm above. The derivation, the spacing and the track that each copy uses
are in the slice floorplan notes (section Pins). Placed as in top run 15,
all 415 M6 pins of R6 hold exactly one whole top track in each of the four
copies, where R5's 416 held none in MX and R180. The floorplan check gained
``pins_m6_tracks`` and ``pins_test_control``, and both fail on R5's placed
database::

    FAIL  pins_test_control: 2 ports on the notch_side edge, layers M4 M6, wrong: {scan_en on M6 at (155.328 76.864)} ...
    FAIL  pins_m6_tracks: 0 of 416 M6 pins hold a wire on their track and 0.024 um above it, not: {bist_done at y 2.880 to 2.912} ...

The pin script also took the M6 strap positions from the wrong origin (the
die edge instead of the core edge, 0.27 um apart), so a few R5 pins stood
beside a strap end and pdngen shortened the strap around them. It now
keeps every M6 pin 0.072 um clear of the pairs as pdngen places them.

**Setup from bist_start.** ``bist_start`` clears the BIST sequencer and the
result registers in the same clock. In R5 its pin stood at the foot of the
notch side edge with the result registers beside their own pins, while the
sequencer stood by the lane memories. The wire ran 107 um from the pin to
the port buffer by the sequencer and 108 um back down to the results, which
missed by 18.4 ps after routing. R6 puts the BIST pins at the concave
corner, next to ``clk`` and ``rst_n``. The result registers followed them
(x = 81 to 85 um, y = 87 to 90 um), while the sequencer and the port buffer
stayed by the memories (y = 144 um). The wire still goes up and back, but
over about 65 um each way. The budget is unchanged at 444 ps outside, and
the constraint notes restate the top's part for the longer wire at the top
(322 ps of 444 ps). On the global route estimate at SS::

     1   13.4   43.9   27.0  732.8 v bist_start (in)
    10   10.8   56.3   55.0  787.8 v input1/Y (BUFx2_ASAP7_75t_L)
     2    2.3   22.7   55.7  843.5 v u_bist/_262_/Y (AND2x2_ASAP7_75t_R)
    12   18.6   94.2   50.0  893.5 v u_bist/place3396/Y (BUFx2_ASAP7_75t_L)
     1    0.8   24.4   99.3  992.8 v u_bist/_365_/Y (OA211x2_ASAP7_75t_SL)
                              78.3   slack (MET)

**Slew after the route repairs.** The first try of R6's global route
stage ended with 30 pins over the 320 ps slew limit, at most 338 ps, all on
the BIST select of lane 3's memory inputs (an AND2x4 40 um from its 40
loads). The first repair leaves such a net alone when it is under the
margin, and the timing repairs and incremental routes after it pushed it
over. The second repair now starts with ``repair_design`` on the routed
wires, which put 11 buffers on 6 nets, and the stage ends with no pin over
the limit and the same slack.

**Tree.** R5's tree fixes are all in the flow and ran unchanged. The
placement differs around the notch side edge, so the tree differs too: 5
far sinks moved (18 in R5) and no chain change of branch was left without a
lockup latch. On the route estimates the head gate copies spread further
than in R5. The registers below ``u_head_gate/u_icg_8`` are clocked
34.3 ps before the port registers' mean at SS and those below
``u_icg_2`` 30.4 ps after it, where R5's estimate read by the same script
gave 24.2 ps at most. The limit is 44.4 ps.

**After detailed routing.** The router ended with no violation. On the
routed database with the flow's extraction, every ``bist_start`` path meets
by 71.7 ps at SS and the ``cap_accept`` paths by 15.5 ps. Five other
endpoints miss by up to 13.3 ps (TNS -0.04 ns), on two long wires that
lost 25 ps or more from the global route's estimate::

    group_data[100] (output)                                          667.02  680.32  -13.31 (VIOLATED)
    u_group_fifo/g_entry[0].u_gate/u_icg_12/ENA (ICGx2_ASAP7_75t_SL)  961.22  971.23  -10.01 (VIOLATED)

``u_group_fifo/group_data[100]`` drives its wire to the pin with the QN of
an SDFHx1 and an INVx1 (209 and 230 ps of slew on 16 and 17 fF), and the
``group_ready`` fan-out to the enables of entry 0's gate copies crosses a
BUFx12f with 42 fF (120 ps on the next stage). Both are sizing and
buffering of the kind that the ECO's repair did on R5.

Results
-------

R5 and R6 from the flow's own extraction of the routed database, before
any ECO, in func mode. Port skew and clock slew are read with sign-off's
clock arrival procedure on that SPEF, as for R5. The slew is the highest at
a register's clock pin, as R5's figure was read. The lane memories' clock
pins reach 56.8 ps at TT in R6 and 57.3 ps in R5.

.. list-table::
   :header-rows: 1

   * - Item
     - R5, detailed route
     - R6, detailed route
   * - setup at SS
     - -18.4 ps, 7 endpoints (``bist_start``), TNS -0.09 ns
     - -13.3 ps, 5 endpoints (``group_data[100]``, ``group_ready``), TNS
       -0.04 ns
   * - ``bist_start`` paths at SS
     - -18.4 ps (+15.5 ps on the route estimate)
     - +71.7 ps (+78.3 ps on the route estimate)
   * - hold at FF, func
     - +7.3 ps
     - +3.4 ps
   * - port register furthest from the mean, SS / TT / FF
     - -20.9 / -18.1 / -16.4 ps
     - +31.2 / -23.8 / -19.8 ps (limit 44.4)
   * - highest register clock pin slew, TT / SS
     - 38.6 / 44.7 ps
     - 41.8 / 45.3 ps (limit 60 at TT)
   * - utilization over the L
     - 52.8% (6,586 um2 of cells)
     - 52.7% (6,570 um2 of cells)
   * - hold buffers
     - 2,309
     - 2,042
   * - M6 pins holding a top track in MX and R180
     - 0 of 416
     - 415 of 415
   * - router violations by iteration
     - 17,776, 2,914, 2,238, 92, 52, 52, 0
     - 17,622, 3,232, 2,520, 98, 53, 53, 1, 0
   * - chains and floorplan checks on the routed database
     - three branch changes without a lockup
     - pass

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Time
   * - synthesis
     - 1 min
   * - floorplan to detailed placement
     - 3 min
   * - clock tree and repair
     - 1.5 min
   * - global route and two repairs
     - 7.5 min
   * - detailed route (0 violations after 8 passes)
     - 1 h 32 min, 21.4 GB at the peak, in the last stubborn-tiles pass

ECO, final database and sign-off
-------------------------------

Two attempts at the ECO's routed repair stopped on R6 at once:

- The committed stage (extraction in a session of its own, every guide
  kept) stopped in its first ``repair_design``, under the incremental
  global route, on a net whose guides the detailed router had cut short::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_group_fifo/_18740_/Y' and net 'u_group_fifo/_10984_' at grid
    (75525, 154185): found route to 1 pins, expected 3

- With placement estimates for the changed nets it stopped the same way
  in the router's own update (``GRT-0703 No segment was found in the
  routing that connects to the pin position``).

The stage now swaps cells to a faster threshold flavour first, which keeps
footprints and pin shapes, so no wire changes. ``repair_timing -sequence
vt_swap`` swapped 3 cells on the setup paths and one driver went to SLVT
for the slew misses. A swap made in the stage's own session either stops
it in the global router's callback (signal 11 in
``grt::GlobalRouter::addDirtyNet``, outside an incremental route) or
removes the swapped cells' wires (five nets, inside one), so the stage
chooses the swaps there and applies them to the routed database in a
session with no router. The stage printed::

    ECO: 4 cells swapped to another threshold, setup -3.4 ps, hold 4.7 ps, 0 slew or capacitance misses
    ECO: swaps only as asked, NOT CLOSED: setup -3.4 ps, hold 4.7 ps, 0 slew or capacitance misses left
    ECO: 4 threshold swaps applied to the routed database, 0 nets routed again, 0 wires changed, router not run

The routed repair would then have to size or buffer the last paths, and
it does not run on R6, so the back end ends after the swaps
(``SLICE_ECO_SWAPS_ONLY``, on by default until it does).

``signoff run`` in all five modes ran twice: on the routed database
without the swaps (written with ``SLICE_FINAL_INPUT``, 20 min 33 s), and on
the final database after the swaps (19 min 37 s, ``build/signoff/denc_slice``,
6 jobs). The second gives SIGNOFF FAIL with 27 checks passed, slack open
and electrical failing only because its pending row had nothing left
under it (the row is removed)::

    FAIL  electrical   31 of 32 items passed   (only: the pending row has nothing under it)
    OPEN  slack        86 of 90 items passed
    PASS  clocks       25 of 25 items passed
    PASS  record       23 of 23 items passed

.. list-table::
   :header-rows: 1

   * - Item
     - R4, final
     - R6, routed, no swaps
     - R6, final, after the swaps
   * - setup at SS
     - -11.1 ps, 42 endpoints
     - -13.3 ps, 5 endpoints (``group_data[100]`` output, ``group_ready``
       to entry 0's gate enables)
     - -4.6 ps, 2 endpoints (``group_ready`` to
       ``u_group_fifo/g_entry[0].u_gate/u_icg_12/ENA``)
   * - ``bist_start`` paths at SS
     - -11.1 ps
     - met
     - met
   * - hold at FF
     - +7.3 ps
     - +3.4 ps
     - +3.4 ps
   * - clocks (port skew, clock pin slew)
     - fail (55.1 ps, 62.4 ps)
     - pass
     - pass
   * - slew at SS
     - pass
     - 3 pins over (327.8 ps, limit 320)
     - pass
   * - lvs, drc, grid, routing, ir, macros, placement
     - pass
     - pass
     - pass
   * - cell area, power (sign-off)
     - 6,735.4 um2, 78.9 mW
     - 6,485.6 um2, 77.7 mW
     - 6,485.6 um2, 77.7 mW

The project's own checks on R6's final database (``build/own_checks_r6``)
all pass: 52.7% over the L (6,570 um2 of cells), SLVT 13.0%, chains of 325
to 326 flops within 0.31% with 206 lockup latches, 415 of 415 M6 pins on a
top track in every orientation, and a scan-shift drop of 0.19% on VDD and
0.15% on VSS at 22.70 mW.

Open
----

- The ECO's routed repair must work on this routed database before R6 can
  sign off: it has to avoid the router's cut guides, for example by a
  fresh global route before it. Two endpoints miss by 4.6 ps, which a
  resized driver or one buffer would close.
- Hold at FF is +3.4 ps, below the 4 to 6 ps that flat timing at the top
  can take from a block (closing notes), so the ECO should also lift it.
- Port skew at SS is within its limit but 10 ps worse than R5's, because the
  head register's gate copies spread further (``u_head_gate/u_icg_2`` late,
  ``u_icg_8`` early). The tree stage balances gate copies only by moving
  far sinks.
- The scan hand-off and the netlist simulations have not run on R6's final
  database.

Slice run R5, to detailed route
===============================

Run R5 keeps R4's floorplan, placement and chains (the placed database is
the same cell for cell) and changes the clock tree, the repair after
global route, the ECO stage and the minimum delay on ``scan_in``. It was
built in a folder of its own (``build/slice_r5``) with ``SLICE_THREADS=6``
from R4's synthesized netlist, since the RTL and the synthesis settings
are unchanged. It reached a clean detailed route. The ECO stage did not
finish (see below), so R5 has no final database, GDS or sign-off run, and
R4 stays the slice in ``build/denc_slice``. The figures for R5 below are
the flow's own, on the routed database with extracted wires, before any
ECO.

Causes and fixes
----------------

**Setup from bist_start and cap_accept.** Every stage read the SDC before
its wires were estimated or extracted, so ``at_mean_arrival`` took the
reference register from timing without wires. In R4's ECO stage that
register was clocked 18 ps ahead of sign-off's at SS. The stage read
+6.9 ps on these paths where sign-off read -11.1 ps, and repaired nothing
there. Read again on R4's final database with its wires, the flow gives
-10.3 ps. Each stage now reads the SDC once its wires are known, and then
the parasitics again. R5's global route showed the miss before repair
(-21.6 ps). In a first global route the repair timed the nets it changed
on straight estimates across the notch, and the ``cap_accept`` fan-out to
the lanes' ``read_address`` ended at -2.7 ps once routed round the notch,
so the stage now repairs a second time on the routed wires. It ended at
+15.5 ps. After detailed routing the ``cap_accept`` paths meet by 1.8 ps,
but ``bist_start`` to ``u_bist/bist_fail_address`` misses by 18.4 ps at
SS. The global route had priced it at +15.5 ps. The routed wires from the
``bist_start`` pin to its buffer and from ``u_bist/place3399`` to the
seven address registers take 70 and 75 ps (slews of 172 and 225 ps)::

     1   27.5   75.3   69.6  759.3 v bist_start (in)
               172.4    0.0  759.3 v input1/A (BUFx4f_ASAP7_75t_SL)
    11   30.9   37.7   32.1  893.8 v u_bist/place3399/Y (BUFx6f_ASAP7_75t_L)
               224.7   74.6  968.4 v u_bist/_365_/C (OA211x2_ASAP7_75t_SL)
                             -18.4   slack (VIOLATED)

The ECO's repair (nine buffers on eight nets over the slew limit, then
one Vt swap and seven pin swaps on these paths) reached +5.5 ps, but its
route did not finish. No port
budget moved.

**Port register skew and clock slew.** The tree builder clusters sinks by
distance and ignores the notch. ``u_group_fifo/group_data[99]`` and
``u_compactor/frame_data[131]`` hung on leaf buffers on the other arm, 34
and 28 um of wire round the concave corner, and they were R4's pins over
the limits. The gate copy ``u_head_gate/u_icg_1`` hung 48 um from its own
leaf, and its 49 port registers were 31 ps behind the mean on the first
global route of R5. The tree stage now moves a sink that lies more than
20 um from its leaf to the nearest leaf with the same clock: a register to
any leaf of the free tree or below a copy of its gate (the copies share
their inputs), a gate copy to another leaf that clocks gate copies. R5
moved 18 sinks, 7 of them gate copies.

Two of those moves put head register flops on another copy than their
chain neighbours, and the chains check found three branch changes without
a lockup (``group_data[96]``, ``[64]`` and ``[99]``). The ECO stage now
puts such a flop back on the nearest leaf of the copy in front of it. It
did so in R5's ECO, which did not finish, so the routed database still
has the three changes.

**Utilization.** From placement to the final database R4 grew by 699 um2:
441 um2 of tree (1,465 buffers and 905 dummy loads) and 236 um2 of hold
buffers (3,237). Most of the tree lay below the 176 gate copies, where the
tree builder put a BUFx12f at every level of a tree of about 40 registers
(793 of them, 208 um2). R5 builds the tree without dummy loads, which gave
the same spread of arrivals in a trial on placement estimates, and makes a
buffer below a gate copy a BUFx6f where it drives at most 10 pins within
25 um (494 buffers). 1,547 of R4's hold buffers came from the global route
stage's 15 ps hold margin, which is now 10 ps as after the tree, since the
ECO repairs on the routed database. The scan input delay adds 273.

**Scan input hold at the top.** ``scan_in`` has a minimum delay of -120 ps
in the slice's SDC, derived in doc/constraints.rst (Scan input hold), so
the slice's own hold repair puts 8 to 14 buffers on each scan input. The
FF view written from R5's routed database asks at most -37.3 ps of hold
at a ``scan_in`` pin (``scan_in[11]``), where R4's asked 86.5 ps. With top
run 11's tree (data at 245.5 ps, slice pin at 173.3 ps, 8 ps uncertainty)
that is 101.5 ps of hold slack at the top, against -22.2 ps.

**ECO.** R4's ECO removed every signal wire and routed the slice again (1 h
39 min). The ECO stage now removes only the wires of the nets whose pins
changed and of the signal nets of the cells beside a changed cell in its
row, routes them on the routed database, and routes again the nets that a
DRT-1231 names. On R5 it touched 68 nets. The first attempt kept the
global router's guides on every net, so the router routed every net again
over the kept wires, and it was stopped at 731,258 violations 30% through
its first pass. With guides only on the 68 nets, track assignment took
1,724 wires and the first pass had no violation at 20%, but the router
had grown to 18 GB beside the top's detailed route (about 26 GB), with
1.7 GB of the machine left, and it was stopped to keep both runs alive.

Results
-------

R4 from its sign-off run, R5 from the flow's own extraction of the routed
database before the ECO (func mode for timing).

.. list-table::
   :header-rows: 1

   * - Item
     - R4, final
     - R5, detailed route
   * - setup at SS
     - -11.1 ps, 42 endpoints (``bist_start``, ``cap_accept``)
     - -18.4 ps, 7 endpoints (``bist_start`` only), TNS -0.09 ns
   * - hold at FF, func and shift
     - +7.3 ps
     - +7.3 ps
   * - port register furthest from the mean, SS / TT / FF
     - +55.1 / +48.0 / +45.3 ps (limit 44.4)
     - -20.9 / -18.1 / -16.4 ps
   * - highest clock pin slew at TT
     - 62.4 ps (limit 60)
     - 38.6 ps (44.7 ps at SS)
   * - utilization over the L
     - 54.2% (6,819 um2 of cells)
     - 52.8% (6,586 um2 of cells)
   * - clock tree cells
     - 1,479 buffers, 905 dummy loads, 441 um2
     - 1,478 buffers, no dummy load, 285 um2
   * - hold buffers
     - 3,237, 236 um2
     - 2,309, 168 um2
   * - worst ``scan_in`` hold asked at the pin, FF view
     - 86.5 ps (-22.2 ps at the top, run 11)
     - -37.3 ps (+101.5 ps at the top with run 11's tree)
   * - chains check
     - pass
     - three branch changes without a lockup
   * - router violations
     - 0
     - 0
   * - abstract (LEF) written for the top
     - R4's
     - the same, byte for byte

Port skew and slew for R5 are read with sign-off's own clock arrival
procedure on the flow's SPEF. The own floorplan check on the routed
database passes everything but the chains.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads)
   * - floorplan to detailed placement
     - 4 min
   * - clock tree and repair
     - 1.5 min
   * - global route and two repairs
     - 7.5 min
   * - detailed route (0 violations after 7 passes)
     - 1 h 46 min, 30.0 GB at the peak, in the last pass
   * - ECO, first attempt (guides on every net)
     - stopped after 10 min
   * - ECO, second attempt (guides on 68 nets)
     - stopped after 9 min
   * - ECO, third attempt (the second one's script, 5 threads, beside the top's detailed route)
     - stopped after 13 min: 0 violations at 20% of the first pass, then
       1,174,105 at 60%

Open
----

- The ECO has to run on R5's routed database (``make slice-gds
  SLICE_BUILD=build/slice_r5``). A third attempt had the room, but its
  first pass rose to 1,174,105 violations at 60%, so the router was again
  routing nets that kept their wires as if they had none, now outside the
  part that the second attempt reached. The ECO's route is not fixed. Its
  repair gave +5.5 ps on the ``bist_start`` paths, and its chain pass
  puts the three flops back. Until then R5 has no final database, GDS,
  sign-off run, own checks on a final database or scan hand-off, and was
  not put in R4's place.
- The detailed route alone took 1 h 46 min at 6 threads, so the two hours
  from an empty folder to GDS are not reached even with a short ECO.
- The ``bist_start`` wires grew 34 ps from the global route's estimate to
  the extracted route. The ECO repairs them, but the flow should catch
  them earlier.
- The tree stage should keep chain neighbours on one gate copy when it
  moves a far sink. It moves them across copies, and the ECO moves them
  back.
- The top reads R4's views. It needs views from a final R5 before its
  ``scan_in`` hold gains anything.

Slice sign-off, run R4
======================

Run R4 is the slice that the top now reads: capture pins on M3 alone,
exit lockup latches on the clock root, the group FIFO gates split before
the chains are stitched, scan port buffers, and the ECO stage on the
routed database. It was built from an empty build folder with ``make
slice-gds`` (``SLICE_THREADS=10``); the final stage was run twice more
after the netlist faults below. Run R3, the first with these changes but
the exit lockups on their gate copies, reached GDS in the previous pass;
its build folder was lost with the machine, and the one figure kept from
it is its final setup miss of 100.2 ps on ``scan_lockup_0_7`` to
``scan_out[0]`` (review row 45).

.. image:: denc_slice_final.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - synthesis to detailed placement
     - 5 min
     - +3.9
     - +11.1 (SS, ideal clocks)
     - 32 chains of 325 to 326 flops, 175 lockups at branch changes and 32 at exits
   * - clock tree and repair
     - 2 min
     - +7.6
     - +8.9
     - 1,706 hold buffers
   * - global route and repair
     - 7 min
     - -3.4
     - +2.4
     - 718 hold buffers, 0 overflow
   * - detailed route
     - 1 h 30 min
     -
     -
     - 0 violations
   * - ECO (extracted, then every wire routed again)
     - 1 h 39 min
     - -9.2 before, +6.9 after repair
     - +2.7 before
     - 17 lockups clocked again, 23 cells, 89 nets touched, 0 violations
   * - sign-off (``signoff run -j 6 --record``)
     - 22 min 30 s
     - -11.1
     - +7.3
     - see below

Result
------

``SIGNOFF FAIL denc_slice``: 22 checks pass, ``slack`` is open under its
pending row, and ``clocks`` fails. ``routing``, ``lvs``, ``electrical``
and ``record`` failed only because their pending rows from run R2 had
nothing left under them, and the rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, design, bench, coverage, mutants
     - pass (lines 249 of 249, branches 79 of 79; mutants 27 of 30 and 18 of 20)
   * - structure, equiv, gatesim, rtl, crossings, size
     - pass on the final netlist
   * - placement, macros, grid, drc, routing, lvs, corners, parasitics
     - pass (drc: 258 rules, no marker)
   * - power, ir
     - pass, 78.92 mW on ``allchange``, drop 0.79% (VDD) and 0.53% (VSS)
   * - electrical
     - pass, worst slew 299.9 ps at SS against 320
   * - sdc, constrained, exceptions
     - pass
   * - slack
     - open: setup -11.1 ps at SS in func, capture, mbist and tap (42
       endpoints, 279 ps in all), from ``bist_start`` to
       ``u_bist/bist_fail_address`` and from ``cap_accept`` to the lanes'
       ``read_address``; every hold passes, shift too (+7.3 ps at FF)
   * - clocks
     - fail: ``u_group_fifo/group_data[99]`` is clocked 55.1 ps after the
       port registers' mean at SS (limit 44.4 ps), and one clock pin has
       62.4 ps of slew at TT (limit 60)
   * - record
     - written to runs/signoff.csv by this run

``scan_out`` now meets setup at speed by 41.6 ps (``scan_lockup_22_13`` to
``scan_out[22]``). Shift hold closes at FF on the tree built for
1.125 GHz.

The first sign-off of this database failed ``structure``: 32 loops through
the exit lockups, 64 nets with two drivers and 32 undriven hold buffer
inputs. The scan port buffers had left each scan port on a net named
``scan_in_N_port`` and the port's own name on the net behind the buffer,
and the Verilog writer joins a port only to the net of its own name. The
final stages of both levels now rename such nets (64 on this slice), and
the run above is on the corrected netlist.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``scripts/check_vt_mix.tcl``)
     - pass, 12.8% of 36,983 cells (limit 28%)
   * - utilization over the L (``scripts/check_floorplan.tcl``)
     - fail, 54.2% against the final window of 50% to 54%
   * - chains
     - pass: 32 chains of 325 to 326 flops (spread 0.31%), 207 lockups, all
       175 branch changes and all 32 exits through one, no chain ends on a
       synchronizer
   * - channels, notch, pins, macros
     - pass
   * - scan-shift static drop at 50% toggle (``scripts/ir_shift.tcl``)
     - pass, 0.22% (VDD) and 0.15% (VSS) against 1.0%

Slice sign-off, run R1
======================

Run R1 is the first slice taken through the clock tree, routing, GDS and
the whole ``signoff run`` in all five modes. Its database is the first
detailed route of the back-end stages (``make slice-route``), made before
the chains were stitched, so every scan flop still has SI tied to its own
QN. ``flow/denc_slice/final.tcl``, with the net renaming described below,
wrote the final database, netlist, DEF and SPEF from it, and ``make
slice-gds`` merged the GDS. Sign-off ran with 6 jobs in 26 min 53 s.

.. image:: denc_slice_final.png

Result
------

``SIGNOFF FAIL denc_slice``: 22 checks pass, 6 fail, and 6 have nothing to
judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, design, bench, coverage, mutants
     - pass (lines and branches 100%, mutants 90% and 90%)
   * - gatesim, equiv, rtl, crossings, size
     - pass on the final netlist
   * - placement, macros, grid, drc, corners, parasitics
     - pass (drc 0 violations)
   * - power, ir
     - pass, 78.7 mW on the ``allchange`` workload, 0.79% static drop
   * - clocks, sdc, constrained, exceptions
     - pass, skew 59 ps, latency 226 ps at SS
   * - slack
     - fail, -27.0 ps setup at SS, see below
   * - electrical
     - fail, 10 pins over the 320 ps slew limit at SS, 4 at FF
   * - routing, lvs
     - fail, 9 shorts at the capture pins next to lane 7
   * - structure
     - fail, the chains are not stitched in this database
   * - record
     - fail, no row in runs/signoff.csv yet

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - func, capture, mbist, tap
     - -27.0
     - +41.2
     - +74.7
     - +20.7
     - +1.1
   * - shift
     - +1,426
     - +1,604
     - +1,710
     - +20.7
     - +1.1

Shift hold closes at FF on the tree built for 1.125 GHz.

Causes
------

- The first attempt at this run could not read the final netlist at all.
  176 nets had the names of instances (the memory clock branch and the
  nets of the split clock gates), which Yosys refuses, so gatesim, equiv,
  rtl, structure, crossings, power and ir stopped, and those nets had no
  parasitics. The final stage now renames any such net, and the clock-tree
  procs no longer make them.
- The capture pins ``cap_data[482]`` to ``[502]`` sit on the inner bottom
  edge between x = 146.9 and 152.3 um, under lane 7's memory, whose VSS
  rail and obstruction they cross::

      VSS to cap_data[484] on M4 at 147.564 0.096 um
      cap_data[482] and inst:g_lane[7].u_lane/u_memory/u_macro at 146.945 0.117 um

  The pin script must end the capture pins west of the east stack. That
  changes the floorplan, so it waits for the next full slice run.
- The setup miss is the BIST start input into the fail-address register
  (21 endpoints). The port has 533 ps of the top's budget, and the path
  in the slice is a few gates and a long wire. The route stage now repairs
  with 15 ps of setup margin and 15 ps of slew margin, which had not run
  when this database was made.
- The 10 slew pins are repeaters and gates in the compactor and the
  group FIFO's clock-gate enables after routing.

Run R2, the stitched slice
--------------------------

Run R2 is the slice with its chains stitched after global placement,
built from synthesis with ``make slice-gds`` on 4 threads (detailed route
3 h 25 min, 15 GB) and signed off with 8 jobs in 16 min.
``SIGNOFF FAIL denc_slice``: 22 checks pass, and ``structure`` now passes
on its own items (43 lockup latches listed), so its only failure is the
pending row for the unstitched R1, which is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - R1
     - R2
   * - gatesim, equiv, rtl, crossings, drc, power, ir, clocks, sdc
     - pass
     - pass (power 78.8 mW)
   * - structure
     - fail, chains not stitched
     - pass
   * - setup at SS, func, capture, mbist, tap
     - -27.0 ps, 21 endpoints
     - -28.7 ps, 12 endpoints
   * - hold at FF, every mode
     - +1.1 ps
     - -4.9 ps, 19 endpoints (compactor to group FIFO)
   * - slew
     - 10 pins at SS
     - 71 pins at SS, 95 at FF, worst at the split clock gates' SE pins
   * - port buffers
     - pass
     - 35 scan ports reach a flop or latch directly
   * - routing, lvs
     - 9 shorts at the capture pins under lane 7
     - the same
   * - record
     - no row
     - no row

The stitching runs after ``buffer_ports``, so the scan ports it wires to a
chain's first flop or exit latch lose their port buffer. The split clock
gates of the group FIFO come after the stitching too, and the final
slice's chains cross 900 gate copies with 11 lockups, which the project's
chain check reports (the copies share one root and one enable). Scan shift
through the 32 chains of the routed R2 netlist passes (2,091 bits), and so
does the top's 176-chain shift with R2 in every slice (runs/sim.rst). The
own checks on R2 give SLVT 13.4%, 53.5% over the L and a scan-shift drop
of 0.22% (VDD) and 0.15% (VSS). The hand-off chain file is written from
R2's final database.

Not run
-------

The top has no routed database, so flat timing across the hierarchy and
the top's sign-off have not run, and the slice's figures are not recorded
in runs/signoff.csv while it still has misses.

R7e rebuilt from an empty build folder
--------------------------------------

The build cache was lost with a change of machine, and the slice was made
again from the committed files: ``make slice-gds slice-scan-handoff
SLICE_THREADS=8`` (synthesis to the ECO stage and GDS in about 2 h 35 min,
the detailed route's pin access and first passes the longest part), then
``signoff run --only parasitics`` and the whole sign-off. The rebuilt
database signs off as R7e did, with the same figures::

    SIGNOFF PASS denc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.013127 hold_slack_ns=0.007181 power_mw=77.746 synth_cells=30017

Its registers' mean clock arrival at SS on sign-off's parasitics is 220.7
ps, as before. The scan hand-off files differ only in the database's
checksum. The first sign-off run failed ``record`` alone, because the
bench's new ``latency_full_group_clocks`` figure was not in
runs/signoff.csv; the run with ``--record`` (``-j 4``, beside the top's
tree) added it and passed.

R7e rebuilt on a new machine
----------------------------

The build folder was lost again with the next change of machine. ``make
slice-gds slice-scan-handoff SLICE_THREADS=8`` made the slice again from
the committed files in 4 h 39 min (beside a CI run and the top's
placement; the ECO stage alone 5,742 s), with the ECO's figures as R7e's
(runs/denc_route.rst, Run 28). ``signoff run --only parasitics`` (``-j 6``)
took about 5 minutes, and the whole sign-off (``-j 6``, beside the top's
tree on 8 threads) 36 min 52 s at 7.9 GB::

    SIGNOFF PASS denc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.013127 hold_slack_ns=0.007181 power_mw=77.746 synth_cells=30017

The registers' mean clock arrival in the top's views is 220.7 ps at SS
and 135.8 ps at FF, each view written in a session of its own, as
before. The scan hand-off files differ only in the database's checksum.
