# =============================================================================
# link_stream.py : transmit lane streams and expected receiver results
# =============================================================================

from orust_model import (
    CRC_FIRST, FLIT_BYTES, KIND_FLIT, WORD_EIEOS0, WORD_EIEOS1, WORD_EIOS,
    WORD_SKP, WORD_SKP_END, TS1_ID, TS2_ID, Scrambler, Training, classify,
    fec_decode, physical_lane, store_words, stripe,
)

# -----------------------------------------------------------------------------
# PIPE cycle word
# -----------------------------------------------------------------------------

BIT_VALID     = 64
BIT_IDLE      = 65
BIT_SYNC      = 66
BIT_END       = 67

# A one, 63 zeros and two ones, a zero run one bit short of an EIEOS
NEAR_MISS     = (0b11 << 64) | 1

# Electrical idle with no EIOS closes the gate once it has lasted IDLE_CLOSE
# PIPE cycles, one synchronizer edge and the 16-cycle fallback. Words from
# IDLE_LOST cycles after the rise are then lost, because the three input
# stages still hold them when the gate closes.
IDLE_CLOSE = 17
IDLE_LOST  = 14

STATUS_CRC       = 0
STATUS_FEC       = 1
STATUS_CORRECTED = 2
STATUS_FAILED    = 4
STATUS_OPTIONAL  = 6
STATUS_DISCARDED = 7
STATUS_TRIGGER   = 8
STATUS_SEGMENT   = 12


def pipe_cycle(data, valid=True, idle=False, sync=False, end=False):
    return (data | (int(valid) << BIT_VALID) | (int(idle) << BIT_IDLE)
            | (int(sync) << BIT_SYNC) | (int(end) << BIT_END))


class FlitRecord:

    def __init__(self, index, decoded, segment):
        self.index = index
        self.decoded = decoded
        self.segment = segment
        self.optional = False
        self.discarded = False
        self.trigger = False

    def status(self):
        decoded = self.decoded
        return ((int(decoded.crc_error) << STATUS_CRC)
                | (int(decoded.fec_error) << STATUS_FEC)
                | (decoded.corrected << STATUS_CORRECTED)
                | (decoded.failed << STATUS_FAILED)
                | (int(self.optional) << STATUS_OPTIONAL)
                | (int(self.discarded) << STATUS_DISCARDED)
                | (int(self.trigger) << STATUS_TRIGGER)
                | (self.segment << STATUS_SEGMENT))


class TrainingRecord:

    def __init__(self, kind, enable, update, phase, preset, reported=True):
        self.kind = kind
        self.enable = enable
        self.update = update
        self.phase = phase
        self.preset = preset
        self.reported = reported

    def word(self):
        return (self.kind | (int(self.enable) << 2) | (int(self.update) << 3)
                | (self.phase << 4) | (self.preset << 8))


# -----------------------------------------------------------------------------
# Link builder
# -----------------------------------------------------------------------------

