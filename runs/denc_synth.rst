Top synthesis
=============

``make top-synth`` runs ORFS synthesis of ``denc`` at the slow corner
(``CORNER=WC``), hierarchical, with LVT first and RVT and SLVT allowed, the
stock adder map off, and ``DFFHQx4`` on the command-line list of cells not
to use. The slice is read as a module with ports only, written from its
RTL by yosys, and kept as a black box (``SYNTH_BLACKBOXES = denc_slice``),
so the top's synthesis never elaborates the slice. Synthesis took
1 min 36 s on 4 threads and 0.5 GB.

Result
------

The figures are for the netlist that ``runs/denc_place.rst`` placed (run
5 there).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - instances
     - 52,911
     - 19,141
   * - standard cells
     - 52,891
     - 7,966
   * - flops, ``DFFHQNx1``
     - 14,240
     - 4,153
   * - flops with asynchronous reset, ``DFFASRHQNx1`` (TAP and reset synchronizers)
     - 158
     -
   * - clock gates, ``ICGx2``
     - 45
     -
   * - ``fakeram_256x64``
     - 16
     - 11,175
   * - ``denc_slice`` (black box)
     - 4
     -

The largest units are the receive buffer (9,901 cells), the read-out
(8,203), the capture control (4,176), the transmit output stage (2,632)
and the eight bank queues (about 1,800 each). The plan's budget assumed
about 10,000 flops and 25,000 cells at the top (both estimates); the
netlist has 44% more flops and twice the cells.

Vt mix by instance: LVT 16,884 (31.9%), RVT 19,492 (36.8%), SLVT 16,535
(31.3%). SLVT is over the 28% limit in the netlist. Placement removes the
synthesis buffers and adds LVT scan flops, taps and repair buffers, which
brings it to 21.1% (``runs/denc_place.rst``); it has to be measured again
after timing repair.

Earlier netlists
----------------

Three earlier versions of the RTL gave 73,163 cells (19,251 flops),
60,059 cells (13,967 flops) and 52,830 cells (13,983 flops); the runs in ``runs/denc_place.rst`` name the
netlist each one used.
