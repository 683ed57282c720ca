# WUS reference model

import argparse
import functools
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

SYMBOLS_PER_SUBFRAME = 11
SEQUENCE_LENGTH = 131
GOLD_OFFSET = 1600
PHASE_STEPS = 1024
TABLE_AMPLITUDE = 511
HYPOTHESES = 32
THRESHOLD_ENTRIES = 16
RES_PER_SYMBOL = {0: 12, 1: 24}

SUM_MIN = -2**23
SUM_MAX = 2**23 - 1
ENERGY_MAX = 2**32 - 1

CONTINUE = 0
DETECTED = 1
ABSENT = 2
ERROR = 3
STATUS_NAMES = {CONTINUE: "continue", DETECTED: "detected", ABSENT: "absent", ERROR: "error"}

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


# Rounding and saturation

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def round_product(product):
    magnitude = (abs(product) + 64) >> 7
    return magnitude if product >= 0 else -magnitude


def saturate_sum(value):
    return max(SUM_MIN, min(SUM_MAX, value))


def saturate_energy(value):
    return min(ENERGY_MAX, value)


# Sine and cosine table

def build_table(function):
    table = []
    for phase in range(PHASE_STEPS):
        value = TABLE_AMPLITUDE * function(2 * math.pi * phase / PHASE_STEPS)

        # Refuse a value near a tie, because the float library could then decide the rounding
        assert abs(abs(value) % 1 - 0.5) > 1e-6, f"table value {value} at phase {phase} is near a tie"
        table.append(round_half_away(value))
    return table


COSINE = build_table(math.cos)
SINE = build_table(math.sin)


# Configuration

@dataclass
class Config:
    mode: int = 1
    duration: int = 15
    cell_id: int = 0
    symbol_step: int = 0
    gap_step: int = 0
    roots: list = field(default_factory=lambda: [3 + 16 * g for g in range(8)])
    thresholds: list = field(default_factory=lambda: [0xFFFF] * THRESHOLD_ENTRIES)

    @property
    def res_per_symbol(self):
        return RES_PER_SYMBOL[self.mode]

    @property
    def res_per_subframe(self):
        return SYMBOLS_PER_SUBFRAME * self.res_per_symbol

    @property
    def max_count(self):
        return self.duration + 1

    @property
    def config_word(self):
        return self.mode | self.duration << 8 | self.cell_id << 16

    @property
    def freq_word(self):
        return self.symbol_step | self.gap_step << 16

    @classmethod
    def from_words(cls, config_word, freq_word, root_words, threshold_words):
        return cls(mode=config_word & 1,
                   duration=config_word >> 8 & 0xF,
                   cell_id=config_word >> 16 & 0x1FF,
                   symbol_step=freq_word & 0x3FF,
                   gap_step=freq_word >> 16 & 0x3FF,
                   roots=[word & 0xFF for word in root_words],
                   thresholds=list(threshold_words))


# Zadoff-Chu phase

def zadoff_chu(root, m):
    n = m % SEQUENCE_LENGTH
    q = root * n * (n + 1) % (2 * SEQUENCE_LENGTH)
    z = (PHASE_STEPS * q + SEQUENCE_LENGTH) // (2 * SEQUENCE_LENGTH)
    return n, q, z


# Gold scrambling

def gold_init(cell_id, group, wus_subframe):
    return ((cell_id + 1) * (wus_subframe + 1) % 2048) * 2**12 + group * 2**9 + cell_id


@functools.lru_cache(maxsize=None)
def gold_quadrants(c_init, count):
    length = GOLD_OFFSET + 2 * count
    x1 = [1] + [0] * 30
    x2 = [c_init >> i & 1 for i in range(31)]

    # Run both registers up to the last bit needed
    for i in range(length - 31):
        x1.append(x1[i + 3] ^ x1[i])
        x2.append(x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i])

    # Pair the bits into QPSK quadrants
    bits = [x1[i + GOLD_OFFSET] ^ x2[i + GOLD_OFFSET] for i in range(2 * count)]
    return tuple(bits[2 * m] + 2 * bits[2 * m + 1] for m in range(count))


# Derotation

def derotation(config, count, symbol):
    symbols_before = (count - 1) * SYMBOLS_PER_SUBFRAME + symbol
    return (symbols_before * config.symbol_step + (count - 1) * config.gap_step) % PHASE_STEPS


# Rotation and accumulation

@dataclass
class Step:
    m: int
    n: int
    q: int
    z: int
    d: int
    r: int
    p: int
    cosine: int
    sine: int
    products: tuple
    x: tuple
    total: tuple


def split_data(data):
    y_i = data >> 16 & 0xFFFF
    y_q = data & 0xFFFF
    return y_i - (y_i >> 15 << 16), y_q - (y_q >> 15 << 16)


def rotate(y_i, y_q, phase):
    cosine = COSINE[phase]
    sine = SINE[phase]
    products = (round_product(y_i * cosine),
                round_product(y_q * sine),
                round_product(y_q * cosine),
                round_product(y_i * sine))
    return products, (products[0] + products[1], products[2] - products[3])


