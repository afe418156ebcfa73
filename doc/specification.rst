Aflao-KPF specification
=======================

Aflao-KPF is the transmit key-context prefetcher of an RDMA SmartNIC. It scans
64-byte send descriptors ahead of the execution engine, resolves the local key
of each of their three scatter-gather entries (SGEs) against a cache of 1,024
key contexts, reads missing contexts from memory, and releases each
descriptor in queue order with a 128-bit resolved sidecar. The block is
``kpf_top``, one flat block on ASAP7 with 14 SRAM macros and a planned size
of 150,000 standard cells. The statement of work estimated 50,000. The first
synthesis, with ``KW_ENTRIES`` at 32, gave 134,772 to 146,703
cells, depending on how buffers and ties are counted, and the planned size
was taken from it. What you see at its ports and registers, and the outcome
wherever two requests meet, is fixed in the Aflao-KPF interface.

.. list-table:: Clocks, modes and parameters
   :header-rows: 1

   * - Name
     - Value
   * - ``core_clk``
     - 1.25 ns (800 MHz) at SS, 0.63 V, 100 C
   * - ``pcie_clk``
     - 2.0 ns (500 MHz), asynchronous to ``core_clk``
   * - ``func`` mode
     - both clocks at speed, ``scan_en`` and ``test_mode`` at 0
   * - ``shift`` mode
     - both clocks at 10 ns, ``scan_en`` and ``test_mode`` at 1
   * - ``KW_ENTRIES``
     - key window entries, accepted range 16 to 48, set to 27

Units
-----

Every core unit runs on ``core_clk`` with a synchronous reset. Only the write
side of the doorbell FIFO runs on ``pcie_clk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``db_ingress``
     - 16-entry asynchronous FIFO of doorbell records (slot and producer
       index) with Gray pointers, and the slot table of 32 producer indices
       with their valid and stale bits
   * - ``scanner``
     - two-entry input skid buffer, decode, register writes and their wait
       rules, flush start
   * - ``key_window``
     - ``KW_ENTRIES`` entries, each a key index with its context bank and
       set, its context, a state and a reference count. Matches three keys
       against all entries in one cycle, merges repeats within and across
       descriptors, allocates.
   * - ``fence_table``
     - 8 rows, one for each LOCAL_INV between acceptance and drop (key index,
       queue), matched in the same cycle as the window
   * - ``order_ctl``
     - life cycle of one window entry, written as a hierarchical concurrent
       state machine with one flop per state and priorities set by predicates
   * - ``ctx_xbar``
     - three lookup ports to four context banks, arbitration per bank, 128-bit
       returns
   * - ``ctx_bank`` (4)
     - tag macro 128x64 with two 32-bit ways per set, data macro 256x128, way
       compare, LRU, fill
   * - ``xlat_bank`` (2)
     - 256x64 macro holding page-table entries of the key table, used on the
       miss path only
   * - ``fetch_unit``
     - miss queue, 16 outstanding reads with 4-bit tags, page walk then context
       read, fill, cache sweep with a register copy of its busy flag for P1,
       each context bank, the translation banks and the fill pick
   * - ``hold_buffer``
     - two banks of two 64x256 macros side by side (64 x 512 bits each), 128
       descriptor slots, a free list per bank
   * - ``release``
     - linked list of hold slots per queue, readiness of the first two
       descriptors of each queue, round-robin pick, sidecar, five-entry
       output buffer

A key index selects its context bank, tag set, translation bank and
translation set through the fixed XOR folds ``ctx_bank_of``, ``ctx_set_of``,
``xlat_bank_of`` and ``xlat_set_of`` of ``kpf_pkg``. The tag macro has no write
mask, so a fill reads its set again before it writes both ways. SRAMs, clock
gates and synchronizers sit behind the wrappers ``kpf_sram_tag``,
``kpf_sram_ctx``, ``kpf_sram_xlat``, ``kpf_sram_hold``, ``kpf_clock_gate``,
``kpf_sync_bit`` and ``kpf_reset_sync``.

A context bank keeps one victim bit per set. The bit that a fill or a lookup
hit sets is written one edge after the tag compare that decides it, from a
register, because the compare settles too late to reach all 128 bits in the
same cycle. A fill in the cycle between reads the pending bit of its set from
that register.

The fetch unit offers one fill at a time from its fill stage. It keeps a copy
of each bank's set-update and held-invalidate flags and decides from these
registers and the invalidated key whether the bank takes the fill, rather
than waiting for the bank's answer. An assertion compares this decision
with the banks' in each cycle.

