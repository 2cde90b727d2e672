import numpy as np

CARRIERS = 1536
SYMBOL_BITS = 2 * CARRIERS
SYMBOLS_PER_FRAME = 76
CIFS_PER_FRAME = 4
SYMBOLS_PER_CIF = 18
CU_BITS = 64
CUS_PER_CIF = 864
CUS_PER_SYMBOL = 48
FIB_BITS = 256
FIBS_PER_CODEWORD = 3
FIC_INFO_BITS = FIB_BITS * FIBS_PER_CODEWORD
FIC_CODED_BITS = 2304
FIRST_FIC_SYMBOL = 2
FIRST_MSC_SYMBOL = 5


# ENERGY DISPERSAL

def prbs(length):
    """Energy-dispersal sequence of x^9+x^5+1 from the all-ones state ("Sistema Eureka 147", section 1.5.1)."""
    state = [1] * 9
    out = np.zeros(length, dtype=np.uint8)
    for index in range(length):
        bit = state[8] ^ state[4]
        out[index] = bit
        state = [bit] + state[:8]
    return out


# CRC

def crc16(bits):
    """CRC of a FIB: x^16+x^12+x^5+1, register preset to ones, sent complemented."""
    register = 0xFFFF
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    register ^= 0xFFFF
    return np.array([(register >> (15 - index)) & 1 for index in range(16)], dtype=np.uint8)


def fib_crc_ok(fib):
    return bool(np.array_equal(crc16(fib[:240]), fib[240:256]))


# MOTHER CODE

# Taps of x0..x3 on a_i, a_(i-1), ..., a_(i-6) ("Sistema Eureka 147", section 1.6.1.1).
GENERATOR_TAPS = (
    (1, 0, 1, 1, 0, 1, 1),
    (1, 1, 1, 1, 0, 0, 1),
    (1, 1, 0, 0, 1, 0, 1),
    (1, 0, 1, 1, 0, 1, 1),
)


def mother_encode(info):
    """Serial mother codeword u of 4*(I+6) bits: x0,i x1,i x2,i x3,i for i = 0..I+5."""
    length = len(info)
    padded = np.concatenate([np.zeros(6, dtype=np.uint8), np.asarray(info, dtype=np.uint8), np.zeros(6, dtype=np.uint8)])
    out = np.zeros((length + 6, 4), dtype=np.uint8)
    for branch, taps in enumerate(GENERATOR_TAPS):
        acc = np.zeros(length + 6, dtype=np.uint8)
        for delay, tap in enumerate(taps):
            if tap:
                acc ^= padded[6 - delay:6 - delay + length + 6]
        out[:, branch] = acc
    return out.reshape(-1)


# PUNCTURING

# Table 14 of "Sistema Eureka 147", section 1.6.1.2: V_PI for PI = 1..24.
PUNCTURING_VECTORS = {
    1: "1100 1000 1000 1000 1000 1000 1000 1000",
    2: "1100 1000 1000 1000 1100 1000 1000 1000",
    3: "1100 1000 1100 1000 1100 1000 1000 1000",
    4: "1100 1000 1100 1000 1100 1000 1100 1000",
    5: "1100 1100 1100 1000 1100 1000 1100 1000",
    6: "1100 1100 1100 1000 1100 1100 1100 1000",
    7: "1100 1100 1100 1100 1100 1100 1100 1000",
    8: "1100 1100 1100 1100 1100 1100 1100 1100",
    9: "1110 1100 1100 1100 1100 1100 1100 1100",
    10: "1110 1100 1100 1100 1110 1100 1100 1100",
    11: "1110 1100 1110 1100 1110 1100 1100 1100",
    12: "1110 1100 1110 1100 1110 1100 1110 1100",
    13: "1110 1110 1110 1100 1110 1100 1110 1100",
    14: "1110 1110 1110 1100 1110 1110 1110 1100",
    15: "1110 1110 1110 1110 1110 1110 1110 1100",
    16: "1110 1110 1110 1110 1110 1110 1110 1110",
    17: "1111 1110 1110 1110 1110 1110 1110 1110",
    18: "1111 1110 1110 1110 1111 1110 1110 1110",
    19: "1111 1110 1111 1110 1111 1110 1110 1110",
    20: "1111 1110 1111 1110 1111 1110 1111 1110",
    21: "1111 1111 1111 1110 1111 1110 1111 1110",
    22: "1111 1111 1111 1110 1111 1111 1111 1110",
    23: "1111 1111 1111 1111 1111 1111 1111 1110",
    24: "1111 1111 1111 1111 1111 1111 1111 1111",
}
TAIL_VECTOR = "1100 1100 1100 1100 1100 1100"


def vector(text):
    return np.array([int(ch) for ch in text.replace(" ", "")], dtype=np.uint8)


def puncturing_vector(pi, table=None):
    table = PUNCTURING_VECTORS if table is None else table
    return vector(table[pi])


