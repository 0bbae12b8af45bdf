Edit list of the 1.4 ECO, read on the 1.3 top
=============================================

Run ``r41`` read the routed 1.3 top (final DEF ``782b9f3e...``) before the ECO's edit list was fixed, and derived the list with ``scripts/eco_derive.py`` from the 1.3 and patched synthesised netlists (commit ``13082b1`` and its successors up to the one of run r43).

The APB loop on the 1.3 extraction (``scripts/apb_loop.tcl`` with ``SLACK_LIST``, slow corner) gave ``prdata`` +1.412, ``apb_pready`` +1.493, ``apb_pslverr`` +1.635, bridges +1.469 and register units +1.413 ns, as in run r38. ``apb_prdata[3]`` had +1.690 ns through the channel return and +2.823 ns through its global-page term, so that term settles 1.13 ns earlier and is where the read of bit 3 joins. The ``TRIG_OUT`` flops had +1.413 (``trig_out_channel[0]``), +1.607 and +1.797 ns, and ``trig_out_req`` +7.818 ns.

.. code-block:: text

   eco_derive: registers: 2305 in 1.3, 2306 patched, added ['trig_out_any'], removed []
   eco_derive: registers whose next state reads trig_out_any: ['apb_prdata[3]', 'trig_out_any', 'trig_out_req']
   eco_derive: spares left out: spare_regs_mux2_1
   eco_derive: spares assigned, 2924 um of pin-to-pin distance
   set eco_counts {new_nets 16 connections 44 moved_pins 2 tapped_nets 10 rerouted_nets 2 spares 15}

The script finds each net that the new logic needs by its function in the routed 1.3 netlist, with every flop output and port as an input. These nets exist there:

.. list-table::
   :header-rows: 1

   * - Function
     - Nets in the routed 1.3 netlist
   * - Channel K's start event, ``start_sync[K] & ~start_seen[K]``
     - ``_05580_`` and its buffered copies ``drive_net_185``, ``net5933`` (channel 0), ``drive_net_360`` and ``_05578_``, ``net5936`` (1), ``_05571_``, ``net7979`` (2), ``_05573_``, ``net5938`` (3), among others
   * - ``TRIG_OUT`` address decode
     - ``_08192_``
   * - ``TRIG_OUT`` write enable, without strobe
     - ``_08278_``
   * - Inverted read decision, ``!(psel & !accepted & !pwrite)``
     - ``_07542_``
   * - Selected event in ``trig_out_req``'s next state (pin ``_17278_/A1`` moves)
     - ``_04841_``
   * - Inverted global-page term of ``apb_prdata[3]``'s next state (pin ``_13094_/A2`` moves)
     - ``_08163_``
   * - ``apb_pwdata[3]`` and ``apb_pstrb[0]`` after their input buffers
     - ``net8706`` (``wire8712``), ``net8716`` (``wire8722``)
   * - apb domain reset of the ``TRIG_OUT`` flops
     - ``net5550``

There is no single net for the write enable AND ``apb_pstrb[0]``, as the plan expected, so a spare ``sg13g2_nand2_1`` makes it. Its low output selects the write data on the mux's A0 input, so no inverter is needed.

Two mappings were tried before the one of run r43. The first used both of the APB group's ``sg13g2_mux2_1`` spares, one for the bit and one for the request's event select. The output pin of ``spare_regs_mux2_1`` lies under held Metal2 of ``u_trigger.external_wait[3]`` and ``spare_regs_inv1_1``'s tie net, beside ``spare_regs_buf4_0``'s output pin on Metal1, and the router left a short or a Metal1 spacing marker there in four runs (run r42). That mux is now left out (``ECO_AVOID`` in ``mk/eco.mk``), and the event select is built from gates, which needs two more than the group's four NAND2 and four NOR2 can give. So the four starts are ORed in the ``ch0`` group, off the APB loop, and sent west inverted by an ``sg13g2_inv_2``. The first mapping also tapped ``apb_pwdata[3]`` and ``apb_pstrb[0]`` at their west-edge pins, which ``signoff`` failed (a port met logic with no buffer, hold -0.022 ns at the fast corner to the new flop, and an antenna ratio of 230 on ``apb_pwdata[3]``'s Metal5). They are now tapped after their input buffers.

The script chose among equal nets by iterating a Python set, so two runs gave different event taps. It now sorts them and breaks ties by name, and three runs with different hash seeds wrote the same list.

The list of run r43 (``build/acq_top_eco/eco/edits.tcl``) uses 15 spares: 11 of the APB group (``spare_regs_nand2_0`` to ``_3``, ``nor2_0``, ``nor2_2``, ``nor2_3``, ``inv1_0``, ``inv1_1``, ``mux2_0``, ``dfrbp_1``) and 4 of the ``ch0`` group (``spare_ch0_nor2_2``, ``nor2_3``, ``nand2_0``, ``inv2_0``). It has 16 new nets (the flop's two outputs among them), 44 spare pin connections (16 outputs and 28 inputs), 2 moved pins, 10 tapped nets and 2 nets routed again in full, and it releases 28 tie nets. The tapped nets and their layers in the 1.3 DEF:

.. list-table::
   :header-rows: 1

   * - Net
     - Layers in the 1.3 DEF
   * - ``_07542_``, ``_08192_``, ``_08278_``, ``net5550``
     - Metal1 to Metal3, Via1 and Via2
   * - ``_05573_``, ``net5933``, ``net5936``, ``net7979``
     - Metal1 to Metal5, Via1 to Via4
   * - ``net8706``, ``net8716``
     - Metal1 to Metal5, Via1 to Via4
   * - ``_04841_``, ``_08163_`` (rerouted)
     - Metal1 to Metal3, Via1 and Via2

Not checked here: the delay that each tap adds was not read tap by tap before the list was fixed. The slack lists of runs r41 and r43 give the change at every APB endpoint instead (run r43).
