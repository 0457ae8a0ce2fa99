#!/usr/bin/env python3
"""Bit-exact reference model of the Kearsarge-RX datapath, traceback and LMS, one lock at a time."""

import random
import sys

TAPS = 6
SEGMENT = 64
LMS_DELAY = 11

DEFAULT_SET = [0, 0x4000] + [0] * 10 + [0, 0, 0x1000, 0]
TAP_COUNT = 12
V0, V1, H0, H1 = 12, 13, 14, 15


# Number formats

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def multiplier(register):
    return register >> 6


def level_amplitude(level):
    return 2 * level - 3


def references(h0, h1):
    """r[i][j]: FFE output expected on the branch from state i to state j."""
    return [[saturate((h0 * level_amplitude(j) + h1 * level_amplitude(i) + 32) >> 6, 10)
             for j in range(4)] for i in range(4)]


def branch_metric(y, reference):
    error = y - reference
    if abs(error) >= 128:
        return 255
    return (error * error) >> 6


def beats(i, k, metrics):
    """State i beats state k: the lower state wins only on a negative 10-bit difference."""
    if i < k:
        return signed(metrics[i] - metrics[k], 10) < 0
    return signed(metrics[k] - metrics[i], 10) >= 0


def winner(metrics):
    found = [i for i in range(4) if all(beats(i, k, metrics) for k in range(4) if k != i)]
    assert len(found) == 1, metrics
    return found[0]


def stored_set(kernel, taps):
    """A kernel set as the lane holds it: taps at or above FFE_TAPS are not stored."""
    result = list(kernel)
    for i in range(taps, TAP_COUNT):
        result[i] = 0
    return result


# One lane

class Lane:
    def __init__(self, kernel, taps):
        self.taps = taps
        self.active = stored_set(kernel, taps)
        self.tag = 0
        self.refs = references(self.active[H0], self.active[H1])
        self.line = [0] * (taps + 16)
        self.metrics = [0, 0, 0, 0]

    def load(self, even, odd):
        self.line = [odd, even] + self.line[:-2]

    def volterra(self):
        x = self.line
        return (x[1] * x[1]) >> 4, (x[1] * x[2]) >> 4

    def equalize(self):
        c = self.active
        q0, q1 = self.volterra()
        total = sum(self.line[i] * multiplier(c[i]) for i in range(self.taps))
        total += q0 * multiplier(c[V0]) + q1 * multiplier(c[V1])
        return saturate((total + 16) >> 5, 10)

    def detect(self, y, refs):
        pointers = []
        new_metrics = []
        self.gap = 0
        for j in range(4):
            candidates = [(self.metrics[i] + branch_metric(y, refs[i][j])) & 1023 for i in range(4)]
            self.gap = max([self.gap] + [signed(a - b, 10) for a in candidates for b in candidates])
            best = winner(candidates)
            pointers.append(best)
            new_metrics.append(candidates[best])
        self.metrics = new_metrics
        state = winner(new_metrics)
        return pointers, state, pointers[state]

    def update_term(self, error, mu):
        x = self.line
        q0, q1 = self.volterra()
        term = [(error * x[i]) >> mu for i in range(self.taps)]
        return term + [0] * (TAP_COUNT - self.taps) + [(error * q0) >> mu, (error * q1) >> mu]

    def apply_term(self, term):
        for i in range(TAP_COUNT + 2):
            self.active[i] = saturate(self.active[i] - term[i], 16)


# One lock

def lms_settings(schedule, symbol):
    """schedule: (first symbol, enable mask, mu) entries in order; the last one at or before symbol holds."""
    current = (0, 0)
    for first, enable, mu in schedule:
        if first <= symbol:
            current = (enable, mu)
    return current


def run_lock(samples, kernels, schedule=((0, 0, 4),), switches=None, taps=TAPS, stats=None, trace=None):
    """Equalize, detect and adapt the four lanes of one lock.

    samples[k] holds lane k's samples from s[0], the first sample after the marker. kernels[k] is lane k's active
    set at symbol 0. switches maps a lane to (symbol, kernel set). Returns the bonded decision groups of every
    segment that a later segment completes, and the active sets after the last symbol. A trace list, if given,
    receives (symbol, lane, y, best state, its predecessor, e6) for every symbol.
    """
    switches = switches or {}
    count = min(len(s) for s in samples) // 2
    lanes = [Lane(kernels[k], taps) for k in range(4)]
    pending = {}
    pointers = [[None] * count for _ in range(4)]
    best = [[None] * count for _ in range(4)]
    saturated = 0
    spread = 0
    gap = 0

    for n in range(count):
        for k, lane in enumerate(lanes):

            # coefficient write of symbol n - 11, or the switch, ahead of the products of symbol n
            if k in switches and switches[k][0] == n:
                lane.active = stored_set(switches[k][1], taps)
                lane.tag ^= 1
                lane.refs = references(lane.active[H0], lane.active[H1])
            elif (n - LMS_DELAY, k) in pending:
                tag, term = pending[(n - LMS_DELAY, k)]
                if tag == lane.tag:
                    lane.apply_term(term)
            pending.pop((n - LMS_DELAY, k), None)

            # datapath
            lane.load(samples[k][2 * n], samples[k][2 * n + 1])
            y = lane.equalize()
            if n == 0:
                lane.metrics = [0, 0, 0, 0]
            survivor, state, previous = lane.detect(y, lane.refs)
            pointers[k][n] = survivor
            best[k][n] = state
            error = saturate((y - lane.refs[previous][state]) >> 2, 6)
            if trace is not None:
                trace.append((n, k, y, state, previous, error))
            width = max(signed(a - b, 10) for a in lane.metrics for b in lane.metrics)
            spread = max(spread, width)
            saturated += width == 255
            gap = max(gap, lane.gap)

            # update term of the served lane
            enable, mu = lms_settings(schedule, n)
            if n % 4 == k and enable >> k & 1:
                pending[(n, k)] = (lane.tag, lane.update_term(error, mu))

    groups = traceback(pointers, best, count)
    if stats is not None:
        stats.update(symbols=count, saturated=saturated, spread=spread, gap=gap)
    return groups, [lane.active for lane in lanes]


