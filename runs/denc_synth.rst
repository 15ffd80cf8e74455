Top synthesis
=============

``make top-synth`` runs ORFS synthesis of ``denc`` at the slow corner
(``CORNER=WC``), hierarchical, with LVT first and RVT and SLVT allowed, the
stock adder map off, and ``DFFHQx4`` on the command-line list of cells not
to use. The slice is read as a module with ports only, written from its
RTL by yosys, and kept as a black box (``SYNTH_BLACKBOXES = denc_slice``).
Synthesis took 1 min 33 s on 4 threads and 0.5 GB.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - instances
     - 73,163
     - 21,596
   * - standard cells
     - 73,143
     - 10,421
   * - flops, ``DFFHQNx1``
     - 19,251
     - 5,613
   * - flops with asynchronous reset, ``DFFASRHQNx1`` (TAP and reset synchronizers)
     - 158
     -
   * - clock gates, ``ICGx2``
     - 53
     -
   * - ``fakeram_256x64``
     - 16
     - 11,175
   * - ``denc_slice`` (black box)
     - 4
     -

The largest units are the receive buffer (15,426 cells), the read-out
(9,736), the four transmit input buffers (3,244 each) and the eight bank
queues (about 1,800 each). The plan's budget assumed about 10,000 flops
and 25,000 cells at the top (both estimates); the netlist has twice the
flops and three times the cells, most of them in the frame-wide registers
of the receive buffer, the transmit inputs and the read-out.

Vt mix by instance: LVT 22,297 (30.5%), RVT 30,228 (41.3%), SLVT 20,638
(28.2%). SLVT is 0.2 points over the 28% limit before placement; the
buffers, taps and scan flops added later are LVT, which lowers the
share, and it has to be measured again after timing repair.

Notes
-----

- ``rtl/slice/denc_capture.sv`` and ``rtl/top/denc_capture.sv`` both
  define a module ``denc_capture``. A single read of all the RTL fails to
  elaborate, so the top's synthesis reads the slice as its port list only.
  The names must be made distinct before any flat read (sign-off, flat
  timing).
- Every ``clk`` flop came out as ``DFFHQNx1``; the scan swap turns them
  into ``SDFHx1`` after the floorplan (``runs/denc_place.rst``).
