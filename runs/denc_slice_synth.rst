Slice synthesis
===============

``make slice-synth`` runs ORFS ``make synth`` on ``flow/denc_slice/config.mk``
at CORNER = WC (SS, 0.63 V, 100 C), hierarchical with every module kept,
LVT first then RVT and SLVT, no adder map, and DONT_USE_CELLS set to the
platform's list plus DFFHQx4. The lane macros are black boxes from the kit's
fakeregfile_128x64 Liberty. It takes about one minute.

First synthesis
---------------

The first synthesis (RTL of the slice commit, group FIFO of 10 frames) gave
these counts from yosys ``stat``::

    29271 7.02E+03 cells
        8  2.2E+03   fakeregfile_128x64
     9801 2.86E+03   DFFHQNx1_ASAP7_75t_L
       10     2.77   ICGx2_ASAP7_75t_L
   Chip area for top module '\denc_slice': 7023.605720
     of which used for sequential elements: 2857.971600 (40.69%)

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area (um2)
   * - ``u_group_fifo``
     - 12,686
     - about 2,470
   * - ``u_compactor``
     - 11,290
     - about 1,590
   * - eight ``g_lane[k].u_lane`` with their wrappers, without macros
     - 4,592
     - 619
   * - ``u_beat_control``
     - 382
     - 49
   * - ``u_bist``
     - 264
     - 34
   * - whole slice, without macros
     - 29,263
     - 4,776
   * - flops
     - 9,801
     - 2,858

That is 29,263 standard cells against the 26,000 of the requirements (+13%)
and the plan's estimate of 28,000. Flops are 60% of the cell area, and the
group FIFO alone holds 6,170 of them. In the scan netlist every flop grows
from 0.292 to 0.365 um2, which brings the cells to 5,536 um2. The outline
follows from this count (doc/floorplan.rst, Outline).

Lanes
-----

We also synthesized the same RTL with ``LANES = 4`` in a scratch copy of the
package, not kept: 18,017 cells and 7,751 flops, 3,237 um2 without its four
macros. The compactor and FIFO keep their eight-slot frames, so most of the
area stays. That netlist still has one 128-word macro a lane, where four lanes
need two, so it is a lower bound. It is 31% below 26,000 while eight lanes are
13% above, and it would halve the snapshot rate. ``LANES`` stays 8.

Later synthesis
---------------

The RTL then deepened the group FIFO to 11 frames (``GROUP_FIFO_DEPTH``).
The placed runs in runs/denc_slice_place.rst use that netlist::

    30061 7.28E+03 cells
    10421 3.04E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for top module '\denc_slice': 7283.377580

That is 30,053 standard cells, 5,036 um2 and 10,421 flops. The outline was
not changed: the placed slice fills 49.4% of the L.