The fetch unit grants one fetch per cycle to the window's requests in
round-robin order. Each entry's context bank and translation bank are folded
from its key register while the arbiter runs. The winner's key, id, banks and
invalidate match are selected in two trees of 2:1 muxes beside the arbiter,
one over the requests above the last winner and one over all of them, and the
first tree's result is taken when any request lies above the last winner. The
one-hot grant therefore leaves the arbiter only as ``fetch_grant``, and an
assertion checks that the selected entry is the arbiter's winner. Each free
tag loads the selected key, id and context bank in each cycle, and the
allocate enable stays off these registers. They are read only once the tag is
busy. A translation bank puts the lookup set last in its address mux, behind a
select formed from the sweep and fill flags.

Pipeline
--------

Stages are counted by ``core_clk`` edge after the edge E0 that takes the
descriptor from ``din_``. Stage P\ *n* is the cycle that ends at edge E\ *n*.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P1
     - decode at the head of the skid buffer, window and fence match,
       entry and hold slot allocation, context bank and set of each SGE key,
       queue link of the hold slot, written at E1 with the hold write
   * - P2
     - crossbar grant on the bank that each entry holds, tag macro address
       from the set that it holds
   * - P3
     - tag out, way compare, data macro address
   * - P4
     - data out, registered in the bank
   * - P5
     - 128-bit return through the crossbar, entry written and ready
   * - P6
     - readiness of the first two descriptors of each queue registered
   * - P7
     - round-robin pick registered, which fixes the hold read of E8
   * - P8
     - hold macro read
   * - P9
     - hold data out, three window contexts selected, reference counts
       released
   * - P10
     - sidecar computed into the output buffer, ``dout_valid``

A descriptor whose keys hit in the cache therefore raises ``dout_valid`` at
E10. The hit latency is 10 cycles against a limit of 13, which is set by the
execution engine's prefetch distance. The crossbar and the way compare get no
further stage. The sidecar at P10 is long as well and was
timed at the first synthesis.

P1 and P2 hold the longest logic. At P1 the window and fence match decides
the entry that each SGE binds to and whether the descriptor is taken, and
both results are written into the release queues at E1. At P2 the crossbar
arbitrates and drives the tag macro address. Both stages therefore do first
whatever does not wait for the late result:

- P1 folds each SGE key to its context bank, one-hot, and its set while the
  match runs. A new entry stores them with its key.
- P1 encodes the ids of the matching entries and of the lowest, second and
  highest free entries apart. A hit only removes a key from the new keys, so
  the fit check and the ids of the new entries are formed for each
  combination of hits, and the hits of the match select among them last.
- P1 gives the free entries to the new keys by rank. The lowest free entry
  takes the first new key, the highest the second and the second lowest the
  third. The hits select the record of each rank (key, bank, set, fence row
  and the count of SGEs that bind to it) in three muxes before it fans out
  to the entries, and each free entry takes its rank from the free vector,
  which comes from registers. Each free entry loads its rank's record in
  each cycle, whether or not it is allocated, because the fields of a free
  entry are read only after its allocation. The load enable is therefore the
  entry's free state, and the hits reach the fields of all entries through
  the three rank records alone.
- P1 writes the offered hold slot into the link of the tail of its queue's
  list, whether or not the descriptor is taken. The link of a tail is read
  only after a later append has made another row the tail, and that append
  writes the link again. A link written for a descriptor that is not taken
  is therefore not read.
- P2 arbitrates on the bank held in each entry and selects the set of the
  winner in a tree of 2:1 muxes beside the arbiter. The set reaches the tag
  address through one mux, whose select is decoded from registers.

The input skid buffer holds two descriptors in two words, written at a write
pointer and read at a read pointer. A pop at P1 moves the read pointer, so no
word of the buffer loads on the P1 decision. The scanner keeps register
copies of the SGE keys, the queue, the decoded opcode and the SGE count of
the head for the window and fence compare and the slot enable. The window
entries are compared in three groups of nine (``MATCH_GROUPS``), each with
separate key copies, so that a key bit drives nine entry compares and not
27. The first group shares its copies with the fence table and the repeat
compares. The hold write data is selected by 16 copies of the read pointer,
one for each 32-bit group, so that no pointer flop drives all 512 selects.
These copies and the pointers are the only scanner registers that the P1
decision loads.

A key that binds to an entry that already holds its context skips P2 to P5.
Such a descriptor can be ready at E2, picked at E3 and read from the hold
buffer at E4. Two new keys on one context bank in one cycle are looked up one
after the other, and a fill takes its bank ahead of lookups. Because readiness
is kept for the first two descriptors of each queue, one queue can be picked
on consecutive cycles.

Hold buffer banks
~~~~~~~~~~~~~~~~~

