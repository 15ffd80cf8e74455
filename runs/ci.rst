CI on a clean checkout
======================

``bash .ci/run`` (``make ci THREADS=8``) ran on a fresh clone of commit
"Run 27's detailed route read by region and kind ..." (7bfecd3), with an
empty build folder and an empty HOME, on cores 7 to 14 of a new machine,
beside the slice's rebuild (8 threads) and the top's synthesis and
placement (4 threads). It exited 0 in 35 min 22 s (16:48:42 to 17:24:04
UTC). CI does not run the top's global route stage, which the next commit
changes.

``bash .ci/run`` (``make ci THREADS=8``) ran on a fresh clone of commit
"Build estimate: the top's tree, global route and detailed route at run
25's times ..." (3d9cb81), with an empty build folder and an empty HOME,
on an otherwise idle machine. It exited 0 in 15 min 46 s (00:28:09 to
00:43:55 UTC). CI does not run the top's tree, global route or placement
stages, which this session changed (it builds the top through synthesis
and its slice views); the commits after 3d9cb81 change the records, the
README and the pending list.

``bash .ci/run`` (``make ci THREADS=8``) ran on a fresh clone of commit
"Run 24h's congestion picture at global route ..." (8d1befb), with an
empty build folder and an empty HOME, on an otherwise idle machine. It
exited 0 in 15 min 7 s (19:32:03 to 19:47:10 UTC), with the SPEF join's
cases (``make check-stitch``: the good case joined, both bad cases
failed) and early sign-off of the top on the constraints that now take a
given reference register. An earlier attempt on 0a9ac9d was stopped after
15 s, and one on 2f95d25 failed in 2 s because the stopped attempt's
processes were still writing into the same folder; neither was a verdict
on the tree.

``bash .ci/run`` (``make ci THREADS=8``) ran on a fresh clone of commit
"Slice release run made again on the current tree ..." (87514bf), with an
empty build folder and an empty HOME, on an otherwise idle machine. It
exited 0 in 21 min 20 s (14:20:58 to 14:42:18 UTC). The commits after
670484f change the flat timing script, which CI does not run, the records,
the README and the pending list.

``bash .ci/run`` (``make ci THREADS=8``) ran on a fresh clone of commit
"Design review rows 81 ... and 82 ..." (670484f), with an empty build
folder and an empty HOME, beside run 22's sign-off run (8 jobs) and run
23's global route (6 threads). It exited 0 in 23 min 30 s (12:31:17 to
12:54:47 UTC). The bench, coverage and mutants passed at both levels with
the new BIST timing check, and early sign-off passed at both levels with
the bump points in their own file. CI does not run the top's grid, GDS
merge or IR stages, which this session changed.

``bash .ci/run`` (``make ci THREADS=8``) ran on a fresh clone of commit
"Run 21e sign-off record ..." (275ff1c), with an empty build folder and an
empty HOME, beside run 21e's sign-off run (12 jobs). It exited 0 in 21 min
48 s (07:42:42 to 08:04:30 UTC).

``bash .ci/run`` (``make ci THREADS=8``) ran on a fresh clone of commit
"Top ECO: pins without access named in a stopped attempt's log ..."
(12a5d74), with an empty build folder and an empty HOME, while run 22's
ECO used 12 threads of the same machine. It exited 0 in 19 min 53 s
(04:44:08 to 05:04:01 UTC). The bench, coverage and mutants passed at
both levels on the inverted head register, and early sign-off passed at
both levels on the new top netlist. CI does not run the top's global
route or ECO stages, which this commit and the ones before it changed.

``bash .ci/run`` (``make ci THREADS=8``) ran on a fresh clone of commit
"CI on 5e09bab ..." (0d08cc0), with an empty build folder and an empty
HOME. It exited 0 in 19 min 55 s (23:36:59 to 23:56:54 UTC).

``bash .ci/run`` (``make ci THREADS=8``) ran with ``CI=true`` under
``nice`` on a fresh clone of commit "Run 21e: the top's ECO on run 21's
route ..." (5e09bab), with an empty build folder, an empty HOME and the
specification's documents beside it, while run 21e's final stage used 8
threads of the same machine. It exited 0 in 19 min 14 s (23:13:55 to
23:33:09 UTC). The bench, mutants and coverage passed at both levels, the
floorplan and chain checks passed the placed slice and their bad cases
failed as they must, and early sign-off passed at both levels. CI does
not run the top's ECO stage or the own scan-shift drop check, which this
commit changed. The commits after it change the records, the README and
the pending list.

``bash .ci/run`` (``make ci THREADS=8``) ran with ``CI=true`` under
``nice`` on a fresh clone of commit "Top grid's rail stacks drawn two cuts
a level ..." (51855e7), with an empty build folder, an empty HOME and the
specification's documents beside it, while top runs 20 and 21 (4 threads
each) and the slice's release sign-off run (3 jobs) used the same machine.
It exited 0 in 18 min 4 s (15:08:50 to 15:26:54 UTC). The bench, mutants
and coverage passed at both levels on the registered head read of the
receive buffer. The floorplan check passed the placed slice (32 chains of
325 to 326 flops within 0.31%, 208 lockups, all 176 branch changes and all
32 exits through one), the bad cases failed as they must, and early
sign-off passed at both levels. The commits after it change the records,
the README and the pending list.

``bash .ci/run`` (``make ci THREADS=8``) ran with ``CI=true`` under
``nice`` on a fresh clone of commit "Slice route stops after ten passes
..." (b9f135a), with an empty build folder, an empty HOME and the
specification's documents beside it, while slice run R7's detailed route
used 8 threads of the same machine. It exited 0 in 19 min 29 s (09:24:53 to
09:44:22 UTC). The floorplan check passed slice R7's pins on the placed
slice (``pins_wire_width``: 1,284 of 1,284 signal pins a wire wide and on
track; ``pins_group_band``), 32 chains of 325 to 326 flops within 0.31%,
208 lockups, all 176 branch changes and all 32 exits through one; the bad
cases failed as they must. The bench, mutants and coverage passed at both
levels on the select paired by band, and early sign-off passed at both
levels. The commits after it change the records, the README and the
pending list.

