Routed hold column and threshold swaps after the ECO route
==========================================================

r38b, the hold column of r37 with the tree stage of commit 9712dd6, was
routed in detail and taken through the ECO stage and a new stage of
threshold swaps (``eco-vt``, commit a04284d). The routing and ECO stages ran
on 8 threads in the flow folder of r38b, whose stages up to global route are
described in runs record r37.

Cause of the setup loss in the ECO route
----------------------------------------

On r36e the ECO stage's repairs left +4.3 ps of setup at SS with the
extracted wires of the routed layout, and the flow's final report read
-26.1 ps after the ECO route, which is the figure that the sign-off
command gave. The ECO route routes every signal net again along its saved
guides, so every wire moves a little, and a few tens of picoseconds on the
worst paths follow from that alone.

A data cell swapped from LVT to SLVT keeps its footprint and its pins, so
it needs no new wire. The ``eco-vt`` stage extracts the routed layout, then
swaps the data cells of every path within 5 ps of setup and the drivers of
every pin over the transition limit, each only where the hold slack through
its outputs stays above 10 ps at FF. Flops, clock gates and clock-tree cells
stay LVT. The stage was first run on r36e's ECO database with r36e's final
SPEF, and a fresh session read the result back.

.. list-table:: ``eco-vt`` on r36e, flow's timing with extracted wires
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS
     - -26.1 ps (4 endpoints under 5 ps)
     - +6.1 ps
   * - hold WNS at FF
     - -2.3 ps
     - -2.3 ps
   * - pins over 75 ps at SS
     - 464
     - 362
   * - cells swapped
     -
     - 46 for setup, 206 for transition at 463 pins
   * - SLVT share
     - 7.9 %
     - 8.03 % of 209,528 cells

In the session that made the swaps, ``worst_slack`` then read -541.6 ps
while ``report_checks`` and a fresh session both read +6.1 ps, so the stage
reports its slacks from a path search, and the final stage times the layout
in a new session.

The stage does not mend hold. The six scan hops of r36e that miss hold by
2.3 ps need a delay, which needs a wire. The ECO stage's hold repair now
keeps a margin of 10 ps in place of 5 ps, and its slew repair a margin of
10 %, to allow for the reroute.

Routing check of the sign-off command
-------------------------------------

The sign-off command's routing check had listed 130 violations on M2 to M4
in its first three strips of r36e. The detailed router's own check was run
on r36e's database over the first strip (x 45.594 to 80.712 um) with
``drt::check_drc``. It found 109 markers on both ``5_eco.odb`` and
``6_final.odb``, so the filler stage adds none, although the router had
reported 0 violations at the end of its route.

.. list-table:: ``drt::check_drc`` on r36e, x 45.594 to 80.712 um
   :header-rows: 1

   * - Type
     - Markers
   * - Lef58EolKeepOut
     - 57
   * - Corner Spacing
     - 29
   * - Metal Spacing
     - 12
   * - Lef58SpacingEndOfLine
     - 6
   * - Min Width
     - 5

By layer, 37 lie on M2, 55 on M3, 14 on M4 and one each on M5, M6 and M7.
Most are a few nanometres long at the end of a short wire. The cause is not
known. The router's end-of-route count and this check disagree on the same
database.

r38b through routing and the ECO stage
--------------------------------------

The detailed route of r38b took 80 minutes 25 seconds on 8 threads (peak
32.1 GB) and ended with 0 violations.

.. list-table:: ECO stage on r38b
   :header-rows: 1

   * - Pass
     - Timing before (extracted)
     - Changes
   * - shift
     - setup +264.4 ps, hold -2.2 ps at FF (TNS -3.1 ps)
     - 795 hold buffers, 1,589 nets unrouted
   * - func
     - setup -24.5 ps (TNS -289.1 ps), hold -10.5 ps at FF (TNS -996.9 ps), with the shift pass's nets on placement estimates
     - repair_design 2,608 slew violations, 2,322 buffers on 2,263 nets and 1,046 resized; setup 37 endpoints, 21 resized (13 by threshold), to +0.1 ps; hold 855 buffers on 1,042 endpoints, to +10.0 ps; 10,415 nets unrouted

The ECO route then routed every signal net again along the guides, in
90 minutes 27 seconds on 8 threads (peak 38.4 GB), from 72,195 violations
after its first pass to 0.

