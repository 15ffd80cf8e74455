Flat timing across the hierarchy
================================

``scripts/flat_timing.tcl`` (``make own-flat-timing``) reads both final
netlists as sign-off wrote them (``layout/final.v``), links the slice's
netlist into all four copies, joins the two levels' sign-off SPEF at the
slice pins (``scripts/stitch_spef.py``), and times the whole design in
each mode at SS and FF with the top's mode constraints. It reports the
worst paths of the whole design and the worst paths that pass a slice pin.

make own-flat-timing on slice R7e and top run 28
------------------------------------------------

``make own-flat-timing OWN_THREADS=4`` ran in full on
``build/signoff/denc_slice`` (R7e) and ``build/signoff/denc`` (run 28's
final database with no ECO, 7,081 router markers): ten sessions one
after the other, four threads each, 14:40 to 15:19 UTC (39 min). In every
session the SPEF join passed (5,132 slice pins joined on 5,057 top nets;
``test_mode`` has no wire inside the slice) and the annotation check
passed (0 drivers without parasitics, 0 partly without). The budgets count
from the registers that the top's sign-off chose
(``u_tx_output/skid_data[320]`` at SS, ``u_readout/beat_data_n[104]`` at
FF). The target fails, as it must while the top misses timing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, whole design (ps)
     - Hold, whole design (ps)
     - Setup through a slice pin (ps)
     - Hold through a slice pin (ps)
   * - func, capture, mbist, tap
     - SS
     - -218.2
     - +19.2
     - -47.2
     - +50.8
   * - func, capture, mbist, tap
     - FF
     - +52.4
     - -6.1
     - +84.7
     - -2.1
   * - shift
     - SS
     - +146.7
     - +19.2
     - +231.4
     - +50.8
   * - shift
     - FF
     - +223.1
     - -6.1
     - +485.3
     - -2.1

The whole design reads as the top's sign-off of the same database does:
setup -218.2 ps at SS on ``cap_data[732]`` and hold -6.1 ps at FF. Through
a slice pin, setup at SS is -47.2 ps on ``u_tx_arbiter/group_ready[0]``
into the enable of ``u_slice0``'s head FIFO clock gate ``u_icg_8`` (run 22:
-58.2 ps on the same kind of path into ``u_slice3``), and hold at FF is
-2.1 ps from ``u_capture/s0_data[795]`` into
``u_slice1/g_lane[4].u_lane/s1_word[27]``, a path that the top's sign-off
times against the slice view and passes.

make own-flat-timing on slice R7e and top run 22
------------------------------------------------

