import os

import numpy as np

SAMPLE_RATE = 20.46e6
SAMPLES_PER_BLOCK = 20460
DECIMATION = 10
OUTPUTS_PER_BLOCK = 2046
POINTS = 2048
HALF = 1024
PASSES = 11
BINS = 4
GRID_MAX = 65535
GRID_SUM_BITS = 30

# a deliberate fault for checking the checks, never set in normal runs
FAULT = os.environ.get("PINAFORE_MODEL_FAULT", "")


def round_half_up(value):
    return np.floor(np.asarray(value, dtype=float) + 0.5).astype(np.int64)


def sat16(value):
    return np.clip(value, -32768, 32767)


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


# front end

NCO_PHASE = np.arange(20)
NCO_COS = round_half_up(63 * np.cos(2 * np.pi * NCO_PHASE / 20))
NCO_SIN = round_half_up(63 * np.sin(2 * np.pi * NCO_PHASE / 20))


def integrate_and_dump(value):
    total = value.reshape(value.shape[:-1] + (-1, DECIMATION)).sum(axis=-1)
    return np.clip((total + 32) >> 6, -128, 127)


def front_end(smp_i, smp_q):
    """Return the upper and lower sideband outputs as (re, im) pairs.

    Sample 0 is the first sample after the sample domain leaves reset. The
    last axis is time.
    """
    i = np.asarray(smp_i, dtype=np.int64)
    q = np.asarray(smp_q, dtype=np.int64)
    count = i.shape[-1] - i.shape[-1] % DECIMATION
    i = i[..., :count]
    q = q[..., :count]
    phase = np.arange(count) % 20
    c = NCO_COS[phase]
    s = NCO_SIN[phase]

    upper = (integrate_and_dump(i * c + q * s), integrate_and_dump(q * c - i * s))
    lower = (integrate_and_dump(i * c - q * s), integrate_and_dump(q * c + i * s))
    return upper, lower


# resampler and capture

RESAMPLE_OUTPUT = np.arange(POINTS - 1)
RESAMPLE_INDEX = (1023 * RESAMPLE_OUTPUT) // 1024
RESAMPLE_FRACTION = (1023 * RESAMPLE_OUTPUT) % 1024


def resample(x):
    """2,046 decimated samples (last axis) to 2,048; z[2047] repeats x[2045]."""
    x = np.asarray(x, dtype=np.int64)
    base = x[..., RESAMPLE_INDEX]
    step = x[..., RESAMPLE_INDEX + 1] - base
    z = base + ((RESAMPLE_FRACTION * step + 512) >> 10)
    return np.concatenate([z, x[..., OUTPUTS_PER_BLOCK - 1:]], axis=-1)


def pack_pair(re, im, bits):
    mask = (1 << bits) - 1
    return (np.asarray(re, dtype=np.int64) & mask) | ((np.asarray(im, dtype=np.int64) & mask) << bits)


def unpack_pair(word, bits):
    word = np.asarray(word, dtype=np.int64)
    return signed(word, bits), signed(word >> bits, bits)


def capture_words(z_re, z_im):
    low = pack_pair(z_re[:HALF], z_im[:HALF], 8)
    high = pack_pair(z_re[HALF:], z_im[HALF:], 8)
    return low | (high << 16)


# transform

BIT_REVERSE = np.array([int(format(e, "011b")[::-1], 2) for e in range(POINTS)])
TWIDDLE_TABLE = round_half_up(32767 * np.cos(2 * np.pi * np.arange(513) / POINTS))


def twiddle(t):
    t = np.asarray(t, dtype=np.int64)
    cos = np.where(t <= 512, TWIDDLE_TABLE[np.minimum(t, 512)],
                   -TWIDDLE_TABLE[np.clip(1024 - t, 0, 512)])
    sin = TWIDDLE_TABLE[np.abs(512 - t)]
    return cos, sin


def pass_pairs(stage):
    span = 1 << (stage - 1)
    element = np.arange(POINTS)
    a = element[(element & span) == 0]
    t = (a % span) << (PASSES - stage)
    return a, a + span, t


PASS_PAIRS = {stage: pass_pairs(stage) for stage in range(1, PASSES + 1)}


def butterfly_pass(re, im, stage, scale, inverse):
    a, b, t = PASS_PAIRS[stage]
    ar, ai, br, bi = re[a], im[a], re[b], im[b]
    if scale:
        ar, ai, br, bi = ar >> 1, ai >> 1, br >> 1, bi >> 1

    wr, sin = twiddle(t)
    wi = sin if inverse else -sin
    if FAULT == "twiddle_sign":
        wi = -wi
    bypass = t == 0
    pr = np.where(bypass, br, (wr * br - wi * bi + (1 << 14)) >> 15)
    pi = np.where(bypass, bi, (wr * bi + wi * br + (1 << 14)) >> 15)

    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[a] = sat16(ar + pr)
    out_im[a] = sat16(ai + pi)
    out_re[b] = sat16(ar - pr)
    out_im[b] = sat16(ai - pi)

    # over: bits 15 to 13 of some part not all equal
    over = bool(np.any((out_re < -8192) | (out_re > 8191) | (out_im < -8192) | (out_im > 8191)))
    return out_re, out_im, over


