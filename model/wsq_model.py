from collections import deque
from dataclasses import dataclass, replace

DIES = 24
CHANNELS = 4
DIES_PER_CHANNEL = 6
SLOTS = 48
MAX_HOLDING = 8
WORDS_PER_PAGE = 128
LANES = 8
LANE_BITS = 39
WORD_BITS = LANES * LANE_BITS

COARSE, MIDDLE, FINE = 0, 1, 2
PASS_NAMES = "CMF"

ADDR_ID = 0x0000
ADDR_GEOMETRY = 0x0004
ADDR_WINDOW = 0x0008
ADDR_STATUS = 0x000C
ADDR_LOST_PAGES = 0x0010
ADDR_CORRECTED = 0x0014
ADDR_UNCORRECTABLE = 0x0018
ADDR_UNMATCHED_STATUS = 0x001C
ADDR_TAG_ERRORS = 0x0020
ADDR_ERR_INJECT = 0x0024
ADDR_HALTED = 0x0028
ADDR_DIE_CMD = 0x002C
ADDR_OCCUPANCY = 0x0030
ADDR_CHAN_HOLD = 0x0034
ADDR_DIE_STATE = 0x0100

RELEASE = "1.0.1"
REVISION_IDS = {"1.0.1": 0x5753_0100, "1.1": 0x5753_0101}
ID_VALUE = REVISION_IDS[RELEASE]
GEOMETRY_MASK = 0x001F_FDFF
WINDOW_MASK = 0x0000_001F

STATUS_CONFIG_REFUSED = 1 << 0
STATUS_PAGE_LOST = 1 << 1
STATUS_TAG_ERROR = 1 << 2
STATUS_COMMAND_REFUSED = 1 << 3
STATUS_UNMATCHED = 1 << 4
STATUS_UNCORRECTABLE = 1 << 5

CMD_RESUME = 1
CMD_FLUSH = 2

FIFO_DEPTH = 4
BEATS_PER_WORD = 4
HOLD_MASK = (1 << CHANNELS) - 1
HOLD_BOUND_BEATS = FIFO_DEPTH * BEATS_PER_WORD + 1

CHECK_MASKS = (
    0x0000_3FFF,
    0x00FF_C00F,
    0x1F03_C0F1,
    0xE31C_4712,
    0x6D64_9924,
    0xB6A9_2A40,
    0xD8D2_3488,
)

M32 = 0xFFFF_FFFF


@dataclass(frozen=True)
class Geometry:
    bits: int = 3
    planes: int = 1
    strings: int = 1
    wordlines: int = 64
    window: int = 2

    @property
    def pages_per_group(self):
        return self.bits * self.planes

    @property
    def reserve(self):
        return (self.strings + 1) * self.pages_per_group

    def legal(self):
        return (self.bits in (3, 4)
                and self.planes in (1, 2)
                and 1 <= self.strings <= 8
                and 1 <= self.wordlines <= 2047
                and self.strings + 1 <= self.window <= 16
                and self.reserve <= SLOTS
                and self.window * self.pages_per_group <= SLOTS)

    def geometry_word(self):
        return (self.bits | self.planes << 3 | self.strings << 5 | self.wordlines << 10)

    def window_word(self):
        return self.window

    def with_geometry_word(self, word):
        return replace(self,
                       bits=word & 0x7,
                       planes=(word >> 3) & 0x3,
                       strings=(word >> 5) & 0xF,
                       wordlines=(word >> 10) & 0x7FF)

    def with_window_word(self, word):
        return replace(self, window=word & 0x1F)


RESET_GEOMETRY = Geometry()


def config_write(current, addr, data, dies_holding):
    """Return (configuration after the write, refused)."""
    if addr == ADDR_GEOMETRY:
        proposed = current.with_geometry_word(data)
    elif addr == ADDR_WINDOW:
        proposed = current.with_window_word(data)
    else:
        raise ValueError(f"not a configuration register: {addr:#06x}")
    if dies_holding or not proposed.legal():
        return current, True
    return proposed, False


