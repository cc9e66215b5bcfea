import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
from sbt_model import (  # noqa: E402
    ADDR_CLAMPS, ADDR_CONTROL, ADDR_ID, ADDR_STALLS, ADDR_STATUS, ADDR_TERMS, ADDR_TRIGGERS, ADDR_UPDATES,
    BASE_BANDS, BASE_INDEX, BASE_POINTER, BASE_POSITION, BASE_PRICE, BASE_SUMS, NotEnabled, Record, SbtEngine,
    UnknownContent, pack_bands, pack_index_entry, pack_leg_data, pack_pointer_word, pack_sums, unpack_leg_data,
    unpack_record,
)

LEG = 37
BASKET = 21


def engine_with_leg(price, entries, base=100, bands=(100, 10), position=0, sums=(0, 0)):
    """Enabled engine with LEG on entries base.. and every basket in entries set up alike."""
    engine = SbtEngine(fill=0)
    engine.write(BASE_PRICE + LEG, price)
    engine.write(BASE_POINTER + LEG // 4, pack_pointer_word(
        [(base, len(entries)) if slot == LEG % 4 else (0, 0) for slot in range(4)]))
    for term, (basket, ratio, weight) in enumerate(entries):
        engine.write(BASE_INDEX + (base + term) % 2048, pack_index_entry(basket, ratio, weight))
        engine.write(BASE_SUMS + basket, pack_sums(*sums))
        engine.write(BASE_BANDS + basket, pack_bands(*bands))
        engine.write(BASE_POSITION + basket, position)
    engine.write(ADDR_STATUS, 1)
    engine.write(ADDR_CONTROL, 1)
    return engine


def one_term(deviation_before, change, position, bands=(100, 10)):
    """Records of one term with ratio 1 and weight 0 on a basket at the given deviation."""
    engine = engine_with_leg(1000, [(BASKET, 1, 0)], bands=bands, position=position,
                             sums=(deviation_before & 0xFFFF_FFFF, 0))
    records = engine.update(LEG, 1000 + change, 5)
    return engine, [unpack_record(record) for record in records]


# CLAMP
@pytest.mark.parametrize("stored, price, change, new_stored, clamps", [
    (1000, 1000 + 0x7F_FFFF, 0x7F_FFFF, 1000 + 0x7F_FFFF, 0),
    (1000, 1000 + 0x80_0000, 0x7F_FFFF, 1000 + 0x7F_FFFF, 1),
    (0x0100_0000, 0x0080_0000, -0x80_0000, 0x0080_0000, 0),
    (0x0100_0000, 0x007F_FFFF, -0x80_0000, 0x0080_0000, 1),
    (5, 0xFFFF_FFFF, 0x7F_FFFF, 0x0080_0004, 1),
    (0xFFFF_FFF0, 0, -0x80_0000, 0xFF7F_FFF0, 1),
])
def test_clamp(stored, price, change, new_stored, clamps):
    engine = engine_with_leg(stored, [(BASKET, 1, 0)], bands=(0, 0))
    records = engine.update(LEG, price, 9)
    assert engine.read(BASE_PRICE + LEG) == new_stored
    assert engine.read(ADDR_CLAMPS) == clamps
    assert engine.read(ADDR_UPDATES) == 1
    assert unpack_record(records[0]).change == change
    assert engine.read(BASE_SUMS + BASKET) == change & 0xFFFF_FFFF


def test_clamped_change_in_record_bits():
    engine = engine_with_leg(0xFFFF_FFF0, [(BASKET, 1, 0)], bands=(0, 0))
    record = engine.update(LEG, 0, 0)[0]
    assert (record >> 7) & 0xFF_FFFF == 0x80_0000


