from collections import Counter
from dataclasses import dataclass, field

from twiddle import TABLE


# arithmetic

# saturation events by step, counted for the case generator
SATURATIONS = Counter()


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def sat(value, site):
    if value > 32767:
        SATURATIONS[site] += 1
        return 32767
    if value < -32768:
        SATURATIONS[site] += 1
        return -32768
    return value


def reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_sample(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack_sample(value):
    return (signed16(value), signed16(value >> 16))


def pack_re(antennas):
    return sum(pack_sample(sample) << (32 * antenna) for antenna, sample in enumerate(antennas))


def unpack_re(value):
    return tuple(unpack_sample(value >> (32 * antenna)) for antenna in range(4))


# csi-rs location table

@dataclass(frozen=True)
class Row:
    ports: int
    cdm: int
    size: int
    groups: int
    half: bool
    slots: str


ROWS = {
    3: Row(2, 1, 2, 1, True, "l0"),
    4: Row(4, 1, 2, 2, False, "l0"),
    5: Row(4, 1, 2, 1, False, "l0 l0+1"),
    6: Row(8, 1, 2, 4, False, "l0"),
    7: Row(8, 1, 2, 2, False, "l0 l0+1"),
    8: Row(8, 2, 4, 2, False, "l0 l0+1"),
    9: Row(12, 1, 2, 6, False, "l0"),
    10: Row(12, 2, 4, 3, False, "l0 l0+1"),
    11: Row(16, 1, 2, 4, True, "l0 l0+1"),
    12: Row(16, 2, 4, 4, True, "l0 l0+1"),
    13: Row(24, 1, 2, 3, True, "l0 l0+1 l1 l1+1"),
    14: Row(24, 2, 4, 3, True, "l0 l0+1 l1 l1+1"),
    15: Row(24, 3, 8, 3, True, "l0 l0+1 l0+2 l0+3"),
    16: Row(32, 1, 2, 4, True, "l0 l0+1 l1 l1+1"),
    17: Row(32, 2, 4, 4, True, "l0 l0+1 l1 l1+1"),
    18: Row(32, 3, 8, 4, True, "l0 l0+1 l0+2 l0+3"),
}


def slot_symbols(row, l0, l1):
    symbols = []
    for name in row.slots.split():
        base = l0 if name.startswith("l0") else l1
        symbols.append(base + (int(name[3:]) if "+" in name else 0))
    return symbols


# configuration beat

FIELDS = (
    ("row", 0, 5),
    ("half", 5, 1),
    ("ports", 6, 6),
    ("cdm", 12, 2),
    ("rb_start", 14, 9),
    ("rb_count", 23, 7),
    ("slot", 30, 8),
    ("l0", 38, 4),
    ("l1", 42, 4),
    ("n_id", 46, 10),
    ("win_late", 56, 6),
    ("win_early", 62, 6),
    ("threshold", 68, 16),
    ("sb_log2", 84, 3),
)


@dataclass(frozen=True)
class Config:
    row: int = 3
    half: int = 0
    ports: int = 2
    cdm: int = 1
    rb_start: int = 0
    rb_count: int = 1
    slot: int = 0
    l0: int = 0
    l1: int = 2
    n_id: int = 0
    win_late: int = 63
    win_early: int = 0
    threshold: int = 0
    sb_log2: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS})

    def pack(self, reserved=0):
        word = reserved & ~((1 << 87) - 1) & ((1 << 256) - 1)
        for name, low, width in FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} = {value} does not fit in {width} bits")
            word |= value << low
        return word

    @property
    def tiles(self):
        return (self.ports + 7) // 8

    @property
    def subband(self):
        return 1 << self.sb_log2

    @property
    def subbands(self):
        return -(-self.rb_count // self.subband)

    @property
    def beats(self):
        return self.ports * self.rb_count // 2


def rejections(config, tlast=1):
    reasons = []
    row = ROWS.get(config.row)
    if row is None:
        reasons.append("row")
    else:
        if config.ports != row.ports:
            reasons.append("ports")
        if config.cdm != row.cdm:
            reasons.append("cdm")
        if config.half and not row.half:
            reasons.append("half")
        if max(slot_symbols(row, config.l0, config.l1)) > 13:
            reasons.append("symbol")
        if "l1" in row.slots and config.l1 < config.l0 + 2:
            reasons.append("l1")

    if config.rb_count == 0 or config.rb_count > 64:
        reasons.append("rb_count")
    if config.half:
        last = config.rb_start + 2 * config.rb_count - 2
    else:
        last = config.rb_start + config.rb_count - 1
    if last > 274:
        reasons.append("last_rb")
    if config.slot > 159:
        reasons.append("slot")
    if config.sb_log2 == 7:
        reasons.append("sb_log2")
    elif config.subbands > 16:
        reasons.append("subbands")
    if not tlast:
        reasons.append("tlast")
    return reasons


# gold sequence

GOLD_OFFSET = 1600
MASK31 = (1 << 31) - 1
X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)


