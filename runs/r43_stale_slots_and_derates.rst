Stale slots and aged macro derates from synthesis
=================================================

r43 takes commit 179d2c8 from synthesis on a clean build folder, on 8
threads: the RTL in which a PCIe reset marks every slot stale, and both SDCs
with the late cell derate at 1.05 x 1.05 = 1.1025 and the macros at 1.21275
late and 0.855 early. It is the first layout of this RTL and these
constraints.

Causes
------

Release after a PCIe reset. A disable of slot *s* takes effect when it
reaches P1, and the scanner decodes only the head of the input buffer. After
a PCIe reset, the descriptors held in the block waited for a doorbell that
the host need not send, and kept their window entries, fence rows and hold
slots, and kept the block from idle. A packet that needed one of these
waited at the head, and a disable behind it, behind any number of packets,
never reached P1. The bench's four ``disable_behind_*`` runs, one for each
resource, show it on commit 479ae3d:

.. code-block:: text

   disable_behind_window: not drained after 2741 cycles, 10 held, 0 packets queued
   disable_behind_hold:   not drained after 2941 cycles, 130 held, 11 packets queued
   disable_behind_fence:  not drained after 2941 cycles, 10 held, 0 packets queued
   disable_behind_idle:   not drained after 2941 cycles, 4 held, 0 packets queued

No mend at the input can serve every stream, since the hold-slot case puts
thirteen packets ahead of the disable and the block has no room for them.
The descriptors therefore stop waiting: a stale slot's descriptors leave at
once with ``S[120]`` set, judged only after the slot has taken no descriptor
for three cycles, so that a descriptor sent after its record is never taken
as stale.

Derates. OpenSTA replaces the design derate with a library cell derate, so
the macros had carried their typical-view margin of 10 % and no variation or
aging, and the late cell derate of 1.10 added the two 5 % terms instead of
multiplying them.

Results
-------

Synthesis gives 158,455 cells, 27,458 flops and 17.3 % SLVT (the sign-off
command's ``size`` passes), and the floorplan 50.2 % effective utilization.

.. list-table:: r43 by stage, SS with OCV and the new derates
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS at FF
     - Notes
   * - global placement
     - +35.0 ps
     - 0
     -
     - 71 minutes, 43,270 um2 (56 %)
   * - detailed placement
     - +30.4 ps
     - 0
     -
     -
   * - clock tree and hold repair
     - -17.2 ps
     - -63.1 ps
     - +4.9 ps (func), +5.0 ps (shift)
     - 5,567 and 3,444 hold buffers, 45,338 um2 (59 %)
   * - global route
     - -10.7 ps
     - -15.4 ps
     - +2.5 ps
     - no overflow

With the same stages of the former derates, r37 read -6.2 ps after
placement, -40.2 ps after the tree and -3.7 ps at global route, and r38b
-8.3 ps at global route. The paths from the macros kept about 400 ps and
those into them about 330 ps at global route in a probe with placement
parasitics, so the macro derate binds no path.

The sign-off command's early run passes on r43's timing-driven global
placement with the new constraints (lock, placement, exceptions, sdc and
constrained, 780 s on 6 threads). Its ``crossings`` passes on the tree-stage database with
the waiver narrowed to the doorbell FIFO words (54,272 crossings from the
FIFO storage qualified, none unlisted). The own clock check on the tree-stage
database with placement parasitics, its first reading with the 14 macro
clock pins, gives a spread of 119.9 ps at SS, between two flops, and 188
clock pins over 45 ps. The placement estimate of the clock wires is not
the routed figure, and the check judges the final layout with its extracted
wires, which r43 has not reached.

The detailed route took 85 minutes on 8 threads (peak 32.6 GB) and ended
with no violation (79,543 after the first iteration, 0 after the seventh
stubborn-tiles iteration). r43n is that routed database taken straight
through the final stage and GDS, without the ECO rounds and threshold swaps
that the flow runs between them, to read the current design on extracted
wires:

.. code-block:: text

   6_final: setup WNS -7.9 ps, TNS -19.9 ps at SS, hold WNS -17.1 ps, TNS -123.7 ps at FF

The worst hold path ends at a write data pin of bank 3's data macro
(``bank_fill_ctx[116]``). The flow's electrical report lists slew misses up
to 353 ps at SS, which the ECO rounds are there to mend.
The sign-off command's ``slack`` and ``electrical`` on r43n:

.. code-block:: text

   fail setup/func/SS: -0.007908 ns (at least 0), u_key_window.g_entry[22].u_order_ctl.state_fetch_request$_SDFF_PN0_/QN
        to g_xlat_bank[1].u_xlat_bank.u_macro.u_macro/addr_in[4]; 5 of 57375 endpoints miss, by 0.01992 ns in all
   fail hold/func/FF: -0.017139 ns (at least 0), u_fetch_unit.bank_fill_ctx[116]$_DFF_P_/QN
        to g_ctx_bank[3].u_ctx_bank.u_data.u_macro/wd_in[116]; 8 of 57357 endpoints miss, by 0.05879 ns in all
   fail hold/func/TT: -0.003143 ns, the same path; 2 endpoints
   fail slew/func/SS: 4500 pins over; worst place91635/A 0.3532 ns (at most 0.075)
   fail slew/func/TT: 1737 pins over
   fail slew/func/FF: 1289 pins over

Shift mode reads the same slew counts and the same hold path (7 endpoints at
FF, 1 at TT) and meets setup. Every miss is of the kind that the ECO rounds
and the last hold pass mend on the earlier layouts (r39 to r42): on r41 the
same command read setup +8.2 ps, hold +0.3 ps and 20 slew pins at SS after
three rounds. The worst setup and hold paths both end at macro pins, and the
command marks them as estimates, since the macro views are typical only.

The own clock check read three of its six runs on r43n (func at SS and FF,
shift at SS), with the 14 macro clock pins in the ``core_clk`` spread
(27,112 pins, 27,098 flops and the macros):

.. list-table:: Own clock check on r43n
   :header-rows: 1

   * - Run
     - Spread (ps)
     - Clock pins over 45 ps
     - Worst transition (ps)
   * - func SS
     - 76.6 (403.9 to 480.5)
     - 31 and 1 on ``pcie_clk``
     - 61.1 (``clkbuf_4_15__f_core_clk_split_copy/A``)
   * - shift SS
     - 76.6
     - 31 and 1
     - 61.1
   * - func FF
     - 51.7
     - 8 and 1
     - 55.5

Neither end of the spread is a macro. The TT runs and shift at FF were not
run, so the check itself has no verdict on r43n.

``runs/r43n_layout.png`` is r43n drawn with the ``layout-picture`` script.

Not run: the ECO rounds, the threshold swaps, the last hold pass, the
sign-off command's other layout items, and the own trunk, layout,
reserved-track and scan checks on r43.
