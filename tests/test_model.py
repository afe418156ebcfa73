# Aflao-KPF reference model tests

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from kpf_model import (  # noqa: E402
    OP_LOCAL_INV,
    OP_SEND,
    KpfModel,
    ModelError,
    context,
    descriptor,
    doorbell_record,
    fetch_request,
    flush,
    page_entry,
    predict,
    register_write,
)

KEY_TABLE_BASE = 0x1000_0000
PAGE_TABLE_BASE = 0x2000_0000
PD = 0x0042
LKEY = 0x0001_235A
CONTEXT_ADDRESS = 0x1000_1230
BASE = 0x7F00_0000_1000
GOOD_CONTEXT = 0x5A81_0042_0000_2000_0000_7F00_0000_1000
CLEARED_CONTEXT = 0x5A01_0042_0000_2000_0000_7F00_0000_1000
OTHER_LKEY = 0x0001_245A
OTHER_ADDRESS = 0x1000_1240
DISABLED_BIT = 1 << 632


def slot_config(slot, pd, enable=True):
    return register_write(0x20 + slot, pd | int(enable) << 16)


def contiguous_model(memory=None, slots=(3,), pd=PD):
    model = KpfModel({CONTEXT_ADDRESS: GOOD_CONTEXT} if memory is None else memory)
    model.accept(register_write(0x00, KEY_TABLE_BASE))
    for slot in slots:
        model.accept(slot_config(slot, pd))
    return model


def send(slot, wqe, sges, count=None):
    return descriptor(OP_SEND, slot, wqe, sges, count)


def sidecars(model, slot):
    return [sorted(output >> 512 for output in outputs) for outputs in model.expected()[slot]]


# Formats

def test_encoders_match_interface_layout():
    assert context(BASE, 0x2000, PD, rights=0x1, valid=True, key_byte=0x5A) == GOOD_CONTEXT
    assert register_write(0x23, 0x1_0042) == 0x1_0042 << 64 | 0x23_0010
    assert doorbell_record(3, 0x9C60) == 0x9C60_0003
    assert send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)]) & (1 << 128) - 1 == 0x1_0000_0301
    assert send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)]) >> 128 == 0x7F00_0000_1100_0001_235A_0000_0100
    assert fetch_request(0x13_0000_0000_2000_0918) == ("page", 0x2000_0918)
    assert fetch_request(0x03_0000_0000_1000_1230) == ("context", 0x1000_1230)


# Sidecar

def test_good_sge():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0001))
    data = send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(data)

    assert sidecars(model, 3) == [[0x100F]]
    assert model.fetch_addresses() == {("context", 0x1000_1230)}
    model.release(data | 0x100F << 512)
    assert model.expected() == {}


def test_prediction_from_event_stream():
    data = send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    events = [
        ("accept", register_write(0x00, KEY_TABLE_BASE)),
        ("accept", slot_config(3, PD)),
        ("doorbell", doorbell_record(3, 0x0001)),
        ("accept", data),
    ]
    expected, fetches = predict(events, {CONTEXT_ADDRESS: GOOD_CONTEXT})

    assert expected == {3: [{data | 0x100F << 512}]}
    assert fetches == {("context", 0x1000_1230)}


def test_bounds_at_last_byte():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0001))
    model.accept(send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_2F00), (0x101, LKEY, 0x7F00_0000_2F00)]))

    assert sidecars(model, 3) == [[0x1F007 << 40 | 0x1F00F]]


def test_offset_below_base_and_beyond_32_bits():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0001))
    model.accept(send(3, 0x0000, [(0x10, LKEY, 0x7F00_0000_0FF0), (0x10, LKEY, 0x7F01_0000_1010)]))

    assert sidecars(model, 3) == [[0x107 << 40 | 0xF_FFFF_FF07]]


def test_pd_mismatch():
    model = contiguous_model(pd=0x0043)
    model.doorbell(doorbell_record(3, 0x0001))
    model.accept(send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)]))

    assert sidecars(model, 3) == [[0x100D]]


