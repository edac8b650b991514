"""RS(544,514) over GF(2^10): field arithmetic, encoders and the codeword-pair word format."""

import argparse
import random
import sys

# Field and code parameters
SYMBOL_BITS = 10
FIELD_SIZE = 1 << SYMBOL_BITS
PRIMITIVE_POLYNOMIAL = 0x409
CODE_LENGTH = 544
MESSAGE_LENGTH = 514
PARITY_LENGTH = CODE_LENGTH - MESSAGE_LENGTH
STEP_SYMBOLS = 8
SHORTENING_ZEROS = 6
PAD_SYMBOLS = 2
DATA_SYMBOLS = MESSAGE_LENGTH - PAD_SYMBOLS

# Pair word format
WORD_SYMBOLS = 16
WORD_BITS = WORD_SYMBOLS * SYMBOL_BITS
PAIR_INPUT_WORDS = 2 * DATA_SYMBOLS // WORD_SYMBOLS
PAIR_OUTPUT_WORDS = 2 * CODE_LENGTH // WORD_SYMBOLS
SYMBOL_MASK = FIELD_SIZE - 1


def _build_tables():
    exp = [0] * (2 * FIELD_SIZE)
    log = [0] * FIELD_SIZE
    value = 1
    for power in range(FIELD_SIZE - 1):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & FIELD_SIZE:
            value ^= PRIMITIVE_POLYNOMIAL
    for power in range(FIELD_SIZE - 1, 2 * FIELD_SIZE):
        exp[power] = exp[power - (FIELD_SIZE - 1)]
    return exp, log


EXP, LOG = _build_tables()


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_multiply_bitwise(a, b):
    """Shift-and-add product, written the way the RTL constant functions compute it."""
    product = 0
    for bit in range(SYMBOL_BITS - 1, -1, -1):
        product <<= 1
        if product & FIELD_SIZE:
            product ^= PRIMITIVE_POLYNOMIAL
        if (b >> bit) & 1:
            product ^= a
    return product


def gf_power(a, exponent):
    if a == 0:
        return 0
    return EXP[(LOG[a] * exponent) % (FIELD_SIZE - 1)]


def alpha_power(exponent):
    return EXP[exponent % (FIELD_SIZE - 1)]


def generator_polynomial():
    """Coefficients g[0..30] of prod (x - alpha^j), j = 0..29, g[30] = 1."""
    generator = [1]
    for j in range(PARITY_LENGTH):
        root = alpha_power(j)
        product = [0] * (len(generator) + 1)
        for i, coefficient in enumerate(generator):
            product[i + 1] ^= coefficient
            product[i] ^= gf_multiply(coefficient, root)
        generator = product
    return generator


GENERATOR = generator_polynomial()


def poly_evaluate(coefficients_high_first, x):
    result = 0
    for coefficient in coefficients_high_first:
        result = gf_multiply(result, x) ^ coefficient
    return result


# Symbol-serial reference

