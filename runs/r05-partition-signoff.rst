Partition sign-off
==================

Run ``r05`` is ``signoff run signoff/acq_channel.toml -j 6 --record`` on the layout of run ``r04`` (commit ``9ded77b``). It took 16 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS acq_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +0.131 ns (func), +1.036 ns (shift)
   * - Hold slack, fast corner
     - +0.034 ns
   * - Clock insertion at the slow corner, skew, slew
     - 2.04 ns mean, 0.48 ns, 63 ps
   * - Port skew
     - 0.19 ns
   * - Power (workload run), IR drop
     - 34.0 mW, 0.16% (1.9 mV)
   * - Utilization, placed cells
     - 56.5%, 23,053
   * - Coverage
     - 98.7% of lines, 97.8% of branches
   * - Mutants
     - 29 of 30, 17 of 20 in control logic

Two earlier whole runs of trial layouts failed. The first failed on 163 ports with no buffer, which the clock-tree stage now gives every data port. The second failed on three slews and one capacitance at the slow corner, fixed in run ``r04`` by the tighter search for long nets. Both also failed the gate-level simulation at 5 ns from random starts, where an assertion sampled the reset synchronizer before the bench's reset had acted. The bench now lowers both resets before the first clock edge. The scan shift simulation (``tests/scan_shift.sh`` with ``LEVELS=acq_channel``) passed both chains of 1,371 flops on this layout.