def test_invalid_key_byte_and_invalid_contexts():
    memory = {
        CONTEXT_ADDRESS: GOOD_CONTEXT,
        0x1000_1240: CLEARED_CONTEXT,
    }
    model = contiguous_model(memory)
    model.doorbell(doorbell_record(3, 0x0001))
    wrong_byte = (0x100, 0x0001_235B, 0x7F00_0000_1100)
    good = (0x100, LKEY, 0x7F00_0000_1100)
    not_valid = (0x100, 0x0001_245A, 0x7F00_0000_1100)
    model.accept(send(3, 0x0000, [wrong_byte, good, not_valid]))

    assert sidecars(model, 3) == [[0x100F << 40]]


def test_error_response_and_sges_above_count():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0001))
    unmapped = (0x100, 0x0000_775A, 0x7F00_0000_1100)
    good = (0x100, LKEY, 0x7F00_0000_1100)
    model.accept(send(3, 0x0000, [good, unmapped, good], count=2))

    assert sidecars(model, 3) == [[0x100F]]
    assert model.fetch_addresses() == {("context", 0x1000_1230), ("context", 0x1000_0770)}


def test_key_table_base_low_bits_ignored():
    model = contiguous_model()
    model.accept(register_write(0x00, 0x1000_000F))
    model.doorbell(doorbell_record(3, 0x0001))
    model.accept(send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)]))

    assert model.fetch_addresses() == {("context", 0x1000_1230)}
    assert sidecars(model, 3) == [[0x100F]]


# Paged key table

def test_paged_context_address():
    lkey = 0x0123_455A
    model = KpfModel({0x2000_0918: 0x8765_4001, 0x8765_4450: GOOD_CONTEXT})
    model.accept(register_write(0x01, 0x2000_0004))
    model.accept(register_write(0x02, 1))
    model.accept(slot_config(3, PD))
    model.doorbell(doorbell_record(3, 0x0001))
    model.accept(send(3, 0x0000, [(0x100, lkey, 0x7F00_0000_1100)]))

    assert page_entry(0x8765_4ABC) == 0x8765_4001
    assert model.fetch_addresses() == {("page", 0x2000_0918), ("context", 0x8765_4450)}
    assert sidecars(model, 3) == [[0x100F]]


def test_paged_invalid_entry():
    lkey = 0x0123_455A
    model = KpfModel({0x2000_0918: 0x8765_4000, 0x8765_4450: GOOD_CONTEXT})
    model.accept(register_write(0x01, PAGE_TABLE_BASE))
    model.accept(register_write(0x02, 1))
    model.accept(slot_config(3, PD))
    model.doorbell(doorbell_record(3, 0x0001))
    model.accept(send(3, 0x0000, [(0x100, lkey, 0x7F00_0000_1100)]))

    assert model.fetch_addresses() == {("page", 0x2000_0918)}
    assert sidecars(model, 3) == [[0x0]]


# Doorbell compare

def test_doorbell_compare():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x9C60))
    for wqe in (0x9C50, 0x9C5F, 0x9C60, 0x9C61):
        model.accept(send(3, wqe, [(0x100, LKEY, 0x7F00_0000_1100)]))

    assert sidecars(model, 3) == [[0x100F], [0x100F], [], []]


def test_doorbell_compare_at_wrap():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0005))
    for wqe in (0xFFFE, 0x0004, 0x0005, 0x8005, 0x8006):
        model.accept(send(3, wqe, [(0x100, LKEY, 0x7F00_0000_1100)]))

    assert sidecars(model, 3) == [[0x100F], [0x100F], [], [], [0x100F]]


