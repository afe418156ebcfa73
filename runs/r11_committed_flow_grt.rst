Committed flow on the frozen RTL to global route
================================================

The frozen RTL (commit e45d9f1, the synthesis netlist of r10) went through
the committed flow as far as global route, on 6 threads with
``GRT_REPAIR=0``: the floorplan with the 0.54 um gap between stacked macros
(commit 35724b7), placement with ``repair_design`` after a fresh parasitic
estimate (commit 19ca874, where the estimate came before the only
repair, with the test controls free; that repair took about 40 minutes),
and the reworked clock tree of commit b6d2faa. The flow now repairs twice
instead, the second time with the test controls held, as in r10's trial;
that order has not been run through a whole stage.
It has not been routed. ``make check-floorplan`` and ``signoff run --early``
pass on its global placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS at FF
     - Slew and capacitance violations (report)
   * - global placement
     - -123.3 ps
     - -225 ns
     - not timed
     - 0 (r10's placement: 3,980)
   * - detailed placement and repair
     - -0.2 ps
     - -0.2 ps
     - not timed
     - 126 (r10: 4,014)
   * - tree, after hold repair (12,693 buffers)
     - -127.1 ps
     - -202 ns
     - -67.7 ps
     - 309 (r10: 3,657)
   * - global route, no repair
     - -198.2 ps
     - -670 ns
     - -74.6 ps
     - 4,476 (r10: 7,180)

Global route took 10 minutes with no overflow (M2 50 %, M7 5.8 % of
resources used), for 43,316 um2 of cells (56 % of the core).

Against r10 at global route, setup WNS is the same (-198.9 ps there), TNS
is worse (-524 ns there), hold is half as bad (-142.7 ps there) and the
data transition misses fall by 38 %. The tree did not repeat its
experiment on r10's placement (-77.8 ps and -57.8 ns after the tree): on
this placement the worst path after the tree runs from a kept P1 key copy
(``u_scanner.p1_match_key1[16]``) to a slot-row record, and its launch clock
arrives 143 ps after its capture clock at SS, with four of the wire
buffers that the flow adds after the tree on the launch branch and one on
the capture branch. Which way of buffering
long clock wires is better is therefore not settled by one placement.
