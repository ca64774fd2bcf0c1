# =============================================================================
# orust_model.py : reference model of the Orust-PCS lane stream
# =============================================================================

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

MASK64        = (1 << 64) - 1
LFSR_MASK     = (1 << 23) - 1
LFSR_TAPS     = 0x210125
LANE_SEEDS    = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB)

CRC_POLY      = 0x42F0E1EBA9EA3693
GF_POLY       = 0x11D

FLIT_BYTES    = 256
CRC_FIRST     = 242
CHECK_FIRST   = 250

KIND_FLIT     = 0
KIND_TS1      = 1
KIND_TS2      = 2
KIND_EIEOS    = 3
KIND_EIOS     = 4
KIND_SKP      = 5
KIND_SKP_END  = 6

WORD_EIEOS0   = 0x0000000000000000
WORD_EIEOS1   = 0xFFFFFFFFFFFFFFFF
WORD_EIOS     = 0x6666666666666666
WORD_SKP      = 0xAAAAAAAAAAAAAAAA
WORD_SKP_END  = 0x00000000E1E1E1E1
TS1_ID        = 0x1E1E1E1E
TS2_ID        = 0x2D2D2D2D


# -----------------------------------------------------------------------------
# Scrambler
# -----------------------------------------------------------------------------

class Scrambler:
    """Galois LFSR of one lane, advanced one stream bit at a time."""

    def __init__(self, logical_lane):
        self.logical_lane = logical_lane
        self.state = LANE_SEEDS[logical_lane]

    def reseed(self):
        self.state = LANE_SEEDS[self.logical_lane]

    def mask(self, nbits=64):
        value = 0
        state = self.state
        for i in range(nbits):
            bit = (state >> 22) & 1
            value |= bit << i
            state = (state << 1) & LFSR_MASK
            if bit:
                state ^= LFSR_TAPS
        self.state = state
        return value


# -----------------------------------------------------------------------------
# CRC-64
# -----------------------------------------------------------------------------

def _crc_table():
    table = []
    for byte in range(256):
        reg = byte << 56
        for _ in range(8):
            feedback = reg >> 63
            reg = (reg << 1) & MASK64
            if feedback:
                reg ^= CRC_POLY
        table.append(reg)
    return table


CRC_TABLE = _crc_table()


def crc64(message):
    reg = 0
    for byte in message:
        reg = ((reg << 8) & MASK64) ^ CRC_TABLE[(reg >> 56) ^ byte]
    return reg


def flit_crc(flit):
    return crc64(bytes(flit[:CRC_FIRST]) + bytes(FLIT_BYTES - CRC_FIRST))


# -----------------------------------------------------------------------------
# GF(2^8) and the three-way FEC
# -----------------------------------------------------------------------------

GF_EXP = [0] * 510
GF_LOG = [0] * 256

_x = 1
for _i in range(255):
    GF_EXP[_i] = _x
    GF_LOG[_x] = _i
    _x <<= 1
    if _x & 0x100:
        _x ^= GF_POLY
for _i in range(255, 510):
    GF_EXP[_i] = GF_EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


def codeword_length(codeword):
    return len(range(codeword, FLIT_BYTES, 3))


def syndromes(flit, codeword):
    s0 = 0
    s1 = 0
    for k, b in enumerate(range(codeword, FLIT_BYTES, 3)):
        s0 ^= flit[b]
        s1 ^= gf_mul(GF_EXP[k], flit[b])
    return s0, s1


