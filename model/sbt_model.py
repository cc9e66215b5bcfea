from dataclasses import dataclass

# SIZES
LANES = 4
LEGS = 1024
ENTRIES = 2048
BASKETS = 512

LEG_W = 10
PRICE_W = 32
SEQ_W = 22
CHANGE_W = 24
COEF_W = 16
BASKET_W = 9
ENTRY_W = 5
SUM_W = 32
BAND_W = 28
RECORD_W = 104

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
CHANGE_MIN = -(1 << (CHANGE_W - 1))
CHANGE_MAX = (1 << (CHANGE_W - 1)) - 1

# POSITION AND ACTION CODES
POS_FLAT = 0
POS_LONG = 1
POS_SHORT = 2
POS_RESERVED = 3
ACT_ENTER_LONG = 1
ACT_ENTER_SHORT = 2
ACT_EXIT = 3

# REGISTER MAP
ADDR_ID = 0x0000
ADDR_CONTROL = 0x0001
ADDR_STATUS = 0x0002
ADDR_UPDATES = 0x0003
ADDR_TERMS = 0x0004
ADDR_TRIGGERS = 0x0005
ADDR_CLAMPS = 0x0006
ADDR_STALLS = 0x0007
BASE_PRICE = 0x1000
BASE_POINTER = 0x2000
BASE_INDEX = 0x4000
BASE_SUMS = 0x6000
BASE_BANDS = 0x8000
BASE_POSITION = 0xA000
ID_VALUE = 0x0000_5B7E_0001_0000

COUNTERS = {
    ADDR_UPDATES: "updates",
    ADDR_TERMS: "terms",
    ADDR_TRIGGERS: "triggers",
    ADDR_CLAMPS: "clamps",
    ADDR_STALLS: "stalls",
}

