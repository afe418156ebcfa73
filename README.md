# Aflao-KPF

Aflao-KPF is the transmit key-context prefetcher of an RDMA SmartNIC. It scans
64-byte send descriptors ahead of the execution engine, resolves the local key
of each of their three scatter-gather entries against a cache of 1,024 key
contexts, fetches missing contexts from memory, and releases every descriptor
in queue order with a 128-bit resolved sidecar. It is one flat block on ASAP7
at 800 MHz (SS, 0.63 V, 100 C) with 14 SRAM macros. Doorbells arrive on a
500 MHz PCIe-side clock.

![Routed layout](runs/layout.png)

The layout of runs record r44 (RTL of commit bc4f84b from synthesis,
through one ECO round, its threshold swaps, the last hold pass, the route
fix stage and the final stage of commit 5abd9e2), drawn with the
`layout-picture` target's script, metals M2 (blue), M3 (green), M4 (red),
M5 (yellow), M6 (magenta) and M7 (cyan). `runs/clocks.png` shows the clock
tree of r41.

The design is **not signed off**. r44 is the first layout of the current
RTL and constraints taken to GDS and through the sign-off command. Commit
bc4f84b changed the release of descriptors whose doorbell the host takes
back: a record that moves a slot's producer index back, or a slot's first
record after a reset, withdraws the doorbell from the descriptors sent
before it, and those that the index in force does not cover leave at once
with `S[120]` set. Together with the stale slots of a PCIe reset (commit
179d2c8), this lets a slot disable reach the block whatever stands ahead of
it in the `din_` stream. The RTL passes the testbench (16 of 16 items,
among them one test for each resource that such descriptors hold, and one
with four packets ahead of the disable), coverage (907 of 907 lines, 366 of
366 branches) and the mutants (29 of 30, 20 of 20).

On r44 the sign-off command's `slack` passes in both modes at every corner
(setup +3.2 ps at SS, on the input port `fch_req_ready` into the fetch unit;
hold +6.9 ps at FF), and its parasitics, corners, drc, lvs (pins and nets, since
the kit has no LVS deck), power, ir, placement, macros, grid, size,
structure, crossings, equiv, rtl and gatesim pass. Its `electrical` finds 147
pins over the 75 ps slew limit at SS, 65 at TT and 54 at FF (worst
190.9 ps), listed in `signoff/pending`. Its `sdc`, `constrained` and `exceptions` items had run for 68 minutes
without a verdict when these figures were written (they pass on r44's
global placement, in the early run), and its `clocks` and `routing` items
and a `--record` run were not run on r44 (runs record r44). The own
checks find 8 clock pins over the 45 ps clock transition limit at SS (worst
52.5 ps), 3 at TT and 3 at FF, and a register arrival spread of 107.3 ps at
SS and 82.7 ps at TT against 80 ps (68.9 ps at FF), from two flops hung on
branch nets early and the output buffer's gated entry registers late; the
layout, reserved-track and scan shift checks pass, and the trunk check
finds 365 trunk pieces off M6 and M7. Static IR drop is 0.98 % on VDD and
1.04 % on VSS at 134.3 mW. The starting utilization (51.3 %) is over the
48 % of the outline fixed at RTL freeze. The die stays at that outline,
308.016 x 257.040 um (core 303.696 x 252.720 um).

The flow found two faults of its own on r44's way to GDS: the last hold
pass's detailed route stopped on a pin without an access point
(`DRT-1231`), and once mended ended with 3 shorts, on which no stage
stopped. The last hold pass now takes away the wires around such a pin and
routes again, and a route fix stage routes the nets that the router's last
report names again and stops the flow on any violation left (runs record
r44). The route pass of the ECO round routes every net globally and plans
the clock trunks again before its detailed route (commit 74f8723), which
left 3,667 nets without a wire on r43e before.

