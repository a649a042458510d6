from dataclasses import dataclass

from model import fp32

ZERO = 0x00000000
ONE = 0x3F800000
TWO = 0x40000000
SEED_CONSTANT = 0x7EF311C3

# state macro word map
X = 0x00
P = 0x08
F = 0x30
Q = 0x58
H = (0x80, 0x86, 0x8C, 0x92)
R = 0x98
A_KA = 0x9C
C_KA = 0x9D
A_X = 0x9E
C_X = 0x9F
G_RATE = 0xA0
G_ACCEL = 0xA1
A = 0xA8
U = 0xD0
K = 0xD8
S = 0xE0
RECIPROCAL = 0xE1
CORRECTION = 0xE2
HX = 0xE3
Y = 0xE4
T = 0xE5
W = 0xE7
XS = 0xF0

# filter register offsets
CONTROL = 0x00
STATUS = 0x01
UPDATE_COUNT = 0x02
SKIPPED_DUMPS = 0x03
PRED_SELECT = 0x04
STATE_ADDR = 0x05
STATE_DATA = 0x06
HISTORY_ADDR = 0x07
HISTORY_DATA = 0x08
KA_AID_WORD = 0x09
X_AID_WORD = 0x0A

START = 1 << 0
KA_AID_ENABLE = 1 << 1
X_AID_ENABLE = 1 << 2
STOP = 1 << 3

SELECTION_CYCLE = 1871


def first_free_cycle(kinds):
    """First cycle after the start of an update in which the filter is no longer busy."""
    last_frame = 473 + 141 * kinds
    return 4 * last_frame + 22


def to_integer(word):
    """FP32 to signed 32-bit integer, nearest even, saturating."""
    kind, sign, mantissa, exponent = fp32.decode(word)
    if kind == fp32.NAN:
        return 0
    if kind == fp32.INFINITE:
        return 0x80000000 if sign else 0x7FFFFFFF
    if kind == fp32.ZERO:
        return 0
    if exponent >= 0:
        magnitude = mantissa << exponent
    else:
        magnitude = mantissa >> -exponent
        rest = mantissa & ((1 << -exponent) - 1)
        half = 1 << (-exponent - 1)
        if rest > half or (rest == half and magnitude & 1):
            magnitude += 1
    value = -magnitude if sign else magnitude
    if value >= 1 << 31:
        return 0x7FFFFFFF
    if value < -(1 << 31):
        return 0x80000000
    return value & 0xFFFFFFFF


@dataclass
class Measurements:
    """Copies taken by the filter in the selection cycle."""
    ka_range_residual: int = ZERO
    ka_doppler_residual: int = ZERO
    x_range_residual: int = ZERO
    x_doppler_residual: int = ZERO
    ka_carrier_lock: int = 0
    ka_range_lock: int = 0
    x_carrier_lock: int = 0
    x_range_lock: int = 0
    ka_delivered: bool = False
    x_delivered: bool = False
    ka_predicted_doppler_rate: int = ZERO
    x_predicted_doppler_rate: int = ZERO


