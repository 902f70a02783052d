import math

from model.fp import from_float

# BURST GEOMETRY
BURST_SYMBOLS = 148
TRAIN_FIRST = 61
TRAIN_LENGTH = 26
TAIL_SYMBOLS = (0, 1, 2, 145, 146, 147)
DATA_SYMBOLS = tuple(range(3, 61)) + tuple(range(87, 145))
CHANNEL_TAPS = 5
STREAMS = 4
DELAYS = 4
FF_TAPS = STREAMS * DELAYS
FB_TAPS = 4
SEARCH_START = 63
SEARCH_OFFSETS = 8
MOVE_RATIO = 8                   # timing moves one lag when the last lag is stronger than this times the first
CORR_LAGS = SEARCH_OFFSETS + CHANNEL_TAPS - 1
TRAIN_BASE = 58
RESIDUALS = TRAIN_LENGTH - CHANNEL_TAPS + 1
RESIDUAL_VECTORS = RESIDUALS - DELAYS + 1
COV_ENTRIES = FF_TAPS * (FF_TAPS + 1) // 2
BUF_RESIDUAL_BASE = 448
BURST_SAMPLES_MIN = 312
BURST_SAMPLES_MAX = 448

# TAP MEMORY MAP
TAPS_CHANNEL_BASE = 0
TAPS_FF_BASE = 20
TAPS_FB_BASE = 35
TAPS_FF_SHIFT = 40
TAPS_RHO = 41
TAPS_LLR_SCALE = 42
TAPS_TIMING = 43
TAPS_NOISE = 44
TAPS_SYMBOL_BASE = 64

# TRAINING SEQUENCES, first bit first
TSC_BITS = (
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
)


def training_symbols(tsc):
    return [1 - 2 * int(bit) for bit in TSC_BITS[tsc]]


# GRAY MAP, l to (d0, d1, d2)
GRAY_BITS = ((1, 1, 1), (0, 1, 1), (0, 1, 0), (0, 0, 0), (0, 0, 1), (1, 0, 1), (1, 0, 0), (1, 1, 0))

# DEROTATION TABLES, angle 2*pi*r/32
DEROT_COS = tuple(math.floor(16384 * math.cos(2 * math.pi * r / 32) + 0.5) for r in range(32))
DEROT_SIN = tuple(math.floor(16384 * math.sin(2 * math.pi * r / 32) + 0.5) for r in range(32))

# FEEDBACK SECTION
ROT45 = 23170                    # cos(pi/4) in units of 2^-15
PROJ_COS = 30274                 # cos(pi/8) in units of 2^-15
PROJ_SIN = 12540                 # sin(pi/8) in units of 2^-15
FB_FRAC = 12
RHO_FRAC = 12
FF_SHIFT_BASE = 130
FF_SHIFT_MAX = 40
LLR_MAX = 127
LLR_SCALE_MAX = 32767

# SOLVER CONSTANTS (25-bit words)
INV_N = from_float(16 / 19)      # the COV words hold the sums divided by 16
INV_16 = from_float(1 / 16)
ONE = from_float(1.0)
C8 = from_float(math.cos(math.pi / 8))
S8 = from_float(math.sin(math.pi / 8))
LOAD_NOISE = from_float(1.0)
LOAD_TRACE = from_float(2.0 ** -6)
LOAD_FLOOR = from_float(1.0)
LLR_GAIN = from_float(1.0)
RHO_FLOOR = from_float(2.0 ** -10)
LLR_SCALE_FRAC = 5
LLR_SHIFT = 30