Before r44, six layouts were routed in detail: the frozen RTL of commit
e45d9f1 (runs record r10, with the sign-off command's full run), the RTL of
commit 7dc3a12 (r27), the RTL of commit 542f1ef (r32), the RTL of commit
5a27c47 twice (r36 and r39, taken on through three ECO rounds and a last
hold pass as r40 to r42, where the sign-off command's `slack` passed under
the former derates) and the RTL of commit 179d2c8 (r43, r43e). Unless a row
names r43, r43e or r44, a routed figure below comes from the RTL of commit
5a27c47 under the former derates. Since the macros have only typical
views, the routed timing figures are estimates under the macro derate of
the specification's budget table.

## Targets and results

Each row names the run and commit that made it. Routed figures of r44 come
from the RTL of commit bc4f84b taken from a clean build folder through the
detailed route, the ECO round, the swaps, the last hold pass, the route fix
stage and the final stage (flow of commit 5abd9e2 from the ECO round on, 8
threads), read by the sign-off command and the own checks. Placement, tree and
global-route figures come from r44, r43 (RTL and constraints of commit 179d2c8,
flow of the same commit, from a clean build folder on 8 threads), r36 (RTL of commit 5a27c47, tree stage of
commit ff19624, routing stage of commit e27204f, built from a clean
`build/` on 8 threads) and from r37 and r38b (the same RTL placed again
with the hold column), at SS with placement parasitics up to the tree and
the global router's parasitics at global route. Routed figures come from
r42 (r41 through the last hold pass of commit b4364c0 and the final stage,
sign-off `slack` and `electrical` only), r41 (r40 through the third ECO round, its
swaps and the final stage of commit 73c9e86 on 8 threads), r40 (r39 through the second ECO round of
commit 96be2b1), r39 (r38b routed with the routing stage of commit 9712dd6
and taken through the ECO, threshold-swap and final stages of commit
a04284d on 8 threads), r36e (r36's routed database through the ECO stage
of commit 5b1fc35, then the final stage) and r36n (r36 through the final
stage without the ECO stage), with extracted parasitics, from the flow's
final report, the own checks and the sign-off command. Older figures come
from r32e, r27n or r10 (frozen RTL, flow of commit 35724b7) and its
sign-off run (`runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | at least 100 % | 100 % | `make bench`, `+test=hit_rate`, RTL of bc4f84b with the bench of 597f3d2 (and r21) |
| Hit latency | at most 13 cycles | 10 cycles | same |
| Cells | 150,000 planned (early estimate 50,000); sign-off allows 1.5 times | 164,823 with buffers and ties, 28,008 flops, 17.7 % SLVT (bc4f84b, r44); 158,455 with buffers and ties, 27,458 flops, 17.3 % SLVT (179d2c8, r43; the sign-off command's `size` passes); 155,504 with buffers and ties, 27,154 flops, 17.3 % SLVT (542f1ef); 156,732 and 27,298 flops (5a27c47) | `make synth`, r44, r43, r32 and r35 |
| Utilization at the floorplan | 48 % | 51.3 % (bc4f84b, r44), 50.2 % (179d2c8, r43), 50.3 % with the hold column (r37), 49.9 % with the back-to-back group (5a27c47) and 49.8 % (542f1ef), in the outline fixed at freeze, listed as a miss by the floorplan check | `make floorplan` and `make check-floorplan`, r44, r43, r37, r35 and r32 |
| Aspect ratio | 1.2:1 | 1.2:1 | same |
| Die area | at most 79,173 um2, the outline fixed at RTL freeze | 79,172.4 um2 (308.016 x 257.040 um) | `make floorplan`, r15 |
| Setup at SS, placed, aged | 0 ps slack | -3.2 ps (TNS -6.0 ps) after global placement, +0.6 ps after detailed placement (bc4f84b, r44); +35.0 ps after global placement, +30.4 ps after detailed placement, new derates (r43); +65.0 ps after global placement, +46.0 ps after detailed placement (r36); -6.2 ps and +4.6 ps with the hold column (r37) | `make place`, r44, r43, r36 and r37 |
| Setup / hold after the tree | 0 ps | -26.4 ps, TNS -413.0 ps / +4.7 ps at FF (bc4f84b, r44); -17.2 ps, TNS -63.1 ps / +4.9 ps at FF after the func hold pass, +5.0 ps after the shift hold pass, new derates (r43); -9.6 ps, TNS -0.01 ns / +4.6 ps at FF after the func hold pass, +4.8 ps after the shift hold pass (r36); -40.2 ps, TNS -3.11 ns / +4.6 ps and +4.7 ps (r37) | tree stage, r44, r43, r36 and r37 |
| Setup / hold at global route | 0 ps | -38.9 ps, TNS -924.7 ps / -1.6 ps at FF, no overflow (bc4f84b, r44); -10.7 ps, TNS -15.4 ps / +2.5 ps at FF (func), no overflow, new derates (r43); -12.9 ps, TNS -0.12 ns / +0.1 ps at FF (func), no overflow, resistance-aware layers (r36); -3.7 ps, TNS -5.4 ps / -4.3 ps (r37); -2.3 ps / -4.2 ps (r38, split branch buffers placed apart); -8.3 ps, TNS -20.8 ps / -2.3 ps (r38b, copies beside the branch buffers) | global route, r44, r43, r36, r37, r38 and r38b |
| Setup after routing, extracted, aged | 0 ps | estimate (typical-only macro views): r44 met at every corner in both modes, worst +3.2 ps at SS in `func` (input port `fch_req_ready` into the fetch unit), +8.4 ps in the flow's final report; r43e (one ECO round, new derates) +10.6 ps at SS in the flow's final report, and the sign-off command's `slack` passes, with 3,667 nets unrouted, so not a sign-off; -7.9 ps at SS in `func` on r43n (5 endpoints, into a translation macro's address; routed, no ECO round, new derates); RTL of 5a27c47 under the former derates: met at every corner in both modes, worst +8.2 ps at SS in `func` (input port `fch_req_ready` into the fetch unit), +7.6 ps in the flow's final report (r42 and r41); r40 +6.3 ps; r36e -26.1 ps on 2 endpoints | sign-off command's `slack` on r44; flow's final report on r43e; sign-off command's `slack` on r43e, r43n, r42, r41, r40 and r36e |
| Hold after routing | 0 ps | estimate (typical-only macro views): r44 met at every corner in both modes, worst +6.9 ps at FF (a release queue's front register into another's), +5.9 ps in the flow's final report; r43e +7.1 ps at FF in the flow's final report, the sign-off command's `slack` passes, with 3,667 nets unrouted; -17.1 ps at FF on r43n (8 endpoints, into a data macro's write data; no ECO round or last hold pass); RTL of 5a27c47 under the former derates: met at every corner in both modes, worst +6.9 ps at FF in `func` (input port `din_data[510]` into the scanner's input buffer), +9.3 ps in `shift` at FF (r42); r41 +0.3 ps on the same path; r40 -3.0 ps on 6 endpoints | sign-off command's `slack` on r44; flow's final report on r43e; sign-off command's `slack` on r43e, r43n, r42, r41 and r40 |
| Port register skew | 62.5 ps | 84.7 ps at SS (r10); not judged since (the `clocks` item was not run on r44): the `clocks` item was stopped without a verdict on r39 after 93 minutes and on r40 after 125 minutes, and a second run on r40 took 129 minutes for its single-threaded audit of `func` at SS and was stopped 70 minutes into its audit of `shift` at SS | sign-off run r10 |
| Data transition | 75 ps | r44 (one ECO round, every net routed): 147 pins over at SS, 65 at TT, 54 at FF, worst 190.9 ps at `eco_route_buf_602136986/A`, both modes; r43e (one ECO round, 3,667 nets unrouted): 89 pins over at SS, 15 at TT, 9 at FF, worst 129.7 ps, both modes; r43n (routed, no ECO round): 4,500 pins over at SS, 1,737 at TT, 1,289 at FF, worst 353.2 ps; after three ECO rounds on the RTL of 5a27c47: 20 pins over at SS, 2 at TT, none at FF, worst 109.9 ps, both modes (r42 and r41); r40 165 at SS, 91 at TT, 71 at FF; r36e 464 at SS | sign-off command's `electrical` on r44, r43e, r43n, r42, r41, r40 and r36e |
| Clock transition | 45 ps | r44: 8 pins over at SS (worst 52.5 ps at `clkbuf_7_63_0_core_clk_regs/A` and `clkbuf_macro_feed_6/A`), 3 at TT (47.7 ps), 3 at FF (46.6 ps), both modes; r43e: 26 pins over at SS (worst 58.7 ps at a `pcie_clk` leaf buffer, 54.2 ps on `core_clk` at split copies of upper branch buffers), 12 at TT, 9 at FF, both modes; r43n (routed, no ECO round): 31 pins over at SS (worst 61.1 ps at a split copy of an upper branch buffer) and 8 at FF, both modes at SS; r41: 20 pins over at SS (worst 66.2 ps, an upper buffer of the output buffer's entry clocks), 16 at TT (62.0 ps) and 16 at FF (61.3 ps), both modes (r41); r40 17 at SS, worst 64.2 ps | `make check-clocks` on r44; own clock check (six runs) on r43e and r43n; `make check-clocks` on r41 and r40 |
| Clock skew (register arrival spread) | 80 ps | r44: 107.3 ps at SS and 82.7 ps at TT (over), 68.9 ps at FF, both modes, the macro clock pins included; 76.4 ps at SS, 58.0 ps at TT and 50.6 ps at FF, both modes, the macro clock pins included (r43e); 76.6 ps at SS in both modes and 51.7 ps at FF in `func`, the 14 macro clock pins included, r43n (routed, no ECO round; TT and shift FF not run); without the macro pins: 62.1 ps at SS, 52.9 ps at TT, 47.8 ps at FF, both modes (r41); r40 60.0 ps at SS | same |
| Trunk segments on M6 and M7 | every segment | 365 of 7,456 off M6 and M7 (300.6 um), 483 vias and 81 patches off the stacks (r44); 474 of 7,525 off M6 and M7 (367.5 um), 675 vias and 97 patches off the stacks (r43e); 411 of 7,614 off M6 and M7 (303.7 um), 564 vias and 74 patches off the stacks (r41); 408 of 7,652 (303.9 um) on r40 | `make check-trunks` on r44; own trunk check on r43e; `make check-trunks` on r41 and r40 |
| Router violations | 0 | 0 after r44's route fix stage (5 nets routed again after the last hold pass's route left 3 shorts); 0 after r44's ECO route pass (79 minutes, peak 34.0 GB, every signal net routed); 0 after r44's route (bc4f84b, 76 minutes on 8 threads, peak 33.0 GB, every signal net routed); 0 after r43e2's ECO route pass of 74f8723 (94 minutes on 6 threads, every signal net routed); 0 after r43e's ECO route of every net (77 minutes, peak 32.3 GB), which left 3,667 nets without a wire and without a violation; 0 after the route of r43 (85 minutes on 8 threads, peak 32.6 GB); 0 after the route (80 minutes on 8 threads) and after each ECO round's route along the saved guides (90, 89 and 92 minutes, peak 38.9 GB) (r39, r40, r41), and after the last hold pass's route of four nets (r42); 0 on r36e and r36n | route fix stage and detailed route, r44, r43e2, r43, r39, r40, r41, r36e and r36n |
| DRC | clean | pass on r44 (3 of 3 items on 162 of 806 windows, 2,289 s; 82,256 markers in 18 rules that stock blocks also break not judged); pass on r43e (3 of 3 items on 162 of 806 windows, 2,536 s; 78,561 markers in 18 rules that stock blocks also break not judged), with 3,667 nets unrouted; pass on r41 (3 of 3 items on 162 of the die's 806 windows, 4,399 s; 76,938 markers in 16 rules that stock blocks also break are not judged by the command); pass on r40, r32n and r27 | sign-off command's `drc` on r44, r43e, r41, r40, r32n and r27 (runs without `--record`) |
| Static IR drop | 2 % per rail | 0.98 % on VDD and 1.04 % on VSS at 134.3 mW, worst at the pins of bank 2's tag macro (r44); the same at 132.2 mW (r41, and the same on r39, drop map of r39 in runs/r39_ir_drop_map.png) | sign-off command's `power` and `ir` on r44, r41 and r39 |
| Supply vias off the reserved M7 tracks | none on a track | pass (0 of 6,700 VDD and 6,600 VSS shapes on M7 on a reserved track) | `make check-reserved-tracks` on r44; own reserved-track check on r43e; `make check-reserved-tracks` on r41 and r39 |
| Power | no limit stated | 134.3 mW at TT on the workload run (r44); 132.2 mW (r41 and r39; 126.2 mW on r10) | sign-off command's `power` on r44, r41 and r39 |
| SLVT share | at most 35 % | 8.31 % of 221,737 cells, no flop or clock buffer off LVT (r44); 7.90 % of 215,268 cells, no flop or clock buffer off LVT (r43e); 7.59 % of 214,756 on r41 | `make check-layout` on r44; own layout check on r43e; `make check-layout` on r41 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 (survivor: mutant 7) | `make mutants`, RTL of bc4f84b with the bench of 597f3d2 |
| Coverage (lines / branches) | 90 % / 90 % | 100 % (907 of 907) / 100 % (366 of 366) | sign-off command's `coverage` in `make bench` (CI), RTL of bc4f84b with the bench of 597f3d2 |
| Scan chains | 16, every chain shifts | 16 pass over 2,231 cycles (r44); 16 over 2,192 (r43e); 16 over 2,180 on r41 | `make scan-sim` on r44; own scan shift simulation on r43e; `make scan-sim` on r41 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from r44 (not signed off; each Liberty corner in a session of its own), LEF check and read-back pass, 0 differences from the RTL's 1,616 port bits; built from r41 before | `make views` on r44 and r41 |
| CI time | about 20 minutes | a clean-clone run of `.ci/run` of commit 9441ea0 with an empty HOME passed all 15 steps in 1,609 s (27 minutes) beside a layout run (global placement 816 s, early sign-off run 773 s, testbench with coverage 44 s, mutants 277 s); 23 minutes (1,387 s) for the landing of 479ae3d | `.ci/run` |

## What is closed and what is open

Closed:
- The specification, the interface document, the integration notes, the
  design review table and the Python reference model, and Murphi models of
  the message protocol and of the bank pipeline (`make model`, outside CI).
- RTL of every unit at full size, with all 14 macros. The RTL of bc4f84b
  passes the testbench, the mutants' limits (29 of 30 and 20 of 20) and
  coverage (907 of 907 lines, 366 of 366 branches), all run in CI.
- The self-checking testbench: 12 runs pass on the RTL of bc4f84b, among
  them one test for each resource that descriptors hold after a PCIe reset
  (window entries, hold slots, fence rows, idle), each with a slot disable
  behind a waiting packet, which stop with descriptors held on the RTL of
  479ae3d, the same four after a record that moves the producer index back,
  one with four packets ahead of the disable and one with descriptors held
  across a PCIe reset and left behind by the first record after it, which
  stop with descriptors held on the RTL of 24c456f, and sweeps of the stale
  judgement and of sends around a moved-back record. The runs also passed on the
  final netlist of the frozen RTL's routed layout (`gatesim`, r10).
- Constraints for the `func` and `shift` modes, and every flow stage from
  synthesis to GDS, and the hand-off views.
- Detailed routing of the full block without a router violation (r27),
  and the ECO stage run to its end on a routed layout, both passes with no
  router violation (r32e with a full new route, r36e and r39 along the
  saved guides), followed by threshold swaps without rerouting (r39), and
  a second and a third ECO round with their own routes and swaps (r40,
  r41). r44 takes the current RTL from synthesis to GDS: its detailed
  route, its ECO round's route pass, its last hold pass and its route fix
  stage each end with no router violation and every signal net with a
  wire.
- Static IR drop within 2 % on both rails: 0.98 % on VDD and 1.04 % on VSS
  at 134.3 mW, by the sign-off command's `power` and `ir` on r44, and the
  same at 132.2 mW on r41 and r39 (RTL of 5a27c47).
- Own checks, each seen to fail on a bad input: floorplan and scan, clock
  transition and skew at every corner and mode (gated registers included
  in shift mode), threshold voltages and channel straps, trunk segments,
  supply vias on the reserved M7 tracks, signal nets without a wire after
  each detailed route, router violations left by the last detailed route
  (route fix stage), the LEF and the views' read-back,
  the four-state reset run, and the scan shift simulation.
- Of the sign-off command's checks: on r44 (runs without `--record`, one
  group of items a run) slack, parasitics, corners, drc, lvs (pins and nets
  only), power, ir, placement, macros, grid, size, structure, crossings,
  equiv, rtl and gatesim pass, and electrical is open; on r10 size, bench, design, structure,
  grid, coverage, equivalence, RTL match, crossings, gate-level simulation,
  parasitics, corners, placement, LVS (pins and nets only, since the kit has
  no LVS deck), mutants, DRC, power, macros, exceptions, SDC and constrained
  pass; on r27 (run without `--record`) lock, size, structure, design,
  bench, placement, crossings, coverage, equivalence, grid, gate-level
  simulation, power, parasitics, LVS, corners, DRC and mutants pass; on r32n
  (run without `--record`) lock, size, design, structure, bench, coverage,
  equivalence, grid, mutants, placement, gate-level simulation, LVS, DRC,
  crossings, power, RTL match, parasitics and corners pass, slack and
  electrical are open (setup -211.1 ps at SS with 1,393 endpoints, hold
  -167.8 ps at FF with 1,237, 6,722 slew violators at SS), and the clock,
  IR and routing verdicts were not reached before the run was stopped. The
  kit has no antenna rules.

Open (each also stands in `signoff/pending` where the sign-off command judges
it):
- Clock skew. r44's register arrival spread is 107.3 ps at SS and 82.7 ps
  at TT against the 80 ps limit (68.9 ps at FF), with the macro clock pins
  included. The two earliest pins are flops hung directly on `core_clk`
  branch nets (`staged_slot[5]` at 407.6 ps at SS, `front1_staged[3]` at
  419.0 ps), and the latest the output buffer's entry registers below
  `g_entry[2].entry_clk_clone_10` and the sidecar's stage registers, up to
  514.9 ps, about 40 ps later than on r43 (76.4 ps at SS on r43e). The ECO
  round sizes clock drivers for transition only, so mending it needs the
  tree stage: a new tree, route and ECO round (runs record r44).
- The sign-off command's `clocks` and `routing` items and a `--record` run
  were not run on r44; the sign-off command ran on r44 one group of items
  a run (runs record r44). Its `sdc`, `constrained` and `exceptions`
  items had no verdict on r44's final layout when these figures were
  written; they pass on its global placement (early run).
- Clock transition. r44 has 8 clock pins over 45 ps at SS (worst 52.5 ps
  at `clkbuf_7_63_0_core_clk_regs/A` and `clkbuf_macro_feed_6/A`), 3 at TT
  and 3 at FF. r43e has 26 clock pins over 45 ps at SS, 12 at TT and
  9 at FF, worst 58.7 ps at a `pcie_clk` leaf buffer and 54.2 ps at split
  copies of upper `core_clk` branch buffers, after its ECO round sized 20
  clock drivers (r43n: 31 at SS). r41 has 20 clock pins over 45 ps at
  SS, 16 at TT and 16 at FF (own clock check), worst 66.2 ps at SS. They are the upper
  buffers of the output buffer's entry clocks, one split branch buffer with
  its copies, the first root buffer and one delay buffer. Their drivers are
  BUFx24 with 21 to 32 ps at their outputs, and the rest is gained along
  the wires (the port buffer's 124 um trunk to the root buffer, entry clock
  nets of five or six loads), so sizing cannot mend them and these nets
  must be split or repeated in the tree stage.
- Data transition. On r44 the sign-off command's `electrical` finds 147
  pins over 75 ps at SS, 65 at TT and 54 at FF in both modes (worst
  190.9 ps at `eco_route_buf_602136986/A`, an input of a route buffer of
  the design pass), after one ECO round and its swaps, where r41 and r42
  had three rounds. On r43e the sign-off command's `electrical` finds 89
  pins over 75 ps at SS, 15 at TT and 9 at FF (worst 129.7 ps), with 3,667
  nets unrouted. The sign-off command's `electrical` on r41 found 20
  pins over 75 ps at SS and 2 at TT in both modes, none at FF (worst
  109.9 ps at `wire133254/A`), against 165, 91 and 71 on r40. The third
  round's route buffers took out the pins whose transition grew along long
  routes, which the slew repair's straight-wire estimate puts at a third of
  their extracted figure. 16 of the 20 left were over on r40 with less than
  20 ps gained along their wire, and the slew repair left them, and 2 are
  inputs of new route buffers.
- Routing: the detailed router ends with no violation, but the sign-off
  command's routing check listed 130 violations on M2 to M4 (end-of-line,
  corner and metal spacing, minimum width) in its first three strips of
  r36e before it was stopped. The router's own `check_drc` found 109 on the
  first strip of r36e's database, before and after the filler stage, and
  131 in the same strip of r39's database straight after the routing stage,
  so the router's end-of-route count and its own check disagree, and the
  ECO stage does not cause the markers. The cause is not known.
- Trunk layers: 365 short pieces (300.6 um), 483 vias and 81 patches of the
  trunk nets stay off M6 and M7 outside the pin stacks on r44, and 474 short pieces (367.5 um), 675 vias and 97 patches of
  the trunk nets stay off M6 and M7 outside the pin stacks on r43e, and
  411 (303.7 um), 564 and 74 on r41 (408, 552
  and 78 on r40). On r39, 259 of the pieces were on M5, 170 of them under
  0.25 um, where the detailed router moves an M6 trunk to the next track,
  and the others lay on M2 to M4 within about 3 um of a pin stack.
- Port register skew was last judged on r10 (84.7 ps). The sign-off
  command's `clocks` item was stopped without a verdict on r39 after 93
  minutes and on r40 after 125 minutes. A second run of it on r40 took 129
  minutes for its single-threaded audit of `func` at SS and was stopped 70
  minutes into its audit of `shift` at SS, 4 hours 13 minutes in all.
- Starting utilization: 51.3 % on r44 (RTL of bc4f84b), 50.3 % with the hold column (r37), whose macros cut
  more rows, and 49.9 % with the back-to-back group, against 48 % in the
  outline fixed at RTL freeze.
- CI: a clean-clone run of `.ci/run` of commit 9441ea0 with an empty HOME
  took 1,609 s (27 minutes) against an aim of 20, beside a layout run. The
  flow group decides it: global placement 816 s and the early sign-off run
  773 s, one after the other.
- Release: the hand-off views are built from r44, which is not signed off
  (LEF check and read-back pass). No `make signoff` has run from a clean checkout. The
  flow runs one ECO round by default (`ECO_ROUNDS=1`); from synthesis to
  GDS it took about 8 hours of run time on 8 threads for r44, in two
  sessions (ECO
  round 2 hours 8 minutes, swaps 14 minutes, last hold pass 51 minutes,
  route fix stage 27 minutes).
- Test gaps: mutant 7 (the core-side release of the doorbell FIFO's reset
  synchronizer one edge early) survives, and cannot show at the ports
  (r33). The bench judges the readies under reset only at clock edges
  after the reset's assertion, since at an edge that coincides with it the
  sampled value depends on the simulator's order of events.
  `+test=resets` with seeds 9 to 30, which are not among the bench's runs,
  pass on the RTL of 179d2c8. A descriptor that the bench's
  model finds ready for release at a PCIe reset may leave normally or with
  `S[120]` set at any later time, as the interface allows
  (`picked_at_reset` holds one at the output for 100 cycles after the
  reset). A release with `S[120]` fails
  when the slot's record was transferred on `db_` before, or at most one
  `core_clk` period after, the descriptor's transfer on `din_`, and a
  normal release needs a producer index in force that admits the
  descriptor once it has its keys, so a record moved back closes the gate
  (`doorbell_moved_back`). The bench catches a stale judgement after one
  quiet cycle or none, but passes with two in place of three, because in
  simulation a synchronizer never takes the extra cycle that a metastable
  first stage can take. A probe outside the bench swept a record 0 to
  3.75 ns after its send in 10 and 50 ps steps: the record cleared the
  stale mark at most 3.000 cycles after its transfer, and the two-cycle
  judgement first flagged a send at 2.5 ns, beyond the one cycle within
  which the interface promises a normal release.
- Test gaps of withdrawn doorbells: the bench's sweep of sends around a
  moved-back record took no send less than 1.05 core cycles after the
  record, so the early end of the interface's free window is not exercised.
  `backpressure` sends some descriptors before their slot's first record,
  against the interface's upstream rule, and the bench then allows them
  either form. `backpressure` also leaves `KEY_TABLE_BASE` moved without a
  flush, so `disable_behind_hold` fails when it runs after it in one run
  (no run has that order, and the `withdrawn_*` tests flush and reset the
  port settings first).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model tests, the sign-off command on the lock, the design
description, the testbench, its coverage and the mutants, the four-state reset run and the
bad-input cases of the own checks, and beside them, on cores of their own,
the flow through global placement with scan stitching (without the
timing-driven rounds), `signoff run --early` on the placed database, and the
floorplan and scan check.

`make signoff` builds the layout to GDS and runs the sign-off command on both
modes, then the clock check at every corner and mode, the layout check
(threshold voltages, channel straps), the trunk check, the reserved-track
check and the scan shift simulation through every chain. `make views` writes the hand-off views, and `make layout-picture` and `make clock-picture` draw the routed layout and its clock tree into `runs/`. `make model` runs the Murphi models. `make clean`
removes `build/`.

The tools it needs are on the machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 with pytest,
and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `make model` also
needs the Debian package rumur.

Note that the mutant check simulates the RTL as Yosys elaborates it. Verilator
5.046 reads a partly out-of-range part-select from bit 0, so the two
per-slot register writes in `scanner` and `db_ingress` are written at constant
indices to keep such selects out of the elaborated netlist.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow library, one script per stage |
| `scripts/` | Python checks and helpers of the flow |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, protocol models, floorplan |
| `runs/` | run table, run records and pictures |
| `tests/` | model tests and the inputs of own checks |
