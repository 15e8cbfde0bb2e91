"""Bit-exact reference model of the pga autofocus engine."""

import math
from dataclasses import dataclass

import numpy as np

LINES = 28
SAMPLES = 256
WORDS = 64
PATCH_BEATS = LINES * WORDS
PHASE_BEATS = 34
EDGE_BIN = 128

RESET_LIMIT = 8
RESET_FLOOR = 4
RESET_THRESHOLD = 16

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
PHASOR_START = 318366


# Arithmetic

def sat16(v):
    return np.clip(v, -32768, 32767)


def sat32(v):
    return np.clip(v, -(1 << 31), (1 << 31) - 1)


def rnd(v, k):
    return (v + (1 << (k - 1))) >> k


def half(v):
    floor_half = v >> 1
    return floor_half + (v & 1) * (floor_half & 1)


def wrap16(v):
    return ((v + 32768) & 0xFFFF) - 32768


def bitrev8(n):
    return int(f"{n:08b}"[::-1], 2)


BITREV = np.array([bitrev8(n) for n in range(SAMPLES)])


def twiddle_table():
    """W[e] for e = 0..127 as (re, im) pairs, the source of the twiddle ROM."""
    table = []
    for e in range(SAMPLES // 2):
        angle = 2 * math.pi * e / SAMPLES
        table.append((int(round(32767 * math.cos(angle))), int(round(-32767 * math.sin(angle)))))
    return table


TWIDDLE_RE = np.array([w[0] for w in twiddle_table()], dtype=np.int64)
TWIDDLE_IM = np.array([w[1] for w in twiddle_table()], dtype=np.int64)


def _lane_output(re, im):
    out_re = sat16(re)
    out_im = sat16(im)
    clamped = (out_re != re) | (out_im != im)
    return out_re, out_im, int(np.count_nonzero(clamped))


def _as_lines(re, im):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    return re.reshape(-1, SAMPLES), im.reshape(-1, SAMPLES), re.shape


# Transforms

def forward(re, im):
    """Forward transform of one line or a stack of lines.

    Returns the bit-reversed spectrum (re, im) and the count of saturated lane
    outputs.
    """
    re, im, shape = _as_lines(re, im)
    saturated = 0
    distance = SAMPLES // 2
    while distance >= 1:
        blocks_re = re.reshape(-1, SAMPLES // (2 * distance), 2, distance)
        blocks_im = im.reshape(-1, SAMPLES // (2 * distance), 2, distance)
        ar, br = blocks_re[:, :, 0, :], blocks_re[:, :, 1, :]
        ai, bi = blocks_im[:, :, 0, :], blocks_im[:, :, 1, :]
        e = np.arange(distance) * (SAMPLES // 2 // distance)
        wr = TWIDDLE_RE[e]
        wi = TWIDDLE_IM[e]

        sum_re, sum_im, count_sum = _lane_output(half(ar + br), half(ai + bi))
        dr = ar - br
        di = ai - bi
        dif_re, dif_im, count_dif = _lane_output(rnd(dr * wr - di * wi, 16), rnd(dr * wi + di * wr, 16))

        blocks_re = np.stack((sum_re, dif_re), axis=2)
        blocks_im = np.stack((sum_im, dif_im), axis=2)
        re = blocks_re.reshape(-1, SAMPLES)
        im = blocks_im.reshape(-1, SAMPLES)
        saturated += count_sum + count_dif
        distance //= 2
    return re.reshape(shape), im.reshape(shape), saturated


def inverse(re, im):
    """Inverse transform from the bit-reversed spectrum to the natural-order image.

    Returns (re, im) and the count of saturated lane outputs.
    """
    re, im, shape = _as_lines(re, im)
    saturated = 0
    distance = 1
    while distance <= SAMPLES // 2:
        blocks_re = re.reshape(-1, SAMPLES // (2 * distance), 2, distance)
        blocks_im = im.reshape(-1, SAMPLES // (2 * distance), 2, distance)
        pr, qr = blocks_re[:, :, 0, :], blocks_re[:, :, 1, :]
        pi, qi = blocks_im[:, :, 0, :], blocks_im[:, :, 1, :]
        e = np.arange(distance) * (SAMPLES // 2 // distance)
        wr = TWIDDLE_RE[e]
        wi = TWIDDLE_IM[e]

        tr = rnd(qr * wr + qi * wi, 15)
        ti = rnd(qi * wr - qr * wi, 15)
        top_re, top_im, count_top = _lane_output(pr + tr, pi + ti)
        bottom_re, bottom_im, count_bottom = _lane_output(pr - tr, pi - ti)

        blocks_re = np.stack((top_re, bottom_re), axis=2)
        blocks_im = np.stack((top_im, bottom_im), axis=2)
        re = blocks_re.reshape(-1, SAMPLES)
        im = blocks_im.reshape(-1, SAMPLES)
        saturated += count_top + count_bottom
        distance *= 2
    return re.reshape(shape), im.reshape(shape), saturated


def correct(re, im, phasor_re, phasor_im):
    """Multiply stored samples by phasors given per stored position.

    Returns (re, im) and the count of saturated lane outputs.
    """
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    cr = np.asarray(phasor_re, dtype=np.int64)
    ci = np.asarray(phasor_im, dtype=np.int64)
    return _lane_output(rnd(re * cr - im * ci, 15), rnd(re * ci + im * cr, 15))


def correct_spectrum(re, im, phi):
    """Correct a stored spectrum by exp(-j phi[k]), position n taking bin bitrev8(n)."""
    phasor_re, phasor_im = cordic_phasor(phi)
    return correct(re, im, phasor_re[BITREV], phasor_im[BITREV])


# Peak, shift and window

def peak(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return np.argmax(re * re + im * im, axis=-1)


def window_width(iteration, floor):
    return max(SAMPLES >> (iteration - 1), 1 << floor)


def shift_window(re, im, peaks, width):
    """Shift each line so that its peak lands on sample 128, then window it."""
    re, im, shape = _as_lines(re, im)
    peaks = np.asarray(peaks).reshape(-1, 1)
    shift = (peaks - SAMPLES // 2) % SAMPLES
    index = (np.arange(SAMPLES) + shift) % SAMPLES
    n = np.arange(SAMPLES)
    keep = (n >= SAMPLES // 2 - width // 2) & (n <= SAMPLES // 2 - 1 + width // 2)
    out_re = np.where(keep, np.take_along_axis(re, index, axis=1), 0)
    out_im = np.where(keep, np.take_along_axis(im, index, axis=1), 0)
    return out_re.reshape(shape), out_im.reshape(shape)


# Conjugate products

def conjugate_products(re, im):
    """P[k] = X[k] conj(X[k-1]) of bit-reversed spectra, in bin order, unrounded."""
    xr = np.asarray(re, dtype=np.int64)[..., BITREV]
    xi = np.asarray(im, dtype=np.int64)[..., BITREV]
    previous_re = np.roll(xr, 1, axis=-1)
    previous_im = np.roll(xi, 1, axis=-1)
    return xr * previous_re + xi * previous_im, xi * previous_re - xr * previous_im


def accumulate(re, im):
    """Gradient sums G of a patch of spectra, one saturating add per line pair."""
    pr, pi = conjugate_products(re, im)
    g_re = None
    g_im = None
    for pair in range(pr.shape[0] // 2):
        pair_re = pr[2 * pair] + pr[2 * pair + 1]
        pair_im = pi[2 * pair] + pi[2 * pair + 1]
        if g_re is None:
            g_re = sat32(pair_re)
            g_im = sat32(pair_im)
        else:
            g_re = sat32(g_re + pair_re)
            g_im = sat32(g_im + pair_im)
    return g_re, g_im


# Phase unit

def cordic_atan(x, y):
    """Vectoring CORDIC angle of (x, y), 16 bits per turn, as 0..65535."""
    x = np.array(x, dtype=np.int64)
    y = np.array(y, dtype=np.int64)
    negative = x < 0
    z = np.where(negative, 32768, 0).astype(np.int64)
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    for i, step in enumerate(ATAN_TABLE):
        up = y >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y, z = (np.where(up, x + y_shift, x - y_shift),
                   np.where(up, y - x_shift, y + x_shift),
                   np.where(up, z + step, z - step))
    return z & 0xFFFF


def cordic_phasor(phi):
    """Rotating CORDIC phasor exp(-j phi) as (CR, CI) in Q1.15."""
    theta = wrap16(-np.array(phi, dtype=np.int64))
    x = np.where((theta > 16384) | (theta < -16384), -PHASOR_START, PHASOR_START).astype(np.int64)
    z = np.where(theta > 16384, theta - 32768, np.where(theta < -16384, theta + 32768, theta))
    y = np.zeros_like(x)
    for i, step in enumerate(ATAN_TABLE):
        up = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y, z = (np.where(up, x - y_shift, x + y_shift),
                   np.where(up, y + x_shift, y - x_shift),
                   np.where(up, z - step, z + step))
    return sat16(rnd(x, 4)), sat16(rnd(y, 4))


def gradient(g_re, g_im):
    """Phase gradient d[k] with the half turn of the centred peak removed."""
    g_re = np.asarray(g_re, dtype=np.int64)
    g_im = np.asarray(g_im, dtype=np.int64)
    d = wrap16(cordic_atan(g_re, g_im) + 32768)

    # The CORDIC turns (0, 0) into 18181, so an empty sum is forced to 0.
    return np.where((g_re == 0) & (g_im == 0), 0, d)


@dataclass
class PhaseEstimate:
    d: np.ndarray
    mean: int
    r: np.ndarray
    phi: np.ndarray
    mean_abs: int
    converged: bool


INTEGRATION_ORDER = np.r_[EDGE_BIN + 1:SAMPLES, 0:EDGE_BIN]


def phase_estimate(g_re, g_im, threshold):
    """Gradient, mean removal, integration and convergence test of one iteration."""
    d = gradient(g_re, g_im)
    inside = np.arange(SAMPLES) != EDGE_BIN

    mean = (int(d[inside].sum()) * 257 + 32768) >> 16
    r = np.where(inside, wrap16(d - mean), 0)

    phi = np.zeros(SAMPLES, dtype=np.int64)
    phi[INTEGRATION_ORDER] = wrap16(np.cumsum(r[INTEGRATION_ORDER]))

    mean_abs = (int(np.abs(r[inside]).sum()) * 257 + 32768) >> 16
    return PhaseEstimate(d, mean, r, phi, mean_abs, mean_abs < threshold)


# Autofocus loop

@dataclass
class Result:
    re: np.ndarray
    im: np.ndarray
    total: np.ndarray
    iterations: int
    converged: bool
    mean_abs: int
    saturated: int
    estimates: list


def autofocus(re, im, limit=RESET_LIMIT, floor=RESET_FLOOR, threshold=RESET_THRESHOLD):
    """Run the autofocus loop on one patch image of shape (28, 256)."""
    image_re = np.asarray(re, dtype=np.int64)
    image_im = np.asarray(im, dtype=np.int64)
    saturated = 0
    estimates = []

    # first iteration
    peaks = peak(image_re, image_im)
    work_re, work_im = shift_window(image_re, image_im, peaks, window_width(1, floor))
    work_re, work_im, count = forward(work_re, work_im)
    saturated += count
    patch_re, patch_im, count = forward(image_re, image_im)
    saturated += count
    g_re, g_im = accumulate(work_re, work_im)
    iteration = 1
    total = None

    while True:
        estimate = phase_estimate(g_re, g_im, threshold)
        estimates.append(estimate)
        total = estimate.phi.copy() if total is None else wrap16(total + estimate.phi)
        patch_re, patch_im, count = correct_spectrum(patch_re, patch_im, estimate.phi)
        saturated += count
        if estimate.converged or iteration >= limit:
            break

        # later iteration
        iteration += 1
        work_re, work_im, count = inverse(patch_re, patch_im)
        saturated += count
        peaks = peak(work_re, work_im)
        work_re, work_im = shift_window(work_re, work_im, peaks, window_width(iteration, floor))
        work_re, work_im, count = forward(work_re, work_im)
        saturated += count
        g_re, g_im = accumulate(work_re, work_im)

    # final pass
    out_re, out_im, count = inverse(patch_re, patch_im)
    saturated += count
    return Result(out_re, out_im, total, iteration, estimate.converged, estimate.mean_abs,
                  min(saturated, (1 << 32) - 1), estimates)


# Packets

def unpack_word(data):
    samples = [(data >> (32 * i)) & 0xFFFFFFFF for i in range(4)]
    re = [((s & 0xFFFF) ^ 0x8000) - 0x8000 for s in samples]
    im = [((s >> 16) ^ 0x8000) - 0x8000 for s in samples]
    return re, im


def pack_word(re, im):
    data = 0
    for i in range(4):
        data |= ((int(re[i]) & 0xFFFF) | ((int(im[i]) & 0xFFFF) << 16)) << (32 * i)
    return data


def image_to_beats(re, im):
    beats = []
    for line in range(LINES):
        for word in range(WORDS):
            samples = slice(4 * word, 4 * word + 4)
            last = line == LINES - 1 and word == WORDS - 1
            beats.append((0, int(last), pack_word(re[line, samples], im[line, samples])))
    return beats


def beats_to_image(words):
    re = np.zeros((LINES, SAMPLES), dtype=np.int64)
    im = np.zeros((LINES, SAMPLES), dtype=np.int64)
    for index, data in enumerate(words):
        line, word = divmod(index, WORDS)
        re[line, 4 * word:4 * word + 4], im[line, 4 * word:4 * word + 4] = unpack_word(data)
    return re, im


def config_word(limit, floor, threshold):
    return (limit & 0xF) | ((floor & 0xF) << 4) | ((threshold & 0xFFFF) << 8)


def status_word(result):
    return (result.iterations
            | int(result.converged) << 8
            | (result.mean_abs & 0xFFFF) << 16
            | result.saturated << 80)


def phase_beats(result):
    beats = []
    for j in range(32):
        data = 0
        for i in range(8):
            data |= (int(result.total[8 * j + i]) & 0xFFFF) << (16 * i)
        beats.append((1, 0, data))
    beats.append((1, 0, status_word(result)))
    beats.append((1, 1, 0))
    return beats


def output_beats(result):
    return image_to_beats(result.re, result.im) + phase_beats(result)


def run(beats, results=None):
    """Process a list of input beats (tuser, tlast, data) from reset.

    Returns the output beats and the number of malformed packets. When a list
    is passed as results, each patch's Result is appended to it.
    """
    limit, floor, threshold = RESET_LIMIT, RESET_FLOOR, RESET_THRESHOLD
    out = []
    errors = 0
    state = "idle"
    words = []
    bad = False

    for tuser, tlast, data in beats:
        if state == "idle" and tuser:
            if not tlast:
                state = "drop"
                continue
            new_limit = data & 0xF
            new_floor = (data >> 4) & 0xF
            if 1 <= new_limit <= 8 and 1 <= new_floor <= 8:
                limit, floor, threshold = new_limit, new_floor, (data >> 8) & 0xFFFF
            else:
                errors += 1
            continue

        if state == "drop":
            if tlast:
                errors += 1
                state = "idle"
            continue

        # patch beats
        if state == "idle":
            state = "patch"
            words = []
            bad = False
        if tuser:
            bad = True
        words.append(data)
        if not tlast:
            continue
        state = "idle"
        if bad or len(words) != PATCH_BEATS:
            errors += 1
            continue
        result = autofocus(*beats_to_image(words), limit=limit, floor=floor, threshold=threshold)
        if results is not None:
            results.append(result)
        out.extend(output_beats(result))

    return out, errors


# Case files

def format_beat(beat):
    tuser, tlast, data = beat
    return f"{(tuser << 129) | (tlast << 128) | data:033x}"


def parse_beat(line):
    value = int(line, 16)
    return (value >> 129) & 1, (value >> 128) & 1, value & ((1 << 128) - 1)


def read_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                beats.append(parse_beat(line))
    return beats


def write_hex(path, comments, beats):
    with open(path, "w") as handle:
        for comment in comments:
            handle.write(f"// {comment}\n")
        for beat in beats:
            handle.write(format_beat(beat) + "\n")


if __name__ == "__main__":
    import sys

    if len(sys.argv) != 3:
        sys.exit("usage: pga_model.py IN.hex OUT.hex")
    out_beats, error_count = run(read_hex(sys.argv[1]))
    write_hex(sys.argv[2], [f"model/pga_model.py output of {sys.argv[1]}", f"errors {error_count}"], out_beats)
