Hand-off views of runs record r39
=================================

The views were written from the final layout of r39, which is r38b taken
through the ECO, threshold-swap and final stages. That layout is not signed
off. On it the sign-off command misses hold by 1.6 ps at FF in ``func`` on
two endpoints behind ``din_data[487]``, finds 196, 113 and 87 pins over the
slew limit at SS, TT and FF, and has not finished its ``clocks`` item. It
last judged static IR drop on r27, on VDD alone. The views will be written
again from the signed-off layout.

The flow folder of the views (``build/views-r39``) held nothing but links to the six final files
of r39 (``6_final.odb``, ``.def``, ``.v``, ``.sdc``, ``.spef`` and ``.gds``),
so no earlier stage was checked or remade.

.. code-block:: text

   make views VIEWS_FROM_FINAL=1 FLOW_DIR=build/views-r39 NUM_CORES=4 -j 2

The run took 15 minutes 21 seconds by the files' times (04:22:38 to
04:37:59 UTC) and ended with status 0. Each OpenROAD session had 4 threads,
and make ran two sessions at a time, against one at a time and 20 minutes
for r10. No session printed a warning.

.. list-table:: Sessions, by the times of their logs
   :header-rows: 1

   * - Session
     - Ended
     - Writes
   * - shift
     - 04:23:28
     - ``kpf_top_shift.sdc``
   * - abstract
     - 04:25:30
     - LEF, reserved M7 list, netlist, ``kpf_top_func.sdc``
   * - SS model
     - 04:30:41
     - ``kpf_top_SS.lib`` and its latency report
   * - TT model
     - 04:32:48
     - ``kpf_top_TT.lib`` and its latency report
   * - FF model
     - 04:37:43
     - ``kpf_top_FF.lib`` and its latency report
   * - read-back
     - 04:37:58
     - pin list for ``check_views``

Each model session took about 7 minutes. The GDS and the SPEF are copies of
the final files, and the TT and FF SPEF names are links to the SS file.

Abstract
--------

.. code-block:: text

   views: 50 M7 stripes recorded and lifted
   views_lef: M7 13451 drawn shapes, 13451 obstructions outside the pins
   views_lef: M8 133 drawn shapes, 133 obstructions outside the pins
   views_lef: M9 56 drawn shapes, 0 obstructions outside the pins
   views_lef: M4 covered, 1159 obstructions around 1156 pins
   views_lef: M5 covered, 913 obstructions around 460 pins
   views_lef: build/views-r39/views/kpf_top.lef written, 15664 obstructions

The 56 M9 shapes are the 28 ``VDD`` and 28 ``VSS`` straps, which are pins.

Derates in the models
---------------------

Each model session left out the func SDC's one ``set_driving_cell`` line,
folded the SDC's derates into an SDF and timed the block again from it. The
derate lines were the same at every corner.

.. code-block:: text

   views_derate_sdf: cells 0.95 early, 1.1 late; nets 0.95 early, 1.05 late; 2 library cell overrides
   views_derate_sdf: 1104545 cell arcs and 535013 net arcs derated, 668880 conditions closed up, 27748 check blocks left to the Liberty

The slacks came out the same before and after the folding at every corner.

.. list-table:: Slack in each model session, derated and annotated alike (ps)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS
     - +6.96
     - 0
     - +26.68
     - 0
   * - TT
     - +163.16
     - 0
     - -0.24
     - -0.43
   * - FF
     - +226.81
     - 0
     - +6.95
     - 0

.. code-block:: text

   views: hold_wns -0.24 ps derated, -0.24 ps annotated          (TT)
   views: hold_tns -0.43 ps derated, -0.43 ps annotated          (TT)
   views: hold_wns 6.95 ps derated, 6.95 ps annotated            (FF)

These sessions do not agree with the sign-off command on r39, which reads
hold -1.6 ps at FF and passes hold at TT. The sessions leave out the driving
cells and load one corner each. The cause of the difference was not traced,
and the endpoint of the TT miss was not reported.

Read-back and checks
--------------------

