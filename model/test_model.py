# =============================================================================
# test_model.py  Hand-worked checks of the reference model
# =============================================================================

import unittest

import numpy as np

import acq_model as model


CHIP = 1 << model.FRACTION_BITS


# -----------------------------------------------------------------------------
# Sample code and snapshot packing
# -----------------------------------------------------------------------------

class SampleCodeTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual([model.code_value(code) for code in range(4)], [1, 3, -1, -3])
        self.assertEqual([model.value_code(value) for value in (1, 3, -1, -3)], [0, 1, 2, 3])

    def test_packing(self):
        i_codes = np.zeros(model.SAMPLES, dtype=np.int64)
        q_codes = np.zeros(model.SAMPLES, dtype=np.int64)

        # sample 0: I = -1, Q = +3; sample 15: I = -3, Q = -1
        i_codes[0], q_codes[0] = 2, 1
        i_codes[15], q_codes[15] = 3, 2
        words = model.pack_snapshot(i_codes, q_codes)
        self.assertEqual(int(words[0]), 0x0000_0009)
        self.assertEqual(int(words[1]), 0xE000_0000)

        i_back, q_back = model.unpack_snapshot(words)
        self.assertTrue(np.array_equal(i_back, i_codes))
        self.assertTrue(np.array_equal(q_back, q_codes))


# -----------------------------------------------------------------------------
# SECDED (39,32)
# -----------------------------------------------------------------------------

class SecdedTest(unittest.TestCase):

    # Check bits worked by hand from the position rule:
    # d0 at position 3 sets c0 and c1; d31 at position 38 sets c1, c2 and c5;
    # with all data ones only c3 and c4 cover an odd count (15 positions each).
    HAND = (
        (0x0000_0000, 0x00_0000_0000),
        (0x0000_0001, 0x43_0000_0001),
        (0x8000_0000, 0x26_8000_0000),
        (0xFFFF_FFFF, 0x18_FFFF_FFFF),
        (0x0000_0010, 0x49_0000_0010),
    )

    def test_data_positions(self):
        self.assertEqual(model.DATA_POSITIONS[:5], (3, 5, 6, 7, 9))
        self.assertEqual(model.DATA_POSITIONS[-1], 38)
        self.assertEqual(len(model.DATA_POSITIONS), 32)

    def test_encode(self):
        for data, word in self.HAND:
            self.assertEqual(model.secded_encode(data), word, hex(data))

    def test_clean_word(self):
        for data, word in self.HAND:
            self.assertEqual(model.secded_decode(word), (data, model.ECC_NONE))

    def test_single_data_error(self):
        # d4 sits at position 9: syndrome 9, odd parity
        word = 0x43_0000_0001 ^ (1 << 4)
        self.assertEqual(model.secded_decode(word), (0x0000_0001, model.ECC_SINGLE))

    def test_single_check_error(self):
        for bit in (32, 35, 37, 38):
            word = 0x26_8000_0000 ^ (1 << bit)
            self.assertEqual(model.secded_decode(word), (0x8000_0000, model.ECC_SINGLE), bit)

    def test_every_single_error(self):
        word = model.secded_encode(0x1234_5678)
        for bit in range(39):
            self.assertEqual(model.secded_decode(word ^ (1 << bit)), (0x1234_5678, model.ECC_SINGLE))

    def test_double_error(self):
        word = 0x43_0000_0001 ^ 0x3
        self.assertEqual(model.secded_decode(word), (0x0000_0002, model.ECC_DOUBLE))

    def test_syndrome_above_38(self):
        # d0 (position 3), d29 (position 36) and c6: syndrome 39, odd parity
        word = 0x43_0000_0001 ^ (1 << 0) ^ (1 << 29) ^ (1 << 38)
        self.assertEqual(model.secded_decode(word), (0x2000_0000, model.ECC_DOUBLE))

    def test_array_decode(self):
        words = np.array([0x43_0000_0001, 0x43_0000_0001 ^ (1 << 20), 0x43_0000_0001 ^ 0x6])
        data, status = model.secded_decode(words)
        self.assertEqual(list(data), [1, 1, 7])
        self.assertEqual(list(status), [model.ECC_NONE, model.ECC_SINGLE, model.ECC_DOUBLE])


