import os
import sys
import traceback

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np

import make_cases
import pinafore_model as model

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# a chip is 2,048 steps of this time grid, so both the 2,046 and the 2,048 sample grids fall on it
FINE_PER_MS = 2048 * 1023


def db(ratio):
    return 10 * np.log10(ratio)


def random_samples(rng, count, bits):
    low = -(1 << (bits - 1))
    return rng.integers(low, -low, count), rng.integers(low, -low, count)


# transform

def test_twiddle_table():
    assert model.TWIDDLE_TABLE[0] == 32767
    assert model.TWIDDLE_TABLE[512] == 0
    t = np.arange(1024)
    cos, sin = model.twiddle(t)
    angle = 2 * np.pi * t / 2048
    assert np.all(np.abs(cos - 32767 * np.cos(angle)) <= 0.5)
    assert np.all(np.abs(sin - 32767 * np.sin(angle)) <= 0.5)


def test_forward_transform_matches_numpy():
    rng = np.random.default_rng(1)
    for trial in range(4):
        re, im = random_samples(rng, 2048, 8)
        xr, xi, shifts = model.transform(64 * re, 64 * im)
        reference = np.fft.fft(64 * (re + 1j * im))
        error = (xr + 1j * xi) * 2.0 ** shifts - reference
        # the truncating scale shifts leave about 2 LSB rms and up to 17 LSB in the low bins
        relative = np.sqrt(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference) ** 2))
        assert relative < 2e-3, relative
        assert np.sqrt(np.mean(np.abs(error) ** 2)) < 3 * 2.0 ** shifts
        assert np.max(np.abs(error)) < 24 * 2.0 ** shifts


def test_inverse_transform_matches_numpy():
    rng = np.random.default_rng(2)
    re, im = random_samples(rng, 2048, 16)
    yr, yi, shifts = model.transform(re, im, inverse=True)
    reference = 2048 * np.fft.ifft(re + 1j * im)
    error = (yr + 1j * yi) * 2.0 ** shifts - reference
    relative = np.sqrt(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference) ** 2))
    assert relative < 2e-3, relative


def test_tone_lands_in_its_bin():
    n = np.arange(2048)
    for tone in (1, 37, 1024, 2047):
        x = np.exp(2j * np.pi * tone * n / 2048)
        re = model.round_half_up(100 * x.real)
        im = model.round_half_up(100 * x.imag)
        xr, xi, _ = model.transform(64 * re, 64 * im)
        power = xr.astype(float) ** 2 + xi.astype(float) ** 2
        assert int(np.argmax(power)) == tone
        assert db(power[tone] / (np.delete(power, tone).max() + 1)) > 40


def test_pass_scaling_rules():
    zero = np.zeros(2048, dtype=np.int64)
    assert model.transform(zero, zero)[2] == 0
    assert model.transform(zero, zero, inverse=True)[2] == 1

    # a full-scale constant is over in every pass, so passes 2 to 11 scale
    full = np.full(2048, -8192, dtype=np.int64)
    xr, xi, shifts = model.transform(full, zero)
    assert shifts == 10
    assert xr[0] == -16384 and np.all(xr[1:] == 0)


def test_capture_and_spectrum_words():
    rng = np.random.default_rng(3)
    re, im = random_samples(rng, 2048, 8)
    words = model.capture_words(re, im)
    assert words[5] & 0xFF == re[5] & 0xFF
    assert (words[5] >> 8) & 0xFF == im[5] & 0xFF
    assert (words[5] >> 16) & 0xFF == re[1029] & 0xFF
    assert (words[5] >> 24) & 0xFF == im[1029] & 0xFF

    spectrum, shifts = model.forward(words)
    xr, xi, direct = model.transform(64 * re, 64 * im)
    assert shifts == direct
    sr, si = model.spectrum_bins(spectrum)
    assert np.array_equal(sr, xr) and np.array_equal(si, xi)


def test_replica_words_round_trip():
    rng = np.random.default_rng(4)
    rr, ri = random_samples(rng, 2048, 12)
    words = model.pack_replica(rr, ri)
    assert words[3] & 0xFFF == rr[3] & 0xFFF
    assert (words[3] >> 12) & 0xFFF == ri[3] & 0xFFF
    assert (words[3] >> 32) & 0xFFF == rr[1027] & 0xFFF
    assert (words[3] >> 44) & 0xFFF == ri[1027] & 0xFFF
    assert words[3] >> 56 == 0 and (words[3] >> 24) & 0xFF == 0
    back = model.unpack_replica(words)
    assert np.array_equal(back[0], rr) and np.array_equal(back[1], ri)