``bash .ci/run`` (``make ci THREADS=8``) ran with ``CI=true`` under
``nice`` on a fresh clone of commit "Slice back end: export
ECO_SWAPS_ONLY ..." (984b9fe), with an empty build folder, an empty HOME
and the specification's documents beside it, while two top global routes
(4 threads each) and a detailed-route probe (6 threads) used the same
machine. It exited 0 in about 17 min (03:17:29 to 03:34:38 UTC). The
floorplan check passed the moved test controls and the new
``pins_m6_tracks`` item on the placed slice: 32 chains of 325 to 326
flops within 0.31%, 206 lockups, all 174 branch changes and all 32 exits
through one; the bad cases failed as they must. Early sign-off passed at
both levels. The commits after it change the records, the README, the
pending list and the top's route stage (setup repair without buffer
removal), which CI does not run.

``make ci THREADS=4 SIGNOFF_JOBS=4`` ran on a fresh clone of commit
"Top crossings named also by the registers ..." (7eaaef4), with an empty
build folder, an empty HOME and the specification's documents beside it,
while the top's sign-off used up to 12 jobs of the same machine. It exited
0 in 19 min 54 s. The commits after it change only the top's crossing
names, the records and the README; ``signoff run --only lock,design``
passed on the crossing change.

``make ci THREADS=4 SIGNOFF_JOBS=4`` ran on a fresh clone of commit
"Record slice run R4 through GDS and the full sign-off ..." (f76ad65),
with an empty build folder, an empty HOME and the specification's
documents beside it, while the top's detailed route used 8 threads of the
same machine. It exited 0 in 25 min 22 s. The slice's flow stages take
their own thread count (8) from ``SLICE_THREADS``. The floorplan check
passed the new pin layers (capture pins on M3) and the exit lockups on
the clock root: 32 chains of 325 to 326 flops, 207 lockups, all 175
branch changes and all 32 exits through one; both bad cases failed as
they must.

Earlier runs:


``make ci THREADS=4 SIGNOFF_JOBS=4``, the command that ``bash .ci/run``
calls with 8 threads, ran on a fresh clone of commit "Top back end: clock
tree with early memory branches and a latency stop, route stages, and the
first trial figures", with an empty build folder and an empty HOME, and
exited 0 in 27 min 19 s (63 min of CPU). The bench now includes coverage,
and the slice flow stitches its chains, which the floorplan check now
measures.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - bench, mutants and coverage, slice
     - lock, design, bench, mutants, coverage pass
   * - bench, mutants and coverage, top
     - lock, design, bench (16 runs), mutants, coverage pass
   * - slice synthesis through detailed placement
     - done, with the chains stitched after global placement
   * - legal macros and connected supplies, and its bad-input case
     - pass, and the bad database fails as it must
   * - floorplan targets, with the notch and chain bad-input cases
     - pass: 49.5% over the L, lane channels 21.60 to 60.48 um, 32 chains
       of 325 to 326 flops (spread 0.31%), 43 lockups; both bad cases fail
       as they must
   * - early sign-off, slice, on the placed database
     - pass
   * - early sign-off, top, on its synthesized netlist
     - pass

The earlier run, kept below, was on commit "Build the top through
placement with the four slices in their orientations" and took about 32
minutes with ``bash .ci/run``.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - bench and mutants, slice
     - lock, design, bench, mutants pass (26 of 30, 18 of 20)
   * - bench and mutants, top
     - lock, design, bench, mutants pass (27 of 30, 17 of 20)
   * - slice synthesis through detailed placement
     - done
   * - legal macros and connected supplies, and its bad-input case
     - pass, and the bad database fails as it must
   * - floorplan targets, and the notch bad-input case
     - pass with one listed miss (chains not stitched)
   * - early sign-off, slice, on the placed database
     - lock, placement, sdc, constrained, exceptions pass
   * - early sign-off, top, on its synthesized netlist
     - lock, sdc, constrained, exceptions pass; the 128 slice scan outputs
       have no driver yet, which an early run allows

CI on commit 6cd6e20
--------------------

``.ci/run`` on a clean clone of commit 6cd6e20 (run 28's records), with
an empty HOME, pinned to four cores beside run 28's sign-off run, exited 0
in 1,988 s (33 min 8 s), ending at 09:44:51 UTC. The commits after it
change only records (runs/, README.md, signoff/pending row texts and
runs/signoff.csv); ``signoff run --only lock,design`` was run at both
levels on the pending rows' new text and passes.

CI on commit 60192b3
--------------------

``.ci/run`` on a clean clone of commit 60192b3 (run 29's global route
stage and its record), with an empty HOME, pinned to four cores beside run
29's detailed route, exited 0 in 1,974 s (32 min 54 s), ending at 16:55:11
UTC. CI does not run the top's global route or ECO stages, which commit
cb4af71 changed; the commits after 60192b3 change the README, the design
review table and the records.
``signoff run --only lock,design`` at both levels on the tree at 34426d8
(the pending rows' new text) passes.

CI on commit 7a237f5
--------------------

``.ci/run`` on a clean clone of commit 7a237f5 (the group FIFO fill
trials in the bench and their records), with an empty HOME and nothing
else running on the machine, exited 0 in 1,152 s (19 min 12 s), ending at
05:51:42 UTC. The commits after it change only the README and the
records of run 30 and of this CI run.
