Static IR drop of r39
=====================

The sign-off command's ``power`` and ``ir`` items ran on r39's final layout
(the hold column, through the ECO, threshold-swap and final stages of commit
a04284d), with its grid of commit 2be529e unchanged since r27:

.. code-block:: text

   signoff run signoff/kpf.toml -D flow=<r39 flow folder> --only power,ir -j 2

``power`` passed in 973 s and ``ir`` measured both rails in 1,527 s. Both
rails are within the 2 % limit. The item failed only on its pending row,
which said that VSS had not been judged, and the row has been removed.

.. code-block:: text

   PASS  power        4 of 4 items passed, 973 s
   figures: power_mw=132.21
   drop/VDD  pass  0.98286 % (at most 2), 6.88 mV at g_ctx_bank[2].u_ctx_bank.u_tag.u_macro (91.96, 244.08)
   drop/VSS  pass  1.0441 % (at most 2), 7.31 mV at g_ctx_bank[2].u_ctx_bank.u_tag.u_macro (91.96, 243.696)
   pending/* fail  nothing fails under the pending row kpf:ir: remove the row
   note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 28 pin shapes on M9

.. list-table:: Static IR drop by layout (sign-off command unless stated)
   :header-rows: 1

   * - Layout
     - Power at TT
     - VDD
     - VSS
   * - r10, four-row M5 to M8 stacks
     - 126.2 mW
     - 2.73 %
     - 3.11 %
   * - r14, grid of 2be529e on r10's cells (own analysis)
     - 126.2 mW
     - 1.30 %
     - 1.03 %
   * - r27
     - not recorded
     - 0.98 %
     - not judged
   * - r39
     - 132.2 mW
     - 0.98 %
     - 1.04 %

Power splits into 82.3 mW in the macros, 15.6 mW in the clock network, 17.7
mW in the flops, 16.6 mW in combinational cells and 2.3 mW of leakage, on
the testbench's workload run without cell delays (glitch power left out).
The macros' power is what their Liberty states, so the drop at the macros is
an estimate. The worst drop on both rails sits at the pins of the tag macro
of bank 2, in the top row.

Drop map
--------

.. image:: r39_ir_drop_map.png
   :width: 700

``scripts/draw_ir_map.py`` drew the map from the sign-off command's
``VDD.voltage.csv`` and ``VSS.voltage.csv`` (509,022 cell pins each), with
the macro outlines of r39's final database written as ``macros.txt`` in the
format of ``flow/report_ir.tcl``:

.. code-block:: text

   QT_QPA_PLATFORM=offscreen klayout -b -rd ir=<folder> -rd out=runs/r39_ir_drop_map.png \
     -rd title="Static IR drop on r39, sign-off command's voltages at 132.2 mW" -r scripts/draw_ir_map.py

Not run
-------

The supplies are ideal at the M9 pins, so the top level's grid and bumps
add to these figures. No dynamic drop was computed.
