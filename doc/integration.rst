Aflao-KPF integration notes
===========================

You place two instances of ``kpf_top``, one for each 400G port. Each is one
flat hard block on ASAP7 with two clocks, two resets, a fetch port and 16
scan chains, and nothing is shared between the two instances inside the
blocks. What the ports carry and how the block behaves at them is fixed in
the Aflao-KPF interface, and the design behind it in the Aflao-KPF
specification. Both are cited here by section and not repeated.

The views and their figures below come from runs record r41, the RTL of
commit 5a27c47 with the hold macros in one column, routed and taken through
three rounds of the ECO stage and their threshold swaps. The few figures
that r41 has not measured name their own run. That layout is **not signed
off**, and it predates the release rules for stale slots and withdrawn doorbells
and the derates of the current constraints (see `Aging`_). Under the former
derates the sign-off command's slack check passes on it in both modes at
every corner (setup +8.2 ps and hold +0.3 ps at worst), but its electrical
check finds 20 pins over the 75 ps transition limit at SS and 2 at TT, and
its clock check has not been run to the end on r41. The ports are the same
on the current RTL.
Use these views to plan the floorplan, the power grid and the top-level
timing budget. They will be written again from the signed-off layout, and
any figure here can change with it.

Views
-----

``make views`` writes the views into the ``views`` folder of the flow folder
and then reads them back. The read-back loads the LEF, the three timing
models and the netlist together into OpenROAD and checks that their pins,
directions and bus widths agree with each other and with the RTL's ports. It
also checks the LEF against the reserved M7 tracks and the pin edges.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``kpf_top.lef``
     - abstract: outline, signal and supply pins, obstructions
   * - ``kpf_top.gds``
     - the final layout, as the flow wrote it
   * - ``kpf_top_SS.lib``, ``kpf_top_TT.lib``, ``kpf_top_FF.lib``
     - timing models, one for each corner
   * - ``kpf_top.v``
     - final netlist, without taps, fill and decaps
   * - ``kpf_top_SS.spef``, ``kpf_top_TT.spef``, ``kpf_top_FF.spef``
     - parasitics of the final layout
   * - ``kpf_top_func.sdc``, ``kpf_top_shift.sdc``
     - the block's constraints of both modes, as the sign-off command reads
       them, with every object resolved
   * - ``kpf_top_m7_reserved.txt``
     - the reserved M7 stripes, one line each
   * - ``kpf_top_SS_latency.rpt`` and its TT and FF twins
     - clock latency, reported in the run that wrote each model

The parasitics are the final stage's extraction with the kit's extraction
rules, copied as the flow wrote them. The kit has one set of rules, so the
three SPEF names share one file. The sign-off command wrote the same
extraction for each corner of r41, and its files differ from this one only
in the date line. The timing models were written with this SPEF at every
corner.

Outline and placement
---------------------

The abstract is a ``CLASS BLOCK`` macro of 308.016 x 257.040 um with its
origin at the lower-left corner of the die. The core starts 2.16 um inside
each edge. The views were made and checked for orientation R0. Place the
origin of each instance on a multiple of 0.192 um in x and of 0.048 um in y,
so that the block's M4, M5 and M7 tracks continue the kit's track grid of
the top level. A mirrored instance needs its origin moved to bring the
mirrored tracks back onto the grid, and MX swaps the north and south pins.

The abstract covers M1 to M6 over the whole outline, except a window of
0.048 um around each pin in the pin's layer, so that you can reach each pin
from outside the edge. M7 and M8 are obstructed by the shapes that the block
draws on them (wires, vias and supply straps), and M9 holds nothing but the
supply pins.

Pins
----

Pins sit on the die edge, 0.2 um deep and 0.024 um wide, on the layer's
tracks and in bit order within each bus. The table gives the centre of each
bus's first and last pin along its edge, from the block's origin. The
doorbell, clock, reset and scan pins share the south edge west of
x 226 um.

.. begin pin table

scripts/views_tables.py generated this table from the LEF and the timing models of runs record r41.