A descriptor is written into the hold buffer at E1, always in the bank that is
not read at E1. The read of E1 is known during P1 from the pick registered at
E0, so P1 allocates a slot in the other bank. If that bank has no free slot,
the descriptor waits at P1 for a cycle. A descriptor is therefore written
three edges before its earliest read at E4, and a bank never sees a read and a
write at one edge. Waiting for a bank that is free of reads after P1 is not
allowed, because a merged ready descriptor could then be picked and read
before its write.

Pick and output buffer
~~~~~~~~~~~~~~~~~~~~~~

The P7 pick is a round-robin grant over the registered ``head_ready`` bits of
the 32 queues. The output credit ``pick_allowed`` is applied after the grant,
in ``pick_fire`` and in the per-queue pick that loads the fronts, the list
head and the pick registers. It passes two gates before its fan-out and does
not wait for the priority logic.

Each queue holds its first three descriptors in front registers and the rest
in a linked list of slot rows. A pick moves the second front into the first
and the third into the second. The grant therefore selects only between
the registers of one queue. If the list still holds descriptors after the
pick, the third front is refilled in the next cycle. The list head of the
granted queue is registered at the pick, and the row is read from that
register. If the same queue is picked again in the refill cycle, the row
being read goes straight into its second front. At most one queue is picked
per cycle, so at most one refill runs.

The slot and record of the P1 descriptor are registered at E1 in a staging
register, and its valid bit, list pointers and list link are written at E1.
The record reaches its slot row and its front at E2 from the staging
register. The P1 accept decision therefore loads the staging register and
the queue state bits but no row or front. Readiness at P2 takes a front
whose record is still staged from the staging register, and a descriptor can
still be ready at E2. A staged first front is never picked, because its
queue's ``head_ready`` was formed without it. A descriptor that joins the
list waits behind three fronts, so a refill reads its row two cycles after
its P1 at the earliest, one cycle after the row is written.

The output buffer is a circular buffer of five entries, one for each credit.
The P10 result is written at E10 into the entry at the write pointer whenever
it is valid. ``dout_data`` is read from the entry at the head through a one-hot
read pointer and an AND-OR select, and ``dout_valid`` is a register that is
set while the buffer holds an entry. The port registers are therefore the
five entries and the read pointer. ``dout_ready`` reaches only the read
pointer, the fill count, ``dout_valid``, the credit count with
``pick_allowed``, and the fence drop, which are a few flops beside the port.
No clock-gate enable and no entry depends on ``dout_ready``, because the
clones of the entry gates run along the east edge and are clocked ahead of
the registers.

A pick is allowed while fewer than five picks wait for their transfer, so a
result always finds a free entry. An assertion checks this. Five credits
cover a pick at E7 and its transfer four edges later at full rate. While
``dout_valid`` is low, ``dout_data`` shows the entry at the head, which holds
an older result or has not been written yet. The Aflao-KPF interface gives
``dout_data`` no meaning while ``dout_valid`` is low. The select puts two
logic levels between the registers and the pins, and the synthesized netlist
reaches ``dout_data`` 264 ps after the clock without wires (runs record r16),
within the 652 ps that the port budget leaves inside the block.

Key window
----------

An entry is allocated at E1 and its reference count falls at E9. It is free
again one cycle later, so an entry is out of use for 9 cycles. At one
descriptor per cycle with three keys new to the window, 27 entries are in
use. ``KW_ENTRIES`` must be at least three times the entry life in cycles, and
each register stage added inside the life costs 3 more entries, up to the 48
of the accepted range.

``KW_ENTRIES`` is set to 27, the least value that holds full rate. The first
synthesis of the whole block with 32 entries gave 134,772 logic cells (25,957
flops), well above the 50,000 of the estimate, so the window takes the
smallest size that the throughput rule allows. The hit-rate run gives 100 %
and 10 cycles at 27 entries, and its latency grows to 11 cycles at 24 entries.
The block has no spare entries for an added stage. A stage added inside the
entry life must raise ``KW_ENTRIES`` to 30.

A descriptor that waits for a miss keeps its entries. At most
``KW_ENTRIES``/3 descriptors with three new keys each can wait (9 with 27
entries), and then the input stops until the miss returns, whatever the queue
of the next descriptor. Repeated keys take no new entry. A per-slot store for
waiting sidecars would remove this limit but costs 16,384 flops, and it is not
built.

An entry is freed when its reference count is zero and it holds its context,
and never while a lookup or a fetch for it is outstanding.

Ordering and fences
-------------------

Descriptors of one queue are released in the order in which they were
accepted. Between queues the order is free.

