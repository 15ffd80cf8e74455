Building and signing off
========================

``make signoff`` rebuilds both levels from a clean checkout and runs every
check on them: the slice (``denc_slice``) and the top (``denc``) from
synthesis to GDS, ``signoff run`` at each level, the project's own checks,
the scan chain checks, the netlist simulations and the hand-off views. The
work is split into twelve steps, and a step starts as soon as the steps
whose outputs it reads have ended, so the two levels are built side by side
wherever the data allows.

The slice is on the critical path from the start. The top needs only the
slice's abstract and a slow timing view to synthesize, floorplan and place,
so it does that on views of the placed slice while the slice is routed.
The abstract is the same file from the slice's grid, placed and final
databases (checked on run R4), so the top's placement stands once the slice
is final. The top's clock tree reads the slice's clock insertion from the
timing views, and those must come from the final slice with sign-off's
parasitics. On run R4 the flow's own extraction gave 161 ps of clock
insertion at SS against 275 ps on sign-off's parasitics. The tree and every
later stage of the top therefore wait for the final slice and its
parasitics.

Running it
----------

Run ``make signoff`` from the root of a clean checkout, on a machine with
no other large run. It takes several hours. Each step writes its output to
``build/signoff/STEP.log`` and, when it ends, one line to
``build/signoff/verdicts.txt`` with its exit status, its time in seconds and
the last line of its log. Every step runs even when one before it has
failed. A step whose input files are missing stops at once and says which
file. The target fails at the end if any step failed or left no line.

``make -n signoff`` runs each step's own make as a dry run and writes the
commands that the step would run to its log under
``build/signoff/dry_run``, so the logs and verdicts of a real run are left
alone. It skips the input tests, because a dry run builds nothing. A dry
run from a clean checkout stops at each level's synthesis, because ORFS's
own make needs a synthesis folder that does not exist yet.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Runs
     - Starts after
   * - ``slice_place``
     - ``make slice-place``
     - nothing
   * - ``slice_build``
     - ``make slice-gds slice-scan-handoff``
     - ``slice_place``
   * - ``top_place``
     - ``make top-place`` on the views of ``7_detail_place.odb``
     - ``slice_place``
   * - ``slice_parasitics``
     - ``signoff run --only parasitics`` on the slice, into ``build/signoff/denc_slice.parasitics``
     - ``slice_build``
   * - ``top_build``
     - ``make top-slice-views top-gds top-scan-handoff`` on the views of ``final.odb``
     - ``top_place``, ``slice_parasitics``
   * - ``denc_slice``
     - ``signoff run`` on the slice
     - ``slice_parasitics``
   * - ``denc``
     - ``signoff run`` on the top
     - ``top_build``, ``denc_slice``
   * - ``chains``
     - ``make slice-check-floorplan top-check-chains`` on both final databases
     - ``top_build``
   * - ``own_checks``
     - ``make own-vt own-floorplan own-ir own-pin-tracks`` and their bad-input tests
     - ``top_build``
   * - ``simulations``
     - ``make -j3 sim``
     - ``top_build``
   * - ``flat_timing``
     - ``make own-flat-timing own-overlaps`` and their bad-input tests, which read both sign-off runs
     - ``denc``, ``denc_slice``
   * - ``handoff``
     - ``make handoff handoff-bad``
     - ``denc``, ``denc_slice``

The slice's parasitics come from a sign-off run of their own, which only
extracts, so that the whole slice sign-off (22 to 27 minutes) runs beside
the top's tree and route instead of ahead of them. The top's steps are all
given ``SLICE_FINAL`` and ``SLICE_SPEF_DIR`` for that run, and
``top_build`` refuses parasitics older than the slice's final database.
The own checks are listed one by one in the Makefile, because the flat
timing must wait for both sign-off runs. A check added to ``own-checks``
must be added there too.

Views and what is remade
------------------------

The slow timing view (``denc_slice_ss.lib``) is written twice by design:
from the placed slice for the top's placement, then from the final slice
for the tree. The placement stages take it as an order-only prerequisite,
so the second view does not place the top again. The abstract is written
from the slice's grid database and is remade only when that database
changes. The typical and fast views are written once, from the final slice.

