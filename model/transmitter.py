import numpy as np

import standard as std


def seeded(*keys):
    return np.random.default_rng([int(key) & 0xFFFFFFFF for key in keys])


# FIBS

def make_fib(data_bytes, crc_ok=True):
    """FIB of 30 data bytes and its CRC, with the CRC inverted when crc_ok is False."""
    data = np.unpackbits(np.asarray(data_bytes, dtype=np.uint8))
    crc = std.crc16(data)
    if not crc_ok:
        crc = crc ^ 1
    return np.concatenate([data, crc])


class Service:
    """One subchannel as the transmitter carries it."""

    def __init__(self, subch, start_cu, profile, seed):
        self.subch = subch
        self.start_cu = start_cu
        self.profile = profile
        self.seed = seed
        self._coded = {}

    def payload(self, frame):
        return seeded(self.seed, self.subch, frame + 100000).integers(0, 2, self.profile.info_bits, dtype=np.uint8)

    def coded(self, frame, table=None):
        key = (frame, id(table))
        if key not in self._coded:
            scrambled = self.payload(frame) ^ std.prbs(self.profile.info_bits)
            self._coded[key] = std.encode(scrambled, self.profile, table)
        return self._coded[key]

    def interleaved(self, cif, table=None):
        """C_r for CIF r: bit i comes from logical frame r - delay(i)."""
        length = self.profile.size_cu * std.CU_BITS
        out = np.zeros(length, dtype=np.uint8)
        index = np.arange(length)
        for branch in range(16):
            chosen = index[branch::16]
            out[chosen] = self.coded(cif - std.TIME_DELAYS[branch], table)[chosen]
        return out


class Transmitter:
    """Ensemble of FIC and MSC for a run: CIF r is the r-th CIF from the start of frame 0."""

    def __init__(self, seed, services, fib_crc_pattern=None, table=None):
        self.seed = seed
        self.services = services
        self.fib_crc_pattern = fib_crc_pattern or (lambda frame, index: True)
        self.table = table
        self.fic_errors = {}
        self._fibs = {}

    # FIC

    def fibs(self, frame):
        """The 12 FIBs of a transmission frame with their CRC flags."""
        if frame not in self._fibs:
            rng = seeded(self.seed, 7, frame)
            fibs = []
            for index in range(12):
                ok = self.fib_crc_pattern(frame, index)
                fibs.append((make_fib(rng.integers(0, 256, 30), ok), ok))
            self._fibs[frame] = fibs
        return self._fibs[frame]

    def fic_codeword(self, frame, index):
        fibs = [fib for fib, _ in self.fibs(frame)[3 * index:3 * index + 3]]
        vector = np.concatenate(fibs) ^ std.prbs(std.FIC_INFO_BITS)
        coded = std.encode(vector, std.FIC_PROFILE, self.table)
        coded[np.array(self.fic_errors.get((frame, index), []), dtype=np.int64)] ^= 1
        return coded

    def fic_bits(self, frame):
        return np.concatenate([self.fic_codeword(frame, index) for index in range(4)])

    # MSC

    def cif_bits(self, cif):
        padding = std.prbs(511)
        bits = np.resize(padding, std.CUS_PER_CIF * std.CU_BITS).astype(np.uint8)
        for service in self.services:
            start = service.start_cu * std.CU_BITS
            data = service.interleaved(cif, self.table)
            bits[start:start + len(data)] = data
        return bits

    def symbol_bits(self, frame, symbol):
        if symbol < std.FIRST_MSC_SYMBOL:
            offset = (symbol - std.FIRST_FIC_SYMBOL) * std.SYMBOL_BITS
            return self.fic_bits(frame)[offset:offset + std.SYMBOL_BITS]
        position = symbol - std.FIRST_MSC_SYMBOL
        cif = std.CIFS_PER_FRAME * frame + position // std.SYMBOLS_PER_CIF
        offset = (position % std.SYMBOLS_PER_CIF) * std.SYMBOL_BITS
        return self.cif_bits(cif)[offset:offset + std.SYMBOL_BITS]


# MODULATION

def qpsk_by_carrier(bits):
    """y for each carrier in arrival order: q_n = ((1-2p_n) + j(1-2p_(n+1536)))/sqrt2 placed at k = F(n)."""
    q = ((1 - 2.0 * bits[:std.CARRIERS]) + 1j * (1 - 2.0 * bits[std.CARRIERS:])) / np.sqrt(2)
    y = np.zeros(std.CARRIERS, dtype=complex)
    y[std.CARRIER_OF_BIT] = q
    return y


def phase_reference(seed):
    """Phase reference with phases that are multiples of pi/2. The receiver only uses it as a reference."""
    h = seeded(seed, 11).integers(0, 4, std.CARRIERS)
    return np.exp(0.5j * np.pi * h)


class Lane:
    """One antenna: a static two-path channel, a level, and its own noise, quantised to 12 bits."""

    def __init__(self, seed, level, gain, echo, echo_delay, noise):
        carriers = np.array([k for k in range(-768, 769) if k], dtype=float)
        self.gain = gain * (1 + echo * np.exp(-2j * np.pi * carriers * echo_delay / 2048))
        self.level = level
        self.noise = noise
        self.rng = seeded(seed, 13)

    def receive(self, z):
        value = self.level * self.gain * z
        value = value + self.noise * (self.rng.standard_normal(len(z)) + 1j * self.rng.standard_normal(len(z)))
        i = np.clip(np.round(value.real), -2048, 2047).astype(np.int64)
        q = np.clip(np.round(value.imag), -2048, 2047).astype(np.int64)
        return i, q
