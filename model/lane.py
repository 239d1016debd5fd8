# ============================================================================
# lane.py    Whole-lane reference model, cycle by cycle
# ============================================================================

from dataclasses import dataclass, field

from model import delay, fir, polar, unwrap

LANES = 8
LATENCY = 23
FILL_EXTRA = 2
PHASE_FULL_SCALE = 255


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass
class Config:
    taps_i: list
    taps_q: list
    shift: int = 0
    slope_limit: int = 0
    delay_cycles: int = 0
    delay_samples: int = 0
    delay_fraction: int = 0
    phase_invert: bool = False
    table: list = field(default=None)

    def __post_init__(self):
        if len(self.taps_i) != len(self.taps_q):
            raise ValueError("taps_i and taps_q differ in length")
        if self.table is None:
            from model import tables
            self.table = tables.table_words()
        if len(self.table) != polar.ENTRIES:
            raise ValueError("the table holds 256 words")
        if not 0 <= self.shift <= 7:
            raise ValueError("FIR shift out of range 0..7")


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

class Lane:
    """The lane from its clear state, one input register cycle at a time.

    step() takes the frm_data and frm_valid of input cycle c (loaded at
    edge 0) and returns the dac_amp and dac_phase words that the DAC
    registers load at edge c + 23, with lane k in byte k. With phase_invert
    each phase code leaves mirrored (255 minus the code), and the fill still
    gives code 0 on both buses.
    """

    def __init__(self, config):
        self.config = config
        self.fir = fir.Fir(config.taps_i, config.taps_q, config.shift)
        self.unwrap = unwrap.Unwrap()
        self.delay = delay.Delay()
        self.cycle = 0
        self.last = None

    def clear(self):
        self.fir.reset()
        self.unwrap.clear()
        self.delay.clear()
        self.cycle = 0

    def step(self, frm_data, frm_valid):
        config = self.config
        out_i, out_q = self.fir.step(frm_data, frm_valid)
        amplitudes, angles = polar.convert(out_i, out_q, config.table)
        amplitudes = [int(a) for a in amplitudes]
        angles = [int(a) for a in angles]
        phases = self.unwrap.step(angles, config.slope_limit)
        phase_codes = [unwrap.phase_code(p) for p in phases]
        amp_codes = self.delay.step(amplitudes, config.delay_cycles,
                                    config.delay_samples, config.delay_fraction)
        self.last = {"fir_i": out_i, "fir_q": out_q, "amplitudes": amplitudes,
                     "angles": angles, "phases": phases, "amp_codes": amp_codes,
                     "phase_codes": phase_codes}

        filling = self.cycle < config.delay_cycles + FILL_EXTRA
        self.cycle += 1
        if filling:
            return 0, 0
        if config.phase_invert:
            phase_codes = [PHASE_FULL_SCALE - code for code in phase_codes]
        return fir.pack(amp_codes, 8), fir.pack(phase_codes, 8)

    def run(self, cycles):
        """Outputs of a list of (frm_data, frm_valid) cycles."""
        return [self.step(data, valid) for data, valid in cycles]


def run(config, cycles):
    """dac_amp and dac_phase per input cycle, from the clear state."""
    return Lane(config).run(cycles)


def resting_output(config, cycles=None):
    """The outputs that a long run of invalid cycles settles to after a start."""
    lane = Lane(config)
    count = cycles or config.delay_cycles + FILL_EXTRA + 8
    output = None
    for _ in range(count):
        output = lane.step(0, 0)
    return output