def block_order(strings, wordlines, base=0):
    order = [(COARSE, base + s) for s in range(strings)]
    for n in range(1, wordlines):
        for s in range(strings):
            group = base + n * strings + s
            order += [(COARSE, group), (MIDDLE, group - strings), (FINE, group - strings)]
    last = base + (wordlines - 1) * strings
    for s in range(strings):
        order += [(MIDDLE, last + s), (FINE, last + s)]
    return order


def pass_order(strings, wordlines, groups):
    """Passes of one die from group 0, in whole blocks covering at least `groups` groups."""
    per_block = strings * wordlines
    order = []
    base = 0
    while base < groups:
        order += block_order(strings, wordlines, base)
        base += per_block
    return order


def passes_possible(order, resident_groups):
    """Passes that can run when only groups below `resident_groups` ever become resident."""
    for index, (_, group) in enumerate(order):
        if group >= resident_groups:
            return index
    return len(order)


def unreserved_free(held, reserve):
    free = SLOTS - sum(held)
    return free - sum(max(0, reserve - h) for h in held if h > 0)


def admission(held, halted, geometry, hold=0):
    """fill_admit_o for a quiet state: held pages and halted flags of the 24 dies, and CHAN_HOLD."""
    reserve = geometry.reserve
    ppg = geometry.pages_per_group
    holding = sum(1 for h in held if h > 0)
    spare = unreserved_free(held, reserve)
    admit = []
    for die, (h, stopped) in enumerate(zip(held, halted)):
        if h > 0:
            within_window = h // ppg + 1 <= geometry.window
            ok = not stopped and within_window and (h < reserve or spare > 0)
        else:
            held_channel = hold >> channel_of(die) & 1
            ok = not held_channel and holding < MAX_HOLDING and spare >= reserve
        admit.append(ok)
    return admit


def fill_tag(die, page, group):
    return (die & 0x1F) | (page & 0x7) << 5 | (group & 0xFF) << 8


def chan_tag(die_local, pass_kind, page, group, delivery, first=False, last=False,
             uncorrectable=False):
    return ((die_local & 0x7) | (pass_kind & 0x3) << 3 | (page & 0x7) << 5
            | (group & 0xF) << 8 | (delivery & 1) << 12 | int(first) << 13
            | int(last) << 14 | int(uncorrectable) << 15)


def decode_chan_tag(tag):
    return dict(die_local=tag & 0x7, pass_kind=(tag >> 3) & 0x3, page=(tag >> 5) & 0x7,
                group=(tag >> 8) & 0xF, delivery=(tag >> 12) & 1, first=(tag >> 13) & 1,
                last=(tag >> 14) & 1, uncorrectable=(tag >> 15) & 1)


def status_word(die_local, pass_kind, group, delivery, failed=False):
    return ((die_local & 0x7) | (pass_kind & 0x3) << 3 | (group & 0xF) << 8
            | (delivery & 1) << 12 | int(failed) << 13)


def status_matches(word, die_local, pass_kind, group, delivery):
    """Reserved bits [15:14] and unused bits [7:5] take no part in the match."""
    return (word & 0x7 == die_local and (word >> 3) & 0x3 == pass_kind
            and (word >> 8) & 0xF == group & 0xF and (word >> 12) & 1 == delivery)


def channel_of(die):
    return die // DIES_PER_CHANNEL


ENGINES_MIN = DIES // 2
ENGINES_MAX = DIES


def engine_dies(engine, engines):
    """Dies served by one engine: below DIES - engines an engine serves the pair (2e, 2e + 1)."""
    if not ENGINES_MIN <= engines <= ENGINES_MAX or not 0 <= engine < engines:
        raise ValueError(f"no engine {engine} of {engines}")
    pairs = DIES - engines
    if engine < pairs:
        return (2 * engine, 2 * engine + 1)
    return (engine + pairs,)


def engine_of(die, engines):
    pairs = DIES - engines
    if die < 2 * pairs:
        return die // 2
    return die - pairs


