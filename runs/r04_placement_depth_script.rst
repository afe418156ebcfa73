Global placement with the depth-balancing synthesis script
==========================================================

``make ci`` ran in a clean clone of commit 2389e67 (the first commit with
the flow library), on 8 threads beside other jobs. Synthesis now maps with
``flow/abc_speed.script``, which balances the covers for depth and then
buffers and sizes. The RTL is that of the first placement record, apart from
the per-slot register writes, which are the same logic.

The tool's own lines::

    floorplan: cells 22011 um2, macros 14691 um2, taps about 9370, core 304.128 x 252.720 um
    [INFO GPL-0101]    Iter: 409, overflow: 0.194, keep resizer changes at: 1, HPWL: 1241264303
    scan: 16 chains stitched, lengths 1766 1766 ... 1767 178 179
    3_gpl: setup WNS -70.2 ps, TNS -67091.5 ps at SS
    Design area 41257 um^2 54% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (r03)
     - This run
   * - logic cells after synthesis
     - 126,623
     - 136,386
   * - SLVT cells
     - 5.9 %
     - 21.5 %
   * - setup WNS at SS, aged
     - -657 ps
     - -70 ps
   * - setup TNS at SS
     - -1,331 ns
     - -67 ns
   * - design area after repair
     - 40,460 um2
     - 41,257 um2

The script turned the serial chains of the first run back into shallow logic
for 8 % more cells. The worst path now runs from the output buffer's credit
flop (``u_release.u_output.pick_allowed``) through the round-robin pick to
the front registers of the release queues (``front1_data``), 8 ps beyond the
62 ps that the plan allows at this stage. The other groups of the first run
no longer lead.

The slack in this run was reported before ``estimate_parasitics``, so it
leaves out the wires and is optimistic. With placement parasitics the same
stage gives -148.5 ps (TNS -187.5 ns), and ``make place`` (detailed
placement and ``repair_timing``) gives -8.6 ps (TNS -0.02 ns). Those figures
and the stage times are in the Aflao-KPF floorplan document, section
Results.

Global placement took about 50 minutes here, against 25 in the first run,
because the machine was shared with a second placement and the design holds
more cells. Not run: detailed placement, timing repair after legalization,
hold.
