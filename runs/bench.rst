Bench and mutants
=================

``make bench`` ran ``signoff run --only lock,design,bench,mutants`` at both
levels on commit "Shrink the bank queues' read select and hold the wide output
registers inverted", with ``-j 8``. It took about 8 minutes in all, most of it
the top's mutants (305 s).

.. list-table::
   :header-rows: 1

   * - Level
     - lock
     - design
     - bench
     - mutants (all, control)
   * - ``denc_slice`` (tested as ``dut.u_slice0`` to ``u_slice3``)
     - pass
     - 14 of 14
     - 15 of 15
     - pass: 26 of 30, 18 of 20
   * - ``denc``
     - pass
     - 14 of 14
     - 16 of 16
     - pass: 27 of 30, 17 of 20

Figures from the same run::

    bench_throughput_pct=99.2 bench_latency_clocks=10 bench_fullrate_pct=99.2
    bench_rx_slots_per_clock=7.42 bench_rx_one_bank_slots_per_clock=0.98
    bench_rx_bank_by_frame_slots_per_clock=1.27

Surviving mutants
-----------------

The bars are met, but these mutants survive, and each is a weakness of the
bench or a place where the specification leaves the behaviour open.

- Top: the mirror BIST's descending address bit 7 stuck at 0. The planted
  fault (a read bit stuck at 1) is always found by the first ascending read
  element, and no lower bound is given for the BIST time.
- Top: ``denc_rx_credit`` without its reset. The output is forced low during
  ``rst_n``, which lasts at least 16 clocks, and the credit register is
  recomputed on the first edge after it.
- Top and slice: two slice BIST sequencing mutants and ``write_request``
  stuck at 1. They reorder or shorten one March element; a single stuck-at
  fault is still reported at the same lane and address.
- Top: the read-out's ``read_pending`` enable stuck at 1, not seen with
  ``readout_ready`` at full rate, toggling or held low.
- Slice: ``stage_pending[0]`` stuck at 1 and the group FIFO's ready
  reset value, which only make ``cap_ready`` more conservative for one clock;
  the clock gate's scan enable stuck at 0 (scan is not simulated in the
  bench); BIST ``first_lane`` bit 1 and one compactor lane bit, not reached by
  the runs' change patterns.

Coverage and gate-level simulation have not been run yet.
