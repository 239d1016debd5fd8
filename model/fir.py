# ============================================================================
# fir.py    Input decode and complex FIR, bit exact
# ============================================================================

TAPS = 15
LANES = 8
TAP_BITS = 12
TRIPLE_BITS = 14
SUM_BITS = 19
OUT_BITS = 16
OUT_MAX = (1 << (OUT_BITS - 1)) - 1
OUT_MIN = -(1 << (OUT_BITS - 1))


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits=OUT_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Symbol decode
# ----------------------------------------------------------------------------

def decode_triples(frm_data, frm_valid):
    """Triples (zero, sign, mag3) of the eight symbols, lane 0 first.

    sign and mag3 follow the raw Gray bits even when zero is set, exactly
    as the input register drives them.
    """
    zero = 0 if frm_valid else 1
    triples = []
    for k in range(LANES):
        pair = (frm_data >> (2 * k)) & 3
        sign = 1 - (pair >> 1)
        mag3 = 1 - (pair & 1)
        triples.append((zero, sign, mag3))
    return triples


def triple_value(triple):
    zero, sign, mag3 = triple
    if zero:
        return 0
    magnitude = 3 if mag3 else 1
    return -magnitude if sign else magnitude


def decode(frm_data, frm_valid):
    """Symbol values in {-3, -1, 0, +1, +3}, lane 0 (earliest) first."""
    return [triple_value(t) for t in decode_triples(frm_data, frm_valid)]


def encode(symbols):
    """Gray-coded frm_data for eight nonzero symbol values."""
    codes = {-3: 0, -1: 1, 1: 3, 3: 2}
    frm_data = 0
    for k, symbol in enumerate(symbols):
        frm_data |= codes[symbol] << (2 * k)
    return frm_data


# ----------------------------------------------------------------------------
# FIR
# ----------------------------------------------------------------------------

def triple_tap(tap):
    """Stored 3h of a 12-bit tap, 14-bit two's complement."""
    return wrap(3 * tap, TRIPLE_BITS)


def product(tap, symbol):
    if symbol == 0:
        return 0
    selected = triple_tap(tap) if abs(symbol) == 3 else tap
    return -selected if symbol < 0 else selected


def scale(total, shift):
    """sat16((sum * 2^S + 1) >>> 1) on the 19-bit sum."""
    total = wrap(total, SUM_BITS)
    return saturate(((total << shift) + 1) >> 1)


def fir_sum(window, taps, k, tap_count):
    total = 0
    for j in range(tap_count):
        total += product(taps[j], window[tap_count - 1 + k - j])
    return wrap(total, SUM_BITS)


def fir_cycle(history, symbols, taps_i, taps_q, shift):
    """One cycle of eight outputs.

    history holds the previous TAPS-1 symbol values, oldest first, and
    symbols the eight new ones, lane 0 first. Tap j multiplies the symbol
    j samples before the output sample, so tap 0 takes the newest one.
    Returns (eight I, eight Q, new history).
    """
    tap_count = len(taps_i)
    if len(history) != tap_count - 1 or len(taps_q) != tap_count:
        raise ValueError("history must hold TAPS-1 symbols")
    window = list(history) + list(symbols)
    out_i = []
    out_q = []
    for k in range(LANES):
        out_i.append(scale(fir_sum(window, taps_i, k, tap_count), shift))
        out_q.append(scale(fir_sum(window, taps_q, k, tap_count), shift))
    return out_i, out_q, window[LANES:]


class Fir:
    """FIR with its symbol history, no pipeline latency.

    step() gives the outputs that belong to one input register cycle. In
    the RTL they leave dpc_fir four edges after that cycle's edge 0.
    """

    def __init__(self, taps_i, taps_q, shift):
        self.taps_i = list(taps_i)
        self.taps_q = list(taps_q)
        self.shift = shift
        self.reset()

    def reset(self):
        self.history = [0] * (len(self.taps_i) - 1)

    def step_symbols(self, symbols):
        out_i, out_q, self.history = fir_cycle(self.history, symbols, self.taps_i, self.taps_q, self.shift)
        return out_i, out_q

    def step(self, frm_data, frm_valid):
        return self.step_symbols(decode(frm_data, frm_valid))


# ----------------------------------------------------------------------------
# Bus packing
# ----------------------------------------------------------------------------

def pack(values, bits):
    word = 0
    for k, value in enumerate(values):
        word |= to_unsigned(value, bits) << (bits * k)
    return word


def unpack(word, bits, count):
    return [wrap(word >> (bits * k), bits) for k in range(count)]