def test_clamped_price_is_the_next_reference():
    engine = engine_with_leg(1000, [(BASKET, 1, 0)], bands=(0x0FFF_FFFF, 0))
    engine.update(LEG, 1000 + 0x0100_0000, 0)
    engine.update(LEG, 1000 + 0x0100_0000, 0)
    assert engine.read(BASE_PRICE + LEG) == 1000 + 0x0100_0000 - 2
    assert engine.read(BASE_SUMS + BASKET) == 0x0100_0000 - 2
    assert engine.read(ADDR_CLAMPS) == 2


# SUMS
def test_sums_wrap_at_32_bits():
    engine = engine_with_leg(1000, [(BASKET, 1, -1)], bands=(0x0FFF_FFFF, 0), sums=(0xFFFF_FFF0, 0x7FFF_FFF8))
    engine.update(LEG, 1000 + 0x20, 0)
    assert engine.read(BASE_SUMS + BASKET) == 0x7FFF_FFD8_0000_0010


def test_products_keep_low_32_bits():
    engine = engine_with_leg(0, [(BASKET, 32767, -32768)], bands=(0x0FFF_FFFF, 0))
    records = engine.update(LEG, 0x7F_FFFF, 0)
    assert records == []
    assert engine.read(BASE_SUMS + BASKET) == 0x0000_8000_FF7F_8001

    engine = engine_with_leg(0x0100_0000, [(BASKET, 1, -32768)], bands=(0x0FFF_FFFF, 0))
    engine.update(LEG, 0, 0)
    assert engine.read(BASE_SUMS + BASKET) == 0x0000_0000_FF80_0000


def test_deviation_wraps_with_the_sums():
    engine = engine_with_leg(0, [(BASKET, 3, 1)], bands=(10, 0), sums=(0xFFFF_FFFE, 0x7FFF_FFFE))
    record = unpack_record(engine.update(LEG, 6, 0)[0])
    assert engine.read(BASE_SUMS + BASKET) == 0x8000_0004_0000_0010
    assert record.deviation == -0x7FFF_FFF4
    assert record.action == 1


def test_terms_of_one_basket_in_entry_order():
    engine = engine_with_leg(1000, [(BASKET, 1, 0), (BASKET, 1, 0), (BASKET, -1, 0)], bands=(15, 10))
    records = [unpack_record(record) for record in engine.update(LEG, 1010, 0)]
    assert [(record.entry, record.deviation, record.action) for record in records] == [(1, 20, 2), (2, 10, 3)]
    assert engine.read(BASE_SUMS + BASKET) == 10
    assert engine.read(ADDR_TERMS) == 3
    assert engine.read(ADDR_TRIGGERS) == 2


def test_leg_without_entries():
    engine = engine_with_leg(1000, [])
    assert engine.update(LEG, 5000, 0) == []
    assert engine.read(BASE_PRICE + LEG) == 5000
    assert engine.read(ADDR_TERMS) == 0
    assert engine.read(ADDR_UPDATES) == 1


# POSITION TABLE
@pytest.mark.parametrize("position, deviation, after, action", [
    (0, 101, 2, 2),
    (0, 100, 0, None),
    (0, -101, 1, 1),
    (0, -100, 0, None),
    (3, 101, 2, 2),
    (3, -101, 1, 1),
    (3, 100, 3, None),
    (3, -100, 3, None),
    (1, -10, 0, 3),
    (1, -11, 1, None),
    (1, 5000, 0, 3),
    (2, 10, 0, 3),
    (2, 11, 2, None),
    (2, -5000, 0, 3),
])
def test_position_table(position, deviation, after, action):
    engine, records = one_term(deviation - 1, 1, position)
    assert engine.read(BASE_POSITION + BASKET) == after
    if action is None:
        assert records == []
    else:
        assert [(record.action, record.deviation) for record in records] == [(action, deviation)]


