# Nozzle health sensor reference model

from dataclasses import dataclass

import numpy as np

TEMPLATES = 64
TAPS = 256
CHANNELS = 4
NOZZLES = 1024

HEALTHY = 0
BUBBLE = 1
CLOG = 2
DRY = 3
CLASS_NAMES = ("healthy", "bubble", "clog", "dry")

SAMPLE_BITS = 12
NOZZLE_BITS = 10
BIN_ONE = 128

# Baseline word fields (low bit, width)
BASELINE_FIELDS = {
    "f_mean": (0, 11),
    "f_mad": (11, 10),
    "d_mean": (21, 9),
    "d_mad": (30, 8),
    "s_mean": (38, 14),
    "s_mad": (52, 12),
}

# Register reset values
SHIFT_RESET = 0x444
MULTIPLE_RESET = 0x333
SCORE_FLOOR_RESET = 0


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# Baseline word

def unpack_baseline(word):
    return {name: (word >> low) & ((1 << width) - 1)
            for name, (low, width) in BASELINE_FIELDS.items()}


def pack_baseline(fields):
    word = 0
    for name, (low, width) in BASELINE_FIELDS.items():
        value = fields[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} is out of range")
        word |= value << low
    return word


def field_maximum(name):
    return (1 << BASELINE_FIELDS[name][1]) - 1


def baseline_location(nozzle):
    return nozzle % 2, nozzle // 2


# Register fields

def nonzero_field(value, low, width):
    field = (value >> low) & ((1 << width) - 1)
    return field or 1


def shift_register(written):
    shift_f = nonzero_field(written, 0, 3)
    shift_d = nonzero_field(written, 4, 3)
    shift_s = nonzero_field(written, 8, 3)
    return shift_f | shift_d << 4 | shift_s << 8


def multiple_register(written):
    k_f = nonzero_field(written, 0, 4)
    k_d = nonzero_field(written, 4, 4)
    k_s = nonzero_field(written, 8, 4)
    return k_f | k_d << 4 | k_s << 8


def score_floor_register(written):
    return written & 0xFFFF


@dataclass(frozen=True)
class Config:
    shift_f: int = 4
    shift_d: int = 4
    shift_s: int = 4
    k_f: int = 3
    k_d: int = 3
    k_s: int = 3
    score_floor: int = 0

    @classmethod
    def from_registers(cls, shift=SHIFT_RESET, multiple=MULTIPLE_RESET,
                       score_floor=SCORE_FLOOR_RESET):
        shift = shift_register(shift)
        multiple = multiple_register(multiple)
        return cls(shift_f=shift & 7,
                   shift_d=(shift >> 4) & 7,
                   shift_s=(shift >> 8) & 7,
                   k_f=multiple & 15,
                   k_d=(multiple >> 4) & 15,
                   k_s=(multiple >> 8) & 15,
                   score_floor=score_floor_register(score_floor))


# Correlation and peak

def check_templates(templates):
    templates = np.asarray(templates, dtype=np.int64)
    if templates.shape != (TEMPLATES, TAPS):
        raise ValueError(f"templates have shape {templates.shape}")
    if templates.min() < -128 or templates.max() > 127:
        raise ValueError("a tap is outside signed 8 bits")
    return templates


def correlate(templates, record):
    record = np.asarray(record, dtype=np.int64)
    if record.shape != (TAPS,):
        raise ValueError(f"record has shape {record.shape}")
    if record.min() < -2048 or record.max() > 2047:
        raise ValueError("a sample is outside signed 12 bits")
    return np.asarray(templates, dtype=np.int64) @ record


def peak(scores):
    winner = 0
    for index in range(1, len(scores)):
        if scores[index] > scores[winner]:
            winner = index
    return winner, int(scores[winner])


def reported_score(score):
    if score < 0:
        return 0
    return (score >> 12) & 0xFFFF


# Classification and update