def test_product_applies_offset_and_conjugate():
    xr = np.zeros(2048, dtype=np.int64)
    xi = np.zeros(2048, dtype=np.int64)
    xr[5] = 1000
    xi[5] = 300
    rr = np.full(2048, 2047, dtype=np.int64)
    ri = np.full(2048, 1024, dtype=np.int64)
    yr, yi = model.product(xr, xi, rr, ri, 2046)
    # bin 5 is read for k = 7 when the offset is -2
    assert np.count_nonzero(yr) == 1 and yr[7] != 0
    assert yr[7] == (1000 * 2047 + 300 * 1024 + 1024) >> 11
    assert yi[7] == (300 * 2047 - 1000 * 1024 + 1024) >> 11


def test_correlation_exponent():
    rng = np.random.default_rng(6)
    re, im = random_samples(rng, 2048, 6)
    rr, ri = random_samples(rng, 2048, 12)
    spectrum, forward_shifts = model.forward(model.capture_words(re, im))
    for offset in (0, 3, 2047):
        yr, yi, inverse_shifts = model.correlate(spectrum, rr, ri, offset)
        shifts = forward_shifts + inverse_shifts
        xr, xi = model.spectrum_bins(spectrum)
        product = np.roll(xr + 1j * xi, -offset) * np.conj(rr + 1j * ri) / 2048
        reference = 2048 * np.fft.ifft(product) * 2.0 ** forward_shifts
        error = (yr + 1j * yi) * 2.0 ** shifts - reference
        relative = np.sqrt(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference) ** 2))
        assert relative < 5e-3, relative


# resampler and front end

def test_resampler_positions():
    x = np.arange(2046, dtype=np.int64) * 1024
    z = model.resample(x)
    m = np.arange(2047)
    assert np.array_equal(z[:2047], 1023 * m)
    assert z[2047] == x[2045]

    # the sample that completes each output: x[1023] and x[2045] complete two
    fraction = (1023 * m) % 1024
    last_input = (1023 * m) // 1024 + (fraction > 0)
    last_input = np.append(last_input, 2045)
    count = np.bincount(last_input, minlength=2046)
    assert set(np.flatnonzero(count == 2)) == {1023, 2045}
    assert np.all(np.delete(count, [1023, 2045]) == 1)


def test_resampler_stays_in_range():
    rng = np.random.default_rng(5)
    x = rng.integers(-128, 128, (64, 2046))
    z = model.resample(x)
    assert z.min() >= -128 and z.max() <= 127


def tone_power(offset, sideband):
    k = np.arange(model.SAMPLES_PER_BLOCK)
    frequency = sideband * 1.023e6 + offset
    signal = 7 * np.exp(2j * np.pi * frequency * k / model.SAMPLE_RATE + 0.3j)
    i = make_cases.quantize4(signal.real)
    q = make_cases.quantize4(signal.imag)
    upper, lower = model.front_end(i, q)
    spectra = [np.abs(np.fft.fft(re + 1j * im)) ** 2 for re, im in (upper, lower)]
    return spectra, int(round(offset / 1e3)) % model.OUTPUTS_PER_BLOCK


def test_front_end_separates_sidebands():
    for sideband in (1, -1):
        wanted, unwanted = (0, 1) if sideband == 1 else (1, 0)
        for offset in (-5e3, -1e3, 2e3, 5e3):
            spectra, bin_index = tone_power(offset, sideband)
            assert int(np.argmax(spectra[wanted])) == bin_index
            amplitude = np.sqrt(spectra[wanted][bin_index]) / model.OUTPUTS_PER_BLOCK
            assert abs(20 * np.log10(amplitude / (7 * 63 * 10 / 64))) < 0.5
            assert db(spectra[wanted][bin_index] / spectra[unwanted][bin_index]) > 45
            assert db(spectra[wanted].sum() / spectra[unwanted].sum()) > 35