.. list-table:: Signal pins of the 308.016 x 257.040 um abstract
   :header-rows: 1

   * - Port
     - Edge
     - Layer
     - Pins
     - Bit 0 at (um)
     - Last bit at (um)
     - Step (um)
   * - ``din_valid``
     - west
     - M4
     - 1
     - 6.396
     - 6.396
     -
   * - ``din_data[511:0]``
     - west
     - M4
     - 512
     - 6.876
     - 250.188
     - 0.476 on average
   * - ``din_ready``
     - west
     - M4
     - 1
     - 250.620
     - 250.620
     -
   * - ``dout_valid``
     - east
     - M4
     - 1
     - 6.348
     - 6.348
     -
   * - ``dout_data[639:0]``
     - east
     - M4
     - 640
     - 6.732
     - 250.332
     - 0.381 on average
   * - ``dout_ready``
     - east
     - M4
     - 1
     - 250.668
     - 250.668
     -
   * - ``fch_req_valid``
     - north
     - M5
     - 1
     - 129.276
     - 129.276
     -
   * - ``fch_req_data[95:0]``
     - north
     - M5
     - 96
     - 129.756
     - 175.884
     - 0.486 on average
   * - ``fch_req_ready``
     - north
     - M5
     - 1
     - 176.364
     - 176.364
     -
   * - ``fch_rsp_valid``
     - north
     - M5
     - 1
     - 176.844
     - 176.844
     -
   * - ``fch_rsp_data[255:0]``
     - north
     - M5
     - 256
     - 177.324
     - 301.116
     - 0.485 on average
   * - ``fch_rsp_ready``
     - north
     - M5
     - 1
     - 301.596
     - 301.596
     -
   * - ``db_valid``
     - south
     - M5
     - 1
     - 7.212
     - 7.212
     -
   * - ``db_data[63:0]``
     - south
     - M5
     - 64
     - 9.324
     - 142.860
     - 2.120 on average
   * - ``db_ready``
     - south
     - M5
     - 1
     - 145.020
     - 145.020
     -
   * - ``pcie_clk``
     - south
     - M5
     - 1
     - 147.132
     - 147.132
     -
   * - ``pcie_rst_n``
     - south
     - M5
     - 1
     - 149.244
     - 149.244
     -
   * - ``core_rst_n``
     - south
     - M5
     - 1
     - 151.356
     - 151.356
     -
   * - ``core_clk``
     - south
     - M5
     - 1
     - 153.468
     - 153.468
     -
   * - ``scan_en``
     - south
     - M5
     - 1
     - 155.580
     - 155.580
     -
   * - ``test_mode``
     - south
     - M5
     - 1
     - 157.740
     - 157.740
     -
   * - ``scan_in[15:0]``
     - south
     - M5
     - 16
     - 159.852
     - 223.404
     - 4.237 on average
   * - ``scan_out[15:0]``
     - south
     - M5
     - 16
     - 161.964
     - 225.564
     - 4.240 on average

.. end pin table

Reserved M7 tracks
------------------

One third of the M7 tracks across the block is kept free for your routes, in
stripes of 32 tracks out of every 96. The M7 tracks have a pitch of 0.064 um,
their centres lie at 0.016 um plus a multiple of the pitch from the block's
origin, and a wire on them is 0.032 um wide. The first stripe runs from
x 5.360 to 7.408 um (track centres 5.392 to 7.376 um), and a stripe follows
every 6.144 um. The 50th stripe is cut by the east edge and holds 25 tracks,
so 1,593 tracks are reserved in all. The file ``kpf_top_m7_reserved.txt``
lists each stripe's edges.

No obstruction of the abstract comes within the M7 spacing (0.032 um) of a
reserved wire, over the whole height of the block, and the LEF check of
``make views`` fails if one does. Use the stripes for straight vertical
routes across the block. M6 below them is covered, and M8 above them is
open only between the block's M8 straps.

Power
-----

``VDD`` and ``VSS`` are pins on M9 only. Each is a set of vertical straps
over the core height (y 2.151 to 254.889 um), as the table below lists. The
block's M8 straps carry the block's internal mesh and are obstructed.

.. begin supply table

scripts/views_tables.py generated this table from the LEF and the timing models of runs record r41.