A timing view follows a digest of each SPEF without its date line, which
changes on every sign-off run. A later run that extracts the same wires
(the whole slice sign-off after the parasitics run, for example) leaves the
views and the top's back end as they are, and a run on changed wires
remakes them from the tree on.

Threads and memory
------------------

Thread and job counts are fixed in the Makefile, so that two runs route
alike. The machine has 15 cores and 47 GB.

.. list-table::
   :header-rows: 1

   * - Phase
     - Side by side
     - Threads or jobs
     - Peak memory
   * - slice back end
     - slice detailed route, top synthesis and placement
     - 8 + 4 (8 is the count that slice R7e was built on)
     - the slice's whole build 22.8 GB at 8 threads (R7e rebuilt on a new machine)
   * - top back end
     - top tree, global and detailed route, slice sign-off
     - 8 + 6 jobs
     - top detailed route 28 GB at 8 threads (run 11)
   * - sign-off
     - top sign-off, simulations, chains and own checks
     - 8 jobs + 3 + 2
     - three simulations at 1.9 GB each, the rest not recorded

The two detailed routes never run together, because the top's tree needs
the final slice. The slice's sign-off starts with the top's tree and is
expected to end before the top's detailed route starts.

Expected time
-------------

The critical path runs through the slice's back end, the top's back end
and the top's sign-off. Times are wall-clock, with the threads above.

.. list-table::
   :header-rows: 1

   * - Stage on the critical path
     - Time
     - Measured on
   * - slice synthesis to detailed placement
     - 5 min
     - slice run R4 (10 threads)
   * - slice clock tree and repair
     - 2 min
     - slice run R4
   * - slice global route and repair
     - 7 min
     - slice run R4
   * - slice detailed route
     - 1 h 15 min
     - slice run R7 (8 threads, ten passes, 18.1 GB at the peak; R6 took 1 h 32 min)
   * - slice ECO
     - 51 min
     - slice run R7e (8 threads: repair, 11 nets routed again, 22 route passes)
   * - slice final database and GDS
     - 3 min
     - slice run R6
   * - slice parasitics run
     - 3 min
     - slice run R6 (182 s)
   * - slice timing views, three corners
     - 2 min
     - estimate
   * - top clock tree and repair
     - 20 min
     - top run 25 (8 threads, 19 min 34 s; run 22 took 23 min, runs 16b and 17 25 min 38 s and 26 min 44 s on 4)
   * - top global route and two repairs
     - 16 min
     - top run 25 (8 threads, 15 min 30 s, 839 tracks of overflow at the first route; run 22 took 24 min, run 19c about 1 h on 4)
   * - top detailed route
     - 1 h 03 min
     - top run 25's first four passes (12 threads, 29.9 GB, 7,863 violations left; run 22 took 1 h 23 min, run 21 1 h 38 min on 8 threads); no top route has reached zero
   * - top ECO
     - 2 h 45 min
     - estimate; run 22's third ECO attempt took 14 min to its route on 12 threads, 1 h 27 min for its first two route passes, and run 21's twelve later passes took 1 h 2 min
   * - top final database and GDS
     - 15 min
     - estimate
   * - top sign-off
     - 1 h 30 min
     - estimate, mostly DRC
   * - flat timing, ten sessions
     - 20 min
     - estimate
   * - total
     - 8 h 57 min
     -

Off the critical path, the top's synthesis (9 min) and placement (26 min)
on 4 threads (top run 6) end about 1 h 30 min before the final slice. The
slice's sign-off (22 min 30 s, slice run R4) ends before the top's
detailed route, and the simulations (16 min, netlist simulations on slice
R4 and top run 11), the chain checks and the own checks end within the
top's sign-off. The hand-off runs beside the flat timing.

About half of the total rests on estimates: the top's detailed route,
final stage, sign-off and the flat timing, none of which has run on a
routable top. The parasitics-only sign-off run has run once (slice run R6,
182 s) and left the three SPEF files that ``top_build`` tests for. The slice
stages now take a third of the critical path, so the six hours aimed at
depend on the top's detailed route converging in about two hours.