def transform(re, im, inverse=False):
    """2,048-point DIT transform of x[n] in natural order.

    Returns X[k] in natural order and the number of scaled passes.
    """
    re = np.asarray(re, dtype=np.int64)[BIT_REVERSE]
    im = np.asarray(im, dtype=np.int64)[BIT_REVERSE]
    shifts = 0
    over = False
    for stage in range(1, PASSES + 1):
        scale = inverse if stage == 1 else over
        re, im, over = butterfly_pass(re, im, stage, scale, inverse)
        shifts += int(scale)
    return re, im, shifts


def forward(words):
    """Forward transform from the 1,024 capture words; returns spectrum words and shifts."""
    low = unpack_pair(np.asarray(words, dtype=np.int64) & 0xFFFF, 8)
    high = unpack_pair(np.asarray(words, dtype=np.int64) >> 16, 8)
    re = 64 * np.concatenate([low[0], high[0]])
    im = 64 * np.concatenate([low[1], high[1]])
    xr, xi, shifts = transform(re, im)
    spectrum = pack_pair(xr[:HALF], xi[:HALF], 16) | (pack_pair(xr[HALF:], xi[HALF:], 16) << 32)
    return spectrum, shifts


def spectrum_bins(spectrum):
    spectrum = np.asarray(spectrum, dtype=np.int64)
    low = unpack_pair(spectrum & 0xFFFFFFFF, 16)
    high = unpack_pair(spectrum >> 32, 16)
    return np.concatenate([low[0], high[0]]), np.concatenate([low[1], high[1]])


# replica and product

def pack_replica(rr, ri):
    low = pack_pair(rr[:HALF], ri[:HALF], 12)
    high = pack_pair(rr[HALF:], ri[HALF:], 12)
    return [int(word) for word in (low | (high << 32))]


def unpack_replica(words):
    words = np.array([int(word) for word in words], dtype=np.uint64)
    low = unpack_pair((words & np.uint64(0xFFFFFF)).astype(np.int64), 12)
    high = unpack_pair(((words >> np.uint64(32)) & np.uint64(0xFFFFFF)).astype(np.int64), 12)
    return np.concatenate([low[0], high[0]]), np.concatenate([low[1], high[1]])


def doppler_offset(doppler_base, doppler_step, bin_index):
    return (doppler_base + bin_index * doppler_step) % POINTS


def product(xr, xi, rr, ri, offset):
    q = (np.arange(POINTS) + offset) % POINTS
    a = xr[q]
    b = xi[q]
    yr = sat16((a * rr + b * ri + (1 << 10)) >> 11)
    yi = sat16((b * rr - a * ri + (1 << 10)) >> 11)
    return yr, yi


def correlate(spectrum, rr, ri, offset):
    """Product pass and inverse transform; returns y[n] and the inverse shifts."""
    xr, xi = spectrum_bins(spectrum)
    yr, yi = product(xr, xi, rr, ri, offset)
    return transform(yr, yi, inverse=True)


# combine

def scaled_power(yr, yi, shifts, grid_scale):
    power = yr * yr + yi * yi
    h = grid_scale - 2 * shifts
    if h >= 32:
        return np.zeros_like(power)
    if h >= 0:
        value = power >> h
    else:
        # any nonzero power shifted by 17 or more saturates, so cap the shift to keep int64
        value = power << min(-h, 17)
    return np.minimum(value, GRID_MAX)


