Transmit select paired by band
==============================

The transmit select now joins the slices of one band of the central square
first. ``u_pair_south`` takes ``u_slice0`` (SW) and ``u_slice1`` (SE),
``u_pair_north`` takes ``u_slice2`` (NW) and ``u_slice3`` (NE), and an OR of
the two pairs is the final 2:1. The ports of ``denc_tx_pair`` are now named
``west_*`` and ``east_*``. The function is unchanged: a one-hot AND-OR of the
granted slice's group mask and data, zero when no slice is granted.

With the slices paired by side, the group bus of one slice in each pair ran
along the slices' notch side edges and through the gaps of about 8 um beside
the memory rows to reach its pair, and top runs 16, 16b and 17 overflowed
there (``runs/denc_route.rst``). Paired by band, each group bus stays in the
band that its slice's group pins face, and only one pair's output crosses the
memory rows.

The bad case ``tests/cases/tx_select_grant_swapped.patch`` was rewritten for
the new file. Its south pair takes ``grant[3]`` in place of ``grant[1]``.

Checks
------

The RTL checks ran on the working tree with the two select files changed.
The netlist is run 18's synthesis of the same RTL (``build/top_r18/synth.v``,
with ``u_pair_south`` and ``u_pair_north`` kept as modules).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
     - Folder
   * - ``make equiv-tx-select``
     - pass
     - matched and proven: 616 (select), 3,764 (arbiter), 75,401 (top)
     - ``build/equiv/tx_select``
   * - ``make equiv-tx-select-bad``
     - pass (every level fails)
     - unproven: 616 (select), 1,232 (arbiter), 2,464 (top)
     - ``build/equiv/tx_select/grant_swapped``
   * - ``lock``, ``design``
     - pass
     - 2 of 2, 14 of 14
     - ``build/signoff/denc.bench_txband``
   * - ``bench``
     - pass
     - 16 of 16 (12 runs), throughput 99.2, latency 10 clocks
     - ``build/signoff/denc.bench_txband``
   * - ``coverage``
     - pass
     - lines 776 of 776, branches 344 of 344
     - ``build/signoff/denc.bench_txband``
   * - ``mutants``
     - pass
     - 28 of 30 (1 proved equivalent), control 17 of 20
     - ``build/signoff/denc.bench_txband``
   * - ``gatesim``, synthesized netlist
     - pass
     - 12 of 12 runs, each from three random starts and from all ones
     - ``build/signoff/denc.gatesim_txband_views``
   * - ``gatesim``, final netlist
     - fail (not run)
     - no final database
     - ``build/signoff/denc.gatesim_txband_views``

The figures against the select paired by side, as the design review recorded
them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Paired by side
     - Paired by band
   * - matched signals, whole top
     - 75,401
     - 75,401
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Two mutants fell in the select, and both were caught by the ``latency`` run:
``pair_data[504]`` of ``u_pair_south`` stuck at 1, and ``south_mask[7]``
stuck at 1 at the final OR. The five survivors lie in the mirror BIST, the
receive credit, a bank queue and the slice BIST, none of which this change
touches.

Lines from the logs::

    PASS  equivalence denc
    ERROR: Found 2464 unproven $equiv cells in 'equiv_status -assert'.
    FAIL  equivalence denc, as it must
    PASS  mutants      2 of 2 items passed, 593 s
    ERROR gatesim      12 of 13 items passed, 86 s
            error final/build: files.odb: there is no file build/denc/final.odb

The sign-off checks were run with ``-j 3``. The equivalence took 4 min 16 s
for the good case and 4 min 31 s for the bad case, on one thread each.

What failed or was not checked
------------------------------

- ``gatesim`` fails, because the top has no final database
  (``build/denc/final.odb``), so the final netlist was not simulated.
- The gate-level run used a copy of ``signoff/denc.toml`` whose ``synth``
  names run 18's netlist. With only that entry changed, the check stopped
  before any simulation on two errors (``build/signoff/denc.gatesim_txband``):
  the missing final database, and ``corner TT: there is no file
  build/denc/slice_views/denc_slice_tt.lib``. The run above therefore also
  takes the slice's LEF and Liberty from ``build/top_r18/slice_views``, the
  views that run 18 was built with.
- The equivalence is on RTL only. The synthesized netlist is covered by
  ``gatesim`` alone, and no layout of run 18 was checked here.
