First synthesis and the lane count
==================================

The partition was synthesized at full size with ``LANES`` = 8 (run ``r01``, commit ``e1c3931``) through ``flow/lib/synth.tcl`` at the slow corner. Cell counts leave out the buffers that ABC inserts and the tie cells.

.. code-block:: text

   cells 15860
   area_um2 250508.0
   buffers 1633

A generic Yosys mapping of the same RTL at other lane counts gives the scaling. The mapped figure for 7 lanes is estimated from that ratio.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Generic cells
     - Mapped cells
     - Sample rate (MS/s)
   * - 6
     - 12,650
     - about 13,500 (estimate)
     - 705
   * - 7
     - 13,369
     - about 14,260 (estimate)
     - 822.5
   * - 8
     - 14,867
     - 15,860
     - 940
   * - 9
     - 15,735
     - about 16,790 (estimate)
     - 1,057.5
   * - 10
     - 16,254
     - about 17,340 (estimate)
     - 1,175

Seven and eight lanes lie about equally far from the 15,000-cell estimate (740 under and 860 over). The specification's sustained rate of 940 MS/s per channel needs 8 lanes at 117.5 MHz, so ``LANES`` stays at 8 and is not changed again. The top synthesized to 9,870 cells without buffers in the same run, so the unique logic is about 25,700 cells against the planned 30,000.