def take_pointer(want, turn):
    """Die of a two-die engine that takes the free word pointer, and the turn after it.

    `want` tells, per die, whether the die has a pass ready or one to be issued again. When both
    want the pointer, the die that `turn` names takes it. After any take the turn names the other
    die, so a tie goes to the die that did not take the pointer last.
    """
    if want[0] and (not want[1] or turn == 0):
        return 0, 1
    if want[1]:
        return 1, 0
    return None, turn


def engine_trace(orders, arrivals, send_time, answer_time, limit=1_000_000):
    """Passes that one engine starts for its one or two dies, in the order it starts them.

    orders: the pass order of each die. arrivals: for each die, the time at which each of its groups
    becomes resident. A pass holds the word pointer for send_time from its start, and its status
    comes answer_time later. Returns (start, die, pass kind, group, ready since) for every pass.
    """
    dies = len(orders)
    position = [0] * dies
    status_at = [0] * dies
    ready_since = [None] * dies
    pointer_free_at = 0
    turn = 0
    trace = []
    for time in range(limit):
        if all(position[d] == len(orders[d]) for d in range(dies)):
            return trace
        want = [False, False]
        for d in range(dies):
            if position[d] == len(orders[d]) or time < status_at[d]:
                continue
            kind, group = orders[d][position[d]]
            if kind != COARSE or arrivals[d][group] <= time:
                want[d] = True
                if ready_since[d] is None:
                    ready_since[d] = time
        if time < pointer_free_at:
            continue
        if dies == 1:
            taken = 0 if want[0] else None
        else:
            taken, turn = take_pointer(want, turn)
        if taken is None:
            continue
        kind, group = orders[taken][position[taken]]
        trace.append((time, taken, kind, group, ready_since[taken]))
        position[taken] += 1
        ready_since[taken] = None
        pointer_free_at = time + send_time
        status_at[taken] = time + send_time + answer_time
    raise RuntimeError("engine trace did not end")


def id_value(revision=RELEASE):
    if revision not in REVISION_IDS:
        raise ValueError(f"no revision {revision}")
    return REVISION_IDS[revision]


class ChannelPort:
    """Credits, FIFO and output register of one channel.

    The read pointer, and with it the credit, advances when beat 3 of a word is loaded into the
    output register, so that beat can still wait for chan_ready_i after its credit is back.
    """

    def __init__(self):
        self.clear()

    def clear(self):
        self.words = deque()
        self.beat = 0
        self.port = None
        self.credits = 0
        self.reloading = True

    def reload(self):
        self.credits = FIFO_DEPTH
        self.reloading = False

    def take(self, word):
        if self.reloading or self.credits == 0:
            raise RuntimeError("word granted to a channel without a credit")
        self.credits -= 1
        self.words.append(word)

    def clock(self, ready):
        """One chan_clk edge: returns the (word, beat) transferred at it, or None."""
        sent = None
        if self.port is not None and ready:
            sent = self.port
            self.port = None
        if self.port is None and self.words:
            self.port = (self.words[0], self.beat)
            if self.beat == BEATS_PER_WORD - 1:
                self.words.popleft()
                self.credits += 1
            self.beat = (self.beat + 1) % BEATS_PER_WORD
        return sent


@dataclass
class DieTraffic:
    passes: int
    done: int = 0
    state: str = "ready"
    delivery: int = 0
    granted: int = 0
    beats: int = 0
    answer_at: int = None


@dataclass
class EngineTraffic:
    dies: tuple
    sending: int = None
    age: int = 0
    turn: int = 0
    masked: bool = False