.. list-table:: ``eco-vt`` on r38b, flow's timing with extracted wires
   :header-rows: 1

   * - Figure
     - After the ECO route
     - After the swaps
   * - setup WNS at SS
     - -3.1 ps (3 endpoints under 5 ps)
     - +14.3 ps
   * - hold WNS at FF
     - -4.9 ps
     - -4.9 ps
   * - pins over 75 ps at SS
     - 263
     - 196
   * - cells swapped
     -
     - 42 for setup, 170 for transition at 263 pins
   * - SLVT share
     -
     - 7.57 % of 211,984 cells

The ECO route lost far less setup on r38b than on r36e (-3.1 ps against
-26.1 ps). The hold misses left at FF are on input ports, ``din_data[487]``,
``[510]`` and ``[511]`` into the scanner's two input buffers, -4.9 ps at
worst after two hold buffers on the path. The input delay counts from a
register of the fetch unit that the tree clocks 55.6 ps before the
capturing register at FF, and the reroute took the rest of the margin.

Final layout of r38b
--------------------

.. list-table:: r39 (r38b through the final stage) against r36e
   :header-rows: 1

   * - Figure
     - r36e
     - r39
   * - setup WNS at SS, flow's final report
     - -26.1 ps (TNS -51.3 ps)
     - +14.3 ps (TNS 0)
   * - hold WNS at FF, flow's final report
     - -2.3 ps (TNS -6.0 ps)
     - -4.9 ps (TNS -19.9 ps)
   * - pins over 75 ps at SS, flow's final report
     - 464 (worst 215.6 ps)
     - 196 (worst 154.7 ps)
   * - register arrival spread at SS, TT and FF, both modes
     - 79.3, 60.3 and 51.9 ps
     - 77.5, 56.9 and 46.7 ps
   * - clock pins over 45 ps at SS, TT and FF, both modes
     - 89, 4 and 4 (worst 51.9 ps)
     - 27, 18 and 18 (worst 115.9 ps)
   * - trunk segments off M6 and M7
     - 536 of 7,898 (319.9 um), 800 vias, 99 patches
     - 370 of 7,656 (269.2 um), 515 vias, 57 patches
   * - SLVT share, flops and clock buffers off LVT
     - 7.91 %, 0
     - 7.57 %, 0
   * - supply shapes on reserved M7 tracks
     - 0
     - 0
   * - cell area
     - 45,321 um2
     - 45,442 um2

The clock check (``make check-clocks``), the trunk check, the layout check
and the reserved-track check ran on ``6_final.odb`` with the final SPEF.
The split of the branch nets took the clock pins over 45 ps at SS from 89
to 27, but two new kinds of miss appeared. The worst, 115.9 ps at SS, is
the input of ``clkbuf_0_u_release.u_sidecar.stage_clk_clone_5``, the root
buffer of one clone of the sidecar's stage clock gate, driven directly by
the gate's ``GCLK``. The others are the upper buffers of the output
buffer's entry clocks (``clkbuf_2_*_u_release.u_output.g_entry[*]``, 48.7
to 65.0 ps) and the branch buffer ``clkbuf_4_15__f_core_clk`` with its three
copies (about 52.7 ps), so the split copies of that buffer share one input
net that is itself now over the limit.

Not run on r39 at first: the scan shift simulation, the views, and the
sign-off command's routing, DRC, IR and LVS checks. The views were built
later from r39's final files (runs record r39 views).

Sign-off command on r39
-----------------------

``signoff run signoff/kpf.toml -D flow=... --only slack,electrical,clocks
-j 3`` ran on r39's final database and GDS. Its ``slack`` passed 41 of 42
items in 3,317 s. Setup is met at every corner in both modes (worst
+9.7 ps at SS in ``func``, input port ``fch_req_ready`` into the fetch
unit's ``issue_frame``), and hold in ``shift`` and at SS and TT. The worst
paths of each mode at SS and FF are in ``runs/r39_worst_paths.txt``.

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 3317 s
           fail hold/func/FF: -0.001561 ns (at least 0), din_data[487] to
           u_scanner.buffer0_data[487]$_DFFE_PP_/D; 2 of 57037 endpoints
           miss, by 0.002904 ns in all
   OPEN  electrical   7 of 13 items passed, 3314 s
           fail slew/func/SS: 196 pins over; worst wire132733/A 0.1547 ns
           fail slew/func/TT: 113 pins over; worst wire132733/A 0.1443 ns
           fail slew/func/FF: 87 pins over; worst wire132733/A 0.1393 ns

The ``clocks`` item had not ended when the run was stopped at 03:50, after
93 minutes, with its ``func`` SS audit 38 minutes in, so the command has
not judged clock slew or port register skew on r39. The ``shift`` rows of
``electrical`` repeat the ``func`` counts. The
command reads hold 3.3 ps better than the flow's final report (-1.6 ps
against -4.9 ps), on the same path.
