from dataclasses import dataclass, field, replace


PORTS = 8
BANKS = 4
HEADER_MAX = 0xFFF
DATA_MAX = 0xFFFF
COUNTER_MAX = 0xFFFF_FFFF
DATA_BITS = 56
DATA_MASK = (1 << DATA_BITS) - 1

# An op checked up to this many cycles after an older op of its word reads the SRAM at or before the older op's
# write edge, so it takes the older result instead of the SRAM data.
FORWARD_DISTANCE = 4

# A return transferred at a top pin in cycle t is checked between t+6 and t+12 here. The upper end leaves room for
# aggregator and queue contention beyond the specification's uncontended figure.
RETURN_CHECK = (6, 12)
RETURN_SETTLE = 14

# desc_ready after INIT is assumed back within this many cycles of STATUS showing initialized.
ENABLE_DELAY = 16

# Shared header credits that a restricted borrow must leave, once the late change is in.
RESERVED_HEADER = 2


class Undetermined(Exception):
    """The outcome depends on timing or on a rule that the specification leaves open."""


class StimulusError(Exception):
    """The stimulus breaks an interface rule (a refused transfer, a value out of range)."""


# FORMATS

@dataclass(frozen=True)
class Message:
    egress: int
    channel: int
    header: int = 0
    data: int = 0

    def __post_init__(self):
        if not (0 <= self.egress < 32 and 0 <= self.channel < 8 and 0 <= self.header < 4 and 0 <= self.data < 32):
            raise StimulusError(f"message field out of range: {self}")

    @property
    def bank(self):
        return self.egress & 3

    @property
    def address(self):
        return (self.egress >> 2) << 3 | self.channel

    @property
    def pool(self):
        return (self.egress, self.channel)

    @property
    def restricted(self):
        return self.channel < 4 and self.egress >= 28

    def encode(self):
        return 1 << 15 | self.egress << 10 | self.channel << 7 | self.header << 5 | self.data


def encode_descriptor(slots):
    if len(slots) > 4:
        raise StimulusError("a descriptor has four slots")
    payload = 0
    for k, message in enumerate(slots):
        if message is not None:
            payload |= message.encode() << 16 * k
    return payload


def decode_descriptor(payload):
    slots = []
    for k in range(4):
        bits = payload >> 16 * k & 0xFFFF
        if bits >> 15:
            slots.append(Message(bits >> 10 & 31, bits >> 7 & 7, bits >> 5 & 3, bits & 31))
        else:
            slots.append(None)
    return slots


@dataclass(frozen=True)
class Return:
    ingress: int
    channel: int
    header: int = 0
    data: int = 0

    def __post_init__(self):
        if not (0 <= self.ingress < 8 and 0 <= self.channel < 8 and 0 <= self.header < 32 and 0 <= self.data < 1024):
            raise StimulusError(f"return field out of range: {self}")

    def encode_top(self):
        return self.ingress << 18 | self.channel << 15 | self.header << 10 | self.data

    def encode_partition(self, egress):
        return egress << 18 | self.channel << 15 | self.header << 10 | self.data


def decode_top_return(payload):
    return Return(payload >> 18 & 7, payload >> 15 & 7, payload >> 10 & 31, payload & 1023)


@dataclass(frozen=True)
class PoolWord:
    dedicated_header: int = 0
    borrowed_header: int = 0
    dedicated_data: int = 0
    borrowed_data: int = 0

    def pack(self):
        return (self.dedicated_header | self.borrowed_header << 12 | self.dedicated_data << 24
                | self.borrowed_data << 40)

    @classmethod
    def unpack(cls, data):
        return cls(data & 0xFFF, data >> 12 & 0xFFF, data >> 24 & 0xFFFF, data >> 40 & 0xFFFF)


# SEC-DED CODE

COLUMNS = tuple(value for value in range(256) if bin(value).count("1") == 3)
COLUMN_BIT = {column: bit for bit, column in enumerate(COLUMNS)}

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def check_bits(data):
    check = 0
    for bit, column in enumerate(COLUMNS):
        if data >> bit & 1:
            check ^= column
    return check


def encode(data):
    return check_bits(data & DATA_MASK) << DATA_BITS | data & DATA_MASK


def syndrome(codeword):
    return (codeword >> DATA_BITS) ^ check_bits(codeword & DATA_MASK)


