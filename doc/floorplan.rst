Aflao-KPF floorplan
===================

Aflao-KPF is placed as one flat block on ASAP7. The core is a rectangle of
1.2:1 whose area is set so that the standard cells, taps and 14 macros fill
48% of it. The macros stand in three groups that follow the data flow of the
Aflao-KPF specification, section Floorplan: four context bank columns in the
north, the two translation macros in the north-east under the fetch pins, and
the four hold macros in one column in the south-east, with their pins facing
the output stage in the east strip. The scripts in ``flow/`` find every
macro, pin, row segment and flop by query, so the same scripts size and place
the block whenever the netlist changes.

The figures below come from the runs of ``make gpl`` and ``make place`` on
the RTL with ``KW_ENTRIES`` at 27 (136,386 logic cells, 25,083 scan flops).
Coordinates are in um from the lower-left corner of the die. The frozen RTL
(135,634 logic cells, 25,155 scan flops) gives a die of 308.016 x 257.040 um
and a core of 303.696 x 252.720 um.

Stacked macros stand 0.576 um (12 M4 tracks) apart, so the data macro of
each bank column sits that much lower, and each hold macro that much higher
for every hold macro below it, than the table below gives. Abutted, the
detailed router left six M4 spacing violations beside the pin nearest the
shared edge (runs records r07, r09 and r10). The gap must be a whole number
of M4 tracks (0.048 um), since the macro pins lie on the M4 tracks only if
the macro origin does. The earlier gap of two rows (0.54 um) left over 1,000
data macro pins off track, and the detailed router of r20 stopped on 22 of
them (DRT-0255). ``MACRO_STACK_GAP`` sets the gap (in um). With 0 the floorplan
stage rebuilds the abutted floorplan of r10.

.. image:: ../runs/floorplan.png
   :width: 600

Outline
-------

The floorplan stage reads the synthesized netlist, swaps every ``DFFHQN`` flop
for its scan twin ``SDFH`` and then sums the areas that the core must hold.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells after the scan swap
     - 22,011
   * - macros
     - 14,691
   * - taps and end caps (estimated)
     - 273
   * - core at 48%
     - 77,031

The taps are estimated before they exist. Every row segment ends in two end
caps, the planned macro columns cut about 2,400 rows, and the kit's tap
distance of 25 um gives one tap for every 100 um of row. The height is
``sqrt(area / 1.2)`` rounded to a multiple of 2.16 um (8 rows, and a multiple
of the M4 track pitch, so that macro pins land on tracks), and the width is
``sqrt(1.2 * area)`` rounded to 0.432 um. A margin of 2.16 um separates the
core from the die edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 308.448 x 257.040 um
   * - core
     - 304.128 x 252.720 um, from (2.160, 2.160)
   * - rows
     - 936, cut by the macros into segments
   * - taps and end caps placed
     - 3,685 and 6,426 (295 um2)
   * - utilization at the floorplan
     - 48.1%
   * - utilization after global placement and repair
     - 53.7%

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Content
   * - west strip
     - 2.16 to 14.16
     - whole height
     - input skid buffer, decode and registers, beside the ``din_`` pins
   * - context bank columns
     - 26.16 to 129.04
     - 149.28 to 254.88
     - four columns, each a tag macro (21.6 um) above a data macro (84 um),
       pins west, 28.72 um apart
   * - window
     - 14.16 to 129.04
     - 2.16 to 147.28
     - crossbar, key window and fence table, directly below the banks
   * - translation macros
     - 141.04 to 186.48
     - 212.88 to 254.88
     - two columns, pins west, under the ``fch_`` pins
   * - hold group
     - 249.04 to 282.29
     - 2.16 to 189.36
     - four macros in one column, mirrored, pins east, stacked from the
       south in the order bank 0 half 0, bank 1 half 0, bank 0 half 1 and
       bank 1 half 1
   * - east strip
     - 282.29 to 306.29
     - whole height
     - hold read select, release, sidecar and output register, beside the
       ``dout_`` pins

