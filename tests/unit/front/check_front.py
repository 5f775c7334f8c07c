#!/usr/bin/env python3

import math
import sys

BLOCK_OUTPUTS = 2046
CAPTURE_SAMPLES = 2048
COSINE = [math.floor(63 * math.cos(2 * math.pi * p / 20) + 0.5) for p in range(20)]
SINE = [math.floor(63 * math.sin(2 * math.pi * p / 20) + 0.5) for p in range(20)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip8(value):
    return max(-128, min(127, value))


def pack(re, im):
    return ((im & 0xFF) << 8) | (re & 0xFF)


def front_end(samples):
    """Decimated outputs of one reset-free run, as FIFO words."""
    words = []
    for m in range(len(samples) // 10):
        sums = [0, 0, 0, 0]
        for n in range(10 * m, 10 * m + 10):
            i, q = samples[n]
            c, s = COSINE[n % 20], SINE[n % 20]
            mixed = (i * c + q * s, q * c - i * s, i * c - q * s, q * c + i * s)
            sums = [a + b for a, b in zip(sums, mixed)]
        y = [clip8((a + 32) >> 6) for a in sums]
        flag = 1 if m % BLOCK_OUTPUTS == 0 else 0
        words.append((flag << 32) | (pack(y[2], y[3]) << 16) | pack(y[0], y[1]))
    return words


def output_positions():
    """Resampler outputs made on the arrival of each input sample."""
    made = {n: [] for n in range(BLOCK_OUTPUTS)}
    for m in range(CAPTURE_SAMPLES - 1):
        i, f = divmod(1023 * m, 1024)
        made[i if f == 0 else i + 1].append((m, i, f))
    made[BLOCK_OUTPUTS - 1].append((CAPTURE_SAMPLES - 1, BLOCK_OUTPUTS - 1, 0))
    return made


MADE = output_positions()


def parts(word):
    return [signed(word >> (8 * k), 8) for k in range(4)]


def interpolate(m, i, f, index, previous, current):
    low = current if i == index else previous
    high = current
    z = [a + ((f * (b - a) + 512) >> 10) for a, b in zip(parts(low), parts(high))]
    upper = pack(z[0], z[1])
    lower = pack(z[2], z[3])
    mask = 0xFFFF0000 if m >= 1024 else 0x0000FFFF
    return (m % 1024, mask, upper * 0x10001, lower * 0x10001)


def main(path):
    failures = []
    samples_runs = []
    fe_runs = []
    active = False
    pops = []
    writes = []
    blocks = []
    reads = []
    clears = []
    holds = []
    resets = []
    fe_all = []
    # block numbers: a run after rst_n starts at block 0, and a run after a front-end
    # reset restarts the block that the front end was in
    run_bases = []
    numbers = []
    chip_reset = True
    final_number = None
    for line in open(path):
        field = line.split()
        kind = field[0]
        if kind == 'S':
            if field[3] == '1':
                if not active:
                    if chip_reset or not fe_runs:
                        run_bases.append(0)
                    else:
                        run_bases.append(run_bases[-1] + len(fe_runs[-1]) // BLOCK_OUTPUTS)
                    chip_reset = False
                    samples_runs.append([])
                    fe_runs.append([])
                samples_runs[-1].append((signed(int(field[1]), 4), signed(int(field[2]), 4)))
            active = field[3] == '1'
            if field[4] == '0':
                chip_reset = True
        elif kind == 'F':
            if not fe_runs:
                failures.append('front-end output before the first sample')
                continue
            numbers.append(run_bases[-1] + len(fe_runs[-1]) // BLOCK_OUTPUTS)
            fe_runs[-1].append(int(field[1], 16))
            fe_all.append(int(field[1], 16))
        elif kind == 'P':
            pops.append((int(field[1]), int(field[2], 16)))
        elif kind == 'W':
            writes.append((int(field[1]),) + tuple(int(x, 16) if k else int(x) for k, x in enumerate(field[2:])))
        elif kind == 'B':
            blocks.append((int(field[1]), int(field[2]), len(writes)))
        elif kind == 'R':
            reads.append((len(blocks), int(field[1]), int(field[2], 16), int(field[3], 16)))
        elif kind == 'C':
            clears.append(int(field[1]))
            if field[2] == '1':
                holds.append(int(field[1]))
        elif kind == 'X':
            resets.append(int(field[1]))
        elif kind == 'N':
            final_number = int(field[1])

    # front end, each run from its first sample
    checked = 0
    for run, (samples, seen) in enumerate(zip(samples_runs, fe_runs)):
        expect = front_end(samples)
        if seen != expect[:len(seen)]:
            bad = next(k for k, (a, b) in enumerate(zip(seen, expect)) if a != b)
            failures.append(f'front end run {run}: output {bad} is {seen[bad]:09x}, model {expect[bad]:09x}')
        if len(seen) < len(expect) - 1:
            failures.append(f'front end run {run}: {len(seen)} outputs of {len(expect)}')
        checked += len(seen)
    print(f'front end: {checked} outputs in {len(fe_runs)} runs')

    # FIFO keeps order and loses words only across resets and overflows
    position = 0
    skipped = 0
    pop_numbers = {}
    for cycle, word in pops:
        while position < len(fe_all) and fe_all[position] != word:
            position += 1
            skipped += 1
        if position == len(fe_all):
            failures.append(f'FIFO word {word:09x} at cycle {cycle} never written')
            break
        pop_numbers[cycle] = numbers[position]
        position += 1
    print(f'FIFO: {len(pops)} words read, {skipped} written words not read')

    # resampler writes in order, dropped only under the memory test hold
    reset_set = set(resets)
    hold_set = set(holds)
    expected = []
    index = 0
    previous = current = 0
    block = None
    candidates = []
    last_pop = 0
    for cycle, word in pops:
        if any(c in reset_set for c in range(last_pop, cycle)):
            block = None
            index = 0
        last_pop = cycle
        maybe = any(c in hold_set or c in reset_set for c in range(cycle, cycle + 8))
        if word >> 32:
            index = 0
            previous = current = word & 0xFFFFFFFF
            block = {'start': cycle, 'inputs': [], 'number': pop_numbers.get(cycle)}
        else:
            index = 0 if index == BLOCK_OUTPUTS - 1 else index + 1
            previous, current = current, word & 0xFFFFFFFF
            if index == 0:
                block = None
        if block is not None:
            block['inputs'].append(current)
        for m, i, f in MADE[index]:
            expected.append((maybe, cycle, interpolate(m, i, f, index, previous, current)))
        if block is not None and index == BLOCK_OUTPUTS - 1:
            block['end'] = cycle
            candidates.append(block)
            block = None

    position = 0
    for cycle, word_address, mask, upper, lower in writes:
        got = (word_address, mask, upper, lower)
        while position < len(expected) and expected[position][0] and expected[position][2] != got:
            position += 1
        if position == len(expected) or expected[position][2] != got:
            want = expected[position][2] if position < len(expected) else None
            failures.append(f'write at cycle {cycle}: {got} expected {want}')
            break
        if not cycle - 12 <= expected[position][1] <= cycle:
            failures.append(f'write at cycle {cycle} from the pop at cycle {expected[position][1]}')
        position += 1
    print(f'capture: {len(writes)} writes checked')

    # complete blocks
    clear_set = set(clears)
    memory_u = [None] * 1024
    memory_l = [None] * 1024
    replayed = 0
    snapshots = []
    used = set()
    for cycle, count, write_count in blocks:
        for _, word_address, mask, upper, lower in writes[replayed:write_count]:
            if memory_u[word_address] is None:
                memory_u[word_address] = memory_l[word_address] = 0
            memory_u[word_address] = (memory_u[word_address] & ~mask) | (upper & mask)
            memory_l[word_address] = (memory_l[word_address] & ~mask) | (lower & mask)
        replayed = write_count
        match = [b for b in candidates if b['end'] <= cycle <= b['end'] + 12]
        if len(match) != 1:
            failures.append(f'block ready at cycle {cycle} without a complete block')
            continue
        used.add(id(match[0]))
        if count != match[0]['number']:
            failures.append(f'block ready at cycle {cycle} with number {count}, block {match[0]["number"]}')
        inputs = match[0]['inputs']
        want_u = [0] * 1024
        want_l = [0] * 1024
        for n, x in enumerate(inputs):
            previous = inputs[n - 1] if n else x
            for m, i, f in MADE[n]:
                word_address, mask, upper, lower = interpolate(m, i, f, n, previous, x)
                want_u[word_address] |= upper & mask
                want_l[word_address] |= lower & mask
        if memory_u != want_u or memory_l != want_l:
            bad = next(k for k in range(1024) if memory_u[k] != want_u[k] or memory_l[k] != want_l[k])
            failures.append(f'block ready at cycle {cycle}: word {bad} differs')
        snapshots.append((want_u, want_l))
    counts = [count for _, count, _ in blocks]
    print(f'blocks: {len(blocks)} ready, numbers {counts}')

    # the count has caught up with the front end by the end
    if fe_runs:
        front_number = run_bases[-1] + len(fe_runs[-1]) // BLOCK_OUTPUTS
        if final_number != front_number:
            failures.append(f'block number {final_number} at the end, front end in block {front_number}')
        print(f'front end in block {front_number}, block number {final_number}')

    for block in candidates:
        inside = [c for c in clear_set if block['start'] - 1 <= c <= block['end'] + 8]
        strict = [c for c in clear_set if block['start'] + 1 <= c <= block['end'] - 1]
        if id(block) in used and strict:
            failures.append(f'block from cycle {block["start"]} counted across a clear')
        if id(block) not in used and not inside and block['end'] < max(c for c, *_ in writes) - 20:
            failures.append(f'block from cycle {block["start"]} to {block["end"]} not counted')

    # pass 1 reads see the completed block
    for number, word_address, upper, lower in reads:
        want_u, want_l = snapshots[number - 1]
        if (upper, lower) != (want_u[word_address], want_l[word_address]):
            failures.append(f'read of word {word_address} after block {number}: {upper:08x} {lower:08x}')
            break
    print(f'reader: {len(reads)} reads checked')

    for failure in failures[:20]:
        print('FAIL', failure)
    print(f'{0 if failures else 1} passed, {1 if failures else 0} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1]))
