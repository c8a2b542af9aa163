#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Test case generator for the dwell testbench
# =============================================================================

import argparse
import math
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import acq_model as model


# -----------------------------------------------------------------------------
# Signal settings
# -----------------------------------------------------------------------------

NOISE_SIGMA = 1.0
QUANTIZER_THRESHOLD = 1.0
CHIP = 1 << model.FRACTION_BITS
HALF_CHIP = CHIP // 2
QUARTER_CHIP = CHIP // 4


@dataclass
class Satellite:
    prn: int
    code_phase: int
    frequency: int
    amplitude: float
    carrier_phase: float
    note: str


@dataclass
class Case:
    name: str
    config: model.DwellConfig
    seed: int
    satellites: list
    clear_prn: int
    dwell_number: int
    purpose: str
    verify: object = None    # a variant's own claim on its result: a function of the result, or None


# -----------------------------------------------------------------------------
# Satellite placement
# -----------------------------------------------------------------------------

def lane_phase(config, lanes, pass_index, lane, offset=0):
    start = model.lane_start_phases(config, lanes, pass_index)[lane]
    return int((start + offset) % model.phase_modulus(config))


def lane_frequency(config, lanes, pass_index, lane, offset=0):
    frequencies = model.nco_frequencies(config, pass_index)
    nco = lane % 2 if config.dual else 0
    return (frequencies[nco] + offset) & model.NCO_MASK


def chip_phase(config, chips):
    return int(chips * CHIP) % model.phase_modulus(config)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def workload(lanes, lane_spacing=HALF_CHIP):
    config = model.DwellConfig(
        coh_log2=2, dual=0, nc_shift=1, passes=2, code_steps=2, code_length=1023,
        code_start=600 * CHIP, code_rate=0x0001_0000, lane_spacing=lane_spacing,
        doppler_start=0x0060_0000, doppler_step=0x0020_0000,
    )
    satellites = [
        Satellite(0, lane_phase(config, lanes, 1, 5), lane_frequency(config, lanes, 1, 5, 0x1800),
                  0.55, 0.3, "clear, pass 1 lane 5"),
        Satellite(1, chip_phase(config, 130.0), 0x0040_0000, 0.45, 1.1, "code phase outside the window"),
        Satellite(2, chip_phase(config, 880.5), 0xFFA0_0000, 0.40, 2.0, "code phase outside the window"),
        Satellite(3, lane_phase(config, lanes, 0, 9), 0x0160_0000, 0.45, 4.0,
                  "pass 0 lane 9, carrier far from the NCO"),
    ]
    return Case("workload", config, 1001, satellites, 0, 1,
                "Sustained workload: single mode, K = 4, code stepping over two passes.")


def dual(lanes):
    step = 0x0010_0000
    config = model.DwellConfig(
        coh_log2=3, dual=1, nc_shift=2, passes=2, code_steps=2, code_length=4092,
        code_start=2054 * CHIP + HALF_CHIP, code_rate=0x0001_0123, lane_spacing=0x0007_FFFF,
        doppler_start=(-step) & model.NCO_MASK, doppler_step=step,
    )
    satellites = [
        Satellite(1, lane_phase(config, lanes, 1, 7), lane_frequency(config, lanes, 1, 7, 0x0800),
                  0.55, 0.9, "clear, pass 1 lane 7 (NCO1)"),
        Satellite(3, lane_phase(config, lanes, 0, 4, QUARTER_CHIP), lane_frequency(config, lanes, 0, 4),
                  0.45, 2.5, "pass 0 between lane pairs 2 and 3 (NCO0)"),
        Satellite(0, chip_phase(config, 700.0), 0x0030_0000, 0.40, 0.0, "code phase outside the window"),
        Satellite(2, chip_phase(config, 20.25), 0x0000_0000, 0.40, 5.0, "code phase outside the window"),
    ]
    return Case("dual", config, 2002, satellites, 1, 1,
                "Dual-Doppler mode, K = 8, code stepping by LANES / 2 lane spacings. A code of 4092 "
                "chips: the second code step puts lane 0 just above chip 2048, the top bit of the "
                "chip index. LANE_SPACING is one LSB below half a chip, so the code step has most "
                "of its fraction bits set, and CODE_RATE has low fraction bits, so sample phases "
                "sweep across chip edges.")