class NavFilter:
    def __init__(self):
        self.memory = [None] * 256
        self.history = [None] * 512
        self.control = 0
        self.update_count = 0
        self.skipped_dumps = 0
        self.prediction_bank = 0
        self.state_address = 0
        self.history_address = 0
        self.ka_aid_word = 0
        self.x_aid_word = 0
        self.kinds = 0

    def word(self, address):
        value = self.memory[address]
        if value is None:
            raise ValueError("state word %02X read before it was written" % address)
        return value

    def fma(self, destination, a, b, c):
        self.memory[destination] = fp32.fma(a, b, c)
        return self.memory[destination]

    # register window

    def write(self, offset, data):
        data &= 0xFFFFFFFF
        if offset == CONTROL:
            self.control = 0 if data & STOP else data & (START | KA_AID_ENABLE | X_AID_ENABLE)
        elif offset == STATE_ADDR:
            self.state_address = data & 0xFF
        elif offset == STATE_DATA:
            self.memory[self.state_address] = data
            self.state_address = (self.state_address + 1) & 0xFF
        elif offset == HISTORY_ADDR:
            self.history_address = data & 0x1FF
        elif offset == PRED_SELECT:
            self.prediction_bank = data & 1

    def read(self, offset):
        if offset == CONTROL:
            return self.control
        if offset == UPDATE_COUNT:
            return self.update_count
        if offset == SKIPPED_DUMPS:
            return self.skipped_dumps
        if offset == PRED_SELECT:
            return self.prediction_bank
        if offset == STATE_ADDR:
            return self.state_address
        if offset == STATE_DATA:
            value = self.word(self.state_address)
            self.state_address = (self.state_address + 1) & 0xFF
            return value
        if offset == HISTORY_ADDR:
            return self.history_address
        if offset == HISTORY_DATA:
            value = self.history[self.history_address]
            if value is None:
                raise ValueError("history word %03X is not known to the model" % self.history_address)
            self.history_address = (self.history_address + 1) & 0x1FF
            return value
        if offset == KA_AID_WORD:
            return self.ka_aid_word
        if offset == X_AID_WORD:
            return self.x_aid_word
        raise ValueError("filter offset %02X is not modelled for reads" % offset)

    # bank switch

    def switch(self, rate_step, accel_step):
        self.fma(X + 1, self.word(G_RATE), rate_step, self.word(X + 1))
        self.fma(X + 2, self.word(G_ACCEL), accel_step, self.word(X + 2))

    # one update

    def time_update(self):
        for j in range(6):
            for i in range(6):
                destination = X + i if j == 5 else XS + i
                addend = ZERO if j == 0 else self.word(XS + i)
                self.fma(destination, self.word(F + 6 * i + j), self.word(X + j), addend)
        for i in range(6):
            for k in range(6):
                for j in range(6):
                    addend = ZERO if k == 0 else self.word(A + 6 * i + j)
                    self.fma(A + 6 * i + j, self.word(F + 6 * i + k), self.word(P + 6 * k + j), addend)
        for i in range(6):
            for k in range(6):
                for j in range(6):
                    addend = self.word(Q + 6 * i + j) if k == 0 else self.word(P + 6 * i + j)
                    self.fma(P + 6 * i + j, self.word(A + 6 * i + k), self.word(F + 6 * j + k), addend)

    def measurement_update(self, kind, residual):
        row = H[kind]
        for j in range(6):
            for i in range(6):
                addend = ZERO if j == 0 else self.word(U + i)
                self.fma(U + i, self.word(P + 6 * i + j), self.word(row + j), addend)
        for j in range(6):
            addend = self.word(R + kind) if j == 0 else self.word(S)
            self.fma(S, self.word(row + j), self.word(U + j), addend)
        seed = (SEED_CONSTANT - self.word(S)) & 0xFFFFFFFF
        for n in range(3):
            estimate = seed if n == 0 else self.word(RECIPROCAL)
            self.fma(CORRECTION, fp32.negate(self.word(S)), estimate, TWO)
            self.fma(RECIPROCAL, estimate, self.word(CORRECTION), ZERO)
        for i in range(6):
            self.fma(K + i, self.word(U + i), self.word(RECIPROCAL), ZERO)
        for j in range(6):
            addend = ZERO if j == 0 else self.word(HX)
            self.fma(HX, self.word(row + j), self.word(X + j), addend)
        self.fma(Y, fp32.negate(self.word(HX)), ONE, residual)
        for i in range(6):
            self.fma(X + i, self.word(K + i), self.word(Y), self.word(X + i))
        for i in range(6):
            for j in range(6):
                self.fma(P + 6 * i + j, fp32.negate(self.word(K + i)), self.word(U + j), self.word(P + 6 * i + j))

    def update(self, inputs, time_tag=None):
        """One update on the copies of the selection cycle. Returns the kinds applied."""
        self.time_update()
        selected = []
        if inputs.ka_delivered and inputs.ka_range_lock:
            selected.append((0, inputs.ka_range_residual))
        if inputs.ka_delivered and inputs.ka_carrier_lock:
            selected.append((1, inputs.ka_doppler_residual))
        if inputs.x_delivered and inputs.x_range_lock:
            selected.append((2, inputs.x_range_residual))
        if inputs.x_delivered and inputs.x_carrier_lock:
            selected.append((3, inputs.x_doppler_residual))
        for kind, residual in selected:
            self.measurement_update(kind, residual)

        self.fma(T, self.word(C_KA), inputs.ka_predicted_doppler_rate, ZERO)
        self.fma(T + 1, self.word(C_X), inputs.x_predicted_doppler_rate, ZERO)
        self.fma(W, self.word(A_KA), self.word(X + 1), self.word(T))
        self.fma(W + 1, self.word(A_X), self.word(X + 1), self.word(T + 1))
        self.ka_aid_word = to_integer(self.word(W))
        self.x_aid_word = to_integer(self.word(W + 1))

        self.update_count = (self.update_count + 1) & 0xFFFFFFFF
        base = 8 * ((self.update_count - 1) % 64)
        self.history[base] = time_tag
        self.history[base + 1] = self.update_count
        for i in range(6):
            self.history[base + 2 + i] = self.word(X + i)
        self.kinds = sum(1 << kind for kind, _ in selected)
        return [kind for kind, _ in selected]
