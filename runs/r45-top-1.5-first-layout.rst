First layout of the 1.5 top
===========================

Run ``r45`` built the top from the 1.5 RTL, which has ``TRIG_OUT`` bit 3 in ``rtl/top`` and the stream arbiter's owed cut, with the flow of release 1.3. The partition was rebuilt first and came out as release 1.0's (DEF md5 ``ebfdafb8...``). Synthesis gave 10,428 cells, against 10,402 for the 1.3 RTL. The run was stopped after detailed routing, because the APB read loop came out about 1 ns short of the 1.3 top's at every stage, and the patch stage crashed.

.. list-table:: APB endpoint groups (ns, slow corner, ``scripts/apb_loop.tcl``)
   :header-rows: 1

   * - Group
     - 1.3 top, placement
     - r45, placement
     - r45, global routing
     - r45, detailed route, extracted
   * - ``prdata``
     - +1.651
     - +1.087
     - +0.004
     - +0.425
   * - ``apb_pready``
     - +2.447
     - +1.409
     - +0.334
     - +0.693
   * - ``apb_pslverr``
     - +2.621
     - +1.513
     - +0.358
     - +0.704
   * - bridges
     - +1.846
     - +1.398
     - +0.152
     - +0.530
   * - register units
     - +1.544
     - +1.014
     - -0.007
     - +0.343

The 1.3 column was read on a placement of commit ``094d708`` built for the comparison, which repeats run r38's figures exactly, so the flow itself had not moved.

The worst path runs from ``apb_paddr[5]`` to ``trig_out_channel[0]``. Its gates lie at x = 136, 3,885, 1,275, 3,886, 2,225, 3,880 and 174 um, so the decode for channel 1's read value crossed the band three times, about 16 mm of wire against the 8 to 10 mm that the plan allows for (the plan, section APB read loop). Synthesis maps the top flat, and with the new RTL it shared gates of the request decode and of the read return between the register units. The placement stage puts each unnamed gate in the band group with the most votes among its nets, so a gate shared by channels 1 and 3 went to channel 3, whatever side the APB slave was on.

The patch stage, which repairs setup to 1.0 ns on the extraction, then stopped with signal 11, first in a pin swap (``SwapPinsMove`` calling the global router's ``addDirtyNet``) and, with pin swaps left out, in a rebuffer (``makeBufferedNetGroute``), since its session reads the routed database without global routes. The patch now skips pin swaps. The rebuffer crash is not mended, and only the repaired grouping (run r46) kept the patch from needing a buffer.
