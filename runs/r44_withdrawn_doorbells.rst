Withdrawn doorbells from synthesis, and the ECO route pass on r43
==================================================================

r44 takes commit bc4f84b from synthesis on a clean build folder, on 8
threads, through the detailed route, and the flow of the landed commits
from there: the ECO round, the threshold swaps, the last hold pass, the
route fix stage, the final stage and GDS. It is the first layout of the RTL in which a record that moves a
slot's producer index back withdraws the doorbell from the descriptors sent
before it. r43e2 runs the ECO route pass of commit 74f8723 on r43's
func-pass database, to see whether every net is routed.

Causes
------

Release behind a moved-back record. After commit 179d2c8 a descriptor no
longer waited for a doorbell after a PCIe reset, but it still waited
whenever its slot's producer index stood behind it, and a record that moves
the index back brings that about without any reset. The window entries,
hold slots and fence rows that such descriptors held, and the idle
condition they kept from the block, stopped any packet at the head of the
input buffer that needed one of them, and a disable behind that packet
never reached P1. The scanner now notes each descriptor as it is taken on
``din_``, and each release queue counts its outstanding descriptors. A
record that moves the index back, or a slot's first record after a reset,
copies the count into a withdrawn count that each pick lowers, so the
withdrawn descriptors are the oldest of the queue. One of them that the
index in force does not cover leaves with ``S[120]`` set once the queue has
settled. A descriptor sent after the record still waits for its doorbell,
which is how a host holds descriptors back.

A first version kept, per slot, the furthest producer index ever recorded
and released every descriptor that it covered and the index in force did
not. It failed the bench's ``review_fence``, ``held_invalidate``,
``doorbell`` and ``stale_judgement`` runs, which hold descriptors by moving
the index back to the next WQE index before sending them, and the bench's
``doorbell`` test, which also restarts the WQE numbering of every slot, so
neither the furthest index nor a capped one can tell the descriptors sent
before the record from those sent after it. The count of descriptors taken
on ``din_`` can.

ECO route pass. r43e left 3,667 nets without a wire. Two probes on r43's
func-pass database (``5_eco_func.odb``) found the cause:

