Last hold pass on r41
=====================

r42 is r41's layout after the third round's threshold swaps
(``5_eco3_vt.odb``) taken through a last hold pass (``eco-hold``,
``flow/eco_hold.tcl`` of commit b4364c0), the final stage and GDS, on 8
threads.

Cause
-----

Each ECO round routes every signal net again along its guides, and the
reroute moves hold slack. On r41 the round's hold repair had put
``din_data[510]`` at +10.0 ps at FF, and after the reroute the flow's final
report read -1.1 ps and the sign-off command +0.3 ps. The capturing register
of that port is clocked about 52 ps after the register that its input delay
counts from, so the port paths carry little hold slack of their own.

Fix
---

The last hold pass reads the swapped layout with its extracted wires,
repairs hold with a 6 ps margin, legalizes only the new buffers, and routes
only the nets that they change. Every other wire stays, so the route cannot
move the slack of other paths. A first run of the pass beside a sign-off run
was killed out of memory at 35.8 GB in its detailed route. Run alone, it
took 29 minutes, 9 of them in the router's pin access and 11 in its one
iteration, which ended with no violation at 37.8 GB.

.. code-block:: text

   eco_hold: before, setup WNS 7.6 ps at SS, hold WNS -1.1 ps, TNS -1.4 ps at FF
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco_hold: 2 hold buffers, 4 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   6_final: setup WNS 7.6 ps, TNS 0.0 ps at SS, hold WNS 5.5 ps, TNS 0.0 ps at FF

Results
-------

.. list-table:: r41 and r42, sign-off command
   :header-rows: 1

   * - Figure
     - r41
     - r42
   * - setup WNS, worst corner and mode
     - +8.2 ps
     - +8.2 ps (``fch_req_ready`` into the fetch unit, SS)
   * - hold WNS at FF, ``func``
     - +0.3 ps (``din_data[510]``)
     - +6.9 ps (``din_data[510]``)
   * - hold WNS at FF, ``shift``
     - +9.3 ps
     - +9.3 ps
   * - pins over 75 ps, SS / TT / FF, each mode
     - 20 / 2 / 0
     - 20 / 2 / 0 (worst 109.9 ps at ``wire133254/A``)

The sign-off command's ``slack`` passes every item on r42 and reported only
that the pending row for it must go, which the run's checkout still held.
The worst paths of each mode are in ``r42_worst_paths.txt``.

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 2319 s
           fail slew/func/SS: 20 pins over; worst wire133254/A 0.1099 ns (at most 0.075), _189985_/Y 0.09857 ns (at most 0.075)
   FAIL  slack        42 of 43 items passed, 2321 s
           fail pending/*: nothing fails under the pending row kpf:slack: remove the row
   figures: period_ns=1.25 setup_slack_ns=0.008198 hold_slack_ns=0.006946

Not run
-------

The own checks, the sign-off command's DRC, power and IR checks and the
hand-off views were run on r41 and not again on r42, which differs from it
by the two hold buffers and the wires of four nets.
