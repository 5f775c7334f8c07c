#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

import pinafore_model as model

CHIPS_PER_MS = 1023
SAMPLES_PER_CHIP = 20
LEAD_LINES = 2
GRID_WORDS_CHECKED = 24

# the integrate-and-dump output m stands for input sample 10m + 4.5
FRONT_END_DELAY = 4.5


def lfsr_code(seed, length):
    """Chips of +1 and -1 from a 32-bit Galois LFSR (x^32 + x^22 + x^2 + x + 1)."""
    state = seed & 0xFFFFFFFF or 1
    chips = np.empty(length, dtype=np.int64)
    for index in range(length):
        bit = state & 1
        state >>= 1
        if bit:
            state ^= 0x80200003
        chips[index] = 1 - 2 * bit
    return chips


def quantize4(value):
    return np.clip(np.floor(value + 0.5), -8, 7).astype(np.int64)


def boc_samples(count, code=None, code_phase=0.0, doppler=0.0, carrier_phase=0.0,
                amplitude=0.0, noise=0.0, seed=0, first=0):
    """4-bit I and Q of BOC(1,1) at 20.46 MHz.

    Sample k is taken at time k / 20.46 MHz after block 0 starts. code_phase is the
    code delay at the front-end output in transform samples (1/2,048 ms), so the
    correlation peak of a 1-ms code lies at that phase.
    """
    k = np.arange(first, first + count, dtype=np.float64)
    signal = np.zeros(count, dtype=np.complex128)
    if code is not None and amplitude:
        delay = code_phase * model.SAMPLES_PER_BLOCK / model.POINTS + FRONT_END_DELAY
        chip_time = (k - delay) / SAMPLES_PER_CHIP
        chip = np.floor(chip_time).astype(np.int64) % len(code)
        subcarrier = np.where(chip_time - np.floor(chip_time) < 0.5, 1.0, -1.0)
        carrier = np.exp(1j * (2 * np.pi * doppler * k / model.SAMPLE_RATE + carrier_phase))
        signal = amplitude * code[chip] * subcarrier * carrier

    rng = np.random.default_rng(seed)
    signal = signal + noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return quantize4(signal.real), quantize4(signal.imag)


def replica_spectrum(segment):
    """R[k] of a 1,023-chip code segment sampled at 2,048 points, scaled to 12 bits."""
    position = np.arange(model.POINTS)
    samples = segment[(CHIPS_PER_MS * position) // model.POINTS]
    spectrum = np.fft.fft(samples)
    scale = 2047 / max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    return model.round_half_up(spectrum.real * scale), model.round_half_up(spectrum.imag * scale)


def pick_grid_words(peak, seed, macros):
    _, bin_index, phase = peak
    address = phase % model.HALF
    chosen = []
    for offset in (0, -1, 1, -2, 2):
        for macro in range(macros):
            entry = (macro, (address + offset) % model.HALF)
            if entry not in chosen:
                chosen.append(entry)
    peak_entry = (bin_index // 2, address)
    chosen.remove(peak_entry)
    chosen.insert(0, peak_entry)

    rng = np.random.default_rng(seed)
    while len(chosen) < GRID_WORDS_CHECKED:
        entry = (int(rng.integers(macros)), int(rng.integers(model.HALF)))
        if entry not in chosen:
            chosen.append(entry)
    return chosen


def memory_address(macro, address):
    return ((macro + 1) << 12) | address


def write_case(directory, smp_i, smp_q, replica_words, search, doppler, result, seed):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "samples.hex"), "w") as out:
        out.writelines(f"{((q & 0xF) << 4) | (i & 0xF):02x}\n" for i, q in zip(smp_i, smp_q))
    with open(os.path.join(directory, "replica.hex"), "w") as out:
        out.writelines(f"{word:016x}\n" for word in replica_words)

    words = model.grid_words(result.grid)
    chosen = pick_grid_words(result.peak, seed, len(words))
    with open(os.path.join(directory, "params.hex"), "w") as out:
        for value in (search, doppler, result.peak_register, len(chosen), result.start_block):
            out.write(f"{value:08x}\n")
        out.writelines(f"{memory_address(macro, address):04x}\n" for macro, address in chosen)
    with open(os.path.join(directory, "grid.hex"), "w") as out:
        out.writelines(f"{words[macro][address]:016x}\n" for macro, address in chosen)
    with open(os.path.join(directory, "grid_sum.hex"), "w") as out:
        out.writelines(f"{value:08x}\n" for value in result.bin_grid_sums)