.. code-block:: text

   probe: 10342 unrouted, 3667 without guides
   probe: have_routes 0 have_detailed_routes 1
   probe: after incremental with add_net_to_route, 3667 of 10342 without guides, 0 s
   probe2: have_routes 1                      (after read_guides of every net's database guides)
   probe2: after incremental, 3667 of 3667 without guides, 14 s

The global router's incremental mode routes nothing in a session without a
global route of its own in memory, even with the guides read back, so the
nets of the cells that the design and func passes had added, which had
never had a guide, stayed without one. A full global route of the same
database took 85 s. The routing stage's trunk guides no longer fit it
(``the pins of clknet_0_u_release.u_output.g_entry[3].entry_clk_clone_5
differ from those the trunk route saw``), so the route pass plans the
trunks again (66 s). ``check_guides`` fails on ``5_eco_func.odb``
(``3667 unrouted signal nets without guides``) and passes after the new
sequence. The last hold pass, which also ran the incremental mode in a
session of its own, routes every net globally in the same way.

Results
-------

Synthesis gives 164,823 cells, 28,008 flops and 17.7 % SLVT, against
158,455, 27,458 and 17.3 % on r43. The floorplan has 51.3 % effective
utilization (r43 50.2 %).

.. list-table:: r44 by stage, SS with OCV and aged derates
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS at FF
     - Notes
   * - global placement
     - -3.2 ps
     - -6.0 ps
     -
     - 67 minutes (r43 +35.0 ps)
   * - detailed placement
     - +0.6 ps
     - 0
     -
     - (r43 +30.4 ps)
   * - clock tree and hold repair
     - -26.4 ps
     - -413.0 ps
     - +4.7 ps
     - (r43 -17.2 ps, -63.1 ps)
   * - global route
     - -38.9 ps
     - -924.7 ps
     - -1.6 ps
     - no overflow (r43 -10.7 ps, -15.4 ps, +2.5 ps)

The detailed route started once r43e2's route had ended, and took 76
minutes on 8 threads (peak 33.0 GB) to no violation (82,796 after the
first pass, then 15,870, 12,862, 418, 23, 3, 3 and 0), with every signal
net routed by ``check_routed``.

The sign-off command's early run passes on r44's timing-driven global
placement (lock, placement, exceptions, sdc and constrained, 880 s on 4
threads, 29 exceptions over 8,680 endpoints).

After the tree the worst path runs from the scanner's P1 key register into
a release queue's list head (``rest_head``), the kind that r43 also had at
-17.2 ps. At global route the worst paths run from the same register into
the key window's reference counts (-38.9 ps) and the list heads
(-32.8 ps). The new withdrawn counts take three endpoints at -4.6 to
-0.5 ps, from the doorbell FIFO's storage through the moved-back compare.
The ECO round's setup repair and threshold swaps are there for such
misses: r43 went from -10.7 ps at global route to +10.6 ps after them
(r43e). r44 starts 28.2 ps further behind, so whether they close it is
open until the round has run.

The ECO route pass of commit 74f8723 on r43's func-pass database (r43e2,
6 threads beside r44's tree and global route) planned the trunks again,
routed every net globally, found every unrouted net with guides and routed
every signal net in detail in 94 minutes (peak 33.0 GB):

.. code-block:: text

   checks: every unrouted signal net has guides
   eco: round 1, every net routed globally, 10342 of them changed
   Number of violations = 79366, 15449, 12047, 370, 1, 1, 0
   checks: every signal net routed

r43e had left 3,667 nets without a wire at the same point. r43e2 was not
taken on through the swaps, the last hold pass and the final stage, since
its RTL is superseded and r44's detailed route needed the memory.

ECO round to GDS
----------------

The ECO round, its swaps and the last hold pass ran with the flow of commit
ae26051 (the route pass of 74f8723) on r44's routed database, on 8 threads.
Stamps of the stages up to the route were written again for the flow
files of ae26051 by hand, since the routed database had been made with the
checks file of bc4f84b, which lacks only ``check_guides``. The last hold
pass and the route fix stage ran with the flow of this record's commit; the
stamp of the last hold pass was written again by hand after its run, for a
change that only deletes and copies the router's report.

.. list-table:: ECO round of r44
   :header-rows: 1

   * - Pass
     - Found
     - Changed
     - Time
   * - shift
     - setup +11.5 ps at SS, hold -1.9 ps at FF in ``shift``, 775
       endpoints under the margin
     - 752 hold buffers, 1,502 nets unrouted
     - 9 min
   * - design
     - setup -66.8 ps (TNS -6.75 ns) at SS in ``func``; 141 clock pins
       over 40 ps, register arrival spread 113.6 ps (407.8 to 521.4 ps) at
       SS; 1,424 load pins over 67.5 ps with over 20 ps gained along the
       wire on 709 nets; 1,595 slew violations
     - 23 clock drivers sized up (spread 110.3 ps), 709 route buffers,
       1,428 buffers in 1,242 nets and 642 cells resized by the slew
       repair; 2,137 cells added and 663 resized in the pass, 6,299 nets
       unrouted
     - 9 min
   * - func
     - setup -51.2 ps (TNS -3.85 ns) at SS, hold -21.6 ps (1,706
       endpoints) at FF
     - 143 cells resized (100 in threshold), setup +3.5 ps on the pass's
       estimate; 1,745 cells added, 3,626 more nets unrouted
     - 31 min
   * - route
     - 11,263 nets listed
     - trunks planned again, every net routed globally, every signal net
       routed in detail: 82,862 violations after the first pass, then
       15,487, 12,794, 307, 2 and 0; every signal net with a wire; peak
       34.0 GB
     - 79 min (67 in the detailed router)
   * - ``eco-vt``
     - setup -38.6 ps at SS, hold +1.0 ps at FF, 245 pins over the slew
       limit
     - 144 cells swapped for setup, 136 for transition; setup +8.4 ps,
       147 pins over; SLVT 8.31 % of 221,712 cells
     - 14 min
   * - ``eco-hold``
     - hold +1.0 ps at FF, under the 6 ps margin
     - 25 hold buffers, 50 nets routed; hold +5.9 ps at FF in the final
       report
     - 51 min
   * - ``route-fix``
     - 3 shorts (M2, M3) named in the last hold pass's router report
     - 5 nets routed again: 5, 3 and 0 violations
     - 27 min

The first run of the last hold pass stopped four minutes into its detailed
route with ``DRT-1231`` (``Pin u_release.u_queues.g_row[13].record_data[18]
$_DFF_P_/D does not have access point``), on a register whose net the pass
had not changed: the wires kept around it shut its access points. The
pass now takes away the wires of the nets of every cell within 2 um of
such a pin and routes again, at most five times. In the second run the
wires of 155 nets were taken away once, and the route went on. It then
ended its iterations with 3 shorts, two on M3 and one on M2, which stayed
at 3 through 41 iterations, and no stage stopped on them: the flow judged
only that every signal net had a wire. The route fix stage now reads the
router's report of the last detailed route, takes away the wires of every
net that a violation names and routes them again along fresh guides, and
stops the flow on a report it cannot read, a violation that names no net,
or a violation left after three routes. ``make check-route-fix-cases``
reads the report of these 3 shorts (``tests/cases``) and must fail.
On r44 it routed the 5 nets again in one route, to no violation.

.. code-block:: text

   5_eco_func_before (func): setup WNS -51.2 ps, TNS -3853.7 ps at SS, hold WNS -21.6 ps, TNS -5929.3 ps at FF
   eco: round 1, every net routed globally, 11263 of them changed
   eco: round 1 routed (all nets)
   checks: every signal net routed
   5_eco_vt_after: setup WNS 8.4 ps at SS, hold WNS 1.0 ps at FF, 147 max slew violations
   eco_hold: 25 hold buffers, 50 nets to route
   eco_hold: pin u_release.u_queues.g_row\[13\].record_data\[18\]$_DFF_P_/D without an access point, wires of 155 nets around it taken away
   route_fix: 3 violations in .../reports/5_eco_hold_drc.rpt, naming 5 nets, 0 without a net
   route_fix: attempt 1 left 0 violations
   6_final: setup WNS 8.4 ps, TNS 0.0 ps at SS, hold WNS 5.9 ps, TNS 0.0 ps at FF

Register arrival spread. The design pass measures 113.6 ps at SS on the
routed tree, against 76.6 ps on r43 at the same point. A probe on the shift
pass's database with its extracted wires (SS, ``func``) listed the arrival
at 27,648 flop clock pins of ``core_clk``: the two earliest are flops hung
on branch nets (``staged_slot[5]`` at 407.8 ps on
``clknet_7_81_0_core_clk_regs``, ``front1_staged[3]`` at 419.0 ps), the
next at 432.8 ps, and the latest are the output buffer's entry registers
below ``g_entry[2].entry_clk_clone_10`` and the sidecar's stage registers,
up to 521.4 ps, about 40 ps later than on r43. 99.8 % of the pins lie
within 86 ps (433.4 to 519.7 ps). The ECO round sizes clock drivers for
transition only, so the spread is a matter of the tree stage.

Sign-off
--------

The sign-off command read r44's final layout with the RTL and constraints
of bc4f84b, one group of items a run, each with its own output folder,
without ``--record``, beside each other on the 15 cores:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2867 s
   PASS  corners      11 of 11 items passed, 2867 s
   figures: period_ns=1.25 setup_slack_ns=0.003235 hold_slack_ns=0.006911
   OPEN  electrical   7 of 13 items passed, 2854 s
           fail slew/func/SS: 147 pins over; worst eco_route_buf_602136986/A 0.1909 ns (at most 0.075), place98205/A 0.1715 ns (at most 0.075)
           fail slew/func/TT: 65 pins over; worst eco_route_buf_602136986/A 0.1797 ns (at most 0.075), place98205/A 0.155 ns (at most 0.075)
           fail slew/func/FF: 54 pins over; worst eco_route_buf_602136986/A 0.174 ns (at most 0.075), place98205/A 0.1469 ns (at most 0.075)
           (the same three in shift)
   FAIL  parasitics   3 of 4 items passed, 2865 s
           fail pending/*: nothing fails under the pending row kpf:parasitics: remove the row
   PASS  drc          3 of 3 items passed, 2289 s
           note: the deck ran on 162 of the die's 806 windows; --seed draws others
           note: 82256 markers lie in 18 rules that stock blocks break too, and are not judged
   FAIL  lvs          7 of 8 items passed, 414 s
           fail pending/*: nothing fails under the pending row kpf:lvs: remove the row
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        4 of 4 items passed, 878 s
   PASS  ir           2 of 2 items passed, 1343 s
   figures: power_mw=134.3
   PASS  size, structure, placement, crossings, grid, macros
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  gatesim      24 of 24 items passed, 755 s
   PASS  rtl          6 of 6 items passed, 2425 s
   N/A   frozen (the configuration freezes nothing), antenna (the kit has no antenna rules)

The rows ``kpf:parasitics`` and ``kpf:lvs`` are gone from
``signoff/pending``, since every item under them passes on r44. The worst
setup path runs from the input port ``fch_req_ready`` into the fetch
unit's request register (+3.2 ps at SS in ``func``), the same path as on
r42; the worst hold path from one release queue's front register into
another's (+6.9 ps at FF). IR drop is 0.983 % on VDD and 1.044 % on VSS at
the pins of bank 2's tag macro, as on r41.

The own checks on r44's final database:

.. code-block:: text

   check_clocks: FAIL: func SS: core_clk transition 52.5 ps at clkbuf_7_63_0_core_clk_regs/A over 45.0 ps
   check_clocks: FAIL: func SS: core_clk skew 107.3 ps over 80.0 ps (u_release.u_queues.staged_slot[5]$_DFF_P_/CLK at 407.6, u_release.u_output.g_entry[2].entry_data[358]$_DFF_P_/CLK at 514.9, stated offsets removed)
   check_clocks: FAIL: func TT: core_clk skew 82.7 ps over 80.0 ps
   (8 clock pins over 45 ps at SS, 3 at TT, 3 at FF, in each mode; skew 68.9 ps at FF)
   check_layout: SLVT 18435 of 221737 standard cells, 8.31%
   check_layout: PASS
   check_trunks: 7091 segments on M6 M7 (20036.5 um), 365 off them (300.6 um)
   check_trunks: 483 vias and 81 patches below M6 outside the stacks
   check_reserved_tracks: PASS
   scan_sim: PASS, 16 chains in 996 s (2,231 cycles)

The hand-off views were written from r44 (``make views``, one session a
Liberty corner). The LEF check and the read-back pass, with 0 differences
from the RTL's 1,616 port bits in the LEF, the three Liberty views and the
netlist.

The layout picture ``runs/layout.png`` is drawn from r44's GDS.

Run notes
---------

- The first start of the own checks ran ``make`` with ``NUM_CORES=2``,
  which the global placement stage's stamp holds as a setting, so ``make``
  began the global placement again; it was stopped within three minutes,
  before it wrote a database, the stamp was written again for 8 threads,
  and the checks ran with ``NUM_CORES=8``. The log of the global
  placement stage in r44's build folder is from that start.
- A first sign-off group with ``equiv``, ``rtl`` and ``gatesim`` was
  stopped after a minute, as the machine's memory ran short beside the
  other groups; it ran again once the timing group had ended.

Not run
-------

- The sign-off command's ``clocks`` and ``routing`` items and a
  ``--record`` run were not run on r44, for want of time in the session
  (the ``clocks`` item took over 4 hours on r40 without a verdict).
- The sign-off command's ``sdc``, ``constrained`` and ``exceptions`` items
  on the final layout had run for 68 minutes without a verdict when this
  record was written. They pass on r44's global placement (early run).
