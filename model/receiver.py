# =============================================================================
# receiver.py : receive-side model that reads the lane streams back
# =============================================================================

from orust_model import (
    KIND_FLIT, KIND_TS1, KIND_TS2, KIND_EIEOS, KIND_EIOS, KIND_SKP,
    KIND_SKP_END, WORD_EIEOS0, WORD_SKP, WORD_SKP_END, Scrambler, classify, destripe,
    fec_decode, physical_lane, store_words,
)
from link_stream import BIT_VALID, BIT_IDLE, BIT_SYNC, IDLE_CLOSE, IDLE_LOST


KIND_STRAY = 7


class StreamError(Exception):
    pass


# -----------------------------------------------------------------------------
# One lane
# -----------------------------------------------------------------------------

def idle_losses(cycles):
    """PIPE cycles whose words a lane loses to electrical idle that the bench does not hold.

    Such idle closes the gate once it lasts IDLE_CLOSE cycles, and the words
    from IDLE_LOST cycles after its rise until it falls are lost.
    """
    lost = set()
    rise = None
    for position, cycle in enumerate(cycles + [0]):
        idle = cycle >> BIT_IDLE & 1 and not cycle >> BIT_SYNC & 1
        if idle and rise is None:
            rise = position
        elif not idle and rise is not None:
            if position - rise >= IDLE_CLOSE:
                lost.update(range(rise + IDLE_LOST, position))
            rise = None
    return lost


def lane_segments(cycles):
    """Valid PIPE words of one lane between electrical idle periods, each marked kept or lost."""
    lost = idle_losses(cycles)
    segments = []
    pieces = []
    for position, cycle in enumerate(cycles):
        if cycle >> BIT_IDLE & 1 and cycle >> BIT_SYNC & 1:
            segments.append(pieces)
            pieces = []
        elif cycle >> BIT_VALID & 1:
            data = cycle & ((1 << 64) - 1)
            pieces.append((position not in lost, [(data >> i) & 1 for i in range(64)]))
    return segments


def segment_runs(pieces, length):
    """Bit streams of the first length bits of a segment, split where words were lost.

    The gate closing clears the lock, so the lane aligns afresh after a loss.
    """
    runs = [[]]
    for kept, bits in pieces:
        taken = bits[:max(0, length)]
        length -= len(bits)
        if kept:
            runs[-1].extend(taken)
        elif runs[-1]:
            runs.append([])
    return [bits for bits in runs if bits]


def align(bits):
    """Aligned words from the first EIEOS on, moving to any EIEOS off the word grid."""
    text = "".join(map(str, bits))
    found = []
    position = text.find("0" * 64 + "1")
    while position >= 0:
        found.append(position)
        position = text.find("0" * 64 + "1", position + 1)
    if not found:
        raise StreamError("no EIEOS")

    words = []
    start = found[0]
    while start + 64 <= len(bits):
        moved = [p for p in found if start < p < start + 64]
        if moved:
            start = moved[0]
            continue
        word = 0
        for i in range(64):
            word |= bits[start + i] << i
        words.append(word)
        start += 64
    return words


def chunk_end(words, start, chunk_words):
    """End of the chunk from start, cut short by a SKP word or EIEOS word 0 inside it."""
    end = min(start + chunk_words, len(words))
    for n in range(start + 1, end):
        if words[n] in (WORD_SKP, WORD_EIEOS0):
            return n
    return end