class Profile:
    """Puncturing profile: blocks of 128 mother bits as (L, PI) pairs, and the codeword length in bits."""

    def __init__(self, name, info_bits, blocks, size_cu, padded=False):
        """padded: the codeword may leave a whole CU or more of padding, which no profile of the
        standard's tables does."""
        self.name = name
        self.info_bits = info_bits
        self.blocks = [(count, pi) for count, pi in blocks if count]
        self.size_cu = size_cu
        self.coded_bits = sum(count * 4 * (8 + pi) for count, pi in self.blocks) + 12
        self.padding = size_cu * CU_BITS - self.coded_bits
        if sum(count for count, _ in self.blocks) * 32 != info_bits:
            raise ValueError(f"{name}: blocks do not cover {info_bits} bits")
        if self.padding < 0 or (size_cu and self.padding >= CU_BITS and not padded):
            raise ValueError(f"{name}: {self.coded_bits} coded bits do not fit {size_cu} CU")

    @property
    def key(self):
        return (tuple(self.blocks), self.size_cu, self.info_bits)

    def mask(self, table=None):
        """Keep mask over the serial mother codeword, tail included."""
        parts = []
        for count, pi in self.blocks:
            parts.append(np.tile(puncturing_vector(pi, table), 4 * count))
        parts.append(vector(TAIL_VECTOR))
        return np.concatenate(parts)

    def register_fields(self):
        """(L1, PI1, L2, PI2, L3, PI3, L4, PI4) as the subchannel table holds them."""
        fields = []
        for count, pi in self.blocks + [(0, 0)] * (4 - len(self.blocks)):
            fields += [count, pi]
        return fields


def eep_a(level, n):
    """EEP set A profile for 8n kbit/s ("Sistema Eureka 147", section 1.6.3.2, Table 17)."""
    if level == 1:
        blocks = [(6 * n - 3, 24), (3, 23)]
    elif level == 2 and n == 1:
        blocks = [(5, 13), (1, 12)]
    elif level == 2:
        blocks = [(2 * n - 3, 14), (4 * n + 3, 13)]
    elif level == 3:
        blocks = [(6 * n - 3, 8), (3, 7)]
    else:
        blocks = [(4 * n - 3, 3), (2 * n + 3, 2)]
    size = {1: 12, 2: 8, 3: 6, 4: 4}[level] * n
    return Profile(f"EEP-{level}A {8 * n} kbit/s", 192 * n, blocks, size)


def eep_b(level, n):
    """EEP set B profile for 32n kbit/s ("Sistema Eureka 147", section 1.6.3.2, Table 19)."""
    pis = {1: (10, 9), 2: (6, 5), 3: (4, 3), 4: (2, 1)}[level]
    size = {1: 27, 2: 21, 3: 18, 4: 15}[level] * n
    return Profile(f"EEP-{level}B {32 * n} kbit/s", 768 * n, [(24 * n - 3, pis[0]), (3, pis[1])], size)


# UEP profiles at 32 kbit/s from the standard's UEP table (L = 24 from Table 15, section 1.6.3.1).
# Each one is checked against its CU size when it is built.
UEP_32K = {
    2: ([(3, 22), (4, 13), (14, 8), (3, 13)], 29),
    3: ([(3, 15), (4, 9), (14, 6), (3, 8)], 24),
    5: ([(3, 5), (4, 3), (17, 2)], 16),
}


def uep_32k(level):
    blocks, size = UEP_32K[level]
    return Profile(f"UEP-{level} 32 kbit/s", 768, blocks, size)


FIC_PROFILE = Profile("FIC", FIC_INFO_BITS, [(21, 16), (3, 15)], 36)


def puncture(mother, profile, table=None):
    coded = mother[profile.mask(table).astype(bool)]
    return np.concatenate([coded, np.zeros(profile.padding, dtype=np.uint8)])


def encode(info, profile, table=None):
    return puncture(mother_encode(info), profile, table)


# TIME INTERLEAVING

def time_interleave_delay(index):
    """Delay in CIFs of coded bit i at the transmitter: Table 20 is the 4-bit reversal of i mod 16."""
    value = index % 16
    return int(f"{value:04b}"[::-1], 2)


TIME_DELAYS = np.array([time_interleave_delay(index) for index in range(16)])


# FREQUENCY INTERLEAVING

def frequency_table():
    """k = F(n) for n = 0..1535 in transmission mode I ("Sistema Eureka 147", section 1.9.6)."""
    pi = [0]
    for _ in range(2047):
        pi.append((13 * pi[-1] + 511) % 2048)
    d = [value for value in pi if 256 <= value <= 1792 and value != 1024]
    return np.array(d, dtype=np.int64) - 1024


FREQUENCY_MAP = frequency_table()


def carrier_index(k):
    """Arrival position c of carrier k (k = -768..-1 first, then 1..768)."""
    return k + 768 if k < 0 else k + 767


CARRIER_OF_BIT = np.array([carrier_index(int(k)) for k in FREQUENCY_MAP])
BIT_OF_CARRIER = np.argsort(CARRIER_OF_BIT)
