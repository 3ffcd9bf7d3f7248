# Reference model self-test

import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ifp_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def twiddles():
    return gen_cases.twiddle_table()


def test_transform_matches_numpy():
    rng = random.Random(1)
    for amplitude in (300, 3000, 12000):
        points = [rng.randrange(-amplitude, amplitude) for _ in range(512)]
        space = model.transform(points, twiddles())
        got = np.array([complex(re, im) for re, im in space])
        want = np.fft.fft(np.array(points, dtype=float)) / 4
        error = np.max(np.abs(got - want))
        # nine roundings of a half LSB plus the 32767/32768 gain of the rounded twiddles
        bound = 5 + 9 * np.max(np.abs(want)) / 32768
        print(f"amplitude {amplitude}: largest error {error:.2f} against FFT/4, bound {bound:.2f}")
        assert error < bound


def test_transform_of_an_impulse():
    points = [0] * 512
    points[0] = 1000
    space = model.transform(points, twiddles())
    assert all(abs(re - 1000 * 128 // 512) <= 1 and im == 0 for re, im in space)


def test_butterfly_rounding_and_saturation():
    upper, lower = model.butterfly((1000, -1000), (3, 5), (32767, 0))
    assert upper == ((1000 + 3) >> 1, (-1000 + 5) >> 1)
    assert lower == ((1000 - 3) >> 1, (-1000 - 5) >> 1)
    top = (1 << 23) - 1
    # t = (-top, top + 1) here, so the sums stay inside 24 bits after the shift
    assert model.butterfly((top, -top - 1), (top, -top - 1), (-32768, 0)) == ((0, 0), (top, -top - 1))
    # a 45 degree twiddle on full-scale operands overflows and saturates
    upper, lower = model.butterfly((top, top), (top, top), (23170, -23170))
    assert upper == (top, top >> 1)
    assert lower[0] == (top - ((top * 46340 + 16384) >> 15)) >> 1
    assert model.saturate(1 << 24, 24) == top
    assert model.saturate(-(1 << 24), 24) == -top - 1


def test_deglitch_example():
    samples = [0, 0, 1000, 0, 0]

    def x(k):
        return samples[k] if 0 <= k < len(samples) else 0
    out = [model.deglitch_decision(x, n, 300, 1) for n in range(5)]
    assert [v for v, _ in out] == [0, 0, 0, 0, 0]
    assert [s for _, s in out] == [False, False, True, False, False]
    out = [model.deglitch_decision(x, n, 300, 0) for n in range(5)]
    assert [v for v, _ in out] == samples


def test_deglitch_threshold_is_strict_and_uses_floor():
    samples = [10, 10, 160, 10, 11]

    def x(k):
        return samples[k] if 0 <= k < len(samples) else 10
    assert model.deglitch_decision(x, 2, 300, 1) == (160, False)
    assert model.deglitch_decision(x, 2, 299, 1) == ((10 + 10) >> 1, True)
    samples[1] = -11
    assert model.deglitch_decision(x, 2, 100, 1) == ((-11 + 10) >> 1, True)


def test_phase_edges():
    assert model.phase(100, 100, 119) == 0
    assert model.phase(118, 100, 119) == 15
    assert model.phase(109, 100, 119) == 7
    assert model.phase(104, 100, 116) == 4
    assert model.phase(104, 100, 120) == 3


def test_resample_unity_kernel_and_rounding():
    taps = gen_cases.kernel_taps()
    for p in range(16):
        assert sum(taps[p]) == 32768
        assert model.resample(taps[p], [-1234] * 48) == -1234
    window = [random.Random(p).randrange(-30000, 30000) for p in range(48)]
    acc = int(np.dot(np.array(taps[5], dtype=np.int64), np.array(window, dtype=np.int64)))
    assert model.resample(taps[5], window) == max(-32768, min(32767, (acc + 16384) >> 15))
    assert model.resample([32767] * 48, [32767] * 48) == 32767


def test_calibration_bin_by_hand():
    # D = (1000, 500), G = (2000, 1000): num 2.5e6, den 5e6, so 0.5 in Q2.13
    assert model.calibrate_bin((2000, 500), (3000 << 8, 1000 << 8), (1000 << 8, 0)) == (4096, False)
    # -3 x 8192 / 9 = -2730.67 truncates toward zero
    assert model.calibrate_bin((-1, 0), (3 << 8, 0), (0, 0)) == (-2730, False)
    assert model.calibrate_bin((5, 5), (77, 77), (77, 77)) == (32767, True)
    assert model.calibrate_bin((100000, 0), (1 << 8, 0), (0, 0)) == (32767, False)
    assert model.calibrate_bin((-100000, 0), (1 << 8, 0), (0, 0)) == (-32768, False)


def test_running_average():
    assert model.average((5, 5), (3, -2), 3, False) == (768, -512)
    assert model.average((1000, -1000), (10, 10), 2, True) == (1000 + ((2560 - 1000) >> 2), -1000 + ((2560 + 1000) >> 2))
    assert model.average((0, 0), (-1, 0), 7, True) == ((-256) >> 7, 0)


def test_packet_framing():
    words = model.spectrum_words(3, 0x1A5, list(range(-64, 64)), 128)
    assert len(words) == 130
    assert words[0] == 0x1000 | 3 << 10 | 0xA5
    assert words[1] == 0xFFC0 and words[128] == 63 and words[129] == 128
    lines = model.packet_lines(words)
    assert lines[0] == "p 1ca5 0" and lines[-1] == "p 0080 1"
    counters = dict(zip(model.COUNTERS, (1, 2, 3, 4, 0x1FFFF, 6)))
    flags = {name: 0 for name in model.FLAGS}
    flags.update(kernel=1, hot3=1, cold0=1, busy=1)
    status = model.status_words(counters, flags)
    assert status == [0x2001, 1, 2, 3, 4, 0xFFFF, 1 | 1 << 5 | 1 << 6 | 1 << 10, 6, 0x0019, 0x0040] + [0xFFFF] * 4
    registers = {0: 0, 1: 2, 2: 5, 3: 0x1A5, 4: 0x1234, 5: 0, 6: 1, 7: 0x8000}
    assert model.status_words(counters, flags, registers)[8:] == [2 << 1 | 5 << 3, 0x1A5, 0x1234, 0, 1, 0x8000]


def test_link_arbitration_and_snapshot_entries():
    # three requests while a spectrum packet leaves: two wait, the third gets no packet; after a status
    # packet a waiting spectrum packet goes before the next status packet
    stim = model.Stimulus()
    chip = model.Chip(stim)
    segment = model.Segment.__new__(model.Segment)
    segment.packets = [{"start": (100, 110), "end": (360, 420), "possible": False},
                       {"start": (1010, 1015), "end": (1270, 1330), "possible": False}]
    requests = [{"link": k, "when": (w, w + 2), "poll": None} for k, w in enumerate((200, 220, 240, 1000, 1050))]
    order = segment.link_schedule(requests)
    kinds = [(kind, item.get("link")) for kind, item in order]
    assert kinds == [("spectrum", None), ("status", 0), ("status", 1), ("status", 3), ("spectrum", None), ("status", 4)]
    assert requests[2].get("dropped") and not requests[3].get("dropped")


def test_comparison_detects_a_corrupted_word():
    expected = model.spectrum_words(1, 7, [100] * 128, 0)
    assert model.compare_words(expected, list(expected)) is None
    corrupted = list(expected)
    corrupted[57] ^= 0x0004
    assert model.compare_words(expected, corrupted) == (57, expected[57], corrupted[57])
    assert model.compare_words(expected, expected[:-1]) == (129, expected[129], None)


def test_model_refuses_a_sweep_edge_near_a_crossing():
    case = gen_cases.Case("refuse", 1)
    case.release(56000)
    case.samples_until(case.now() + 800)
    case.crossing(case.now() - 300)
    case.sweep_edge(case.now() - 299)
    with pytest.raises(model.StimulusError):
        model.expect(case.text(), arithmetic=False)


def test_model_refuses_a_status_racing_a_counter():
    case = gen_cases.Case("race", 1)
    case.release(56000)
    case.samples_until(case.now() + 400)
    case.sweep_edge(case.now() - 1)
    case.read_status()
    with pytest.raises(model.Ambiguous):
        model.expect(case.text(), arithmetic=False)


def test_reset_release_rule():
    case = gen_cases.Case("release", 1)
    rise, accept = case.release(56000)
    chip = model.Chip(model.Stimulus.parse(case.text()))
    core = chip.clk.edge(chip.clk.nth_edge_after(rise, 2))
    link = chip.in_clk.edge(chip.in_clk.nth_edge_after(rise, 2))
    both = max(core, link)
    third = [t for t in range(20000, 10 ** 7, 40000) if t > both][2]
    assert model.IN_FIRST + model.IN_PERIOD * accept == third


@pytest.fixture(scope="module")
def calibration_run():
    with open(os.path.join(CASES, "calibration.stim")) as f:
        text = f.read()
    chip, lines = model.expect(text)
    return text, chip, lines


def test_committed_case_is_current(calibration_run):
    _, _, lines = calibration_run
    with open(os.path.join(CASES, "calibration.exp")) as f:
        committed = [line.strip() for line in f if line.strip() and not line.startswith("#")]
    assert model.compare_words(committed, lines) is None


def test_crossings_against_an_independent_parse(calibration_run):
    # rebuild instants, base, phase and resampled points straight from the stimulus lines
    text, chip, _ = calibration_run
    instants = []
    current = None
    for line in text.splitlines():
        fields = line.split()
        if fields[0] != "w":
            continue
        cycle = (int(fields[1]) - model.CLK_FIRST) // model.CLK_PERIOD + 1
        tag, data = int(fields[2]), model.signed(int(fields[3], 16), 16)
        if tag == 0:
            current = [cycle, [data, 0, 0, 0]]
        elif tag in (1, 2, 3) and current:
            current[1][tag] = data
            if tag == 3:
                instants.append(current)
                current = None
    times = np.array([t for t, _ in instants])
    samples = np.array([x for _, x in instants], dtype=np.int64)
    taps = gen_cases.kernel_taps()
    checked = 0
    for sweep in chip.sweeps:
        for t, base, p, index in sweep["crossings"]:
            n = int(np.searchsorted(times, t, side="right")) - 1
            assert n == base
            assert p == 16 * (t - times[n]) // (times[n + 1] - times[n])
            window = samples[n - 23:n + 25]
            want = [max(-32768, min(32767, (int(np.dot(taps[p], window[:, d])) + 16384) >> 15)) for d in range(4)]
            assert sweep["points"][index] == want
            checked += 1
    print(f"{checked} crossings checked")
    assert checked == 4 * 128


def test_calibrated_spectrum_against_floating_point(calibration_run):
    # follow the same sweeps in floating point and compare the scene packets of detectors 0 to 2
    _, chip, lines = calibration_run
    words = [int(line.split()[1], 16) for line in lines if line.startswith("p ")]
    sweeps = chip.sweeps
    bins = [(470 + b) % 512 for b in range(128)]

    def spectrum(sweep, d):
        return np.fft.fft(np.array([p[d] for p in sweep["points"]], dtype=float))[bins] / 4

    for d, shift in zip(range(3), (2, 2, 5)):
        hot = spectrum(sweeps[0], d)
        hot += (spectrum(sweeps[2], d) - hot) / 2 ** shift
        cold = spectrum(sweeps[1], d)
        gain = hot - cold
        want = np.real((spectrum(sweeps[3], d) - cold) * np.conj(gain)) / np.abs(gain) ** 2 * 8192
        got = np.array([model.signed(w, 16) for w in words[130 * d + 1:130 * d + 129]])
        strong = np.abs(gain) > 1000
        error = np.abs(np.clip(want, -32768, 32767) - got)
        print(f"detector {d}: median error {np.median(error):.2f}, largest on strong bins {np.max(error[strong]):.1f}")
        assert np.median(error) < 3
        assert np.max(error[strong]) < 64
    assert words[130 * 3 + 1:130 * 3 + 129] == [32767] * 128 and words[130 * 3 + 129] == 128
