First global placement of the whole block
=========================================

``make gpl`` ran on the RTL of commit 62df1ab (``KW_ENTRIES`` at 27) with the
flow scripts as they stood before they were committed, on 8 threads. Those
scripts used the default ABC script of the flow's first version. The
committed scripts map with ``flow/abc_speed.script`` instead, which gives
136,386 logic cells and 21.5 % SLVT cells on the same RTL. It
synthesized 126,623 logic cells (25,092 flops), sized the core to
301.1 x 250.6 um at 47.7 % utilization, built the grid, placed with timing
on, stitched 16 chains and repaired slew and fanout. Global placement took
25 minutes.

The tool's own lines::

    [INFO RSZ-0038] Inserted 11337 buffers in 18650 nets.
    [INFO GPL-0101]    Iter: 387, overflow: 0.193, keep resizer changes at: 1, HPWL: 1282883568
    scan: 16 chains stitched, lengths 1766 1766 ... 1767 178 179
    3_gpl: setup WNS -656.9 ps, TNS -1330560.9 ps at SS
    Design area 40460 um^2 56% utilization.

Setup at the slow corner, with the aging derate, OCV and 38 ps of
uncertainty, misses by far more than the 62 ps that the plan allows at this
stage. The failing endpoints fall into four groups (``report_checks`` and
``find_timing_paths`` on ``3_gpl.odb`` with placement parasitics).

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst slack
     - Cause
   * - sidecar stage, output buffer
     - 15
     - -758 ps
     - the bounds sum and compare (64-bit subtract, 33-bit add, compare) map
       to a 30-gate carry chain, then an OR5 chain
   * - output-buffer credit, release queues
     - 2,051
     - -733 ps
     - the round-robin pick over 32 queues, then the refill of the front
       registers, maps to a chain of 20 OA21 gates
   * - window keys, tag macro address
     - about 100
     - -437 ps
     - the per-bank round-robin arbiter over the window entries maps to a
       chain of 19 OA21 gates ahead of the key mux
   * - input buffer, release queue rows
     - 211
     - -342 ps
     - P1 match, ``win_ready`` and ``p1_fire`` then the row write enables

The chains come from synthesis. ABC maps for a 1,250 ps target with its own
delay model, which leaves out the derates, the wires and the flop overheads,
so it trades the prefix structures of the RTL for serial chains. The
committed flow maps with a script that balances for depth. Its placed timing
comes from the CI run of the commit that adds the flow library. RTL changes
that move the bounds sum into P9 and precompute the pick masks are the next
step.

Not run: detailed placement, timing repair, and any hold analysis.
