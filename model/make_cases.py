#!/usr/bin/env python3
# Test case generator

import argparse
import math
import os
import pathlib
import random
import sys
import textwrap

# Pin the BLAS pool to one thread before numpy loads it, because its idle
# threads spin on every core and the model only multiplies integers
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import nozzle_model as model  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
COMMAND = "python3 model/make_cases.py"

# Grid of damped resonances
#
# A record is 256 samples (21.3 us at 12 MS/s). The frequency bins sit
# 2 cycles a record apart, from 6 to 36 cycles a record (281 kHz to 1.69 MHz),
# which is about the peak width of the fastest decay and keeps at least seven
# samples a period. Decay bin 0 falls to 1/e at the end of the record and bin 3
# within its first eighth (Q of about 2 to 110), so a rising decay bin means
# stronger damping.
CYCLES_PER_RECORD = [6 + 2 * frequency for frequency in range(16)]
DECAY_SAMPLES = [256, 128, 64, 32]


class Stream:
    """Draws from random.random() only, whose sequence Python keeps stable."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.source.random()

    def integer(self, low, high):
        return low + int(self.source.random() * (high - low + 1))

    def choice(self, items):
        return items[self.integer(0, len(items) - 1)]

    def normal(self, sigma):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.source.random()))
        return sigma * radius * math.cos(2.0 * math.pi * self.source.random())

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.integer(0, index)
            items[index], items[other] = items[other], items[index]


def ring_energy(decay):
    return sum(0.5 * math.exp(-2.0 * t / decay) for t in range(model.TAPS))


def grid_templates():
    templates = np.zeros((model.TEMPLATES, model.TAPS), dtype=np.int64)
    fastest = ring_energy(DECAY_SAMPLES[-1])
    for frequency, cycles in enumerate(CYCLES_PER_RECORD):
        for decay, samples in enumerate(DECAY_SAMPLES):
            # Scale every template to the energy of the fastest one, because
            # an unscaled correlator always picks the slowest decay.
            amplitude = 127.0 * math.sqrt(fastest / ring_energy(samples))
            for t in range(model.TAPS):
                value = amplitude * math.exp(-t / samples) * math.cos(
                    2.0 * math.pi * cycles * t / model.TAPS)
                templates[4 * frequency + decay, t] = round(value)
    return templates


def resonance(stream, cycles, decay, amplitude, phase, noise):
    record = np.zeros(model.TAPS, dtype=np.int64)
    for t in range(model.TAPS):
        value = amplitude * math.exp(-t / decay) * math.cos(
            2.0 * math.pi * cycles * t / model.TAPS + phase)
        value += stream.normal(noise)
        record[t] = model.clamp(round(value), -2048, 2047)
    return record


def set_samples(records):
    return np.stack(records, axis=1)


# Hex files

def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as output:
        for value in values:
            output.write(f"{int(value) & mask:0{digits}x}\n")


def write_case(folder, templates, config_words, seeds, sets):
    folder.mkdir(parents=True, exist_ok=True)
    config = model.Config.from_registers(*config_words)
    sensor = model.NozzleSensor(templates, config, seeds)

    # Run every record in order
    results = []
    for nozzles, samples in sets:
        results.extend(sensor.run_set(nozzles, samples))

    write_hex(folder / "templates.hex", templates.reshape(-1), 2)
    write_hex(folder / "config.hex", config_words, 8)
    write_hex(folder / "seeds.hex", seeds, 16)
    write_hex(folder / "sets.hex", [len(sets)], 8)
    write_hex(folder / "nozzles.hex",
              [model.pack_nozzles(nozzles) for nozzles, _ in sets], 10)
    write_hex(folder / "samples.hex",
              [model.pack_beat(beat) for _, samples in sets
               for beat in samples], 12)
    write_hex(folder / "expected.hex",
              [model.pack_result(result) for result in results], 16)
    write_hex(folder / "scores.hex",
              [score for result in results for score in result.scores], 8)
    write_hex(folder / "baselines.hex", sensor.baselines, 16)
    return results, sensor.baselines


def class_counts(results):
    counts = [0, 0, 0, 0]
    for result in results:
        counts[result.class_code] += 1
    return counts


def check_sequence(results, seeds, baselines):
    nozzles = [result.nozzle for result in results]
    healthy_record = [result.class_code == model.HEALTHY for result in results]

    # Find the same nozzle across and within sets
    across_sets = [(index, index + 1)
                   for index in range(3, len(results) - 1, 4)
                   if nozzles[index] == nozzles[index + 1]]
    within_set = [(first, second)
                  for first in range(len(results))
                  for second in range(first + 1, first - first % 4 + 4)
                  if nozzles[first] == nozzles[second]]
    both_healthy = [pair for pair in across_sets + within_set
                    if healthy_record[pair[0]] and healthy_record[pair[1]]]

    # Compare the final words with the seeds
    healthy = {nozzles[index] for index in range(len(results))
               if healthy_record[index]}
    faulty_only = set(nozzles) - healthy
    faulty_classes = {result.class_code for result in results
                      if result.nozzle in faulty_only}
    updated = [nozzle for nozzle in healthy
               if baselines[nozzle] != seeds[nozzle]]
    changed = [nozzle for nozzle in range(model.NOZZLES)
               if nozzle not in healthy and baselines[nozzle] != seeds[nozzle]]

    assert across_sets, "no nozzle runs in channel 3 and the next channel 0"
    assert within_set, "no nozzle runs twice in one set"
    assert any(pair in both_healthy for pair in across_sets), \
        "no healthy pair runs across sets"
    assert any(pair in both_healthy for pair in within_set), \
        "no healthy pair runs within a set"
    assert updated, "no healthy record changed its word"
    assert not changed, f"words changed without a healthy record: {changed}"
    assert {model.BUBBLE, model.CLOG, model.DRY} <= faulty_classes, \
        "bubble, clog and dry records of untouched nozzles are missing"
    for code, count in enumerate(class_counts(results)):
        assert count >= 4, f"only {count} {model.CLASS_NAMES[code]} records"
    return {"across_sets": len(across_sets), "within_set": len(within_set),
            "both_healthy": len(both_healthy), "updated": len(updated),
            "faulty_only": len(faulty_only)}


def write_readme(folder, title, paragraphs, results, facts):
    counts = class_counts(results)
    summary = (
        f"The case holds {len(results) // 4} record sets ({len(results)} "
        f"records). A nozzle runs in channel 3 of one set and again in "
        f"channel 0 of the next {facts['across_sets']} times, and twice in "
        f"one set {facts['within_set']} times. In {facts['both_healthy']} of "
        f"these pairs both records are healthy, so the second record sees "
        f"the first one's update. {facts['updated']} nozzles end with an "
        f"updated word. {facts['faulty_only']} nozzles have only bubble, "
        f"clog or dry records, so their words end as seeded.")
    header = (
        f"The files in this folder are generated by ``{COMMAND}``, run from "
        "the repository root. Do not edit them by hand. Run the command "
        "again after a change to the generator or to the reference model, "
        "and commit its output.")
    lines = [title, "=" * len(title), ""]
    for paragraph in [header] + paragraphs + [summary]:
        lines += textwrap.wrap(paragraph, width=78) + [""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Class", "     - Records"]
    for name, count in zip(model.CLASS_NAMES, counts):
        lines += [f"   * - {name}", f"     - {count}"]
    (folder / "README.rst").write_text("\n".join(lines) + "\n")


# Grid case

GRID_SHIFT = 0x00000566
GRID_MULTIPLE = 0x00000333
GRID_SCORE_FLOOR = 0x00000060
GRID_SETS = 64


def grid_nozzle(stream, frequency, decay, templates):
    # Redraw until a clean record lands clearly on its own grid point
    for _ in range(100):
        profile = {"cycles": CYCLES_PER_RECORD[frequency]
                   + stream.uniform(-0.15, 0.15),
                   "decay": DECAY_SAMPLES[decay] * stream.uniform(0.95, 1.05),
                   "amplitude": stream.uniform(1450.0, 1800.0),
                   "phase": stream.uniform(-0.2, 0.2)}
        clean = resonance(stream, profile["cycles"], profile["decay"],
                          profile["amplitude"], profile["phase"], 0.0)
        scores = model.correlate(templates, clean)
        winner, raw = model.peak(scores)
        runner_up = np.partition(scores, -2)[-2]
        if winner == 4 * frequency + decay and raw >= 1.015 * runner_up:
            profile["frequency"] = frequency
            profile["decay_bin"] = decay
            profile["score"] = model.reported_score(raw)
            return profile
    raise RuntimeError(f"no profile lands on bin {frequency}, {decay}")


def grid_seed(profile):
    return model.pack_baseline({
        "f_mean": model.BIN_ONE * profile["frequency"],
        "f_mad": 48,
        "d_mean": model.BIN_ONE * profile["decay_bin"],
        "d_mad": 40,
        "s_mean": profile["score"],
        "s_mad": max(1, profile["score"] // 16)})


def grid_record(stream, profile, fault):
    cycles = profile["cycles"] + stream.uniform(-0.05, 0.05)
    decay = profile["decay"] * stream.uniform(0.97, 1.03)
    amplitude = profile["amplitude"] * stream.uniform(0.96, 1.04)
    phase = profile["phase"] + stream.uniform(-0.1, 0.1)

    # Apply the fault
    if fault == model.BUBBLE:
        cycles += 2.0 * stream.integer(2, 4)
    elif fault == model.CLOG:
        faster = min(3, profile["decay_bin"] + stream.integer(1, 2))
        decay = DECAY_SAMPLES[faster] * stream.uniform(0.95, 1.05)
        amplitude *= 0.6
    elif fault == model.DRY:
        amplitude *= 0.03
    return resonance(stream, cycles, decay, amplitude, phase, 12.0)


def grid_case(folder):
    stream = Stream(20240611)
    templates = grid_templates()

    # Pick nozzles, even and odd neighbours among them
    numbers = []
    while len(numbers) < 70:
        base = 2 * stream.integer(0, 511)
        for nozzle in (base, base + 1):
            if nozzle not in numbers and stream.source.random() < 0.7:
                numbers.append(nozzle)
    grid_nozzles = numbers[:64]
    dry_nozzle, bubble_nozzle, clog_nozzle = numbers[64:67]

    # Give each nozzle its resonance and seed
    profiles = {}
    for index, nozzle in enumerate(grid_nozzles):
        profiles[nozzle] = grid_nozzle(stream, index // 4, index % 4,
                                       templates)
    profiles[dry_nozzle] = grid_nozzle(stream, 7, 1, templates)
    profiles[bubble_nozzle] = grid_nozzle(stream, 4, 0, templates)
    profiles[clog_nozzle] = grid_nozzle(stream, 10, 2, templates)
    seeds = []
    for nozzle in range(model.NOZZLES):
        if nozzle not in profiles:
            spare = grid_nozzle(stream, stream.integer(0, 15),
                                stream.integer(0, 3), templates)
            seeds.append(grid_seed(spare))
        else:
            seeds.append(grid_seed(profiles[nozzle]))

    # Order the records
    order = grid_nozzles * 3 + [dry_nozzle, bubble_nozzle, clog_nozzle] * 4
    while len(order) < 4 * GRID_SETS:
        order.append(stream.choice(grid_nozzles))
    stream.shuffle(order)
    for first in (19, 83, 151, 211):
        order[first + 1] = order[first]
    for first in (41, 122, 200):
        order[first + 1] = order[first]
    order[4 * 31 + 3] = order[4 * 31]

    # Choose the faults
    faults = []
    for nozzle in order:
        if nozzle == dry_nozzle:
            faults.append(model.DRY)
        elif nozzle == bubble_nozzle:
            faults.append(model.BUBBLE)
        elif nozzle == clog_nozzle:
            faults.append(model.CLOG)
        elif stream.source.random() < 0.12:
            choices = [model.CLOG, model.DRY]
            if profiles[nozzle]["frequency"] <= 11:
                choices.append(model.BUBBLE)
            faults.append(stream.choice(choices))
        else:
            faults.append(model.HEALTHY)

    # Build the record sets
    sets = []
    for first in range(0, len(order), 4):
        nozzles = order[first:first + 4]
        records = [grid_record(stream, profiles[nozzle], fault)
                   for nozzle, fault in zip(nozzles, faults[first:first + 4])]
        sets.append((nozzles, set_samples(records)))

    results, baselines = write_case(
        folder, templates, [GRID_SHIFT, GRID_MULTIPLE, GRID_SCORE_FLOOR],
        seeds, sets)
    mismatches = [index for index, result in enumerate(results)
                  if result.class_code != faults[index]]
    assert not mismatches, \
        f"records classified against their fault: {mismatches}"
    winners = {result.winner for result in results}
    assert len(winners) == model.TEMPLATES, \
        f"templates that never win: {sorted(set(range(64)) - winners)}"
    facts = check_sequence(results, seeds, baselines)
    write_readme(folder, "Grid case", [
        "The templates are the 16 by 4 grid of damped resonances in "
        "``model/make_cases.py``, scaled to equal energy. Each of 64 nozzles "
        "has its own resonance on one grid point, so every template wins at "
        "least once, and its word is seeded from a clean record of it. The "
        "records add digitizer noise and small changes from record to record.",
        "About one record in eight carries a fault. A bubble raises the "
        "frequency by two to four bins, a clog moves the decay two bins "
        "faster at most and lowers the amplitude, and a dry nozzle rings at "
        "3% of its amplitude. Three further nozzles are dry, bubbled or "
        "clogged on every record. Every record is classified as its fault "
        "predicts."], results, facts)
    return results


# Corner case

CORNER_SHIFT = 0x5A5AF1F8
CORNER_MULTIPLE = 0xC3A50F20
CORNER_SCORE_FLOOR = 0xFFFF0040
CORNER_SETS = 24
CLAMP_NOZZLE = 1023
DUPLICATES = ((9, 3), (41, 40), (63, 17))


def corner_templates(stream, pattern):
    templates = np.zeros((model.TEMPLATES, model.TAPS), dtype=np.int64)
    templates[0, :] = -128
    templates[1, :] = np.where(pattern > 0, 127, -128)

    # Keep every template on the positive side of the pattern so that its
    # negative gives a record with 64 negative scores.
    for index in range(2, model.TEMPLATES):
        while True:
            taps = np.array([stream.integer(-128, 127)
                             for _ in range(model.TAPS)], dtype=np.int64)
            if int(pattern @ taps) < 0:
                taps = np.clip(-taps, -128, 127)
            if int(pattern @ taps) > 0:
                break
        templates[index] = taps

    # Duplicate a few templates to force ties
    for copy, original in DUPLICATES:
        templates[copy] = templates[original]
    return templates


def corner_records(stream, templates, pattern):
    records = []

    # Largest score
    records.append(np.full(model.TAPS, -2048, dtype=np.int64))
    records.append(np.full(model.TAPS, -2048, dtype=np.int64))

    # All scores negative
    for magnitude in (2047, 1000, 37, 1):
        records.append(-magnitude * pattern)
    noisy = [model.clamp(-1500 * int(sign) + stream.integer(-300, 300),
                         -2048, 2047) for sign in pattern]
    records.append(np.array(noisy, dtype=np.int64))

    # All scores zero
    records.append(np.zeros(model.TAPS, dtype=np.int64))

    # Duplicated templates
    for _, original in DUPLICATES:
        records.append(np.clip(16 * templates[original], -2048, 2047))

    # Single taps shared by several templates at their maximum
    for t in range(model.TAPS):
        column = templates[:, t]
        if np.count_nonzero(column == column.max()) >= 2 and column.max() > 0:
            records.append(np.where(np.arange(model.TAPS) == t, 2047, 0))
            if len(records) >= 16:
                break

    # Extreme samples
    for index in (1, 22, 50):
        records.append(np.where(templates[index] >= 0, 2047, -2048))
    for _ in range(6):
        records.append(np.array([stream.choice((-2048, 2047))
                                 for _ in range(model.TAPS)], dtype=np.int64))

    # Random full-range records
    while len(records) < 4 * CORNER_SETS:
        scale = stream.choice((2047, 2047, 1024, 512, 64))
        records.append(np.array([model.clamp(stream.integer(-scale, scale),
                                             -2048, 2047)
                                 for _ in range(model.TAPS)], dtype=np.int64))
    return records


def corner_seed(stream):
    # Draw most fields from the low eighth of their range, where the records'
    # bins and scores fall, and the rest from the full range
    fields = {}
    for name in model.BASELINE_FIELDS:
        top = model.field_maximum(name)
        if stream.source.random() < 0.75:
            top //= 8
        fields[name] = stream.integer(0, top)
    return model.pack_baseline(fields)


def corner_case(folder):
    stream = Stream(19700101)
    signs = [1] * 112 + [-1] * 144
    stream.shuffle(signs)
    pattern = np.array(signs, dtype=np.int64)
    templates = corner_templates(stream, pattern)
    records = corner_records(stream, templates, pattern)

    # Place the special records, then shuffle the rest
    special = records[:2]
    rest = records[2:]
    stream.shuffle(rest)
    records = [special[0]] + rest[:42] + [special[1]] + rest[42:]

    # Choose nozzles with edges and repeats
    pool = [0, 1, 2, 511, 512, 1022, 1023]
    pool += [stream.integer(0, 1023) for _ in range(13)]
    nozzles = [stream.choice(pool) for _ in records]
    nozzles[0] = CLAMP_NOZZLE
    nozzles[43] = CLAMP_NOZZLE
    for first in (3, 27, 47, 71):
        nozzles[first + 1] = nozzles[first]
    for first in (9, 54, 80):
        nozzles[first + 1] = nozzles[first]

    # Seed random words, and one that drives every field to its clamp
    seeds = [corner_seed(stream) for _ in range(model.NOZZLES)]
    seeds[CLAMP_NOZZLE] = model.pack_baseline({
        name: model.field_maximum(name) for name in model.BASELINE_FIELDS})

    # Seed nozzles 0 to 2 to pass every row but the floor
    for nozzle in (0, 1, 2):
        seeds[nozzle] = model.pack_baseline({
            "f_mean": 2047, "f_mad": 1023, "d_mean": 511, "d_mad": 255,
            "s_mean": 0, "s_mad": 0})

    # Build the record sets
    sets = []
    for first in range(0, len(records), 4):
        sets.append((nozzles[first:first + 4],
                     set_samples(records[first:first + 4])))
    results, baselines = write_case(
        folder, templates, [CORNER_SHIFT, CORNER_MULTIPLE, CORNER_SCORE_FLOOR],
        seeds, sets)

    # Confirm the corners were reached
    negative = sum(1 for result in results if result.raw_score < 0)
    assert results[0].raw_score == 1 << 26 and results[0].score == 16384
    assert results[0].class_code == model.HEALTHY
    assert negative >= 4, "too few negative winners"
    for copy, original in DUPLICATES:
        assert any(result.winner == original
                   and result.scores[copy] == result.raw_score
                   for result in results), f"template {copy} never ties"
    tied = [result for result in results
            if result.scores.count(result.raw_score) >= 2]
    assert len(tied) >= 6, "too few tied winners"
    samples = np.stack(records)
    assert samples.min() == -2048 and samples.max() == 2047
    assert templates.min() == -128 and templates.max() == 127
    facts = check_sequence(results, seeds, baselines)
    write_readme(folder, "Corner case", [
        "The templates are random taps, with template 0 at -128 on every tap, "
        "template 1 at -128 and +127, and templates 9, 41 and 63 copies of "
        "3, 40 and 17. Every template correlates positively with one fixed "
        "sign pattern, so a record of the opposite pattern gives 64 negative "
        "scores.",
        f"The records include the largest score of 2^26 (res_score 16384) "
        f"twice on nozzle {CLAMP_NOZZLE}, whose seed makes the first update "
        f"clamp f_mad, d_mad and s_mean at their tops. They also include "
        f"{negative} records whose winner is negative, {len(tied)} records "
        "whose winner is tied, records at -2048 and +2047, and random records "
        "of several amplitudes. The registers are written with zero shift "
        "and multiple fields and with set bits outside their fields."],
        results, facts)
    return results


def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--output", type=pathlib.Path,
                        default=REPOSITORY / "tests" / "cases",
                        help="folder that receives one folder per case")
    arguments = parser.parse_args()

    for name, build in (("grid", grid_case), ("corner", corner_case)):
        print(f"{name}: generating", flush=True)
        results = build(arguments.output / name)
        counts = ", ".join(f"{count} {label}" for label, count in
                           zip(model.CLASS_NAMES, class_counts(results)))
        print(f"{name}: {len(results) // 4} sets, {len(results)} records "
              f"({counts})", flush=True)


if __name__ == "__main__":
    main()
