#!/usr/bin/env python3
# Reference model self-test

import filecmp
import os
import pathlib
import random
import subprocess
import sys
import tempfile
import unittest

# Pin the BLAS pool to one thread before numpy loads it, because its idle
# threads spin on every core and the model only multiplies integers
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import nozzle_model as model  # noqa: E402

MODEL = pathlib.Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"


def random_templates(source):
    return np.array([[source.randint(-128, 127) for _ in range(model.TAPS)]
                     for _ in range(model.TEMPLATES)], dtype=np.int64)


def block_templates():
    # Template i has +127 on taps 4i to 4i+3 only
    templates = np.zeros((model.TEMPLATES, model.TAPS), dtype=np.int64)
    for index in range(model.TEMPLATES):
        templates[index, 4 * index:4 * index + 4] = 127
    return templates


def block_record(index, level):
    record = np.zeros(model.TAPS, dtype=np.int64)
    record[4 * index:4 * index + 4] = level
    return record


def word(f_mean=0, f_mad=0, d_mean=0, d_mad=0, s_mean=0, s_mad=0):
    return model.pack_baseline({"f_mean": f_mean, "f_mad": f_mad,
                                "d_mean": d_mean, "d_mad": d_mad,
                                "s_mean": s_mean, "s_mad": s_mad})


class Scores(unittest.TestCase):

    def test_exact_against_direct_sum(self):
        source = random.Random(7)
        templates = random_templates(source)
        templates[5, :] = -128
        templates[6, :] = 127
        records = [np.full(model.TAPS, -2048), np.full(model.TAPS, 2047)]
        records += [np.array([source.choice((-2048, 2047, source.randint(
            -2048, 2047))) for _ in range(model.TAPS)]) for _ in range(6)]
        for record in records:
            scores = model.correlate(templates, record)
            for index in range(model.TEMPLATES):
                direct = 0
                for t in range(model.TAPS):
                    direct += int(record[t]) * int(templates[index, t])
                self.assertEqual(int(scores[index]), direct)
                self.assertEqual(model.signed(direct, 28), direct)

    def test_ties_go_to_lowest_index(self):
        self.assertEqual(model.peak([5, 9, 9, -1]), (1, 9))
        self.assertEqual(model.peak([0] * 64), (0, 0))
        self.assertEqual(model.peak([-7] * 63 + [-6]), (63, -6))
        source = random.Random(11)
        templates = random_templates(source)
        templates[37] = templates[12]
        templates[63] = templates[12]
        sensor = model.NozzleSensor(templates)
        result = sensor.run_record(4, np.clip(16 * templates[12], -2048, 2047))
        self.assertEqual(result.winner, 12)
        self.assertEqual((result.frequency, result.decay), (3, 0))
        self.assertEqual(result.scores[37], result.raw_score)

    def test_negative_winner_reported_as_zero(self):
        templates = np.full((model.TEMPLATES, model.TAPS), 1, dtype=np.int64)
        templates[22, :] = 0
        templates[22, 0] = 1
        sensor = model.NozzleSensor(templates)
        result = sensor.run_record(9, np.full(model.TAPS, -2048))
        self.assertEqual(result.raw_score, -2048)
        self.assertEqual(result.winner, 22)
        self.assertEqual((result.frequency, result.decay), (5, 2))
        self.assertEqual(result.score, 0)
        self.assertEqual(model.reported_score(-1), 0)
        self.assertEqual(model.reported_score(-(1 << 27)), 0)

    def test_largest_score(self):
        templates = np.zeros((model.TEMPLATES, model.TAPS), dtype=np.int64)
        templates[0, :] = -128
        templates[1, :] = 127
        sensor = model.NozzleSensor(templates)
        result = sensor.run_record(0, np.full(model.TAPS, -2048))
        self.assertEqual(result.raw_score, 1 << 26)
        self.assertEqual(result.score, 16384)
        result = sensor.run_record(0, np.full(model.TAPS, 2047))
        self.assertEqual((result.winner, result.score), (1, 16248))
        self.assertEqual(model.reported_score(4095), 0)
        self.assertEqual(model.reported_score(4096), 1)


