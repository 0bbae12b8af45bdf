Release attempt from an empty build folder
==========================================

Run ``r13`` was the first attempt at the release run. A clone of commit ``a8309a3`` placed beside the locked limits, with an empty ``HOME`` and no ``build`` folder, ran ``make -j2 signoff SIGNOFF_FLAGS="--release --record"``. It stopped 30 seconds in, while the channel was still in synthesis:

.. code-block:: text

   floorplan: acq_top
   [ERROR ORD-0001] /work/release/build/acq_top/../acq_channel/views/acq_channel.lef does not exist.
   Error: floorplan.tcl, 17 ORD-0001
   make: *** [Makefile:55: build/acq_top/floorplan.odb] Error 1

The Makefile gave the top's floorplan the channel's views as prerequisites, but it named ``CHANNEL_VIEWS`` on a rule line that make reads before ``flow/backend.mk`` defines the variable. Prerequisites are expanded as the rule is read, so the list was empty, and under ``-j2`` make started the top's floorplan beside the channel's synthesis. Every earlier clean run (r12 among them) had built the channel on its own first, which hid it.

Commit ``4a7b09b`` defines ``CHANNEL_VIEWS`` in the Makefile ahead of that rule; ``make -p`` now lists the five view files among the floorplan's prerequisites. Nothing that the flow builds changed, and the release run was started again from an empty clone of that commit as run ``r14``.
