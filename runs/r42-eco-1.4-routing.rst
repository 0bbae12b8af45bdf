Routing the 1.4 ECO with every other net held
=============================================

Run ``r42`` covers the attempts to route the ECO's nets on the routed 1.3 top without changing any other net, from the first scratch session to the flow of run r43. Each attempt was judged by the scratch session's router markers and, from the fourth on, by ``signoff`` on the ECO top. They are listed in order, failed ones included.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was done
     - Result
     - Cause and fix
   * - 1
     - Every untouched net made special with its wires as special wires; tapped nets left regular with their 1.3 wire and their new pins
     - 5 markers; the router rewrote the tapped nets, including ``apb_pwdata[3]``'s 430 um Metal5 leg and its Via4 cuts
     - A net whose pins change gets new guides and is routed again in full. Tapped nets are held too, and each branch is routed as a net of its own.
   * - 2
     - Branches from the tap pin, with the held wire's shapes on that pin left out
     - 11 markers, 5 of them real: ``eco_any_next`` shorted to ``u_trigger.external_wait[3]`` and a tie net over ``spare_regs_mux2_1``'s output
     - That output pin is under held Metal2, with ``spare_regs_buf4_0``'s output pin beside it on Metal1. Routing on Metal1 as well left a Metal1 spacing marker to that pin in three runs, so the mux is left out (run r41).
   * - 3
     - ``signoff`` on the first full ECO top (landing shapes left out, port taps)
     - ``routing`` and ``drc``: Via1 cut short and spacing at ``_08278_`` and ``_08192_`` (V1.a, V1.b); ``slack``: hold -0.022 ns fast to the new flop; ``electrical``: ports meeting logic unbuffered; ``antenna``: ratios 230 and 352; ``goals``: ``cells_removed`` 28; LVS, equiv, gatesim, ``frozen`` passed
     - The branch's Via1 landed beside the held wire's Via1 on the same small pin. The released ties, left with no connection at all, read as removed cells, so each tie now keeps its net with no load and no wire. The write data and strobe are tapped after their input buffers.
   * - 4
     - Landing vias given to the branch as its first wire
     - Branches came out with no wire, since the router takes a net with a wire as routed
     - Dropped. The branch now starts at a point of the held wire, with a pin drawn there on the layer next to it and the via cut barred around it, and the splice joins the two with a ``Via2_YX``.
   * - 5
     - Routing on Metal1 to Metal4
     - ``antenna``: ``eco_event_none`` ratio 374 on Metal3 at ``spare_regs_nor2_0/A``
     - A jump to Metal4 near the driver split the 700 um leg's Metal3, which met the gate at that step with no diffusion. Routing is held to Metal1 to Metal3.
   * - 6
     - Taps anywhere on the held wire
     - Antenna markers on three branches in the scratch session
     - A branch that joins the wire on the far side of a Metal5 leg meets the driver's diffusion only at Metal5. Taps are now on the part of the wire that reaches the driver on Metal1 to Metal3, or else on the driver's output pin.
   * - 7
     - ``signoff`` on that top
     - ``routing``: Metal3 short ``_08163_`` to ``net7655``, Metal2 spacing ``net5550`` to ``u_trigger.external_wait[2]``; LVS short on the same nets; all else passed
     - The wire path iterator leaves out the router's patch rectangles, so the scratch session held no copy of them. They are now read from the DEF (29,548 patches). The first try matched them by name with the DEF's escapes and missed the bus bits.
   * - 8
     - ``signoff`` on the top of this flow
     - 32 checks passed, ``record`` failed only for want of a recorded row
     - The layout of run r43

The scratch session of the kept flow reports:

.. code-block:: text

   eco_route: 29548 patches read from the DEF
   eco_route: 17515 nets held, with 29548 patches
   eco_route: _05573_: tap at (452.160, 1601.460), pin on Metal2, 396 um from its new pins, 1 free points
   eco_route: net5933: no free point on the driver's side, branch from the driver pin drive_buffer_185/X
   eco_route: 28 nets to route
   [INFO DRT-0199]   Number of violations = 0.

Its antenna check still lists two branches, which in the scratch session end on a drawn pin with no diffusion. Joined to their nets they pass ``signoff``'s ``antenna`` check. The scratch session is the only one that routes, and the router's own check in it is the first screen. ``signoff`` is the judge.

Not done: a per-tap reading of each branch's delay before the list was fixed (run r41). The kit's extra DRC sets and the strict antenna check ran on run r43's GDS only.