.. list-table:: Supply pins
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - First x (um)
     - Last x (um)
     - Width (um)
     - Pitch (um)
   * - ``VDD``
     - M9
     - 28
     - 8.760
     - 300.360
     - 1.600
     - 10.800
   * - ``VSS``
     - M9
     - 28
     - 3.360
     - 294.960
     - 1.600
     - 10.800

.. end supply table

Connect your grid by running M9 straps of the same net, width and x
position over each of the block's straps, from beyond the north and the
south edge, and tie them to your M8 mesh outside the outline. Your M8 mesh
stops at the outline, except between the block's M8 straps. With two
instances side by side, set their origins a multiple of 43.2 um apart in x,
which keeps both the M9 pitch of 10.8 um and the track grid continuous.

The limit of 2 % static drop on each rail (Aflao-KPF specification, section
Power grid) is the block's share. The sign-off run measures it from the M9
pins with each pin held at the ideal supply, so it assumes that your grid
brings the same voltage to every M9 strap along its whole length. Whatever the
chip's drop budget is, your grid's drop to the block's M9 pins must fit in
that budget less the block's share.

The latest figures, in the table below, come from r41 with the sign-off
command's power and IR checks on both rails at 132.2 mW. Both are within
the share.

.. list-table:: Latest static IR drop
   :header-rows: 1

   * - Net
     - Drop
     - Block's share
     - Run
   * - ``VDD``
     - 0.98 %
     - 2 %
     - r41, routed, sign-off command
   * - ``VSS``
     - 1.04 %
     - 2 %
     - r41, routed, sign-off command

Clocks and port timing
----------------------

``core_clk`` and ``pcie_clk`` each feed one tree inside the block. The timing
models carry the block's clock latency in each arc, so time the block
through them with the clock at the pin. The table gives the latency from the
pin to the registers and macros at each corner. The earliest and latest
sink are taken from the models, and the mean over the registers was measured
in the run that wrote each model.

.. begin timing table

scripts/views_tables.py generated this table from the LEF and the timing models of runs record r41.

