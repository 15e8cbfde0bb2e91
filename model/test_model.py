"""Checks of the reference model."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import gen_tables  # noqa: E402
import pga_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def random_lines(seed, count, level=16000):
    rng = np.random.default_rng(seed)
    shape = (count, model.SAMPLES)
    return rng.integers(-level, level, shape), rng.integers(-level, level, shape)


def test_forward_matches_dft():
    re, im = random_lines(1, 28)
    spectrum_re, spectrum_im, saturated = model.forward(re, im)
    exact = np.fft.fft(re + 1j * im, axis=1) / model.SAMPLES
    spectrum = (spectrum_re + 1j * spectrum_im)[:, model.BITREV]
    assert saturated == 0
    assert np.abs(spectrum - exact).max() < 3


def test_round_trip_within_spectrum_quantisation():
    # The forward transform keeps 1/256 of the input, so its rounding returns
    # about 8 LSB rms after the unscaled inverse. Halving ties to even keeps
    # sample 0 free of a bias.
    re, im = random_lines(2, 1400)
    spectrum_re, spectrum_im, _ = model.forward(re, im)
    back_re, back_im, saturated = model.inverse(spectrum_re, spectrum_im)
    error = np.concatenate(((back_re - re).ravel(), (back_im - im).ravel()))
    assert saturated == 0
    assert np.sqrt(np.mean(error ** 2)) < 10
    assert np.abs(error).max() < 64
    assert abs(error.mean()) < 0.1
    assert abs((back_re - re)[:, 0].mean()) < 1


def test_zero_line_stays_zero():
    zero = np.zeros(model.SAMPLES, dtype=np.int64)
    assert not np.any(model.inverse(*model.forward(zero, zero)[:2])[0])


def test_cordic_atan_sweep():
    rng = np.random.default_rng(3)
    angle = rng.uniform(0, 2 * np.pi, 100000)
    magnitude = np.exp(rng.uniform(np.log(2 ** 14), np.log(2 ** 31 - 1), angle.size))
    x = np.round(magnitude * np.cos(angle)).astype(np.int64)
    y = np.round(magnitude * np.sin(angle)).astype(np.int64)
    exact = np.arctan2(y, x) * 65536 / (2 * np.pi)
    error = (model.cordic_atan(x, y) - exact + 32768) % 65536 - 32768
    assert np.abs(error).max() < 4


def test_cordic_atan_extremes():
    full = (1 << 31) - 1
    for x, y in ((full, full), (-(1 << 31), -(1 << 31)), (-(1 << 31), full), (full, -(1 << 31))):
        exact = np.arctan2(y, x) * 65536 / (2 * np.pi)
        assert abs((int(model.cordic_atan(x, y)) - exact + 32768) % 65536 - 32768) < 4


def test_cordic_phasor_sweep():
    phi = np.arange(-32768, 32768)
    phasor_re, phasor_im = model.cordic_phasor(phi)
    angle = np.arctan2(phasor_im, phasor_re) * 65536 / (2 * np.pi)
    error = (angle + phi + 32768) % 65536 - 32768
    magnitude = np.hypot(phasor_re, phasor_im)
    assert np.abs(error).max() < 4
    assert np.all(np.abs(magnitude - 32767) < 3)


def test_zero_sum_gives_zero_gradient():
    zero = np.zeros(model.SAMPLES, dtype=np.int64)
    assert not np.any(model.gradient(zero, zero))
    estimate = model.phase_estimate(zero, zero, 16)
    assert not np.any(estimate.phi)
    assert estimate.mean_abs == 0
    assert estimate.converged


def test_linear_gradient_is_removed():
    # A shift of 0.3 samples gives the same gradient on every bin but the edge.
    bins = np.arange(model.SAMPLES)
    step = 2 * np.pi * 0.3 / model.SAMPLES
    angle = np.pi + step * np.where(bins == model.EDGE_BIN, -255, 1)
    g_re = np.round(1e8 * np.cos(angle)).astype(np.int64)
    g_im = np.round(1e8 * np.sin(angle)).astype(np.int64)
    estimate = model.phase_estimate(g_re, g_im, 16)
    assert abs(estimate.mean - round(0.3 * 65536 / model.SAMPLES)) <= 1
    assert np.abs(estimate.phi).max() <= 16
    assert estimate.converged


def test_point_off_sample_stays_in_place():
    re, im = gen_cases.point_at(100.25, 7)
    result = model.autofocus(re, im, limit=2, floor=8, threshold=0)
    assert np.all(model.peak(result.re, result.im) == 100)
    assert np.abs(result.total).max() < 400
    spectrum = np.fft.fft(result.re + 1j * result.im, axis=1)
    reference = np.fft.fft(re + 1j * im, axis=1)
    slope = np.angle(np.sum(spectrum * np.conj(reference), axis=0))
    frequency = np.fft.fftfreq(model.SAMPLES, 1 / model.SAMPLES)
    inside = np.abs(frequency) < 100
    shift = np.polyfit(frequency[inside], slope[inside], 1)[0] * model.SAMPLES / (2 * np.pi)
    assert abs(shift) < 0.01


def test_quadratic_error_is_removed():
    re, im = gen_cases.defocused_targets(11, 16, 300, "quadratic")
    before = model.autofocus(re, im, limit=1, floor=4, threshold=0)
    after = model.autofocus(re, im, limit=3, floor=4, threshold=0)
    assert after.estimates[-1].mean_abs < before.estimates[0].mean_abs / 5
    power_in = (re.astype(float) ** 2 + im.astype(float) ** 2).max(axis=1)
    power_out = (after.re.astype(float) ** 2 + after.im.astype(float) ** 2).max(axis=1)
    assert np.median(power_out / power_in) > 4


def test_packets_and_errors():
    re, im = gen_cases.half_zero_patch()
    patch = model.image_to_beats(re, im)
    beats = [(1, 1, model.config_word(0, 4, 0))]
    beats += [(1, 1, model.config_word(1, 8, 5))]
    beats += [(0, int(index == 9), data) for index, (_, _, data) in enumerate(patch[:10])]
    beats += patch
    results = []
    out, errors = model.run(beats, results)
    assert errors == 2
    assert len(out) == model.PATCH_BEATS + model.PHASE_BEATS
    assert results[0].iterations == 1
    assert out[model.PATCH_BEATS + 32][2] & 0xFF == 1
    assert [beat[1] for beat in out].count(1) == 2


def test_twiddle_rom_is_current():
    rom = ROOT / "rtl" / "pga_twiddle_rom.sv"
    if not rom.exists():
        pytest.skip("twiddle ROM not generated")
    assert rom.read_text() == gen_tables.rom_text()


@pytest.mark.parametrize("case", sorted(p.name[:-len(".in.hex")]
                                        for p in (ROOT / "tests" / "cases").glob("*.in.hex")))
def test_case_files_match_model(case):
    directory = ROOT / "tests" / "cases"
    out, errors = model.run(model.read_hex(directory / f"{case}.in.hex"))
    assert out == model.read_hex(directory / f"{case}.out.hex")
    errors_file = directory / f"{case}.errors"
    if errors_file.exists():
        assert errors == int(errors_file.read_text().splitlines()[-1], 16)
    else:
        assert errors == 0