def classify(value):
    if value == 0:
        return CLEAN
    if value in COLUMN_BIT or bin(value).count("1") == 1:
        return CORRECTED
    return UNCORRECTABLE


def correct(codeword):
    value = syndrome(codeword)
    status = classify(value)
    data = codeword & DATA_MASK
    if value in COLUMN_BIT:
        data ^= 1 << COLUMN_BIT[value]
    return status, data


# CREDIT RULES

def borrow_asks(word, header, data):
    ask_header = header if word.dedicated_header < header else 0
    ask_data = data if word.dedicated_data < data else 0
    return ask_header, ask_data


def apply_debit(word, header, data):
    if word.dedicated_header >= header:
        word = replace(word, dedicated_header=word.dedicated_header - header)
    else:
        word = replace(word, borrowed_header=word.borrowed_header + header)
    if word.dedicated_data >= data:
        word = replace(word, dedicated_data=word.dedicated_data - data)
    else:
        word = replace(word, borrowed_data=word.borrowed_data + data)
    return word


def apply_return(word, header, data):
    repaid_header = min(header, word.borrowed_header)
    repaid_data = min(data, word.borrowed_data)
    dedicated_header = word.dedicated_header + header - repaid_header
    dedicated_data = word.dedicated_data + data - repaid_data

    # an event only when credits are dropped; reaching the maximum exactly loses nothing
    saturated = dedicated_header > HEADER_MAX or dedicated_data > DATA_MAX
    word = PoolWord(min(dedicated_header, HEADER_MAX), word.borrowed_header - repaid_header,
                    min(dedicated_data, DATA_MAX), word.borrowed_data - repaid_data)
    return word, repaid_header, repaid_data, saturated


# TIMING

@dataclass(frozen=True)
class Span:
    lo: int
    hi: int

    def __add__(self, cycles):
        return Span(self.lo + cycles, self.hi + cycles)

    def overlaps(self, other):
        return self.lo <= other.hi and other.lo <= self.hi


def latest(*spans):
    return Span(max(s.lo for s in spans), max(s.hi for s in spans))


def exact(cycle):
    return Span(cycle, cycle)


# PORT STATE

@dataclass
class Counters:
    corrected: int = 0
    uncorrectable: int = 0
    saturated: int = 0
    lost: int = 0
    lost_header: int = 0
    lost_data: int = 0

    def add(self, name, amount=1):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + amount))


@dataclass
class OpResult:
    check: Span
    word: PoolWord
    poisoned: bool


@dataclass
class DescriptorTiming:
    transfer: Span
    waves: int
    issue_last: Span


@dataclass
class Grant:
    mask: int
    first_valid: Span
    transfer: Span
    grant: Span
    checks: list = field(default_factory=list)


@dataclass
class BankCheck:
    slot: int
    message: Message
    word: PoolWord
    poisoned: bool
    shadowed: bool
    ask_header: Span
    ask_data: Span
    granted: bool = False


