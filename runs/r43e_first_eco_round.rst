First ECO round on r43
======================

r43e is r43's routed layout (commit 179d2c8 from synthesis, runs record
r43) taken through one ECO round, its threshold swaps, the last hold pass,
the final stage and GDS, on 8 threads. It is not signed off: 3,667 of its
signal nets have no wire. The round's shift and design passes
ran with ``flow/eco.tcl`` of commit ba23c44, its func pass with that of
commit 2e14227 and its route pass with that of commit 44cf228, the swaps
with ``flow/eco_vt.tcl`` of 179d2c8, the last hold pass with
``flow/eco_hold.tcl`` of 7d2bb2f. The passes' code for repair is the same in
all of them. It is the first layout of the stale-slot RTL and the aged
derates to be signed off.

Route of the round
------------------

Until this run the func pass repaired setup and hold, routed the changed
nets globally and then every signal net in detail, all in one session. Two
ways of saving the 92 to 113 minutes of that route failed on r43:

- The route of the changed nets alone (``ECO_REROUTE=changed``), with every
  other wire kept, as the last hold pass does for a few nets. With the
  10,342 changed nets of this round the detailed router reported 5.8
  million violations at 60 % of its first pass and was stopped at 41 GB,
  as on r36e (3.7 million at 30 %).
- Before that, in the func pass's own session with three corners of
  extracted wires loaded, the router grew to 48 GB in its first pass and
  was killed by the kernel.

The func pass now ends after its repair with the changed nets unrouted, and
a route pass, in a session without timing data, routes the nets that the
three passes list globally and then every signal net in detail along its
guides (``ECO_REROUTE=all``, the default). The global router's incremental
mode keeps its guides in memory and writes none to the database, so both
routers run in the route pass: a route pass that read the func pass's
database found 3,667 unrouted nets without guides and stopped. It now
checks that every unrouted signal net is listed by a pass. The last hold
pass skips its route when it adds no buffer.

The detailed route of every net ended with no violation, and left 3,667
nets unrouted. They are exactly the nets of the cells that the design pass
(2,867) and the func pass (800) added, all created in a session before the
route pass, and none of them got a guide from the incremental global route
(a probe that reconnected two of them in a fresh session and closed the
incremental mode found no guide on either). The router counts no violation
on a net that it never routes. A check after each detailed route
(``check_routed`` in ``flow/checks.tcl``, called by the route stage, the
route pass and the last hold pass) now stops the flow on a signal net
without a wire. Run alone, it fails r43e's final database with 3,667 nets
and passes r43's routed one.

.. list-table:: ECO passes of r43e
   :header-rows: 1

   * - Pass
     - Found
     - Changed
     - Time
   * - shift
     - hold -17.1 ps at FF in ``shift``, 761 endpoints under the 10 ps margin
     - 396 hold buffers, 749 cells added, 1,494 nets unrouted
     - 13 min
   * - design, clock drivers
     - 108 clock pins over 40 ps at SS, register arrival spread 76.6 ps
     - 20 drivers sized up, spread 76.5 ps
     -
   * - design, route buffers
     - 2,058 load pins over 67.5 ps with over 20 ps along the wire, on 975
       nets
     - 975 route buffers, mean path to the farthest load 101.8 um
     -
   * - design, slew repair (10 % margin)
     - 1,806 slew violations
     - 1,892 buffers in 1,455 nets, 637 cells resized; 2,867 cells added and
       655 resized in the pass, 7,326 nets unrouted
     - 15 min
   * - func, setup and hold (10 ps margin)
     - setup -13.5 ps (TNS -86.6 ps, 15 endpoints) at SS, hold -19.3 ps
       (1,124 endpoints under the margin) at FF
     - 11 cells resized (10 in threshold), 800 hold buffers, 1,524 more
       nets unrouted
     - 10 min
   * - route
     - 10,342 nets listed
     - global route of the listed nets, detailed route of every signal net:
       0 violations, peak 32.3 GB
     - 77 min in the router
   * - ``eco-vt``
     - setup +0.3 ps at SS, hold +7.1 ps at FF, 209 pins over the slew limit
     - 21 cells swapped for setup, 130 for transition; setup +10.6 ps, 89
       pins over; SLVT 7.90 % of 215,268 cells
     - 10 min
   * - ``eco-hold``
     - no hold endpoint under the 6 ps margin
     - none
     - 4 min