def classify(frequency, decay, score, word, config):
    fields = unpack_baseline(word)
    bin_f = BIN_ONE * frequency
    bin_d = BIN_ONE * decay
    if score < config.score_floor:
        return DRY
    if bin_f - fields["f_mean"] > config.k_f * fields["f_mad"]:
        return BUBBLE
    if bin_d - fields["d_mean"] > config.k_d * fields["d_mad"]:
        return CLOG
    if fields["s_mean"] - score > config.k_s * fields["s_mad"]:
        return CLOG
    return HEALTHY


def track(value, mean, mad, shift, mean_name, mad_name):
    # Both fields use the old mean
    new_mean = mean + round_shift(value - mean, shift)
    new_mad = mad + round_shift(abs(value - mean) - mad, shift)
    return (clamp(new_mean, 0, field_maximum(mean_name)),
            clamp(new_mad, 0, field_maximum(mad_name)))


def update(word, frequency, decay, score, config):
    fields = unpack_baseline(word)
    fields["f_mean"], fields["f_mad"] = track(
        BIN_ONE * frequency, fields["f_mean"], fields["f_mad"],
        config.shift_f, "f_mean", "f_mad")
    fields["d_mean"], fields["d_mad"] = track(
        BIN_ONE * decay, fields["d_mean"], fields["d_mad"],
        config.shift_d, "d_mean", "d_mad")
    fields["s_mean"], fields["s_mad"] = track(
        score, fields["s_mean"], fields["s_mad"],
        config.shift_s, "s_mean", "s_mad")
    return pack_baseline(fields)


# Result port

@dataclass(frozen=True)
class Result:
    nozzle: int
    class_code: int
    frequency: int
    decay: int
    score: int
    winner: int
    raw_score: int
    scores: tuple


def pack_result(result):
    return (result.score
            | result.decay << 16
            | result.frequency << 18
            | result.class_code << 22
            | result.nozzle << 24)


def unpack_result(word):
    return {"score": word & 0xFFFF,
            "decay": (word >> 16) & 3,
            "frequency": (word >> 18) & 15,
            "class_code": (word >> 22) & 3,
            "nozzle": (word >> 24) & 0x3FF}


# Digitizer beats

def pack_beat(samples):
    beat = 0
    for channel, sample in enumerate(samples):
        beat |= (int(sample) & 0xFFF) << (SAMPLE_BITS * channel)
    return beat


def unpack_beat(beat):
    return [signed(beat >> (SAMPLE_BITS * channel), SAMPLE_BITS)
            for channel in range(CHANNELS)]


def pack_nozzles(nozzles):
    word = 0
    for channel, nozzle in enumerate(nozzles):
        word |= (nozzle & 0x3FF) << (NOZZLE_BITS * channel)
    return word


def unpack_nozzles(word):
    return [(word >> (NOZZLE_BITS * channel)) & 0x3FF
            for channel in range(CHANNELS)]


# Sensor

class NozzleSensor:

    def __init__(self, templates, config=None, baselines=None):
        self.templates = check_templates(templates)
        self.config = config or Config.from_registers()
        if baselines is None:
            baselines = [0] * NOZZLES
        if len(baselines) != NOZZLES:
            raise ValueError("one baseline word per nozzle is needed")
        self.baselines = [int(word) for word in baselines]

    def run_record(self, nozzle, record):
        scores = correlate(self.templates, record)
        winner, raw_score = peak(scores)
        frequency = winner // 4
        decay = winner % 4
        score = reported_score(raw_score)
        class_code = self.decide(nozzle, frequency, decay, score)
        return Result(nozzle, class_code, frequency, decay, score,
                      winner, raw_score, tuple(int(value) for value in scores))

    def decide(self, nozzle, frequency, decay, score):
        word = self.baselines[nozzle]
        class_code = classify(frequency, decay, score, word, self.config)
        if class_code == HEALTHY:
            self.baselines[nozzle] = update(word, frequency, decay, score,
                                            self.config)
        return class_code

    def run_set(self, nozzles, samples):
        samples = np.asarray(samples, dtype=np.int64)
        if samples.shape != (TAPS, CHANNELS):
            raise ValueError(f"record set has shape {samples.shape}")
        return [self.run_record(nozzles[channel], samples[:, channel])
                for channel in range(CHANNELS)]
