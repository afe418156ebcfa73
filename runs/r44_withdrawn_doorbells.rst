Withdrawn doorbells from synthesis, and the ECO route pass on r43
==================================================================

r44 takes commit bc4f84b from synthesis on a clean build folder, on 8
threads. It is the first layout of the RTL in which a record that moves a
slot's producer index back withdraws the doorbell from the descriptors sent
before it. r43e2 runs the ECO route pass of commit 74f8723 on r43's
func-pass database, to see whether every net is routed.

Causes
------

Release behind a moved-back record. After commit 179d2c8 a descriptor no
longer waited for a doorbell after a PCIe reset, but it still waited
whenever its slot's producer index stood behind it, and a record that moves
the index back brings that about without any reset. The window entries,
hold slots and fence rows that such descriptors held, and the idle
condition they kept from the block, stopped any packet at the head of the
input buffer that needed one of them, and a disable behind that packet
never reached P1. The scanner now notes each descriptor as it is taken on
``din_``, and each release queue counts its outstanding descriptors. A
record that moves the index back, or a slot's first record after a reset,
copies the count into a withdrawn count that each pick lowers, so the
withdrawn descriptors are the oldest of the queue. One of them that the
index in force does not cover leaves with ``S[120]`` set once the queue has
settled. A descriptor sent after the record still waits for its doorbell,
which is how a host holds descriptors back.

A first version kept, per slot, the furthest producer index ever recorded
and released every descriptor that it covered and the index in force did
not. It failed the bench's ``review_fence``, ``held_invalidate``,
``doorbell`` and ``stale_judgement`` runs, which hold descriptors by moving
the index back to the next WQE index before sending them, and the bench's
``doorbell`` test, which also restarts the WQE numbering of every slot, so
neither the furthest index nor a capped one can tell the descriptors sent
before the record from those sent after it. The count of descriptors taken
on ``din_`` can.

ECO route pass. r43e left 3,667 nets without a wire. Two probes on r43's
func-pass database (``5_eco_func.odb``) found the cause:

.. code-block:: text

   probe: 10342 unrouted, 3667 without guides
   probe: have_routes 0 have_detailed_routes 1
   probe: after incremental with add_net_to_route, 3667 of 10342 without guides, 0 s
   probe2: have_routes 1                      (after read_guides of every net's database guides)
   probe2: after incremental, 3667 of 3667 without guides, 14 s

The global router's incremental mode routes nothing in a session without a
global route of its own in memory, even with the guides read back, so the
nets of the cells that the design and func passes had added, which had
never had a guide, stayed without one. A full global route of the same
database took 85 s. The routing stage's trunk guides no longer fit it
(``the pins of clknet_0_u_release.u_output.g_entry[3].entry_clk_clone_5
differ from those the trunk route saw``), so the route pass plans the
trunks again (66 s). ``check_guides`` fails on ``5_eco_func.odb``
(``3667 unrouted signal nets without guides``) and passes after the new
sequence. The last hold pass, which also ran the incremental mode in a
session of its own, routes every net globally in the same way.

Results
-------

Synthesis gives 164,823 cells, 28,008 flops and 17.7 % SLVT, against
158,455, 27,458 and 17.3 % on r43. The floorplan has 51.3 % effective
utilization (r43 50.2 %).

.. list-table:: r44 by stage, SS with OCV and aged derates
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS at FF
     - Notes
   * - global placement
     - -3.2 ps
     - -6.0 ps
     -
     - 67 minutes (r43 +35.0 ps)
   * - detailed placement
     - +0.6 ps
     - 0
     -
     - (r43 +30.4 ps)
   * - clock tree and hold repair
     - -26.4 ps
     - -413.0 ps
     - +4.7 ps
     - (r43 -17.2 ps, -63.1 ps)
   * - global route
     - -38.9 ps
     - -924.7 ps
     - -1.6 ps
     - no overflow (r43 -10.7 ps, -15.4 ps, +2.5 ps)

The detailed route started once r43e2's route had ended, and took 76
minutes on 8 threads (peak 33.0 GB) to no violation (82,796 after the
first pass, then 15,870, 12,862, 418, 23, 3, 3 and 0), with every signal
net routed by ``check_routed``.

The sign-off command's early run passes on r44's timing-driven global
placement (lock, placement, exceptions, sdc and constrained, 880 s on 4
threads, 29 exceptions over 8,680 endpoints).

After the tree the worst path runs from the scanner's P1 key register into
a release queue's list head (``rest_head``), the kind that r43 also had at
-17.2 ps. At global route the worst paths run from the same register into
the key window's reference counts (-38.9 ps) and the list heads
(-32.8 ps). The new withdrawn counts take three endpoints at -4.6 to
-0.5 ps, from the doorbell FIFO's storage through the moved-back compare.
The ECO round's setup repair and threshold swaps are there for such
misses: r43 went from -10.7 ps at global route to +10.6 ps after them
(r43e). r44 starts 28.2 ps further behind, so whether they close it is
open until the round has run.

The ECO route pass of commit 74f8723 on r43's func-pass database (r43e2,
6 threads beside r44's tree and global route) planned the trunks again,
routed every net globally, found every unrouted net with guides and routed
every signal net in detail in 94 minutes (peak 33.0 GB):

.. code-block:: text

   checks: every unrouted signal net has guides
   eco: round 1, every net routed globally, 10342 of them changed
   Number of violations = 79366, 15449, 12047, 370, 1, 1, 0
   checks: every signal net routed

r43e had left 3,667 nets without a wire at the same point. r43e2 was not
taken on through the swaps, the last hold pass and the final stage, since
its RTL is superseded and r44's detailed route needed the memory.

Not run
-------

- r44's ECO round, swaps, last hold pass, final stage and every layout
  item of the sign-off command and of the own checks are not run, nor is
  its routed timing read: the route ended too late in its session for the
  ECO round (about 2.5 hours).
- The last hold pass's new global route has not run on a layout: on r43e
  it added no buffer and skipped its route. The last hold pass of r42 used
  the incremental mode in a session of its own, so its four nets may have
  had no guides, and no check of wires was made on r42 at the time.