# -----------------------------------------------------------------------------
# Replica, NCO and code phases
# -----------------------------------------------------------------------------

class ReplicaTest(unittest.TestCase):

    def test_word_layout(self):
        chips = np.zeros((model.PRNS, model.MAX_CHIPS), dtype=np.int64)
        chips[0, 0] = 1
        chips[3, 1] = 1
        chips[2, 31] = 1
        words = model.pack_replica(model.chip_groups(chips))
        self.assertEqual(words[0], 0x81)
        self.assertEqual(words[1], 0x4 << 60)
        self.assertTrue(np.array_equal(model.unpack_replica(words), model.chip_groups(chips)))


class NcoTest(unittest.TestCase):

    def test_wipe_table(self):
        # octant 3 is (c, s) = (-1, 1)
        out_i, out_q = model.wipe_off(np.array([3]), np.array([-1]), np.array([3 << 29]))
        self.assertEqual((int(out_i[0]), int(out_q[0])), (-4, -2))

        # octant 6 is (0, -2)
        out_i, out_q = model.wipe_off(np.array([-3]), np.array([1]), np.array([0xDFFF_FFFF]))
        self.assertEqual((int(out_i[0]), int(out_q[0])), (-2, -6))

    def test_phase_per_sample(self):
        phases = model.nco_phases(0x8000_0001, 4)
        self.assertEqual(list(phases), [0, 0x8000_0001, 0x0000_0002, 0x8000_0003])

    def test_frequencies(self):
        single = model.DwellConfig(code_steps=3, doppler_start=0xFFFF_FFF0, doppler_step=8)
        self.assertEqual(model.nco_frequencies(single, 2), (0xFFFF_FFF0, 0xFFFF_FFF0))
        self.assertEqual(model.nco_frequencies(single, 7), (0x0000_0000, 0x0000_0000))

        dual = model.DwellConfig(dual=1, code_steps=1, doppler_start=0xFFFF_FFF0, doppler_step=8)
        self.assertEqual(model.nco_frequencies(dual, 0), (0xFFFF_FFF0, 0xFFFF_FFF8))
        self.assertEqual(model.nco_frequencies(dual, 1), (0x0000_0000, 0x0000_0008))


