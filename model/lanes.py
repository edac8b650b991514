"""Lane striping, metaframes, scrambler, CRC-32C, PRBS31 and gearbox halves."""

import rs544

LANES = 5
LANE_WORD_BITS = 32
LANE_WORD_MASK = 0xFFFFFFFF
METAFRAME_WORDS = 2048
PAYLOAD_START = 6
PAIRS_PER_METAFRAME = 30
PAIR_DATA_WORDS = rs544.PAIR_INPUT_WORDS
PAIR_OUTPUT_WORDS = rs544.PAIR_OUTPUT_WORDS
PAYLOAD_WORDS = PAIRS_PER_METAFRAME * PAIR_OUTPUT_WORDS
DATA_WORDS = PAIRS_PER_METAFRAME * PAIR_DATA_WORDS
DIAGNOSTIC_WORD = PAYLOAD_START + PAYLOAD_WORDS

# Control words
SYNC_WORD = 0x78F678F678F678F6
STATE_TAG = 0b001010
SKIP_WORD_DATA = 0x1E1E1E1E1E1E1E1E
SKIP_WORD_IDLE = 0xE1E1E1E1E1E1E1E1
DIAGNOSTIC_TAG = 0b011001
DIAGNOSTIC_STATUS = 0b11

# Scrambler x^58 + x^39 + 1
SCRAMBLER_BITS = 58
SCRAMBLER_MASK = (1 << SCRAMBLER_BITS) - 1
SCRAMBLER_SEED = 0x3FFFFFFFFFFFF00
FIRST_SCRAMBLED_WORD = 4

# CRC-32C and PRBS31
CRC32C_POLYNOMIAL = 0x1EDC6F41
PRBS_BITS = 31
PRBS_SEED = (1 << PRBS_BITS) - 1


def lane_seed(lane):
    return SCRAMBLER_SEED + lane + 1


def scramble_word(word, state):
    """Additive scrambling of one lane word, most significant bit first; returns (word, state)."""
    result = 0
    for position in range(LANE_WORD_BITS - 1, -1, -1):
        bit = ((state >> 57) ^ (state >> 38)) & 1
        state = ((state << 1) | bit) & SCRAMBLER_MASK
        result |= (((word >> position) & 1) ^ bit) << position
    return result, state


def crc32c(words, bits=LANE_WORD_BITS):
    """CRC-32C 0x1EDC6F41, start 0xFFFFFFFF, most significant bit first, no reflection, inverted."""
    state = 0xFFFFFFFF
    for word in words:
        for position in range(bits - 1, -1, -1):
            feedback = ((state >> 31) ^ (word >> position)) & 1
            state = (state << 1) & 0xFFFFFFFF
            if feedback:
                state ^= CRC32C_POLYNOMIAL
    return state ^ 0xFFFFFFFF


def prbs31_words(count, state=PRBS_SEED):
    """Training words, first generated bit in word bit 31; returns (words, state)."""
    words = []
    for _ in range(count):
        word = 0
        for _ in range(LANE_WORD_BITS):
            bit = ((state >> 30) ^ (state >> 27)) & 1
            state = ((state << 1) | bit) & PRBS_SEED
            word = (word << 1) | bit
        words.append(word)
    return words, state


def gearbox_halves(word):
    return (word >> 16) & 0xFFFF, word & 0xFFFF


def gearbox_stream(rows):
    """lane_data values, two clk_lane cycles per row of five lane words (lane l in row bits 32l+31:32l)."""
    stream = []
    for row in rows:
        for shift in (16, 0):
            value = 0
            for lane in range(LANES):
                value |= ((row >> (LANE_WORD_BITS * lane + shift)) & 0xFFFF) << (16 * lane)
            stream.append(value)
    return stream


def stripe(word):
    return [(word >> (LANE_WORD_BITS * lane)) & LANE_WORD_MASK for lane in range(LANES)]


def destripe(lane_words):
    word = 0
    for lane, lane_word in enumerate(lane_words):
        word |= (lane_word & LANE_WORD_MASK) << (LANE_WORD_BITS * lane)
    return word


def encode_metaframe_payload(data_words):
    """2040 encoder output words from the 1920 data words (128 frame slots) of a metaframe."""
    if len(data_words) != DATA_WORDS:
        raise ValueError("a metaframe takes %d data words" % DATA_WORDS)
    payload = []
    for pair in range(PAIRS_PER_METAFRAME):
        payload += rs544.encode_pair(data_words[PAIR_DATA_WORDS * pair:PAIR_DATA_WORDS * (pair + 1)])
    return payload


def control_halves(value):
    return [(value >> LANE_WORD_BITS) & LANE_WORD_MASK, value & LANE_WORD_MASK]


def lane_metaframe(lane_payload, state):
    """One lane's 2048 words as sent, and the scrambler state after them.

    lane_payload holds the lane's 2040 payload words, or None for an idle metaframe.
    """
    idle = lane_payload is None
    if idle:
        lane_payload = [0] * PAYLOAD_WORDS
    diagnostic = (DIAGNOSTIC_TAG << 58) | (DIAGNOSTIC_STATUS << 32)

    plain = control_halves(SYNC_WORD)
    plain += control_halves(STATE_TAG << 58)
    plain += control_halves(SKIP_WORD_IDLE if idle else SKIP_WORD_DATA)
    plain += list(lane_payload)
    plain += control_halves(diagnostic)
    plain[-1] = crc32c(plain)
    plain[2:4] = control_halves((STATE_TAG << 58) | state)

    sent = plain[:FIRST_SCRAMBLED_WORD]
    for word in plain[FIRST_SCRAMBLED_WORD:]:
        scrambled, state = scramble_word(word, state)
        sent.append(scrambled)
    return sent, state


def metaframe(payload, states):
    """All lanes: payload is the 2040 encoder output words or None; returns (lane words, states)."""
    lane_words = []
    next_states = []
    for lane in range(LANES):
        lane_payload = None if payload is None else [stripe(word)[lane] for word in payload]
        sent, state = lane_metaframe(lane_payload, states[lane])
        lane_words.append(sent)
        next_states.append(state)
    return lane_words, next_states


def receive_lane(sent):
    """Descramble one lane's metaframe from its own state word; returns (plain words, crc ok)."""
    state = ((sent[2] << LANE_WORD_BITS) | sent[3]) & SCRAMBLER_MASK
    plain = list(sent[:FIRST_SCRAMBLED_WORD])
    for word in sent[FIRST_SCRAMBLED_WORD:]:
        descrambled, state = scramble_word(word, state)
        plain.append(descrambled)
    checked = list(plain)
    checked[2] &= ~((1 << (SCRAMBLER_BITS - LANE_WORD_BITS)) - 1) & LANE_WORD_MASK
    checked[3] = 0
    checked[-1] = 0
    return plain, crc32c(checked) == plain[-1]