At P1, an SGE with key index *K* in queue *Q* binds as follows. If the fence
table holds rows for (*K*, *Q*), the SGE binds behind the youngest such row,
to an open entry for *K* that waits on that row or else to a new entry that
waits on it. Without such a row the SGE binds to an open entry for *K* that
waits on no row, or else to a new entry that starts its lookup at once.
Repeats among the three SGEs bind to one entry, and the reference count counts
each SGE that binds.

LOCAL_INV
~~~~~~~~~

A LOCAL_INV for *K* in queue *Q* takes a fence row at acceptance, whether or
not *K* has an entry or is cached. A ninth LOCAL_INV waits at P1 for a free
row. Later descriptors of *Q* that name *K* bind to a new entry behind the row,
while descriptors of other queues keep binding to the open entry for *K*.

The row drops when the LOCAL_INV itself is transferred on ``dout_`` (the
drop edge is registered one cycle after the handshake). At the drop:

- every entry that waits on the row starts its lookup,
- the open entry for *K* that waits on no row is closed to new binders,
- *K* is invalidated in its bank ahead of any lookup granted in the cycle
  that the invalidate reaches the bank or later, and
- every fetch of *K* in flight is marked stale. A stale fetch fills only the
  entries that asked for it, never the cache or a translation bank. A fetch
  that is granted in the cycle of the invalidate takes its mark from the
  window, which compares each entry key with the dropped key at the drop.

The block cannot see when the execution engine has carried out the
invalidate, and the refetch that follows the drop can reach memory before
that. The memory partner must therefore order every read issued after the
LOCAL_INV's transfer behind the engine's update of the context (see
`Integration rules`_). The block has no port from the engine, so this
order is left to the memory partner.

A descriptor waits only for fence rows accepted before it in its queue, and
each such row drops when an earlier descriptor of that queue is released. No
wait cycle can therefore form.

Flush
~~~~~

A flush closes all window entries to new binders, marks all fetches in
flight stale, including one allocated in the flush cycle, and sweeps all tag
and translation sets. No descriptor passes P1 while the sweep runs, and
``din_ready`` is low. Entries bound before the flush keep their contexts.

Doorbells
---------

A doorbell record crosses into the core through the FIFO and replaces the
producer index of its slot in the slot table. A slot becomes valid with its
first record after a reset of either domain. A descriptor of an enabled slot
needs a valid slot and a WQE index below the producer index by the modular
compare of the Aflao-KPF interface, section Release. Upstream sends the
doorbell before the descriptor, so the compare only guards against a
descriptor that outruns its doorbell through the FIFO and is not flow control.

A PCIe reset sets the stale bit of every slot, and the next record of a slot
clears it. A core reset clears the stale bits together with the held
descriptors, but a PCIe reset still held when the core reset is released
sets them again. The release queue of an enabled stale slot counts each of
its descriptors as ready, without contexts or doorbell, and each leaves in
order with ``S[120]`` set and all SGE fields zero, as for a disabled slot.
P1 does not read the stale bit, so the keys of such a descriptor are looked
up as usual.

A record that moves a slot's producer index back takes the doorbell back from
the descriptors of the slot that were sent before it, and so does the first
record of a slot after a reset. The scanner notes each descriptor as it is
taken on ``din_``, and each release queue counts its outstanding descriptors,
from that note to the pick. Such a record copies the count into a withdrawn
count, which each pick of the queue lowers, so the withdrawn descriptors are
the oldest ones of the queue. A withdrawn descriptor at either of the first
two places of its queue that the producer index does not cover counts as
ready, without contexts or doorbell, and leaves with ``S[120]`` set and all
SGE fields zero. A descriptor sent after the record is not withdrawn and
waits for its doorbell. No descriptor therefore holds a window entry, fence
row or hold slot, or keeps the block from idle, while it waits for a
doorbell that the host has taken back, after a PCIe reset or without one.

A queue judges its stale bit and its withdrawn count only once it has taken
no descriptor for a few cycles, because a record sent ahead of a descriptor can still be in the FIFO
when the descriptor reaches its queue. That judgement comes later after the
descriptor's acceptance than the record can take to reach the slot table, so
a descriptor sent after its record is never taken as stale. The quiet time
and the bound on the record are given in the Aflao-KPF interface, section
Release.

Register writes
---------------

Register writes take effect at P1 in stream order. A write to
``SLOT_CONFIG[s]`` that leaves slot *s* enabled waits at P1 until every
earlier descriptor of the slot has been picked, so that no descriptor of the
slot is checked against a PD that was written after it. A write to any other
register waits until the block is idle, with no descriptor held, no read
outstanding and no window entry in use. Nothing behind a waiting write passes
P1.