class Block:
    """Registers, pass select, credits and channel ports of one revision, at word and beat level.

    Every die sends `passes` passes of `words` words each. A step grants at most one word, to the
    oldest legal request, and clocks every channel port once. Reload, credit return and the
    crossings take no time, so the model bounds counts of words and beats, not cycles. A pass is
    answered good `answer_delay` steps after its last beat.
    """

    def __init__(self, revision=RELEASE, engines=ENGINES_MAX, passes=0, words=8, answer_delay=3):
        self.revision = revision
        self.has_hold = id_value(revision) >= REVISION_IDS["1.1"]
        self.engine_count = engines
        self.passes = passes
        self.words = words
        self.answer_delay = answer_delay
        self.reset_core()

    def reset_core(self):
        self.geometry = RESET_GEOMETRY
        self.status = 0
        self.hold = 0
        self.dies_holding = 0
        self.time = 0
        self.loads = 0
        self.channels = [ChannelPort() for _ in range(CHANNELS)]
        self.dies = [DieTraffic(self.passes, state="ready" if self.passes else "idle")
                     for _ in range(DIES)]
        self.engines = [EngineTraffic(engine_dies(e, self.engine_count))
                        for e in range(self.engine_count)]
        self.grants = []
        self.beats = []

    def reset_chan(self):
        """rst_chan_n: every channel is cleared, and every outstanding pass is issued again."""
        for channel in self.channels:
            channel.clear()
        for engine in self.engines:
            engine.sending = None
            engine.masked = False
        for die in self.dies:
            if die.state in ("sending", "sent"):
                if die.granted:
                    die.delivery ^= 1
                die.state = "ready"
                die.granted = 0
                die.beats = 0
                die.answer_at = None

    # register port
    def write(self, addr, data):
        """A completed register write. Returns True if it was refused."""
        if addr in (ADDR_GEOMETRY, ADDR_WINDOW):
            self.geometry, refused = config_write(self.geometry, addr, data, self.dies_holding)
            if refused:
                self.status |= STATUS_CONFIG_REFUSED
            return refused
        if addr == ADDR_STATUS:
            self.status &= ~data
        elif addr == ADDR_CHAN_HOLD and self.has_hold:
            self.hold = data & HOLD_MASK
        return False

    def read(self, addr):
        if addr == ADDR_ID:
            return id_value(self.revision)
        if addr == ADDR_GEOMETRY:
            return self.geometry.geometry_word()
        if addr == ADDR_WINDOW:
            return self.geometry.window_word()
        if addr == ADDR_STATUS:
            return self.status
        if addr == ADDR_CHAN_HOLD and self.has_hold:
            return self.hold | self.drained() << 8
        if ADDR_LOST_PAGES <= addr <= ADDR_OCCUPANCY or ADDR_DIE_STATE <= addr < ADDR_DIE_STATE + 4 * DIES:
            raise ValueError(f"register {addr:#06x} is not modelled")
        return 0

    def drained(self):
        bits = 0
        for c, channel in enumerate(self.channels):
            if self.hold >> c & 1 and not channel.reloading and channel.credits == FIFO_DEPTH:
                bits |= 1 << c
        return bits

    def admission(self, held, halted, geometry=None):
        return admission(held, halted, geometry or self.geometry, self.hold)

    # traffic
    def channel_ok(self, channel):
        port = self.channels[channel]
        return not port.reloading and port.credits > 0 and not self.hold >> channel & 1

    def step(self, ready=(True,) * CHANNELS):
        self.time += 1
        for channel in self.channels:
            if channel.reloading:
                channel.reload()

        # word pointers
        for engine in self.engines:
            if engine.sending is not None:
                continue
            want = [self.dies[d].state == "ready" for d in engine.dies]
            if len(engine.dies) == 1:
                taken = 0 if want[0] else None
            else:
                taken, engine.turn = take_pointer(want, engine.turn)
            if taken is not None:
                engine.sending = engine.dies[taken]
                engine.age = self.loads
                self.loads += 1
                self.dies[engine.sending].state = "sending"

        # pass select
        legal = [engine for engine in self.engines if engine.sending is not None
                 and not engine.masked and self.channel_ok(channel_of(engine.sending))]
        for engine in self.engines:
            engine.masked = False
        if legal:
            engine = min(legal, key=lambda e: e.age)
            number = engine.sending
            die = self.dies[number]
            word = (number, die.done, die.delivery, die.granted)
            self.channels[channel_of(number)].take(word)
            self.grants.append((self.time, channel_of(number)) + word)
            die.granted += 1
            engine.masked = True
            if die.granted == self.words:
                die.state = "sent"
                engine.sending = None

        # channel ports
        for c, channel in enumerate(self.channels):
            sent = channel.clock(ready[c])
            if sent is None:
                continue
            (number, pass_index, delivery, word), beat = sent
            self.beats.append((self.time, c, number, pass_index, delivery, word, beat))
            die = self.dies[number]
            die.beats += 1
            if die.beats == self.words * BEATS_PER_WORD:
                die.answer_at = self.time + self.answer_delay

        # status words
        for die in self.dies:
            if die.answer_at is not None and die.answer_at <= self.time:
                die.done += 1
                die.granted = 0
                die.beats = 0
                die.answer_at = None
                die.state = "ready" if die.done < die.passes else "idle"

    def finished(self):
        return all(die.state == "idle" for die in self.dies)