def correlation_steps(config, hypothesis, count, samples):
    group, offset = divmod(hypothesis, 4)
    root = config.roots[group]
    quadrants = gold_quadrants(gold_init(config.cell_id, group, count - 1 + offset), len(samples))
    total_i = 0
    total_q = 0
    for m, data in enumerate(samples):
        n, q, z = zadoff_chu(root, m)
        r = derotation(config, count, m // config.res_per_symbol)
        d = quadrants[m]
        p = (256 * d - z + r) % PHASE_STEPS
        products, x = rotate(*split_data(data), p)
        total_i = saturate_sum(total_i + x[0])
        total_q = saturate_sum(total_q + x[1])
        yield Step(m, n, q, z, d, r, p, COSINE[p], SINE[p], products, x, (total_i, total_q))


def correlate(config, hypothesis, count, samples):
    total = (0, 0)
    for step in correlation_steps(config, hypothesis, count, samples):
        total = step.total
    return total


# Energy and noise

def energy_term(total):
    return min((total[0] ** 2 + total[1] ** 2) >> 15, ENERGY_MAX)


def re_power(data):
    y_i, y_q = split_data(data)
    return (y_i * y_i + y_q * y_q) >> 8


# Decision

@dataclass
class Decision:
    status: int
    hypothesis: int
    count: int
    best_energy: int
    noise: int
    index: int = -1

    @property
    def word(self):
        group, offset = divmod(self.hypothesis, 4)
        return self.status | group << 4 | offset << 8 | self.count << 16

    def __str__(self):
        group, offset = divmod(self.hypothesis, 4)
        return (f"c={self.count:2d} {STATUS_NAMES[self.status]:9s} group {group} offset {offset} "
                f"best_energy {self.best_energy:#010x} noise {self.noise:#010x} at RE {self.index}")


def decide(reported, noise, threshold, count, max_count):
    best_energy = max(reported)
    hypothesis = reported.index(best_energy)
    detect = threshold & 0xFFFF
    absence = threshold >> 16 & 0xFFFF
    if best_energy * 2**16 > detect * noise:
        status = DETECTED
    elif count == max_count:
        status = ABSENT
    elif best_energy * 2**16 < absence * noise:
        status = ABSENT
    else:
        status = CONTINUE
    return Decision(status, hypothesis, count, best_energy, noise)


# Detection window

class Window:
    def __init__(self, config):
        self.config = config
        self.count = 0
        self.energies = [0] * HYPOTHESES
        self.first_sums = [None] * HYPOTHESES
        self.noise = 0
        self.open = False
        self.closed = False

    def finish_subframe(self, samples):
        self.count += 1
        config = self.config

        # Sum the subframe's RE power
        subframe_noise = saturate_energy(sum(re_power(data) for data in samples))
        self.noise = saturate_energy(self.noise + subframe_noise)

        # Correlate and combine every hypothesis
        reported = []
        for hypothesis in range(HYPOTHESES):
            total = correlate(config, hypothesis, self.count, samples)
            if self.count % 2 == 1:
                self.first_sums[hypothesis] = total
                reported.append(saturate_energy(self.energies[hypothesis] + energy_term(total)))
            else:
                first = self.first_sums[hypothesis]
                pair = (saturate_sum(first[0] + total[0]), saturate_sum(first[1] + total[1]))
                self.energies[hypothesis] = saturate_energy(self.energies[hypothesis] + energy_term(pair))
                reported.append(self.energies[hypothesis])

        # Decide and close
        threshold = config.thresholds[self.count - 1]
        decision = decide(reported, self.noise, threshold, self.count, config.max_count)
        self.closed = decision.status != CONTINUE
        return decision

    def fail_subframe(self):
        self.count += 1
        self.closed = True
        return Decision(ERROR, 0, self.count, 0, 0)


# Stream intake

@dataclass
class Element:
    data: int
    symbol_last: int
    subframe_last: int

    @property
    def word(self):
        return self.subframe_last << 33 | self.symbol_last << 32 | self.data

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFFFFFF, word >> 32 & 1, word >> 33 & 1)


class Intake:
    def __init__(self, mode, aligned):
        self.mode = mode
        self.aligned = aligned
        self.k = 0
        self.l = 0

    def change_mode(self, mode):
        if mode != self.mode:
            self.aligned = False
        self.mode = mode

    def accept(self, element):
        if not self.aligned:
            if element.subframe_last:
                self.aligned = True
                self.k = 0
                self.l = 0
            return "discard"

        # Check the markers against the position
        last_k = self.k == RES_PER_SYMBOL[self.mode] - 1
        last_l = self.l == SYMBOLS_PER_SUBFRAME - 1
        if element.symbol_last != last_k or element.subframe_last != (last_k and last_l):
            self.aligned = False
            return "error"
        position = (self.k, self.l)

        # Advance the RE and symbol counts
        self.k += 1
        if last_k:
            self.k = 0
            self.l = 0 if last_l else self.l + 1
        return position