def test_front_end_rounding():
    # one dump of ten samples of i = 1 against the 20-entry table
    i = np.ones(20, dtype=np.int64)
    q = np.zeros(20, dtype=np.int64)
    upper, lower = model.front_end(i, q)
    first = model.NCO_COS[:10].sum()
    assert upper[0][0] == (first + 32) >> 6
    assert upper[1][0] == (-model.NCO_SIN[:10].sum() + 32) >> 6
    assert lower[1][0] == (model.NCO_SIN[:10].sum() + 32) >> 6


# code phase sweep

def boc_sideband_cumulative(code):
    """Running integral of the upper sideband of BOC(1,1), mixed to baseband, on the fine grid."""
    t = np.arange(FINE_PER_MS)
    subcarrier = np.where(t % 2048 < 1024, 1, -1)
    baseband = code[t // 2048] * subcarrier * np.exp(-2j * np.pi * t / 2048)
    return np.concatenate([[0], np.cumsum(baseband)])


def dump(cumulative, start):
    """Integrate-and-dump over half a chip (one 2,046-grid sample) from fine time start."""
    start = start % FINE_PER_MS
    end = start + 1024
    wrapped = end > FINE_PER_MS
    total = np.where(wrapped,
                     cumulative[-1] - cumulative[start] + cumulative[np.where(wrapped, end - FINE_PER_MS, 0)],
                     cumulative[np.minimum(end, FINE_PER_MS)] - cumulative[start])
    return total / 1024


def resampler_matrix():
    m = np.arange(2047)
    index = (1023 * m) // 1024
    fraction = ((1023 * m) % 1024) / 1024
    matrix = np.zeros((2048, 2046))
    matrix[m, index] += 1 - fraction
    matrix[m[fraction > 0], index[fraction > 0] + 1] += fraction[fraction > 0]
    matrix[2047, 2045] = 1
    return matrix


def test_code_phase_sweep():
    """Every code phase with the resampler, against zero padding.

    The loss is the detection loss (peak power over correlator noise, for white
    noise at the front-end output) against a front end that dumps straight onto
    the 2,048-sample grid.
    """
    code = make_cases.lfsr_code(5, 1023)
    cumulative = boc_sideband_cumulative(code)
    phase = np.arange(2048)[:, None]
    replica = code[(1023 * np.arange(2048)) // 2048].astype(float)
    replica_spectrum = np.conj(np.fft.fft(replica))

    ideal = dump(cumulative, np.arange(2048) * 1023 - 512)
    ideal_peak = np.max(np.abs(np.fft.ifft(np.fft.fft(ideal) * replica_spectrum)) ** 2)
    ideal_snr = ideal_peak / np.sum(replica ** 2)

    # signal delayed by phase/2,048 ms, dumped on the 2,046 grid
    x = dump(cumulative, np.arange(2046)[None, :] * 1024 - phase * 1023 - 512)

    scale = 4096
    z = (model.resample(model.round_half_up(x.real * scale))
         + 1j * model.resample(model.round_half_up(x.imag * scale))) / scale
    power = np.abs(np.fft.ifft(np.fft.fft(z, axis=1) * replica_spectrum, axis=1)) ** 2
    assert np.array_equal(np.argmax(power, axis=1), np.arange(2048))
    rolled = replica[(np.arange(2048)[None, :] - phase) % 2048]
    noise = np.sum((rolled @ resampler_matrix()) ** 2, axis=1)
    loss = db(ideal_snr / (power.max(axis=1) / noise))
    assert loss.max() < 1.0, loss.max()
    assert db(power.max() / power.max(axis=1).min()) < 1.5

    padded = np.concatenate([x, np.zeros((2048, 2))], axis=1)
    padded_replica = np.concatenate([code[np.arange(2046) // 2], [0, 0]]).astype(float)
    power = np.abs(np.fft.ifft(np.fft.fft(padded, axis=1) * np.conj(np.fft.fft(padded_replica)),
                               axis=1)) ** 2
    loss = db(ideal_snr / (power.max(axis=1) / np.sum(padded_replica ** 2)))
    assert loss.max() > 5.0
    assert 1000 < int(np.argmax(loss)) < 1048
    late = np.flatnonzero(np.argmax(power, axis=1) != np.arange(2048))
    assert late.min() > 1000 and len(late) > 1000


# partial overlap of a replica segment

def test_segment_overlap_loss():
    rng_seeds = range(21, 37)
    for overlap in (0.25, 0.5, 0.75, 1.0):
        delay = int(round((1 - overlap) * 2048))
        ratios = []
        for seed in rng_seeds:
            code = make_cases.lfsr_code(seed, 4 * 1023)
            m = np.arange(2048)
            # block 1 of the code, delayed by delay/2,048 ms
            block = code[(1023 * 2048 + (m - delay) * 1023) // 2048 % (4 * 1023)]
            replica = code[1023 + (1023 * m) // 2048]
            correlation = np.fft.ifft(np.fft.fft(block) * np.conj(np.fft.fft(replica)))
            power = np.abs(correlation) ** 2
            assert int(np.argmax(power)) == delay % 2048
            ratios.append(power[delay % 2048] / 2048.0 ** 2)
        assert abs(db(np.mean(ratios)) - 20 * np.log10(overlap)) < 0.5

    # another segment of the same code gives no peak
    code = make_cases.lfsr_code(40, 4 * 1023)
    m = np.arange(2048)
    block = code[1023 + (1023 * m) // 2048]
    replica = code[3 * 1023 + (1023 * m) // 2048]
    power = np.abs(np.fft.ifft(np.fft.fft(block) * np.conj(np.fft.fft(replica)))) ** 2
    assert db(power.max() / 2048.0 ** 2) < -12


# combine and peak search

def test_scaled_power():
    y = np.array([3, 0, 181, -200], dtype=np.int64)
    zero = np.zeros(4, dtype=np.int64)
    assert list(model.scaled_power(y, zero, 0, 0)) == [9, 0, 32761, 40000]
    assert list(model.scaled_power(y, zero, 1, 4)) == [2, 0, 8190, 10000]
    assert list(model.scaled_power(y, zero, 0, 32)) == [0, 0, 0, 0]
    assert list(model.scaled_power(y, zero, 20, 0)) == [65535, 0, 65535, 65535]
    assert list(model.scaled_power(y, y, 0, 0)) == [18, 0, 65522, 65535]


def test_accumulation_saturates_and_first_block_writes():
    y = np.full(2048, 150, dtype=np.int64)
    block = [[(y, y, 0), (y, y, 0)]]
    grid = model.accumulate([block], 0, bins=1)
    assert np.all(grid == 65535)
    y = np.full(2048, 100, dtype=np.int64)
    block = [[(y, y, 0), (y, y, 0)]]
    assert np.all(model.accumulate([block], 0, bins=1) == 40000)
    assert np.all(model.accumulate([block, block], 0, bins=1) == 65535)


def test_peak_tie_rule():
    grid = np.zeros((4, 2048), dtype=np.int64)
    assert model.peak_search(grid) == (0, 0, 0)
    grid[2, 5] = 65535
    grid[1, 1030] = 65535
    grid[1, 7] = 65535
    grid[3, 0] = 65535
    assert model.peak_search(grid) == (65535, 1, 7)
    assert model.peak_register(65535, 1, 7) == 0x1007FFFF


def test_grid_word_layout():
    grid = np.zeros((4, 2048), dtype=np.int64)
    grid[0, 9] = 0x1111
    grid[0, 1033] = 0x2222
    grid[1, 9] = 0x3333
    grid[1, 1033] = 0x4444
    grid[3, 1033] = 0x5555
    words = model.grid_words(grid)
    assert len(words) == 2
    assert words[0][9] == 0x4444333322221111
    assert words[1][9] == 0x5555000000000000


def test_grid_sum_of_writes():
    rng = np.random.default_rng(7)
    grid = rng.integers(0, 65536, (4, 2048))
    writes = model.grid_writes(grid)
    assert len(writes) == 4 * 1024
    assert writes[0] == grid[0, 0] | grid[0, 1024] << 16
    assert writes[1024 + 5] == grid[1, 5] | grid[1, 1029] << 16
    running = model.running_grid_sum(grid)
    assert np.all(np.diff(running) >= 0)
    assert running[0] == grid[0, 0] + grid[0, 1024]
    sums = model.bin_grid_sums(grid)
    assert sums == [int(grid[:bin_index + 1].sum()) for bin_index in range(4)]
    assert sums[-1] == int(grid.sum()) == int(running[-1])


def test_grid_sum_never_wraps():
    # every cell saturated at the most bins accepted, and the 8,192 cells of the planned four
    assert 6 * 2048 * 65535 < 2 ** model.GRID_SUM_BITS
    for bins in (2, 4, 6):
        grid = np.full((bins, 2048), model.GRID_MAX, dtype=np.int64)
        total = model.bin_grid_sums(grid)[-1]
        assert total == bins * 2048 * 65535
        assert total >> model.GRID_SUM_BITS == 0
    full = np.full((4, 2048), model.GRID_MAX, dtype=np.int64)
    assert model.bin_grid_sums(full) == [0x07FF_F800, 0x0FFF_F000, 0x17FF_E800, 0x1FFF_E000]
    assert model.bin_grid_sums(np.zeros((4, 2048), dtype=np.int64)) == [0, 0, 0, 0]


def test_search_block_selection():
    fields = model.search_fields(model.search_register(3, 4, 6, 20))
    assert fields == {"blocks": 3, "stride": 4, "phase": 6, "grid_scale": 20}
    assert model.search_blocks(fields) == [2, 6, 10]
    assert model.search_blocks(fields, first_complete=3) == [6, 10, 14]
    assert model.search_blocks(model.search_fields(0)) == [0]


# committed cases

def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip()]


def test_cases_match_model():
    for case in make_cases.CASES:
        directory = os.path.join(CASE_DIRECTORY, case.name)
        samples = read_hex(os.path.join(directory, "samples.hex"))
        replica = read_hex(os.path.join(directory, "replica.hex"))
        params = read_hex(os.path.join(directory, "params.hex"))
        grid = read_hex(os.path.join(directory, "grid.hex"))
        grid_sums = read_hex(os.path.join(directory, "grid_sum.hex"))
        search, doppler, peak, count, start = params[:5]
        addresses = params[5:]
        assert count == len(addresses) == len(grid) >= 16
        assert len(replica) == 1024

        samples = np.array(samples)
        smp_i = model.signed(samples & 0xF, 4)
        smp_q = model.signed(samples >> 4, 4)
        blocks = model.search_blocks(model.search_fields(search))
        assert len(samples) == make_cases.LEAD_LINES + (blocks[-1] + 2) * model.SAMPLES_PER_BLOCK

        result = model.run_search(smp_i[make_cases.LEAD_LINES:], smp_q[make_cases.LEAD_LINES:],
                                  replica, search, doppler)
        assert result.peak_register == peak, case.name
        assert result.start_block == start
        assert result.bin_grid_sums == grid_sums, case.name
        assert result.grid_sum == int(result.grid.sum())
        words = model.grid_words(result.grid)
        for address, expected in zip(addresses, grid):
            assert address >> 12 in (1, 2) and (address >> 10) & 3 == 0
            assert words[(address >> 12) - 1][address & 0x3FF] == expected, (case.name, hex(address))


def test_cases_serve_their_purpose():
    results = {}
    for case in make_cases.CASES:
        smp_i, smp_q, replica, search, doppler, result = make_cases.build_case(case)
        results[case.name] = (case, result)
        assert smp_i.min() >= -8 and smp_i.max() <= 7
        rr, ri = model.unpack_replica(replica)
        assert max(np.abs(rr).max(), np.abs(ri).max()) == 2047

    case, result = results["workload"]
    value, bin_index, phase = result.peak
    assert phase == case.code_phase > 1023 and bin_index == 1 and 0 < value < 65535
    assert model.doppler_offset(case.doppler_base, case.doppler_step, bin_index) == 2047

    case, result = results["stride4"]
    assert result.start_block == 1 and result.peak[1:] == (2, case.code_phase)

    # the lowest saturated cell is written after an equal one at a phase above 1,023
    case, result = results["ties"]
    saturated = np.argwhere(result.grid == 65535)
    assert len(saturated) >= 8
    assert result.peak == (65535, 0, 1023)
    assert any(bin_index == 0 and phase == 1024 for bin_index, phase in saturated)

    case, result = results["noise"]
    assert 0 < result.peak[0] < 65535

    # every bin adds to the grid sum, so a read between two bins tells them apart
    for case, result in results.values():
        sums = [0] + result.bin_grid_sums
        assert all(low < high for low, high in zip(sums, sums[1:])), case.name


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
