Aflao-KPF interface
===================

At the ports of ``kpf_top`` you see the signals, the formats that travel on
them, the registers, and a fixed outcome wherever two requests meet on one
key, bank, slot or hold bank. Verification checks the block against these
rules. The pipeline and floorplan are in the Aflao-KPF specification.

Ports
-----

Every output is driven from registers, and no input reaches an output within a
cycle. ``dout_data`` is read from the head of a five-entry output buffer
through a select whose controls are registers too. While ``dout_valid`` is
low, ``dout_data`` carries no meaning and can change on any edge. Each
transfer is a valid/ready handshake and happens on a rising clock edge where
both are high. Once you raise ``valid`` on an input, you must keep it high
and keep the data unchanged until the transfer happens, and the block does
the same on its outputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - core clock, 800 MHz
   * - ``pcie_clk``
     - in
     - 1
     - 
     - south
     - doorbell clock, 500 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``pcie_rst_n``
     - in
     - 1
     - async
     - south
     - doorbell-side reset, active low
   * - ``din_valid``, ``din_data[511:0]``
     - in
     - 1, 512
     - core
     - west
     - descriptors and configuration packets
   * - ``din_ready``
     - out
     - 1
     - core
     - west
     - 
   * - ``dout_valid``, ``dout_data[639:0]``
     - out
     - 1, 640
     - core
     - east
     - released descriptors, ``[511:0]`` as received and ``[639:512]`` the sidecar
   * - ``dout_ready``
     - in
     - 1
     - core
     - east
     - 
   * - ``fch_req_valid``, ``fch_req_data[95:0]``
     - out
     - 1, 96
     - core
     - north
     - memory read requests
   * - ``fch_req_ready``
     - in
     - 1
     - core
     - north
     - 
   * - ``fch_rsp_valid``, ``fch_rsp_data[255:0]``
     - in
     - 1, 256
     - core
     - north
     - read responses, in any order
   * - ``fch_rsp_ready``
     - out
     - 1
     - core
     - north
     - high outside a core reset (see `Resets`_)
   * - ``db_valid``, ``db_data[63:0]``
     - in
     - 1, 64
     - pcie
     - south
     - doorbell records
   * - ``db_ready``
     - out
     - 1
     - pcie
     - south
     - 
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - south
     - scan shift enable and test mode, held at 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - 
     - south
     - scan chains (14 on ``core_clk``, 2 on ``pcie_clk``)

Formats
-------

Descriptor
~~~~~~~~~~

A descriptor is 64 bytes on ``din_data``. Bits ``[127:0]`` are the control
segment, and SGE *n* (0 to 2) is at ``[128 + 128n +: 128]``.

.. list-table:: Control segment
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - opcode
     - ``0x01`` send, ``0x02`` local invalidate (LOCAL_INV), ``0x10``
       register write, ``0x11`` cache flush. Any other value is handled as a
       send.
   * - ``[12:8]``
     - slot
     - send-queue slot, 0 to 31
   * - ``[31:16]``
     - WQE index
     - position of the descriptor in its send queue
   * - ``[33:32]``
     - SGE count
     - 0 to 3. SGEs at and above the count, and every SGE of a LOCAL_INV,
       are not looked up.
   * - ``[95:64]``
     - invalidate key
     - the lkey to invalidate (LOCAL_INV only)
   * - others
     - reserved
     - carried to the output unchanged

.. list-table:: Scatter-gather entry (SGE)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - byte count
   * - ``[63:32]``
     - lkey
   * - ``[127:64]``
     - address

An lkey holds a 24-bit key index in ``[31:8]`` and a key byte in ``[7:0]``.
The block caches and fences contexts by key index. The key byte is only
compared with the context.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A register write carries the register address in ``[23:16]`` and the value in
``[127:64]`` of the control segment. A flush carries nothing else. Both are
consumed by the block and never appear on ``dout_``.

Doorbell record
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[4:0]``
     - slot
   * - ``[31:16]``
     - producer index
   * - others
     - ignored

Context
~~~~~~~

A context is 16 bytes in memory, at the address given in `Context address`_.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - base address
   * - ``[95:64]``
     - length in bytes
   * - ``[111:96]``
     - protection domain (PD)
   * - ``[115:112]``
     - rights: ``[112]`` local read, ``[113]`` local write, ``[114]`` remote
       read, ``[115]`` remote write
   * - ``[119]``
     - valid
   * - ``[127:120]``
     - key byte

