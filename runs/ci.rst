CI on a clean checkout
======================

``bash .ci/run`` ran on a fresh clone of commit "Build the top through
placement with the four slices in their orientations", with an empty build
folder and an empty HOME, and exited 0 in about 32 minutes on this machine.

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