``make own-flat-timing`` ran in full on ``build/signoff/denc_slice`` (R7e)
and ``build/signoff/denc`` (run 22's final database, 5,564 router markers),
whose reports name the databases as they stand: ten sessions one after
the other, two threads each (commit ``dbb163a``; 23 min 21 s in all, 3.2 GB at most). The target fails,
as it must while the top misses timing.

In every session the SPEF join passed (5,132 slice pins joined on 5,048
of the top's nets; ``test_mode`` has no wire inside the slice) and the
annotation check passed: 0 drivers without parasitics and 0 partly
without (1,702 dummy clock loads of the tree drive nothing).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, whole design (ps)
     - Hold, whole design (ps)
     - Setup through a slice pin (ps)
     - Hold through a slice pin (ps)
   * - func, capture, mbist, tap
     - SS
     - -178.4
     - -71.2
     - -58.2
     - +10.7
   * - func, capture, mbist, tap
     - FF
     - +69.3
     - -65.9
     - +138.7
     - +16.9
   * - shift
     - SS
     - +158.5
     - -71.2
     - +318.3
     - +10.7
   * - shift
     - FF
     - +231.3
     - -65.9
     - +522.9
     - +16.9

Every session fails on the whole design's hold (the capture inputs, as
in the top's sign-off), and the at-speed sessions at SS on setup too.

Against the top's own sign-off run of the same database, the whole
design reads the same: setup -178.4 ps at SS (``u_rx_buffer/head_mask``
into ``u_config/compare_mask``) and hold -71.2 ps at SS and -65.9 ps at FF
on the capture inputs. Through a slice pin:

- setup at SS: ``u_tx_arbiter/group_ready[3]`` into the enable of the
  head FIFO's clock gate ``u_icg_8`` in ``u_slice3``, -58.2 ps. The top's
  sign-off reads the same path at -46.3 ps against the slice view's setup
  arc (one of its 541 failing endpoints), so the levels miss it too, by
  11.9 ps less. The top's register is clocked at 661.1 ps and the slice's
  clock gate at 334.8 ps, 170 ps ahead of the slice's registers, as the
  slice's constraints allow for (group_ready has 340 ps outside the
  slice); the top's part of the path then takes 289 ps from its own clock,
  which is inside the budget, but the top clocks its registers about 120
  ps after the slices' at SS (below).
- hold at SS and FF: ``u_slice0``'s ``cap_ready`` register into
  ``u_capture/cap_ready_q``, +10.7 ps and +16.9 ps. The top's sign-off
  reads it at +25.2 ps at SS, 14.5 ps better than flat.

Clock arrival by level
----------------------

Mean late clock arrival of the registers of each level in the flat run at
SS and FF (run 22 with R7e, joined SPEF, func):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers (14,969)
     - Slices' registers (10,437 a copy)
     - Slice pins (the top's tap buffer output, late)
   * - SS
     - 627.1 ps
     - 489.5 to 516.1 ps
     - 193.7 to 196.4 ps
   * - FF
     - 375.4 ps
     - 316.7 to 341.3 ps
     - 121.5 to 122.6 ps

So at SS the top's registers are clocked about 110 to 140 ps after the
slices', and at FF about 35 to 60 ps after. The top's tree stage had
placed the slices 57 ps ahead at SS and 16 ps behind at FF, on placement
estimates and with the slice's insertion taken from the model's
``max_clock_tree_path`` (264.5 ps at SS, 159.3 ps at FF). That figure is
the latest register. The slice registers' mean arrival from the clk port,
which the slice's port budgets count from, is 220.7 ps at SS and 135.8 ps
at FF (late, sign-off's parasitics of R7e), so the tree put the slices
about 44 ps (SS) and 24 ps (FF) earlier than it reported. The rest is the
route: on run 22's final database, with sign-off's parasitics in place of
the placement estimates, the top registers' mean came 7.8% later at SS
(627.1 against 581.6 ps) and 7.7% later at FF (363.5 against 337.6 ps),
while the slice pins, which the estimates load with the view's whole pin
capacitance, came 0.9% earlier at SS (257.6 against 259.9 ps) and 6.9%
earlier at FF (180.8 against 194.1 ps) (``build/clk_calib``, a scratch
session on ``top_r22/final.odb``).

The derivation is fixed in the flow, not in a budget (design review row
83): the slice views' sessions write the registers' mean clock arrival
beside each model (``denc_slice_CORNER_clock.txt``), the tree balances
the slice pins with it, and it weighs pins and registers with the route
factors measured above (``clock_route_factor`` and
``slice_pin_route_factor`` in ``flow/denc/settings.tcl``). Runs 24 and
24b (runs/denc_route.rst) are the first trees built so.

Faults found in the first runs
------------------------------

The first flat runs (a scratch copy of the script on the same two
sign-off folders, ten sessions) read hold through a slice pin at -140.0 ps
at SS and -102.4 ps at FF, with the top's registers clocked about 270 ps
after the slices'. Two faults of the script made most of that:

- The timer keeps one parasitic network a net, the top-level one. Read
  as they are, the top's SPEF held each net that crosses a slice pin up
  to the pin and the slice's SPEF held it from the port, so 5,045 drivers
  were only partly annotated: the top's 33 fF, 44 ps wire to each slice
  clock pin was left out, and so were the slices' pieces of every port
  net. ``scripts/stitch_spef.py`` now joins the two pieces into one
  network (``make check-stitch`` runs it on small files, where a slice pin
  that the slice does not have and a capacitor on neither node must
  fail).
- The top's mode constraints count every port budget from the register
  nearest the registers' mean (sign-off's ``at_mean_arrival``). Over the
  flat design that mean takes in the slices' 41,748 registers too, and
  the chosen register was clocked 80.8 ps earlier at SS (466.2 against
  547.0 ps, early arrival, in the flat run), so the capture inputs' hold
  read -152.1 ps where the top's sign-off reads -71.2 ps. The script now names the register that the
  top's sign-off chose (from the constraints that sign-off wrote at that
  corner), and ``sdc/denc/flow.sdc`` takes it where it is given. Read
  whole, the constraints that sign-off wrote lose what makes the path
  delays between ``clk`` and ``tck`` datapath-only (a -1,039 ps setup
  miss in the first try), so they are read for the register's name only.

What was not checked
--------------------

- Sign-off writes the same SPEF at SS, TT and FF (one extraction), so the
  flat run, like sign-off, has no corner on the wires.
- The top's database still has 5,564 router markers, so its SPEF is that
  of an unfinished route.
- The slice's lane memories have a typical view only; the flat run gives
  them the slice's derate of 0.90 and 1.10, as the slice's constraints do.
