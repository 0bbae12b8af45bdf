Forced full reroute of the 1.3 top
==================================

Run ``r34`` measured M, the largest move of any path that one full reroute gives on an unchanged routed 1.3 top. ``scripts/full_reroute.tcl`` read run r33's third routed top (``route.odb``, the one that ``make`` takes up from), removed the wires of every signal net, and routed again with the route stage's layer adjustments, globally and then in detail on 8 threads, with no other change. Both databases were extracted with the kit's nominal rules and scaled to the slow corner as the flow does, and ``scripts/apb_loop.tcl`` listed every endpoint's setup slack on each (``SLACK_LIST``).

.. code-block:: text

   full_reroute: 17461 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   full_reroute: 69 antenna nets after the reroute

.. list-table:: Setup slack at the slow corner (ns)
   :header-rows: 1

   * - Endpoints
     - Detailed route
     - After the full reroute
     - Move
   * - ``prdata``
     - +1.267
     - +1.379
     - +0.112
   * - ``apb_pready``
     - +1.761
     - +1.866
     - +0.105
   * - ``apb_pslverr``
     - +1.933
     - +2.101
     - +0.168
   * - bridges
     - +1.297
     - +1.144
     - -0.153
   * - register units
     - +1.173
     - +1.339
     - +0.166
   * - Any endpoint (6,451 compared)
     -
     -
     - -0.578 (``g_channel[3].u_regs.timebase[7]``) to +0.439, median 0.027 in size
   * - Endpoints under 3 ns on either route (1,640)
     -
     -
     - -0.363 (``scan_out[7]``) to +0.407

So M is 0.58 ns. With a full reroute in the patch stage, the loop would need 1.58 ns and every top path 1.08 ns on the global routes and on the detailed route's extraction, and run r33's third top has 1.173 ns on the extraction, so the 1.3 patch routes only the nets that it changes. The reroute also left 69 nets over the antenna rule, which a full-reroute patch repairs in further rounds of the router.