def parity(value):
    return bin(value).count("1") & 1


def encode_lane(data):
    check = 0
    for r, mask in enumerate(CHECK_MASKS):
        check |= parity(data & mask) << r
    return data | check << 32


def lane_columns():
    columns = []
    for bit in range(32):
        columns.append(sum(((mask >> bit) & 1) << r for r, mask in enumerate(CHECK_MASKS)))
    for r in range(7):
        columns.append(1 << r)
    return columns


def decode_lane(code):
    """Return (data, corrected, uncorrectable) for one 39-bit lane."""
    data = code & M32
    syndrome = ((code >> 32) & 0x7F) ^ (encode_lane(data) >> 32)
    if syndrome == 0:
        return data, False, False
    columns = lane_columns()
    if parity(syndrome) and syndrome in columns:
        bit = columns.index(syndrome)
        if bit < 32:
            data ^= 1 << bit
        return data, True, False
    return data, False, True


def encode_word(data):
    code = 0
    for m in range(LANES):
        code |= encode_lane((data >> (32 * m)) & M32) << (LANE_BITS * m)
    return code


def decode_word(code):
    """Return (data, corrected lane mask, uncorrectable lane mask)."""
    data = corrected = uncorrectable = 0
    for m in range(LANES):
        lane, fixed, bad = decode_lane((code >> (LANE_BITS * m)) & ((1 << LANE_BITS) - 1))
        data |= lane << (32 * m)
        corrected |= int(fixed) << m
        uncorrectable |= int(bad) << m
    return data, corrected, uncorrectable


def err_inject_word(bit_a, bit_b, flip_a, flip_b, armed=True):
    return (bit_a & 0x1FF) | (bit_b & 0x1FF) << 9 | int(flip_a) << 18 | int(flip_b) << 19 \
        | int(armed) << 20


def injection_outcome(bit_a, bit_b, flip_a, flip_b):
    """Lanes corrected and lanes uncorrectable at every read of the word that took the flips."""
    flips = 0
    if flip_a:
        flips ^= 1 << bit_a
    if flip_b:
        flips ^= 1 << bit_b
    corrected = uncorrectable = 0
    for m in range(LANES):
        count = bin((flips >> (LANE_BITS * m)) & ((1 << LANE_BITS) - 1)).count("1")
        if count == 1:
            corrected |= 1 << m
        elif count == 2:
            uncorrectable |= 1 << m
    return corrected, uncorrectable


def mix32(value):
    x = value & M32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & M32
    x ^= x >> 15
    x = (x * 0x846CA68B) & M32
    x ^= x >> 16
    return x


def page_lane(die, epoch, group, page, word, lane):
    seed = (die * 0x0100_0193 + epoch * 0x85EB_CA6B + group * 0xC2B2_AE35
            + page * 0x27D4_EB2F + word * 0x1656_67B1 + lane * 0x9E37_79B9)
    return mix32(seed)


def page_word(die, epoch, group, page, word):
    """Data of one word of a page, as the testbench's bridge writes it and its channels expect it."""
    return sum(page_lane(die, epoch, group, page, word, m) << (32 * m) for m in range(LANES))