A write that clears ``SLOT_CONFIG[s].enable`` never waits. From its P1 edge
each descriptor of slot *s* counts as ready, without its contexts or its
doorbell, and leaves in order with ``S[120]`` set and all SGE fields zero. A
descriptor that is accepted while its slot is disabled binds no key and leaves
the same way. Window entries of released descriptors stay allocated until
their reads return. The write does not wait, because it is how the host
releases descriptors whose doorbell it will not send, and a waiting write
would stop the whole input stream behind it. A disable reaches P1 whatever
stands ahead of it, because no descriptor waits for a doorbell that the host
has taken back (see `Doorbells`_), as long as upstream sends each descriptor
after its doorbell record.

Resets
------

Both resets are asserted asynchronously. Each domain takes its reset through
``kpf_reset_sync``, which asserts at once and releases on the second edge of
its clock. Either reset also resets both sides of the doorbell FIFO and
the slot valid bits. Only the reset synchronizers and the flops that clear the
ready outputs have asynchronous resets. Every other flop is reset at an edge
of its clock while its reset is held.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Cleared
     - Kept
     - After release
   * - ``core_rst_n``
     - descriptor path, window, fence table, release queues, fetch tracker,
       registers, both sides of the doorbell FIFO, slot table with its stale
       bits
     - nothing
     - every slot is disabled by its register reset value, and the caches are
       swept with ``din_ready`` low
   * - ``pcie_rst_n``
     - both sides of the doorbell FIFO and every slot valid bit, and every
       slot is marked stale
     - held descriptors, window, caches, registers
     - every slot is stale until its next record, and the descriptors of an
       enabled stale slot leave with ``S[120]`` set (see `Doorbells`_)

A ready output is cleared by the asynchronously asserted output of the reset
synchronizer, so no port takes a transfer on the first edge of a reset.
``db_ready`` falls with either reset and rises only after a two-stage
synchronizer in ``pcie_clk`` shows the core side of the FIFO out of reset.
This doorbell-ready hold keeps a record from entering a FIFO whose read side is
still clearing.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 20 ns, which is 10 ``pcie_clk`` and
16 ``core_clk`` cycles. The length is set by the doorbell FIFO, which either
reset clears on both sides, and by the slower clock.

Within the assertion each side of the FIFO must see one edge of its clock,
which clears its pointer, its pointer synchronizer and, on the PCIe side, both
stages of the doorbell-ready hold. That edge must come before the other side
samples them, which it starts two edges of its clock after the release. On
the PCIe side the edge can come a whole ``pcie_clk`` cycle after the
assertion, so with the phase between the clocks two ``pcie_clk`` cycles cover
the FIFO. The rule of 10 cycles leaves the rest as margin for the reset nets,
the recovery and removal times of the synchronizer flops and a reset source
that is synchronous to neither clock. Every core unit needs only one edge in
reset. Verification applies each reset at exactly this length, alone and
together.

Integration rules
-----------------

When you place the block, its neighbours must keep these rules:

- Upstream presents a descriptor on ``din_`` only after its doorbell record
  has been sent on ``db_``.
- After a reset of either domain, the host rings every active slot again.
  After a core reset it also writes the registers, because every slot is
  disabled until its ``SLOT_CONFIG`` is written.
- The memory partner shares ``core_rst_n`` and sends no response to a request
  issued before a core reset.
- Every read issued after a LOCAL_INV's transfer on ``dout_`` returns the
  context as the execution engine leaves it after the invalidate.
- In translate mode, a descriptor accepted before a flush reads contexts
  through the translations cached before it, its refetch after a LOCAL_INV
  included. After the host changes the page table, it keeps the old copy of
  each moved context as current as the new one, invalidates included, until
  the flush that follows the change has been accepted.
- Each reset is held low for at least the length given in `Minimum reset
  length`_.
- ``scan_en`` and ``test_mode`` are held at 0 in functional use.
- The top level keeps its through routes on the M7 tracks that the block
  leaves open (see `Routing layers`_).

Clocking
--------

Each clock has a separate tree. Trunk nets route on M6 and M7 only, at the
default width. A rule of double width and spacing left the global route
without a bound (Aflao-KPF floorplan, section Routing layers). A trunk net is
a net of a tree that drives no clock pin of a register, clock gate or macro
directly. These are the net from the clock port to the root buffer and all
nets below it down to the inputs of the leaf buffers, the nets behind the
clock gates included.