The bank columns and the translation macros sit flush with the north core
edge, and the hold column flush with the south core edge. Every other macro
edge is at least 14 um from the core edge, so no row shorter than that is left
for taps to miss. The bank columns and the hold column share no x range, so
the window keeps the full height below the banks. On the frozen outline the
east strip starts 0.432 um further west, and the hold column spans x 248.61 to
281.86 and y 2.16 to 191.09 with its stacking gaps.

All four hold macros are mirrored, so their pins face east into the east
strip, which holds the read select and the output stage. Each half of a bank
takes 256 bits of write data and gives 256 bits of read data. The two macros
of one half share their write data nets, and their read words meet in the
same bits of the read select, so they stand next to each other. The script
pairs them by their shared ``wd_in`` nets. The read data then leaves each
macro directly into the east strip, and only the write data crosses a macro,
33 um over its width, spread over the 189 um height of the column.

Up to r36, bank 0 (R0, pins west) and bank 1 (mirrored, pins east) stood back
to back, two macros high, each with its own channel. The write data of bank 1
came from the west and the read data of bank 0 went east to the read select,
so about 1,000 nets crossed the whole group (66 to 72 um) in a band about
40 um high. Only M5 to M7 pass over the macros, and M6 is the only horizontal
layer there. These nets were routed over 200 to 290 um, and 1,268 of the
4,114 pins over the 75 ps transition limit at SS on r36n lay on 688 of them
(runs record r37). r37 is the first layout with the one-column plan. At
global route it has 3,030 pins over the limit against 3,477 on r36, and 147
over 150 ps against 650.

The script stops when the outline cannot hold this plan. A width of 22 um
west of the hold column, where the south pins end, must clear the bank
columns, the translation macros must clear the east keep-off, and the hold
column must end at least 12 um below the north core edge. If the translation
macros come within 22 um of the hold column in x, at least 12 um must also
separate them in y. The floorplan check fails unless the four hold macros
face east, stand in one column, are stacked, sit flush with the south core
edge and lie in the east half. Its bad case
``floorplan_bad_hold_back_to_back.txt`` is the report of a placed layout with
the back-to-back group.

Channels and keep-outs
----------------------

Each macro has its pins on M4 along one edge, and that edge faces a channel
that holds its logic.

.. list-table::
   :header-rows: 1

   * - Macros
     - Pin edge
     - Channel (um)
     - Required (um)
   * - bank 0 tag and data
     - west
     - 24 (to the core edge)
     - 10
   * - banks 1 to 3 tag and data
     - west
     - 12
     - 10
   * - translation
     - west
     - 12
     - 10
   * - hold, all four
     - east
     - 24 (to the core edge)
     - 20

Each macro has a halo of 2 um on each side, and the tap insertion cuts the
rows 2 um short of each macro. No cell therefore sits in a halo.

Pins
----

Pins are placed evenly along their range, snapped to the layer's tracks, in
bit order within each bus.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Range (um)
   * - ``din_valid``, ``din_data``, ``din_ready``
     - 514
     - west
     - M4
     - y 6.16 to 250.88
   * - ``dout_valid``, ``dout_data``, ``dout_ready``
     - 642
     - east
     - M4
     - y 6.16 to 250.88
   * - ``fch_req_*``, ``fch_rsp_*``
     - 356
     - north
     - M5
     - x 129.04 to 302.29, over the translation macros and fetch unit
   * - ``db_*``, clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 104
     - south
     - M5
     - x 6.16 to 227.04, doorbell pins first, then the clocks and resets,
       then each chain's ``scan_in`` beside its ``scan_out``

Routing layers
--------------

