The patched top's DRC with every extra rule set
===============================================

The sign-off of the patched top runs the kit's main DRC rules only, as the top's does above 10,000 cells. Run ``r23`` ran every extra rule set to the end on the patched top of run r22, as run r16 did for the 1.0 top. The DEF and GDS of run r22 were first copied under ``build/`` (DEF md5 ``b69774ae...``, GDS md5 ``e2f275f0...``) so that later builds could not change them underneath. The configuration is a copy of ``signoff/acq_top-eco.toml`` under ``build/`` without ``extra_rules = false``, with ``patience = 12`` and its files pointed at the copies. It is not committed. The command was

.. code-block:: text

   signoff run build/acq_top_eco_extra.toml --only drc -j 4 --out build/signoff/acq_top_eco_drc_extra

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5680 s
     gds/wires pass 0 shapes of the database are missing from the GDS
     gds/cells pass 0 cells differ between the GDS and the database
     deck pass ran 862 KLayout rules

The main rule sets and extra sets 0 to 5 found no marker. Extra set 0 ended after 60 minutes and set 4, the last, after 82 minutes, while other jobs shared the machine. The partitions are black boxes at this level, and they passed every extra set in run r10. Density rules were not checked, as in every run so far.
