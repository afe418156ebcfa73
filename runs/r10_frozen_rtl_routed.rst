Frozen RTL routed and signed off, and the clock tree reworked
=============================================================

Two pieces of work are in this run: the first routed layout of the frozen
RTL (commit e45d9f1) with its sign-off run, and experiments on the clock
tree and on placement repair, judged before routing, whose results went
into the flow after the routed layout had been built.

Routed layout of the frozen RTL
-------------------------------

The layout is the flow of commit 35724b7 run with ``MACRO_STACK_GAP=0``,
that is, with stacked macros abutted as in the earlier passes. With that
setting the floorplan stage places every instance and pin where this
layout has them (158,445 instance and pin records compared, all equal).
It therefore has the four-row grid via stacks and the early clock for the
P1 key registers and ``head_ready``, but not the two-row gap between
stacked macros, nor the tree and placement changes below. The stages ran
one by one on 4 threads up to global route (``GRT_REPAIR=0``) and on 10
for detailed routing. The ECO stage was not run: the final stage read the
routed database.

Detailed routing took 90 minutes and peaked at 30.2 GB. It left the six
known M4 spacing violations beside the abutted edges of stacked macros
(two hold macros, four data macros under their tag macros).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS at FF
   * - global route, no repair (r09)
     - -198.9 ps
     - -524 ns
     - -142.7 ps
   * - final, extracted
     - -209.1 ps
     - -563 ns
     - -141.8 ps (TNS -49.6 ns)

The cell area stays 42,825 um2 (56 % of the core). The worst setup path runs
from the sweep's busy flag (``u_fetch_unit.u_sweep.sweep_busy``) through
its buffer tree to the fill context registers of the fetch unit. The worst
hold paths are scan shift paths between ``victim`` registers of context
bank 3, and the fill data into the data macro of bank 3, whose clock
arrives at 440 ps at FF, 211 ps after the source register's: the parent
net of its macro buffer is the 186 um net described below.