def traceback(pointers, best, count):
    """Segment s is decided from the best state at the end of segment s + 1."""
    segments = count // SEGMENT - 1
    decisions = [[0] * (segments * SEGMENT) for _ in range(4)]
    for k in range(4):
        for segment in range(segments):
            start = SEGMENT * (segment + 2) - 1
            state = best[k][start]
            for n in range(start, SEGMENT * segment - 1, -1):
                if n < SEGMENT * (segment + 1):
                    decisions[k][n] = state
                state = pointers[k][n][state]
    return [sum(decisions[k][n] << (2 * k) for k in range(4)) for n in range(segments * SEGMENT)]


# Own checks

def clean_samples(symbols, post=0.0, noise=0.0, rng=None):
    samples = []
    for n, level in enumerate(symbols):
        previous = symbols[n - 1] if n else 1.5
        value = 8 * (level_amplitude(level) + post * level_amplitude(previous))
        for _ in range(2):
            jitter = rng.gauss(0, noise) if rng else 0.0
            samples.append(saturate(round(value + jitter), 6))
    return samples


def check():
    rng = random.Random(7)
    results = []

    def expect(name, condition):
        results.append((name, bool(condition)))
        print(("ok    " if condition else "FAIL  ") + name)

    # formats
    expect("default references", references(0x1000, 0)[0] == [-192, -64, 64, 192])
    expect("reference saturation", references(0x7FFF, 0x7FFF)[3][3] == 511)
    expect("branch metric at 127", branch_metric(127, 0) == 252)
    expect("branch metric at 128", branch_metric(-128, 0) == 255)
    expect("tie goes to the higher state", winner([5, 5, 9, 9]) == 1 and winner([7, 7, 7, 7]) == 3)
    expect("modulo compare", winner([1020, 3, 200, 250]) == 0)
    lane = Lane(DEFAULT_SET, TAPS)
    lane.load(3, -5)
    expect("default set gives y = 8 s", lane.equalize() == 24)

    # default set on a clean channel
    symbols = [[rng.randrange(4) for _ in range(640)] for _ in range(4)]
    samples = [clean_samples(s) for s in symbols]
    groups, _ = run_lock(samples, [DEFAULT_SET] * 4)
    sent = [sum(symbols[k][n] << (2 * k) for k in range(4)) for n in range(len(groups))]
    expect("clean channel decides the sent symbols", groups == sent and len(groups) == 576)

    # post-cursor handled by the MLSE alone
    partial = list(DEFAULT_SET)
    partial[H1] = 0x800
    samples = [clean_samples(s, post=0.5, noise=1.0, rng=rng) for s in symbols]
    groups, _ = run_lock(samples, [partial] * 4)
    expect("MLSE decides through one post-cursor", groups == sent)

    # LMS timing: the term of symbol 0 first changes the products of symbol 11
    kernels = [DEFAULT_SET] * 4
    offset = [[saturate(v + 6, 6) for v in clean_samples(s)] for s in symbols]
    outputs = []
    for length in (11, 12):
        _, sets = run_lock([s[:2 * length] for s in offset], kernels, schedule=((0, 1, 0),))
        outputs.append(sets[0])
    expect("LMS term of symbol n lands before symbol n + 11", outputs[0] == DEFAULT_SET and outputs[1] != DEFAULT_SET)
    _, sets = run_lock(offset, kernels, schedule=((0, 0b1110, 0),))
    expect("LMS enable mask", sets[0] == DEFAULT_SET and all(sets[k] != DEFAULT_SET for k in (1, 2, 3)))
    _, sets = run_lock(offset, kernels, schedule=((0, 0b1111, 3), (128, 0, 3)))
    _, longer = run_lock([s + s[:256] for s in offset], kernels, schedule=((0, 0b1111, 3), (128, 0, 3)))
    expect("LMS frozen at a boundary", sets == longer)

    # a switch at symbol 64 changes the products of symbol 64 and not 63
    inverted = [-value for value in DEFAULT_SET]
    groups, sets = run_lock([clean_samples(s) for s in symbols], kernels, switches={1: (64, inverted)})
    expect("switch keeps decisions with consistent taps and references", groups == sent)
    expect("switch replaces the active set", sets[1][1] == -0x4000 and sets[1][H0] == -0x1000)

    failed = sum(1 for _, ok in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    if sys.argv[1:] == ["check"]:
        sys.exit(0 if check() else 1)
    print("usage: kearsarge_model.py check")
    sys.exit(2)
