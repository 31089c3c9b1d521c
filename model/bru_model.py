# Gianfarrow-BRU reference model

import zlib

LANES = 16
SLOTS = 4
COEFFS = 1024
POLYS = 2
MACROS = 8
AMOUNTS = 2 * COEFFS
BEATS_PER_POLY = COEFFS // LANES
BEATS = POLYS * BEATS_PER_POLY
WORDS_PER_POLY = COEFFS // 4
WORDS = POLYS * WORDS_PER_POLY
MASK = (1 << 32) - 1


# Coefficient arithmetic

def rotation_sign(j, a):
    shift = a % COEFFS
    wrapped = j < shift
    negated = a >= COEFFS
    return -1 if wrapped != negated else 1


def rotate_subtract(poly, a):
    shift = a % COEFFS
    result = []
    for j in range(COEFFS):
        x = poly[(j - shift) % COEFFS]
        y = poly[j]
        result.append((rotation_sign(j, a) * x - y) & MASK)
    return result


def decompose(value):
    v = ((value + (1 << 7)) & MASK) >> 8
    carry = 0
    digits = []
    for k in range(3):
        u = ((v >> (8 * k)) & 255) + carry
        if u >= 128:
            digits.append(u - 256)
            carry = 1
        else:
            digits.append(u)
            carry = 0
    return tuple(digits)


def update(poly, products):
    return [(x + p) & MASK for x, p in zip(poly, products)]


# Rotation word

def rotation_word(a, slot, last, reserved=0):
    return (a & 0x7FF) | ((slot & 3) << 11) | ((1 if last else 0) << 13) | ((reserved & 3) << 14)


def decode_rotation_word(word):
    return {
        "amount": word & 0x7FF,
        "slot": (word >> 11) & 3,
        "last": (word >> 13) & 1,
        "reserved": (word >> 14) & 3,
    }


# Load and unload words

def pack_words(acc):
    words = []
    for p in range(POLYS):
        for w in range(WORDS_PER_POLY):
            word = 0
            for i in range(4):
                word |= (acc[p][4 * w + i] & MASK) << (32 * i)
            words.append(word)
    return words


def unpack_words(words):
    if len(words) != WORDS:
        raise ValueError(f"a slot holds {WORDS} words, got {len(words)}")
    acc = [[0] * COEFFS for _ in range(POLYS)]
    for n, word in enumerate(words):
        p, w = divmod(n, WORDS_PER_POLY)
        for i in range(4):
            acc[p][4 * w + i] = (word >> (32 * i)) & MASK
    return acc


def word_location(slot, p, w):
    return w % MACROS, 64 * slot + 32 * p + w // MACROS


# Digit and product beats

def digit_lane(digits):
    field = 0
    for k, d in enumerate(digits):
        field |= (d & 255) << (8 * k)
    return field


def lane_digits(field):
    digits = []
    for k in range(3):
        byte = (field >> (8 * k)) & 255
        digits.append(byte - 256 if byte >= 128 else byte)
    return tuple(digits)


def step_digit_beats(acc, a, slot):
    beats = []
    for p in range(POLYS):
        difference = rotate_subtract(acc[p], a)
        for t in range(BEATS_PER_POLY):
            data = 0
            for lane in range(LANES):
                data |= digit_lane(decompose(difference[LANES * t + lane])) << (24 * lane)
            b = BEATS_PER_POLY * p + t
            beats.append({"data": data, "slot": slot, "last": 1 if b == BEATS - 1 else 0})
    return beats


def product_beats(products, slot):
    beats = []
    for p in range(POLYS):
        for t in range(BEATS_PER_POLY):
            data = 0
            for lane in range(LANES):
                data |= (products[p][LANES * t + lane] & MASK) << (32 * lane)
            b = BEATS_PER_POLY * p + t
            beats.append({"data": data, "slot": slot, "last": 1 if b == BEATS - 1 else 0})
    return beats


def products_from_beats(beats):
    products = [[0] * COEFFS for _ in range(POLYS)]
    for b, beat in enumerate(beats):
        p, t = divmod(b, BEATS_PER_POLY)
        for lane in range(LANES):
            products[p][LANES * t + lane] = (beat["data"] >> (32 * lane)) & MASK
    return products


# Seeded test data

def xorshift32(seed):
    state = seed & MASK
    if state == 0:
        state = 0x9E3779B9
    while True:
        state ^= (state << 13) & MASK
        state ^= state >> 17
        state ^= (state << 5) & MASK
        yield state


def accumulator_from_seed(seed):
    if seed == 0:
        return [[0] * COEFFS for _ in range(POLYS)]
    source = xorshift32(seed)
    return [[next(source) for _ in range(COEFFS)] for _ in range(POLYS)]


def digit_checksums(beats):
    sums = []
    for p in range(POLYS):
        crc = 0
        for beat in beats[BEATS_PER_POLY * p:BEATS_PER_POLY * (p + 1)]:
            crc = zlib.crc32(beat["data"].to_bytes(48, "little"), crc)
        sums.append(crc)
    return sums


def word_checksum(words):
    crc = 0
    for word in words:
        crc = zlib.crc32(word.to_bytes(16, "little"), crc)
    return crc


# Block model

class Block:
    def __init__(self):
        self.acc = [None] * SLOTS
        self.outstanding = []
        self.error = 0
        self.steps = 0

    def load(self, slot, words):
        self.acc[slot] = unpack_words(words)

    def rotate(self, word):
        fields = decode_rotation_word(word)
        if fields["reserved"]:
            self.error |= 2
        slot = fields["slot"]
        beats = step_digit_beats(self.acc[slot], fields["amount"], slot)
        self.outstanding.append((slot, fields["last"]))
        return beats

    def answer(self, beats):
        slot, last = self.outstanding.pop(0)
        for b, beat in enumerate(beats):
            expected_last = 1 if b == BEATS - 1 else 0
            if beat["slot"] != slot or beat["last"] != expected_last:
                self.error |= 1
        products = products_from_beats(beats)
        self.acc[slot] = [update(self.acc[slot][p], products[p]) for p in range(POLYS)]
        self.steps = (self.steps + 1) & MASK
        if last:
            words = pack_words(self.acc[slot])
            self.acc[slot] = None
            return words
        return None
