The top's DRC with every extra rule set
=======================================

The top's sign-off runs the kit's main rules only (``[decks] extra_rules = false``), as a release of over 10,000 cells does, because the extra sets take over an hour on the 9.5 mm2 core. On the r06 and r11 layouts sets 0 and 4 had not finished after an hour. Run ``r16`` ran them to the end on the signed-off top GDS of run r11, whose DEF and GDS were copied under ``build/`` first so that later builds could not change them underneath (DEF md5 ``a11fe346...``, GDS md5 ``3640c8a8...``).

The configuration is a copy of ``signoff/acq_top.toml`` under ``build/`` without ``extra_rules = false``, with ``patience = 12`` and its files pointed at the copies. It is not committed. The command was

.. code-block:: text

   signoff run build/acq_top_extra2.toml --only drc -j 4 --out build/signoff/acq_top_drc_extra2

It started at 15:46. The first ten minutes held the GDS to the database, and the rule sets then ran four at a time, each flat on one core:

.. list-table::
   :header-rows: 1

   * - Set
     - Rules
     - Time (s)
     - Markers
   * - main, front end
     - wells, implants, active, poly, contacts
     - 391
     - 0
   * - main, back end
     - metals, vias, pads
     - 312
     - 0
   * - main, wells
     - well rules
     - 305
     - 0
   * - extra 0
     - front-end rules (NWell, pSD, nSD, Activ, GatPoly, Cont, ContBar, the bipolar devices)
     - 4,432
     - 0
   * - extra 1
     - latch-up (LU.a)
     - 1,051
     - 0
   * - extra 2
     - latch-up (LU.d)
     - 685
     - 0
   * - extra 3
     - latch-up (LU.d1)
     - 557
     - 0
   * - extra 4
     - latch-up (LU.c, LU.c1)
     - 5,874
     - 0
   * - extra 5
     - metal, via and fill rules (Metal1 to TopMetal2, Via1 to Via4, slots)
     - 509
     - 0

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 4431.57 seconds     (extra 0)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 5874.09 seconds     (extra 4)
   PASS  drc          3 of 3 items passed, 6642 s
           note: black boxes, not checked inside: acq_channel (passed in .../acq_channel/report.json)
           note: density was not checked

Every set finished with no marker: 862 rules in 1 h 51 min. The partitions inside are black boxes here, and their own sign-off runs every extra set on the partition's GDS. Density was not checked, as in every sign-off of this block. The release run's top layout is the same as r11's (its DEF has the same md5, see the release record), so this verdict holds for the release's GDS too.