def test_core_reset_clears_slots_and_held_descriptors():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x9C50))
    held = send(3, 0x9C4F, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(held)
    model.core_reset()

    with pytest.raises(ModelError, match="does not hold"):
        model.release(held | 0x100F << 512)

    model.accept(register_write(0x00, KEY_TABLE_BASE))
    model.accept(slot_config(3, PD))
    model.accept(send(3, 0x9C60, [(0x100, LKEY, 0x7F00_0000_1100)]))
    assert sidecars(model, 3) == [[]]

    model.doorbell(doorbell_record(3, 0x9C61))
    assert sidecars(model, 3) == [[0x100F]]


def test_pcie_reset_releases_unrung_slot_as_disabled():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x9C50))
    held = send(3, 0x9C50, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(held)
    assert sidecars(model, 3) == [[]]

    model.pcie_reset()
    late = send(3, 0x9C51, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(late)

    assert model.expected() == {3: [{held | DISABLED_BIT}, {late | DISABLED_BIT}]}
    assert model.fetch_addresses() == {("context", 0x1000_1230)}
    with pytest.raises(ModelError, match="sidecar 0x100f"):
        model.release(held | 0x100F << 512)
    model.release(held | DISABLED_BIT)
    model.release(late | DISABLED_BIT)
    assert model.expected() == {}


def test_pcie_reset_allows_either_for_descriptors_past_their_doorbell():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0003))
    held = [send(3, n, [(0x100, LKEY, 0x7F00_0000_1100)]) for n in range(4)]
    for data in held:
        model.accept(data)
    model.pcie_reset()

    assert sidecars(model, 3) == [[0x100F, 1 << 120]] * 3 + [[1 << 120]]
    model.release(held[0] | 0x100F << 512)
    model.release(held[1] | DISABLED_BIT)
    assert sidecars(model, 3) == [[1 << 120]] * 2
    with pytest.raises(ModelError, match="sidecar 0x100f"):
        model.release(held[2] | 0x100F << 512)


def test_core_reset_clears_stale_marks_unless_pcie_reset_outlasts_it():
    model = contiguous_model()
    model.pcie_reset()
    model.core_reset()
    model.accept(register_write(0x00, KEY_TABLE_BASE))
    model.accept(slot_config(3, PD))
    model.accept(send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)]))
    assert sidecars(model, 3) == [[]]

    model.core_reset()
    model.pcie_reset()
    model.accept(register_write(0x00, KEY_TABLE_BASE))
    model.accept(slot_config(3, PD))
    model.accept(send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)]))
    assert sidecars(model, 3) == [[1 << 120]]


def test_stale_descriptor_accepted_before_record_leaves_disabled():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0001))
    model.pcie_reset()
    data = send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(data)

    assert model.expected() == {3: [{data | DISABLED_BIT}]}
    assert model.fetch_addresses() == {("context", 0x1000_1230)}
    with pytest.raises(ModelError, match="sidecar 0x100f"):
        model.release(data | 0x100F << 512)
    model.release(data | DISABLED_BIT)