def write_lines(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as out:
        out.writelines(f"{int(value) & mask:0{digits}x}\n" for value in values)


def write_trace(directory, result):
    """Intermediate values of a search, for debugging the RTL against the model."""
    os.makedirs(directory, exist_ok=True)
    (u_re, u_im), (l_re, l_im) = result.front_end_outputs
    front_end = [(int(a) & 0xFF) | (int(b) & 0xFF) << 8 | (int(c) & 0xFF) << 16 | (int(d) & 0xFF) << 24
                 for a, b, c, d in zip(u_re, u_im, l_re, l_im)]
    write_lines(os.path.join(directory, "front_end.hex"), front_end, 8)

    shifts = ["block bin path forward inverse"]
    for block, entry in zip(result.blocks, result.trace):
        for path_index, path in enumerate("ul"):
            write_lines(os.path.join(directory, f"capture_{path}_{block}.hex"),
                        entry["capture"][path_index], 8)
            write_lines(os.path.join(directory, f"spectrum_{path}_{block}.hex"),
                        entry["spectrum"][path_index], 16)
        for bin_index, inverse in enumerate(entry["inverse_shifts"]):
            for path_index, path in enumerate("ul"):
                shifts.append(f"{block} {bin_index} {path} {entry['forward_shifts'][path_index]} "
                              f"{inverse[path_index]}")
    for block, rows in zip(result.blocks, result.correlations):
        for bin_index, paths in enumerate(rows):
            for (yr, yi, _), path in zip(paths, "ul"):
                write_lines(os.path.join(directory, f"inverse_{path}_{block}_{bin_index}.hex"),
                            model.pack_pair(yr, yi, 16), 8)
    with open(os.path.join(directory, "shifts.txt"), "w") as out:
        out.write("\n".join(shifts) + "\n")
    write_lines(os.path.join(directory, "grid_all.hex"),
                [word for macro in model.grid_words(result.grid) for word in macro], 16)


class Case:
    def __init__(self, name, seed, code_chips, segment, code_phase, doppler, carrier_phase,
                 amplitude, noise, blocks, stride, phase, doppler_base, doppler_step,
                 grid_scale):
        self.name = name
        self.seed = seed
        self.code_chips = code_chips
        self.segment = segment
        self.code_phase = code_phase
        self.doppler = doppler
        self.carrier_phase = carrier_phase
        self.amplitude = amplitude
        self.noise = noise
        self.blocks = blocks
        self.stride = stride
        self.phase = phase
        self.doppler_base = doppler_base
        self.doppler_step = doppler_step
        self.grid_scale = grid_scale


CASES = [
    # strong signal, two blocks, phase above 1,023 and the signal at -1 kHz (offset 2047)
    Case("workload", seed=11, code_chips=1023, segment=0, code_phase=1500, doppler=-1150.0,
         carrier_phase=0.7, amplitude=2.5, noise=1.5, blocks=2, stride=1, phase=0,
         doppler_base=2046, doppler_step=1, grid_scale=36),
    # 4 ms code, the second block of every four holds segment 1
    Case("stride4", seed=12, code_chips=4 * 1023, segment=1, code_phase=300, doppler=4200.0,
         carrier_phase=2.1, amplitude=2.5, noise=1.5, blocks=1, stride=4, phase=1,
         doppler_base=0, doppler_step=2, grid_scale=34),
    # signal halfway between bins 1 and 2 at phase 1024, driven far into saturation
    Case("ties", seed=13, code_chips=1023, segment=0, code_phase=1024, doppler=1500.0,
         carrier_phase=0.0, amplitude=3.0, noise=1.0, blocks=2, stride=1, phase=0,
         doppler_base=0, doppler_step=1, grid_scale=30),
    # noise alone
    Case("noise", seed=14, code_chips=1023, segment=0, code_phase=0, doppler=0.0,
         carrier_phase=0.0, amplitude=0.0, noise=2.0, blocks=1, stride=1, phase=0,
         doppler_base=0, doppler_step=1, grid_scale=26),
]


def build_case(case):
    code = lfsr_code(case.seed * 7919 + 1, case.code_chips)
    segment = code[case.segment * CHIPS_PER_MS:(case.segment + 1) * CHIPS_PER_MS]
    rr, ri = replica_spectrum(segment)
    replica_words = model.pack_replica(rr, ri)

    search = model.search_register(case.blocks, case.stride, case.phase, case.grid_scale)
    doppler = model.doppler_register(case.doppler_base, case.doppler_step)
    blocks = model.search_blocks(model.search_fields(search))

    # one block beyond the last searched one covers its processing time
    count = LEAD_LINES + (blocks[-1] + 2) * model.SAMPLES_PER_BLOCK
    smp_i, smp_q = boc_samples(count, code, case.code_phase, case.doppler, case.carrier_phase,
                               case.amplitude, case.noise, case.seed, first=-LEAD_LINES)
    result = model.run_search(smp_i[LEAD_LINES:], smp_q[LEAD_LINES:], replica_words,
                              search, doppler)
    return smp_i, smp_q, replica_words, search, doppler, result


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--trace", help="also write the intermediate values of each case here")
    parser.add_argument("cases", nargs="*", help="case names (default all)")
    arguments = parser.parse_args()

    names = arguments.cases or [case.name for case in CASES]
    for case in CASES:
        if case.name not in names:
            continue
        smp_i, smp_q, replica_words, search, doppler, result = build_case(case)
        write_case(os.path.join(arguments.out, case.name), smp_i, smp_q, replica_words,
                   search, doppler, result, case.seed)
        if arguments.trace:
            write_trace(os.path.join(arguments.trace, case.name), result)
        value, bin_index, phase = result.peak
        shifts = [[paths[0][2], paths[1][2]] for paths in result.correlations[0]]
        print(f"{case.name}: peak {value} bin {bin_index} phase {phase}, "
              f"start block {result.start_block}, exponents {shifts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
