First synthesis of the whole block
==================================

The first synthesis ran on commit 5f595b8 with ``KW_ENTRIES`` at 32, through
``make synth`` (yosys, slow-corner LVT and SLVT libraries). It gave far more
cells than the 50,000 of the estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells (no buffers or ties)
     - 134,772
   * - flops
     - 25,957
   * - clock gates
     - 200
   * - SLVT cells
     - 8,042 (6.0 %)
   * - cell area
     - 21,274 um2 after the scan-flop swap, with 14,691 um2 of macros

The flops explain most of it. The window holds 32 contexts of 128 bits with
five write sources and three read ports. The release queues keep 45 bits for
each of the 128 hold slots and two 45-bit front registers for each of the 32
queues, with 192 look-ups into the window's ready vector. The output buffer
holds five 644-bit entries, and the fetch unit keeps a 128-bit response slot
for each of its 16 tags.

The sign-off size bar is 1.5 times the planned 100,000 cells, so the count
passes it, but it is 2.7 times the estimate. The window was therefore set to
the smallest size that keeps full rate (see the record on the window size).
A smaller release structure is the main open item on size.

Not run here: timing of the synthesized netlist on its own. The placed timing
is in the placement record.