def test_descriptor_accepted_after_record_is_not_stale():
    model = contiguous_model(slots=(3, 5))
    model.pcie_reset()
    model.doorbell(doorbell_record(3, 0x0001))
    rung = send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    unrung = send(5, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(rung)
    model.accept(unrung)

    assert model.expected() == {3: [{rung | 0x100F << 512}], 5: [{unrung | DISABLED_BIT}]}
    model.release(rung | 0x100F << 512)
    model.release(unrung | DISABLED_BIT)


def test_record_for_stale_slot_allows_either_until_one_leaves_normally():
    model = contiguous_model()
    model.pcie_reset()
    held = [send(3, n, [(0x100, LKEY, 0x7F00_0000_1100)]) for n in range(3)]
    for data in held:
        model.accept(data)
    assert sidecars(model, 3) == [[1 << 120]] * 3

    model.doorbell(doorbell_record(3, 0x0003))
    assert sidecars(model, 3) == [[0x100F, 1 << 120]] * 3
    model.release(held[0] | DISABLED_BIT)
    model.release(held[1] | 0x100F << 512)
    assert sidecars(model, 3) == [[0x100F]]
    with pytest.raises(ModelError, match=r"allowed \['0x100f'\]"):
        model.release(held[2] | DISABLED_BIT)


def test_stale_release_before_disable_leaves_next_choice_open():
    model = contiguous_model()
    model.pcie_reset()
    held = [send(3, n, [(0x100, LKEY, 0x7F00_0000_1100)]) for n in range(2)]
    for data in held:
        model.accept(data)
    model.doorbell(doorbell_record(3, 0x0002))
    model.accept(slot_config(3, PD, enable=False))

    model.release(held[0] | DISABLED_BIT)
    assert sidecars(model, 3) == [[0x100F, 1 << 120]]
    model.release(held[1] | 0x100F << 512)


def test_disable_before_record_releases_stale_slot_disabled():
    model = contiguous_model()
    model.pcie_reset()
    held = [send(3, n, [(0x100, LKEY, 0x7F00_0000_1100)]) for n in range(2)]
    for data in held:
        model.accept(data)
    model.accept(slot_config(3, PD, enable=False))
    model.doorbell(doorbell_record(3, 0x0002))

    assert sidecars(model, 3) == [[1 << 120]] * 2
    for data in held:
        model.release(data | DISABLED_BIT)


def test_disabled_after_reset():
    model = KpfModel({CONTEXT_ADDRESS: GOOD_CONTEXT})
    data = send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(data)

    assert model.expected() == {3: [{data | DISABLED_BIT}]}
    assert model.fetch_addresses() == set()


# Withdrawn doorbell

def test_send_held_behind_moved_back_record_leaves_disabled():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0010))
    held = send(3, 0x0010, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(held)
    assert sidecars(model, 3) == [[]]

    model.doorbell(doorbell_record(3, 0x000C))
    assert model.expected() == {3: [{held | DISABLED_BIT}]}
    assert model.fetch_addresses() == {("context", 0x1000_1230)}
    with pytest.raises(ModelError, match="sidecar 0x100f"):
        model.release(held | 0x100F << 512)
    model.release(held | DISABLED_BIT)
    assert model.expected() == {}


def test_descriptor_accepted_after_moved_back_record_waits_for_doorbell():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0010))
    held = send(3, 0x0010, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(held)
    model.doorbell(doorbell_record(3, 0x000C))
    late = send(3, 0x000C, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(late)
    assert sidecars(model, 3) == [[1 << 120], []]

    model.doorbell(doorbell_record(3, 0x000D))
    assert model.expected() == {3: [{held | DISABLED_BIT}, {late | 0x100F << 512}]}
    model.release(held | DISABLED_BIT)
    model.release(late | 0x100F << 512)


def test_partial_move_back_withdraws_only_uncovered_descriptors():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0104))
    held = [send(3, 0x0100 + n, [(0x100, LKEY, 0x7F00_0000_1100)]) for n in range(9)]
    for data in held:
        model.accept(data)
    assert sidecars(model, 3) == [[0x100F]] * 4 + [[]] * 5

    # Allow either form for W+3, which the replaced index covered
    model.doorbell(doorbell_record(3, 0x0103))
    assert sidecars(model, 3) == [[0x100F]] * 3 + [[0x100F, 1 << 120]] + [[1 << 120]] * 5
    with pytest.raises(ModelError, match=r"allowed \['0x100f'\]"):
        model.release(held[0] | DISABLED_BIT)
    for data in held[:3]:
        model.release(data | 0x100F << 512)
    for data in held[3:]:
        model.release(data | DISABLED_BIT)
    assert model.expected() == {}


def test_covering_record_after_move_back_allows_either():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0010))
    held = [send(3, 0x0010 + n, [(0x100, LKEY, 0x7F00_0000_1100)]) for n in range(2)]
    for data in held:
        model.accept(data)
    model.doorbell(doorbell_record(3, 0x000C))
    assert sidecars(model, 3) == [[1 << 120]] * 2

    model.doorbell(doorbell_record(3, 0x0012))
    assert sidecars(model, 3) == [[0x100F, 1 << 120]] * 2
    model.release(held[0] | DISABLED_BIT)
    model.release(held[1] | 0x100F << 512)
    assert model.expected() == {}


def test_first_record_after_core_reset_withdraws_uncovered_descriptors():
    model = contiguous_model()
    model.core_reset()
    model.accept(register_write(0x00, KEY_TABLE_BASE))
    model.accept(slot_config(3, PD))
    held = [send(3, 0x9C60 + n, [(0x100, LKEY, 0x7F00_0000_1100)]) for n in range(2)]
    for data in held:
        model.accept(data)
    assert sidecars(model, 3) == [[], []]

    model.doorbell(doorbell_record(3, 0x9C61))
    assert model.expected() == {3: [{held[0] | 0x100F << 512}, {held[1] | DISABLED_BIT}]}
    model.release(held[0] | 0x100F << 512)
    model.release(held[1] | DISABLED_BIT)


# Order

