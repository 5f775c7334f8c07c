#!/usr/bin/env python3

import argparse
import math
import pathlib
import random

import numpy as np

TABLE = [math.floor(32767 * math.cos(2 * math.pi * n / 2048) + 0.5) for n in range(513)]


def sat16(value):
    return max(-32768, min(32767, value))


def beyond_quarter(value):
    top = (value & 0xFFFF) >> 13
    return top not in (0, 7)


def reverse11(value):
    return int(f"{value:011b}"[::-1], 2)


def twiddle(t, inverse):
    cosine = TABLE[t] if t <= 512 else -TABLE[1024 - t]
    sine = TABLE[abs(512 - t)]
    return cosine, (sine if inverse else -sine)


def butterfly(a, b, t, scale, inverse):
    if scale:
        a = (a[0] >> 1, a[1] >> 1)
        b = (b[0] >> 1, b[1] >> 1)
    if t == 0:
        p = b
    else:
        wr, wi = twiddle(t, inverse)
        p = ((wr * b[0] - wi * b[1] + (1 << 14)) >> 15, (wr * b[1] + wi * b[0] + (1 << 14)) >> 15)
    upper = (sat16(a[0] + p[0]), sat16(a[1] + p[1]))
    lower = (sat16(a[0] - p[0]), sat16(a[1] - p[1]))
    return upper, lower


def any_beyond(values):
    return any(beyond_quarter(part) for value in values for part in value)


def middle_passes(elements, over, inverse, statistics):
    states = []
    shifts = 0
    for s in range(2, 12):
        half = 1 << (s - 1)
        scale = over
        shifts += scale
        over = False
        for a in range(2048):
            if a & half:
                continue
            b = a + half
            t = (a % half) << (11 - s)
            upper, lower = butterfly(elements[a], elements[b], t, scale, inverse)
            statistics["full_scale"] += sum(abs(v) == 32767 or v == -32768 for v in upper + lower)
            elements[a] = upper
            elements[b] = lower
            over = over or any_beyond((upper, lower))
        states.append(list(elements))
    return states, shifts


def forward(samples, statistics):
    """samples: 2,048 complex samples with 8-bit parts. Returns the state after every pass and the shift count."""
    elements = [None] * 2048
    over = False
    for n in range(1024):
        a = (64 * samples[n][0], 64 * samples[n][1])
        b = (64 * samples[n + 1024][0], 64 * samples[n + 1024][1])
        upper, lower = butterfly(a, b, 0, False, False)
        elements[reverse11(n)] = upper
        elements[reverse11(n) + 1] = lower
        over = over or any_beyond((upper, lower))
    states = [list(elements)]
    more, shifts = middle_passes(elements, over, False, statistics)
    return states + more, shifts


def product(x, r):
    real = (x[0] * r[0] + x[1] * r[1] + (1 << 10)) >> 11
    imag = (x[1] * r[0] - x[0] * r[1] + (1 << 10)) >> 11
    return sat16(real), sat16(imag), real != sat16(real) or imag != sat16(imag)


def inverse(spectrum, replica, doppler, statistics):
    elements = [None] * 2048
    over = False
    for k in range(1024):
        q = (k + doppler) % 2048
        y_low = product(spectrum[q], replica[k])
        y_high = product(spectrum[(q + 1024) % 2048], replica[k + 1024])
        statistics["product_saturated"] += y_low[2] + y_high[2]
        upper, lower = butterfly(y_low[:2], y_high[:2], 0, True, True)
        elements[reverse11(k)] = upper
        elements[reverse11(k) + 1] = lower
        over = over or any_beyond((upper, lower))
    states = [list(elements)]
    more, shifts = middle_passes(elements, over, True, statistics)
    return states + more, shifts + 1