def coherent1(lanes, lane_spacing=HALF_CHIP):
    config = model.DwellConfig(
        coh_log2=0, dual=0, nc_shift=0, passes=2, code_steps=1, code_length=1023,
        code_start=333 * CHIP, code_rate=0x0001_0000, lane_spacing=lane_spacing,
        doppler_start=0x0080_0000, doppler_step=0x0080_0000,
    )
    satellites = [
        Satellite(2, lane_phase(config, lanes, 1, 7, QUARTER_CHIP), lane_frequency(config, lanes, 1, 7, 0x4000),
                  2.5, 1.7, "clear and strong, pass 1 between lanes 6 and 7; the cell add saturates"),
        Satellite(0, lane_phase(config, lanes, 0, 2), lane_frequency(config, lanes, 0, 2), 0.6, 0.2,
                  "clear, pass 0 lane 2"),
        Satellite(1, chip_phase(config, 900.0), 0x0080_0000, 0.40, 3.3, "code phase outside the window"),
        Satellite(3, chip_phase(config, 40.0), 0x0100_0000, 0.40, 4.4, "code phase outside the window"),
    ]
    return Case("coherent1", config, 3003, satellites, 2, 1,
                "K = 1, 64 coherent blocks per pass, Doppler stepping in single mode.")


def coherent64(lanes, lane_spacing=HALF_CHIP):
    config = model.DwellConfig(
        coh_log2=6, dual=0, nc_shift=0, passes=2, code_steps=1, code_length=1023,
        code_start=512 * CHIP, code_rate=0x0001_0000, lane_spacing=lane_spacing,
        doppler_start=0x0001_8000, doppler_step=0x0000_0400,
    )
    satellites = [
        Satellite(3, lane_phase(config, lanes, 0, 4), lane_frequency(config, lanes, 0, 4, 0x0200),
                  1.6, 0.6, "clear and strong, lane 4 of both passes; magnitude saturates in both"),
        Satellite(1, lane_phase(config, lanes, 0, 9, QUARTER_CHIP), lane_frequency(config, lanes, 0, 9),
                  0.35, 2.1, "weak, between lanes 9 and 10"),
        Satellite(0, lane_phase(config, lanes, 0, 7), lane_frequency(config, lanes, 0, 7), 0.8, 1.96,
                  "lane 7 of both passes; coherent |I| and |Q| between 16,384 and 32,767, "
                  "cell below saturation"),
        Satellite(2, chip_phase(config, 1000.0), 0xFFF0_0000, 0.40, 0.5, "code phase outside the window"),
    ]
    return Case("coherent64", config, 4004, satellites, 3, 1,
                "K = 64, one coherent block per pass; the strongest cells saturate and tie, and PRN 0 "
                "has coherent sums above 16,384 in cells below saturation.")


def wrap(lanes):
    config = model.DwellConfig(
        coh_log2=1, dual=0, nc_shift=3, passes=2, code_steps=2, code_length=1023,
        code_start=3 * CHIP, code_rate=0x0001_0000, lane_spacing=HALF_CHIP,
        doppler_start=0xFFE0_0000, doppler_step=0x0100_0000,
    )
    satellites = [
        Satellite(0, chip_phase(config, -1.0), lane_frequency(config, lanes, 0, 8, 0x1000),
                  0.6, 0.8, "clear, code phase 1022.0 (pass 0 lane 8, across the wrap)"),
        Satellite(2, lane_phase(config, lanes, 1, 2), lane_frequency(config, lanes, 1, 2), 0.45, 2.2,
                  "pass 1 lane 2"),
        Satellite(1, chip_phase(config, 500.0), 0xFFE0_0000, 0.40, 1.0, "code phase outside the window"),
        Satellite(3, chip_phase(config, 2.75), 0x0300_0000, 0.40, 4.0, "pass 0 near lane 0, carrier far off"),
    ]
    return Case("wrap", config, 5005, satellites, 0, 1,
                "CODE_LENGTH 1023 with CODE_START at chip 3: lanes straddle the code wrap.")