Fetch request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``fch_req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - byte address
   * - ``[67:64]``
     - tag
   * - ``[68]``
     - kind: 0 reads a 16-byte context, 1 reads an 8-byte page-table entry
   * - ``[95:69]``
     - zero

.. list-table:: ``fch_rsp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[127:0]``
     - data (the context, or the page-table entry in ``[63:0]``)
   * - ``[131:128]``
     - tag of the request
   * - ``[132]``
     - error
   * - ``[255:133]``
     - ignored

At most 16 reads are outstanding, each with a separate tag. A response returns
the tag of its request and may come in any order. The block never issues a
second request with a tag whose response has not arrived, and it accepts a
response in every cycle outside reset. A response with the error bit set is
taken as an invalid context (all zero) and is not cached.

The memory partner shares ``core_rst_n``. After a core reset it must not send
a response to a request issued before the reset.

Page-table entry
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[0]``
     - valid
   * - ``[51:12]``
     - physical frame of a 4 KiB page of the key table
   * - others
     - ignored

Context address
~~~~~~~~~~~~~~~

The context of key index *i* lies at one of two places, chosen by
``MODE.translate``.

- With ``translate`` at 0 the key table is physically contiguous. The
  context is read at ``KEY_TABLE_BASE + 16 i`` modulo 2^64, with base bits
  ``[3:0]`` taken as zero.