@pytest.mark.parametrize("position, deviation, after", [
    (0, 1000, 0),
    (0, 0x1000_0000, 2),
    (0, -0x1000_0000, 1),
    (1, -0x0FFF_FFFF, 0),
    (1, -0x1000_0000, 1),
    (2, 0x0FFF_FFFF, 0),
    (2, 0x1000_0000, 2),
])
def test_bands_are_unsigned(position, deviation, after):
    engine, _ = one_term(deviation - 1, 1, position, bands=(0x0FFF_FFFF, 0x0FFF_FFFF))
    assert engine.read(BASE_POSITION + BASKET) == after


# INDEX
def test_entry_wraps_modulo_2048():
    baskets = [(10, 1, 0), (11, 1, 0), (12, 1, 0), (13, 1, 0)]
    engine = engine_with_leg(1000, baskets, base=2046, bands=(0, 0))
    records = [unpack_record(record) for record in engine.update(LEG, 1001, 0)]
    assert [(record.entry, record.basket) for record in records] == [(0, 10), (1, 11), (2, 12), (3, 13)]
    assert engine.read(BASE_INDEX + 2047) == pack_index_entry(11, 1, 0)
    assert engine.read(BASE_INDEX + 0) == pack_index_entry(12, 1, 0)


def test_pointer_slots():
    engine = SbtEngine(fill=0)
    engine.write(BASE_POINTER + 3, 0xF801_0802_1003_0004)
    assert [engine.leg_pointer(leg) for leg in range(12, 16)] == [(4, 0), (3, 2), (2, 1), (1, 31)]
    assert engine.read(BASE_POINTER + 3) == 0xF801_0802_1003_0004


def test_index_fields_and_spare_bits():
    engine = SbtEngine(fill=0)
    word = 0xFFFF_FE00_0000_0000 | 0x7FFF << 25 | 0x8000 << 9 | 0x1FF
    engine.write(BASE_INDEX + 5, word)
    assert engine.read(BASE_INDEX + 5) == word
    assert pack_index_entry(0x1FF, -32768, 32767, spare=0x7F_FFFF) == word


# RECORD
def test_record_fields():
    assert Record(0x3F_FFFF, 0, 0, 0, 0, 0, 0).pack() == 0xFFFFFC_0000_0000_0000_0000_0000
    assert Record(0, 0x3FF, 0, 0, 0, 0, 0).pack() == 0x3FF_0000_0000_0000_0000_00
    assert Record(0, 0, 0x1FF, 0, 0, 0, 0).pack() == 0xFF_8000_0000_0000_0000
    assert Record(0, 0, 0, -1, 0, 0, 0).pack() == 0x7FFF_FFFF_8000_0000
    assert Record(0, 0, 0, 0, -1, 0, 0).pack() == 0x7FFF_FF80
    assert Record(0, 0, 0, 0, 0, 3, 0).pack() == 0x60
    assert Record(0, 0, 0, 0, 0, 0, 30).pack() == 0x1E


def test_record_layout():
    fields = [(0x12_3456, 22), (0x2A5, 10), (0x15A, 9), (0xDEAD_BEEF, 32), (0xABCDEF, 24), (2, 2), (19, 5)]
    bits = "".join(format(value, f"0{width}b") for value, width in fields)
    assert len(bits) == 104
    record = Record(0x12_3456, 0x2A5, 0x15A, 0xDEAD_BEEF - (1 << 32), 0xABCDEF - (1 << 24), 2, 19)
    assert record.pack() == int(bits, 2)
    assert unpack_record(int(bits, 2)) == record


def test_leg_data_layout():
    assert pack_leg_data(0x3FF, 0, 0) == 0xFFC0_0000_0000_0000
    assert pack_leg_data(0, 0xFFFF_FFFF, 0) == 0x003F_FFFF_FFC0_0000
    assert pack_leg_data(0, 0, 0x3F_FFFF) == 0x3F_FFFF
    assert unpack_leg_data(0x0040_0000_0040_0001) == (1, 1, 1)