.. code-block:: text

   views_readback: LEF master kpf_top has 1618 pins, 2 of them supplies
   views_readback: kpf_top_SS/kpf_top has 1616 signal pin bits and 2 supplies
   views_readback: kpf_top_TT/kpf_top has 1616 signal pin bits and 2 supplies
   views_readback: kpf_top_FF/kpf_top has 1616 signal pin bits and 2 supplies
   views_readback: netlist kpf_top has 1616 port bits
   check_views: RTL rtl/kpf_top.sv has 23 ports, 1616 bits
   check_views: lef 23 ports, 1616 bits, 7 buses, 0 differences from the RTL
   check_views: liberty_SS 23 ports, 1616 bits, 7 buses, 0 differences from the RTL
   check_views: liberty_TT 23 ports, 1616 bits, 7 buses, 0 differences from the RTL
   check_views: liberty_FF 23 ports, 1616 bits, 7 buses, 0 differences from the RTL
   check_views: netlist 23 ports, 1616 bits, 7 buses, 0 differences from the RTL
   check_views: pass, every view agrees with the RTL and so with the others
   check_lef: build/views-r39/views/kpf_top.lef: MACRO kpf_top 308.016 x 257.040 um, 1618 pins, 15664 obstruction shapes
   check_lef: 50 reserved M7 stripes, 1593 tracks, first at x 5.360 um
   check_lef: the database's 50 stripes equal the rule
   check_lef: 13451 M7 obstruction shapes, 0 on or beside a reserved track
   check_lef: pins by edge west 514 on M4, east 642 on M4, north 356 on M5, south 104 on M5
   check_lef: pass

Other comparisons
-----------------

The sign-off command's SPEF files of r39 for SS, TT and FF are equal to each
other byte for byte, and differ from the views' SPEF only in the date line.

The clock tables of the Aflao-KPF integration notes, written by
``scripts/views_tables.py`` from these views, agree with the three latency
reports. The latest ``core_clk`` sink is a register at SS and TT and the
clock pin of a tag macro at FF.

.. code-block:: text

   mean register arrival core_clk 404.6          (SS)
   mean register arrival pcie_clk 155.0          (SS)
              304.7 network latency g_ctx_bank[0].u_ctx_bank.u_tag.u_macro/clk   (FF)

The scan chains were traced in ``kpf_top.v`` from each ``scan_in`` through
buffers and scan flops to its ``scan_out``. Chains 0 to 13 hold 1,923 or
1,924 flops on ``core_clk`` and chains 14 and 15 hold 178 and 179 flops on
``pcie_clk``. That is 27,289 in all, every scan flop of the netlist.

.. list-table:: Views of r10 and r39
   :header-rows: 1

   * - Figure
     - r10
     - r39
   * - LEF obstruction shapes
     - 8,694
     - 15,664
   * - M7 obstruction shapes
     - 6,572
     - 13,451
   * - cell arcs derated in the SDF
     - 1,034,445
     - 1,104,545
   * - net arcs derated in the SDF
     - 494,336
     - 535,013
   * - setup, hold and clock-to-output arcs in each model
     - 691, 671 and 708
     - 691, 671 and 708
   * - flops in chains 0 to 13
     - 1,771 or 1,772
     - 1,923 or 1,924
   * - ``kpf_top.lef``
     - 622,453 bytes
     - 922,399 bytes
   * - ``kpf_top_SS.lib``, ``_TT``, ``_FF``
     - 1,190,591, 1,188,451 and 1,187,682 bytes
     - 1,193,267, 1,188,478 and 1,187,717 bytes
   * - ``kpf_top.v``
     - 23,953,122 bytes
     - 26,340,437 bytes
   * - ``kpf_top.gds``
     - 303,666,948 bytes
     - 325,580,542 bytes
   * - ``kpf_top_SS.spef`` (one file for three names)
     - 409,829,581 bytes
     - 426,545,801 bytes
   * - ``kpf_top_func.sdc`` and ``kpf_top_shift.sdc``
     - 765,645 and 358,340 bytes
     - 795,753 and 357,884 bytes

Not checked
-----------

- The views come from a layout that is not signed off, and were not read by
  another tool or placed in a top level. The pin windows in the M4 and M5
  covers and the drawn M7 and M8 obstructions have not been routed against.
- No check compares the Liberty figures with a flat timing run of a top
  level. Only the slack of the whole block was compared before and after the
  derates were folded in.
- The difference between the model sessions' hold and the sign-off
  command's hold was not traced.
- The bad cases of the LEF and read-back checks (``check-lef-cases`` and
  ``check-views-cases``) were not run again.
- The SPEF is one extraction for all three corners, because the kit's rules
  have one corner.