A trunk net is made of via stacks and segments. The via stack at a pin (a
buffer or clock gate pin, or the clock port) holds the vias below M6 and the
short wires on M1 to M5 between them. It lies wholly within 1.5 um of the pin
and must descend to the pin itself. A stack is not a segment. A segment is a
straight piece of wire on one layer between two stacks, vias or branch
points, and each segment must lie on M6 or M7. Outside the stacks a via may
only join M6 to M7, and a router patch must lie on M6 or M7. ``make
check-trunks``, which ``make signoff`` runs, reads the routed database and
fails on any segment, via or patch off these layers and on any pin that its
net reaches without a stack.

The global router plans the trunk nets in a separate route, with M6 and M7
as the only layers, and the routing stage replaces the main global
route's guides of these nets with that plan before the detailed route. A
single global route plans each net over the capacity of all layers first
and assigns layers afterwards. In such a route, a trunk's vertical run that
fell in a column whose M7 tracks are taken by a reserved stripe or by the
supply via stacks was put on M5.

Skew is at most 80 ps within each tree. The clock check takes it as the spread
of late arrival over the register clock pins of each tree, the 14 macro clock
pins of the ``core_clk`` tree included. Clock gates are left out, because the
gating check times their enables. Transition is at most 45 ps on clock nets
and 75 ps on data nets, at every corner. The SDC limits the slew on clock
paths, so a custom check reads the slew at each pin of both trees (buffers,
gates and clock pins) on the final layout at each corner and mode, and fails
``make signoff`` where one is over. The tree is built to meet the limit at the
slow corner.

In ``shift`` mode every clock gate is open, and the registers behind the gates
are timed like the others. OpenSTA passes no rising edge through the kit's
ICG cell while case analysis holds its SE pin at 1. The custom check
therefore lifts that constant to don't-care at the gate pins, but not at the
ports, before it measures the clocks.

Each clock port drives its tree roots through a chain of BUFx24 buffers at
most 45 um apart. The ``core_clk`` pin is on the south edge and its roots
stand near the middle of the block, about 130 um away, so the chain has three
buffers. The tree builder then builds two trees below the ``core_clk`` roots,
one for the registers and one for the clock gates, and balances them against
each other. Register leaf buffers (BUFx8) drive clusters of at most 12
registers within 30 um, and clock gates are clustered two to a leaf within
50 um. The builder stops splitting a branch below 15 sinks, and four gates to
a leaf gave the gate tree only three levels, whose last nets fanned out
unbuffered over an eighth of the block (r34). After the tree is legalized,
each gate leaf is hung on the nearest last branch of the gate tree where
that branch stands at least 10 um nearer than the branch that the builder
gave it, because the builder's split can put a group of leaves on the
farther branch. A branch net with more than 16 loads is then split in two by
location, and a copy of its buffer, placed beside it on the same input net,
drives one half, so that every leaf keeps its depth. On r36n the clock pins
over 45 ps at SS hung on seven branch buffers with 21 to 28 loads each. The
builder buffers any clock wire longer than 40 um ahead of its balancing.

Two repairs follow the builder for clock nets that its estimate judged short
enough. A buffer driving a net longer than 60 um (half perimeter) is upsized
to BUFx24. A buffer driving a net longer than 80 um with four or more loads,
fed by another buffer, gets a copy that takes the far half of its loads, so
that the net is split without adding a level. The copy is placed at the point
of the feeding net's pin box nearest to the centre of those loads, to keep the
feeding net from growing. At global route of r15's tree, 34 clock
nets had a load over 45 ps, nearly all such upper nets of 65 to 135 um. No
other buffer is added to a balanced tree except the macro taps below.

After routing, the ECO stage sizes up the driver of every clock pin over
40 ps at SS with the extracted wires, one step at a time and at most four
steps (ICGx1 to ICGx5, BUFx2 to BUFx24), and adds no buffer. The target
leaves 5 ps of the limit for the reroute that follows. On r39's routed tree
the second ECO round sized eight drivers, among them the sidecar gate clone
that drove its root buffer at 115.9 ps (ICGx1 to ICGx4), and the register
arrival spread at SS fell from 77.5 to 59.9 ps before the reroute (runs
record r40). A pin whose driver is already the largest of its kind stays
over the target and is reported by the clock check.

Clock gates sit at the leaf level. A gate drives at most 36 registers, and a
gate whose registers fill more than one such group is cloned before the tree
is built. The registers are split into groups of at most 36 by location, and
each clone, placed at the centre of its group, takes the gate's clock, enable
and test enable. On the frozen RTL 71 of the 200 gates were split and 172
clones added. The subtree below a clone has one or two buffer levels, so its
registers arrive with the ungated ones.

