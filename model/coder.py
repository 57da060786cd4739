"""Arithmetic coder: log-domain range update, renormalization and flush."""

RANGE_START = 510
RANGE_MIN = 256
LOW_LIMIT = 1024


def lps_range(range_, lp):
    """LPS sub-range from the range and the log-domain LPS probability."""
    log_range = 2048 + (range_ - 256)
    t = log_range - lp
    e = t >> 8
    g = t & 255
    return (256 + g) >> (8 - e)


def bits_to_bytes(bits):
    """Bits most significant first, padded with zeros to a byte boundary."""
    bits = bits + [0] * (-len(bits) % 8)
    data = bytearray()
    for i in range(0, len(bits), 8):
        byte = 0
        for b in bits[i:i + 8]:
            byte = (byte << 1) | b
        data.append(byte)
    return bytes(data)


class Encoder:
    """Range R, low L and outstanding bits of one patch."""

    def __init__(self):
        self.range = RANGE_START
        self.low = 0
        self.outstanding = 0
        self.first_bit = True
        self.bits = []

    def encode(self, b, mps, lp):
        r_lps = lps_range(self.range, lp)
        r_mps = self.range - r_lps
        if b == mps:
            self.range = r_mps
        else:
            self.low += r_mps
            self.range = r_lps
        self.renormalize()

    def encode_bypass(self, b):
        self.encode(b, 0, 256)

    def encode_terminate(self, b):
        self.range -= 2
        if b:
            self.low += self.range
            self.flush()
        else:
            self.renormalize()

    def renormalize(self):
        while self.range < RANGE_MIN:
            if self.low < 256:
                self.put(0)
            elif self.low >= 512:
                self.low -= 512
                self.put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range *= 2
            self.low *= 2
        assert 0 <= self.low < LOW_LIMIT

    def put(self, b):
        if self.first_bit:
            # the interval starts below one half, so this bit is always 0
            assert b == 0
            self.first_bit = False
        else:
            self.bits.append(b)
        self.bits += [1 - b] * self.outstanding
        self.outstanding = 0

    def flush(self):
        self.range = 2
        self.renormalize()
        self.put((self.low >> 9) & 1)
        last_two = ((self.low >> 7) & 3) | 1
        self.bits += [(last_two >> 1) & 1, last_two & 1]

    def data(self):
        return bits_to_bytes(self.bits)
