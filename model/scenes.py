"""Synthetic sonar patches for the test cases and the focusing study."""

import numpy as np

import pga_model as model

FULL_SCALE = 32767
FREQUENCY = np.fft.fftfreq(model.SAMPLES, 1 / model.SAMPLES)


def speckle(rng, rms):
    shape = (model.LINES, model.SAMPLES)
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * rms / np.sqrt(2)


def point(position, amplitude, phase=0.0):
    """Full-band point of the given peak amplitude at a fractional sample position."""
    spectrum = np.exp(-2j * np.pi * FREQUENCY * position / model.SAMPLES)
    return np.fft.ifft(spectrum) * amplitude * np.exp(1j * phase)


def targets(rng, image, count, amplitude=(0.3, 0.6), lines=None):
    """Adds bright points at random positions, at most one a line."""
    if lines is None:
        lines = rng.choice(model.LINES, size=count, replace=False)
    for line in lines:
        level = rng.uniform(*amplitude) * FULL_SCALE
        image[line] += point(rng.uniform(0, model.SAMPLES), level, rng.uniform(0, 2 * np.pi))
    return lines


def defocus(image, error):
    """Applies an azimuth phase error (radians per bin, bin order) to every line."""
    return np.fft.ifft(np.fft.fft(image, axis=1) * np.exp(1j * error), axis=1)


def band_position():
    """Normalised azimuth frequency of each bin, -1 to +1 across the band."""
    return FREQUENCY / (model.SAMPLES // 2)


def quadratic_error(edge_radians):
    return edge_radians * band_position() ** 2


def smooth_error(rng, edge_radians, ripple_radians):
    """Random polynomial of orders 2 to 5 plus a small low-pass random term."""
    u = band_position()
    error = np.zeros(model.SAMPLES)
    for order, weight in zip(range(2, 6), (1.0, 0.6, 0.4, 0.25)):
        error += rng.uniform(-1, 1) * weight * u ** order
    error *= edge_radians / np.max(np.abs(error))

    noise = rng.standard_normal(model.SAMPLES)
    kernel = np.exp(-0.5 * (np.arange(-24, 25) / 8.0) ** 2)
    ripple = np.convolve(np.r_[noise[-24:], noise, noise[:24]], kernel, mode="valid")
    ripple *= ripple_radians / np.std(ripple)
    return error + ripple


def quantize(image, headroom=True):
    """Rounds to Q1.15; with headroom, scales down so that |I| + |Q| <= 32767."""
    if headroom:
        peak_l1 = np.max(np.abs(image.real) + np.abs(image.imag))
        if peak_l1 > FULL_SCALE - 1:
            image = image * (FULL_SCALE - 1) / peak_l1
    re = np.clip(np.round(image.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(image.imag), -32768, 32767).astype(np.int64)
    return re, im


def defocused_targets(seed, count, speckle_rms, error):
    """Points on speckle with a quadratic or random smooth phase error.

    Returns the focused image, the phase error and the lines with a point.
    """
    rng = np.random.default_rng(seed)
    image = speckle(rng, speckle_rms)
    lines = targets(rng, image, count)
    if error == "quadratic":
        phase_error = quadratic_error(4 * np.pi)
    else:
        phase_error = smooth_error(rng, 3 * np.pi, 0.3)
    return image, phase_error, lines