def fec_encode(flit):
    for codeword in range(3):
        p, q = [b for b in range(CHECK_FIRST, FLIT_BYTES) if b % 3 == codeword]
        flit[p] = 0
        flit[q] = 0
        s0, s1 = syndromes(flit, codeword)
        alpha_p = GF_EXP[p // 3]
        alpha_q = GF_EXP[q // 3]
        x = gf_div(s1 ^ gf_mul(alpha_q, s0), alpha_p ^ alpha_q)
        flit[p] = x
        flit[q] = s0 ^ x


class Decoded:
    """Receiver result for one flit."""

    def __init__(self, data, corrected, failed, crc_error, fixed_bytes):
        self.data = data
        self.corrected = corrected
        self.failed = failed
        self.crc_error = crc_error
        self.fixed_bytes = fixed_bytes

    @property
    def fec_error(self):
        return self.failed > 0


def fec_decode(received):
    flit = bytearray(received)
    corrected = 0
    failed = 0
    fixed_bytes = []

    for codeword in range(3):
        s0, s1 = syndromes(received, codeword)
        if s0 == 0 and s1 == 0:
            continue
        if s0 and s1:
            k = (GF_LOG[s1] - GF_LOG[s0]) % 255
            if k < codeword_length(codeword):
                flit[3 * k + codeword] ^= s0
                fixed_bytes.append(3 * k + codeword)
                corrected += 1
                continue
        failed += 1

    crc_error = flit_crc(flit) != int.from_bytes(flit[CRC_FIRST:CHECK_FIRST], "big")
    return Decoded(bytes(flit), corrected, failed, crc_error, fixed_bytes)


# -----------------------------------------------------------------------------
# Flits
# -----------------------------------------------------------------------------

def build_flit(index, rng, bad_crc=False, shape=None):
    flit = bytearray(rng.getrandbits(8) for _ in range(FLIT_BYTES))
    flit[0:4] = index.to_bytes(4, "little")
    if shape:
        shape(flit)
    crc = flit_crc(flit)
    if bad_crc:
        crc ^= 1 << rng.randrange(64)
    flit[CRC_FIRST:CHECK_FIRST] = crc.to_bytes(8, "big")
    fec_encode(flit)
    return flit


def inject_single(flit, rng, codeword, low_limit=4):
    """One symbol error in a codeword, never in the index bytes."""
    positions = [b for b in range(codeword, FLIT_BYTES, 3) if b >= low_limit]
    position = rng.choice(positions)
    flit[position] ^= rng.randrange(1, 256)
    return position


def inject_uncorrectable(flit, rng, codeword, low_limit=4):
    """Two symbol errors that the decoder must flag, not miscorrect."""
    positions = [b for b in range(codeword, FLIT_BYTES, 3) if b >= low_limit]
    while True:
        first, second = rng.sample(positions, 2)
        trial = bytearray(flit)
        trial[first] ^= rng.randrange(1, 256)
        trial[second] ^= rng.randrange(1, 256)
        s0, s1 = syndromes(trial, codeword)
        if s0 == 0 or s1 == 0:
            break
        k = (GF_LOG[s1] - GF_LOG[s0]) % 255
        if k >= codeword_length(codeword):
            break
    flit[:] = trial


def inject_miscorrection(flit, rng, codeword, low_limit=4):
    """Two symbol errors that decode as one wrong correction."""
    positions = [b for b in range(codeword, FLIT_BYTES, 3) if b >= low_limit]
    while True:
        first, second = rng.sample(positions, 2)
        trial = bytearray(flit)
        trial[first] ^= rng.randrange(1, 256)
        trial[second] ^= rng.randrange(1, 256)
        s0, s1 = syndromes(trial, codeword)
        if s0 == 0 or s1 == 0:
            continue
        k = (GF_LOG[s1] - GF_LOG[s0]) % 255
        if k < codeword_length(codeword) and 3 * k + codeword >= low_limit:
            break
    flit[:] = trial


def store_words(flit):
    return [int.from_bytes(flit[32 * w:32 * w + 32], "little") for w in range(8)]


# -----------------------------------------------------------------------------
# Striping
# -----------------------------------------------------------------------------

def stripe(flit, width):
    """Chunk words of each logical lane for one flit."""
    chunks = []
    for lane in range(width):
        data = bytes(flit[lane::width])
        chunks.append([int.from_bytes(data[8 * n:8 * n + 8], "little")
                       for n in range(len(data) // 8)])
    return chunks


def destripe(chunks, width):
    flit = bytearray(FLIT_BYTES)
    for lane in range(width):
        data = b"".join(word.to_bytes(8, "little") for word in chunks[lane])
        flit[lane::width] = data
    return flit


def physical_lane(logical, reverse):
    return 3 - logical if reverse else logical


# -----------------------------------------------------------------------------
# Ordered-set classification
# -----------------------------------------------------------------------------

def classify(raw):
    if raw == WORD_EIEOS0:
        return KIND_EIEOS
    if raw & 0xFFFFFFFF == TS1_ID:
        return KIND_TS1
    if raw & 0xFFFFFFFF == TS2_ID:
        return KIND_TS2
    if raw == WORD_EIOS:
        return KIND_EIOS
    if raw == WORD_SKP:
        return KIND_SKP
    return KIND_FLIT


# -----------------------------------------------------------------------------
# Training state
# -----------------------------------------------------------------------------

class Training:
    """Equalization phase and presets as seen on trn_*."""

    def __init__(self):
        self.phase = 0
        self.preset = 0
        self.last_phase = None

    def ts1(self, phases, presets, enable):
        update = False
        if enable:
            value = 0
            for lane, preset in enumerate(presets):
                value |= (preset & 0xF) << (4 * lane)
            update = value != self.preset
            self.preset = value
            phase = phases[0]
            if phase == self.last_phase and phase != self.phase:
                self.phase = phase
            self.last_phase = phase
        return update
