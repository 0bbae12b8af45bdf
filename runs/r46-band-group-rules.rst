Band group rules for shared gates
=================================

Run ``r46`` placed the 1.5 top four times with run r45's netlist, judging each change at placement, where the plan's target for each APB endpoint group is 1.5 ns. Only the band groups changed in trials 1, 3 and 4 (``flow/acq_top/groups.tcl``).

.. list-table:: APB endpoint groups at placement (ns, slow corner, ``scripts/apb_loop.tcl``)
   :header-rows: 1

   * - Trial
     - ``prdata``
     - ``apb_pready``
     - ``apb_pslverr``
     - bridges
     - units
   * - r45, the 1.3 rule (most votes)
     - +1.087
     - +1.409
     - +1.513
     - +1.398
     - +1.014
   * - 1: the APB slave's group wins when it and two channels vote
     - +0.695
     - +3.284
     - +3.384
     - +1.948
     - +0.266
   * - 2: APB slave and units mapped apart, flattened after mapping
     - -17.732
     - -2.405
     - -2.138
     - -4.707
     - -18.727
   * - 3: as 1, but only for a gate that fans out from the slave to two channels or gathers from two channels into it
     - +0.841
     - +2.982
     - +3.128
     - +1.368
     - +0.870
   * - 4: as 3, and such a gate waits until its other side has a group
     - +2.050
     - +3.069
     - +3.286
     - +2.918
     - +1.728

Trial 1 sent channel 1's write-merge gate to the west end, because the slave's write data and a net shared with another channel voted for it, and its register's input then came back over 23 buffers. Trial 2 read the RTL with its hierarchy (``read_slang --keep-hierarchy``) and kept ``apb_regs`` and ``channel_regs`` whole through ABC. It gave 10,924 cells, renamed the slave's and the RUN bits' registers (``u_registers.prdata``, ``g_channel[k].u_regs.run``), and its placement ran single-fanout nets from channel 3 to the west end and back, so it was dropped. Trial 3 still sent the gate that joins channels 1 and 3 on the read return to channel 3, because its sink had no group yet when it was decided.

Trial 4 is the rule the flow keeps: in the majority round a gate that fans out from the APB slave's group to two or more channels, or gathers from two or more channels into it, joins the slave's group, and a gate that spans channels on one side waits until its other side has a group, unless a whole pass made no progress. The groups held 470 cells at the west end against 424 before, and 1 cell stayed free, as before. Its layout is run r47.