- With ``translate`` at 1 the key table is paged. Page number
  ``p = i[23:8]`` has its page-table entry at ``PAGE_TABLE_BASE + 8 p``
  modulo 2^64, with base bits ``[2:0]`` taken as zero. The context is read
  at ``{frame, i[7:0], 4'b0000}``. An invalid entry, or an error on the
  page-table read, gives an invalid context and no context read, and
  neither is cached.

Translations are cached in the two translation banks. Each context read
whose page is not cached when the read is granted issues its own page-table
read, so two misses on one page can both read the entry.

Sidecar
~~~~~~~

``dout_data[639:512]`` is the sidecar *S*. SGE *n* has 40 bits at
``S[40n +: 40]``.

.. list-table::
   :header-rows: 1

   * - Bits of the SGE field
     - Field
     - Value
   * - ``[0]``
     - key valid
     - context valid and its key byte equal to ``lkey[7:0]``
   * - ``[1]``
     - PD match
     - context PD equal to the slot's PD
   * - ``[2]``
     - rights
     - context grants local read
   * - ``[3]``
     - bounds
     - ``base <= address`` and ``address + byte count <= base + length``,
       computed without overflow
   * - ``[35:4]``
     - offset
     - ``address - base``, low 32 bits
   * - ``[39:36]``
     - zero
     - 

Bits ``[35:1]`` are zero when the key is not valid. All fields of an SGE at
or above the SGE count are zero, as are all SGE fields of a LOCAL_INV.
``S[120]`` is set when the descriptor was released because its slot was
disabled or stale (see `Slot disable`_ and `Release`_). All SGE fields are
then zero.
``S[127:121]`` are zero.

An SGE whose key is invalid or whose checks fail is still released, with its
status as computed.

Registers
---------

The registers are written by register-write packets on ``din_`` and cannot be
read. Each is set to its reset value by ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - ``0x00``
     - ``KEY_TABLE_BASE``
     - 64
     - 0
     - physical base of the contiguous key table
   * - ``0x01``
     - ``PAGE_TABLE_BASE``
     - 64
     - 0
     - physical base of the page table
   * - ``0x02``
     - ``MODE``
     - ``[0]`` translate
     - 0
     - selects the context address
   * - ``0x20 + s``
     - ``SLOT_CONFIG[s]``
     - ``[15:0]`` PD, ``[16]`` enable
     - 0
     - slot *s*, 0 to 31

A write to any other address is consumed at once and has no effect. A
register write leaves the caches as they are, so a flush must follow a write
that changes where contexts are read.

Operation
---------

Release
~~~~~~~

Each send and LOCAL_INV descriptor appears once on ``dout_``, unchanged in
``[511:0]`` and with its sidecar. Descriptors of one slot leave in the order
in which they were accepted. Between slots the order is free.

A descriptor of an enabled slot that is not stale is released once three
conditions hold:

- every SGE below the SGE count has its context,
- its slot is valid in the doorbell table, and
- ``(producer index - WQE index) mod 2^16`` lies between 1 and 32,767.

A slot becomes valid with its first doorbell record after a reset of either
domain, and each record replaces the slot's producer index. A record reaches
the slot table within four ``core_clk`` cycles of its transfer on ``db_``.
The producer index of a valid slot is taken as a 16-bit modular count, so a
doorbell behind the current one moves it back. Upstream must present a
descriptor only after its doorbell record has been sent, so the comparison is
a consistency gate and not flow control. After a reset of either domain the
host must ring every active slot again.

A record that moves the producer index of a valid slot back takes the
doorbell back from every descriptor of the slot that was transferred on
``din_`` before it, and so does the first record of a slot after a reset of
either domain. Each of these descriptors that the producer index in force
does not cover leaves in order, without waiting for its keys or a new
doorbell, with ``S[120]`` set and all SGE fields zero, as for a disabled
slot. The block judges this only once the slot has accepted no descriptor
for three ``core_clk`` cycles. A descriptor transferred on ``din_`` before
the record's transfer on ``db_`` counts as sent before the record, one
transferred four or more ``core_clk`` cycles after it does not, and in
between either is free. A descriptor that was ready for release when the
record reached the slot table may already have been picked, and then leaves
normally. A descriptor sent after the record waits for its doorbell as
usual. If a later record covers a descriptor again while it is
still held, the descriptor either leaves with ``S[120]`` set or waits for
its keys, and which of the two happens is free.

A PCIe reset marks every slot stale, and a slot stays stale until its next
record reaches the slot table. A core reset clears the marks, and after a
core reset alone a descriptor that outruns the first record of its slot waits
for it. If ``pcie_rst_n`` is still low when ``core_rst_n`` is released, every
slot is stale after the core reset until it is rung.

A descriptor of an enabled stale slot leaves in order, without waiting for
its keys or its doorbell, with ``S[120]`` set and all SGE fields zero, as for
a disabled slot. This applies to descriptors held at the PCIe reset and to
those accepted before the slot is rung again. A descriptor that was ready for
release when the PCIe reset was asserted may already have been picked, and
then leaves normally. Whether it was picked is free. Their keys can still be looked
up, and window entries that they bound stay allocated until their reads
return. The block judges a descriptor of a stale slot only once the slot has
accepted no descriptor for three ``core_clk`` cycles, which is at least five
cycles after the descriptor's own acceptance. A descriptor is therefore never
taken as stale if the record of its slot was transferred on ``db_`` before,
or at most one ``core_clk`` cycle after, the descriptor's transfer on
``din_``. If a record for a stale slot arrives while a descriptor
of that slot is still held, the descriptor either leaves with ``S[120]`` set
or waits for its keys and doorbell as usual. Which of the two happens is
free, because it depends on when the release unit picks the descriptor (for
example under ``dout_ready`` back-pressure).

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A descriptor whose keys hit in the cache, without two new keys on one context
bank, leaves 10 core cycles after the edge that accepted it. The block accepts
and releases one such descriptor per cycle, on one slot or many. A descriptor
without SGEs to look up, or whose keys all bind to entries that already hold
their contexts, can leave 6 cycles after the edge that accepted it.

A descriptor waiting for a miss holds its window entries, so at most
``KW_ENTRIES / 3`` descriptors with three keys new to the window can wait.
Repeated keys take no new entry.

Keys that meet
~~~~~~~~~~~~~~

Each key index is fetched from memory once for every window entry that holds
it. Two SGEs, in one descriptor or in descriptors accepted while the first
entry is still open, that name one key index share one entry and one lookup.

LOCAL_INV
~~~~~~~~~

A LOCAL_INV for key index *K* on slot *Q* fences *K* within *Q* from its
acceptance, whether or not *K* is cached or in the window.

- A later descriptor of *Q* that names *K* uses a context read after the
  fence drops.
- Descriptors of *Q* accepted before the LOCAL_INV may use the context
  cached before the fence.
- A descriptor of another slot that names *K* and is accepted before the
  LOCAL_INV is transferred on ``dout_`` may see the old or the new context.
  One accepted at the edge of that transfer or later sees a context read
  after it. The choice is free for each descriptor on its own, so a later
  descriptor of such a slot can see the old context after an earlier one of
  the same slot saw the new.
- The fence drops at that transfer. A fetch of *K* that was in flight then
  fills only the window entries that asked for it.

The memory partner must make every read issued after that transfer return
the context as the execution engine leaves it after the invalidate. At most
8 LOCAL_INVs can hold a fence. A ninth waits at the head of the input buffer
until a fence drops.

Flush
~~~~~

A flush removes all contexts and translations from the caches. Descriptors
accepted before it may use contexts and translations cached before it, also
for a refetch after a LOCAL_INV. Every descriptor accepted after it uses
contexts read from memory after it. While the caches are swept no descriptor
leaves the input buffer. ``din_ready`` falls at the edge at which the flush
leaves the input buffer and rises 257 cycles later, so one packet behind the
flush can be taken.

Register writes
~~~~~~~~~~~~~~~

Writes take effect in stream order. A write to ``SLOT_CONFIG[s]`` that leaves
the slot enabled waits at the input until every earlier descriptor of slot
*s* has been picked for release. Each descriptor is checked against the PD in
force when it was accepted. A write to any other register waits until the
block is idle, with no descriptor held, no read outstanding and no window
entry in use. A waiting write stays at the head of the input buffer, and
nothing behind it passes.

The input buffer holds two packets. In each rule above, a packet that waits
keeps its place at the head of that buffer, and ``din_ready`` falls once the
buffer is full, so one packet behind a waiting one is taken on ``din_``
before the input stops.

A disable reaches the block whatever stands ahead of it in the ``din_``
stream. No descriptor waits for a doorbell that the host has taken back:
after a PCIe reset the descriptors of stale slots leave at once, and a record
that moves the producer index back releases the descriptors sent before it
that it does not cover (see `Release`_). Every window entry, fence row and
hold slot that a packet ahead of the disable waits for is therefore freed
once the fetch partner has answered its reads, and a write ahead of it that
waits for idle passes. This holds as long as upstream keeps the rule of
`Release`_ and sends every descriptor after its doorbell record. A
descriptor sent with no record that covers it waits for one, and keeps its
window entries, fence row and hold slot meanwhile.

Slot disable
~~~~~~~~~~~~

A write that clears ``SLOT_CONFIG[s].enable`` never waits and takes effect
at once. Every descriptor of slot *s* then leaves in order, without waiting
for its keys or its doorbell, with ``S[120]`` set and all SGE fields zero. A
descriptor accepted for a disabled slot is handled the same way, and no key
of it is looked up. Window entries of such descriptors stay allocated until
their reads have returned. A disable closes no window entry. Descriptors of
an enabled stale slot leave in the same way (see `Release`_).

Hold buffer banks
~~~~~~~~~~~~~~~~~

The hold buffer has two banks. A descriptor is written into a bank that is
not read on the same edge, and is never read before it has been written. This
is not visible at the ports, except that the input waits a cycle when the
only bank with a free slot is being read.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
block. A reset must be held low for at least 20 ns, which covers 10
``pcie_clk`` and 16 ``core_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears the descriptor path, window, fence table, release queues,
       outstanding reads, registers, and the doorbell FIFO and slot table
       with its stale marks. After release the caches are swept with
       ``din_ready`` low.
   * - ``pcie_rst_n``
     - Clears the doorbell FIFO on both sides and every slot's valid bit,
       and marks every slot stale. Descriptors held in the block stay and
       leave as described in `Release`_.

A ready output falls as soon as a reset that covers the logic behind it is
asserted, before the next clock edge, so no port accepts a transfer on any
edge while its logic is in reset. ``din_ready`` and ``fch_rsp_ready`` fall
with ``core_rst_n``. ``fch_rsp_ready`` rises at the third ``core_clk`` edge
after ``core_rst_n`` rises, and ``din_ready`` at the 259th, once the caches
are swept. ``db_ready`` falls with either reset and rises at the fifth
``pcie_clk`` edge after both resets are high. ``dout_valid`` and
``fch_req_valid`` are low from the first ``core_clk`` edge of a core reset.
