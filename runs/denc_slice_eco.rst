Slice ECO on the routed database
================================

The ECO stage (``flow/denc_slice/eco.tcl``) repairs what extraction of the
routed slice shows: slew and capacitance, setup at SS and hold at FF, and
the chain flops that the tree put on another gate copy than their chain
neighbours. New and resized cells are legalized with every other cell
locked. Only the nets whose pins changed or whose cells are new, moved or
resized lose their wires. The router then makes one incremental pass,
which routes those nets and reads every other net as routed, followed by
its repair passes, which work only where markers are.

Run R5's ECO never completed in three attempts. In each, the router's
first pass was clean for its first fifth and then rose to hundreds of
thousands of violations. We ran the new stage on a copy of R5's routed
database in ``build/eco_trial`` with 4 threads, beside slice run R6's
detailed route.

Why R5's ECO failed
-------------------

The stage extracted the routed database in the same session that later
routed it. ``extract_parasitics`` orders the wiring of every net in the
database it runs on and drops the router's patch shapes on the way. We
counted R5's routed database and its DEF before and after an extraction,
with nothing else done:

.. list-table::
   :header-rows: 1

   * - R5's routed database
     - before extraction
     - after extraction
   * - patch rectangles (``RECT`` in the DEF)
     - 69,264
     - 0
   * - wire entries (``dbWire count``, all nets)
     - 2,201,445
     - 416,103
   * - via references in the DEF
     - 474,732
     - 474,732

The router read every kept net as routed, as intended, and left it alone
in its first pass. Each of those nets had lost its patches and had its wire
ends rebuilt, and the markers rose as each quarter of the workers
finished::

    Completing 20% with 0 violations.
    Completing 30% with 731258 violations.       (first attempt)
    Completing 60% with 1174105 violations.      (third attempt)

The guides were not the cause. The first attempt kept the global router's
guides on every net and the third only on the 68 touched nets, and both
reached the same count at 30% (731,258 and 731,264). The same first pass on
an untouched copy of the database, with every guide and no extraction, had
224 violations at 30%.

The trials showed two more faults of the old stage:

- ``global_route -end_incremental`` removes the wires of the nets that the
  repair made dirty, including both nets of a cell that only changed its
  threshold voltage. The stage found no wire left to remove on any touched
  net (``wires of 0 nets removed``). R5's ``wires of 36 nets removed``
  were all nets of row neighbours, which the stage had added itself.
- The second and third attempts cleared the guides of every kept net. The
  router never rips up a net without guides, so it could not have moved a
  kept net away from a marker.

Removing the fillers and placing them again around the new cells does no
harm. On the untouched database it gives the same 52,112 fillers, each
with the same master, place and orientation.

Changes
-------

- The stage starts a second ``openroad`` session that extracts the routed
  database and writes ``eco_before.spef``. The stage itself only reads that
  SPEF, and extracts in its own session only after ``11_eco.odb`` has been
  written.
- Every net keeps its guides.
- The nets of row neighbours are no longer routed again.
- Before the route, the stage compares every kept net's wiring (entry count
  and length) with the database as read and stops if one has changed. It
  did so in the second trial on the two nets of the cell whose threshold
  voltage the setup repair changed (``2 nets that keep their wires were
  changed before the route``). Those nets are now routed again.
- The route runs in single steps. Its own schedule would make three
  incremental passes over the whole block, each as long as the first. The
  stage makes one and then runs the router's repair passes (its rows 3 to
  64 without those that rip up every net) until no marker is left.
- The stage reports the nets routed again, the kept nets whose wiring the
  route changed and the violations after each pass. It stops without
  writing ``11_eco.odb`` while a marker is left that is not against an obstruction (R7e).

Trial on R5's routed database
-----------------------------

The repair was the same as in R5's attempts: 9 buffers on 8 nets over the
slew limit, one threshold-voltage swap and seven pin swaps for setup, one
hold buffer, and two flops and one lockup latch put back on the clock of
the flop in front. That made 10 new cells and 32 touched nets. The repair
reported setup at SS going from -18.7 to +5.5 ps and hold at FF from +7.0
to +8.5 ps, with the changed nets timed without wires (EST-0027).

The trial ran an earlier form of the schedule, with 14 repair passes at
the router's costs for its rows 3 to 16. A second trial with the committed
stage repeated the first pass exactly (930 violations, the same count after
each quarter) and was stopped in its first repair pass.

