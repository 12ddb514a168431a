import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as model
import scene

import numpy as np

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def buffers_from_levels(level_i, level_q, slot):
    """Sample buffers holding the given +-1/+-3 levels (ms, 1125) in one slot."""
    nibbles = np.zeros((model.BLOCKS_PER_MS * level_i.shape[0], model.SLOTS), dtype=np.int64)
    flat_i = level_i.reshape(-1)
    flat_q = level_q.reshape(-1)
    nibbles[:, slot] = (8 * (flat_i < 0) + 4 * (np.abs(flat_i) == 3)
                        + 2 * (flat_q < 0) + (np.abs(flat_q) == 3))
    return model.capture_buffers(nibbles, 0, level_i.shape[0])


class Code(unittest.TestCase):
    def test_chips(self):
        chips = model.CHIPS
        self.assertEqual("".join(map(str, chips[:10])), "1111111000")
        self.assertEqual(len(chips), 511)
        self.assertEqual(int(chips.sum()), 256)

    def test_half_chip_counter(self):
        n = model.half_chip_positions()
        s = np.arange(model.BLOCKS_PER_MS)
        self.assertTrue(np.array_equal(n, (1022 * s) // 1125))
        self.assertEqual(int(n[1124]), 1021)
        self.assertEqual(len(np.unique(n)), 1022)
        self.assertEqual(int(np.count_nonzero(np.bincount(n) == 2)), 1125 - 1022)

    def test_replica_delay(self):
        r = model.replica()
        self.assertEqual(r.shape, (1022, 1125))
        n = model.half_chip_positions()
        for p in (0, 7, 1021):
            expected = 1 - 2 * model.HALF_CHIP_CODE[(n - p) % 1022]
            self.assertTrue(np.array_equal(r[p], expected))


class Channelizer(unittest.TestCase):
    blocks = 96

    def tone(self, k):
        n = np.arange(self.blocks * 8)
        i = np.rint(6 * np.cos(2 * np.pi * k * n / 16)).astype(np.int64)
        q = np.rint(6 * np.sin(2 * np.pi * k * n / 16)).astype(np.int64)
        return i, q

    def dc_share(self, k, rotate):
        re, im = model.channelize(*self.tone(k), self.blocks, rotate)
        bins = (re + 1j * im)[16:]
        power = (np.abs(bins) ** 2).mean(axis=0)
        target = k % 16
        dc = abs(bins[:, target].mean()) ** 2
        return int(np.argmax(power)), dc / power[target], power

    def test_tone_lands_in_its_bin(self):
        for k in range(-7, 7):
            strongest, share, power = self.dc_share(k, True)
            self.assertEqual(strongest, k % 16)
            self.assertGreater(share, 0.99, k)
            others = np.delete(power, k % 16)
            self.assertGreater(power[k % 16], 100 * others.max(), k)

    def test_rotation_matters(self):
        for k in range(-7, 7):
            _, share, _ = self.dc_share(k, False)
            if k % 2:
                self.assertLess(share, 0.01, k)
            else:
                self.assertGreater(share, 0.99, k)

    def test_slot_mapping(self):
        self.assertEqual(model.slot_bin(0), 9)
        self.assertEqual(model.slot_bin(7), 0)
        self.assertEqual(model.slot_bin(13), 6)

    def test_bounds(self):
        self.assertEqual(int(model.H.sum()), 8202)
        worst = 8 * np.abs(model.H.reshape(8, 16)).sum(axis=0).max()
        self.assertEqual(int(worst), 6560)
        self.assertLess(worst >> 3, 1 << 10)
        i = np.where(np.tile(model.H[::-1], 4) < 0, 7, -8)
        re, im = model.channelize(i, i, 64)
        self.assertLessEqual(np.abs(re).max(), (1 << 15) - 1)

    def test_group_delay(self):
        self.assertAlmostEqual(model.GROUP_DELAY_HALF_CHIPS, 63.5 * 1022 / 9000)
        h = model.H
        self.assertTrue(np.array_equal(h, h[::-1]))


class Requantizer(unittest.TestCase):
    def test_lower_clamp(self):
        zeros = np.zeros((600, 14), dtype=np.int64)
        nibbles, acc = model.requantize(zeros, zeros)
        self.assertTrue(np.all(acc == 16))
        self.assertTrue(np.all(nibbles[-1] == 0))

    def test_upper_clamp(self):
        big = np.full((10, 14), 70000, dtype=np.int64)
        _, acc = model.requantize(big, -big, state=[model.REQ_MAX - 5] * 14)
        self.assertTrue(np.all(acc == model.REQ_MAX))

    def test_threshold_before_update(self):
        values = np.array([[64], [63], [-64], [-65]], dtype=np.int64)
        nibbles, acc = model.requantize(values, values)
        self.assertEqual(list(nibbles[:, 0]), [0b0101, 0b0000, 0b1010, 0b1111])
        self.assertEqual(int(acc[0]), 1024 + 4 - 2 - 2 + 4)

    def test_fixed(self):
        values = np.array([[9], [10], [-10], [-11]], dtype=np.int64)
        nibbles, acc = model.requantize(values, values, adapt=False, threshold=10)
        self.assertEqual(list(nibbles[:, 0]), [0b0000, 0b0101, 0b1010, 0b1111])
        self.assertEqual(int(acc[0]), 1024)


class AdcAndAgc(unittest.TestCase):
    def test_first_counted(self):
        for edge, k0 in ((0, 0), (10, 0), (11, 1), (20, 1), (23, 1), (24, 2), (36, 2), (37, 3)):
            self.assertEqual(model.first_counted(edge), k0, edge)
            self.assertGreaterEqual(13 * k0 + 13, edge + 3)
            self.assertTrue(k0 == 0 or 13 * (k0 - 1) + 13 < edge + 3)

    def test_code(self):
        self.assertEqual(list(model.adc_code([-1, 0, 5, 6, 2047, -2048], 32)), [-1, 0, 0, 1, 7, -8])
        self.assertEqual(int(model.adc_code(100, 0)), 6)

    def test_gain_steps_after_window(self):
        loud = np.full(4096, 400, dtype=np.int64)
        i, q, trace = model.adc_samples((loud, loud), 20, 4096)
        self.assertEqual([t[3] for t in trace], [31, 30, 29, 28])
        self.assertEqual(int(i[1023]), 7)
        quiet = np.full(3072, -16, dtype=np.int64)
        i, q, trace = model.adc_samples((quiet, quiet), 20, 3072)
        self.assertEqual([t[3] for t in trace], [33, 34, 35])
        self.assertEqual(int(i[1023]), -3)
        self.assertEqual(int(i[1024]), -4)
        self.assertEqual(int(q[2048]), -4)

    def test_manual_and_limits(self):
        quiet = np.full(2048, -16, dtype=np.int64)
        _, _, trace = model.adc_samples((quiet, quiet), 20, 2048, manual_gain=5)
        self.assertEqual([t[2] for t in trace], [5, 5])
        self.assertEqual(model.agc_update(63, 0), 63)
        self.assertEqual(model.agc_update(0, 2048), 0)
        self.assertEqual(model.agc_update(32, 300), 32)
        self.assertEqual(model.agc_update(32, 500), 32)


class Partition(unittest.TestCase):
    def full_scale(self, p0, nms=3):
        r = model.replica()[p0]
        level = np.tile(3 * r, (nms, 1))
        return buffers_from_levels(level, level, 6)

    def test_full_scale_bounds(self):
        for p0 in (0, 31, 511, 1010, 1021):
            result = model.correlate_job(self.full_scale(p0), 6, 10, 3)
            self.assertEqual(result["phase"], p0)
            self.assertEqual(result["value"], 40500)
            self.assertLess(result["sum"], 1 << 26)
            self.assertLess(1022 * 40500, 1 << 26)

    def test_frequency_words(self):
        self.assertEqual(model.bin_freq(10), 0)
        self.assertEqual(model.bin_freq(11), 7457)
        self.assertEqual(model.bin_freq(0), (1 << 24) - 74570)

    def test_tie_takes_lowest_phase(self):
        self.assertEqual(model.search_peak([5, 9, 3, 9] + [0] * 1020)[:2], (9, 1))

    def test_num_corr_independence(self):
        buffers = model.read_buffers(os.path.join(CASES, "scene_a", "buffers.hex"))
        reference, _ = model.sweep(buffers, slots=0b100001, first=3, last=5, nms=3)
        for num_corr in range(32, 65, 4):
            words, _ = model.sweep(buffers, slots=0b100001, first=3, last=5, nms=3, num_corr=num_corr)
            self.assertEqual(words, reference, num_corr)
        first = model.correlate_job(buffers, 5, 14, 2, 48)
        for num_corr in (32, 44, 60, 64):
            garbage = np.full((256, 4), 0xFFFF)
            other = model.correlate_job(buffers, 5, 14, 2, num_corr, sram=garbage)
            self.assertTrue(np.array_equal(other["sums"], first["sums"]))
            self.assertEqual(other["words"], first["words"])


class Results(unittest.TestCase):
    def test_pack_round_trip(self):
        rng = np.random.default_rng(3)
        for _ in range(500):
            fields = dict(slot=int(rng.integers(14)), detected=int(rng.integers(2)),
                          bin=int(rng.integers(21)), phase=int(rng.integers(1022)),
                          peak=int(rng.integers(1 << 16)), mean=int(rng.integers(1 << 16)),
                          sweep_count=int(rng.integers(1 << 12)))
            word = model.pack_result(fields["slot"], fields["detected"], fields["bin"], fields["phase"],
                                     fields["peak"], fields["mean"], fields["sweep_count"])
            self.assertLess(word, 1 << 64)
            self.assertEqual(model.unpack_result(word), fields)
        self.assertEqual(model.pack_result(13, 1, 20, 1021, 0xFFFF, 0xFFFF, 0xFFF), 0xDD3FDFFFFFFFFFFF)

    def test_peak_selection(self):
        results = [(4, 100, 7, 0), (2, 100, 9, 0), (3, 99, 1, 0)]
        self.assertEqual(model.select_peak(results)[0], 2)
        self.assertEqual(model.select_peak(results[::-1])[0], 2)

    def test_detection_rule(self):
        self.assertTrue(model.detected(250, 100, 40))
        self.assertFalse(model.detected(249, 100, 40))

    def test_sweep_order(self):
        jobs = model.job_list(0b10000000000101, 3, 4)
        self.assertEqual(jobs, [(0, 3), (0, 4), (2, 3), (2, 4), (13, 3), (13, 4)])


class Capture(unittest.TestCase):
    def test_layout(self):
        self.assertEqual(model.buffer_address(13, 2, 1124), (6, 256 + 142 + 70, 4))
        self.assertEqual(model.buffer_address(0, 0, 17), (0, 1, 1))
        self.assertEqual(model.capture_start(0), 0)
        self.assertEqual(model.capture_start(1), 1125)
        self.assertEqual(model.capture_start(1125), 1125)

    def test_round_trip(self):
        rng = np.random.default_rng(5)
        nibbles = rng.integers(0, 16, size=(1125 * 4, 14))
        buffers = model.capture_buffers(nibbles, 1125, 3)
        for slot in (0, 7, 13):
            stored = model.buffer_nibbles(buffers, slot, 3).reshape(-1)
            self.assertTrue(np.array_equal(stored, nibbles[1125:, slot]))
        self.assertEqual(buffers[6][256 + 70] >> 20, 0)


class Scene(unittest.TestCase):
    def test_standard_run(self):
        folder = os.path.join(CASES, "scene_a")
        truth = scene.load_truth(folder)
        run = truth["standard_run"]
        buffers, facts = model.front_end(model.read_scene(folder), run["edge_release"], run["arm_block"],
                                         run["capture_ms"])
        self.assertEqual(buffers, model.read_buffers(os.path.join(folder, "buffers.hex")))
        self.assertEqual(facts["reference_sample"], run["reference_sample"])
        words, _ = model.sweep(buffers, run["slots"], run["first"], run["last"], run["nms"],
                               run["det_thresh"], run["sweep_count"])
        self.assertEqual(words, model.read_hex(os.path.join(folder, "expected.hex")))
        found = {model.unpack_result(w)["slot"]: model.unpack_result(w) for w in words}
        for satellite in truth["satellites"]:
            result = found[satellite["slot"]]
            phase, _ = scene.predict_phase(satellite, facts["reference_sample"])
            error = (result["phase"] - phase + 511) % 1022 - 511
            self.assertEqual(result["detected"], 1)
            self.assertEqual(result["bin"], satellite["bin"])
            self.assertLessEqual(abs(error), 2)


if __name__ == "__main__":
    unittest.main(verbosity=2)