class Decisions(unittest.TestCase):

    config = model.Config.from_registers(0x444, 0x333, 100)

    def decide(self, frequency, decay, score, baseline):
        return model.classify(frequency, decay, score, baseline, self.config)

    def test_each_row(self):
        base = word(f_mean=640, f_mad=40, d_mean=128, d_mad=20,
                    s_mean=1000, s_mad=50)

        # Healthy, up to each bound
        self.assertEqual(self.decide(5, 1, 1000, base), model.HEALTHY)
        self.assertEqual(self.decide(5, 1, 850, base), model.HEALTHY)
        self.assertEqual(self.decide(5, 1, 100, word(
            f_mean=640, f_mad=40, d_mean=128, d_mad=20, s_mean=250,
            s_mad=50)), model.HEALTHY)
        self.assertEqual(self.decide(6, 1, 1000, word(
            f_mean=639, f_mad=43, d_mean=128, d_mad=20, s_mean=1000,
            s_mad=50)), model.HEALTHY)
        self.assertEqual(self.decide(5, 2, 1000, word(
            f_mean=640, f_mad=40, d_mean=127, d_mad=43, s_mean=1000,
            s_mad=50)), model.HEALTHY)
        self.assertEqual(self.decide(0, 0, 5000, base), model.HEALTHY)

        # Dry below the floor, ahead of every other row
        self.assertEqual(self.decide(5, 1, 99, base), model.DRY)
        self.assertEqual(self.decide(15, 3, 0, base), model.DRY)

        # Bubble above the frequency bound, ahead of clog
        self.assertEqual(self.decide(6, 1, 1000, base), model.BUBBLE)
        self.assertEqual(self.decide(6, 1, 1000, word(
            f_mean=639, f_mad=42, d_mean=128, d_mad=20, s_mean=1000,
            s_mad=50)), model.BUBBLE)
        self.assertEqual(self.decide(15, 3, 100, base), model.BUBBLE)

        # Clog above the decay bound or below the score bound
        self.assertEqual(self.decide(5, 2, 1000, base), model.CLOG)
        self.assertEqual(self.decide(5, 2, 1000, word(
            f_mean=640, f_mad=40, d_mean=127, d_mad=42, s_mean=1000,
            s_mad=50)), model.CLOG)
        self.assertEqual(self.decide(5, 1, 849, base), model.CLOG)
        self.assertEqual(self.decide(5, 1, 999, word(
            f_mean=640, f_mad=40, d_mean=128, d_mad=20, s_mean=1000,
            s_mad=0)), model.CLOG)

    def test_thresholds_from_registers(self):
        config = model.Config.from_registers(0xFFFFF888, 0xFFFFF000,
                                             0xABCD1234)
        self.assertEqual((config.shift_f, config.shift_d, config.shift_s),
                         (1, 1, 1))
        self.assertEqual((config.k_f, config.k_d, config.k_s), (1, 1, 1))
        self.assertEqual(config.score_floor, 0x1234)
        self.assertEqual(model.shift_register(0x0000_0705), 0x715)
        self.assertEqual(model.multiple_register(0x0000_0F0A), 0xF1A)
        self.assertEqual(model.shift_register(0), 0x111)
        self.assertEqual(model.multiple_register(0), 0x111)
        default = model.Config.from_registers()
        self.assertEqual((default.shift_s, default.k_s, default.score_floor),
                         (4, 3, 0))