def test_order_within_slot():
    model = contiguous_model(slots=(3, 5))
    model.doorbell(doorbell_record(3, 0x0002))
    model.doorbell(doorbell_record(5, 0x0001))
    first = send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    second = send(3, 0x0001, [(0x100, LKEY, 0x7F00_0000_1100)])
    other = send(5, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    for data in (first, second, other):
        model.accept(data)

    with pytest.raises(ModelError, match="out of order"):
        model.release(second | 0x100F << 512)
    model.release(other | 0x100F << 512)
    model.release(first | 0x100F << 512)
    model.release(second | 0x100F << 512)
    assert model.expected() == {}


# LOCAL_INV

def test_local_invalidate_fences_own_slot():
    model = contiguous_model(slots=(1, 2))
    model.doorbell(doorbell_record(1, 0x0003))
    model.doorbell(doorbell_record(2, 0x0001))
    sge = (0x100, LKEY, 0x7F00_0000_1100)
    before = send(1, 0x0000, [sge])
    invalidate = descriptor(OP_LOCAL_INV, 1, 0x0001, count=3, invalidate_key=LKEY)
    after = send(1, 0x0002, [sge])
    other = send(2, 0x0000, [sge])
    for data in (before, invalidate, after, other):
        model.accept(data)

    assert sidecars(model, 1) == [[0x100F], [0x0], []]
    assert sidecars(model, 2) == [[0x100F]]

    model.release(before | 0x100F << 512)
    model.release(invalidate, writes={CONTEXT_ADDRESS: CLEARED_CONTEXT})

    assert sidecars(model, 1) == [[0x0]]
    assert sidecars(model, 2) == [[0x0, 0x100F]]
    with pytest.raises(ModelError, match="sidecar 0x100f"):
        model.release(after | 0x100F << 512)
    model.release(after)
    model.release(other | 0x100F << 512)


def test_local_invalidate_accepted_after_drop_still_binds():
    model = contiguous_model(slots=(1,))
    model.doorbell(doorbell_record(1, 0x0002))
    invalidate = descriptor(OP_LOCAL_INV, 1, 0x0000, invalidate_key=LKEY)
    model.accept(invalidate)
    model.release(invalidate, writes={CONTEXT_ADDRESS: CLEARED_CONTEXT})
    model.accept(send(1, 0x0001, [(0x100, LKEY, 0x7F00_0000_1100)]))

    assert sidecars(model, 1) == [[0x0]]


# Flush

def test_flush_orders_reads_after_it():
    moved = 0x5A81_0042_0000_2000_0000_7F00_0000_1080
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0002))
    model.accept(send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)]))
    model.memory.write(CONTEXT_ADDRESS, moved)
    model.accept(flush())
    model.accept(send(3, 0x0001, [(0x100, LKEY, 0x7F00_0000_1100)]))

    assert sidecars(model, 3) == [[0x80F, 0x100F], [0x80F]]


# Register writes

def test_register_writes_in_stream_order():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0003))
    model.accept(send(3, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)]))
    model.accept(slot_config(3, 0x0043))
    model.accept(register_write(0x00, 0x3000_0000))
    model.accept(register_write(0x05, 0xFFFF))
    model.accept(send(3, 0x0001, [(0x100, LKEY, 0x7F00_0000_1100)]))

    assert model.fetch_addresses() == {("context", 0x1000_1230), ("context", 0x3000_1230)}
    assert sidecars(model, 3) == [[0x100F], [0x0]]


# Slot disable