Signals route on M2 to M7. Clock trunk nets, which drive no register
directly, route on M6 and M7 at the default width. The global router routes
leaf clock nets as signals. A rule of double width and spacing on the trunk
nets was tried in runs r17 and r19. Wherever overflow remained, the router
dropped the rule from a net and started its overflow rounds again, so the
stage had no bound. Without it, r19 routed globally with no overflow in 15
rounds. The trunk nets are planned in a separate global route on M6 and M7
(``flow/trunk_guides.tcl``). When the main route planned them, the vertical
runs of a trunk that fell in a column without free M7 tracks were put on M5
(runs record r36). The main global route assigns layers with the wire
resistance in its cost. Without it, long nets of the window and the fetch
unit stayed on M2 and M3, and setup at global route of r36 read -187.1 ps
instead of -12.9 ps.

A third of the M7 tracks is kept for routes of the level above by routing
blockages. They take 32 tracks (2.048 um) in every 96 (6.144 um) across the
whole die, 50 stripes in all. Each stripe is centred between two M5 strap
pairs, so that no stacked via of the grid lands in it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Placement
   * - M1, M2
     - rails on every row edge
     - 0.018
     - 0.54 per net
     - follow the rows
   * - M5
     - VDD and VSS straps, 0.072 um apart
     - 0.12
     - 6.144 per pair
     - first pair 1.0 um from the core edge, crossing the macros
   * - M8
     - VDD and VSS straps
     - 0.88
     - 3.78 per pair
     - each centred on a rail of the same net, VSS 7 rails above VDD
   * - M9
     - VDD and VSS straps, block supply pins
     - 1.6
     - 10.8 per pair
     - 3.8 um apart, first pair 2.0 um from the core edge

M2 rails stack to the M5 straps, the M5 straps stack to M8 through M6 and M7,
and M8 connects to M9. The via pitch is 0.078 um on the M5 to M8 stack
(46 nm between V5, V6 and V7 cuts) and 0.114 um between M8 and M9 (74 nm
between V8 cuts), which keeps the cuts apart as the DRC deck asks. Each M5
to M8 stack has six rows of cuts, so its M6 pad is 0.444 um tall, within the
640 nm that rule M6.W.2 allows. The static drop is set by these stacks and by
the M5 runs that lead to them, and the M8 pairs therefore repeat every 14
rails. VSS is placed 7 rails
above VDD, and 0.88 um straps keep the 1 um that M8 needs between them. The
grid script stops when an M8 strap is not centred on a rail of the same net.
The r14 runs record, Static IR drop of the power grid, compares this grid
with the earlier ones. In those, stacks as tall as a 1.6 um strap broke
M6.W.2 and V7.M7.EN.1, and four-row stacks at a 10.8 um pitch left 3.1% of
static drop at a tag macro.

Along each M5 strap pair the stacks' M6 pads cover 0.89 um of every 3.78 um,
which the router sees as blocked M6 tracks. Every stack stands on an M5 strap,
midway between two reserved M7 stripes. ``make check-reserved-tracks`` lists
every supply wire or via pad on M7 of the final database that comes within
the M7 spacing of a reserved track, and fails on any.

Where the M5 straps cross a macro, vias join them to its M4 supply pins. The
grid script then lists every row segment that the macros leave, checks that
each holds a whole VDD and VSS pair, and adds a strap pair at its centre
where it does not. With the channels above, the 11 distinct segment spans are
all covered by the regular pitch, so no pair was added. ``check_power_grid``
on VDD and VSS ends the stage and stops the flow on any unconnected shape or
pin.

Scan chains
-----------

Synthesis maps every flop to ``DFFHQN``, and the floorplan stage swaps each
for the ``SDFH`` of the same drive (``SDFHx1`` has only ``QN``, so the chains
invert). After global placement the flops are grouped by the clock that
reaches them, split into vertical strips by x with equal counts, and ordered
up the west half and down the east half of each strip, so that both ends of a
chain come back to the south edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - ``scan_in[0]`` to ``scan_in[13]``
     - ``core_clk``
     - 1,766 or 1,767
   * - ``scan_in[14]``, ``scan_in[15]``
     - ``pcie_clk``
     - 178 and 179

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, and the script removes
the tie cells that held the scan outputs low. A flop within three gates of a
register on the other clock is the first stage of a synchronizer, and the
script moves such a flop away from the end of its chain. The 9 flops with an
asynchronous reset (reset synchronizers and ready flags) have no scan twin
and stay off the chains.