class Baseline(unittest.TestCase):

    def test_word_layout(self):
        for name, (low, width) in model.BASELINE_FIELDS.items():
            fields = {other: 0 for other in model.BASELINE_FIELDS}
            fields[name] = (1 << width) - 1
            packed = model.pack_baseline(fields)
            self.assertEqual(packed, ((1 << width) - 1) << low, name)
            self.assertEqual(model.unpack_baseline(packed), fields)
        self.assertEqual(word(f_mean=2047, f_mad=1023, d_mean=511, d_mad=255,
                              s_mean=16383, s_mad=4095), (1 << 64) - 1)
        self.assertEqual(model.baseline_location(1023), (1, 511))
        self.assertEqual(model.baseline_location(6), (0, 3))

    def test_round_and_update(self):
        for shift in range(1, 8):
            for value in range(-600, 600):
                self.assertEqual(model.round_shift(value, shift),
                                 (value + 2 ** (shift - 1)) // 2 ** shift)
        config = model.Config.from_registers(0x321, 0x333, 0)

        # Old mean for the MAD, one shift per quantity
        updated = model.unpack_baseline(model.update(
            word(f_mean=640, f_mad=10, d_mean=300, d_mad=7, s_mean=1000,
                 s_mad=30), 7, 1, 900, config))
        self.assertEqual(updated, {"f_mean": 768, "f_mad": 133,
                                   "d_mean": 257, "d_mad": 48,
                                   "s_mean": 988, "s_mad": 39})

        # Clamp every field at its top
        config = model.Config.from_registers(0x171, 0x333, 0)
        top = word(f_mean=2047, f_mad=1023, d_mean=511, d_mad=255,
                   s_mean=16383, s_mad=4095)
        updated = model.unpack_baseline(model.update(top, 0, 0, 16384, config))
        self.assertEqual(updated, {"f_mean": 1024, "f_mad": 1023,
                                   "d_mean": 507, "d_mad": 255,
                                   "s_mean": 16383, "s_mad": 2048})

    def test_r7_alternating_bins_stay_healthy(self):
        config = model.Config.from_registers(0x777, 0x333, 0)
        templates = block_templates()
        sensor = model.NozzleSensor(templates, config)
        seed = word(f_mean=704, f_mad=64, d_mean=128, d_mad=16, s_mean=190,
                    s_mad=8)
        sensor.baselines[40] = seed
        for record_number in range(500):
            frequency = 5 + record_number % 2
            result = sensor.run_record(40, block_record(4 * frequency + 1,
                                                        1532))
            fields = model.unpack_baseline(sensor.baselines[40])
            self.assertEqual(result.frequency, frequency)
            self.assertEqual(result.score, 190)
            self.assertEqual(result.class_code, model.HEALTHY,
                             f"record {record_number}: {fields}")
            self.assertGreater(fields["f_mad"], 0, f"record {record_number}")
        self.assertGreaterEqual(fields["f_mad"], 48)
        self.assertLessEqual(abs(fields["f_mean"] - 704), 64)

    def test_r2_faulty_records_leave_word(self):
        config = model.Config.from_registers(0x111, 0x111, 50)
        sensor = model.NozzleSensor(block_templates(), config)
        seed = word(f_mean=384, f_mad=30, d_mean=128, d_mad=30, s_mean=190,
                    s_mad=10)
        sensor.baselines[7] = seed
        faults = [(4 * 5 + 1, 1532, model.BUBBLE),
                  (4 * 3 + 3, 1532, model.CLOG),
                  (4 * 3 + 1, 1000, model.CLOG),
                  (4 * 3 + 1, 200, model.DRY)]
        for template, level, expected in faults:
            result = sensor.run_record(7, block_record(template, level))
            self.assertEqual(result.class_code, expected)
            self.assertEqual(sensor.baselines[7], seed,
                             model.CLASS_NAMES[expected])
        result = sensor.run_record(7, block_record(4 * 3 + 1, 1532))
        self.assertEqual(result.class_code, model.HEALTHY)
        self.assertNotEqual(sensor.baselines[7], seed)

    def test_r5_consecutive_records_see_update(self):
        config = model.Config.from_registers(0x222, 0x333, 0)
        sensor = model.NozzleSensor(block_templates(), config)
        seed = word(f_mean=300, f_mad=100, d_mean=200, d_mad=100, s_mean=100,
                    s_mad=60)
        sensor.baselines[200] = seed
        sensor.baselines[201] = seed
        levels = [(4 * 2 + 1, 1532), (4 * 3 + 2, 1100), (4 * 2 + 2, 1300),
                  (4 * 3 + 1, 1532)]

        # Run nozzle 200 in channels 0 and 1, then in channel 3 and the
        # next set's channel 0
        first = np.stack([block_record(*levels[0]), block_record(*levels[1]),
                          block_record(*levels[0]), block_record(*levels[2])],
                         axis=1)
        second = np.stack([block_record(*levels[3])] * 4, axis=1)
        results = sensor.run_set([200, 200, 5, 200], first)
        results += sensor.run_set([200, 6, 7, 8], second)

        # Replay the classifier on nozzle 200 alone
        expected = seed
        for result in (results[0], results[1], results[3], results[4]):
            self.assertEqual(model.classify(result.frequency, result.decay,
                                            result.score, expected, config),
                             result.class_code)
            self.assertEqual(result.class_code, model.HEALTHY)
            expected = model.update(expected, result.frequency, result.decay,
                                    result.score, config)
        self.assertEqual(sensor.baselines[200], expected)
        self.assertEqual(sensor.baselines[201], seed)

    def test_score_baseline_tracks_drift(self):
        config = model.Config.from_registers(0x777, 0x333, 0)
        sensor = model.NozzleSensor(block_templates(), config)
        sensor.baselines[300] = word(f_mean=640, f_mad=32, d_mean=128,
                                     d_mad=32, s_mean=4800, s_mad=32)
        records = 1921
        for record_number in range(records):
            score = 4800 - 960 * record_number // (records - 1)
            class_code = sensor.decide(300, 5, 1, score)
            mean = model.unpack_baseline(sensor.baselines[300])["s_mean"]
            self.assertEqual(class_code, model.HEALTHY,
                             f"record {record_number}, score {score}")
            self.assertLessEqual(abs(mean - score), 64,
                                 f"record {record_number}, score {score}")
        self.assertEqual(score, 3840)


class Ports(unittest.TestCase):

    def test_result_and_beat_packing(self):
        result = model.Result(nozzle=0x2A5, class_code=2, frequency=9,
                              decay=3, score=0xBEEF, winner=39,
                              raw_score=0, scores=())
        self.assertEqual(model.pack_result(result), 0x2A5A7BEEF)
        self.assertEqual(model.unpack_result(0x2A5A7BEEF)["frequency"], 9)
        self.assertEqual(model.pack_beat([-2048, 2047, -1, 5]), 0x005FFF7FF800)
        self.assertEqual(model.unpack_beat(0x005FFF7FF800),
                         [-2048, 2047, -1, 5])
        self.assertEqual(model.pack_nozzles([1, 2, 1023, 512]), 0x803FF00801)
        self.assertEqual(model.unpack_nozzles(0x803FF00801),
                         [1, 2, 1023, 512])


class CaseFiles(unittest.TestCase):

    def read_hex(self, path, lines, digits):
        text = path.read_text().split("\n")
        self.assertEqual(text[-1], "", f"{path} does not end in a newline")
        values = text[:-1]
        self.assertEqual(len(values), lines, path)
        for value in values:
            self.assertEqual(len(value), digits, path)
        return [int(value, 16) for value in values]

    def test_cases_match_model(self):
        for name in ("grid", "corner"):
            folder = CASES / name
            self.assertTrue((folder / "README.rst").is_file(), folder)
            taps = self.read_hex(folder / "templates.hex", 64 * 256, 2)
            config = self.read_hex(folder / "config.hex", 3, 8)
            seeds = self.read_hex(folder / "seeds.hex", 1024, 16)
            sets = self.read_hex(folder / "sets.hex", 1, 8)[0]
            nozzles = self.read_hex(folder / "nozzles.hex", sets, 10)
            beats = self.read_hex(folder / "samples.hex", sets * 256, 12)
            expected = self.read_hex(folder / "expected.hex", 4 * sets, 16)
            scores = self.read_hex(folder / "scores.hex", 4 * sets * 64, 8)
            baselines = self.read_hex(folder / "baselines.hex", 1024, 16)

            templates = np.array([model.signed(tap, 8) for tap in taps])
            sensor = model.NozzleSensor(
                templates.reshape(64, 256),
                model.Config.from_registers(*config), seeds)
            for set_number in range(sets):
                channels = [(nozzles[set_number] >> (10 * channel)) & 0x3FF
                            for channel in range(4)]
                samples = [[model.signed(beats[set_number * 256 + beat]
                                         >> (12 * channel), 12)
                            for channel in range(4)] for beat in range(256)]
                results = sensor.run_set(channels, samples)
                for channel, result in enumerate(results):
                    record = 4 * set_number + channel
                    packed = (result.score | result.decay << 16
                              | result.frequency << 18
                              | result.class_code << 22
                              | result.nozzle << 24)
                    self.assertEqual(packed, expected[record],
                                     f"{name} record {record}")
                    for index in range(64):
                        self.assertEqual(
                            result.scores[index],
                            model.signed(scores[record * 64 + index], 32),
                            f"{name} record {record} template {index}")
            self.assertEqual(sensor.baselines, baselines, name)

    def test_generator_reproduces_cases(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, str(MODEL / "make_cases.py"),
                            "--output", folder], check=True,
                           stdout=subprocess.DEVNULL)
            for name in ("grid", "corner"):
                generated = sorted(path.name for path in
                                   pathlib.Path(folder, name).iterdir())
                committed = sorted(path.name for path in
                                   (CASES / name).iterdir())
                self.assertEqual(generated, committed, name)
                match, mismatch, errors = filecmp.cmpfiles(
                    pathlib.Path(folder, name), CASES / name, committed,
                    shallow=False)
                self.assertEqual(mismatch + errors, [], name)


if __name__ == "__main__":
    unittest.main(verbosity=2)