Macro clock pins are moved from the separate macro tree that clock tree
synthesis builds onto the register tree. Each macro gets a dedicated clock
buffer beside its clock pin. The buffer hangs on a copy of the branch buffer
above the nearest register leaf buffer, placed beside that branch buffer and
shared by the macros of one branch. Each macro is thus clocked at the leaf
level, and no register branch net reaches out to a macro. Each such copy is
then moved toward its macro buffers, as far as the pin box of the net that
feeds it reaches. The copies add loads to the level
above (83.8 ps at one such net at global route of r30), which is still open.

.. list-table:: Clock arrival at the tree stage, SS, placement parasitics (runs record r13)
   :header-rows: 1

   * - Sinks
     - Count
     - Arrival (ps)
     - Mean (ps)
   * - ``core_clk`` registers behind no gate
     - 13,618
     - 423 to 477
     - 459
   * - ``core_clk`` registers behind a gate
     - 11,186
     - 437 to 491
     - 465
   * - ``pcie_clk`` registers
     - 360
     - 150 to 153
     - 152
   * - macros
     - 14
     - 329 to 485
     - 451

Useful skew is allowed only for a register group that is listed with its
offset. The skew check reports each such group apart, with its measured
offset from the other registers of its clock, moves the group's arrivals back
by the stated offset, and then holds the whole tree, the group included, to
the 80 ps. No layout of the current flow has such a group. The check
states one, the P1 key bits of the scanner head and the queues'
``head_ready`` registers clocked two buffer stages early, at 60 ps, so that
the layouts that have it (runs record r10) are judged the same way.

A clock gate's clock pin is reached one or two buffer delays before its
registers, so its enable has that much less time than a register path, and
the enable of a cloned gate reaches every clone.

A clock-gate enable must therefore not depend on the P1 window and fence
match. The release queues clock a front register on a pick, on the refill of
the third front, or when it takes the staged record, and they clock a slot
row when the staged hold slot was free at P1. A row written for a
descriptor that was not taken stays free, and its data is not read. The
accept decision reaches only flops on the ungated clock.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Setup
     - Hold
     - Derate in both SDCs
   * - uncertainty
     - 38 ps
     - 10 ps
     - 
   * - on-chip variation on cells and nets
     - 5% late
     - 5% early
     - late nets 1.05, early cells and nets 0.95
   * - aging at SS
     - 5% late on cells, clock cells included, on top of OCV
     - none asked (the capture clock takes the late derate, see below)
     - late cells 1.1025 (1.05 OCV x 1.05 aging)
   * - macros with only a typical view
     - 10%
     - 10%
     - 1.21275 late (1.10 x 1.05 x 1.05), 0.855 early (0.90 x 0.95)

Variation and aging are applied on top of each other, so their factors
multiply. A library-cell derate in OpenSTA replaces the design derate instead
of multiplying it, so each macro factor contains variation and, late, aging
as well as the 10% of the typical view.

A ``core_clk`` path has 1,212 ps after uncertainty. The late cell derate
covers clock cells too, so the launch clock of a setup check is aged along
with its data path, and the sign-off command's setup check at SS is the aged
check. A path fits when its cell delay before derating is at most about
1,100 ps. A path with 1,120 ps of cell delay passes with OCV alone by 36 ps
and fails with aging by 23 ps.

The SDCs cannot age the launch clock of a setup check without also aging the
capture clock of a hold check, so hold is checked with aged late clock cells.
That is stricter than the unaged hold check asked for, and it is kept.

Port budgets count from the mean clock arrival at the port registers. Every
port is registered inside the block, so no path runs from port to port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Outside the block
     - Inside, after uncertainty
   * - west
     - ``din_``
     - ``core_clk``
     - 500 ps
     - 712 ps
   * - east
     - ``dout_``
     - ``core_clk``
     - 560 ps
     - 652 ps
   * - north
     - ``fch_``
     - ``core_clk``
     - 680 ps
     - 532 ps
   * - south
     - ``db_``
     - ``pcie_clk``
     - 1.0 ns
     - 962 ps
   * - south
     - ``scan_in``, ``scan_out``
     - 10 ns in ``shift``
     - 3 ns
     - 6,962 ps

The Gray pointers and the reset paths between the clocks are bounded at
1.0 ns, less than a period of either clock, so that at most one bit of a
pointer is in flight when it is sampled.

Routing layers
--------------

Signals route on M1 to M7, and M8 and M9 carry power. The top level routes
through the block on one third of the M7 tracks, in a regular pattern that the
Aflao-KPF floorplan records. While the block is routed, a routing blockage
keeps those tracks free. The blockage is not written into the block's LEF
view. The LEF obstructs the M7 tracks that the block uses and leaves the
reserved ones open, so that the top-level router can use them. Supply via
stacks also stay off the reserved tracks. A custom check on the final layout
confirms that no block shape lies on a reserved M7 track and that the LEF
leaves every reserved track open. The clock trunks share the remaining M7
tracks with M6.