.. code-block:: text

   5_eco_func_before (func): setup WNS -13.5 ps, TNS -86.6 ps at SS, hold WNS -19.3 ps, TNS -479.0 ps at FF
   eco: round 1, 10342 nets routed globally
   [INFO DRT-0199]   Number of violations = 0.
   5_eco_vt_after: setup WNS 10.6 ps at SS, hold WNS 7.1 ps at FF, 89 max slew violations
   eco_hold: 0 hold buffers, 0 nets to route

Results
-------

The sign-off command read the final layout with the RTL and constraints of
179d2c8. Its ``parasitics`` and ``lvs`` items fail on the open nets, so its
``slack`` and ``electrical`` figures below time those nets without wires and
are not a sign-off.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 3472 s
           fail SS: 3667 of 216119 loaded nets have no or partial parasitics (unrouted or open?): eco_route_net_0132310, ...
   FAIL  lvs          6 of 7 items passed, 607 s
           fail opens: 3667 of 216325 nets open: eco_route_net_15132325 (eco_route_buf_15133031/Y on M1 ... does not reach _155674_/A), ...
   FAIL  slack        42 of 43 items passed, 3477 s
           fail pending/*: nothing fails under the pending row kpf:slack: remove the row
   OPEN  electrical   7 of 13 items passed, 3466 s
           fail slew/func/SS: 89 pins over; worst wire134622/A 0.1297 ns (at most 0.075), place95456/Y 0.1153 ns (at most 0.075)
   PASS  drc          3 of 3 items passed, 2536 s
   PASS  corners      11 of 11 items passed
   PASS  size, structure, crossings, grid, placement, macros
   N/A   frozen (the configuration freezes nothing), antenna (the kit has no antenna rules)

.. list-table:: r43n and r43e
   :header-rows: 1

   * - Figure
     - r43n (no ECO round)
     - r43e
     - Source
   * - setup WNS at SS, ``func``
     - -7.9 ps (5 endpoints)
     - +10.6 ps in the flow's final report; the sign-off command's
       ``slack`` passes, with 3,667 nets unrouted
     - flow, sign-off command
   * - hold WNS at FF
     - -17.1 ps (8 endpoints)
     - +7.1 ps in the flow's final report; ``slack`` passes, as above
     - same
   * - pins over 75 ps, SS / TT / FF, each mode
     - 4,500 / 1,737 / 1,289
     - 89 / 15 / 9 (worst 129.7 ps at ``wire134622/A``), as above
     - sign-off command's ``electrical``
   * - clock pins over 45 ps, SS / TT / FF, each mode
     - 31 / not run / 8
     - 26 / 12 / 9 (worst 58.7 ps at ``clkbuf_leaf_27_pcie_clk/A``, 54.2 ps
       on ``core_clk``)
     - own clock check, six runs
   * - register arrival spread, SS / TT / FF (macro pins included)
     - 76.6 / not run / 51.7 ps
     - 76.4 / 58.0 / 50.6 ps
     - same
   * - trunk segments off M6 and M7
     - not run
     - 474 of 7,525 (367.5 um), 675 vias and 97 patches off the stacks
     - own trunk check
   * - SLVT share, flops and clock buffers off LVT
     - not run
     - 7.90 % of 215,268 cells, none
     - own layout check (pass)
   * - supply shapes on reserved M7 tracks
     - not run
     - 0 of 6,700 VDD and 6,600 VSS
     - own reserved-track check (pass)
   * - scan chains
     - not run
     - 16 pass over 2,192 cycles
     - own scan shift simulation (pass)

The layout picture ``runs/layout.png`` is drawn from r43e's GDS.

Not run
-------

- The sign-off command's ``sdc``, ``constrained`` and ``exceptions`` items
  were still running, and its ``power`` and ``ir`` not started, when the
  run was stopped. Its ``clocks``, ``routing``, ``equiv``, ``rtl`` and
  ``gatesim`` items, a ``--record`` run and the
  hand-off views were not run on r43e.
- The open nets are not mended. A route of them needs guides: a full
  global route before the route of every net, or an incremental global
  route in the session that creates the nets, are the two ways left, and
  neither has been tried.
