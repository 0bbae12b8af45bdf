ECO of the STATUS armed bits
============================

Run ``r22`` patched the routed 1.0 top (``build/acq_top/final.odb``, the same layout as release 1.0) with ``flow/eco/status_armed.tcl`` at commit ``9074f63``, on 4 threads while other jobs shared the machine, and signed the patched top off with ``signoff run signoff/acq_top-eco.toml --record -j 4``. The partition and the 1.0 top were not rebuilt. The result is **SIGNOFF PASS acq_top-eco** (32 checks passed, ``rebuilt`` and ``record`` not applicable), and the run wrote the configuration's 15 figures to ``runs/signoff.csv``.

The stage
---------

The patch is made by hand on the database rather than by copying resynthesized cones. For each channel it adds the capture flop at the partition's ``stat_armed`` pin, an antenna diode at that flop's input, two synchronizer flops, an AND of the synchronized armed and running states and an AO21 that joins the ``STATUS`` read term to the next state of the ``prdata`` bit. The read term is decoded once: address bits 11 to 8 beside their input buffers on the west edge, where the 1.0 top decodes them, and the rest among the ``prdata`` flops. Each new sink goes on the net of its source's buffer tree that passes nearest and has fewer than 8 sinks, so that a 1.0 net gains no long wire. The last three stage versions were judged on this:

.. list-table::
   :header-rows: 1

   * - Version
     - What the next run showed
     - Change
   * - Decode of all bits among the ``prdata`` flops
     - Setup fell from +1.055 to +0.248 ns at the slow corner: ``input7490`` (``apb_paddr[11]``, a ``buf_1`` at the west edge) drove 0.253 pF instead of 0.006 pF, because the new NOR4 hung 1.7 mm away on its net
     - Bits 11 to 8 decoded at the west edge, and each tap chosen by its distance to the net's nearest cell, not to its driver
   * - Net names equal to cell names (``eco_status_select`` and others)
     - signoff's netlist reader stopped: ``Cannot add cell `\\eco_armed_running_0' because a signal with the same name was already created``; those nets also had no parasitics
     - Distinct net names, and the stage refuses a name taken by a cell or a net
   * - The NOR4 drove its 1.7 mm wire to the first repeater, and one tap took a port net
     - ``eco_status_high/Y`` slew 2.811 ns (limit 2.507), ``output7774/X`` 364.5 fF (limit 300)
     - A repeater beside a weak driver, no tap on a net with a port, and a net with 8 sinks (antenna diodes aside) split by a new buffer

New cells go only into runs of abutting fill cells of exactly their width, so no 1.0 cell moves and no fill is added. Only the nets whose pins changed lose their wires, and the router takes them up again between ``global_route -start_incremental`` and ``-end_incremental``. After routing, each gate pin that ``check_antennas`` reports gets a diode beside it and its net is routed again.

.. code-block:: text

   eco: new apb_clk leaf beside clkbuf_leaf_21_apb_clk, on clknet_4_7__leaf_apb_clk
   eco: 40 cells added, 111 fill cells removed under them
   eco: 75 nets to route
   eco: routing 75 nets took 519 s
   eco: antenna round 1 for 6 pins
   eco: routing 6 nets took 540 s
   eco: antenna round 2 for 1 pins
   eco: routing 1 nets took 588 s
   eco: 47 cells added with 7 antenna diodes, 125 fill cells removed under them
   eco: 0 router markers, 0 antenna pins

The stage took 29.5 minutes, three detailed routes of about 9 minutes each, since every detailed route on the routed top runs the router's first passes over the whole block however few nets it takes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top (r15)
     - Patched top (r22)
   * - Cells added, as ``signoff`` counts them (antenna diodes aside)
     -
     - 36 (goal at most 60); 47 with the 11 diodes
   * - Cells moved, removed or resized
     -
     - 0, 0 and 0 (goal: none moved)
   * - Nets routed again (``signoff`` frozen)
     -
     - 182; the stage freed 75, and 7 more in its antenna rounds
   * - Setup, slow corner, through the partition's views
     - +1.055 ns
     - +1.051 ns
   * - Hold, fast corner, through the partition's views
     - +0.065 ns
     - +0.064 ns
   * - Flat setup and hold, ``func``, slow and fast (``scripts/flat_timing.tcl``)
     - +0.602, +0.226 and +0.062 ns
     - +0.602, +0.221 and +0.045 ns
   * - New paths (``signoff`` slack, worst)
     -
     - hold +0.288 ns slow on ``u_armed_sync.stage1[3]`` to ``armed_sync[3]``; recovery +6.093 ns typ at ``armed[0]``
   * - Crossing from ``armed[K]`` to ``u_armed_sync.stage1[K]``, slack against the 8.51 ns bound (OpenROAD on the final parasitics)
     -
     - slow 6.689, 7.677, 6.598 and 5.810 ns; fast 7.864, 8.218, 7.824 and 7.534 ns for channels 0 to 3
   * - ``ch_clk`` insertion, slow and fast (``scripts/clock_report.tcl``)
     - 2.951 and 1.369 ns at most
     - 2.951 and 1.369 ns at most
   * - Power, workload
     - 160 mW
     - 160.1 mW
   * - IR drop, top
     - 0.58%
     - 0.58%
   * - Mutants, default draw on the patched RTL
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.0% and 98.7%
     - 99.0% and 98.7%

``equiv`` proved all 2,305 registers' next states, clocks and resets and all 110 outputs of the patched layout equal to the resynthesized patched RTL. ``frozen`` found no change to pins, outline, placement or the clock trees beyond the new flops and the new leaf. ``crossings`` takes the new crossing as a two-flop synchronizer (``armed*`` in the configuration). The twelve new flops are plain ``sg13g2_dfrbpq_1`` flops and stay off the scan chains, whose lengths do not change.

The project's own checks ran on the patched top with ``make eco-checks``: flat timing in both modes and corners, insertion and skew, the top floorplan, scan shift of the top's chains, the four-state reset test on the patched RTL, and the clock-stop and reset-release scripts on the patched RTL and netlist. All passed.

Second sign-off with the review's bench cases
---------------------------------------------

The review of the change asked for two more bench cases (rows ECO-3 and ECO-4 of the review table): ``STATUS`` read through a held drain after the stop of an armed channel, by the ADC and by ``RUN``, and bit 5 read in the first access after a disp reset during a tile read-out and again once the channel waits for a trigger. They are in ``eco/tb_status_armed.patch`` from commit ``d14fb44``. A capture flop that keeps its value through a stop fails only the new ``restart`` case (28 lines such as ``ch0 STATUS 20 read 300 ns after the APB stop shows armed while draining``). On the same patched database, ``signoff run signoff/acq_top-eco.toml -j 4`` at that commit gave **SIGNOFF PASS acq_top-eco** (33 checks, ``record`` passing against the figures written above), with mutants 29 of 30 and 19 of 20, coverage 99.0% and 98.7%, and 30.6 s of bench CPU time.

Not done in this run
--------------------

The release run of 1.1 (a clean clone, every level from synthesis, ``--release``) has not been made. This run patched the 1.0 top of the build tree, whose layout equals release 1.0's. It was made later as run r24 (``runs/r24-release-1.1.rst``).

The bench's checks cannot tell the AND with the running state from the armed state alone, because the trigger leaves its armed state in the cycle after a stop reaches it, long before the stopped state rises. A copy of the patched RTL without the AND passes all twelve runs.
