"""Focusing figures of the reference model for doc/model.rst."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import pga_model as model  # noqa: E402
import scenes  # noqa: E402

UPSAMPLE = 8


def residual_rms_degrees(error, total):
    """RMS of the phase error left after the estimate, without its constant and linear terms."""
    order = np.argsort(scenes.FREQUENCY)
    left = np.unwrap(np.angle(np.exp(1j * (error - total * 2 * np.pi / 65536)))[order])
    basis = np.c_[np.ones(model.SAMPLES), scenes.FREQUENCY[order]]
    fit, *_ = np.linalg.lstsq(basis, left, rcond=None)
    return np.degrees(np.sqrt(np.mean((left - basis @ fit) ** 2)))


def interpolated_peak(re, im):
    """Peak magnitude of each line after band-limited upsampling."""
    spectrum = np.fft.fft(re + 1j * im, axis=1)
    half = model.SAMPLES // 2
    padded = np.zeros((spectrum.shape[0], model.SAMPLES * UPSAMPLE), dtype=complex)
    padded[:, :half] = spectrum[:, :half]
    padded[:, -half:] = spectrum[:, half:]
    return np.abs(np.fft.ifft(padded, axis=1)).max(axis=1) * UPSAMPLE


def iteration_table(title, seed, count, error_kind):
    image, error, lines = scenes.defocused_targets(seed, count, 300, error_kind)
    reference = interpolated_peak(*scenes.quantize(image))[lines]
    re, im = scenes.quantize(scenes.defocus(image, error))

    print(title)
    print(f"{'iterations':>10} {'residual deg':>13} {'peak gain':>10} {'mean gradient':>14}")
    gain = np.mean(interpolated_peak(re, im)[lines] / reference)
    print(f"{0:10d} {residual_rms_degrees(error, np.zeros(model.SAMPLES)):13.1f} {gain:10.2f} {'':>14}")
    for limit in range(1, 9):
        result = model.autofocus(re, im, limit=limit, floor=4, threshold=0)
        gain = np.mean(interpolated_peak(result.re, result.im)[lines] / reference)
        print(f"{limit:10d} {residual_rms_degrees(error, result.total):13.1f} {gain:10.2f} "
              f"{result.mean_abs:14d}")
    print()


def difference(re, im, out_re, out_im):
    error = np.concatenate(((out_re - re).ravel(), (out_im - im).ravel()))
    return np.sqrt(np.mean(error ** 2)), np.abs(error).max()


def noise_table():
    rng = np.random.default_rng(201)
    image = scenes.speckle(rng, 30)
    scenes.targets(rng, image, model.LINES)
    re, im = scenes.quantize(image)

    print("focused patch, one point a line on 30 LSB speckle, floor 4, threshold 0")
    print(f"{'iterations':>10} {'rms LSB':>8} {'max LSB':>8} {'total phase':>14}")
    for limit in (1, 8):
        result = model.autofocus(re, im, limit=limit, floor=4, threshold=0)
        rms, largest = difference(re, im, result.re, result.im)
        print(f"{limit:10d} {rms:8.1f} {largest:8d} {result.total.min():6d} {result.total.max():6d}")

    spectrum_re, spectrum_im, _ = model.forward(re, im)
    rms, largest = difference(re, im, *model.inverse(spectrum_re, spectrum_im)[:2])
    print(f"{'round trip':>10} {rms:8.1f} {largest:8d}")
    print()


def review_cases():
    print("design-review patches, limit 2, floor 8, threshold 0")

    re, im = gen_cases.point_at(100.25, 106)
    result = model.autofocus(re, im, limit=2, floor=8, threshold=0)
    spectrum = np.fft.fft(result.re + 1j * result.im, axis=1)
    reference = np.fft.fft(re + 1j * im, axis=1)
    slope = np.angle(np.sum(spectrum * np.conj(reference), axis=0))
    inside = np.abs(scenes.FREQUENCY) < 100
    shift = np.polyfit(scenes.FREQUENCY[inside], slope[inside], 1)[0] * model.SAMPLES / (2 * np.pi)
    rms, largest = difference(re, im, result.re, result.im)
    print(f"point at 100.25: peaks {sorted(set(model.peak(result.re, result.im).tolist()))}, "
          f"shift {shift:+.4f} samples, total phase {result.total.min()} to {result.total.max()}, "
          f"output against input {rms:.1f} LSB rms, {largest} max")

    re, im = gen_cases.half_zero_patch()
    result = model.autofocus(re, im, limit=2, floor=8, threshold=0)
    first = result.estimates[0]
    work_re, work_im = model.shift_window(re, im, model.peak(re, im), 256)
    g_re, g_im = model.accumulate(*model.forward(work_re, work_im)[:2])
    zero = (g_re == 0) & (g_im == 0)
    rms, largest = difference(re, im, result.re, result.im)
    print(f"half-zero patch: {zero.sum()} zero sums with d {sorted(set(first.d[zero].tolist()))}, "
          f"{(~zero).sum()} negative real sums with d {sorted(set(first.d[~zero].tolist()))}, "
          f"first correction {first.phi.min()} to {first.phi.max()}, "
          f"total phase {result.total.min()} to {result.total.max()}, "
          f"output against input {rms:.1f} LSB rms, {largest} max")


def main():
    iteration_table("quadratic phase error of 4 pi at the band edge, 16 points (workload scene)",
                    101, 16, "quadratic")
    iteration_table("random smooth phase error, 10 points (converge scene)", 102, 10, "smooth")
    noise_table()
    review_cases()


if __name__ == "__main__":
    main()
