# WUS model self-checks

import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import wus_model as model


# Independent Gold sequence

def slow_gold_bits(c_init, length):
    x1 = 1
    x2 = c_init
    bits = []

    # Shift both 31-bit registers one bit at a time, with x(i) in bit 0
    for i in range(1600 + length):
        if i >= 1600:
            bits.append((x1 ^ x2) & 1)
        x1 = x1 >> 1 | ((x1 >> 3 ^ x1) & 1) << 30
        x2 = x2 >> 1 | ((x2 >> 3 ^ x2 >> 2 ^ x2 >> 1 ^ x2) & 1) << 30
    return bits


def test_gold_against_shift_register():
    for c_init in (0, 1, 0x12345, (78 * 3 % 2048) * 4096 + 5 * 512 + 77):
        quadrants = model.gold_quadrants(c_init, 264)
        bits = slow_gold_bits(c_init, 528)
        for m in range(264):
            expected = bits[2 * m] + 2 * bits[2 * m + 1]
            assert quadrants[m] == expected, f"c_init {c_init:#x} m {m}: {quadrants[m]} != {expected}"


def test_gold_init_fields():
    c_init = model.gold_init(cell_id=503, group=7, wus_subframe=3)
    assert c_init & 0x1FF == 503
    assert c_init >> 9 & 7 == 7
    assert c_init >> 12 == 504 * 4 % 2048


# Zadoff-Chu phase

def test_zadoff_chu_against_exponential():
    for root in (1, 3, 64, 130, 131, 200, 255):
        for m in range(0, 264, 7):
            n, q, z = model.zadoff_chu(root, m)
            exact = cmath.exp(-1j * math.pi * root * n * (n + 1) / 131)
            quantized = cmath.exp(-2j * math.pi * z / 1024)
            assert abs(exact - quantized) <= 2 * math.sin(math.pi * 0.5 / 1024) + 1e-12, (root, m)


def test_root_acts_modulo_131():
    for root in (131, 140, 255):
        for m in range(131):
            assert model.zadoff_chu(root, m) == model.zadoff_chu(root % 131, m)


# Sine and cosine table

def test_table_quarter_wave_symmetry():
    for p in range(1024):
        assert model.SINE[p] == model.COSINE[(p - 256) % 1024]
        assert model.COSINE[p] == model.COSINE[-p % 1024]
        assert model.COSINE[p] == -model.COSINE[(p + 512) % 1024]
        assert abs(model.COSINE[p] - 511 * math.cos(2 * math.pi * p / 1024)) <= 0.5


def test_product_rounding_ties():
    assert [model.round_product(p) for p in (63, 64, -63, -64, 192, -192)] == [0, 1, 0, -1, 2, -2]
    assert model.round_product(-32768 * -511) == 130816


# Rotation

def planted_subframe(config, hypothesis, count, amplitude, angle=0.0):
    group, offset = divmod(hypothesis, 4)
    c_init = model.gold_init(config.cell_id, group, count - 1 + offset)
    bits = slow_gold_bits(c_init, 2 * config.res_per_subframe)
    words = []
    for m in range(config.res_per_subframe):
        n = m % 131
        quadrant = bits[2 * m] + 2 * bits[2 * m + 1]
        symbol = (count - 1) * 11 + m // config.res_per_symbol
        rotation = symbol * config.symbol_step + (count - 1) * config.gap_step
        value = amplitude * cmath.exp(1j * (math.pi / 2 * quadrant
                                            - math.pi * config.roots[group] * n * (n + 1) / 131
                                            + 2 * math.pi * rotation / 1024 + angle))
        y_i = round(value.real) & 0xFFFF
        y_q = round(value.imag) & 0xFFFF
        words.append(y_i << 16 | y_q)
    return words


def test_planted_wus_wins_at_its_hypothesis():
    config = model.Config(mode=0, cell_id=211, symbol_step=29, gap_step=700)
    for hypothesis, count in ((0, 1), (13, 2), (31, 3)):
        samples = planted_subframe(config, hypothesis, count, 2000)
        energies = [model.energy_term(model.correlate(config, h, count, samples)) for h in range(32)]
        best = energies.index(max(energies))
        assert best == hypothesis, f"planted {hypothesis} at c={count}, best {best}"
        assert sorted(energies)[-2] * 20 < energies[hypothesis]


# Saturation

def test_pair_at_rail_gives_clamped_term():
    assert model.energy_term((model.SUM_MIN, model.SUM_MIN)) == 2**32 - 1
    assert model.energy_term((model.SUM_MIN, 0)) == 2**31

    # Play the R7 vector through a two-subframe window
    config = model.Config(mode=0, duration=1, cell_id=5, thresholds=[0xFFFF] * 16)
    window = model.Window(config)
    for count in (1, 2):
        samples = planted_subframe(config, 6, count, 32767, -3 * math.pi / 4)
        assert model.correlate(config, 6, count, samples) == (model.SUM_MIN, model.SUM_MIN)
        decision = window.finish_subframe(samples)
    assert window.energies[6] == 2**32 - 1
    assert (decision.status, decision.hypothesis, decision.best_energy) == (model.DETECTED, 6, 2**32 - 1)


# Decision rules

def test_tie_goes_to_lowest_hypothesis():
    reported = [0] * 32
    reported[5] = reported[3] = reported[30] = 1000
    assert model.decide(reported, 10**6, 0xFFFF, 1, 4).hypothesis == 3


def test_threshold_comparisons_are_strict():
    reported = [0] * 31 + [3]
    assert model.decide(reported, 2**16, 3, 1, 4).status == model.CONTINUE
    assert model.decide(reported, 2**16 - 1, 3, 1, 4).status == model.DETECTED
    assert model.decide(reported, 2**16, 3 << 16 | 0xFFFF, 1, 4).status == model.CONTINUE
    assert model.decide(reported, 2**16 + 1, 3 << 16 | 0xFFFF, 1, 4).status == model.ABSENT


def framed(config, subframes):
    size = config.res_per_symbol
    stream = []
    for words in subframes:
        for m, data in enumerate(words):
            last_k = m % size == size - 1
            stream.append(model.Element(data, int(last_k), int(last_k and m // size == 10)))
    return stream


def test_zero_stream_runs_to_duration():
    config = model.Config(mode=0, duration=2)
    result = model.run(config, framed(config, [[0] * 132] * 4), start_at=132)
    assert [(d.status, d.hypothesis, d.best_energy, d.noise) for d in result.decisions] == \
        [(model.CONTINUE, 0, 0, 0)] * 2 + [(model.ABSENT, 0, 0, 0)]


# Framing

def test_mode_change_at_start_waits_for_realignment():
    config = model.Config(mode=0, duration=0)
    stream = framed(config, [[1] * 132] * 3)
    assert model.run(config, stream, 132).open_at == 132
    assert model.run(config, stream, 132, mode_in_use=1).open_at == 264


def test_unaligned_stream_discards_until_subframe_end():
    config = model.Config(mode=0, duration=0)
    stream = framed(config, [[1] * 132] * 3)[50:]
    result = model.run(config, stream, 0)
    assert result.open_at == 82 and result.errors == []


def test_short_symbol_is_an_error():
    config = model.Config(mode=1, duration=3)
    stream = framed(config, [[1] * 264] * 4)
    del stream[264 + 30]
    result = model.run(config, stream, 264)
    assert result.errors == [264 + 46]
    assert [d.status for d in result.decisions] == [model.ERROR]


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} model checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
