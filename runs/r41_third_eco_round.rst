Third ECO round on r40
======================

r41 is r40's layout after its threshold swaps (``5_eco2_vt.odb``) taken
through a third round of the engineering change (``eco3``, commit 73c9e86),
its threshold swaps (``eco3-vt``), the final stage and GDS, on 8 threads.
The round was meant to mend the two misses that r40 left at sign-off: hold
at three ``din_data`` ports at FF and 165 pins over the data transition limit
at SS.

Causes
------

Hold. In the second round the func pass repaired slew and then hold in one
session. The slew repair re-estimated the nets it changed, and the hold
repair that followed saw no miss behind ``din_data[487]``, ``[510]`` and
``[491]``, which ended 3.0 ps short after the reroute. Run alone on r40's
extracted wires in a probe, the same hold repair put a buffer on the worst
of them and met it by 13.9 ps.

Transition. A probe on r40's final database compared the transition at the
165 pins over the limit at SS with extracted wires and with the resizer's
placement estimate, the one that the slew repair plans with. The estimate
gave a third of the extracted figure (median, tenth percentile 0.24). 139 of
the 165 pins gained more than 20 ps along their wire, on nets whose routes
took jogs, layer changes and detours round the bank macro columns. The
repair therefore judged them fixed. A larger wire estimate does not single
them out:

.. list-table:: Wire estimate scaled, r40 at SS (probe)
   :header-rows: 1

   * - Resistance and capacitance a micron
     - Of the 165 pins, over 75 ps in the estimate
     - Of 5,356 sampled pins that pass on extracted wires, over 75 ps
   * - platform values
     - 0
     - 0
   * - 1.5 times
     - 2
     - 23
   * - 2 times
     - 14
     - 211

Fix
---

Each round now runs three passes (``flow/eco.tcl``). The shift pass repairs
scan hold as before. A new design pass, with extracted wires in ``func``,
sizes clock drivers, then buffers long routes (``flow/eco_slew.tcl``) and
runs the slew repair. The func pass extracts again and repairs setup and
hold, so that hold is judged on extracted wires for every net that the
design pass left, and routes the changed nets of all three passes.

A route buffer goes in front of the loads of a net that are over the
repair's target (60 ps, the limit less the 20 % margin) with more than
20 ps gained along the wire. It is placed halfway along the net's global
route guides from the driver to the farthest such load, and moved back
towards the driver while that point falls on a macro. On r40's extracted
wires a probe put 145 such buffers on 145 nets, and 24 pins stayed over the
limit with the new nets estimated.

Repair and route
----------------

.. list-table:: ECO passes of round 3
   :header-rows: 1

   * - Pass
     - Found
     - Changed
     - Time
   * - shift
     - 41 hold endpoints under 10 ps at FF (worst +4.6 ps)
     - 40 hold buffers, 80 nets unrouted
     - 10 min
   * - design, clock drivers
     - 61 clock pins over 40 ps at SS
     - 2 drivers sized up (a branch buffer to BUFx24, a row gate to ICGx2)
     -
   * - design, route buffers
     - 238 load pins over 60 ps with over 20 ps along the wire, on 145 nets
     - 145 route buffers, mean path to the farthest load 91.7 um
     -
   * - design, slew repair (20 % margin)
     - 373 pins
     - 401 buffers in 318 nets, 55 cells resized; 1,194 nets unrouted
     - 14 min
   * - func, setup and hold (10 ps margin)
     - no setup endpoint; 123 hold endpoints, worst -3.9 ps at
       ``u_scanner.buffer0_data[487]``
     - 32 hold buffers, worst hold +10.0 ps before the route
     -
   * - func, route of every signal net along its guides
     - 1,432 nets unrouted
     - 0 violations after 92 minutes, peak 37.7 GB
     - 113 min in all

The swaps after the route changed no cell, with setup at +7.6 ps and the
drivers of the 20 pins over the transition limit not open to a swap. SLVT is 7.59 % of 214,756 cells.

.. code-block:: text

   eco: 238 load pins over 60.0 ps at SS with over 20.0 ps gained along the wire, on 145 nets
   eco: 145 route buffers inserted (0 placed on the straight line for want of guides), mean path to the farthest load 91.7 um
   5_eco3_func_before (func): setup WNS 6.8 ps, TNS 0.0 ps at SS, hold WNS -3.9 ps, TNS -13.7 ps at FF
   5_eco3_vt_before: setup WNS 7.6 ps at SS, hold WNS -1.1 ps at FF, 20 max slew violations
   6_final: setup WNS 7.6 ps, TNS 0.0 ps at SS, hold WNS -1.1 ps, TNS -1.4 ps at FF