def grid_words(grid):
    bins = grid.shape[0]
    words = []
    for macro in range((bins + 1) // 2):
        word = np.zeros(HALF, dtype=np.uint64)
        for half_index, bin_index in enumerate((2 * macro, 2 * macro + 1)):
            if bin_index >= bins:
                continue
            cells = grid[bin_index].astype(np.uint64)
            word |= cells[:HALF] << np.uint64(32 * half_index)
            word |= cells[HALF:] << np.uint64(32 * half_index + 16)
        words.append([int(value) for value in word])
    return words


def grid_writes(grid):
    """Write data of one block's grid writes in their order: bin by bin, phases k and k + 1,024."""
    grid = np.asarray(grid, dtype=np.int64)
    return (grid[:, :HALF] | (grid[:, HALF:] << 16)).reshape(-1)


def running_grid_sum(grid):
    """GRID_SUM after each write of the last block, from both cells of every write."""
    writes = grid_writes(grid)
    return np.cumsum((writes & 0xFFFF) + (writes >> 16))


def bin_grid_sums(grid):
    """GRID_SUM once the last block has written each bin; the last entry is the final value."""
    running = running_grid_sum(grid)
    return [int(running[(bin_index + 1) * HALF - 1]) for bin_index in range(grid.shape[0])]


def peak_search(grid):
    """Highest value; on a tie the lower bin, then the lower code phase."""
    if FAULT == "first_arrival":
        return first_arrival_peak(grid)
    flat = int(np.argmax(grid))
    bin_index, phase = divmod(flat, POINTS)
    return int(grid[bin_index, phase]), bin_index, phase


def first_arrival_peak(grid):
    """Replace only on a higher value, in the order in which the cells are written."""
    peak = (0, 0, 0)
    for bin_index in range(grid.shape[0]):
        for k in range(HALF):
            for phase in (k, k + HALF):
                if grid[bin_index, phase] > peak[0]:
                    peak = (int(grid[bin_index, phase]), bin_index, phase)
    return peak


def peak_register(value, bin_index, phase):
    return value | (phase << 16) | (bin_index << 28)


# registers and search

def search_fields(search):
    return {
        "blocks": max(search & 0xFF, 1),
        "stride": ((search >> 8) & 0xF) + 1,
        "phase": (search >> 12) & 0xF,
        "grid_scale": (search >> 16) & 0x3F,
    }


def search_register(blocks, stride, phase, grid_scale):
    return (blocks & 0xFF) | ((stride - 1) << 8) | (phase << 12) | (grid_scale << 16)


def doppler_register(base, step):
    return (base & 0x7FF) | ((step & 0x7FF) << 16)


def search_blocks(fields, first_complete=0):
    """Block numbers of a search started before block first_complete completed."""
    stride = fields["stride"]
    start = first_complete
    while start % stride != fields["phase"] % stride:
        start += 1
    return [start + index * stride for index in range(fields["blocks"])]


def block_correlations(upper, lower, block, replica, offsets, trace=None):
    """Per bin, (y, e) of both paths for one block; trace collects the intermediates."""
    rr, ri = replica
    first = block * OUTPUTS_PER_BLOCK
    captures = []
    paths = []
    for re, im in (upper, lower):
        z_re = resample(re[first:first + OUTPUTS_PER_BLOCK])
        z_im = resample(im[first:first + OUTPUTS_PER_BLOCK])
        captures.append(capture_words(z_re, z_im))
        paths.append(forward(captures[-1]))

    result = []
    inverse = []
    for offset in offsets:
        row = []
        for spectrum, forward_shifts in paths:
            yr, yi, inverse_shifts = correlate(spectrum, rr, ri, offset)
            row.append((yr, yi, forward_shifts + inverse_shifts))
            inverse.append(inverse_shifts)
        result.append(row)

    if trace is not None:
        trace.append({
            "block": block,
            "capture": captures,
            "spectrum": [spectrum for spectrum, _ in paths],
            "forward_shifts": [shifts for _, shifts in paths],
            "inverse_shifts": [inverse[index:index + 2] for index in range(0, len(inverse), 2)],
        })
    return result


def accumulate(correlations, grid_scale, bins=BINS):
    """Grid after every block; the first block writes without reading."""
    grid = np.zeros((bins, POINTS), dtype=np.int64)
    for index, block in enumerate(correlations):
        for bin_index, paths in enumerate(block):
            total = sum(scaled_power(yr, yi, shifts, grid_scale) for yr, yi, shifts in paths)
            old = grid[bin_index] if index else 0
            grid[bin_index] = np.minimum(old + total, GRID_MAX)
    return grid


class SearchResult:
    def __init__(self, grid, start_block, blocks, correlations, front_end_outputs, trace):
        self.grid = grid
        self.start_block = start_block
        self.blocks = blocks
        self.correlations = correlations
        self.front_end_outputs = front_end_outputs
        self.trace = trace
        self.peak = peak_search(grid)
        self.peak_register = peak_register(*self.peak)
        self.bin_grid_sums = bin_grid_sums(grid)
        self.grid_sum = self.bin_grid_sums[-1]


def run_search(smp_i, smp_q, replica_words, search, doppler, bins=BINS, first_complete=0):
    """Bit-exact search over samples that start with the first sample after reset."""
    fields = search_fields(search)
    blocks = search_blocks(fields, first_complete)
    base = doppler & 0x7FF
    step = (doppler >> 16) & 0x7FF
    offsets = [doppler_offset(base, step, bin_index) for bin_index in range(bins)]

    upper, lower = front_end(smp_i, smp_q)
    needed = (blocks[-1] + 1) * OUTPUTS_PER_BLOCK
    if len(upper[0]) < needed:
        raise ValueError(f"samples end before block {blocks[-1]} is complete")

    replica = unpack_replica(replica_words)
    trace = []
    correlations = [block_correlations(upper, lower, block, replica, offsets, trace)
                    for block in blocks]
    grid = accumulate(correlations, fields["grid_scale"], bins)
    return SearchResult(grid, blocks[0], blocks, correlations, (upper, lower), trace)