TABLES = (
    ("price", BASE_PRICE, LEGS),
    ("pointer", BASE_POINTER, LEGS // 4),
    ("index", BASE_INDEX, ENTRIES),
    ("sums", BASE_SUMS, BASKETS),
    ("bands", BASE_BANDS, BASKETS),
    ("position", BASE_POSITION, BASKETS),
)

BANDS_MASK = (1 << (2 * BAND_W)) - 1


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def check_field(name, value, width, signed=False):
    low = -(1 << (width - 1)) if signed else 0
    high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
    if not low <= value <= high:
        raise ValueError(f"{name} {value} does not fit in {width} bits")


# WORD FORMATS
def pack_leg_data(leg, price, sequence):
    check_field("leg", leg, LEG_W)
    check_field("price", price, PRICE_W)
    check_field("sequence", sequence, SEQ_W)
    return leg << 54 | price << 22 | sequence


def unpack_leg_data(word):
    return (word >> 54) & 0x3FF, (word >> 22) & MASK32, word & 0x3FFFFF


def pack_pointer(base, count):
    check_field("base", base, 11)
    check_field("count", count, 5)
    return count << 11 | base


def pack_pointer_word(pointers):
    """Four (base, count) pairs for legs 4w to 4w + 3."""
    word = 0
    for slot, (base, count) in enumerate(pointers):
        word |= pack_pointer(base, count) << (16 * slot)
    return word


def pack_index_entry(basket, ratio, weight, spare=0):
    check_field("basket", basket, BASKET_W)
    check_field("ratio", ratio, COEF_W, signed=True)
    check_field("weight", weight, COEF_W, signed=True)
    check_field("spare", spare, 23)
    return spare << 41 | (weight & 0xFFFF) << 25 | (ratio & 0xFFFF) << 9 | basket


def unpack_index_entry(word):
    basket = word & 0x1FF
    ratio = to_signed(word >> 9, COEF_W)
    weight = to_signed(word >> 25, COEF_W)
    return basket, ratio, weight


def pack_sums(spread, fair):
    return (fair & MASK32) << 32 | (spread & MASK32)


def pack_bands(entry_band, exit_band):
    check_field("entry band", entry_band, BAND_W)
    check_field("exit band", exit_band, BAND_W)
    return exit_band << BAND_W | entry_band


@dataclass(frozen=True)
class Record:
    sequence: int
    leg: int
    basket: int
    deviation: int  # signed 32 bits
    change: int     # signed 24 bits
    action: int
    entry: int

    def pack(self):
        check_field("sequence", self.sequence, SEQ_W)
        check_field("leg", self.leg, LEG_W)
        check_field("basket", self.basket, BASKET_W)
        check_field("deviation", self.deviation, SUM_W, signed=True)
        check_field("change", self.change, CHANGE_W, signed=True)
        check_field("action", self.action, 2)
        check_field("entry", self.entry, ENTRY_W)
        return (self.sequence << 82
                | self.leg << 72
                | self.basket << 63
                | (self.deviation & MASK32) << 31
                | (self.change & 0xFFFFFF) << 7
                | self.action << 5
                | self.entry)


def unpack_record(word):
    check_field("record", word, RECORD_W)
    return Record(
        sequence=(word >> 82) & 0x3FFFFF,
        leg=(word >> 72) & 0x3FF,
        basket=(word >> 63) & 0x1FF,
        deviation=to_signed(word >> 31, SUM_W),
        change=to_signed(word >> 7, CHANGE_W),
        action=(word >> 5) & 0x3,
        entry=word & 0x1F,
    )


def decode_address(address):
    """(table, offset) for a table address, None for any other address."""
    for name, base, size in TABLES:
        if base <= address < base + size:
            return name, address - base
    return None


class UnknownContent(Exception):
    """A table word was used before anything was written to it."""


class NotEnabled(Exception):
    """An update was offered while CONTROL.enable is clear, so the port would not take it."""


class SbtEngine:
    def __init__(self, lanes=LANES, fill=None):
        self.lanes = lanes

        # Memories power up with unknown content, which None stands for. A
        # test that wants a known start passes fill=0.
        self.price = [fill] * LEGS
        self.pointer = [fill] * (LEGS // 4)
        self.index = [fill] * ENTRIES
        self.sums = [fill] * BASKETS
        self.bands = [fill] * BASKETS
        self.position = [fill] * BASKETS

        self.core_reset()

    # CONTROL AND STATUS
    def core_reset(self):
        self.enable = False
        self.stale = True
        self.updates = 0
        self.terms = 0
        self.triggers = 0
        self.clamps = 0
        self.stalls = 0

    def stall_cycle(self):
        if self.enable:
            self.stalls = (self.stalls + 1) & MASK32

    # REGISTER PORT
    def read(self, address):
        check_field("address", address, 16)
        if address == ADDR_ID:
            return ID_VALUE | self.lanes
        if address == ADDR_CONTROL:
            return int(self.enable)
        if address == ADDR_STATUS:
            return int(self.stale)
        if address in COUNTERS:
            return getattr(self, COUNTERS[address])

        decoded = decode_address(address)
        if decoded is None:
            return 0
        name, offset = decoded
        return self._known(name, offset)

    def write(self, address, data):
        check_field("address", address, 16)
        check_field("data", data, 64)
        if address == ADDR_CONTROL:
            self.enable = bool(data & 1)
            return
        if address == ADDR_STATUS:
            if data & 1:
                self.stale = False
            return

        decoded = decode_address(address)
        if decoded is None:
            return
        name, offset = decoded
        if name == "price":
            data &= MASK32
        elif name == "bands":
            data &= BANDS_MASK
        elif name == "position":
            data &= 0x3
        getattr(self, name)[offset] = data

    def _known(self, name, offset):
        value = getattr(self, name)[offset]
        if value is None:
            raise UnknownContent(f"{name} {offset} used before it was written")
        return value

    # TABLE VIEWS
    def leg_pointer(self, leg):
        word = self._known("pointer", leg >> 2)
        pointer = (word >> (16 * (leg & 3))) & 0xFFFF
        return pointer & 0x7FF, pointer >> 11

    def basket_sums(self, basket):
        word = self._known("sums", basket)
        return word & MASK32, word >> 32

    def basket_bands(self, basket):
        word = self._known("bands", basket)
        return word & ((1 << BAND_W) - 1), word >> BAND_W

    # LEG UPDATE
    def update_word(self, leg_data):
        return self.update(*unpack_leg_data(leg_data))

    def update(self, leg, price, sequence):
        check_field("leg", leg, LEG_W)
        check_field("price", price, PRICE_W)
        check_field("sequence", sequence, SEQ_W)
        if not self.enable:
            raise NotEnabled(f"update of leg {leg} while disabled")

        stored = self._known("price", leg)
        change = price - stored
        if change < CHANGE_MIN or change > CHANGE_MAX:
            change = max(CHANGE_MIN, min(CHANGE_MAX, change))
            self.clamps = (self.clamps + 1) & MASK32
        self.price[leg] = (stored + change) & MASK32
        self.updates = (self.updates + 1) & MASK32

        records = []
        base, count = self.leg_pointer(leg)
        for term in range(count):
            entry = (base + term) % ENTRIES
            basket, ratio, weight = unpack_index_entry(self._known("index", entry))
            record = self._apply_term(basket, change, ratio, weight)
            self.terms = (self.terms + 1) & MASK32
            if record is None:
                continue
            deviation, action = record
            self.triggers = (self.triggers + 1) & MASK32
            records.append(Record(sequence, leg, basket, deviation, change, action, term).pack())
        return records

    def _apply_term(self, basket, change, ratio, weight):
        spread, fair = self.basket_sums(basket)
        spread = (spread + change * ratio) & MASK32
        fair = (fair + change * weight) & MASK32
        self.sums[basket] = pack_sums(spread, fair)
        deviation = to_signed(spread - fair, SUM_W)

        entry_band, exit_band = self.basket_bands(basket)
        position = self._known("position", basket)
        action = None
        if position in (POS_FLAT, POS_RESERVED):
            if deviation > entry_band:
                position, action = POS_SHORT, ACT_ENTER_SHORT
            elif deviation < -entry_band:
                position, action = POS_LONG, ACT_ENTER_LONG
        elif position == POS_LONG:
            if deviation >= -exit_band:
                position, action = POS_FLAT, ACT_EXIT
        elif deviation <= exit_band:
            position, action = POS_FLAT, ACT_EXIT
        self.position[basket] = position

        if action is None:
            return None
        return deviation, action
