# =============================================================================
# acq_model.py  Bit-exact reference model of one dwell
# =============================================================================

from dataclasses import dataclass, field

import numpy as np


# -----------------------------------------------------------------------------
# Sizes and limits
# -----------------------------------------------------------------------------

SNAP_WORDS = 2048
SAMPLES_PER_WORD = 8
SAMPLES = SNAP_WORDS * SAMPLES_PER_WORD
REP_WORDS = 256
CHIPS_PER_WORD = 16
MAX_CHIPS = REP_WORDS * CHIPS_PER_WORD
PRNS = 4
GROUPS = 1 << PRNS
SEGMENT_SAMPLES = 256
SEGMENTS = SAMPLES // SEGMENT_SAMPLES
FRACTION_BITS = 20
NCO_BITS = 32
NCO_MASK = (1 << NCO_BITS) - 1

LANE_CHOICES = (12, 16, 20)
PARTIAL_SUM_BITS = 12
COHERENT_BITS = 23
CELL_MAX = 0xFFFF
PEAK_ENTRIES = 4
TOTAL_BITS = 26
NC_WORDS = 256
CELLS_PER_NC_WORD = 4
MAX_CELLS = NC_WORDS * CELLS_PER_NC_WORD
ECC_COUNT_MAX = 0xFFFF
HEADER_COUNT_MAX = 0xFF

RECORD_HEADER = 0x1
RECORD_PEAK = 0x2
RECORD_SUM = 0x3
RECORD_COUNT = 1 + PRNS * PEAK_ENTRIES + PRNS

REGISTERS = {
    "DWELL_MODE":    0x0020,
    "PASSES":        0x0024,
    "CODE_STEPS":    0x0028,
    "CODE_LENGTH":   0x002C,
    "CODE_START":    0x0030,
    "CODE_RATE":     0x0034,
    "LANE_SPACING":  0x0038,
    "DOPPLER_START": 0x003C,
    "DOPPLER_STEP":  0x0040,
    "DWELL_START":   0x0010,
}

CONFIG_REGISTERS = (
    "DWELL_MODE", "PASSES", "CODE_STEPS", "CODE_LENGTH", "CODE_START",
    "CODE_RATE", "LANE_SPACING", "DOPPLER_START", "DOPPLER_STEP",
)


class RangeError(Exception):
    """A sum left the width that the datapath gives it."""


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

