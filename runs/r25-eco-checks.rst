Strict antenna check and STATUS bit 5 test on the patched top
=============================================================

Run ``r25`` ran two checks on the patched top of release 1.1 that run r22 built (its final DEF has md5 ``b69774ae...``, its GDS ``e2f275f0...``).

Strict antenna check
--------------------

``scripts/antenna_strict.sh`` (now also ``make eco-check-antenna``) on the patched GDS, which gives a net's diode credit only where a diode is on it, so that the wires that cross a partition's edge and the nets that the ECO routed again are judged as drawn. It read all 31 antenna rules in about 20 minutes:

.. code-block:: text

   rules checked: Ant.a, Ant.b_Metal1, ..., Ant.h, Ant.i
   ANTENNA_STRICT PASS: 0 markers

The same check found 0 markers on the 1.0 top (run r11) and 989 on that GDS with its diodes taken out (``make check-antenna-top-fault``).

STATUS bit 5 at the register file
---------------------------------

``tests/status_armed.sh`` (``make test-status-armed``) simulates the patched ``apb_regs`` alone in Icarus. It drives each channel's armed and stopped inputs through all four pairs, with the ADC-stop and half inputs changing, reads ``STATUS`` once the synchronizers have settled, and then reads it back to back after a change of armed alone:

.. code-block:: text

   status_armed: 80 STATUS reads, bit 5 followed armed by read 2 at the latest, 0 errors
   STATUS_ARMED PASS

On a copy whose bit 5 is the synchronized armed state alone (``tests/faults/status_armed_no_running.patch``, ``make test-status-armed-fault``) it fails with 64 errors, all with armed and stopped both 1:

.. code-block:: text

   ERROR: pass 3: STATUS byte 0 reads 00101011, expected 00001010 in bits 7:5 and 3:1 (armed 1, stopped 1)
   STATUS_ARMED FAIL

This is the case that the full bench cannot make (review row ECO-3). The test is part of ``make eco-checks`` and a CI stage from commit ``03acdcc``, after the commit of the release run of 1.1.

``signoff run signoff/acq_top-eco.toml --only lock,design,bench,coverage,mutants`` (the new CI stage ``ci-function-eco``) passed on the same commit: bench 20 of 20 (the runs took 41 s in all under load, which ``signoff`` notes), coverage 3 of 3, mutants 2 of 2.
