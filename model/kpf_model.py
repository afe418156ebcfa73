# Aflao-KPF reference model

import itertools

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
FRAME_MASK = 0x000F_FFFF_FFFF_F000

QUEUES = 32
SGE_FIELD_BITS = 40
SIDECAR_LSB = 512
SIDECAR_DISABLED = 120

OP_SEND = 0x01
OP_LOCAL_INV = 0x02
OP_REG_WRITE = 0x10
OP_FLUSH = 0x11

REG_KEY_TABLE_BASE = 0x00
REG_PAGE_TABLE_BASE = 0x01
REG_MODE = 0x02
REG_SLOT_CONFIG = 0x20

FETCH_CONTEXT = "context"
FETCH_PAGE_ENTRY = "page"


class ModelError(Exception):
    pass


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Packet and record encoders

def descriptor(opcode, slot, wqe, sges=(), count=None, invalidate_key=0):
    if count is None:
        count = len(sges)
    data = opcode | slot << 8 | (wqe & MASK16) << 16
    data |= count << 32 | invalidate_key << 64
    for n, (byte_count, lkey, address) in enumerate(sges):
        data |= (byte_count | lkey << 32 | address << 64) << (128 + 128 * n)
    return data


def register_write(address, value):
    return OP_REG_WRITE | address << 16 | value << 64


def flush():
    return OP_FLUSH


def doorbell_record(slot, producer):
    return slot | (producer & MASK16) << 16


def context(base, length, pd, rights=0x1, valid=True, key_byte=0):
    status = rights << 112 | int(valid) << 119 | key_byte << 120
    return base | length << 64 | pd << 96 | status


def page_entry(frame_address, valid=True):
    return (frame_address & FRAME_MASK) | int(valid)


def fetch_request(data):
    kind = FETCH_PAGE_ENTRY if bits(data, 68, 1) else FETCH_CONTEXT
    return kind, bits(data, 0, 64)


# Memory addresses of a key index

def context_address(key_table_base, index):
    return ((key_table_base & ~0xF) + 16 * index) & MASK64


def page_entry_address(page_table_base, index):
    return ((page_table_base & ~0x7) + 8 * (index >> 8)) & MASK64


def paged_context_address(entry, index):
    return (entry & FRAME_MASK) | (index & 0xFF) << 4


# Sidecar field of one SGE

def sge_field(ctx, byte_count, lkey, address, pd):
    if not (bits(ctx, 119, 1) and bits(ctx, 120, 8) == lkey & 0xFF):
        return 0
    base = bits(ctx, 0, 64)
    length = bits(ctx, 64, 32)
    status = 1
    status |= int(bits(ctx, 96, 16) == pd) << 1
    status |= bits(ctx, 112, 1) << 2
    status |= int(base <= address and address + byte_count <= base + length) << 3
    return status | ((address - base) & MASK32) << 4


# Every version is kept, because a cached context may be older than memory
class Memory:
    def __init__(self, contents=None):
        self.epoch = 0
        contents = contents or {}
        self.history = {address: [(0, value)] for address, value in contents.items()}

    def write(self, address, value):
        self.epoch += 1
        self.history.setdefault(address, [(0, None)]).append((self.epoch, value))

    def values(self, address, since):
        versions = self.history.get(address, [(0, None)])
        current = [value for epoch, value in versions if epoch <= since][-1]
        return {current} | {value for epoch, value in versions if epoch > since}


class Held:
    def __init__(self, data, enabled, stale):
        self.data = data
        self.opcode = bits(data, 0, 8)
        self.slot = bits(data, 8, 5)
        self.wqe = bits(data, 16, 16)
        self.sges = []
        self.disabled = "never" if enabled else "must"
        self.stale = "must" if stale else "never"
        self.withdrawn = "never"
        self.rung_at_reset = False
        self.rung_at_withdrawal = False
        self.drop_epoch = None