.. list-table::
   :header-rows: 1

   * - Item
     - R5, first attempt
     - R5, third attempt
     - trial 3
   * - nets whose wires were removed
     - 68
     - 68
     - 32
   * - first pass at 30%
     - 731,258
     - 731,264
     - 273
   * - first pass at its end
     - stopped
     - stopped (1,174,105 at 60%)
     - 930
   * - after repair passes 1, 2, 5 and 9
     -
     -
     - 147, 37, 2, 1
   * - violations at the end
     -
     -
     - 1 (passes 12 to 14 skipped by the router)
   * - kept nets whose wiring the route changed
     -
     -
     - 855 (157,182 wire entries)
   * - route (pin access, first pass, repair passes)
     - stopped after 10 min
     - stopped after 13 min
     - 3.5, 27 and 68 min
   * - whole stage
     -
     -
     - 1 h 41 min, 18.8 GB at the peak

The violation left is an M4 spacing between the notch obstruction and
``clknet_2_1__leaf_u_group_fifo/u_head_gate/u_icg_4_clock``, one of the
leaf nets that the chain pass connected a flop to, at the concave corner
of the L::

    violation type: Metal Spacing
      srcs: obstruction: ... net:clknet_2_1__leaf_u_group_fifo\/u_head_gate\/u_icg_4_clock
      bbox = (86.3170, 86.3360) - (86.3360, 86.4000) on Layer M4

Most of the first pass's 930 violations were not caused by the ECO. R5's
routed database, read in a new session and checked with ``check_drc``
alone, has 69 markers in a 40 x 40 um window (EOL keep-out 48, metal
spacing 13, EOL spacing 7, corner spacing 1). They lie on lines such as
y = 87.79, 103.75, 111.69 and 119.71 um, which are edges of the router's
worker tiles (7 gcells, 3.99 um). The router's own run on that database
ended with none. R4's final database, whose sign-off drc passed, shows 40
such markers in the same window, on the same lines (y = 103.75 and
111.69 um on M2). They are therefore the router's reading of a routed
database that it wrote, not faults that sign-off sees. Repairing them is
what took the first repair pass over the whole block (31 min) and moved
855 kept nets.

Slice run R7's ECO (R7e)
------------------------

R7's sign-off left one slew pin (``u_compactor/_10493_/A``, 322.7 ps at SS
against 320 ps) and one M3 spacing marker between ``cap_data[300]`` and
the VSS via stack at (97.150, 0.270) um, which the detailed route's ten
passes had kept. R7 had ended the stage after its threshold swaps, so we
ran the routed repair on R7's routed database (8 threads). Three faults
stopped it on the way, each fixed in the stage:

- ``repair_design`` stopped at once with ``RSZ-0074`` (no global routes
  to build a tree from). The incremental global route leaves the resizer
  pricing the nets that it changes on the router's routes, which a
  database read from disk does not have. The stage now sets placement
  estimates and reads the extracted SPEF over them, as the top's route
  stage does, and runs each repair only where the extracted figures miss.
  ``repair_timing`` in this session is still untried on a database that
  needs it (R6's ``GRT-0703``).
- ``repair_design`` then buffered two other nets and left the slew pin.
  It prices every net on placement estimates, which put the pin's 120 um
  branch of ``u_compactor/net4315`` under the limit. Each load pin that the
  extracted wires still put over the limit now gets a buffer of its own
  (``BUFx4_ASAP7_75t_R``) halfway between its driver and itself.
- The route's stop condition counted every marker, and the 139 markers
  against the M4 blockages between the notch side pins never clear
  (the final stage removes those blockages). The stage now reads the
  router's newest marker report after each pass and stops when no marker
  is left that is not against an obstruction.

The stage also routes again every signal net that the detailed route's
last report names in a marker without an obstruction (``ECO_ROUTE_REPORT``,
here ``cap_data[300]``).

.. list-table::
   :header-rows: 1

   * - R7e, ``logs/11_eco.log``
     - figure
   * - cells added
     - 2 (one slew buffer of ``repair_design``, one branch buffer)
   * - nets routed again
     - 11 (10 touched by the repair and the swaps, 1 from the route's markers)
   * - route, markers not against a blockage
     - pass 0: 927 violations in all; passes 1, 2, 3: 62, 6, 5; pass 22: 0
   * - kept nets that the route changed
     - 799 (133,299 wire entries)
   * - route, whole stage
     - 44 min, 51 min 21 s on 8 threads
   * - after, the stage's extraction
     - setup +14.9 ps at SS, hold +7.2 ps at FF, no slew or capacitance miss

The spacing marker at ``cap_data[300]`` was the last to clear, in pass 22,
the first at the router's fourth cost level. Sign-off on the final
database (runs/denc_slice_signoff.rst, R7e) finds no routing marker and no
slew miss.

Open
----

- Passes 4 to 21 worked on the one marker at ``cap_data[300]`` alone, about
  25 minutes. The cost levels could be reached sooner when only a few
  markers are left.
- At 51 min on 8 threads (R7e) the stage is not much shorter than R7's
  full detailed route (1 h 15 min). The first pass and the first
  repair pass each visit the whole block, the second because of the
  read-back markers.
- We have not found why the router reads its own tile edges back as
  markers, or a way to keep the first pass from reporting them.