def encode_serial(message):
    """Parity of a 514-symbol message, first in time first; returns p0 (x^29) .. p29 (x^0)."""
    if len(message) != MESSAGE_LENGTH:
        raise ValueError("message must hold %d symbols" % MESSAGE_LENGTH)
    remainder = [0] * PARITY_LENGTH
    for symbol in message:
        feedback = symbol ^ remainder[PARITY_LENGTH - 1]
        for i in range(PARITY_LENGTH - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ gf_multiply(feedback, GENERATOR[i])
        remainder[0] = gf_multiply(feedback, GENERATOR[0])
    return remainder[::-1]


def syndromes(codeword):
    """S_j = c(alpha^j), j = 0..29, for 544 symbols with the x^543 coefficient first."""
    if len(codeword) != CODE_LENGTH:
        raise ValueError("codeword must hold %d symbols" % CODE_LENGTH)
    return [poly_evaluate(codeword, alpha_power(j)) for j in range(PARITY_LENGTH)]


# Eight-symbol step, as built in the RTL

def _power_remainders():
    """x^(30+k) mod g(x) for k = 0..7, each as 30 coefficients indexed by power."""
    remainders = []
    remainder = GENERATOR[:PARITY_LENGTH]
    for _ in range(STEP_SYMBOLS):
        remainders.append(list(remainder))
        overflow = remainder[PARITY_LENGTH - 1]
        remainder = [0] + remainder[:PARITY_LENGTH - 1]
        for i in range(PARITY_LENGTH):
            remainder[i] ^= gf_multiply(overflow, GENERATOR[i])
    return remainders


POWER_REMAINDERS = _power_remainders()


def step8(state, symbols):
    """Next remainder after eight symbols (first in time first); state[i] is the x^i coefficient.

    The input symbol k lines up with state symbol 29 - k, so the eight top symbols plus the
    input form one feedback vector, and the next state is the state shifted up by eight
    symbols plus the feedback times x^(30+k) mod g(x).
    """
    if len(symbols) != STEP_SYMBOLS:
        raise ValueError("a step takes %d symbols" % STEP_SYMBOLS)
    base = PARITY_LENGTH - STEP_SYMBOLS
    following = [0] * STEP_SYMBOLS + list(state[:base])
    for k in range(STEP_SYMBOLS):
        feedback = state[base + k] ^ symbols[STEP_SYMBOLS - 1 - k]
        for i in range(PARITY_LENGTH):
            following[i] ^= gf_multiply(feedback, POWER_REMAINDERS[k][i])
    return following


def encode_steps(message):
    """Same result as encode_serial, computed in 8-symbol steps over the shortened codeword."""
    if len(message) != MESSAGE_LENGTH:
        raise ValueError("message must hold %d symbols" % MESSAGE_LENGTH)
    padded = [0] * SHORTENING_ZEROS + list(message)
    state = [0] * PARITY_LENGTH
    for start in range(0, len(padded), STEP_SYMBOLS):
        state = step8(state, padded[start:start + STEP_SYMBOLS])
    return state[::-1]


def encode(message):
    return list(message) + encode_steps(message)


# Codeword pair

def word_to_symbols(word):
    return [(word >> (WORD_BITS - SYMBOL_BITS * (j + 1))) & SYMBOL_MASK for j in range(WORD_SYMBOLS)]


def symbols_to_word(symbols):
    word = 0
    for symbol in symbols:
        word = (word << SYMBOL_BITS) | (symbol & SYMBOL_MASK)
    return word


def pair_stream(input_words):
    """Symbols s_0..s_1087 of a pair: pad, data, then parity interleaved A, B."""
    if len(input_words) != PAIR_INPUT_WORDS:
        raise ValueError("a pair takes %d input words" % PAIR_INPUT_WORDS)
    data = [symbol for word in input_words for symbol in word_to_symbols(word)]
    pad = [0] * PAD_SYMBOLS
    parity_a = encode_steps(pad + data[0::2])
    parity_b = encode_steps(pad + data[1::2])
    parity = [symbol for pair in zip(parity_a, parity_b) for symbol in pair]
    return [0] * (2 * PAD_SYMBOLS) + data + parity


def encode_pair(input_words):
    """68 output words of 160 bits for 64 input words of 160 bits."""
    stream = pair_stream(input_words)
    return [symbols_to_word(stream[WORD_SYMBOLS * t:WORD_SYMBOLS * (t + 1)])
            for t in range(PAIR_OUTPUT_WORDS)]


def split_pair(output_words):
    """Codewords A and B (544 symbols each) from the 68 output words of a pair."""
    stream = [symbol for word in output_words for symbol in word_to_symbols(word)]
    return stream[0::2], stream[1::2]


# Self-check and vector file

def check(trials, seed):
    generator_check = [poly_evaluate(GENERATOR[::-1], alpha_power(j)) for j in range(PARITY_LENGTH)]
    if any(generator_check) or GENERATOR[PARITY_LENGTH] != 1:
        raise AssertionError("generator polynomial does not have roots alpha^0..alpha^29")
    for a in range(FIELD_SIZE):
        for b in (0, 1, 2, 3, 0x200, 0x3FF, a ^ 0x155):
            if gf_multiply(a, b) != gf_multiply_bitwise(a, b):
                raise AssertionError("table and shift-and-add products differ")
    generator = random.Random(seed)
    messages = [[SYMBOL_MASK] * MESSAGE_LENGTH, [0] * (MESSAGE_LENGTH - 1) + [1]]
    messages += [[generator.randrange(FIELD_SIZE) for _ in range(MESSAGE_LENGTH)] for _ in range(trials)]
    for message in messages:
        parity = encode_serial(message)
        if encode_steps(message) != parity:
            raise AssertionError("8-symbol steps differ from the serial encoder")
        if any(syndromes(list(message) + parity)):
            raise AssertionError("codeword has a nonzero syndrome")
    words = [generator.getrandbits(WORD_BITS) for _ in range(PAIR_INPUT_WORDS)]
    output = encode_pair(words)
    for codeword in split_pair(output):
        if any(syndromes(codeword)):
            raise AssertionError("pair codeword has a nonzero syndrome")
    return len(messages)


def write_cases(path, random_pairs, seed):
    """Each pair: 64 input words, then 68 expected output words, one 40-digit hex word a line."""
    generator = random.Random(seed)
    pairs = [[generator.getrandbits(WORD_BITS) for _ in range(PAIR_INPUT_WORDS)] for _ in range(random_pairs)]
    pairs.append([(1 << WORD_BITS) - 1] * PAIR_INPUT_WORDS)
    lines = ["// RS(544,514) codeword pairs: %d pairs of %d input and %d output words, seed %d"
             % (len(pairs), PAIR_INPUT_WORDS, PAIR_OUTPUT_WORDS, seed)]
    for words in pairs:
        output = encode_pair(words)
        for codeword in split_pair(output):
            if any(syndromes(codeword)):
                raise AssertionError("pair codeword has a nonzero syndrome")
        lines += ["%040x" % word for word in words]
        lines += ["%040x" % word for word in output]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(pairs)


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", type=int, default=20, metavar="N", help="random messages to check")
    parser.add_argument("--write", metavar="FILE", help="write codeword-pair vectors for the testbench")
    parser.add_argument("--pairs", type=int, default=4, help="random pairs in the vector file")
    parser.add_argument("--seed", type=int, default=544)
    options = parser.parse_args(arguments)
    checked = check(options.check, options.seed)
    print("rs544: %d messages, 8-symbol steps match the serial encoder, syndromes zero" % checked)
    if options.write:
        written = write_cases(options.write, options.pairs, options.seed)
        print("rs544: wrote %d pairs to %s" % (written, options.write))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
