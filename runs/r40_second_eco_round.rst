Second ECO round on r39
=======================

r40 is r39's layout after its threshold swaps (``5_eco_vt.odb``) taken
through a second round of the engineering change (``eco2``, commit 96be2b1),
its own threshold swaps (``eco2-vt``), the final stage and GDS, on 8
threads. The round was meant to mend what r39 left: hold at three
``din_data`` ports, 196 pins over the data transition limit and 27 clock
pins over the clock transition limit at SS.

Clock drivers
-------------

On r39 the worst clock pin (115.9 ps at SS) was the input of the root buffer
below clone 5 of the sidecar's stage clock gate, which an ICGx1 drove across
38.5 um. Each ECO func pass now takes the driver of every clock pin over
40 ps at SS, with the extracted wires, one size up its ladder, in up to four
rounds, before any other repair. The first run of the pass stopped in
``repair_design`` on mixed parasitics (EST-0104) after the swaps, so the pass
now annotates the extracted SPEF again once a driver has changed.

.. code-block:: text

   eco: 32971 clock input pins, register arrival spread 77.5 ps (416.0 to 493.6 ps) at SS
   eco: clock driver u_release.u_sidecar.u_stage_gate.u_cell_clone_5 ICGx1_ASAP7_75t_L to ICGx2_ASAP7_75t_L
   eco: clock round 1, 84 pins over 40.0 ps, 6 drivers sized up
   eco: clock round 4, 62 pins over 40.0 ps, 0 drivers sized up
   eco: 8 clock drivers sized up, register arrival spread 59.9 ps (416.0 to 475.9 ps) at SS

Six drivers went up one step (two branch buffers to BUFx16f, three row gates
of the release queues to ICGx2) and the sidecar clone to ICGx4. The 62 pins
left over 40 ps hang on drivers that are already BUFx24, so sizing cannot
mend them.

Repair and route
----------------

.. list-table:: ECO passes of round 2
   :header-rows: 1

   * - Pass
     - Found
     - Changed
     - Time
   * - shift
     - 79 hold endpoints under 10 ps at FF (worst +7.0 ps)
     - 70 hold buffers, 139 nets unrouted
     - 9 min
   * - func, slew (20 % margin)
     - 2,756 pins
     - 1,976 buffers in 1,664 nets, 1,098 cells resized
     -
   * - func, setup
     - 9 endpoints
     - 31 cells resized (28 in threshold)
     -
   * - func, hold (10 ps margin)
     - 66 endpoints
     - 57 hold buffers
     -
   * - func, route of every signal net along its guides
     - 8,208 nets unrouted
     - 0 violations after 89 minutes, peak 38.9 GB
     - 117 min in all

The swaps after the route found no path within 5 ps of setup and swapped 6
drivers for transition. SLVT is 7.59 % of 214,087 cells, and the cell area
45,653 um2 (59 % of the core).

.. list-table:: Flow's final report, extracted, r39 and r40
   :header-rows: 1

   * - Figure
     - r39
     - r40
   * - setup WNS at SS
     - +14.3 ps
     - +6.4 ps
   * - hold WNS at FF
     - -4.9 ps (3 ports)
     - -3.9 ps, TNS -14.2 ps (``din_data[487]``, ``[510]``, ``[491]``)
   * - pins over 75 ps at SS
     - 196
     - 165
   * - clock pins over 45 ps at SS (own check)
     - 27, worst 115.9 ps
     - 17, worst 64.2 ps
   * - register arrival spread, SS / TT / FF (own check)
     - 77.5 / 56.9 / 46.7 ps
     - 60.0 / 50.6 / 46.4 ps
   * - trunk pieces off M6 and M7
     - 370 (269.2 um)
     - 408 (303.9 um), 552 vias and 78 patches
   * - router violations
     - 0
     - 0

Cause of the transition misses that stay
-----------------------------------------

The pins over the limit on r40 are largely the same pins as on r39
(``wire132733/A`` 154.7 ps on r39 and 147.9 ps on r40), although the round's
slew repair found 2,756 pins with its 20 % margin. 109 of the 165 lie within
5 um of a macro, most in the channels between the bank macro columns
(x 0 to 150 um, y 100 to 250 um). The net into ``wire132733/A`` joins two
buffers in one row 37.6 um apart on either side of a bank macro column, and
its routed wire is 172.6 um long (24.4 fF and 3.7 kOhm in the SPEF), since
the macro blocks the lower layers and the router goes round its end. The
repair estimates the straight wire between the pins, so it finds nothing to
buffer on such a net, and the reroute gives the same detour again. Buffering
these nets needs an estimate that sees the macro, such as the global
router's, or buffers kept out of the channels.

Hold at the din ports
---------------------

The round did not reach the hold misses at the ``din_data`` ports. The
session's report before repair showed ``din_data[487]`` at -4.9 ps, but the
hold repair, which runs after the clock sizing and the slew repair, started
from a worst of -3.2 ps at another endpoint and put no buffer on the port's
path, which has the same cells on r39 and r40. The slew repair changes many
nets, and the resizer times a net that it has changed with its placement
estimate in place of the extracted wire, so the repair may have seen these
paths slower than they are. That was not traced to a net, but a probe
confirms the order as the cause: in a session on r40's ``5_eco2_vt.odb``
with its extracted SPEF and nothing else changed, ``repair_timing -hold
-hold_margin 10`` started from ``din_data[487]`` at -3.9 ps, found 126
endpoints under its margin and put 88 buffers in, one of them
(``hold137247``) on the port's path, which then met hold by 13.9 ps. The
probe's database was not routed or kept. The input delay
of these ports counts from the register that the constraints pick near the
mean clock arrival, ``u_fetch_unit.issue_frame[10]`` at 237.2 ps at FF in
the flow's final report and a front register of release queue 20 at
238.0 ps in the sign-off command's, so the flow and the sign-off command
agree on it. The capturing registers in the scanner are clocked at about
291 ps. The next round should repair hold ahead of the slew repair, on
the extracted wires.

