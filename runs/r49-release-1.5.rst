Release run of 1.5
==================

Run ``r49`` is the release run of commit ``31282ee``: a clean clone beside the locked files, an empty HOME and build folder, and ``make -j2 signoff SIGNOFF_FLAGS=--release``. It ended with exit status 0 after 3,456 s.

.. code-block:: text

   SIGNOFF PASS acq_channel: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, rebuilt
   CHECK_PATCH_NETS PASS
   STALL_RESET PASS
   HANDOFF_SDC PASS acq_channel
   HANDOFF_SDC PASS acq_top

Both levels pass at the release bars, with ``record`` comparing their figures with run r48's. The layouts repeat run r47's exactly: partition DEF md5 ``ebfdafb8...``, top ``9192a602...``. Every own check passed: flat timing in both modes and corners, the clock reports, the top floorplan, the APB loop (``prdata`` +1.359 ns), the scan shift, the clock stop and the reset release on RTL and netlists, the four-state reset test, the drop counter, the latency, ``STATUS`` bit 5 and its fault, the stall cases, the DEF comparison, the hand-off and its SDC check, and the SDC check's fault (71 of the top's 452 ports off, by up to 2.713 ns of setup and 2.455 ns of hold at the slow corner).

Outside ``make signoff``, on the same GDS (run r47's second pass), the kit's strict antenna deck found no marker (``ANTENNA_STRICT PASS: 0 markers``), and ``signoff`` with the extra DRC sets (a copy of the top's configuration with ``extra_rules = true``, ``--only drc``) ran 862 KLayout rules with no marker in 1,999 s, density not checked.