class LinkBuilder:
    """Builds the four physical lane streams block by block."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = [[] for _ in range(4)]
        self.bits = [0] * 4
        self.count = [0] * 4
        self.scramblers = [Scrambler(lane) for lane in range(4)]
        self.training = Training()
        self.flits = []
        self.training_sets = []
        self.segment = 0
        self.width = 4
        self.reverse = False
        self.eq_enable = True
        self.segment_configs = []
        self.segment_bits = []
        self.segment_passing = []
        self.passing = 0
        self.sent_bits = [0] * 4

    # --- configuration

    def configure(self, width, reverse=False):
        self.width = width
        self.reverse = reverse

    def active(self):
        return [physical_lane(lane, self.reverse) for lane in range(self.width)]

    # --- bit level

    def emit_bits(self, phys, value, nbits):
        self.sent_bits[phys] += nbits
        self.bits[phys] |= value << self.count[phys]
        self.count[phys] += nbits
        while self.count[phys] >= 64:
            self.cycles[phys].append(pipe_cycle(self.bits[phys] & ((1 << 64) - 1)))
            self.bits[phys] >>= 64
            self.count[phys] -= 64

    def emit_junk(self, phys, nbits):
        while nbits > 0:
            step = min(nbits, 64)
            self.emit_bits(phys, self.rng.getrandbits(step) | (1 << (step - 1)), step)
            nbits -= step

    def pad(self, phys):
        if self.count[phys]:
            self.emit_junk(phys, 64 - self.count[phys])

    def valid_gap(self, phys, length=1):
        for _ in range(length):
            self.cycles[phys].append(pipe_cycle(self.rng.getrandbits(64), valid=False))

    def slip(self, logical, nbits):
        """Stray bits ahead of the next block, which moves the lane's word boundary."""
        self.emit_junk(physical_lane(logical, self.reverse), nbits)

    def emit(self, logical, word):
        self.emit_bits(physical_lane(logical, self.reverse), word, 64)

    # --- segments

    def start(self, skews, offsets):
        """Junk ahead of the first block: whole words of skew and a bit offset."""
        for logical in range(self.width):
            phys = physical_lane(logical, self.reverse)
            self.emit_junk(phys, 64 * skews[logical] + offsets[logical])

    def balance(self):
        active = self.active()
        length = max(len(self.cycles[phys]) for phys in active)
        for phys in range(4):
            if phys not in active:
                while len(self.cycles[phys]) < length:
                    self.cycles[phys].append(pipe_cycle(self.rng.getrandbits(64)))

    def idle(self, settle, end=False, early=0, zero_tail=False):
        """Electrical idle, held until the bench releases it.

        early raises pipe_rx_elec_idle over the last valid cycles, and
        zero_tail makes the last settle word zero.
        """
        self.segment_configs.append((self.width, self.reverse))
        self.segment_bits.append(list(self.sent_bits))
        self.segment_passing.append(self.passing)
        for logical in range(self.width):
            phys = physical_lane(logical, self.reverse)
            self.pad(phys)
            for n in range(settle[logical]):
                last = zero_tail and n == settle[logical] - 1
                self.cycles[phys].append(pipe_cycle(0 if last else self.rng.getrandbits(64)))
            for back in range(1, early + 1):
                self.cycles[phys][-back] |= 1 << BIT_IDLE
        self.balance()
        self.sent_bits = [0] * 4
        self.passing = 0
        for phys in range(4):
            self.cycles[phys].append(pipe_cycle(0, valid=False, idle=True, sync=True, end=end))

    def wake(self, junk_words, offsets, lead=None):
        """Idle exit: junk words from the settling receiver, then a new bit offset.

        With lead, the first four junk words of a lane hold one bit, at its lead position.
        """
        for logical in range(self.width):
            phys = physical_lane(logical, self.reverse)
            words = junk_words[logical]
            if lead is not None:
                for _ in range(4):
                    self.emit_bits(phys, 1 << lead[logical], 64)
                words -= 4
            self.emit_junk(phys, 64 * words + offsets[logical])

    def pause(self):
        """Valid-low cycle at which the bench holds every lane, inside one stream."""
        for phys in range(4):
            self.cycles[phys].append(pipe_cycle(0, valid=False, sync=True))

    # --- blocks

    def eieos(self, pause=()):
        """Physical lanes in pause get a valid-low cycle ahead of the PIPE cycle that starts word 1."""
        for logical in range(self.width):
            phys = physical_lane(logical, self.reverse)
            self.emit(logical, WORD_EIEOS0)
            if phys in pause:
                self.valid_gap(phys)
            self.emit(logical, WORD_EIEOS1)
            self.scramblers[logical].reseed()

    def skp(self, counts=None, broken=None):
        """A broken lane ends its set with a stray word and a chunk of junk."""
        for logical in range(self.width):
            count = 2 if counts is None else counts[logical]
            for _ in range(count):
                self.emit(logical, WORD_SKP)
            if logical == broken:
                for _ in range(32 // self.width):
                    self.emit(logical, self.rng.getrandbits(64))
            else:
                self.emit(logical, WORD_SKP_END)

    def eios(self, passing=False):
        """A passing EIOS is followed by more blocks instead of electrical idle."""
        for logical in range(self.width):
            self.emit(logical, WORD_EIOS)
            self.emit(logical, WORD_EIOS)
        if passing:
            self.passing += 1

    def ts(self, kind, phase=0, presets=None, link=0x5A, reported=True):
        """reported=False for a set sent where the receiver must not read it."""
        identifier = TS1_ID if kind == 1 else TS2_ID
        phases = []
        lane_presets = []
        for logical in range(self.width):
            preset = 0 if presets is None else presets[logical]
            fields = [link, logical, phase & 3, preset & 0xF]
            fields += [self.rng.getrandbits(8) for _ in range(8)]
            word0 = identifier | int.from_bytes(bytes(fields[0:4]), "little") << 32
            word1 = int.from_bytes(bytes(fields[4:12]), "little")
            scrambler = self.scramblers[logical]
            self.emit(logical, word0 ^ (scrambler.mask() & ~0xFFFFFFFF))
            self.emit(logical, word1 ^ scrambler.mask())
            phases.append(phase & 3)
            lane_presets.append(preset & 0xF)

        update = False
        if kind == 1 and reported:
            update = self.training.ts1(phases, lane_presets, self.eq_enable)
        self.training_sets.append(TrainingRecord(
            kind, self.eq_enable, update, self.training.phase, self.training.preset, reported))

    def plant_near_misses(self, flit, covered):
        """Payload bytes that put near-miss zero runs on each lane's wire.

        A run at PIPE offset k reads as an EIEOS to an aligner that misses
        the tail bit at k or the head bit at k + 1. Runs go to the offsets
        still missing from covered, one set per physical lane.
        """
        width = self.width
        chunk_bytes = FLIT_BYTES // width
        for logical in range(width):
            phys = physical_lane(logical, self.reverse)
            scrambler = Scrambler(logical)
            scrambler.state = self.scramblers[logical].state
            mask = 0
            for n in range(chunk_bytes // 8):
                mask |= scrambler.mask() << (64 * n)
            wire = int.from_bytes(bytes(flit[logical::width]), "little") ^ mask

            # payload only: past chunk word 0 and ahead of the CRC
            limit = 8 * ((CRC_FIRST - 1 - logical) // width + 1)
            position = 64
            start_bit = self.count[phys]
            while len(covered[phys]) < 64:
                missing = [k for k in range(64) if k not in covered[phys]]
                start = position + min((k - start_bit - position) % 64 for k in missing)
                if start + 66 > limit:
                    break
                wire = (wire & ~(((1 << 66) - 1) << start)) | (NEAR_MISS << start)
                covered[phys].add((start_bit + start) % 64)
                position = start + 67
            flit[logical::width] = (wire ^ mask).to_bytes(chunk_bytes, "little")

    def flit(self, transmitted, index, squelch=None, misread=False):
        """Stripes and scrambles one flit; False when a chunk would read as an ordered set.

        With misread, a chunk may start with a word that reads as an ordered
        set, and the flit is sent all the same. With squelch, pipe_rx_elec_idle rises on the active lanes with no
        EIOS, so that each lane loses its chunk from word squelch on. It
        falls where the next block starts, and the receiver must discard
        the flit.
        """
        chunks = stripe(transmitted, self.width)
        saved = [s.state for s in self.scramblers]
        raw = []
        for logical in range(self.width):
            scrambler = self.scramblers[logical]
            words = [word ^ scrambler.mask() for word in chunks[logical]]
            if classify(words[0]) != KIND_FLIT and not misread:
                for lane, state in enumerate(saved):
                    self.scramblers[lane].state = state
                return False
            raw.append(words)

        for logical in range(self.width):
            phys = physical_lane(logical, self.reverse)
            start = len(self.cycles[phys]) + int(self.count[phys] > 0)
            for word in raw[logical]:
                self.emit(logical, word)
            if squelch is not None:
                # idle rises IDLE_LOST cycles ahead of the cycle that completes chunk word squelch
                rise = start + squelch - IDLE_LOST
                fall = len(self.cycles[phys])
                # one cycle more than the fallback needs, for a synchronizer that takes the rise late
                if fall - rise <= IDLE_CLOSE:
                    raise ValueError("idle too short to close the gate at word %d" % squelch)
                for position in range(rise, fall):
                    self.cycles[phys][position] |= 1 << BIT_IDLE

        record = FlitRecord(index, fec_decode(transmitted), self.segment)
        record.discarded = squelch is not None
        self.flits.append(record)
        return True

    # --- output

    def finish(self):
        self.eios()
        self.idle([2] * self.width, end=True)

    def stimulus_lines(self, phys):
        return ["%017x" % cycle for cycle in self.cycles[phys]]

    def flit_lines(self):
        lines = []
        for record in self.flits:
            lines += ["%064x" % word for word in store_words(record.decoded.data)]
        return lines

    def status_lines(self):
        return ["%08x" % record.status() for record in self.flits]

    def reported_sets(self):
        return [record for record in self.training_sets if record.reported]

    def training_lines(self):
        return ["%08x" % record.word() for record in self.reported_sets()]