def _advance(state, taps, count):
    # bit k of the state is x(n + k); up to 28 new bits per step keep every tap inside the state
    while count:
        step = min(count, 28)
        new = 0
        for tap in taps:
            new ^= state >> tap
        new &= (1 << step) - 1
        state = (state >> step) | (new << (31 - step))
        count -= step
    return state


X1_AT_OFFSET = _advance(1, X1_TAPS, GOLD_OFFSET)
X2_COLUMNS = [_advance(1 << bit, X2_TAPS, GOLD_OFFSET) for bit in range(31)]


def gold_sequence(c_init, length):
    x2 = 0
    for bit in range(31):
        if (c_init >> bit) & 1:
            x2 ^= X2_COLUMNS[bit]
    x1 = X1_AT_OFFSET

    bits = []
    while len(bits) < length:
        chunk = x1 ^ x2
        bits.extend((chunk >> k) & 1 for k in range(28))
        x1 = _advance(x1, X1_TAPS, 28)
        x2 = _advance(x2, X2_TAPS, 28)
    return bits[:length]


def c_init(slot, symbol, n_id):
    return ((1 << 10) * (14 * slot + symbol + 1) * (2 * n_id + 1) + n_id) % (1 << 31)


def descramble(sample, bit_i, bit_q):
    sign_i = 1 - 2 * bit_i
    sign_q = 1 - 2 * bit_q
    real = sat(rnd(sample[0] * sign_i + sample[1] * sign_q, 1), "descramble")
    imag = sat(rnd(sample[1] * sign_i - sample[0] * sign_q, 1), "descramble")
    return (real, imag)


# re position and bank map

def bank(member, ordinal):
    return (member + ordinal) % 8


def store_address(ordinal, tiles, tile):
    return ordinal * tiles + tile


def re_position(config, index):
    ordinal, offset = divmod(index, config.ports)
    tile, member = divmod(offset, 8)
    return ordinal, tile, member


def cdm_place(row, tile, member):
    group = tile * (8 // row.size) + member // row.size
    offset = member % row.size
    return group, offset % 2, offset // 2


# despreading weights

WALSH = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))