Flow and checks
---------------

You run the stages with make. Each stage is redone only when the content of
its inputs changes. A stamp file beside its database holds a SHA-256 of each
input file and of the settings that change its result, such as the thread
count (``NUM_CORES``, 8 by default).

.. list-table::
   :header-rows: 1

   * - Target
     - Writes, in ``build/flow``
     - Stops on
   * - ``synth``
     - ``synth.v``, ``synth_cells.txt``
     - a cell outside the kit
   * - ``floorplan``
     - ``1_floorplan.odb``
     - a constraint that names nothing, an illegal macro, a plan that does
       not fit
   * - ``pdn``
     - ``2_pdn.odb``
     - an unconnected supply shape or pin
   * - ``gpl``
     - ``3_gpl.odb``, ``reports/3_gpl_*.rpt``
     - an unconstrained endpoint, an illegal macro
   * - ``place``
     - ``3_place.odb``, ``reports/3_place_*.rpt``
     - a placement violation, an unconstrained endpoint
   * - ``cts``
     - ``4_cts_order.odb`` (tree, clones and scan reorder), then in a session
       of its own ``4_cts_func.odb`` (repair and func hold), then
       ``4_cts.odb`` (shift hold), ``reports/4_cts_*.rpt``
     - a placement violation, an unconstrained endpoint
   * - ``grt``
     - ``5_grt.odb``, ``reports/5_grt_*.rpt``
     - a placement violation
   * - ``route``
     - ``5_route.odb``, ``reports/5_route_drc.rpt``
     -
   * - ``eco``
     - ``5_eco_shift.odb`` (scan shift hold repair with the shift
       constraints, changed nets unrouted), then ``5_eco_design.odb``
       (with extracted wires in ``func``: the drivers of clock pins over
       40 ps sized up, long routed nets buffered halfway along their route,
       then slew and capacitance repair, changed nets unrouted), then
       ``5_eco_func.odb`` (setup and hold repair on wires extracted again,
       changed nets unrouted), then in a session without timing data
       ``5_eco.odb`` (a global route of every net with the trunk guides
       applied again, and a detailed route of every signal net along the
       new guides, or of the changed nets alone with
       ``ECO_REROUTE=changed``)
     - a placement violation, an unrouted net without guides before the
       detailed route, a signal net without a wire after it
   * - ``eco-vt``
     - ``5_eco.spef``, then ``5_eco_vt.odb`` (data cells on paths within
       5 ps of setup and drivers of pins over the transition limit swapped
       from LVT to SLVT where their hold slack at FF is above 10 ps, with no
       change to the wires), ``reports/5_eco_vt_*``
     - a transition report that cannot be read
   * - ``eco2``, ``eco3``
     - ``5_eco2.odb`` and ``5_eco3.odb`` with their pass files, later
       rounds of the ``eco`` target on the previous round's swapped layout
       that mend what its route left, with 20 % slew and capacitance margin
       and a hold margin of 10 ps
     - a placement violation
   * - ``eco2-vt``, ``eco3-vt``
     - ``5_eco2_vt.odb`` and ``5_eco3_vt.odb``, the ``eco-vt`` swaps on
       each round's layout
     - a transition report that cannot be read
   * - ``eco-hold``
     - ``5_eco_hold.odb``, hold repair with a 6 ps margin on the last
       round's swapped layout (``5_eco_vt.odb``, or the second or third
       round's with ``ECO_ROUNDS=2`` or ``3``) and its extracted wires, with
       every net routed globally and only the new buffers' nets routed in
       detail; where the detailed router finds a pin without an access point
       (DRT-1231), the wires of the nets within 2 um of it are taken away and
       the route runs again, at most five times
     - a placement violation, an unrouted net without guides before the
       detailed route, a signal net without a wire after it, a sixth pin
       without an access point or any other failure of the detailed router
   * - ``route-fix``
     - ``5_route_fix.odb``, the nets named in the router's report of the
       last detailed route (the last hold pass's, or the route pass's when
       the hold pass routes nothing) routed again along fresh guides, up to
       three times; ``5_eco_hold.odb`` unchanged when the report is empty
     - a report that cannot be read, a violation that names no net, a
       violation left after the third route, a signal net without a wire
   * - ``final``
     - ``6_final.odb``, ``.def``, ``.v``, ``.sdc``, ``.spef`` from
       ``5_route_fix.odb``
     - a placement violation
   * - ``gds``
     - ``6_final.gds``
     - a cell without a layout other than the macros
   * - ``views``
     - ``views/``: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS
     -
   * - ``check-floorplan``
     - ``floorplan_report.txt``
     - any miss of the targets on this page, a missing section or an
       unparsed line in the report
   * - ``early``
     - ``build/signoff-early``
     - the sign-off command's constraint and tap checks
   * - ``picture``
     - ``runs/floorplan.png``
     -

