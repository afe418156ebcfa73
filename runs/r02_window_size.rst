Window size against hit throughput
==================================

``KW_ENTRIES`` was set from the hit-rate run of the testbench
(``+test=hit_rate``), which streams descriptors with three keys new to the
window, each a hit on a different context bank, over all slots and then on
one slot. The runs used ``signoff run signoff/kpf.toml --only bench`` on a
copy of commit 8259d19 with only the default of ``KW_ENTRIES`` changed.

.. list-table::
   :header-rows: 1

   * - ``KW_ENTRIES``
     - ``hit_throughput_pct``
     - ``hit_latency_cycles``
     - Result
   * - 32
     - 100
     - 10
     - all 12 runs pass
   * - 27
     - 100
     - 10
     - hit rate passes. ``review_slots`` failed, because it held ten unrung
       descriptors with 30 keys, more than the specified waiting limit of 9
   * - 24
     - not printed
     - 11
     - ``hit_rate`` fails: ``hit latency 10 to 11 cycles, the interface gives 10``

An entry is busy from E1 until one cycle after its reference count falls at
E9, so full rate needs 27 entries. ``KW_ENTRIES`` is 27 from commit
"Set KW_ENTRIES to 27", and the slot case of the bench now holds one
descriptor fewer than the waiting limit. With that change all 12 runs pass at
27 entries (``signoff run --only bench``, 16 of 16 items).

Left open: an added register stage inside the entry life needs 30 entries.
