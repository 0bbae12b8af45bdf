Release run of 1.4
==================

Run ``r44`` is the release run of commit ``5bc057f``: a clean clone beside the locked files, an empty ``HOME`` and an empty build folder, and ``make -j2 signoff SIGNOFF_FLAGS=--release``. It built the partition, the 1.3 top and the ECO top from the committed files, signed off all three at the release bars, ran the own checks of the 1.3 top and of the ECO top and the ECO's bench cases, and wrote the hand-off (the ECO top with the 1.0 partition). It ended with exit status 0 after 4,997 s.

.. code-block:: text

   SIGNOFF PASS acq_channel: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS acq_top-eco: 33 passed; not applicable: rebuilt
   CHECK_PATCH_NETS PASS
   apb_loop: final, extracted parasitics: prdata worst slack 1.389 ns to apb_prdata[1]$_DFFE_PN0P_/D (32 endpoints)
   ECO_NETS PASS: 28 nets within slew 2.5074 ns and fanout 8, corner fast
   ECO_CASES PASS
   handoff: wrote build/handoff

The DEFs are those of the recorded runs: partition ``ebfdafb8...`` (release 1.0's), 1.3 top ``782b9f3e...`` (run r38) and ECO top ``4a59c7c2...`` (run r43). ``lock``, ``goals``, ``faults`` and ``record`` pass at every level, ``record`` against runs r38 and r43. The ECO top's ``frozen`` check passes against the 1.3 top built in the same run. Every own check passed, with the same figures as runs r38 and r43.

The kit's extra DRC sets and the strict antenna check did not run in the release run. They ran once on run r43's GDS of the same layout (run r43).

CI (``.ci/run`` with an empty ``HOME``) on a clean clone of commit ``0f870fd``, which adds only the records and the README to the release commit, passed 13 stages, the new ``ci-function-eco`` among them, in 937 s, under the 20 minute target.
