"""Sample frames: group rows, frame header, and the 2400-bit frame slot."""

GROUPS = 8
SAMPLE_BITS = 12
ROW_SAMPLES = 3
ROW_BITS = GROUPS * ROW_SAMPLES * SAMPLE_BITS
HEADER_BITS = 64
SLOT_BITS = 2400
SLOT_WORDS = 15
WORD_BITS = 160
FILL_UNIT = 0x5A5A5A5A
FILL_UNIT_BITS = 32
INDEX_MASK = 0xFFFF

# Group status bits
PRESENT = 0x1
MISSING = 0x2
DISCARDED = 0x4
DISABLED = 0x8


def rows_per_sample(channels):
    return (channels + ROW_SAMPLES - 1) // ROW_SAMPLES


def crc16(value, bits, state=0xFFFF):
    """CRC-16 0x1021, most significant bit first, no reflection and no final inversion."""
    for position in range(bits - 1, -1, -1):
        feedback = ((state >> 15) ^ (value >> position)) & 1
        state = (state << 1) & 0xFFFF
        if feedback:
            state ^= 0x1021
    return state


def header(index, status):
    upper = ((index & INDEX_MASK) << 32) | (status & 0xFFFFFFFF)
    return (upper << 16) | crc16(upper, 48)


def status_word(group_status):
    word = 0
    for group, bits in enumerate(group_status):
        word |= (bits & 0xF) << (4 * group)
    return word


def port_row(samples, row, channels):
    """The 288-bit grp_data value of row `row`, samples[group][channel] as 12-bit values."""
    data = 0
    for group in range(GROUPS):
        for k in range(ROW_SAMPLES):
            channel = ROW_SAMPLES * row + k
            if channel < channels:
                data |= (samples[group][channel] & 0xFFF) << (36 * group + 12 * k)
    return data


def port_rows(samples, channels):
    return [port_row(samples, row, channels) for row in range(rows_per_sample(channels))]


def frame_bits(index, group_status, samples, channels):
    """Frame as (value, length): header, then rows in arrival order, first bit most significant."""
    value = header(index, status_word(group_status))
    length = HEADER_BITS
    for row in range(rows_per_sample(channels)):
        for group in range(GROUPS):
            for k in range(ROW_SAMPLES):
                channel = ROW_SAMPLES * row + k
                if channel < channels:
                    value = (value << SAMPLE_BITS) | (samples[group][channel] & 0xFFF)
                    length += SAMPLE_BITS
    return value, length


def slot_words(value, length):
    """Pad a frame with fill units to 2400 bits and cut it into 15 words of 160 bits."""
    if length % FILL_UNIT_BITS or length > SLOT_BITS:
        raise ValueError("frame of %d bits does not fit the slot" % length)
    while length < SLOT_BITS:
        value = (value << FILL_UNIT_BITS) | FILL_UNIT
        length += FILL_UNIT_BITS
    mask = (1 << WORD_BITS) - 1
    return [(value >> (WORD_BITS * (SLOT_WORDS - 1 - j))) & mask for j in range(SLOT_WORDS)]


def frame_slot(index, group_status, samples, channels):
    return slot_words(*frame_bits(index, group_status, samples, channels))


def fill_slot():
    return slot_words(0, 0)


def zero_samples(channels):
    return [[0] * channels for _ in range(GROUPS)]