``make check-floorplan-cases`` runs the check on the bad reports in
``tests/cases``, each of which must fail.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time on 8 threads (min)
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ns)
   * - ``synth``
     - 5
     -
     -
   * - ``floorplan``
     - 0.4
     -
     -
   * - ``pdn``
     - 3.3
     -
     -
   * - ``gpl``
     - 52
     - -148.5
     - -187.5
   * - ``place``
     - 11
     - -8.6
     - -0.02
   * - ``early``
     - 13
     -
     -
   * - ``route`` (r39)
     - 89
     -
     -
   * - ``eco`` (r39, shift and func passes)
     - 13 and 120
     - -3.1 after the route
     - 
   * - ``eco-vt`` (r39, extraction and swaps)
     - 4 and 10
     - +14.3
     - 0
   * - ``final`` and ``gds`` (r39)
     - 10 and 1
     - +14.3
     - 0
   * - ``eco2`` (r40, shift and func passes)
     - 9 and 117
     - +14.3 before, +6.4 after the route
     -
   * - ``eco2-vt`` (r40, extraction and swaps)
     - 5 and 6
     - +6.4
     - 0
   * - ``final`` and ``gds`` (r40)
     - 11 and 1
     - +6.4
     - 0
   * - ``eco3`` (r41, shift, design and func passes)
     - 10, 14 and 113
     - +6.8 before, +7.6 after the route
     -
   * - ``eco3-vt`` (r41, extraction and swaps)
     - 4 and 5
     - +7.6
     - 0
   * - ``final`` and ``gds`` (r41)
     - 10 and 1
     - +7.6
     - 0
   * - ``eco-hold`` (r42)
     - 29
     - +7.6
     - 0
   * - ``final`` and ``gds`` (r42)
     - 7 and 1
     - +7.6
     - 0
   * - ``eco`` (r44, shift, design, func and route passes)
     - 9, 9, 31 and 79
     - -51.2 before the func pass's repair, -38.6 after the route
     -
   * - ``eco-vt`` (r44, extraction and swaps)
     - 3 and 11
     - +8.4
     - 0
   * - ``eco-hold`` (r44, one DRT-1231 route again)
     - 51
     - +8.4
     - 0
   * - ``route-fix`` (r44, 3 shorts)
     - 27
     - +8.4
     - 0
   * - ``final`` and ``gds`` (r44)
     - 9 and 1
     - +8.4
     - 0

The rows up to ``early`` come from the first placed run with the depth script
(runs record r04), and the rows from ``route`` on from r39 to r42 and
r44, with extracted wires.
Timing-driven global placement takes most of the time, in the placer's
rounds of slew and fanout repair, and other jobs shared the machine during
these runs. Slack is taken at the slow corner with placement parasitics,
ideal clocks, OCV, the aging derate and 38 ps of uncertainty. The figures are
estimates, because the macros have only typical views (derated by 10%) and
the clock tree is not built. Hold, the clock tree and routing were not part
of these runs.