Results
-------

.. list-table:: r40 and r41 on the final layout
   :header-rows: 1

   * - Figure
     - r40
     - r41
     - Source
   * - setup WNS, worst corner and mode
     - +6.3 ps
     - +8.2 ps (``fch_req_ready`` into the fetch unit, SS)
     - sign-off command, ``slack``
   * - hold WNS at FF, ``func``
     - -3.0 ps on 6 endpoints
     - +0.3 ps (``din_data[510]``)
     - same
   * - hold WNS at FF, ``shift``
     - +4.6 ps
     - +9.3 ps
     - same
   * - pins over 75 ps, SS / TT / FF, each mode
     - 165 / 91 / 71
     - 20 / 2 / 0 (worst 109.9 ps at ``wire133254/A``)
     - sign-off command, ``electrical``
   * - clock pins over 45 ps, SS / TT / FF
     - 17 / 16 / 16 (worst 64.2 ps)
     - 20 / 16 / 16 (worst 66.2 ps)
     - ``make check-clocks``
   * - register arrival spread, SS / TT / FF
     - 60.0 / 50.6 / 46.4 ps
     - 62.1 / 52.9 / 47.8 ps
     - same
   * - trunk segments off M6 and M7
     - 408 of 7,652 (303.9 um)
     - 411 of 7,614 (303.7 um), 564 vias and 74 patches off the stacks
     - ``make check-trunks``
   * - SLVT share, cells
     - 7.59 % of 214,087
     - 7.59 % of 214,756
     - ``make check-layout``
   * - scan chains
     - 16 pass
     - 16 pass over 2,180 cycles
     - ``make scan-sim``

The sign-off command's ``slack`` passes every item on r41, and reported
only that the pending row for it must go. Its ``electrical`` fails slew at
SS and TT in both modes and passes at FF:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 3339 s
           fail slew/func/SS: 20 pins over; worst wire133254/A 0.1099 ns (at most 0.075), _189985_/Y 0.09857 ns (at most 0.075)
           fail slew/func/TT: 2 pins over; worst wire133254/A 0.08322 ns (at most 0.075), _156722_/A 0.07635 ns (at most 0.075)
   FAIL  slack        42 of 43 items passed, 3343 s
           fail pending/*: nothing fails under the pending row kpf:slack: remove the row
   figures: period_ns=1.25 setup_slack_ns=0.008198 hold_slack_ns=0.000306

16 of the 20 pins at SS were over on r40 with less than 20 ps gained along
their wire, so no route buffer was put in front of them, and the slew
repair with its 20 % margin left them as well. Two are inputs of new route
buffers. The worst paths of each mode are in ``r41_worst_paths.txt``, and
the routed layout and clock tree pictures (``layout.png``, ``clocks.png``)
are drawn from r41.

The sign-off command's ``drc`` passes on r41's GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4399 s
           note: the deck ran on 162 of the die's 806 windows; --seed draws others
           note: 76938 markers lie in 16 rules that stock blocks break too, and are not judged

The sign-off command's ``power`` and ``ir`` pass on r41 with the same
drop as on r39:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1097 s
   PASS  ir           2 of 2 items passed, 1701 s
   figures: power_mw=132.16
   drop/VDD  pass  0.98286 % (at most 2), 6.88 mV at g_ctx_bank[2].u_ctx_bank.u_tag.u_macro (91.96, 244.08)
   drop/VSS  pass  1.0441 % (at most 2), 7.31 mV at g_ctx_bank[2].u_ctx_bank.u_tag.u_macro (91.96, 243.696)

The hand-off views were written from r41 (``make views``, 4 threads). The
LEF check and the read-back pass, with 0 differences from the RTL's 1,616
port bits.

Not run or not finished
-----------------------

- A first start of the round with a 15 ps hold margin found 10,383 shift
  endpoints under the margin (79 at 10 ps on r40) and was stopped before it
  added buffers. The round ran with 10 ps.
- The flow's own final report reads hold at -1.1 ps on ``din_data[510]``,
  where the sign-off command reads +0.3 ps. The last hold pass of r42 mends
  it (runs record r42).
- The sign-off command's clock and routing checks and its ``--record`` run
  were not run on r41. Its clock check ran on r40 alone for 4 hours 13
  minutes (129 minutes of them in its audit of ``func`` at SS) and was
  stopped in its audit of ``shift`` at SS.