.. list-table:: Clock insertion delay of the rising edge (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Mean register
     - Latest sink
   * - ``core_clk``
     - SS
     - 335.0
     - 403.9
     - 468.1
   * - ``core_clk``
     - TT
     - 256.6
     - 310.6
     - 364.0
   * - ``core_clk``
     - FF
     - 211.1
     - 256.6
     - 303.8
   * - ``pcie_clk``
     - SS
     - 139.5
     - 155.3
     - 171.6
   * - ``pcie_clk``
     - TT
     - 108.2
     - 120.7
     - 134.1
   * - ``pcie_clk``
     - FF
     - 90.3
     - 101.0
     - 112.6

.. list-table:: Worst port timing of the models (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Arc
     - SS
     - TT
     - FF
   * - ``din_*``
     - ``core_clk``
     - setup
     - 184.1
     - 115.2
     - 78.7
   * - ``din_*``
     - ``core_clk``
     - hold
     - 338.3
     - 268.8
     - 228.1
   * - ``din_*``
     - ``core_clk``
     - clock to output at 4 fF
     - 730.8
     - 546.2
     - 441.1
   * - ``din_*``
     - ``core_clk``
     - load (fF) at 75 ps output transition
     - 12.3
     - 19.4
     - 27.4
   * - ``dout_*``
     - ``core_clk``
     - setup
     - 119.3
     - 72.2
     - 50.3
   * - ``dout_*``
     - ``core_clk``
     - hold
     - 197.2
     - 159.1
     - 133.6
   * - ``dout_*``
     - ``core_clk``
     - clock to output at 4 fF
     - 1017.7
     - 762.2
     - 614.1
   * - ``dout_*``
     - ``core_clk``
     - load (fF) at 75 ps output transition
     - 12.2
     - 19.3
     - 27.3
   * - ``fch_req_*``
     - ``core_clk``
     - setup
     - 72.1
     - 30.7
     - 11.0
   * - ``fch_req_*``
     - ``core_clk``
     - hold
     - 320.6
     - 253.9
     - 215.0
   * - ``fch_req_*``
     - ``core_clk``
     - clock to output at 4 fF
     - 691.9
     - 513.0
     - 409.8
   * - ``fch_req_*``
     - ``core_clk``
     - load (fF) at 75 ps output transition
     - 12.2
     - 19.3
     - 27.3
   * - ``fch_rsp_*``
     - ``core_clk``
     - setup
     - -30.8
     - -35.2
     - -34.7
   * - ``fch_rsp_*``
     - ``core_clk``
     - hold
     - 319.0
     - 253.2
     - 213.9
   * - ``fch_rsp_*``
     - ``core_clk``
     - clock to output at 4 fF
     - 662.7
     - 491.3
     - 393.0
   * - ``fch_rsp_*``
     - ``core_clk``
     - load (fF) at 75 ps output transition
     - 12.3
     - 19.4
     - 27.4
   * - ``db_*``
     - ``pcie_clk``
     - setup
     - 315.9
     - 213.5
     - 159.2
   * - ``db_*``
     - ``pcie_clk``
     - hold
     - 93.3
     - 79.9
     - 72.5
   * - ``db_*``
     - ``pcie_clk``
     - clock to output at 4 fF
     - 385.6
     - 283.6
     - 226.3
   * - ``db_*``
     - ``pcie_clk``
     - load (fF) at 75 ps output transition
     - 12.2
     - 19.3
     - 27.3
   * - ``core_rst_n``
     - ``core_clk``
     - setup
     - -278.0
     - -217.1
     - -178.4
   * - ``core_rst_n``
     - ``pcie_clk``
     - setup
     - -48.9
     - -42.5
     - -35.5
   * - ``pcie_rst_n``
     - ``core_clk``
     - setup
     - -293.4
     - -227.4
     - -185.5
   * - ``pcie_rst_n``
     - ``pcie_clk``
     - setup
     - -64.3
     - -52.8
     - -42.7

.. end timing table

Each row of the port table is the worst bit of its ports. Setup and hold
are measured from the edge at the clock pin, and the reset rows are the
recovery checks of the reset synchronizers. The scan ports are left out,
because the models time them in functional mode only.

The port budgets of the Aflao-KPF specification, section Timing budgets,
count from the mean register arrival of the block's clock. Balance your
tree so that the registers on your side of each port are clocked at the
block's mean register arrival, and give your side of each path no more
than the budget outside the block. The block's func constraints model your
side in the same way, as an input or output delay of that budget from the
mean register arrival. The input holds are then met by the
clock-to-output delay of your registers, because each hold in the table is
shorter than the mean arrival at its corner. The margin is smallest on
``din_`` at FF, where it is 28.5 ps on r41 (256.6 ps less 228.1 ps). Note
that the block's func constraints, which take your side in this way with a
minimum delay of zero, meet hold at FF on ``din_data[510]`` by only 0.3 ps
on r41, and by 6.9 ps on r42, which adds two hold buffers to r41. Do not rely on more margin on ``din_`` until the signed-off views
are out.

Keep the load on each output pin below the load in the table at which the
output transition reaches the data limit of 75 ps (Aflao-KPF specification,
section Clocking), or place a buffer next to the pin.

Resets
------

Both resets are asserted asynchronously and released inside the block
through its synchronizers, so you can drive them from any source. Hold
each one low for the length given in the Aflao-KPF specification, section
Minimum reset length. What each reset clears alone is listed in the same
specification, section Resets, and in the Aflao-KPF interface, section
Resets.

Either reset clears both sides of the doorbell FIFO, and ``db_ready`` rises
only once both sides are out of reset, so the block needs no order between
the two releases. Verification applies each reset alone and both together,
at the minimum length. Staggered releases of overlapping resets have not
been simulated.

The fetch partner of each instance must take the same ``core_rst_n`` as its
block. After a core reset the host writes the registers again, because every
slot is disabled until its ``SLOT_CONFIG`` is written, and after a reset of
either domain it rings every active slot again.

Ordering rules
--------------

Upstream of each instance, the doorbell record of a descriptor must be sent
on ``db_`` before the descriptor is presented on ``din_``. The block compares
the producer index only to catch a descriptor that overtakes its doorbell
through the crossing FIFO. A descriptor whose doorbell was never sent stays
in the block and holds its window entries, so the compare is not flow
control. A descriptor whose doorbell the host takes back, by a PCIe reset or
by a record that moves the producer index back behind it, is released with
``S[120]`` set instead, and the same order keeps a descriptor that follows
its record from being taken as stale or withdrawn (Aflao-KPF interface,
section Release).

The fetch partner must keep the ordering rule of a local invalidate
(Aflao-KPF design review, case C3). Once a LOCAL_INV has left on ``dout_``,
each read that the block issues afterwards must return the context as the
execution engine leaves it after that invalidate. The block cannot see when
the engine has carried it out, so the partner has to hold back such reads
until the engine's update of the context has reached memory. The rule and
the fence behind it are given in the Aflao-KPF interface, section LOCAL_INV,
and the Aflao-KPF specification, section Integration rules.

In translate mode, a descriptor accepted before a flush still reads
contexts through the translations cached before the flush, also for its
refetch after a LOCAL_INV. Such a refetch can read the old frame of a moved
context. After you change the page table, keep each moved context's old
copy as current as its new one, invalidates included, until the flush that
follows the change has been accepted.

A fence, an invalidate and a flush act within one instance. If the two ports
share a key table in memory, a LOCAL_INV through one port leaves the old
context in the other instance's cache. Either keep the keys of the two ports
apart, or send the LOCAL_INV (or a flush) to both instances.

Configuration and flush
-----------------------

Registers are written, and the caches flushed, by packets on ``din_``, in
stream order with the descriptors. A write that changes ``KEY_TABLE_BASE``,
``PAGE_TABLE_BASE`` or ``MODE`` waits until the block is idle, and a flush
holds the input while the caches are swept. After a core reset, write the base
registers and ``MODE`` first and then each slot's ``SLOT_CONFIG``, before the
first descriptor. Use a flush when many contexts change at once, for example
when the key table is rewritten, and a LOCAL_INV for a single key. The formats
and the waiting rules are in the Aflao-KPF interface, sections Configuration
packet, Registers and Flush.

Scan
----

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains (r41)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 13
     - ``core_clk``
     - 1,923 or 1,924
   * - 14 and 15
     - ``pcie_clk``
     - 178 and 179

The chains shift with ``scan_en`` and ``test_mode`` at 1, both resets held
high and every clock gate open. The shift constraints time both clocks at a
period of 10 ns and give the tester 3 ns outside the block on each scan pin.
In ``test_mode`` each reset is taken from its pin. Hold ``scan_en`` and
``test_mode`` at 0 in functional use.

Aging
-----

The timing assumes a long life. Both SDCs derate every late cell delay by
1.1025 (1.05 for on-chip variation times 1.05 for aging), clock cells
included, every late net by 1.05, and every early cell and net by 0.95. The
macros, whose views are typical only, take 1.21275 late (1.10 x 1.05 x 1.05)
and 0.855 early (0.90 x 0.95). The timing models carry the derates of the
constraints that they were written with, folded into their delays, so do not
derate the block's arcs again. Derate your own cells in the same way, so
that the two halves of each port path age alike. Hold inside the block is
checked with the aged clock, which is stricter than an unaged check.

Note that the timing models of r41 and the sign-off slack of r41 and r42
were obtained with a late cell derate of 1.10 and with 1.10 late and 0.90
early on the macros. r43 is the first layout timed with the factors above,
and no timing models have been written from it.

Limits of the timing models
---------------------------

The models describe only the ports, with these limits:

- No path inside the block. The block's own timing is judged by the
  sign-off command, which on r41 meets setup at 800 MHz and hold at every
  corner under the former derates.
- No crosstalk. Coupling capacitance counts as ground capacitance.
- The macros have typical views only, with a further 10 % both ways in
  their derates (see `Aging`_).
- Functional mode only, with ``scan_en`` and ``test_mode`` at 0. Shift
  timing of the scan ports is in ``kpf_top_shift.sdc``, not in a model.
- Each check is one number, taken with an ideal transition at the port and
  so independent of your driver. Each clock-to-output delay is a table over
  the output load, built from the driving cell's table.
- No arc for the 49 output bits that the interface fixes at zero, for the
  input bits that the block ignores, or for ``scan_en`` and ``test_mode``,
  which the functional constraints hold at 0. The first two sets are listed
  in the sign-off configuration.
- No power or leakage.