# REGISTERS
def test_bands_and_position_written_separately():
    engine = SbtEngine(fill=0)
    engine.write(BASE_POSITION + BASKET, 2)
    engine.write(BASE_BANDS + BASKET, 0xFFFF_FFFF_FFFF_FFFF)
    assert engine.read(BASE_POSITION + BASKET) == 2
    assert engine.read(BASE_BANDS + BASKET) == 0x00FF_FFFF_FFFF_FFFF
    engine.write(BASE_POSITION + BASKET, 0xFFFF_FFFF_FFFF_FFFD)
    assert engine.read(BASE_POSITION + BASKET) == 1
    assert engine.read(BASE_BANDS + BASKET) == 0x00FF_FFFF_FFFF_FFFF


def test_term_leaves_bands_alone():
    engine, _ = one_term(100, 1, 0)
    assert engine.read(BASE_POSITION + BASKET) == 2
    assert engine.read(BASE_BANDS + BASKET) == pack_bands(100, 10)


def test_price_register_keeps_32_bits():
    engine = SbtEngine(fill=0)
    engine.write(BASE_PRICE + 1023, 0xFFFF_FFFF_1234_5678)
    assert engine.read(BASE_PRICE + 1023) == 0x1234_5678


def test_status_write_one_to_clear():
    engine = SbtEngine(fill=0)
    assert engine.read(ADDR_STATUS) == 1
    engine.write(ADDR_STATUS, 0)
    engine.write(ADDR_STATUS, 0xFFFF_FFFF_FFFF_FFFE)
    assert engine.read(ADDR_STATUS) == 1
    engine.write(ADDR_STATUS, 1)
    assert engine.read(ADDR_STATUS) == 0
    engine.write(ADDR_STATUS, 1)
    engine.write(ADDR_STATUS, 0)
    assert engine.read(ADDR_STATUS) == 0


def test_control_enable_bit():
    engine = SbtEngine(fill=0)
    assert engine.read(ADDR_CONTROL) == 0
    engine.write(ADDR_CONTROL, 0xFFFF_FFFF_FFFF_FFFF)
    assert engine.read(ADDR_CONTROL) == 1
    engine.write(ADDR_CONTROL, 0xFFFF_FFFF_FFFF_FFFE)
    assert engine.read(ADDR_CONTROL) == 0


def test_identification():
    assert SbtEngine().read(ADDR_ID) == 0x0000_5B7E_0001_0004
    assert SbtEngine(lanes=2).read(ADDR_ID) == 0x0000_5B7E_0001_0002


def test_read_only_registers():
    engine = engine_with_leg(1000, [(BASKET, 1, 0)], bands=(0, 0))
    engine.update(LEG, 1001, 0)
    before = [engine.read(address) for address in range(0, 8)]
    for address in (ADDR_ID, ADDR_UPDATES, ADDR_TERMS, ADDR_TRIGGERS, ADDR_CLAMPS, ADDR_STALLS):
        engine.write(address, 0)
    assert [engine.read(address) for address in range(0, 8)] == before
    assert before[ADDR_UPDATES:ADDR_STALLS + 1] == [1, 1, 1, 0, 0]


@pytest.mark.parametrize("address", [0x0008, 0x0FFF, 0x1400, 0x1FFF, 0x2100, 0x3FFF, 0x4800, 0x5FFF,
                                     0x6200, 0x7FFF, 0x8200, 0x9FFF, 0xA200, 0xBFFF, 0xC000, 0xFFFF])
def test_unmapped_addresses(address):
    engine = SbtEngine(fill=0x1111)
    engine.write(address, 0xFFFF_FFFF_FFFF_FFFF)
    assert engine.read(address) == 0
    for base, size in ((BASE_PRICE, 1024), (BASE_POINTER, 256), (BASE_INDEX, 2048),
                       (BASE_SUMS, 512), (BASE_BANDS, 512), (BASE_POSITION, 512)):
        assert engine.read(base) == 0x1111
        assert engine.read(base + size - 1) == 0x1111


