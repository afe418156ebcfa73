Hold column and incremental ECO route
=====================================

Two changes were made after the sign-off command's electrical check on r36n
(runs record r36): the hold macros moved into one column that faces the east
strip (r37, a new layout), and the ECO stage routes only the nets that it
changes (r36e, on r36's routed database).

Cause of the slew misses
------------------------

The 4,114 pins over the 75 ps transition limit at SS on r36n were sorted by
the net that drives them, with the driver and pin positions read from the
final database. About a third lie on nets that cross the hold group.

.. list-table:: Pins over 75 ps at SS on r36n, sign-off command
   :header-rows: 1

   * - Driving net
     - Pins
     - Nets
     - Worst (ps)
     - Pins over 150 ps
   * - crosses the hold group (x 216 to 281 um, below y 96 um)
     - 1,268
     - 688
     - 625.9
     - 575
   * - other nets driven by a placement or wire buffer
     - 1,683
     - 
     - 332.1
     - 154
   * - other nets driven by a flop
     - 410
     - 
     - 191.2
     - 9
   * - other nets driven by logic
     - 245
     - 
     - 219.4
     - 19
   * - not matched (escaped names)
     - 508
     - 
     - 222.8
     - 13

With bank 0 facing west and bank 1 facing east back to back, the write data
of bank 1 comes from the west and the read data of bank 0 goes east to the
read select and the output stage, so about 1,000 nets cross the whole group.
Most of them lie in a band 40 um high (y 50 to 70 um), where M6 is the only
horizontal layer over the macros. Their routes leave that band, for example
``net120709`` (from ``wire121414`` at x 212.9 um to ``wire121413`` at
x 284.6 um, both at y 63 um) runs on M2 to M4 above the group, up to
y 107 um, and its sink sees 589.1 ps.

The other pins are nets that placement sized with its own wire estimate.
The ECO stage of r32e repaired 2,443 such nets and then routed the whole
layout again, after which 3,977 pins were over the limit.

Fixes
-----

- Hold column (``flow/floorplan.tcl``). The four hold macros stand in one
  column against the east strip, all mirrored with their pins east, the two
  macros of each half next to each other. Only the write data crosses a
  macro, 33 um over its width, spread over the column's 189 um height.
- Incremental ECO route (``flow/eco.tcl``). The ECO stage marks the nets of
  the cells that its two passes add or resize, removes only their wires,
  routes them in the global router's incremental mode and runs the detailed
  router on the partly routed database. The first attempt opened the
  incremental mode before the repairs, and the resizer stopped at once with
  EST-0104 (inconsistent parasitics state), so the mode is now opened after
  them and the nets are marked by reconnecting a pin.

r37 through global route
------------------------

The RTL of commit 5a27c47 (the same as r36) was placed again on 8 threads
from the synthesized netlist of r36, with the hold column of commit 83e92f6
and the tree stage split into two sessions (commit 3ac28e9). Before the split,
the resizer's ``repair_design`` after the scan reorder crashed twice on this
placement with signal 11 in ``dbNetwork::findFlatDbNet``, right after the
reorder had removed 161 unloaded buffers. Read again from the database that
the tree session writes, the same repair finished, and the tree stage took
25 minutes (tree 4, repair and func hold 11, shift hold 10) against 73 on
r36.

.. list-table:: r36 (back-to-back hold group) against r37 (hold column), SS setup (aged), FF hold, ``func``
   :header-rows: 1

   * - Figure
     - r36
     - r37
   * - setup after global placement
     - +65.0 ps
     - -6.2 ps
   * - setup after detailed placement
     - +46.0 ps
     - +4.6 ps
   * - setup after the tree
     - -9.6 ps, TNS -0.01 ns
     - -40.2 ps, TNS -3.11 ns
   * - hold after the tree (func / shift)
     - +4.6 / +4.8 ps
     - +4.6 / +4.7 ps
   * - setup at global route
     - -12.9 ps, TNS -0.12 ns
     - -3.7 ps, TNS -5.4 ps
   * - hold at global route
     - +0.1 ps
     - -4.3 ps
   * - overflow at global route
     - 0
     - 0
   * - pins over 75 ps at global route (flow's report)
     - 3,477, worst 559.1 ps
     - 3,030, worst 355.3 ps
   * - of them over 150 ps
     - 650
     - 147

The worst setup path after the tree runs from the scanner's
``p1_match_queue[0]`` to its ``data_pointer`` bits through six repeaters
(305 ps), a path that placement laid out differently once the hold group's
old place held logic. At global route the resistance-aware layers recover
it. The worst slew pins at global route are now the write data nets that
cross the column (33 um of macro, about 65 um in all, driven by BUFx3
repeaters) and nets that cross the bank columns in the north-west. Both are
left to the ECO stage's repair.

Branch nets with many loads (r38, r38b)
---------------------------------------

On r36n the 101 clock pins over 45 ps at SS hung on seven branch buffers,
each driving 21 to 28 leaf buffers (``clkbuf_7_124_0`` to ``_126_0`` of the
register tree with BUFx12, ``clkbuf_4_6__f`` and ``clkbuf_4_2__f`` of the
gate tree with BUFx24), and on ``clkbuf_3_5_0_core_clk``, whose net crossed
the hold group. r37's tree has ten branch nets with 17 to 27 loads. The tree
stage now splits each branch net with more than 16 loads in two by location,
with a copy of the branch buffer on the same input net.

r38 placed each copy, and moved each original, to the centre of its half.
r38b keeps the original where the tree builder put it and places the copy
beside it. Both start from r37's placement. The clock check ran on the tree
stage's database with placement parasitics, at SS in ``func``, which reads
far higher transitions than the routed layout (the trunk estimate is not
the routed M6 and M7), so only the comparison between the runs counts.

.. list-table:: Tree stage with placement parasitics, SS, ``func``, own clock check
   :header-rows: 1

   * - Figure
     - r37
     - r38
     - r38b
   * - branch nets split
     - 0
     - 11
     - 11
   * - clock pins over 45 ps
     - 288
     - 173
     - 188
   * - register arrival spread
     - 102.3 ps
     - 143.9 ps
     - 104.5 ps
   * - setup after the tree
     - -40.2 ps
     - -40.2 ps
     - -40.2 ps
   * - setup / hold at global route
     - -3.7 / -4.3 ps
     - -2.3 / -4.2 ps
     - -8.3 / -2.3 ps
   * - pins over 75 ps at global route
     - 3,030
     - 2,864
     - 2,953

In r38 the latest register (``u_release.u_sidecar.held_rights[0]``, 648.6 ps
against 607.0 ps on r37) sits behind ``clkbuf_4_15__f_core_clk``, whose copy
and original moved apart and stretched the gate tree net that feeds both
(212.8 ps at the copy's input with placement parasitics).

ECO stage on r36 (r36e)
-----------------------

r36's routed database (``5_route.odb`` of r36) went through the ECO stage of
commit 5b1fc35 on 7 threads. The shift pass (10 minutes) found 97 hold
endpoints at FF (worst -7.0 ps) and added 100 hold buffers. The func pass
read setup -42.8 ps and hold +0.2 ps on the extracted wires, then:

- ``repair_design`` repaired 1,889 nets (1,738 buffers, 913 cells resized),
  after which one endpoint failed setup at -5.8 ps,
- the setup repair closed it with one threshold swap (+4.3 ps),
- the hold repair added 6 buffers,
- the legalizer moved the new cells up to 42.3 um (seven wire buffers lay on
  hold macros and could not be placed within the default 27 um, which
  stopped the first attempt with DPL-0036),
- 4,826 nets were unrouted and routed globally in the incremental mode, and
  every signal net was routed again in detail along its guides (88 minutes,
  0 violations, 39.5 GB peak for the whole pass, 2 hours 1 minute in all).

Two earlier forms of the route failed on this database. With the routed
nets' wires kept, the detailed router reported 3.7 million violations at
30 % of its first pass, whether or not their guides were cleared, and was
stopped at 45 GB. Opening the incremental global route before the repairs
stopped ``repair_design`` with EST-0104.

.. list-table:: r36n (no ECO stage) against r36e, flow's final report and own checks
   :header-rows: 1

   * - Figure
     - r36n
     - r36e
   * - setup at SS
     - -42.8 ps, TNS -0.12 ns
     - -26.1 ps, TNS -51.3 ps
   * - hold at FF
     - -7.0 ps
     - -2.3 ps, TNS -6.0 ps
   * - pins over 75 ps at SS
     - 4,114, worst 625.9 ps
     - 464, worst 215.6 ps
   * - trunk segments off M6 and M7
     - 549 of 7,937 (329.1 um)
     - 536 of 7,898 (319.9 um)
   * - clock pins over 45 ps (SS / TT / FF)
     - 101 / 2 / 2
     - 89 / 4 / 4
   * - register arrival spread (SS / TT / FF)
     - 90.5 / 71.2 / 60.5 ps
     - 79.3 / 60.3 / 51.9 ps

The worst setup path after the route is again a window entry's
``state_lookup`` into a context bank's compare key::

  Startpoint: u_key_window.g_entry[0].u_order_ctl.state_lookup$_SDFF_PN0_
  Endpoint: g_ctx_bank[3].u_ctx_bank.compare_key[17]$_DFF_P_
           -26.07   slack (VIOLATED)

Its sister endpoint ``g_ctx_bank[1].u_ctx_bank.compare_key[11]`` has the
worst transition of the layout (215.6 ps at its D pin). The setup repair had
met this class on the extracted wires before the route, so the route of the
repaired nets, not the logic, takes the last 26 ps. A likely cause, not yet
shown on these nets, is that the incremental global route does not see the
wires or guides of the other nets: in a probe on r36's routed database it
routed 292 changed nets against a demand of 0.47 % of the capacity, so the
new guides ignore congestion and the detailed router has to leave them.

Not run or not judged
---------------------

- The sign-off command's clocks and routing checks on r36e had not given a
  verdict when this record was written. The routing check works through
  the die in strips of about 34 um. Its first three strips of tile size 17
  listed 130 violations (64 end-of-line keep-out, 33 corner spacing, 13
  metal spacing, 12 end-of-line spacing, 8 minimum width on M2 to M4),
  against 108 in the same strips of r36n, although the detailed router
  ended with none on either layout. The cause is not known. Its slack and electrical checks (3
  jobs, 63 minutes) agree with the flow's final report::

    fail setup/func/SS: -0.026067 ns, state_lookup to g_ctx_bank[3].compare_key[10]; 2 of 57055 endpoints miss
    fail hold/func/FF: -0.002262 ns, entry_data[141] to entry_data[189]/SI; 6 of 57037 endpoints miss
    fail hold/shift/FF: -0.002262 ns, the same path; 6 of 57042 endpoints miss
    fail slew/func/SS: 464 pins over; worst compare_key[11]/D 0.2156 ns (TT 187 pins, FF 154 pins, the same in shift)
- r37, r38 and r38b were not routed in detail when this record was
  written. The detailed route of r38b (the committed flow at commit 9712dd6)
  was started after its global route and stopped unfinished in its second
  pass (43,730 violations at 60 %), so that the
  changes could land.
- The clock figures of r38 and r38b come from the tree stage with placement
  parasitics and say nothing about the routed transitions.
- The scan shift simulation, IR drop and the views were not run on r36e.