.. code-block:: text

   5_eco2_func_before (func): setup WNS 14.3 ps, TNS 0.0 ps at SS, hold WNS -4.9 ps, TNS -19.9 ps at FF
   [INFO RSZ-0046] Found 66 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -3.159 |  -3.159 | u_release.u_sidecar.held_descriptor[253]$_DFF_P_/SI
       final |       0 |      57 |            0 |    +0.0% |  10.009 |   0.000 | u_scanner.buffer0_data[85]$_DFFE_PP_/D
   6_final: setup WNS 6.4 ps, TNS 0.0 ps at SS, hold WNS -3.9 ps, TNS -14.2 ps at FF

Own checks on r40
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clocks
     - fail: 17 pins over 45 ps at SS (worst 64.2 ps at
       ``clkbuf_2_2_0_u_release.u_output.g_entry[2].entry_clk_clone_3_copy/A``),
       16 at TT (60.1 ps) and 16 at FF (59.4 ps), in both modes; register
       arrival spread 60.0, 50.6 and 46.4 ps at SS, TT and FF, within 80 ps
   * - trunks
     - fail: 408 of 7,652 segments off M6 and M7 (303.9 um), 552 vias and
       78 patches outside the pin stacks
   * - layout
     - pass: SLVT 7.59 % of 214,087 cells, no flop or clock buffer off LVT,
       37 channels strapped
   * - reserved tracks
     - pass: 0 of 6,700 VDD and 6,600 VSS shapes on M7 on a reserved track

An excerpt of the trunk check's report is in ``runs/r40_trunk_check.txt``.

The pins still over 45 ps are the upper buffers of the output buffer's
entry clocks, the branch buffer ``clkbuf_4_15__f_core_clk`` with its
copies, ``clkbuf_0_core_clk`` and ``delaybuf_2_core_clk``, whose drivers are
BUFx24 already. They need a split of the driving net in the tree stage.

Sign-off command on r40
-----------------------

``signoff run signoff/kpf.toml -D flow=... --only slack,electrical -j 3`` ran
on r40's final database and GDS (3,240 s). Setup is met at every corner in
both modes. Hold misses at FF in ``func`` only, on the ``din_data`` ports,
and is met in ``shift`` at every corner (+4.6 ps at FF).

.. code-block:: text

   setup/func/SS pass 0.00628 ns (at least 0), fch_req_ready to u_fetch_unit.issue_frame[3]$_DFFE_PP_/D
   hold/func/FF fail -0.002985 ns (at least 0), din_data[487] to u_scanner.buffer0_data[487]$_DFFE_PP_/D; 6 of 57037 endpoints miss, by 0.008745 ns in all
   hold/shift/FF pass 0.004634 ns (at least 0), u_fetch_unit.bank_fill_ctx[116]$_DFF_P_/QN to g_ctx_bank[3].u_ctx_bank.u_data.u_macro/wd_in[11]
   slew/func/SS fail 165 pins over; worst wire132733/A 0.1479 ns (at most 0.075), place107508/A 0.1363 ns (at most 0.075)
   slew/func/TT fail 91 pins over; worst wire132733/A 0.1404 ns (at most 0.075), _189781_/B 0.1264 ns (at most 0.075)
   slew/func/FF fail 71 pins over; worst wire132733/A 0.1368 ns (at most 0.075), _189781_/B 0.1227 ns (at most 0.075)

.. list-table:: Sign-off command, r39 and r40
   :header-rows: 1

   * - Item
     - r39
     - r40
   * - worst setup (func, SS)
     - +9.7 ps
     - +6.3 ps
   * - worst hold (func, FF)
     - -1.6 ps on 2 endpoints, TNS -2.9 ps
     - -3.0 ps on 6 endpoints, TNS -8.7 ps
   * - worst hold (shift, FF)
     - met
     - +4.6 ps
   * - slew pins over 75 ps, SS / TT / FF
     - 196 / 113 / 87
     - 165 / 91 / 71
   * - capacitance and port buffers
     - pass
     - pass

The worst setup and hold paths of each mode at SS and FF are in
``runs/r40_worst_paths.txt``. The scan shift simulation passed on r40's
final netlist (16 chains over 2,180 cycles, 1,271 s).

The sign-off command's ``drc`` item passed on r40's GDS in a run of its
own (``--only drc -j 2``, 4,219 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4219 s
           note: the deck ran on 162 of the die's 806 windows; --seed draws others
           note: 77130 markers lie in 17 rules that stock blocks break too, and are not judged

Not run on r40: the sign-off command's routing, LVS, IR and gate-level
checks, and the views. The sign-off command's ``clocks`` item, started
beside the others with one job, was stopped without a verdict after 125
minutes (07:31 to 09:36), 72 of them in its audit of ``func`` at SS on one
thread, so port register skew stays last judged on r10.