def weight(index, k_prime, l_prime):
    return (-1) ** (k_prime * index) * WALSH[index // 2][l_prime]


# denoising

def butterfly(top, bottom, twiddle, site):
    product_real = rnd(bottom[0] * twiddle[0], 15) - rnd(bottom[1] * twiddle[1], 15)
    product_imag = rnd(bottom[0] * twiddle[1], 15) + rnd(bottom[1] * twiddle[0], 15)
    upper = (sat(rnd(top[0] + product_real, 1), site), sat(rnd(top[1] + product_imag, 1), site))
    lower = (sat(rnd(top[0] - product_real, 1), site), sat(rnd(top[1] - product_imag, 1), site))
    return upper, lower


def butterflies(transform):
    # issue order: stage, then block, then j
    for stage in range(6):
        if transform == "idft":
            span = 32 >> stage
        else:
            span = 1 << stage
        for block in range(32 // span):
            for j in range(span):
                if transform == "idft":
                    exponent = reverse(block, stage) * (32 >> stage)
                else:
                    exponent = j * (32 >> stage)
                top = 2 * span * block + j
                yield stage, top, top + span, exponent


def idft(samples):
    entries = list(samples)
    for _, top, bottom, exponent in butterflies("idft"):
        cosine, sine = TABLE[exponent]
        entries[top], entries[bottom] = butterfly(entries[top], entries[bottom], (cosine, sine), "idft")
    return entries


def dft(entries):
    entries = list(entries)
    for _, top, bottom, exponent in butterflies("dft"):
        cosine, sine = TABLE[exponent]
        entries[top], entries[bottom] = butterfly(entries[top], entries[bottom], (cosine, -sine), "dft")
    return entries


def tap_power(tap):
    return rnd(tap[0] * tap[0], 15) + rnd(tap[1] * tap[1], 15)


def window(entries, win_late, win_early, threshold):
    kept = []
    for index, tap in enumerate(entries):
        delay = reverse(index, 6)
        if delay <= win_late or delay >= 64 - win_early:
            tap = (sat(64 * tap[0], "window"), sat(64 * tap[1], "window"))
            if tap_power(tap) < threshold:
                tap = (0, 0)
        else:
            tap = (0, 0)
        kept.append(tap)
    return kept


def denoise(samples, win_late, win_early, threshold):
    return dft(window(idft(samples), win_late, win_early, threshold))


# smoothing and result words

def reciprocal(count):
    return ((1 << 18) + count // 2) // count


def smooth(samples, count, subband):
    averages = []
    for start in range(0, count, subband):
        members = samples[start:min(start + subband, count)]
        factor = reciprocal(len(members))
        real = sat(rnd(sum(sample[0] for sample in members) * factor, 18), "smooth")
        imag = sat(rnd(sum(sample[1] for sample in members) * factor, 18), "smooth")
        averages.append((real, imag))
    return averages


def result_words(averages):
    padded = averages + [(0, 0)] * (16 - len(averages))
    words = []
    for half in range(2):
        words.append(sum(pack_sample(padded[8 * half + i]) << (32 * i) for i in range(8)))
    return words


# occasion

ZERO_WORD = ((0, 0),) * 4


class Occasion:
    def __init__(self, config, store):
        self.config = config
        self.row = ROWS[config.row]
        self.store = store
        self.config_index = None
        self.received = 0
        self.truncated = False

        start = (2 if config.half else 4) * config.rb_start
        self.first_bit = start
        length = start + 4 * config.rb_count
        self.sequences = []
        for symbol in slot_symbols(self.row, config.l0, config.l1):
            self.sequences.append(gold_sequence(c_init(config.slot, symbol, config.n_id), length))

    def ingest(self, data):
        for half in range(2):
            index = 2 * self.received + half
            word = unpack_re(data >> (128 * half))
            ordinal, tile, member = re_position(self.config, index)
            group, k_prime, l_prime = cdm_place(self.row, tile, member)
            slot = (group // self.row.groups) * (self.row.size // 2) + l_prime
            position = self.first_bit + 4 * ordinal + 2 * k_prime
            sequence = self.sequences[slot]
            word = tuple(descramble(sample, sequence[position], sequence[position + 1]) for sample in word)
            self.store[bank(member, ordinal)][store_address(ordinal, self.config.tiles, tile)] = word
        self.received += 1

    def despread(self):
        size = self.row.size
        bits = size.bit_length() - 1
        for ordinal in range(self.config.rb_count):
            for tile in range(self.config.tiles):
                members = min(8, self.config.ports - 8 * tile)
                address = store_address(ordinal, self.config.tiles, tile)
                words = [self.store[bank(member, ordinal)][address] for member in range(members)]
                for base in range(0, members, size):
                    for index in range(size):
                        estimate = []
                        for antenna in range(4):
                            parts = []
                            for part in range(2):
                                total = 0
                                for offset in range(size):
                                    k_prime, l_prime = offset % 2, offset // 2
                                    total += weight(index, k_prime, l_prime) * words[base + offset][antenna][part]
                                parts.append(sat(rnd(total, bits), "despread"))
                            estimate.append(tuple(parts))
                        self.store[bank(base + index, ordinal)][address] = tuple(estimate)

    def pair_samples(self, port, antenna):
        tile, member = divmod(port, 8)
        samples = []
        for ordinal in range(64):
            if ordinal < self.config.rb_count:
                word = self.store[bank(member, ordinal)][store_address(ordinal, self.config.tiles, tile)]
                samples.append(word[antenna])
            else:
                samples.append((0, 0))
        return samples

    def results(self):
        config = self.config
        words = {}
        for port in range(config.ports):
            for antenna in range(4):
                samples = self.pair_samples(port, antenna)
                denoised = denoise(samples, config.win_late, config.win_early, config.threshold)
                averages = smooth(denoised, config.rb_count, config.subband)
                for half, word in enumerate(result_words(averages)):
                    words[8 * port + 2 * antenna + half] = word
        return words


@dataclass
class OccasionResult:
    config_index: int
    config: Config
    words: dict
    truncated: bool


@dataclass
class StreamResult:
    occasions: list = field(default_factory=list)
    stat_error: int = 0

    @property
    def stat_done(self):
        return len(self.occasions)


class Model:
    def __init__(self):
        self.store = [[ZERO_WORD] * 256 for _ in range(8)]
        self.result_memory = [0] * 256

    def run(self, beats):
        # packet is None between packets, "occasion" inside an occasion's REs and
        # "discard" inside a packet that is dropped up to its tlast
        outcome = StreamResult()
        shadow = None
        packet = None
        occasion = None

        for index, (tuser, tlast, data) in enumerate(beats):
            if tuser:
                config = Config.unpack(data)
                if rejections(config, tlast):
                    outcome.stat_error += 1
                    shadow = None
                else:
                    shadow = (index, config)
                continue

            if packet == "discard":
                if tlast:
                    packet = None
                continue

            if packet is None:
                if shadow is None:
                    if not tlast:
                        packet = "discard"
                    continue
                occasion = Occasion(shadow[1], self.store)
                occasion.config_index = shadow[0]
                shadow = None
                packet = "occasion"

            occasion.ingest(data)
            complete = occasion.received == occasion.config.beats
            if complete and not tlast:
                outcome.stat_error += 1
                packet = "discard"
            elif complete:
                packet = None
            elif tlast:
                outcome.stat_error += 1
                occasion.truncated = True
                packet = None
            else:
                continue

            occasion.despread()
            words = occasion.results()
            for address, word in words.items():
                self.result_memory[address] = word
            outcome.occasions.append(OccasionResult(occasion.config_index, occasion.config, words, occasion.truncated))
            occasion = None

        return outcome


def run(beats):
    return Model().run(beats)