def tag_words(words, logical_lane, chunk_words, passing=0):
    """Kind, first and descrambled data of each word, up to the last EIOS."""
    scrambler = Scrambler(logical_lane)
    tagged = []
    n = 0
    while n < len(words):
        raw = words[n]
        kind = classify(raw)
        if kind == KIND_EIEOS:
            tagged += [(KIND_EIEOS, 1, raw), (KIND_EIEOS, 0, words[n + 1])]
            scrambler.reseed()
            n += 2
        elif kind in (KIND_TS1, KIND_TS2):
            first = raw ^ (scrambler.mask() & ~0xFFFFFFFF)
            second = words[n + 1] ^ scrambler.mask()
            tagged += [(kind, 1, first), (kind, 0, second)]
            n += 2
        elif kind == KIND_EIOS:
            tagged.append((KIND_EIOS, 1, raw))
            if passing == 0:
                break
            passing -= 1
            n += 2
        elif kind == KIND_SKP:
            tagged.append((KIND_SKP, 1, raw))
            n += 1
            while words[n] == WORD_SKP:
                tagged.append((KIND_SKP, 0, words[n]))
                n += 1
            if words[n] == WORD_SKP_END:
                tagged.append((KIND_SKP_END, 0, words[n]))
                n += 1
            else:
                end = chunk_end(words, n, chunk_words)
                tagged += [(KIND_STRAY, 0, word) for word in words[n:end]]
                n = end
        else:
            # a run can end inside a chunk
            end = chunk_end(words, n, chunk_words)
            for k in range(end - n):
                tagged.append((KIND_FLIT, int(k == 0), words[n + k] ^ scrambler.mask()))
            n = end
    return tagged


def tag_runs(runs, logical_lane, chunk_words, passing=0):
    """Tags of every run of a segment, up to the last EIOS."""
    tagged = []
    for bits in runs:
        run_tags = tag_words(align(bits), logical_lane, chunk_words, passing)
        tagged += run_tags
        eios_count = sum(1 for t in run_tags if t[0] == KIND_EIOS)
        if eios_count > passing:
            break
        passing -= eios_count
    return tagged


# -----------------------------------------------------------------------------
# Link
# -----------------------------------------------------------------------------

def check_streams(link):
    """Reads every segment back and compares it with the expected results."""
    per_lane = [lane_segments(link.cycles[phys]) for phys in range(4)]
    for phys in range(4):
        for segment, sent in enumerate(link.segment_bits):
            per_lane[phys][segment] = segment_runs(per_lane[phys][segment], sent[phys])
    flits = iter(link.flits)
    training = iter(link.training_sets)

    for segment, (width, reverse) in enumerate(link.segment_configs):
        chunk_words = 32 // width
        lanes = []
        for logical in range(width):
            runs = per_lane[physical_lane(logical, reverse)][segment]
            tagged = tag_runs(runs, logical, chunk_words, link.segment_passing[segment])
            lanes.append([t for t in tagged if t[0] not in (KIND_SKP, KIND_SKP_END, KIND_STRAY)])

        length = len(lanes[0])
        for logical in range(width):
            kinds = [(t[0], t[1]) for t in lanes[logical]]
            if len(kinds) != length or kinds != [(t[0], t[1]) for t in lanes[0]]:
                raise StreamError("segment %d: lanes carry different blocks" % segment)

        n = 0
        while n < length:
            kind = lanes[0][n][0]
            if kind == KIND_FLIT:
                expected = next(flits)

                # a chunk cut short, with an ordered set where its next word must stand
                framed = 1
                while (framed < chunk_words and n + framed < length
                       and lanes[0][n + framed][:2] == (KIND_FLIT, 0)):
                    framed += 1
                if (framed < chunk_words) != expected.discarded:
                    raise StreamError("flit %d is framed wrongly" % expected.index)
                if expected.discarded:
                    n += framed
                    continue

                chunks = [[lanes[l][n + k][2] for k in range(chunk_words)] for l in range(width)]
                decoded = fec_decode(destripe(chunks, width))
                if store_words(decoded.data) != store_words(expected.decoded.data):
                    raise StreamError("flit %d reads back wrong" % expected.index)
                n += chunk_words
            elif kind in (KIND_TS1, KIND_TS2):
                record = next(training)
                if record.kind != kind:
                    raise StreamError("training set %d has the wrong kind" % kind)
                for logical in range(width):
                    fields = lanes[logical][n][2] >> 32
                    if fields >> 8 & 0xFF != logical:
                        raise StreamError("TS lane number reads back wrong")
                n += 2
            else:
                n += 1

    if next(flits, None) is not None:
        raise StreamError("flits left over")
