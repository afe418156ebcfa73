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

The sign-off command's ``crossings`` passes on the tree-stage database with
the waiver narrowed to the doorbell FIFO words (54,272 crossings from the
FIFO storage qualified, none unlisted). The own clock check on the tree-stage
database with placement parasitics, its first reading with the 14 macro
clock pins, gives a spread of 119.9 ps at SS, between two flops, and 188
clock pins over 45 ps. The placement estimate of the clock wires is not
the routed figure, and the check judges the final layout with its extracted
wires, which r43 has not reached.

The detailed route was started after global routing and had not ended
when this record was written.

Not run in this session: the ECO rounds, the threshold swaps, the final
stage with its extraction, GDS, the sign-off command's layout items and the
own layout checks on r43.