Power grid
----------

Rails run on M1 and M2. M5 straps are stacked down to M2 and up to M8, with at
least one VDD and one VSS strap in every channel and in every row segment that
a macro cuts off, found by query. M5 straps also cross the macros to their M4
power pins. M8 and M9 form the upper mesh, and each M8 strap is centred on a
rail of the same net. M8 strap pairs repeat every 3.78 um (14 rails). Each M5
strap is stacked to each M8 strap of its net that it crosses, with six cuts
on each of V5, V6 and V7.

Static IR drop is at most 2% on each rail. For the analysis each 256x128 macro
counts at 5 mW and each smaller macro at 3 mW, 50 mW for the 14 macros.

Threshold voltages
------------------

Flops and clock buffers use LVT cells, which are unrestricted. SLVT cells make
up at most 35% of the cells, counted by a custom check on the final
netlist.

Test
----

The block has full scan with clock gating. Flops map to DFFHQN at synthesis,
and an odb script swaps them to SDFH scan flops before the outline is sized.
The 16 chains (14 on ``core_clk`` and 2 on ``pcie_clk``) are stitched by
location after global placement. Once the clock tree is built, the members of
each chain that share a leaf clock net are grouped together in the chain's
order, so that most scan hops see no skew between leaves. The first and last
member of a chain keep their places. No chain ends on the first stage of a
synchronizer, because that flop captures an asynchronous input and its value
would be the first bit shifted out. Every ``kpf_clock_gate`` is an ICG cell
with its test enable on ``scan_en``. The reset synchronizers and the
ready-clearing flops keep their asynchronous resets and are not scanned, and
in ``test_mode`` each reset is taken from its pin. A scan simulation shifts a
pattern through each chain.

Floorplan
---------

The outline is a rectangle of 1.2:1 at 48% starting utilization, counting the
macros and the standard cells after the scan swap, with taps. It is fixed at
RTL freeze.

The RTL was frozen at commit e45d9f1. Its floorplan run (``make floorplan``)
gives the outline below, and the die area stays within this outline for all
later runs. Later RTL changes need a reason from a report, a review or a
failing test.

.. list-table:: Outline of the frozen RTL
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 308.016 x 257.040 um (79,173 um2)
   * - core
     - 303.696 x 252.720 um
   * - margins
     - 2.16 um
   * - starting utilization
     - 47.7%

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - context data
     - 4
     - 16.72 x 84.0
     - 4 x 1,404
   * - ``fakeram7_128x64``
     - tag
     - 4
     - 16.72 x 21.6
     - 4 x 361
   * - ``fakeram_256x64``
     - translation
     - 2
     - 16.72 x 42.0
     - 2 x 702
   * - ``fakeram7_64x256``
     - hold
     - 4
     - 33.25 x 46.8
     - 4 x 1,556
   * - total
     - 
     - 14
     - 
     - 14,690

The core area is the sum of the macro and standard-cell areas divided by
0.48, and its width is the square root of 1.2 times that area. As a first cut,
a storage of about 14,500 flops puts the cells near 12,000 um2 and the
core near 55,600 um2 (about 258 x 215 um). The floorplan run takes the cell
area from the netlist after the scan swap and computes the outline, and the
Aflao-KPF floorplan gives the final figures and the extent of each region.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Content
   * - west strip
     - input skid buffer, decode, registers, with the ``din_`` pins on M4
       along the west edge
   * - north, centre and west
     - the four context bank columns (tag macro above data macro, 105.6 um
       tall), with the crossbar, window and fence table directly below them
   * - north-east
     - both translation macros and the fetch unit, under the ``fch_`` pins
   * - south-east
     - the hold group, four hold macros in one column (189 um tall) against
       the east strip, all facing east, the two macros of each half next to
       each other
   * - east strip
     - release, sidecar and output buffer, with the ``dout_`` pins on M4
       along the east edge
   * - south-west
     - doorbell FIFO and slot table beside the ``db_`` pins, and the clock,
       reset and scan pins

The bank columns and the hold group do not share an x range, because stacked
they would leave too little height between them for the window. Every macro
has its pins on M4 along one edge, and that edge faces its logic across a
channel of at least 10 um for tag, data and translation macros. The four
hold macros face east into the east strip, which must be at least 20 um wide,
because it holds the read select and the hold buffers for the 2,084 signal
pins of the four macros. Their read data leaves straight into the strip,
and only the write data, which comes from the west, crosses a macro. Macros
sit flush with the core edge or at least 14 um from it. Scripts find macros
and pins by query.