@dataclass
class Result:
    decisions: list
    energies: list
    open_at: int
    last_index: int
    errors: list
    subframes: list


def run(config, stream, start_at, aligned=False, mode_in_use=None):
    intake = Intake(config.mode if mode_in_use is None else mode_in_use, aligned)
    window = None
    decisions = []
    energies = [0] * HYPOTHESES
    errors = []
    subframes = []
    samples = []
    open_at = -1
    last_index = -1

    for index, element in enumerate(stream):
        if index == start_at:
            window = Window(config)
            intake.change_mode(config.mode)

        event = intake.accept(element)

        # Close the window on a framing error
        if event == "error":
            errors.append(index)
            if window is not None and window.open and not window.closed:
                decision = window.fail_subframe()
                decision.index = index
                decisions.append(decision)
                last_index = index
            continue
        if event == "discard" or window is None or window.closed:
            continue

        # Open at the first subframe boundary
        k, l = event
        if not window.open:
            if (k, l) != (0, 0):
                continue
            window.open = True
            open_at = index
            energies = window.energies

        # Collect the subframe and decide at its end
        samples.append(element.data)
        if (k, l) == (config.res_per_symbol - 1, SYMBOLS_PER_SUBFRAME - 1):
            subframes.append((index + 1 - len(samples), samples))
            decision = window.finish_subframe(samples)
            decision.index = index
            decisions.append(decision)
            last_index = index
            samples = []

    return Result(decisions, list(energies), open_at, last_index, errors, subframes)


# Case files

def read_words(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


@dataclass
class Case:
    name: str
    config: Config
    start_at: int
    stream: list
    words: list
    decisions: list
    energies: list


def read_case(name, folder=CASES_FOLDER):
    folder = Path(folder)
    words = read_words(folder / f"{name}.cfg.hex")
    config = Config.from_words(words[0], words[1], words[2:10], words[10:26])
    stream = [Element.from_word(word) for word in read_words(folder / f"{name}.re.hex")]
    decisions = read_words(folder / f"{name}.dec.hex")
    energies = read_words(folder / f"{name}.energy.hex")
    return Case(name, config, words[26], stream, words, decisions, energies)


# Command line

def print_trace(case, hypothesis, count):
    result = run(case.config, case.stream, case.start_at)
    if not 1 <= count <= len(result.subframes):
        sys.exit(f"subframe {count} was not completed in window of {case.name}")
    start, samples = result.subframes[count - 1]
    group, offset = divmod(hypothesis, 4)
    c_init = gold_init(case.config.cell_id, group, count - 1 + offset)
    print(f"{case.name}: hypothesis {hypothesis} (group {group} offset {offset}) subframe {count}, "
          f"first RE {start}, c_init {c_init:#010x}")
    print(f"{'m':>4} {'n':>4} {'q':>4} {'Z':>5} {'d':>2} {'R':>5} {'P':>5} {'C':>5} {'S':>5} "
          f"{'yI':>7} {'yQ':>7} {'r(yI.C)':>8} {'r(yQ.S)':>8} {'r(yQ.C)':>8} {'r(yI.S)':>8} "
          f"{'xI':>8} {'xQ':>8} {'AI':>9} {'AQ':>9}")
    for step in correlation_steps(case.config, hypothesis, count, samples):
        y_i, y_q = split_data(samples[step.m])
        print(f"{step.m:4d} {step.n:4d} {step.q:4d} {step.z:5d} {step.d:2d} {step.r:5d} {step.p:5d} "
              f"{step.cosine:5d} {step.sine:5d} {y_i:7d} {y_q:7d} "
              + " ".join(f"{value:8d}" for value in step.products)
              + f" {step.x[0]:8d} {step.x[1]:8d} {step.total[0]:9d} {step.total[1]:9d}")


def print_run(case):
    result = run(case.config, case.stream, case.start_at)
    print(f"{case.name}: window opens at RE {result.open_at}, framing errors at {result.errors}")
    for decision in result.decisions:
        print(f"  {decision}")
    print("  energies " + " ".join(f"{energy:x}" for energy in result.energies))
    expected = [word for decision in result.decisions
                for word in (decision.word, decision.best_energy, decision.noise)]
    matches = expected == case.decisions and result.energies == case.energies
    print(f"  case files {'match' if matches else 'DIFFER'}")
    return matches


def main():
    parser = argparse.ArgumentParser(description="WUS reference model")
    parser.add_argument("command", choices=["run", "trace"])
    parser.add_argument("case")
    parser.add_argument("--hyp", type=int, default=0)
    parser.add_argument("--subframe", type=int, default=1)
    parser.add_argument("--cases", default=CASES_FOLDER)
    arguments = parser.parse_args()

    case = read_case(arguments.case, arguments.cases)
    if arguments.command == "trace":
        print_trace(case, arguments.hyp, arguments.subframe)
    elif not print_run(case):
        sys.exit(1)


if __name__ == "__main__":
    main()