@dataclass
class DwellConfig:
    coh_log2: int = 0
    dual: int = 0
    nc_shift: int = 0
    passes: int = 1
    code_steps: int = 1
    code_length: int = 1023
    code_start: int = 0
    code_rate: int = 0x0001_0000
    lane_spacing: int = 0x0008_0000
    doppler_start: int = 0
    doppler_step: int = 0
    snapshot: int = 0
    replica_bank: int = 0

    def check(self, lanes):
        if lanes not in LANE_CHOICES:
            raise ValueError(f"LANES {lanes} is not 12, 16 or 20")
        rules = (
            (1 <= self.passes <= MAX_CELLS // lanes, "PASSES out of range"),
            (self.code_steps >= 1, "CODE_STEPS below 1"),
            (64 <= self.code_length <= MAX_CHIPS, "CODE_LENGTH out of range"),
            ((self.code_start >> FRACTION_BITS) < self.code_length,
             "CODE_START chip not below CODE_LENGTH"),
            (self.code_rate <= 0x0004_0000, "CODE_RATE above a quarter chip"),
            (self.lane_spacing <= 0x0010_0000, "LANE_SPACING above one chip"),
            (0 <= self.coh_log2 <= 6, "COH_LOG2 above 6"),
            (self.dual in (0, 1), "DUAL not 0 or 1"),
            (0 <= self.nc_shift <= 15, "NC_SHIFT out of range"),
            (self.passes < 128 and self.code_steps < 128, "field width"),
        )
        for valid, reason in rules:
            if not valid:
                raise ValueError(reason)
        for value in (self.code_start, self.code_rate, self.lane_spacing,
                      self.doppler_start, self.doppler_step):
            if not 0 <= value <= NCO_MASK:
                raise ValueError("register value is not 32-bit unsigned")

    def dwell_mode(self):
        return self.coh_log2 | (self.dual << 4) | (self.nc_shift << 8)

    def dwell_start(self):
        return self.snapshot | (self.replica_bank << 1)

    def register_writes(self):
        values = {
            "DWELL_MODE":    self.dwell_mode(),
            "PASSES":        self.passes,
            "CODE_STEPS":    self.code_steps,
            "CODE_LENGTH":   self.code_length,
            "CODE_START":    self.code_start,
            "CODE_RATE":     self.code_rate,
            "LANE_SPACING":  self.lane_spacing,
            "DOPPLER_START": self.doppler_start,
            "DOPPLER_STEP":  self.doppler_step,
        }
        return [(REGISTERS[name], values[name]) for name in CONFIG_REGISTERS]


# -----------------------------------------------------------------------------
# Sample code
# -----------------------------------------------------------------------------

# Indexed by the 2-bit code {sign, magnitude}
CODE_VALUES = np.array([1, 3, -1, -3], dtype=np.int64)


def code_value(code):
    magnitude = 3 if code & 1 else 1
    return -magnitude if code & 2 else magnitude


def value_code(value):
    sign = 2 if value < 0 else 0
    if abs(value) == 3:
        return sign | 1
    if abs(value) == 1:
        return sign
    raise ValueError(f"{value} is not a sample value")


# -----------------------------------------------------------------------------
# Snapshot packing
# -----------------------------------------------------------------------------

def pack_snapshot(i_codes, q_codes):
    nibbles = (np.asarray(i_codes, dtype=np.int64) << 2) | np.asarray(q_codes, dtype=np.int64)
    nibbles = nibbles.reshape(SNAP_WORDS, SAMPLES_PER_WORD)
    shifts = 4 * np.arange(SAMPLES_PER_WORD, dtype=np.int64)
    return (nibbles << shifts).sum(axis=1)


def unpack_snapshot(data_words):
    words = np.asarray(data_words, dtype=np.int64).reshape(-1, 1)
    shifts = 4 * np.arange(SAMPLES_PER_WORD, dtype=np.int64)
    nibbles = ((words >> shifts) & 0xF).reshape(-1)
    return nibbles >> 2, nibbles & 0x3


# -----------------------------------------------------------------------------
# SECDED (39,32)
# -----------------------------------------------------------------------------

# Codeword positions 1..38; powers of two hold check bits
DATA_POSITIONS = tuple(position for position in range(1, 39) if position & (position - 1))
CHECK_MASKS = tuple(
    sum(1 << index for index, position in enumerate(DATA_POSITIONS) if (position >> k) & 1)
    for k in range(6)
)
POSITION_TO_DATA = np.full(64, -1, dtype=np.int64)
for _index, _position in enumerate(DATA_POSITIONS):
    POSITION_TO_DATA[_position] = _index

ECC_NONE = 0
ECC_SINGLE = 1
ECC_DOUBLE = 2


def parity(value):
    value = value ^ (value >> 32)
    value = value ^ (value >> 16)
    value = value ^ (value >> 8)
    value = value ^ (value >> 4)
    value = value ^ (value >> 2)
    value = value ^ (value >> 1)
    return value & 1


def check_bits(data):
    bits = 0
    for k, mask in enumerate(CHECK_MASKS):
        bits = bits | (parity(data & mask) << k)
    return bits


def secded_encode(data):
    data = data & 0xFFFF_FFFF
    checks = check_bits(data)
    overall = parity(data) ^ parity(checks)
    return data | (checks << 32) | (overall << 38)


def secded_decode(word):
    """Return (data, status) for a scalar or an int64 array of stored words."""
    word = np.asarray(word, dtype=np.int64)
    data = word & 0xFFFF_FFFF
    syndrome = ((word >> 32) & 0x3F) ^ check_bits(data)
    odd = parity(word & ((1 << 39) - 1)) == 1

    data_index = POSITION_TO_DATA[syndrome]
    correctable = odd & (data_index >= 0)
    flip = np.where(correctable, np.left_shift(1, np.maximum(data_index, 0)), 0)
    corrected = data ^ flip

    single = odd & (syndrome <= 38)
    double = (odd & (syndrome > 38)) | (~odd & (syndrome != 0))
    status = np.where(single, ECC_SINGLE, np.where(double, ECC_DOUBLE, ECC_NONE))
    if corrected.ndim == 0:
        return int(corrected), int(status)
    return corrected, status


# -----------------------------------------------------------------------------
# Replica words
# -----------------------------------------------------------------------------

def chip_groups(chip_bits):
    """Group index per chip from chip bits shaped (PRNS, MAX_CHIPS)."""
    chip_bits = np.asarray(chip_bits, dtype=np.int64)
    weights = (1 << np.arange(PRNS, dtype=np.int64)).reshape(PRNS, 1)
    return (chip_bits * weights).sum(axis=0)


def pack_replica(groups):
    words = []
    for w in range(REP_WORDS):
        word = 0
        for j in range(CHIPS_PER_WORD):
            word |= int(groups[CHIPS_PER_WORD * w + j]) << (4 * j)
        words.append(word)
    return words


def unpack_replica(words):
    groups = np.zeros(MAX_CHIPS, dtype=np.int64)
    for w, word in enumerate(words):
        for j in range(CHIPS_PER_WORD):
            groups[CHIPS_PER_WORD * w + j] = (int(word) >> (4 * j)) & 0xF
    return groups


# -----------------------------------------------------------------------------
# Carrier NCO and wipe-off
# -----------------------------------------------------------------------------

# (c, s) for phase[31:29] = 0..7
WIPE_COS = np.array([2, 1, 0, -1, -2, -1, 0, 1], dtype=np.int64)
WIPE_SIN = np.array([0, 1, 2, 1, 0, -1, -2, -1], dtype=np.int64)


def nco_frequencies(config, pass_index):
    doppler_step = pass_index // config.code_steps
    if config.dual:
        first = config.doppler_start + 2 * doppler_step * config.doppler_step
        second = config.doppler_start + (2 * doppler_step + 1) * config.doppler_step
        return first & NCO_MASK, second & NCO_MASK
    first = (config.doppler_start + doppler_step * config.doppler_step) & NCO_MASK
    return first, first


def nco_phases(frequency, count=SAMPLES):
    return (np.arange(count, dtype=np.int64) * int(frequency)) & NCO_MASK


def wipe_off(i_values, q_values, phases):
    octant = np.asarray(phases, dtype=np.int64) >> (NCO_BITS - 3)
    cosine = WIPE_COS[octant]
    sine = WIPE_SIN[octant]
    return i_values * cosine + q_values * sine, q_values * cosine - i_values * sine


# -----------------------------------------------------------------------------
# Code phases
# -----------------------------------------------------------------------------

def phase_modulus(config):
    return config.code_length << FRACTION_BITS


def phase_group(config, lanes):
    return lanes // 2 if config.dual else lanes


def lane_offsets(config, lanes):
    lane = np.arange(lanes, dtype=np.int64)
    return lane // 2 if config.dual else lane


def pass_code_start(config, lanes, pass_index):
    code_step = pass_index % config.code_steps
    step = code_step * phase_group(config, lanes) * config.lane_spacing
    return (config.code_start - step) % phase_modulus(config)


def lane_start_phases(config, lanes, pass_index):
    start = pass_code_start(config, lanes, pass_index)
    offsets = lane_offsets(config, lanes) * config.lane_spacing
    return (start - offsets) % phase_modulus(config)


def lane_chips(config, lanes, pass_index, count=SAMPLES):
    """Chip index of every lane (rows) for every sample of a pass (columns)."""
    starts = lane_start_phases(config, lanes, pass_index).reshape(-1, 1)
    steps = np.arange(count, dtype=np.int64) * config.code_rate
    return ((starts + steps) % phase_modulus(config)) >> FRACTION_BITS


# -----------------------------------------------------------------------------
# Lanes and combiner
# -----------------------------------------------------------------------------

# Combiner sign of group g for PRN p: chip bit 1 means -1
COMBINER_SIGNS = np.array(
    [[-1 if (g >> p) & 1 else 1 for p in range(PRNS)] for g in range(GROUPS)],
    dtype=np.int64,
)


def check_signed(values, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if values.size and (values.min() < low or values.max() > high):
        raise RangeError(f"{what} outside {bits}-bit two's complement")


def lane_partial_sums(groups, wiped_i, wiped_q):
    """Partial sums shaped (lanes, segments, GROUPS) from per-sample rows."""
    lanes, count = groups.shape
    segments = count // SEGMENT_SAMPLES
    segment = np.arange(count, dtype=np.int64) // SEGMENT_SAMPLES
    base = np.arange(lanes, dtype=np.int64).reshape(-1, 1) * segments + segment
    bins = (base * GROUPS + groups).reshape(-1)
    size = lanes * segments * GROUPS
    shape = (lanes, segments, GROUPS)

    sums = []
    for wiped in (wiped_i, wiped_q):
        total = np.bincount(bins, weights=wiped.reshape(-1), minlength=size)
        bound = np.bincount(bins, weights=np.abs(wiped).reshape(-1), minlength=size)

        # The sum of magnitudes bounds every intermediate value of the register
        check_signed(np.rint(bound).astype(np.int64), PARTIAL_SUM_BITS, "partial sum")
        sums.append(np.rint(total).astype(np.int64).reshape(shape))
    return sums[0], sums[1]


def combine(sums_i, sums_q):
    return sums_i @ COMBINER_SIGNS, sums_q @ COMBINER_SIGNS


# -----------------------------------------------------------------------------
# Coherent and noncoherent accumulation
# -----------------------------------------------------------------------------

def coherent_sums(correlation_i, correlation_q, coh_log2):
    """Block sums shaped (lanes, blocks, PRNS) from (lanes, SEGMENTS, PRNS)."""
    length = 1 << coh_log2
    lanes = correlation_i.shape[0]
    results = []
    for correlation in (correlation_i, correlation_q):
        blocks = correlation.reshape(lanes, SEGMENTS // length, length, PRNS)
        running = np.cumsum(blocks, axis=2)
        check_signed(running, COHERENT_BITS, "coherent sum")
        results.append(running[:, :, -1, :])
    return results[0], results[1]


def magnitude(coherent_i, coherent_q, nc_shift):
    a = np.abs(coherent_i)
    b = np.abs(coherent_q)
    value = np.maximum(a, b) + (np.minimum(a, b) >> 1)
    value = value >> nc_shift
    return np.minimum(value, CELL_MAX)


def noncoherent_update(cell, value, first_block):
    if first_block:
        return value
    return np.minimum(cell + value, CELL_MAX)


def pass_cell_values(coherent_i, coherent_q, nc_shift, initial):
    """Final cells (lanes, PRNS) of one pass; initial is the memory's old contents."""
    cells = np.array(initial, dtype=np.int64)
    for block in range(coherent_i.shape[1]):
        value = magnitude(coherent_i[:, block, :], coherent_q[:, block, :], nc_shift)
        cells = noncoherent_update(cells, value, block == 0)
    return cells


# -----------------------------------------------------------------------------
# One pass
# -----------------------------------------------------------------------------

@dataclass
class PassTrace:
    partial_i: np.ndarray
    partial_q: np.ndarray
    correlation_i: np.ndarray
    correlation_q: np.ndarray
    coherent_i: np.ndarray
    coherent_q: np.ndarray


def run_pass(config, lanes, pass_index, i_values, q_values, groups_by_chip):
    frequencies = nco_frequencies(config, pass_index)
    wiped = [wipe_off(i_values, q_values, nco_phases(f)) for f in frequencies]
    wiped_i = np.stack([w[0] for w in wiped])
    wiped_q = np.stack([w[1] for w in wiped])

    nco_of_lane = np.arange(lanes) % 2 if config.dual else np.zeros(lanes, dtype=np.int64)
    groups = groups_by_chip[lane_chips(config, lanes, pass_index)]

    partial_i, partial_q = lane_partial_sums(groups, wiped_i[nco_of_lane], wiped_q[nco_of_lane])
    correlation_i, correlation_q = combine(partial_i, partial_q)
    coherent_i, coherent_q = coherent_sums(correlation_i, correlation_q, config.coh_log2)
    return PassTrace(partial_i, partial_q, correlation_i, correlation_q, coherent_i, coherent_q)


# -----------------------------------------------------------------------------
# Peak lists and sums
# -----------------------------------------------------------------------------

def offer_peak(entries, value, cell):
    """Insert (value, cell) into a descending list; None marks an empty entry."""
    for rank, entry in enumerate(entries):
        if entry is None or value > entry[0]:
            entries.insert(rank, (int(value), int(cell)))
            entries.pop()
            return


def peak_lists(cells):
    lists = []
    for prn in range(PRNS):
        entries = [None] * PEAK_ENTRIES
        for cell, value in enumerate(cells[:, prn]):
            offer_peak(entries, value, cell)
        lists.append(entries)
    return lists


def cell_sums(cells):
    totals = cells.sum(axis=0)
    if totals.max(initial=0) >= (1 << TOTAL_BITS):
        raise RangeError("cell sum above 26 bits")
    return [int(total) for total in totals]


# -----------------------------------------------------------------------------
# Noncoherent memory words
# -----------------------------------------------------------------------------

def nc_memory_words(cells, previous=None):
    """NC0 and NC1 as lists of 128-bit ints; words past the cells keep previous."""
    memories = [list(previous[0]), list(previous[1])] if previous else [[0] * NC_WORDS, [0] * NC_WORDS]
    for a in range(len(cells) // CELLS_PER_NC_WORD):
        for bank in range(2):
            word = 0
            for j in range(CELLS_PER_NC_WORD):
                for q in range(2):
                    value = int(cells[CELLS_PER_NC_WORD * a + j, 2 * bank + q])
                    word |= value << (32 * j + 16 * q)
            memories[bank][a] = word
    return memories[0], memories[1]


def nc_memory_cells(nc0, nc1, count):
    cells = np.zeros((count, PRNS), dtype=np.int64)
    for cell in range(count):
        a, j = divmod(cell, CELLS_PER_NC_WORD)
        for bank, memory in enumerate((nc0, nc1)):
            for q in range(2):
                cells[cell, 2 * bank + q] = (memory[a] >> (32 * j + 16 * q)) & CELL_MAX
    return cells


# -----------------------------------------------------------------------------
# Result records
# -----------------------------------------------------------------------------

def header_record(dwell_number, passes, lanes, dual, snapshot, replica_bank, coh_log2,
                  ecc_single, ecc_double):
    return (
        (RECORD_HEADER << 60)
        | ((dwell_number & 0xFF) << 48)
        | ((passes & 0xFF) << 40)
        | ((lanes & 0xFF) << 32)
        | ((dual & 1) << 31)
        | ((snapshot & 1) << 30)
        | ((replica_bank & 1) << 29)
        | ((coh_log2 & 0x7) << 26)
        | (min(ecc_single, HEADER_COUNT_MAX) << 8)
        | min(ecc_double, HEADER_COUNT_MAX)
    )


def peak_record(prn, rank, cell, value):
    return (
        (RECORD_PEAK << 60)
        | ((prn & 0x3) << 56)
        | ((rank & 0x3) << 52)
        | ((cell & 0x3FF) << 32)
        | (value & CELL_MAX)
    )


def sum_record(prn, total):
    return (RECORD_SUM << 60) | ((prn & 0x3) << 56) | (total & ((1 << TOTAL_BITS) - 1))


# -----------------------------------------------------------------------------
# One dwell
# -----------------------------------------------------------------------------

@dataclass
class DwellResult:
    cells: np.ndarray
    peaks: list
    sums: list
    ecc_single: int
    ecc_double: int
    records: list
    nc0: list
    nc1: list
    traces: list = field(default_factory=list)


def run_dwell(config, lanes, snapshot_words, replica_words, dwell_number=1,
              nc_previous=None, keep_traces=False):
    """Run one dwell.

    snapshot_words are the 2048 stored 39-bit words (data and check bits);
    replica_words the 256 64-bit words of the bank in use; nc_previous the
    (NC0, NC1) contents before the dwell, or None for all zero.
    """
    config.check(lanes)

    data, status = secded_decode(np.asarray(snapshot_words, dtype=np.int64))
    ecc_single = min(int((status == ECC_SINGLE).sum()) * config.passes, ECC_COUNT_MAX)
    ecc_double = min(int((status == ECC_DOUBLE).sum()) * config.passes, ECC_COUNT_MAX)

    i_codes, q_codes = unpack_snapshot(data)
    i_values = CODE_VALUES[i_codes]
    q_values = CODE_VALUES[q_codes]
    groups_by_chip = unpack_replica(replica_words)

    old_cells = np.zeros((MAX_CELLS, PRNS), dtype=np.int64)
    if nc_previous is not None:
        old_cells = nc_memory_cells(nc_previous[0], nc_previous[1], MAX_CELLS)

    cells = np.zeros((config.passes * lanes, PRNS), dtype=np.int64)
    traces = []
    for pass_index in range(config.passes):
        trace = run_pass(config, lanes, pass_index, i_values, q_values, groups_by_chip)
        rows = slice(pass_index * lanes, (pass_index + 1) * lanes)
        cells[rows] = pass_cell_values(trace.coherent_i, trace.coherent_q, config.nc_shift,
                                       old_cells[rows])
        if keep_traces:
            traces.append(trace)

    peaks = peak_lists(cells)
    sums = cell_sums(cells)

    records = [header_record(dwell_number, config.passes, lanes, config.dual, config.snapshot,
                             config.replica_bank, config.coh_log2, ecc_single, ecc_double)]
    for prn in range(PRNS):
        for rank, (value, cell) in enumerate(peaks[prn]):
            records.append(peak_record(prn, rank, cell, value))
    for prn in range(PRNS):
        records.append(sum_record(prn, sums[prn]))

    nc0, nc1 = nc_memory_words(cells, nc_previous)
    return DwellResult(cells, peaks, sums, ecc_single, ecc_double, records, nc0, nc1, traces)


def pass_cycles(lanes):
    return SEGMENTS * (SEGMENT_SAMPLES + lanes)