def test_counters_wrap():
    engine = engine_with_leg(1000, [(BASKET, 1, 0)], bands=(0, 0))
    engine.updates = engine.terms = engine.triggers = engine.clamps = 0xFFFF_FFFF
    engine.update(LEG, 1000 + 0x0100_0000, 0)
    assert [engine.read(address) for address in (ADDR_UPDATES, ADDR_TERMS, ADDR_TRIGGERS, ADDR_CLAMPS)] == [0] * 4


def test_stall_cycles_counted_only_while_enabled():
    engine = SbtEngine(fill=0)
    engine.stall_cycle()
    assert engine.read(ADDR_STALLS) == 0
    engine.write(ADDR_CONTROL, 1)
    engine.stall_cycle()
    assert engine.read(ADDR_STALLS) == 1


# RESET
def test_core_reset():
    engine = engine_with_leg(1000, [(BASKET, 1, 0)], bands=(0, 0))
    engine.update(LEG, 1000 + 0x0100_0000, 0)
    engine.stall_cycle()
    tables = [BASE_PRICE + LEG, BASE_POINTER + LEG // 4, BASE_INDEX + 100,
              BASE_SUMS + BASKET, BASE_BANDS + BASKET, BASE_POSITION + BASKET]
    before = [engine.read(address) for address in tables]
    assert engine.read(ADDR_STATUS) == 0

    engine.core_reset()
    assert engine.read(ADDR_CONTROL) == 0
    assert engine.read(ADDR_STATUS) == 1
    assert [engine.read(address) for address in range(ADDR_UPDATES, ADDR_STALLS + 1)] == [0] * 5
    assert [engine.read(address) for address in tables] == before
    with pytest.raises(NotEnabled):
        engine.update(LEG, 1000, 0)

    engine.write(ADDR_CONTROL, 1)
    assert engine.read(ADDR_STATUS) == 1
    engine.update(LEG, 1000 + 0x7F_FFFF, 0)
    assert engine.read(ADDR_UPDATES) == 1


def test_unwritten_tables_are_unknown():
    engine = SbtEngine()
    engine.write(ADDR_CONTROL, 1)
    with pytest.raises(UnknownContent):
        engine.read(BASE_SUMS + 3)
    engine.write(BASE_PRICE + 1, 0)
    engine.write(BASE_POINTER + 0, 0)
    assert engine.update(1, 5, 0) == []
    with pytest.raises(UnknownContent):
        engine.update(2, 5, 0)


# GENERATED CASES
def test_cases_match_generator():
    for name, (ops, records) in make_cases.build_cases().items():
        assert (ROOT / "tests" / "cases" / f"{name}.ops.hex").read_text() == ops, name
        assert (ROOT / "tests" / "cases" / f"{name}.records.hex").read_text() == records, name


def test_cases_replay_on_the_model():
    for name in ("load_and_traffic", "wrap"):
        ops = (ROOT / "tests" / "cases" / f"{name}.ops.hex").read_text().split()
        expected = (ROOT / "tests" / "cases" / f"{name}.records.hex").read_text().split()
        assert int(ops[0], 16) == len(ops) - 1 <= 3000
        assert int(expected[0], 16) == len(expected) - 1
        assert all(len(line) == 24 for line in ops) and all(len(line) == 26 for line in expected)

        engine = SbtEngine()
        records = []
        for line in ops[1:]:
            op = int(line, 16)
            kind, address, data = op >> 92, (op >> 76) & 0xFFFF, op & 0xFFFF_FFFF_FFFF_FFFF
            assert (op >> 64) & 0xFFF == 0
            if kind == 1:
                engine.write(address, data)
            elif kind == 2:
                assert engine.read(address) == data, f"{name} read of {address:#06x}"
            elif kind == 3:
                assert address == 0
                records += engine.update_word(data)
            else:
                assert kind == 4 and address == 0 and data == 0
        assert records == [int(line, 16) for line in expected[1:]]