def second(lanes):
    step = 0x0008_0000
    config = model.DwellConfig(
        coh_log2=3, dual=1, nc_shift=0, passes=3, code_steps=2, code_length=2047,
        code_start=1500 * CHIP + QUARTER_CHIP, code_rate=0x0001_0400, lane_spacing=0x000F_C000,
        doppler_start=(-3 * step) & model.NCO_MASK, doppler_step=step,
        snapshot=1, replica_bank=1,
    )
    satellites = [
        Satellite(2, lane_phase(config, lanes, 2, 6), lane_frequency(config, lanes, 2, 6, 0x0400),
                  0.55, 2.9, "clear, pass 2 lane 6 (NCO0, Doppler step 1, code step 0)"),
        Satellite(1, lane_phase(config, lanes, 1, 3), lane_frequency(config, lanes, 1, 3), 0.40, 0.4,
                  "pass 1 lane 3 (NCO1, code step 1)"),
        Satellite(0, chip_phase(config, 10.0), 0x0000_0000, 0.40, 1.9, "code phase outside the window"),
        Satellite(3, chip_phase(config, 1200.0), 0x0010_0000, 0.40, 3.6, "code phase outside the window"),
    ]
    return Case("second", config, 6006, satellites, 2, 2,
                "Second dwell after workload: other codes, dual mode, three passes of two code steps "
                "each and a Doppler step; a code step, LANES / 2 lane spacings, is not a whole number of "
                "chips.")


