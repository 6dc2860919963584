P1: first synthesis and placement
=================================

The first run of the full RTL at LANES = 9 (commit 11ae60b, ``make place``, 8 threads, 49 s from synthesis to the placed picture). Nothing was stubbed or reduced.

Synthesis gave 148,117 cells, of which 126,156 are logic cells without buffers, and 23,806 registers. That is well over the plan's estimate of 108,000. The lanes come to 7,700 cells each rather than 5,500, and HB1 needs 7,600 cells for its 71-tap delay line. The specification's size table now carries the counts, and nothing was padded or cut.

The floorplan sized the core for 62% with every flop at the scan-flop area and came out at 3,605 x 1,807 um (6.51 mm2, aspect 2.00), 61.9% after the scan swap. Placement started each unit inside its region from the plan, so that each lane sits against its bank's pin edge and the decode chain lies in the east field.

.. code-block:: text

   outline: die 3605.28 x 1806.84 um, core 3564.96 x 1784.16 um, cells 2743211 um2, macros 1195909 um2
   floorplan: utilization 61.9% of the core after the scan swap
   scan: 16 chains, 324 to 1566 flops, spread 383.3%
   worst slack max 0.307
   tns max 0.000

The worst paths run from the bank read registers into the lanes' multipliers (+0.31 to +0.42 ns), and from the window's broadcast registers into lanes 5 and 6 (+0.34 ns). No RTL change was needed for placement.

The early sign-off run on the placed DEF passed lock, sdc (23 items), constrained (19) and exceptions (3), as far as an early run goes. The floorplan check passed every target but one.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - Outline within 7 mm2, aspect 1.8 to 2.2
     - 6.51 mm2, 2.00
   * - Starting utilization 62%
     - 61.9%
   * - Macros R0 or MX, 40 um keep-out, no overlap
     - met
   * - Pin sides
     - met
   * - 16 chains, every flop on a chain
     - 16 chains, 23,806 flops
   * - Chain lengths within 10%
     - missed, 324 to 1,566

The chain balance is missed because the register side holds only 324 flops and every chain stays in one clock domain. It is listed as open. A clock mux that shifts the register side on ``clk_core`` in scan mode would meet it, at the price of a mux in the ``clk_cfg`` tree, and has not been tried.

.. image:: images/place_run1_units.png

Units by colour: lanes green, window light green, HB1 purple, PBCH yellow, FFT orange, peak pink, report brown.