def test_disable_releases_unrung_slot():
    model = contiguous_model(slots=(3, 5))
    model.doorbell(doorbell_record(5, 0x0001))
    held = [send(3, 0x0010 + n, [(0x100, LKEY, 0x7F00_0000_1100)]) for n in range(2)]
    for data in held:
        model.accept(data)
    rung = send(5, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(rung)
    assert sidecars(model, 3) == [[], []]

    model.accept(slot_config(3, PD, enable=False))
    late = send(3, 0x0012, [(0x100, 0x0000_995A, 0x7F00_0000_1100)])
    model.accept(late)

    assert model.expected() == {
        3: [{held[0] | DISABLED_BIT}, {held[1] | DISABLED_BIT}, {late | DISABLED_BIT}],
        5: [{rung | 0x100F << 512}],
    }
    assert model.fetch_addresses() == {("context", 0x1000_1230)}
    for data in held + [late]:
        model.release(data | DISABLED_BIT)
    model.release(rung | 0x100F << 512)


def test_disable_of_rung_slot_allows_either_until_one_leaves_disabled():
    model = contiguous_model()
    model.doorbell(doorbell_record(3, 0x0003))
    held = [send(3, n, [(0x100, LKEY, 0x7F00_0000_1100)]) for n in range(3)]
    for data in held:
        model.accept(data)
    model.accept(slot_config(3, PD, enable=False))

    assert sidecars(model, 3) == [[0x100F, 1 << 120]] * 3
    model.release(held[0] | 0x100F << 512)
    model.release(held[1] | DISABLED_BIT)
    assert sidecars(model, 3) == [[1 << 120]]
    with pytest.raises(ModelError, match="sidecar"):
        model.release(held[2] | 0x100F << 512)


# Disable after a PCIe reset

def stale_model():
    model = contiguous_model({CONTEXT_ADDRESS: GOOD_CONTEXT, OTHER_ADDRESS: GOOD_CONTEXT}, slots=(0, 1))
    model.pcie_reset()
    return model


def test_disable_after_pcie_reset_behind_window_entry():
    model = stale_model()
    waiting = send(0, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(waiting)
    model.doorbell(doorbell_record(1, 0x0002))
    assert model.expected() == {0: [{waiting | DISABLED_BIT}]}

    model.release(waiting | DISABLED_BIT)
    first = send(1, 0x0000, [(0x100, OTHER_LKEY, 0x7F00_0000_1100)])
    second = send(1, 0x0001, [(0x100, OTHER_LKEY, 0x7F00_0000_1100)])
    model.accept(first)
    model.accept(slot_config(0, PD, enable=False))
    model.accept(second)

    assert model.expected() == {1: [{first | 0x100F << 512}, {second | 0x100F << 512}]}
    model.release(first | 0x100F << 512)
    model.release(second | 0x100F << 512)


def test_disable_after_pcie_reset_behind_fence_row():
    model = stale_model()
    waiting = descriptor(OP_LOCAL_INV, 0, 0x0000, invalidate_key=LKEY)
    model.accept(waiting)
    model.doorbell(doorbell_record(1, 0x0002))
    assert model.expected() == {0: [{waiting | DISABLED_BIT}]}

    model.release(waiting | DISABLED_BIT)
    first = descriptor(OP_LOCAL_INV, 1, 0x0000, invalidate_key=OTHER_LKEY)
    second = send(1, 0x0001, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(first)
    model.accept(slot_config(0, PD, enable=False))
    model.accept(second)

    assert model.expected() == {1: [{first}, {second | 0x100F << 512}]}
    model.release(first, writes={OTHER_ADDRESS: CLEARED_CONTEXT})
    model.release(second | 0x100F << 512)


def test_disable_after_pcie_reset_behind_hold_slot():
    model = stale_model()
    waiting = [send(0, n, []) for n in range(2)]
    for data in waiting:
        model.accept(data)
    model.doorbell(doorbell_record(1, 0x0002))
    assert model.expected() == {0: [{data | DISABLED_BIT} for data in waiting]}

    for data in waiting:
        model.release(data | DISABLED_BIT)
    first = send(1, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    second = send(1, 0x0001, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(first)
    model.accept(slot_config(0, PD, enable=False))
    model.accept(second)

    assert model.expected() == {1: [{first | 0x100F << 512}, {second | 0x100F << 512}]}
    model.release(first | 0x100F << 512)
    model.release(second | 0x100F << 512)


def test_disable_after_pcie_reset_behind_write_waiting_for_idle():
    model = stale_model()
    waiting = send(0, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    first = send(1, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(waiting)
    model.doorbell(doorbell_record(1, 0x0002))
    model.accept(first)
    assert model.expected() == {0: [{waiting | DISABLED_BIT}], 1: [{first | 0x100F << 512}]}

    model.release(waiting | DISABLED_BIT)
    model.release(first | 0x100F << 512)
    model.accept(register_write(0x02, 0))
    second = send(1, 0x0001, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(slot_config(0, PD, enable=False))
    model.accept(second)

    assert model.expected() == {1: [{second | 0x100F << 512}]}
    model.release(second | 0x100F << 512)


# Disable after a moved-back record

def withdrawn_model():
    model = contiguous_model({CONTEXT_ADDRESS: GOOD_CONTEXT, OTHER_ADDRESS: GOOD_CONTEXT}, slots=(0, 1))
    model.doorbell(doorbell_record(0, 0x0005))
    return model


def test_disable_after_move_back_behind_window_entry():
    model = withdrawn_model()
    waiting = send(0, 0x0005, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(waiting)
    assert sidecars(model, 0) == [[]]

    model.doorbell(doorbell_record(0, 0x0003))
    model.doorbell(doorbell_record(1, 0x0002))
    assert model.expected() == {0: [{waiting | DISABLED_BIT}]}

    model.release(waiting | DISABLED_BIT)
    first = send(1, 0x0000, [(0x100, OTHER_LKEY, 0x7F00_0000_1100)])
    second = send(1, 0x0001, [(0x100, OTHER_LKEY, 0x7F00_0000_1100)])
    model.accept(first)
    model.accept(slot_config(0, PD, enable=False))
    model.accept(second)

    assert model.expected() == {1: [{first | 0x100F << 512}, {second | 0x100F << 512}]}
    model.release(first | 0x100F << 512)
    model.release(second | 0x100F << 512)


def test_disable_after_move_back_behind_fence_row():
    model = withdrawn_model()
    waiting = descriptor(OP_LOCAL_INV, 0, 0x0005, invalidate_key=LKEY)
    model.accept(waiting)
    assert sidecars(model, 0) == [[]]

    model.doorbell(doorbell_record(0, 0x0003))
    model.doorbell(doorbell_record(1, 0x0002))
    assert model.expected() == {0: [{waiting | DISABLED_BIT}]}

    model.release(waiting | DISABLED_BIT)
    first = descriptor(OP_LOCAL_INV, 1, 0x0000, invalidate_key=OTHER_LKEY)
    second = send(1, 0x0001, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(first)
    model.accept(slot_config(0, PD, enable=False))
    model.accept(second)

    assert model.expected() == {1: [{first}, {second | 0x100F << 512}]}
    model.release(first, writes={OTHER_ADDRESS: CLEARED_CONTEXT})
    model.release(second | 0x100F << 512)


def test_disable_after_move_back_behind_hold_slot():
    model = withdrawn_model()
    waiting = [send(0, 0x0005 + n, []) for n in range(2)]
    for data in waiting:
        model.accept(data)
    assert sidecars(model, 0) == [[], []]

    model.doorbell(doorbell_record(0, 0x0003))
    model.doorbell(doorbell_record(1, 0x0002))
    assert model.expected() == {0: [{data | DISABLED_BIT} for data in waiting]}

    for data in waiting:
        model.release(data | DISABLED_BIT)
    first = send(1, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    second = send(1, 0x0001, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(first)
    model.accept(slot_config(0, PD, enable=False))
    model.accept(second)

    assert model.expected() == {1: [{first | 0x100F << 512}, {second | 0x100F << 512}]}
    model.release(first | 0x100F << 512)
    model.release(second | 0x100F << 512)


def test_disable_after_move_back_behind_write_waiting_for_idle():
    model = withdrawn_model()
    waiting = send(0, 0x0005, [(0x100, LKEY, 0x7F00_0000_1100)])
    first = send(1, 0x0000, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(waiting)
    model.doorbell(doorbell_record(1, 0x0002))
    model.accept(first)
    assert model.expected() == {0: [set()], 1: [{first | 0x100F << 512}]}

    model.doorbell(doorbell_record(0, 0x0003))
    assert model.expected() == {0: [{waiting | DISABLED_BIT}], 1: [{first | 0x100F << 512}]}

    model.release(waiting | DISABLED_BIT)
    model.release(first | 0x100F << 512)
    model.accept(register_write(0x02, 0))
    second = send(1, 0x0001, [(0x100, LKEY, 0x7F00_0000_1100)])
    model.accept(slot_config(0, PD, enable=False))
    model.accept(second)

    assert model.expected() == {1: [{second | 0x100F << 512}]}
    model.release(second | 0x100F << 512)
