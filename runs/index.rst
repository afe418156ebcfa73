Run table
=========

Each run that decided something has a record beside this table. Hold, DRC
and overflow are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - r01 first synthesis (32 entries)
     - 5f595b8
     - synthesis
     - not timed
     - not timed
     - not timed
     - 
     - 
     - 21,274 um2 after the scan swap
   * - r02 window size
     - 8259d19
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - r03 first global placement (27 entries)
     - 62df1ab
     - global placement
     - -657 ps
     - -1,331 ns
     - not timed
     - 0.193 at the last timing-driven step
     - 
     - 40,460 um2 (56 % of the core, with macros and buffers)
   * - r04 global placement, depth-balancing script
     - 2389e67
     - global placement
     - -70 ps reported without wires, -148.5 ps with placement parasitics
     - -67 ns without wires, -187.5 ns with them
     - not timed
     - 0.194 at the last timing-driven step
     - 
     - 41,257 um2 (54 % of the core, with macros and buffers)
   * - r05 detailed placement and repair (doc/floorplan.rst)
     - 2389e67 RTL
     - detailed placement
     - -8.6 ps
     - -0.02 ns
     - not timed
     - 
     - 
     - 53.7 % of the core
   * - r06 first clock tree and global route (runs/r06_first_clock_tree.rst)
     - 2389e67 RTL, flow of b00fc05
     - global route
     - -211.9 ps
     - -479 ns
     - -70.4 ps at FF
     - 0
     -
     - 43,148 um2 (56 % of the core) after the tree and hold buffers
   * - r07 first detailed route (runs/r07_first_detailed_route.rst)
     - 2389e67 RTL, flow of b00fc05
     - final (fill and extraction)
     - -240.4 ps (extracted)
     - -556 ns
     - -69.7 ps at FF
     -
     - 6 router violations (M4 spacing at macro corners)
     - 43,148 um2 (56 % of the core)
   * - r08 first sign-off run (runs/r08_first_signoff_run.rst)
     - 2389e67 RTL, layout of r07
     - sign-off command, stopped after 3,440 s
     - -240.4 ps (sign-off)
     - -556 ns
     - -69.7 ps at FF
     -
     - 530 M6.W.2 and 99 V7.M7.EN.1 at grid via stacks
     -
   * - r09 second routed pass (runs/r09_second_pass.rst)
     - 2389e67 RTL, tree of f278410
     - final, sign-off run recorded
     - -284.3 ps (extracted, flow and sign-off)
     - -599 ns
     - -115.6 ps at FF
     - 0
     - 6 router violations, grid DRC as r08
     - 43,135 um2 (56 % of the core)
   * - r09 frozen RTL (runs/r09_second_pass.rst)
     - e45d9f1, flow of 2c5670e
     - global route
     - -198.9 ps
     - -524 ns
     - -142.7 ps at FF
     - 0
     -
     - 42,825 um2 at global route (56 % of the core)
   * - r10 frozen RTL routed (runs/r10_frozen_rtl_routed.rst)
     - e45d9f1, flow of 35724b7 with ``MACRO_STACK_GAP=0``
     - final, sign-off run recorded
     - -209.1 ps (extracted, flow and sign-off)
     - -563 ns
     - -141.8 ps at FF (-143.3 ps at SS)
     - 0
     - 6 router violations; sign-off DRC passes
     - 42,825 um2 (56 % of the core)
   * - r10 reworked clock tree (runs/r10_frozen_rtl_routed.rst)
     - e45d9f1, tree of abcf549 on r10's placement
     - tree stage
     - -77.8 ps
     - -58 ns
     - -97.7 ps at FF
     -
     -
     - 
   * - r11 committed flow to global route (runs/r11_committed_flow_grt.rst)
     - e45d9f1, flow of b6d2faa
     - global route
     - -198.2 ps
     - -670 ns
     - -74.6 ps at FF
     - 0
     -
     - 43,316 um2 at global route (56 % of the core)
   * - r12 RTL restructuring of the worst setup paths (runs/r12_rtl_setup.rst)
     - b7743bb, flow of 60e9103
     - global placement
     - -16.1 ps (+142.0 ps at synthesis without wires)
     - -0.13 ns
     - not timed
     -
     -
     - 41,905 um2 (54 % of a core 1.5 % above the frozen outline)
   * - r13 SLVT restored, cloned clock gates, tree balanced by its builder (runs/r13_slvt_and_gated_tree.rst)
     - e45d9f1
     - global route
     - -55.8 ps placed globally, +1.2 ps after repair, -277.8 ps after the tree, -278.3 ps at global route
     - -17.3 ns, 0, -92.1 ns, -526.0 ns
     - -12.0 ps after the tree, -76.0 ps at global route (FF)
     - 0
     - 
     - 
   * - r14 power grid for static IR drop (runs/r14_ir_grid.rst)
     - e45d9f1, cells and power of r10, floorplan of r11
     - grid only, static drop 0.98 % VDD and 1.03 % VSS with r10's routed cells and power (four-row grid 2.72 % and 3.10 %)
     - not timed
     - not timed
     - not timed
     -
     - grid alone: 0 markers in the judged rules (sign-off item and kit deck on M4 to M9)
     - 
   * - r15 restructured RTL through the tree stage (runs/r15_restructured_rtl_tree.rst)
     - b7743bb, flow of a794e03
     - tree and func hold repair; the shift hold pass did not finish
     - +4.8 ps placed globally, +1.9 ps after repair, -311.4 ps after the tree
     - 0, 0, -48.7 ns
     - -24.6 ps after the tree (FF)
     - 
     - 
     - 
   * - r16 output stage off the late port inputs (runs/r16_output_stage.rst)
     - 35cf5cb
     - synthesis
     - +119.7 ps at synthesis without wires (r15's RTL: +142.0 ps)
     - 0 at synthesis without wires
     - not timed
     -
     -
     - 34,899.9 um2 of cells at synthesis
   * - r17 output stage RTL through the tree stage (runs/r17_output_stage_tree.rst)
     - 205c200, flow of 7e39d28 and 813f0a4
     - tree and func hold repair; global route stopped in its overflow rounds
     - -3.2 ps placed globally, +2.5 ps after repair, -97.5 ps after the tree
     - -8.6 ps, 0, -31.7 ns
     - +2.3 ps after the tree (FF)
     - M6 1,243, M7 4,455 after three rounds (probe)
     -
     -
   * - r18 window and scanner head paths (runs/r18_window_paths.rst)
     - 302a986 and e7e80d7
     - synthesis
     - +147.7 ps at synthesis without wires (r16's RTL: +119.7 ps)
     - 0 at synthesis without wires
     - not timed
     -
     -
     - 34,801.7 um2 of cells at synthesis
   * - r19 window and scanner RTL through global route (runs/r19_window_rtl_grt.rst)
     - e7e80d7, flow of 12790e2
     - global route without repair
     - +41.4 ps placed globally, +31.7 ps after repair, -61.8 ps after the tree, -161.2 ps at global route
     - 0, 0, -28.6 ns, -129.8 ns
     - +3.6 ps after the tree, -29.0 ps at global route (FF, func); shift +4.9 ps after its pass
     - 0
     -
     -
   * - r20 detailed route of r19 (runs/r20_route_pin_access.rst)
     - e7e80d7, flow of 666626a
     - detailed route, stopped (DRT-0255 on 22 off-track macro pins)
     -
     -
     -
     - 0 at global route
     - not reached
     -
   * - r21 release queue refill and insert (runs/r21_release_queues.rst)
     - f4ad7ba and 7dc3a12
     - synthesis
     - +222.6 ps at synthesis without wires, on e7e80d7 with the new queues only (r19's RTL: +147.7 ps)
     - 0 at synthesis without wires
     - not timed
     -
     -
     - 35,873.6 um2 of cells at synthesis
   * - r22 context bank, fetch unit and hold write paths (runs/r22_bank_fetch_paths.rst)
     - cf3edeb, 5567027 and 78918a7
     - synthesis
     - +101.5 ps at synthesis without wires, in the release queues of r19 (r19's RTL: +147.7 ps)
     - 0 at synthesis without wires
     - not timed
     -
     -
     - 34,740.2 um2 of cells at synthesis
   * - r23 rebuild with the macros on the M4 tracks (runs/r23_macro_gap_rebuild.rst)
     - e7e80d7, flow of 92c770f
     - global route, repair stopped
     - +16.5 ps placed globally, +12.5 ps after repair, -37.3 ps after the tree, -273.3 ps at global route
     - 0, 0, -5.5 ns, -158.2 ns
     - +4.7 ps after the tree, -45.4 ps at global route (FF, func); shift -0.3 ps after its pass
     - 0
     -
     -
   * - r24 RTL of r21 and r22 through global route (runs/r24_new_rtl_grt.rst)
     - 7dc3a12, flow of 92c770f, tree stage of 2f07939
     - global route without repair
     - -50.8 ps placed globally, +1.7 ps after repair, -52.0 ps after the tree, -192.8 ps at global route
     - -0.8 ns, 0, -2.2 ns, -41.6 ns
     - +4.5 ps after the tree, -125.0 ps at global route (FF, func); shift +4.8 ps after its pass
     - 0
     -
     - 152,383 cells after synthesis
   * - r25 directed bench cases (runs/r25_bench_cases.rst)
     - 69717bb, bench of c4fa51c
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - r26 placement time, estimates and repair probes (runs/r26_placement_and_route_probes.rst)
     - e7e80d7
     - probes on r19 and r23
     - see the record
     -
     -
     - 6,787 with the M2 and M3 cut (rejected)
     -
     -
   * - r28 fetch grant paths (runs/r28_fetch_grant_paths.rst)
     - 542f1ef
     - synthesis
     - +190.2 ps at synthesis without wires, in the window reference counts (4540d51: +155.8 ps)
     - 0 at synthesis without wires
     - not timed
     -
     -
     - 155,504 cells, 35,840.0 um2 at synthesis
   * - r27 tree copies in the feeding net's box, routed (runs/r27_routed_layout.rst, runs/r30_tree_copies_and_repair.rst)
     - 7dc3a12, placement of r24, tree stage of 23c2f79 without the repair after the reorder
     - detailed route (0 violations); r27n: final without ECO
     - -137.9 ps at global route; -170.3 ps at final (r27n)
     - -18.3 ns at global route; -31.4 ns at final (r27n)
     - -59.8 ps at global route, -73.5 ps at final (FF, func, r27n)
     - 0
     - 0 router violations
     - 
   * - r29 copies halfway, repair after the reorder (runs/r30_tree_copies_and_repair.rst)
     - 7dc3a12, placement of r24
     - global route without repair
     - -162.9 ps
     - -22.6 ns
     - -41.6 ps (FF, func)
     - 0
     -
     -
   * - r30 copies in the feeding net's box, repair after the reorder (runs/r30_tree_copies_and_repair.rst)
     - 7dc3a12, placement of r24, tree stage of 23c2f79
     - global route without repair
     - -136.9 ps
     - -24.5 ns
     - -42.3 ps (FF, func)
     - 0
     -
     -
   * - r33 mutant survivors (runs/r33_mutant_survivors.rst)
     - 542f1ef, bench of c13c9b0
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - r32 fetch grant RTL from a clean build (runs/r32_fetch_grant_layout.rst)
     - 542f1ef, flow of 53a0e1b
     - global route without repair, then detailed route
     - +1.7 ps placed globally, +0.8 ps after detailed placement, -27.5 ps after the tree, -135.0 ps at global route
     - 0, 0, -0.3 ns, -22.5 ns
     - +4.4 ps after the tree (FF, func), +4.7 ps (shift); -130.1 ps at global route (FF, func)
     - 0
     -
     - 155,504 cells after synthesis
   * - r35 window allocation path (runs/r35_window_allocation_path.rst)
     - 5a27c47
     - synthesis
     - +200.9 ps at synthesis without wires, in the window reference counts (542f1ef: +190.2 ps)
     - 0 at synthesis without wires
     - not timed
     -
     -
     - 156,732 cells, 35,951.0 um2 at synthesis
   * - r34 gate tree branches, r34a tree stage of 23c2f79, r34b two gates to a leaf and regrouped (taken by the flow), r34c r34b with a load cap and a 60 um rule on the regrouping (taken back) (runs/r34_gate_tree_branches.rst)
     - 542f1ef, placement of r32
     - global route without repair
     - -135.0 ps (r34a), -107.0 ps (r34b), -111.6 ps (r34c)
     - -22.5 ns (r34a), -24.5 ns (r34b), -26.9 ns (r34c)
     - -130.1 ps (r34a), -34.8 ps (r34b), -65.2 ps (r34c) (FF, func)
     - 0
     -
     - 45,051 um2 (r34a), 45,050 um2 (r34b) after the tree stage (59 %)
   * - r32e r32 after the whole ECO stage, trunks planned apart in its reroute (runs/r32_fetch_grant_layout.rst)
     - 542f1ef, flow of 53a0e1b, ECO reroute with 5c4fffb
     - ECO stage, final stage
     - -222.3 ps at SS after routing (flow's final report)
     - -111.9 ns
     - -2.1 ps (FF, func)
     - 0
     -
     - 3,977 slew pins at SS; trunk wire off M6 and M7 205.0 um; spread 109.0 ps at SS
   * - r36 window allocation RTL from a clean build, trunks planned apart, resistance-aware layers (runs/r36_trunk_routes_and_layers.rst)
     - 5a27c47, tree stage of ff19624, routing stage of e27204f
     - global route, detailed route, final stage without the ECO stage (r36n)
     - +65.0 ps placed globally, +46.0 ps after detailed placement, -9.6 ps after the tree, -12.9 ps at global route (-187.1 ps without resistance-aware layers), -42.8 ps routed (r36n)
     - 0, 0, -0.01 ns, -0.12 ns, -0.12 ns
     - +4.6 ps after the tree (FF, func), +4.8 ps (shift); +0.1 ps at global route; -7.0 ps routed (r36n)
     - 0
     -
     - 156,732 cells after synthesis; r36n spread 90.5 ps at SS, 4,114 slew pins, trunk wire off M6 and M7 329.1 um
   * - r36e r36's routed database through the ECO stage that routes along the saved guides (runs/r37_hold_column.rst)
     - 5a27c47, ECO stage of 5b1fc35
     - ECO stage, final stage
     - +4.3 ps after the ECO stage's repairs (extracted, before the route), -26.1 ps routed (flow's final report)
     - -51.3 ps
     - -2.3 ps (FF, func)
     - 
     - 0 router violations
     - 464 slew pins at SS (4,114 on r36n); 1,744 cells added and 913 resized by the ECO stage; trunk wire off M6 and M7 319.9 um
   * - r37 hold macros in one column facing the east strip (runs/r37_hold_column.rst)
     - 5a27c47, floorplan of 83e92f6, tree stage of 3ac28e9
     - global route
     - -6.2 ps placed globally, +4.6 ps after detailed placement, -40.2 ps after the tree, -3.7 ps at global route
     - 0, 0, -3.11 ns, -5.4 ps
     - +4.6 ps after the tree (FF, func), +4.7 ps (shift); -4.3 ps at global route
     - 0
     -
     - 3,030 slew pins at global route (3,477 on r36), 147 over 150 ps (650); 50.3 % at the floorplan
   * - r38, r38b clock branch nets with more than 16 loads split (runs/r37_hold_column.rst)
     - 5a27c47, r37's placement, tree stage of 9712dd6 (r38b)
     - global route
     - -40.2 ps after the tree (both), -2.3 ps at global route (r38), -8.3 ps at global route (r38b)
     - 
     - +4.8 ps (r38) and +4.5 ps (r38b) after the tree (FF, func)
     - 0 (r38 and r38b)
     -
     - clock pins over 45 ps at the tree stage with placement parasitics 173 (r38) and 188 (r38b) against 288 (r37), spread 143.9 and 104.5 ps against 102.3 ps
   * - r39 r38b routed, through the ECO stage and the threshold swaps (runs/r39_threshold_swaps.rst)
     - 5a27c47, r37's placement, tree stage of 9712dd6, ECO and ``eco-vt`` stages of a04284d
     - final stage
     - -3.1 ps after the ECO route, +14.3 ps after the swaps (flow's final report, extracted)
     - 0
     - -4.9 ps (FF, func, input ports into the scanner's buffers)
     -
     - 0 router violations (route and ECO route)
     - 45,442 um2 (59 % of the core); 196 slew pins at SS in the flow's report; 3,972 cells added and 1,054 resized by the ECO stage, 212 threshold swaps; 27 clock pins over 45 ps at SS (worst 115.9 ps); trunk wire off M6 and M7 269.2 um
   * - r40 r39 through a second ECO round (runs/r40_second_eco_round.rst)
     - 5a27c47, r39's layout, ``eco2`` and ``eco2-vt`` stages of 96be2b1
     - final stage
     - +6.4 ps (flow's final report, extracted)
     - 0
     - -3.9 ps (FF, func, the same input ports into the scanner's buffers)
     -
     - 0 router violations (second ECO route)
     - 45,653 um2 (59 % of the core); 165 slew pins at SS in the flow's report; 2,103 cells added and 1,107 resized by the round; 8 clock drivers sized up; 17 clock pins over 45 ps at SS (worst 64.2 ps); register spread 60.0 ps at SS; trunk wire off M6 and M7 303.9 um
   * - r41 r40 through a third ECO round with route buffers (runs/r41_third_eco_round.rst)
     - 5a27c47, r40's layout, ``eco3`` and ``eco3-vt`` stages of 73c9e86
     - final stage
     - +7.6 ps (flow's final report, extracted); +8.2 ps by the sign-off command
     - 0
     - -1.1 ps (FF, func, ``din_data[510]``) in the flow's report; +0.3 ps by the sign-off command
     -
     - 0 router violations (third ECO route)
     - 45,721 um2 (60 % of the core); 20 slew pins at SS by the sign-off command; 669 cells added (145 route buffers, 72 hold buffers) and 57 resized by the round; 2 clock drivers sized up; 20 clock pins over 45 ps at SS (worst 66.2 ps); register spread 62.1 ps at SS; trunk wire off M6 and M7 303.7 um
   * - r42 r41 through the last hold pass (runs/r42_last_hold_pass.rst)
     - 5a27c47, r41's layout, ``eco-hold`` stage of b4364c0
     - final stage
     - +7.6 ps (flow's final report, extracted); +8.2 ps by the sign-off command
     - 0
     - +5.5 ps (FF) in the flow's report; +6.9 ps by the sign-off command
     -
     - 0 router violations (route of the four changed nets)
     - 2 hold buffers; 20 slew pins at SS by the sign-off command, as on r41
   * - r43 stale slots and aged macro derates from synthesis (runs/r43_stale_slots_and_derates.rst)
     - 179d2c8
     - detailed route, and (r43n) the final stage without ECO rounds
     - -7.9 ps (r43n, flow's final report, extracted); -10.7 ps at global route; +30.4 ps after placement
     - -19.9 ps (r43n); -15.4 ps at global route
     - -17.1 ps, TNS -123.7 ps (FF, r43n); +2.5 ps at global route
     - 0
     - 0 router violations
     - 45,338 um2 (59 % of the core) at global route; 158,455 cells from synthesis; register spread 76.6 ps at SS with the macro clock pins, 31 clock pins over 45 ps at SS (r43n)
   * - r43e r43 through one ECO round, swaps and the last hold pass (runs/r43e_first_eco_round.rst)
     - 179d2c8, r43's layout, ECO passes of ba23c44 to 44cf228, ``eco-hold`` of 7d2bb2f
     - final stage and GDS, 3,667 nets unrouted
     - +10.6 ps (flow's final report, extracted, open nets without wires)
     - 0
     - +7.1 ps (FF) in the flow's report
     - 0
     - 0 router violations, 3,667 nets left without a wire; sign-off ``drc`` passes, ``lvs`` and ``parasitics`` fail on the opens
     - 215,268 cells, 7.90 % SLVT; 89 slew pins at SS by the sign-off command; 26 clock pins over 45 ps at SS (worst 58.7 ps); register spread 76.4 ps at SS with the macro clock pins; trunk wire off M6 and M7 367.5 um
   * - r44 withdrawn doorbells from synthesis (runs/r44_withdrawn_doorbells.rst)
     - bc4f84b; ECO round of ae26051, last hold pass and route fix stage of 5abd9e2
     - GDS and sign-off command (not ``clocks``, ``routing`` or ``--record``)
     - +3.2 ps (sign-off command, SS, ``func``); +8.4 ps in the final report; -38.9 ps at global route; -26.4 ps after the tree; +0.6 ps after placement
     - 0 routed; -924.7 ps at global route
     - +6.9 ps routed (sign-off command, FF); -1.6 ps at global route (FF)
     - 0 at global route
     - 0 router violations after the route (76 minutes on 8 threads, peak 33.0 GB), the ECO route pass (79 minutes, peak 34.0 GB) and the route fix stage (3 shorts of the last hold pass mended); drc, lvs, parasitics, power, ir, equiv and gatesim pass; 147 pins over 75 ps at SS, 65 at TT, 54 at FF (worst 190.9 ps); clock skew 107.3 ps at SS, 8 clock pins over 45 ps at SS
     - 164,823 cells from synthesis, 28,008 flops, 17.7 % SLVT; 51.3 % effective utilization at the floorplan; 221,737 cells and 8.31 % SLVT at the end
   * - r43e2 r43's first ECO round routed again (runs/r44_withdrawn_doorbells.rst)
     - 179d2c8, r43's func-pass database, route pass of 74f8723
     - ECO route pass
     - not timed
     - not timed
     - not timed
     - 
     - 0 router violations, every signal net with a wire (r43e: 3,667 without)
     - 94 minutes on 6 threads, peak 33.0 GB