class KpfModel:
    def __init__(self, memory=None):
        self.memory = memory if isinstance(memory, Memory) else Memory(memory)
        self.core_reset()

    # Resets

    def core_reset(self):
        self.key_table_base = 0
        self.page_table_base = 0
        self.translate = 0
        self.slot_pd = [0] * QUEUES
        self.slot_enable = [False] * QUEUES
        self.queues = [[] for _ in range(QUEUES)]
        self.last_invalidate = {}
        self.lookups = set()
        self.cache_since = self.memory.epoch
        self.producers = [[] for _ in range(QUEUES)]
        self.slot_stale = [False] * QUEUES

    # A PCIe reset that outlasts a core reset is given as core_reset, then
    # pcie_reset.
    def pcie_reset(self):
        # Keep the normal form where the doorbell had passed, because such a
        # descriptor may already be past the pick
        for queue in self.queues:
            for item in queue:
                item.rung_at_reset = self.rung(item)
                item.stale = "may" if item.rung_at_reset else "must"

        self.producers = [[] for _ in range(QUEUES)]
        self.slot_stale = [True] * QUEUES

    # Inputs

    def doorbell(self, record):
        slot = bits(record, 0, 5)
        producer = bits(record, 16, 16)
        producers = self.producers[slot]
        queue = self.queues[slot]

        # Withdraw the doorbell from held descriptors on a move back or on the
        # first record of the slot. The replaced index no longer counts, but a
        # descriptor it covered may already be past the pick.
        withdraw = not producers or 1 <= (producers[-1] - producer) & MASK16 <= 0x7FFF
        if withdraw:
            for item in queue:
                item.rung_at_withdrawal = self.rung(item)
            self.producers[slot] = []
        self.producers[slot].append(producer)

        # Judge held descriptors against the new index
        for item in queue:
            covered = self.doorbell_passes(item)
            if withdraw and not covered:
                item.withdrawn = "may" if item.rung_at_withdrawal else "must"
            elif covered and item.withdrawn == "must":
                item.withdrawn = "may"

        # Allow either form for held descriptors of a stale slot
        if self.slot_stale[slot]:
            self.slot_stale[slot] = False
            for item in self.queues[slot]:
                if item.stale == "must":
                    item.stale = "may"

    def accept(self, data):
        opcode = bits(data, 0, 8)
        if opcode == OP_FLUSH:
            self.cache_since = self.memory.epoch
            return None
        if opcode == OP_REG_WRITE:
            self.write_register(bits(data, 16, 8), bits(data, 64, 64))
            return None

        slot = bits(data, 8, 5)
        item = Held(data, self.slot_enable[slot], self.slot_stale[slot])
        item.pd = self.slot_pd[slot]
        item.regs = (self.translate, self.key_table_base, self.page_table_base)
        item.since = self.cache_since
        if self.slot_enable[slot] and opcode == OP_LOCAL_INV:
            self.last_invalidate[(bits(data, 72, 24), slot)] = item
        elif self.slot_enable[slot]:
            for n in range(bits(data, 32, 2)):
                sge = bits(data, 128 + 128 * n, 128)
                index = bits(sge, 40, 24)
                fence = self.last_invalidate.get((index, slot))
                byte_count, lkey, address = bits(sge, 0, 32), bits(sge, 32, 32), bits(sge, 64, 64)
                item.sges.append((n, byte_count, lkey, address, fence))
                self.lookups.add((index,) + item.regs)
        self.queues[slot].append(item)
        return item

    def write_register(self, address, value):
        if address == REG_KEY_TABLE_BASE:
            self.key_table_base = value
        elif address == REG_PAGE_TABLE_BASE:
            self.page_table_base = value
        elif address == REG_MODE:
            self.translate = value & 1
        elif REG_SLOT_CONFIG <= address < REG_SLOT_CONFIG + QUEUES:
            slot = address - REG_SLOT_CONFIG
            enable = bool(bits(value, 16, 1))
            self.slot_pd[slot] = bits(value, 0, 16)
            self.slot_enable[slot] = enable

            # Allow either form for held descriptors, since some may be past the
            # pick. A descriptor still marked stale or withdrawn can only have
            # been picked with S[120].
            if not enable:
                for item in self.queues[slot]:
                    if item.disabled == "never":
                        item.disabled = "must" if "must" in (item.stale, item.withdrawn) else "may"

    # Allowed outputs

    def doorbell_passes(self, item):
        distances = [(producer - item.wqe) & MASK16 for producer in self.producers[item.slot]]
        return any(1 <= distance <= 0x7FFF for distance in distances)

    def rung(self, item):
        return item.rung_at_reset or item.rung_at_withdrawal or self.doorbell_passes(item)

    def contexts(self, item, lkey, fence):
        translate, key_table_base, page_table_base = item.regs
        index = lkey >> 8
        since = item.since
        context_since = since
        # Nothing is allowed behind a fence that is still up
        if fence is not None:
            if fence.drop_epoch is None:
                return set()
            context_since = max(since, fence.drop_epoch)

        if not translate:
            address = context_address(key_table_base, index)
            return {value or 0 for value in self.memory.values(address, context_since)}

        found = set()
        for entry in self.memory.values(page_entry_address(page_table_base, index), since):
            if entry is None or not entry & 1:
                found.add(0)
                continue
            address = paged_context_address(entry, index)
            found |= {value or 0 for value in self.memory.values(address, context_since)}
        return found

    def allowed(self, item):
        outputs = set()
        marks = (item.disabled, item.stale, item.withdrawn)
        if any(mark != "never" for mark in marks):
            outputs.add(item.data | 1 << (SIDECAR_LSB + SIDECAR_DISABLED))
        if "must" in marks or not self.rung(item):
            return outputs

        choices = []
        for n, byte_count, lkey, address, fence in item.sges:
            contexts = self.contexts(item, lkey, fence)
            fields = {sge_field(ctx, byte_count, lkey, address, item.pd) for ctx in contexts}
            choices.append([field << (SGE_FIELD_BITS * n) for field in fields])
        for combination in itertools.product(*choices):
            outputs.add(item.data | sum(combination) << SIDECAR_LSB)
        return outputs

    def expected(self):
        return {
            slot: [self.allowed(item) for item in queue]
            for slot, queue in enumerate(self.queues)
            if queue
        }

    def fetch_addresses(self):
        addresses = set()
        for index, translate, key_table_base, page_table_base in self.lookups:
            if not translate:
                addresses.add((FETCH_CONTEXT, context_address(key_table_base, index)))
                continue
            entry_address = page_entry_address(page_table_base, index)
            addresses.add((FETCH_PAGE_ENTRY, entry_address))
            for entry in self.memory.values(entry_address, 0):
                if entry is not None and entry & 1:
                    addresses.add((FETCH_CONTEXT, paged_context_address(entry, index)))
        return addresses

    # Output check

    def release(self, dout, writes=None):
        slot = bits(dout, 8, 5)
        queue = self.queues[slot]
        if not queue:
            raise ModelError(f"slot {slot} released a descriptor it does not hold")
        item = queue[0]
        if bits(dout, 0, SIDECAR_LSB) != item.data:
            raise ModelError(f"slot {slot} released out of order or changed, expected {item.wqe:#06x}")
        allowed = self.allowed(item)
        if dout not in allowed:
            sidecars = sorted(bits(value, SIDECAR_LSB, 128) for value in allowed)
            raise ModelError(
                f"slot {slot} WQE {item.wqe:#06x} sidecar {bits(dout, SIDECAR_LSB, 128):#x}, "
                f"allowed {[hex(value) for value in sidecars]}"
            )
        queue.pop(0)

        # Narrow the choices of later descriptors. A descriptor that was free to
        # leave stale, or that was withdrawn, says nothing about the disable when
        # it leaves with S[120].
        # One that leaves normally, and was not ready at a PCIe reset, shows that
        # its slot had been rung when it was picked.
        disabled = bits(dout, SIDECAR_LSB + SIDECAR_DISABLED, 1)
        for later in queue:
            if disabled and item.stale != "may" and item.withdrawn == "never" and later.disabled == "may":
                later.disabled = "must"
            if disabled and self.slot_stale[slot] and later.stale == "may":
                later.stale = "must"
            if not disabled and not item.rung_at_reset and later.stale == "may":
                later.stale = "never"

        # Apply the engine's writes with the transfer, since reads after it must see them
        for address, value in (writes or {}).items():
            self.memory.write(address, value)
        item.drop_epoch = self.memory.epoch
        return item


def predict(events, memory=None):
    model = KpfModel(memory)
    for name, *arguments in events:
        getattr(model, name)(*arguments)
    return model.expected(), model.fetch_addresses()