def short(lanes, passes=1, name="short"):
    config = model.DwellConfig(
        coh_log2=2, dual=0, nc_shift=1, passes=passes, code_steps=1, code_length=1023,
        code_start=77 * CHIP, code_rate=0x0001_0000, lane_spacing=HALF_CHIP,
        doppler_start=0x0010_0000, doppler_step=0x0020_0000,
    )
    satellites = [
        Satellite(1, lane_phase(config, lanes, 0, 6), lane_frequency(config, lanes, 0, 6, 0x0C00),
                  0.55, 1.3, "clear, lane 6 of pass 0"),
        Satellite(0, lane_phase(config, lanes, 0, 1, -CHIP // 8), lane_frequency(config, lanes, 0, 1),
                  0.40, 0.1, "pass 0, an eighth of a chip from lane 1 towards lane 2; cells 1, 2 and 0 "
                  "are the three largest of pass 0 and are offered in the order 0, 1, 2, so cells 1 and 2 "
                  "enter above entries filled in the cycles before"),
        Satellite(2, chip_phase(config, 800.0), 0x0030_0000, 0.40, 2.3, "code phase outside the window"),
        Satellite(3, chip_phase(config, 999.5), 0x0050_0000, 0.40, 4.9, "code phase outside the window"),
    ]
    return Case(name, config, 7007, satellites, 1, 1,
                f"Pass length measurement, PASSES = {passes}; PRN 0 has its largest cells among the "
                "first four cells offered, out of value order.")


def short2(lanes):
    return short(lanes, passes=2, name="short2")


CASES = (workload, dual, coherent1, coherent64, wrap, second, short, short2)

# Variants, written to their own folder (tests/cases/variants) for
# tests/case_variants.sh, which runs the bench's tests "workload" and
# "coherent" on them. Each keeps its case's name and purpose and changes one
# thing, for behaviour that the cases above do not reach.
#
# Wide lane spacing: in the cases above a lane trails lane 0 by at most
# LANES / 2 chips in single mode (half a chip a lane) and by fewer in dual
# mode, so the code unit's chip window of the last LANES chips is read only
# in its lower half. The variants of workload, coherent1 and coherent64
# change LANE_SPACING alone, so that the last lanes trail lane 0 by up to
# LANES - 1 chips.
#
# Offer order in every peak list: in short, PRN 0 alone has its three
# largest cells of the pass at cells 1, 2 and 0, offered in the order 0, 1,
# 2, so that later cells enter above entries filled in the cycles before.
# The variants of short and short2 give PRNs 2 and 3 PRN 0's code phase,
# carrier and amplitude (each with its own code and carrier phase), so that
# three of the four lists see that order.

# The case function takes the spacing, since it places satellites on lanes
def widened(case, note):
    case.purpose += f" Variant: LANE_SPACING 0x{case.config.lane_spacing:08x}, {note}."
    return case


def ordered(case):
    satellites = {satellite.prn: satellite for satellite in case.satellites}
    lead = satellites[0]
    for prn in (2, 3):
        satellites[prn].code_phase = lead.code_phase
        satellites[prn].frequency = lead.frequency
        satellites[prn].amplitude = lead.amplitude
        satellites[prn].note = "as PRN 0, with its own code and carrier phase"
    case.purpose += (" Variant: PRNs 2 and 3 take PRN 0's code phase, carrier and amplitude, so that "
                     "three peak lists have their largest cells of pass 0 at cells 1, 2 and 0.")
    return case


def first_cells(result, prns, cells):
    found = {prn: [cell for _, cell in result.peaks[prn][:len(cells)]] for prn in prns}
    wrong = {prn: found[prn] for prn in prns if found[prn] != list(cells)}
    if wrong:
        raise ValueError(f"peak cells {wrong}, expected {list(cells)} for PRNs {list(prns)}")


def workload_wide(lanes):
    return widened(workload(lanes, 0x000F_FFFF),
                   "one LSB below a chip: lane L trails lane 0 by L chips less L LSBs")


def coherent1_wide(lanes):
    return widened(coherent1(lanes, 0x0010_0000),
                   "one chip, the largest accepted: lane L trails lane 0 by exactly L chips")


def coherent64_wide(lanes):
    return widened(coherent64(lanes, 0x000B_A5A5),
                   "about 0.728 chips, with low fraction bits set")


def short_ordered(lanes):
    case = ordered(short(lanes))
    case.verify = lambda result: first_cells(result, (0, 2, 3), (1, 2, 0))
    return case


def short2_ordered(lanes):
    # The same signal as short_ordered with a second pass: pass 0 is alike
    return ordered(short2(lanes))


VARIANTS = (workload_wide, coherent1_wide, coherent64_wide, short_ordered, short2_ordered)


# -----------------------------------------------------------------------------
# Signal synthesis
# -----------------------------------------------------------------------------

def make_codes(seed):
    """Chip bits (PRNS, MAX_CHIPS); chips past the code length are filler."""
    generator = np.random.default_rng(seed)
    return generator.integers(0, 2, size=(model.PRNS, model.MAX_CHIPS), dtype=np.int64)


def synthesize(case, chip_bits):
    config = case.config
    generator = np.random.default_rng(case.seed + 1)
    samples = np.arange(model.SAMPLES, dtype=np.int64)
    signal = generator.normal(0.0, NOISE_SIGMA, model.SAMPLES) \
        + 1j * generator.normal(0.0, NOISE_SIGMA, model.SAMPLES)

    for satellite in case.satellites:
        phases = (satellite.code_phase + samples * config.code_rate) % model.phase_modulus(config)
        chips = phases >> model.FRACTION_BITS
        signs = 1 - 2 * chip_bits[satellite.prn, chips]
        cycles = ((samples * satellite.frequency) & model.NCO_MASK) / float(1 << model.NCO_BITS)
        carrier = np.exp(1j * (2 * math.pi * cycles + satellite.carrier_phase))
        signal = signal + satellite.amplitude * signs * carrier

    def quantize(values):
        return (np.where(values < 0, 2, 0) | np.where(np.abs(values) >= QUANTIZER_THRESHOLD, 1, 0)).astype(np.int64)

    return quantize(signal.real), quantize(signal.imag)


# -----------------------------------------------------------------------------
# Output files
# -----------------------------------------------------------------------------

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def describe(case, lanes, result):
    config = case.config
    lines = [
        f"Case {case.name}, LANES = {lanes}. Generated by model/gen_cases.py; do not edit.",
        case.purpose,
        "",
        "Configuration",
        f"  DWELL_MODE     0x{config.dwell_mode():08x}  (COH_LOG2 {config.coh_log2}, "
        f"DUAL {config.dual}, NC_SHIFT {config.nc_shift})",
        f"  PASSES         {config.passes}",
        f"  CODE_STEPS     {config.code_steps}",
        f"  CODE_LENGTH    {config.code_length}",
        f"  CODE_START     0x{config.code_start:08x}",
        f"  CODE_RATE      0x{config.code_rate:08x}",
        f"  LANE_SPACING   0x{config.lane_spacing:08x}",
        f"  DOPPLER_START  0x{config.doppler_start:08x}",
        f"  DOPPLER_STEP   0x{config.doppler_step:08x}",
        f"  DWELL_START    0x{config.dwell_start():08x}  (snapshot {config.snapshot}, "
        f"replica bank {config.replica_bank}; also in start.hex)",
        "",
        "Signal",
        f"  Seed {case.seed}; noise sigma {NOISE_SIGMA} per component; "
        f"quantizer threshold {QUANTIZER_THRESHOLD}.",
    ]
    for satellite in case.satellites:
        lines.append(
            f"  PRN {satellite.prn}: code phase 0x{satellite.code_phase:08x}, frequency "
            f"0x{satellite.frequency:08x}, amplitude {satellite.amplitude}, {satellite.note}"
        )

    lines += ["", "Expected peaks (rank 0 of each PRN)"]
    for prn in range(model.PRNS):
        value, cell = result.peaks[prn][0]
        marker = "  <- clear satellite" if prn == case.clear_prn else ""
        lines.append(f"  PRN {prn}: cell {cell}, value {value}{marker}")

    lines += [
        "",
        "Files",
        "  snap.hex     2048 data words; sample 8a+k is hex digit 7-k of line a (I code in",
        "               nibble bits [3:2], Q code in [1:0]). Check bits are left to the",
        "               hardware's test write.",
        "  rep.hex      256 replica words. Chips at and above CODE_LENGTH hold random filler",
        "               that the dwell must never read.",
        "  regs.hex     {address[15:0], value[31:0]} configuration writes, ended by",
        "               000000000000.",
        "  start.hex    DWELL_START data.",
        "  records.hex  21 result records. The ECC counts assume no injected errors.",
        f"               The header's dwell number [55:48] is {case.dwell_number}, "
        + ("as the second dwell" if case.dwell_number == 2 else "as the first dwell"),
        "               after reset"
        + (" (this case follows workload)." if case.dwell_number == 2 else "."),
        "               A bench that runs the case at another position patches [55:48].",
        f"  nc0.hex      NC0 and NC1 after the dwell. Words 0 to "
        f"{config.passes * lanes // model.CELLS_PER_NC_WORD - 1} hold the dwell's",
        "  nc1.hex      cells; later words are not written by the dwell, are not checked",
        "               and are given as 0.",
        "",
        f"Pass length {model.pass_cycles(lanes)} clk_core cycles.",
    ]
    return "\n".join(lines) + "\n"


def generate(case_function, lanes, root):
    case = case_function(lanes)
    case.config.check(lanes)
    chip_bits = make_codes(case.seed)
    groups = model.chip_groups(chip_bits)
    replica = model.pack_replica(groups)
    i_codes, q_codes = synthesize(case, chip_bits)
    data = model.pack_snapshot(i_codes, q_codes)
    stored = model.secded_encode(data)

    result = model.run_dwell(case.config, lanes, stored, replica, dwell_number=case.dwell_number)
    if case.verify is not None:
        case.verify(result)

    directory = root / f"lanes{lanes}" / case.name
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "snap.hex", data, 8)
    write_lines(directory / "rep.hex", replica, 16)
    registers = [(address << 32) | value for address, value in case.config.register_writes()]
    write_lines(directory / "regs.hex", registers + [0], 12)
    write_lines(directory / "start.hex", [case.config.dwell_start()], 8)
    write_lines(directory / "records.hex", result.records, 16)
    write_lines(directory / "nc0.hex", result.nc0, 32)
    write_lines(directory / "nc1.hex", result.nc1, 32)
    (directory / "case.txt").write_text(describe(case, lanes, result))
    return case, result


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the dwell test cases.")
    parser.add_argument("--set", choices=("standard", "variants"), default="standard",
                        help="the bench's cases, or their variants")
    parser.add_argument("--output", type=Path,
                        help="default tests/cases for the standard set, tests/cases/variants for the variants")
    parser.add_argument("--lanes", type=int, nargs="+", default=list(model.LANE_CHOICES))
    parser.add_argument("--cases", nargs="+", help="names of functions of the set; default all")
    arguments = parser.parse_args()

    cases_root = Path(__file__).resolve().parent.parent / "tests" / "cases"
    if arguments.set == "standard":
        functions = CASES
        output = arguments.output or cases_root
    else:
        functions = VARIANTS
        output = arguments.output or cases_root / "variants"
    names = [function.__name__ for function in functions]
    for name in arguments.cases or []:
        if name not in names:
            parser.error(f"{name} is not in the {arguments.set} set ({', '.join(names)})")
    selected = [function for function in functions if arguments.cases is None or function.__name__ in arguments.cases]
    started = time.perf_counter()
    for lanes in arguments.lanes:
        for case_function in selected:
            case, result = generate(case_function, lanes, output)
            value, cell = result.peaks[case.clear_prn][0]
            print(f"lanes{lanes:<3d} {case.name:<11s} PRN {case.clear_prn} peak cell {cell:4d} "
                  f"value {value:5d}   second {result.peaks[case.clear_prn][1]}")
    print(f"generated in {time.perf_counter() - started:.1f} s")


if __name__ == "__main__":
    main()