class IngressPort:
    def __init__(self, index, options):
        self.index = index
        self.options = options
        self.shared_header = 0
        self.shared_data = 0
        self.sram = {}
        self.clear_timing(0)

    def clear_timing(self, ready_at):
        self.results = {}
        self.windows = {}
        self.last = None
        self.ready_at = ready_at
        self.busy = []

    def settled_by(self):
        return max((span.hi for _, span in self.busy), default=-1)

    def undefine_words(self):
        self.sram = {}

    # word access with forwarding

    def fetch(self, key, check, counters):
        previous = self.results.get(key)
        forward = False
        if previous is not None and check is not None:
            if check.hi - previous.check.lo <= FORWARD_DISTANCE:
                forward = True
            elif check.lo - previous.check.hi > FORWARD_DISTANCE:
                forward = False
            elif previous.poisoned:
                raise Undetermined(f"port {self.index} word {key}: forwarding from a poisoned result depends on timing")
            else:
                forward = True
        if forward:
            return previous.word, previous.poisoned

        codeword = self.sram.get(key)
        if codeword is None:
            raise Undetermined(f"port {self.index} word {key} is undefined (not written since reset)")
        status, data = correct(codeword)
        if status == CORRECTED:
            counters.add("corrected")
        if status == UNCORRECTABLE:
            counters.add("uncorrectable")
            return None, True
        return PoolWord.unpack(data), False

    def store(self, key, check, word, poisoned):
        if check is not None:
            self.results[key] = OpResult(check, word, poisoned)
        if not poisoned:
            self.sram[key] = encode(word.pack())

    # denial shadow

    def shadowed(self, pool, first_valid):
        grants = self.windows.get(pool, [])
        if any(first_valid.hi <= grant.lo for grant in grants):
            return True
        if all(first_valid.lo > grant.hi for grant in grants):
            return False
        raise Undetermined(f"port {self.index} pool {pool}: offer at {first_valid} against shadow windows {grants}")

    # shared check of one wave

    def shared_pass(self, balance, lower, need):
        if need == 0:
            return True
        if balance - lower.hi >= need:
            return True
        if balance - lower.lo < need:
            return False
        raise Undetermined(f"port {self.index}: shared check depends on the asks of a denied lower bank")

    # late change: reserved shared header credits

    def reserved(self, item):
        return self.options.late_change and item.message.restricted and item.ask_header.hi > 0

    def alone_pass(self, item):
        # a bank that the balance cannot cover on its own is surely denied and asks nothing of the others
        reserve = RESERVED_HEADER if self.reserved(item) else 0
        header = item.ask_header.hi
        data = item.ask_data.hi
        return (header == 0 or self.shared_header >= header + reserve) and (data == 0 or self.shared_data >= data)

    def reserve_pass(self, checks, index, counted):
        # a restricted header borrower counts every other asking bank but the restricted header borrowers above it
        header = 0
        data = 0
        for other, item in enumerate(checks):
            if other == index or not counted[other]:
                continue
            if other < index or not self.reserved(item):
                header += item.ask_header.hi
                data += item.ask_data.hi
        own = checks[index]
        return (self.shared_header - header - own.ask_header.hi >= RESERVED_HEADER
                and self.shared_data - data >= own.ask_data.hi)

    def check_wave(self, entries, check, first_valid, denied_pools, counters):
        checks = []
        for bank in range(BANKS):
            if bank not in entries:
                continue
            slot, message = entries[bank]
            key = (message.bank, message.address)
            word, poisoned = self.fetch(key, check, counters)
            shadowed = message.pool in denied_pools or self.shadowed(message.pool, first_valid)
            if poisoned:
                asks = (0, 0)
            else:
                asks = borrow_asks(word, message.header, message.data)
            low = asks
            checks.append(BankCheck(slot, message, word, poisoned, shadowed,
                                    Span(low[0], asks[0]), Span(low[1], asks[1])))

        counted = [not self.options.late_change or self.alone_pass(item) for item in checks]
        lower_header = Span(0, 0)
        lower_data = Span(0, 0)
        for index, item in enumerate(checks):
            reserved = self.reserved(item)
            if not (item.poisoned or item.shadowed):
                header_ok = self.shared_pass(self.shared_header, lower_header, item.ask_header.hi)
                data_ok = self.shared_pass(self.shared_data, lower_data, item.ask_data.hi)
                if reserved:
                    item.granted = self.reserve_pass(checks, index, counted) and data_ok
                else:
                    item.granted = header_ok and data_ok
            if counted[index] and not reserved:
                lower_header = Span(lower_header.lo + item.ask_header.lo, lower_header.hi + item.ask_header.hi)
                lower_data = Span(lower_data.lo + item.ask_data.lo, lower_data.hi + item.ask_data.hi)

        for item in checks:
            key = (item.message.bank, item.message.address)
            word = item.word
            if item.granted:
                word = apply_debit(word, item.message.header, item.message.data)
                self.shared_header -= item.ask_header.hi
                self.shared_data -= item.ask_data.hi
            else:
                denied_pools.add(item.message.pool)
            self.store(key, check, word, item.poisoned)
        return checks

    # descriptors

    def descriptor(self, slots, now, exact_transfer, counters):
        if self.last is None:
            first_valid = exact(now)
            ready = exact(self.ready_at)
            issue_floor = None
        else:
            first_valid = latest(exact(now), self.last.transfer + 1)
            hold = max(2, self.last.waves + 1)
            ready = Span(self.last.transfer.lo + 2, self.last.transfer.hi + hold)
            issue_floor = self.last.issue_last + 1
        transfer = latest(first_valid, ready)
        if exact_transfer and transfer != exact(now):
            raise StimulusError(f"port {self.index}: descriptor at cycle {now} is not transferable then "
                                f"(transfer {transfer.lo}..{transfer.hi})")

        by_bank = {bank: [] for bank in range(BANKS)}
        for slot, message in enumerate(slots):
            if message is not None:
                by_bank[message.bank].append((slot, message))
        waves = max(len(entries) for entries in by_bank.values())

        issue_first = transfer + 2 if issue_floor is None else latest(transfer + 2, issue_floor)
        grant = issue_first + (4 + max(waves, 1))
        self.guard(Span(first_valid.lo, grant.hi), "descriptor")

        mask = 0
        denied_pools = set()
        checks = []
        for wave in range(waves):
            entries = {bank: by_bank[bank][wave] for bank in range(BANKS) if wave < len(by_bank[bank])}
            checked = self.check_wave(entries, issue_first + (3 + wave), first_valid, denied_pools, counters)
            for item in checked:
                if item.granted:
                    mask |= 1 << item.slot
            checks.extend(checked)
        for pool in denied_pools:
            self.windows.setdefault(pool, []).append(grant)

        self.last = DescriptorTiming(transfer, waves, issue_first + (max(waves, 1) - 1))
        self.busy.append(("descriptor", Span(first_valid.lo, grant.hi)))
        return Grant(mask, first_valid, transfer, grant, checks)

    # returns

    def credit_return(self, egress, credit, transfer, counters):
        check = transfer + RETURN_CHECK[0]
        check = Span(check.lo, transfer.hi + RETURN_CHECK[1])
        self.guard(Span(transfer.lo, transfer.hi + RETURN_SETTLE), "return")
        key = (egress & 3, (egress >> 2) << 3 | credit.channel)
        word, poisoned = self.fetch(key, check, counters)
        self.busy.append(("return", Span(transfer.lo, transfer.hi + RETURN_SETTLE)))
        if poisoned:
            counters.add("lost")
            counters.add("lost_header", credit.header)
            counters.add("lost_data", credit.data)
            self.store(key, check, None, True)
            return None
        word, repaid_header, repaid_data, saturated = apply_return(word, credit.header, credit.data)
        if saturated:
            counters.add("saturated")
        self.shared_header += repaid_header
        self.shared_data += repaid_data
        self.store(key, check, word, False)
        return word

    def guard(self, span, kind):
        for other_kind, other in self.busy:
            if {kind, other_kind} == {"descriptor", "return"} and span.overlaps(other):
                raise Undetermined(f"port {self.index}: a return and a descriptor overlap ({other} and {span}), "
                                   "so their order is free")