class CodePhaseTest(unittest.TestCase):

    def test_single(self):
        config = model.DwellConfig(code_length=1023, code_start=3 * CHIP, lane_spacing=CHIP // 2,
                                   code_steps=2, passes=2)
        self.assertEqual(model.pass_code_start(config, 12, 1), 1020 * CHIP)
        self.assertEqual(model.lane_start_phases(config, 12, 0)[7], 1022 * CHIP + CHIP // 2)
        self.assertEqual(model.lane_start_phases(config, 12, 2)[0], 3 * CHIP)

    def test_dual(self):
        config = model.DwellConfig(dual=1, code_length=1023, code_start=3 * CHIP,
                                   lane_spacing=CHIP // 2, code_steps=2, passes=2)
        self.assertEqual(model.lane_start_phases(config, 12, 0)[7], CHIP + CHIP // 2)
        self.assertEqual(model.pass_code_start(config, 12, 1), 0)
        self.assertEqual(model.lane_start_phases(config, 12, 1)[3], 1022 * CHIP + CHIP // 2)

    def test_rate_and_wrap(self):
        config = model.DwellConfig(code_length=64, code_start=63 * CHIP + 0xF_0000,
                                   code_rate=0x0004_0000)
        chips = model.lane_chips(config, 12, 0, count=4)
        self.assertEqual(list(chips[0]), [63, 0, 0, 0])
        self.assertEqual(list(chips[1]), [63, 63, 63, 0])


# -----------------------------------------------------------------------------
# One lane and one segment
# -----------------------------------------------------------------------------

class LaneSegmentTest(unittest.TestCase):
    """Lane 0 and lane 2 of pass 0, segment 0, worked by hand.

    Chip j of the replica has group j mod 16; CODE_RATE is 1/16 chip, so each
    16-sample window covers one chip. Samples of even windows are (3, 1), of
    odd windows (-1, 1). The NCO frequency is 0, so every sample is doubled.
    """

    def run_pass(self):
        config = model.DwellConfig(code_length=1023, code_start=0, lane_spacing=CHIP // 2)
        window = np.arange(model.SAMPLES) // 16
        i_values = np.where(window % 2 == 0, 3, -1)
        q_values = np.ones(model.SAMPLES, dtype=np.int64)
        groups = np.arange(model.MAX_CHIPS) % 16
        return model.run_pass(config, 12, 0, i_values, q_values, groups)

    def test_lane0(self):
        trace = self.run_pass()
        expected_i = [96 if g % 2 == 0 else -32 for g in range(16)]
        self.assertEqual(list(trace.partial_i[0, 0]), expected_i)
        self.assertEqual(list(trace.partial_q[0, 0]), [32] * 16)

        # PRN 0: 8 x 96 + 8 x 32; other PRNs balance to zero
        self.assertEqual(list(trace.correlation_i[0, 0]), [1024, 0, 0, 0])
        self.assertEqual(list(trace.correlation_q[0, 0]), [0, 0, 0, 0])

    def test_lane2_across_wrap(self):
        # Lane 2 starts at chip 1022 (group 14), then chips 0..14
        trace = self.run_pass()
        expected_i = [-32 if g % 2 == 0 else 96 for g in range(14)] + [64, 0]
        expected_q = [32] * 14 + [64, 0]
        self.assertEqual(list(trace.partial_i[2, 0]), expected_i)
        self.assertEqual(list(trace.partial_q[2, 0]), expected_q)
        self.assertEqual(int(trace.correlation_i[2, 0, 0]), -832)
        self.assertEqual(int(trace.correlation_q[2, 0, 0]), 64)


# -----------------------------------------------------------------------------
# Coherent and noncoherent rules
# -----------------------------------------------------------------------------

class AccumulationTest(unittest.TestCase):

    def test_coherent_blocks(self):
        correlation = np.arange(model.SEGMENTS * model.PRNS).reshape(1, model.SEGMENTS, model.PRNS)
        coherent_i, coherent_q = model.coherent_sums(correlation, -correlation, 5)
        self.assertEqual(coherent_i.shape, (1, 2, 4))
        self.assertEqual(int(coherent_i[0, 1, 0]), sum(4 * s for s in range(32, 64)))
        self.assertEqual(int(coherent_q[0, 0, 3]), -sum(4 * s + 3 for s in range(32)))

    def test_coherent_overflow_detected(self):
        correlation = np.full((1, model.SEGMENTS, model.PRNS), 70000)
        with self.assertRaises(model.RangeError):
            model.coherent_sums(correlation, correlation, 6)

    def test_magnitude(self):
        self.assertEqual(int(model.magnitude(np.array(-7), np.array(4), 0)), 9)
        self.assertEqual(int(model.magnitude(np.array(3), np.array(-11), 0)), 12)
        self.assertEqual(int(model.magnitude(np.array(-7), np.array(4), 1)), 4)
        self.assertEqual(int(model.magnitude(np.array(98304), np.array(-98304), 0)), 65535)
        self.assertEqual(int(model.magnitude(np.array(98304), np.array(-98304), 2)), 36864)

    def test_first_block_rule(self):
        # old memory contents are never added in
        old = np.array([[50000, 1, 65535, 7]])
        coherent_i = np.array([[[10, 10, 0, 0], [65530, 65530, 0, 0]]])
        coherent_q = np.zeros_like(coherent_i)
        cells = model.pass_cell_values(coherent_i, coherent_q, 0, old)
        self.assertEqual(list(cells[0]), [65535, 65535, 0, 0])

        coherent_i = np.array([[[10, 0, 0, 0], [20, 0, 0, 0]]])
        cells = model.pass_cell_values(coherent_i, np.zeros_like(coherent_i), 0, old)
        self.assertEqual(list(cells[0]), [30, 0, 0, 0])

    def test_saturating_add(self):
        self.assertEqual(int(model.noncoherent_update(np.array(65000), np.array(1000), False)), 65535)
        self.assertEqual(int(model.noncoherent_update(np.array(65000), np.array(535), False)), 65535)
        self.assertEqual(int(model.noncoherent_update(np.array(65000), np.array(534), False)), 65534)
        self.assertEqual(int(model.noncoherent_update(np.array(65000), np.array(534), True)), 534)


# -----------------------------------------------------------------------------
# Peak lists and memory layout
# -----------------------------------------------------------------------------

class PeakTest(unittest.TestCase):

    def test_tie_rule(self):
        entries = [None] * 4
        for cell, value in enumerate((5, 9, 9, 3, 9, 7, 9, 9)):
            model.offer_peak(entries, value, cell)
        self.assertEqual(entries, [(9, 1), (9, 2), (9, 4), (9, 6)])

    def test_partial_fill(self):
        entries = [None] * 4
        for cell, value in enumerate((0, 0, 4)):
            model.offer_peak(entries, value, cell)
        self.assertEqual(entries, [(4, 2), (0, 0), (0, 1), None])

    def test_lists_and_sums(self):
        cells = np.zeros((12, 4), dtype=np.int64)
        cells[:, 1] = [3, 8, 8, 1, 0, 8, 2, 2, 9, 0, 0, 1]
        cells[:, 3] = 65535
        lists = model.peak_lists(cells)
        self.assertEqual(lists[1], [(9, 8), (8, 1), (8, 2), (8, 5)])
        self.assertEqual(lists[3], [(65535, 0), (65535, 1), (65535, 2), (65535, 3)])
        self.assertEqual(model.cell_sums(cells), [0, 42, 0, 12 * 65535])


class NcLayoutTest(unittest.TestCase):

    def test_word_layout(self):
        cells = np.zeros((8, 4), dtype=np.int64)
        cells[1, 1] = 0xABCD
        cells[6, 2] = 0x1234
        cells[7, 3] = 0xFFFF
        nc0, nc1 = model.nc_memory_words(cells)
        self.assertEqual(nc0[0], 0xABCD << 48)
        self.assertEqual(nc1[1], (0xFFFF << 112) | (0x1234 << 64))
        self.assertEqual(nc0[2], 0)
        self.assertTrue(np.array_equal(model.nc_memory_cells(nc0, nc1, 8), cells))


# -----------------------------------------------------------------------------
# Result records
# -----------------------------------------------------------------------------

class RecordTest(unittest.TestCase):

    def test_header(self):
        record = model.header_record(dwell_number=257, passes=2, lanes=16, dual=1, snapshot=1,
                                     replica_bank=0, coh_log2=6, ecc_single=300, ecc_double=2)
        self.assertEqual(record, 0x1001_0210_D800_FF02)

    def test_peak(self):
        self.assertEqual(model.peak_record(2, 3, 0x3A5, 0xBEEF), 0x2230_03A5_0000_BEEF)

    def test_sum(self):
        self.assertEqual(model.sum_record(3, 0x3FF_FFFF), 0x3300_0000_03FF_FFFF)


# -----------------------------------------------------------------------------
# Whole dwell against a sample-by-sample loop
# -----------------------------------------------------------------------------

def scalar_pass_cells(config, lanes, pass_index, i_values, q_values, groups_by_chip):
    """Same rules as the model, one sample and one lane at a time."""
    length = 1 << config.coh_log2
    modulus = config.code_length << model.FRACTION_BITS
    mask = (1 << 32) - 1
    code_step = pass_index % config.code_steps
    doppler_step = pass_index // config.code_steps
    group_size = lanes // 2 if config.dual else lanes
    start = (config.code_start - code_step * group_size * config.lane_spacing) % modulus

    table = ((2, 0), (1, 1), (0, 2), (-1, 1), (-2, 0), (-1, -1), (0, -2), (1, -1))
    cells = []
    for lane in range(lanes):
        offset = lane // 2 if config.dual else lane
        phase = (start - offset * config.lane_spacing) % modulus
        if config.dual:
            frequency = config.doppler_start + (2 * doppler_step + lane % 2) * config.doppler_step
        else:
            frequency = config.doppler_start + doppler_step * config.doppler_step
        frequency &= mask

        carrier = 0
        coherent = [[0, 0] for _ in range(model.PRNS)]
        lane_cells = [0] * model.PRNS
        for segment in range(model.SEGMENTS):
            sums = [[0, 0] for _ in range(model.GROUPS)]
            for n in range(segment * 256, segment * 256 + 256):
                c, s = table[carrier >> 29]
                i, q = int(i_values[n]), int(q_values[n])
                group = int(groups_by_chip[phase >> 20])
                sums[group][0] += i * c + q * s
                sums[group][1] += q * c - i * s
                phase = (phase + config.code_rate) % modulus
                carrier = (carrier + frequency) & mask

            for prn in range(model.PRNS):
                total_i = sum(-sums[g][0] if (g >> prn) & 1 else sums[g][0] for g in range(16))
                total_q = sum(-sums[g][1] if (g >> prn) & 1 else sums[g][1] for g in range(16))
                if segment % length == 0:
                    coherent[prn] = [total_i, total_q]
                else:
                    coherent[prn][0] += total_i
                    coherent[prn][1] += total_q
                if segment % length == length - 1:
                    a, b = abs(coherent[prn][0]), abs(coherent[prn][1])
                    value = min((max(a, b) + (min(a, b) >> 1)) >> config.nc_shift, 65535)
                    if segment < length:
                        lane_cells[prn] = value
                    else:
                        lane_cells[prn] = min(lane_cells[prn] + value, 65535)
        cells.append(lane_cells)
    return cells


class DwellTest(unittest.TestCase):

    def test_against_scalar_loop(self):
        generator = np.random.default_rng(11)
        data = generator.integers(0, 1 << 32, model.SNAP_WORDS)
        groups = generator.integers(0, 16, model.MAX_CHIPS)
        replica = model.pack_replica(groups)
        config = model.DwellConfig(
            coh_log2=3, dual=1, nc_shift=1, passes=2, code_steps=1, code_length=97,
            code_start=5 * CHIP + 0x1234, code_rate=0x0003_FFFF, lane_spacing=0x000F_0001,
            doppler_start=0xFFF0_0000, doppler_step=0x0123_4567,
        )
        result = model.run_dwell(config, 12, model.secded_encode(data), replica)

        i_codes, q_codes = model.unpack_snapshot(data)
        i_values = model.CODE_VALUES[i_codes]
        q_values = model.CODE_VALUES[q_codes]
        expected = scalar_pass_cells(config, 12, 1, i_values, q_values, groups)
        self.assertEqual(result.cells[12:24].tolist(), expected)

    def test_records_and_ecc_counts(self):
        generator = np.random.default_rng(12)
        data = generator.integers(0, 1 << 32, model.SNAP_WORDS)
        stored = model.secded_encode(data)
        stored[5] ^= 1 << 7
        stored[9] ^= (1 << 2) | (1 << 30)
        replica = model.pack_replica(generator.integers(0, 16, model.MAX_CHIPS))
        config = model.DwellConfig(coh_log2=1, passes=3, code_steps=2, snapshot=1, replica_bank=1)
        result = model.run_dwell(config, 16, stored, replica, dwell_number=4)

        # each word is read once per pass
        self.assertEqual((result.ecc_single, result.ecc_double), (3, 3))
        self.assertEqual(len(result.records), model.RECORD_COUNT)
        self.assertEqual(result.records[0], 0x1004_0310_6400_0303)
        self.assertEqual(result.records[1] >> 60, 2)
        self.assertEqual(result.records[17], (3 << 60) | result.sums[0])
        self.assertEqual(result.records[20] >> 56, 0x33)
        self.assertEqual(result.cells.shape, (48, 4))
        self.assertEqual(result.nc0[12], 0)

    def test_refused_configuration(self):
        bad = (
            model.DwellConfig(passes=86),
            model.DwellConfig(code_steps=0),
            model.DwellConfig(code_length=63),
            model.DwellConfig(code_length=100, code_start=100 * CHIP),
            model.DwellConfig(code_rate=0x0004_0001),
            model.DwellConfig(lane_spacing=0x0010_0001),
            model.DwellConfig(coh_log2=7),
        )
        for config in bad:
            with self.assertRaises(ValueError):
                config.check(12)
        model.DwellConfig(passes=85, code_length=4096, code_start=4095 * CHIP,
                          code_rate=0x0004_0000, lane_spacing=0x0010_0000, coh_log2=6).check(12)


if __name__ == "__main__":
    unittest.main()