def pack16(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def bank_images(elements):
    images = [[0] * 1024, [0] * 1024]
    for element, value in enumerate(elements):
        bank = bin(element).count("1") & 1
        images[bank][element >> 1] = pack16(value)
    return images


def write_words(path, words, width):
    digits = width // 4
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def check_against_float(samples, spectrum, forward_shifts, replica, doppler, output, total_shifts):
    """Loose check that the fixed-point passes compute the transform, independent of the bit-exact rules."""
    x = np.array([complex(re, im) for re, im in samples]) * 64
    reference = np.fft.fft(x) / (1 << forward_shifts)
    measured = np.array([complex(re, im) for re, im in spectrum])
    error = np.max(np.abs(reference - measured)) / max(1.0, np.max(np.abs(reference)))
    spectrum_array = np.array([complex(re, im) for re, im in spectrum])
    replica_array = np.array([complex(re, im) for re, im in replica])
    shifted = np.roll(spectrum_array, -doppler)
    product_array = shifted * np.conj(replica_array) / 2048
    inverse_reference = np.fft.ifft(product_array) * 2048 / (1 << (total_shifts - forward_shifts))
    measured_out = np.array([complex(re, im) for re, im in output])
    inverse_error = np.max(np.abs(inverse_reference - measured_out)) / max(1.0, np.max(np.abs(inverse_reference)))
    return error, inverse_error


def make_case(directory, samples, replica, dopplers, spectrum=None):
    """Without samples the spectrum is loaded directly and the forward transform is skipped."""
    directory.mkdir(parents=True, exist_ok=True)
    statistics = {"full_scale": 0, "product_saturated": 0}
    write_words(directory / "replica.hex", [pack12(replica[k]) | (pack12(replica[k + 1024]) << 32) for k in range(1024)], 64)
    loaded = samples is None
    if loaded:
        samples = [(0, 0)] * 2048
        forward_shifts = 0
        banks = [0] * (20 * 1024)
    else:
        states, forward_shifts = forward(samples, statistics)
        banks = []
        for state in states[:10]:
            banks += sum(bank_images(state), [])
        spectrum = states[10]
    capture = [pack8(samples[n]) | (pack8(samples[n + 1024]) << 16) for n in range(1024)]
    write_words(directory / "capture.hex", capture, 32)
    write_words(directory / "forward_banks.hex", banks, 32)
    write_words(directory / "spectrum.hex", [(pack16(spectrum[k + 1024]) << 32) | pack16(spectrum[k]) for k in range(1024)], 64)

    settings = [int(loaded), len(dopplers), forward_shifts]
    report = []
    spectrum_error = None
    for bin_number, doppler in enumerate(dopplers):
        inverse_states, inverse_shifts = inverse(spectrum, replica, doppler, statistics)
        banks = []
        for state in inverse_states[:10]:
            banks += sum(bank_images(state), [])
        write_words(directory / f"inverse{bin_number}_banks.hex", banks, 32)
        output = inverse_states[10]
        write_words(directory / f"inverse{bin_number}_out.hex", [(pack16(output[k + 1024]) << 32) | pack16(output[k]) for k in range(1024)], 64)
        exponent = forward_shifts + inverse_shifts
        settings += [doppler, exponent]
        spectrum_error, inverse_error = check_against_float(samples, spectrum, forward_shifts, replica, doppler, output, exponent)
        if loaded:
            spectrum_error = 0.0
        peak = max(range(2048), key=lambda n: output[n][0] ** 2 + output[n][1] ** 2)
        report.append(f"bin {bin_number}: d {doppler}, exponent {exponent}, peak at {peak}, relative error {inverse_error:.2e}")
    write_words(directory / "settings.hex", settings, 32)
    print(f"{directory.name}: forward shifts {forward_shifts}, spectrum relative error {spectrum_error:.2e}, "
          f"full-scale outputs {statistics['full_scale']}, saturated products {statistics['product_saturated']}")
    for line in report:
        print("  " + line)


def pack8(value):
    return ((value[1] & 0xFF) << 8) | (value[0] & 0xFF)


def pack12(value):
    return ((value[1] & 0xFFF) << 12) | (value[0] & 0xFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    # random samples and replica at full scale
    samples = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(2048)]
    replica = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(2048)]
    make_case(arguments.output / "random", samples, replica, [generator.randrange(2048), 0, 2047])

    # a spread code under a tone; the replica holds the code's spectrum, so the correlation peaks at the delay
    code = [generator.choice((-1, 1)) for _ in range(2048)]
    delay = 700
    samples = []
    for n in range(2048):
        chip = code[(n - delay) % 2048]
        tone = 40 * math.cos(2 * math.pi * 37 * n / 2048)
        samples.append((max(-128, min(127, round(60 * chip + tone))), max(-128, min(127, round(-30 * chip)))))
    code_spectrum = np.fft.fft(np.array(code, dtype=float))
    scale = 2047 / np.max(np.abs(code_spectrum.real) + np.abs(code_spectrum.imag))
    replica = [(int(round(v.real * scale)), int(round(v.imag * scale))) for v in code_spectrum]
    make_case(arguments.output / "code", samples, replica, [0, 5, 2043])

    # full-scale tone: large spectrum values drive the product into saturation
    samples = [(max(-128, min(127, round(127 * math.cos(2 * math.pi * 300 * n / 2048)))),
                max(-128, min(127, round(127 * math.sin(2 * math.pi * 300 * n / 2048))))) for n in range(2048)]
    replica = [(-2048 if k % 3 else 2047, 2047 if k % 5 else -2048) for k in range(2048)]
    make_case(arguments.output / "tone", samples, replica, [1748, 300])

    # spectrum loaded at full scale, so that the product and the butterflies saturate
    extremes = (-32768, -32767, 32767, 32767, 32766, -32700)
    spectrum = [(generator.choice(extremes), generator.choice(extremes)) for _ in range(2048)]
    replica = [(generator.choice((-2048, 2047, 2047, -2000)), generator.choice((-2048, 2047, -2048, 1999))) for _ in range(2048)]
    make_case(arguments.output / "saturation", None, replica, [generator.randrange(2048), 1024], spectrum)


if __name__ == "__main__":
    main()