The sign-off run on this layout (``--record``, with the configuration and the
r09 pending rows of commit 35724b7) took 7,077 s on 6 cores and ended with
SIGNOFF FAIL. It wrote 21 figures to runs/signoff.csv (among them
126.2 mW of power and about 1,758,000 um of wire).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, bench, design, structure, grid, coverage, equiv,
       crossings, gatesim, parasitics, corners, placement, lvs, mutants,
       power, macros, exceptions, sdc, constrained, goals
     - pass
   * - drc
     - pass on its rules; it failed only on the r09 pending row, since
       removed. The four-row M5-M8 via stacks cleared the 530 M6.W.2 and 99
       V7.M7.EN.1 markers of r08 and r09.
   * - rtl
     - pass on its proof; it failed only on the r09 pending row, since
       removed. The layout is of the frozen RTL.
   * - ir
     - fail: static drop 2.73 % on VDD and 3.11 % on VSS, against 2 %, at
       the tag macro of bank 2 (r09: 1.30 % and 1.56 %). The only change to
       the grid since r09 is the cut of the M5-M8 stacks to four rows, a
       likely cause that has not been shown.
   * - slack
     - open: setup -209.1 ps at SS (``u_key_window.key[497]`` to the address
       of bank 2's tag macro), 6,665 of 52,551 endpoints, TNS -562.8 ns;
       hold -143.3 ps at SS and -141.8 ps at FF (scan shift between
       ``victim`` registers of bank 3), 2,837 endpoints at FF. Setup in the
       ``shift`` mode passes.
   * - electrical
     - open: 8,422 pins over the 75 ps data transition at SS, worst 618.0 ps
       at the input of a placement buffer; 3,079 at TT, 2,001 at FF
   * - clocks
     - open: port register skew 84.7 ps at SS (``fch_req_data[4]``, 7 of
       2,041 port registers over 62.5 ps), 75.7 ps at TT and 70.1 ps at FF;
       clock transition 175.9 ps at TT on 72 register clock pins (the
       sidecar's ``held_descriptor`` registers)
   * - routing
     - open: the six M4 spacing violations of the router

``runs/r10_worst_paths.txt`` holds the worst setup and hold path of each
mode from this run.

The own checks on its final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - pass, 16 chains (860 s)
   * - clock transition
     - fail: 718 pins over 45 ps at SS, worst 378.7 ps at the input of bank
       3's macro buffer; 222 at TT, 174 at FF
   * - register arrival spread (``core_clk``)
     - fail: 282.2 ps at SS, 239.8 ps at TT, 216.2 ps at FF
   * - shift mode
     - 11,186 flops behind clock gates have no arrival in OpenSTA with
       ``scan_en`` at 1
   * - SLVT
     - pass: 0.70 % of cells (1,362 of 195,580); no flop or clock buffer off
       LVT
   * - trunk layers
     - fail: 2,576 of 34,917 trunk shapes off M6 and M7
   * - channel straps
     - pass: 26 channels, each with a VDD and a VSS strap

Clock tree experiments
----------------------

Each variant rebuilt the tree on the frozen RTL's placement of this layout
and was judged with ``flow/report_clocks.tcl`` at SS with placement
parasitics, before hold repair. The spread is that of the late clock
arrival at the 24,804 ``core_clk`` flops, over all of them and from the 1st
to the 99th percentile (the early-clocked P1 key and ``head_ready``
registers stand at the low end on purpose).

.. list-table::
   :header-rows: 1

   * - Variant
     - Worst clock transition
     - Pins over 45 ps
     - Spread, all / 1st-99th
   * - committed tree before this run (after hold repair)
     - 441.0 ps (a macro buffer's input)
     - 817
     - 302.4 / 140.9 ps
   * - A: without obstruction-aware buffering
     - 197.3 ps
     - 752
     - 210.0 / 91.8 ps
   * - B: committed tree, ``repair_clock_nets`` at its default 151 um
     - 233.1 ps
     - 781
     - 237.8 / 136.0 ps
   * - C: A, gate clusters within 50 um, clock wires buffered at 60 um
     - 94.8 ps
     - 621
     - 214.6 / 112.7 ps
   * - D: C with leaf clusters of 12 within 30 um, wires buffered at 40 um
     - 87.0 ps
     - 108
     - 226.2 / 132.6 ps
   * - G: D with BUFx12 macro buffers (commits abcf549 and b6d2faa)
     - 66.2 ps
     - 80
     - 226.2 / 132.6 ps
   * - F: G with ``-balance_levels``
     - same as G
     - 80
     - same as G
   * - H: G, clock gates with late registers clocked from higher up
     - 61.7 ps
     - 146
     - 239.9 / 157.0 ps
   * - J: G without the wire buffers after the tree, buffers every 40 um
       in the tree builder
     - 197.5 ps
     - 346
     - 191.3 / 99.0 ps
   * - I: G without the wire buffers after the tree, the tree builder's own
       long-wire repair (commit a3832ba, reverted)
     - 177.2 ps (the clock port's wire to the root)
     - 316
     - 137.7 / 59.1 ps
   * - K: I, then clock wires buffered at 60 um
     - 99.6 ps
     - 221
     - 191.4 / 99.6 ps
   * - L: I, then clock wires buffered at 40 um
     - 57.8 ps
     - 76
     - 211.6 / 112.2 ps

What the variants showed:

- The committed tree's worst nets were branch buffers that the tree
  builder's obstruction-aware mode had moved out of the macro banks to
  the banks' south-west corner. One level-6 buffer stood at
  (31.5, 147.3) um and drove ten leaf buffers and two macro buffers at
  x = 102-110 um, y = 190-255 um, 186 um of wire.
- The 200 clock gates are the tree builder's "macro" sinks, clustered four
  to a leaf at up to 176 um across. A leaf net of the output stage's gated
  tree spanned 200 um along the east edge.
- Buffering clock wires longer than 40 um after the tree removes most
  transition misses but adds latency to the long branches only, so the
  spread widens (A against D, I against L). In G the registers behind the
  clock gates of the output stage and the sidecar arrive 70 to 90 ps after
  the median, since each gate's tree spreads over much of the block.
- Skew costs setup directly. After G's tree stage the worst setup path
  (``u_scanner.head_data[12]`` to a queue row register) had its launch
  clock 107 ps after its capture clock, 61 ps of it in two wire buffers
  added after the tree. I has the narrowest spread, but its transition
  misses (316 pins at SS, most at the inputs of leaf buffers of the gated
  trees, at 100 to 110 ps) remain, and the full tree stage below favoured
  G on setup.
- H gave such gates a buffer of their own from a net higher up, placed at
  the tree's buffer below that net. The bypass buffer then drives the whole
  distance to the gate, which needs wire buffers again, and the gated
  registers came out later, not earlier. It was not kept.

The full tree stage (tree, taps, then the stage's hold repair) was run
with G and with I on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS at FF after repair
     - Hold buffers
   * - tree of the routed layout above
     - -97.9 ps
     - -191.5 ns
     - -58.4 ps
     - 11,438
   * - G (commit abcf549)
     - -77.8 ps
     - -57.8 ns
     - -97.7 ps
     - 11,498
   * - I (commit a3832ba)
     - -86.4 ps
     - -135.9 ns
     - -56.9 ps
     - 11,123

Both hold repairs stopped with RSZ-0064. G's worst hold paths are scan
shift paths into the sidecar's gated registers, which arrive about 130 ps
after their launching registers at FF. Setup is the harder miss to repair,
so the flow keeps G (commit b6d2faa, which also swaps the tree stage's SLVT
dummy loads to LVT; that combination has not been judged here).

Setup repair after the tree
---------------------------

``repair_timing -setup -skip_last_gasp -repair_tns 20`` on 4 threads, on
the database of G's tree stage read again with the kit's clock wire
estimate (WNS -102.6 ps, 4,584 endpoints), ran 170 iterations in 48
minutes and moved WNS to -75.0 ps. It stalled on the paths from the
scanner head into the queue rows' ``row_next`` registers: about 25 logic
levels and 1,190 ps of data path at SS, which sizing and buffering cannot
bring under the period. It was stopped; the flow still repairs no setup
after the tree.

Placement repair
----------------

The electrical misses of the routed layouts were already in the placed
database: its report listed 3,980 slew violations right after
``repair_design``, which itself had reported 51. The placer's
timing-driven rounds leave their own parasitics behind. With
``estimate_parasitics -placement`` ahead of it, ``repair_design`` on the
same global placement repaired 1,592 nets (2,804 buffers, 402 resized
cells, +0.6 % area, 401 s on 2 threads) and left none; setup WNS was
-141.5 ps against -137.8 ps. The flow now runs that second repair after
the first, with the test controls held as in this trial, and the detailed
placement stage repairs again after legalization.