@dataclass
class Options:
    strict: bool = True
    late_change: bool = False


# QUADRANT

ID_VALUE = 0x4943_4D01

ADDRESS_ID = 0x00
ADDRESS_STATUS = 0x04
ADDRESS_COMMAND = 0x08
ADDRESS_COUNTERS = {0x10: "corrected", 0x14: "uncorrectable", 0x18: "saturated", 0x1C: "lost",
                    0x20: "lost_header", 0x24: "lost_data"}
ADDRESS_DEDICATED = 0x40
ADDRESS_SHARED = 0x60
ADDRESS_WINDOW = 0x80
ADDRESS_WINDOW_HEADER = 0x84
ADDRESS_WINDOW_DATA = 0x88
ADDRESS_WINDOW_WRITE = 0x8C
ADDRESS_WINDOW_INVERT = 0x90

OKAY = 0
ERROR = 1

SIZE_MASK = 0x0FFF_FFFF
WINDOW_MASK = 0x7FF


def window_address(ingress, egress, channel):
    return ingress | egress << 3 | channel << 8


def size_value(header, data):
    return header | data << 12


def invert_value(bit_a=None, bit_b=None):
    value = 0
    if bit_a is not None:
        value |= bit_a | 1 << 6
    if bit_b is not None:
        value |= bit_b << 8 | 1 << 14
    return value


