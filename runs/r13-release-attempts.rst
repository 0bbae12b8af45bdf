Release attempts from an empty build folder
===========================================

Run ``r13`` was the first attempt at the release run. A clone of commit ``a8309a3`` placed beside the locked limits, with an empty ``HOME`` and no ``build`` folder, ran ``make -j2 signoff SIGNOFF_FLAGS="--release --record"``. It stopped 30 seconds in, while the channel was still in synthesis:

.. code-block:: text

   floorplan: acq_top
   [ERROR ORD-0001] /work/release/build/acq_top/../acq_channel/views/acq_channel.lef does not exist.
   Error: floorplan.tcl, 17 ORD-0001
   make: *** [Makefile:55: build/acq_top/floorplan.odb] Error 1

The Makefile gave the top's floorplan the channel's views as prerequisites, but it named ``CHANNEL_VIEWS`` on a rule line that make reads before ``flow/backend.mk`` defines the variable. Prerequisites are expanded as the rule is read, so the list was empty, and under ``-j2`` make started the top's floorplan beside the channel's synthesis. Every earlier clean run (r12 among them) had built the channel on its own first, which hid it.

Commit ``4a7b09b`` defines ``CHANNEL_VIEWS`` in the Makefile ahead of that rule; ``make -p`` now lists the five view files among the floorplan's prerequisites. Nothing that the flow builds changed, and the release run was started again from an empty clone of that commit as run ``r14``.

Second attempt (run r14)
------------------------

Run ``r14`` repeated the release command on a clean clone of commit ``4a7b09b``. The channel was built from synthesis to its views in 35 minutes (synthesis 16:17, placement 16:18, tree 16:20, global route 16:26, detailed route 16:50, GDS and the three timing views 16:52), and the top's floorplan followed at once. The channel's sign-off then stopped before running any check:

.. code-block:: text

   signoff run signoff/acq_channel.toml --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its main figures with the committed ``runs/signoff.csv`` (within 2%), so it cannot write that file in the same run. The release command is therefore ``make signoff SIGNOFF_FLAGS=--release``, compared against the figures that run r12 recorded, and a record is written afterwards in runs of their own on the release's layouts. The release run was started again on a clean clone of commit ``a25d4ba`` as run ``r15``; commits after ``4a7b09b`` add a testbench check and these records and change nothing that the flow builds.