class Quadrant:
    def __init__(self, strict=True, late_change=False):
        self.options = Options(strict, late_change)
        self.ports = [IngressPort(q, self.options) for q in range(PORTS)]
        self.reset()

    # reset and time

    def reset(self):
        self.dedicated = [0] * 8
        self.shared = [0] * PORTS
        self.window = 0
        self.started = False
        self.busy = False
        self.initialized = False
        self.enable_pending = False
        self.counters = Counters()
        self.counters_open = None
        for port in self.ports:
            port.shared_header = 0
            port.shared_data = 0
            port.undefine_words()
        self.new_epoch(0)

    def new_epoch(self, ready_at):
        self.now = 0
        self.egress_last = {}
        self.return_history = []
        for port in self.ports:
            port.clear_timing(ready_at)

    def wait(self, cycles):
        if cycles < 0:
            raise StimulusError("negative wait")
        self.now += cycles

    def quiet(self):
        for port in self.ports:
            if port.settled_by() >= self.now:
                raise Undetermined(f"port {port.index} still has traffic in flight at cycle {self.now} "
                                   "when a blocking command starts")

    def blocking_done(self):
        if self.now >= ENABLE_DELAY:
            self.enable_pending = False
        self.new_epoch(ENABLE_DELAY if self.enable_pending else 0)

    def drain(self):
        self.blocking_done()

    # traffic

    def descriptor(self, port, slots, exact_transfer=True):
        if not self.initialized:
            raise StimulusError("descriptors are refused until initialization completes")
        self.enable_pending = False
        if isinstance(slots, int):
            slots = decode_descriptor(slots)
        return self.ports[port].descriptor(list(slots), self.now, exact_transfer, self.counters)

    def credit_return(self, egress, credit):
        if not self.initialized:
            raise StimulusError("returns are refused until initialization completes")
        self.enable_pending = False
        if isinstance(credit, int):
            credit = decode_top_return(credit)
        previous = self.egress_last.get(egress)
        transfer = exact(self.now) if previous is None else latest(exact(self.now), previous + 1)

        # round-robin contention with other returns to the same ingress port
        recent = [t for ingress, t in self.return_history if ingress == credit.ingress and t.hi >= self.now - 16]
        transfer = Span(transfer.lo, transfer.hi + 2 + len(recent))
        self.egress_last[egress] = transfer
        self.return_history.append((credit.ingress, transfer))
        return self.ports[credit.ingress].credit_return(egress, credit, transfer, self.counters)

    # register block

    def select(self):
        ingress = self.window & 7
        egress = self.window >> 3 & 31
        channel = self.window >> 8 & 7
        return self.ports[ingress], (egress & 3, (egress >> 2) << 3 | channel)

    def start_initialization(self):
        self.started = True
        self.busy = True
        for port in self.ports:
            for egress in range(32):
                for channel in range(8):
                    size = self.dedicated[channel]
                    word = PoolWord(size & 0xFFF, 0, size >> 12 & 0xFFFF, 0)
                    port.sram[(egress & 3, (egress >> 2) << 3 | channel)] = encode(word.pack())
            port.shared_header = self.shared[port.index] & 0xFFF
            port.shared_data = self.shared[port.index] >> 12 & 0xFFFF

    def finish_initialization(self):
        if self.busy:
            self.busy = False
            self.initialized = True
            self.enable_pending = True

    def initialize(self):
        if self.ahb_write(ADDRESS_COMMAND, 1) != OKAY:
            raise StimulusError("INIT expects OKAY, but initialization was already started since reset")
        self.finish_initialization()
        self.blocking_done()

    def ahb_write(self, address, data, size=2):
        self.quiet()
        response = self.register_write(address, data & 0xFFFF_FFFF, size)
        self.blocking_done()
        return response

    def ahb_read(self, address, size=2):
        self.quiet()
        response = self.register_read(address, size)
        self.blocking_done()
        return response

    def register_write(self, address, data, size):
        if size != 2 or address & 3:
            return ERROR
        if address == ADDRESS_COMMAND:
            if data & 1:
                if self.started:
                    return ERROR
                self.start_initialization()
            return OKAY
        if ADDRESS_DEDICATED <= address < ADDRESS_DEDICATED + 32:
            self.dedicated[(address - ADDRESS_DEDICATED) >> 2] = data & SIZE_MASK
        elif ADDRESS_SHARED <= address < ADDRESS_SHARED + 32:
            self.shared[(address - ADDRESS_SHARED) >> 2] = data & SIZE_MASK
        elif address == ADDRESS_WINDOW:
            self.window = data & WINDOW_MASK
        elif address == ADDRESS_WINDOW_WRITE:
            if self.started:
                return ERROR
            port, key = self.select()
            word = PoolWord(data & 0xFFF, 0, data >> 12 & 0xFFFF, 0)
            port.store(key, None, word, False)
        elif address == ADDRESS_WINDOW_INVERT:
            self.finish_initialization()
            return self.invert(data)
        return OKAY

    # WINDOW_INVERT written while returns to the selected word are still in flight. Where the invert falls among
    # them is not specified, but the bank pauses four cycles after it, so the first return behind it reads the
    # inverted codeword from the SRAM. A single-bit invert then ends as if it came after every return: the counts
    # hold every return, and one corrected error is counted by the time the word is next read through the window.
    # A double-bit invert drops the returns behind it, and how many that is depends on timing.
    def invert_among_returns(self, data):
        port, key = self.select()
        for other in self.ports:
            if other is not port and other.settled_by() >= self.now:
                raise Undetermined(f"port {other.index} has traffic in flight beside an invert among returns")
        if any(kind != "return" for kind, span in port.busy if span.hi >= self.now):
            raise Undetermined(f"port {port.index} has a descriptor in flight beside an invert among returns")
        if any(other_key != key and result.check.hi >= self.now for other_key, result in port.results.items()):
            raise Undetermined(f"port {port.index} has returns to another word in flight beside the invert")

        self.finish_initialization()
        response = self.invert(data)
        if response == OKAY:
            status = classify(syndrome(port.sram[key]))
            if status == CORRECTED:
                self.counters_open = (port.index, key)
            elif status == UNCORRECTABLE:
                self.counters_open = "lost"
        self.blocking_done()
        return response

    def invert(self, data):
        port, key = self.select()
        word, poisoned = port.fetch(key, None, self.counters)
        if poisoned:
            return ERROR
        codeword = encode(word.pack())
        if data >> 6 & 1:
            codeword ^= 1 << (data & 63)
        if data >> 14 & 1:
            codeword ^= 1 << (data >> 8 & 63)
        port.sram[key] = codeword
        return OKAY

    def register_read(self, address, size):
        if size != 2 or address & 3:
            return ERROR, 0
        if address == ADDRESS_ID:
            return OKAY, ID_VALUE
        if address == ADDRESS_STATUS:
            if self.busy:
                raise Undetermined("STATUS read while initialization may still be running")
            return OKAY, int(self.initialized)
        if address in ADDRESS_COUNTERS:
            if self.counters_open is not None:
                raise Undetermined("error counters depend on where an invert fell among returns")
            return OKAY, getattr(self.counters, ADDRESS_COUNTERS[address])
        if ADDRESS_DEDICATED <= address < ADDRESS_DEDICATED + 32:
            return OKAY, self.dedicated[(address - ADDRESS_DEDICATED) >> 2]
        if ADDRESS_SHARED <= address < ADDRESS_SHARED + 32:
            return OKAY, self.shared[(address - ADDRESS_SHARED) >> 2]
        if address == ADDRESS_WINDOW:
            return OKAY, self.window
        if address in (ADDRESS_WINDOW_HEADER, ADDRESS_WINDOW_DATA):
            self.finish_initialization()
            port, key = self.select()
            word, poisoned = port.fetch(key, None, self.counters)
            if self.counters_open == (port.index, key):
                self.counters_open = None
            if poisoned:
                return ERROR, 0
            port.store(key, None, word, False)
            if address == ADDRESS_WINDOW_HEADER:
                return OKAY, word.dedicated_header | word.borrowed_header << 12
            return OKAY, word.dedicated_data | word.borrowed_data << 16
        return OKAY, 0

    # inspection for tests

    def word(self, ingress, egress, channel):
        codeword = self.ports[ingress].sram.get((egress & 3, (egress >> 2) << 3 | channel))
        if codeword is None:
            return None
        status, data = correct(codeword)
        return None if status == UNCORRECTABLE else PoolWord.unpack(data)

    def shared_pool(self, ingress):
        port = self.ports[ingress]
        return port.shared_header, port.shared_data
