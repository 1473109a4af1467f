#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sccc_model.py: bit-exact reference model of sccc_dec
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

# ----------------------------------------------------------------------------
# Sizes and defaults
# ----------------------------------------------------------------------------

INFO_BITS = 1024
CODED_BITS = 2048
WINDOWS = 4
SUBWINDOW = 16
ITERATIONS = 8
INNER_STEPS = CODED_BITS // WINDOWS
OUTER_STEPS = INFO_BITS // WINDOWS
INNER_SUBWINDOWS = INNER_STEPS // SUBWINDOW
OUTER_SUBWINDOWS = OUTER_STEPS // SUBWINDOW
SEGMENTS = CODED_BITS // SUBWINDOW
SYMBOL_BEATS = CODED_BITS // 8
DECISION_BEATS = INFO_BITS // 32

DEFAULT_TABLE = (3, 2, 2, 1, 1, 1, 0, 0)
DEFAULT_SCALE = 12
LLR_LIMIT = 127
OUTER_APRIORI_LIMIT = 80
METRIC_MODULUS = 1024
COMPARE_BOUND = 512
SUM_LIMIT = 2048

# Projection coefficients (cos, sin) in 128ths, hypotheses h = 0 to 3
PROJECTIONS = ((106, -71), (126, -25), (126, 25), (106, 71))


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------

def interleave_address(j):
    return (31 * j + 64 * j * j) % CODED_BITS


def encode_outer(info):
    coded = []
    for k in range(INFO_BITS):
        u0 = info[k]
        u1 = info[(k - 1) % INFO_BITS]
        u2 = info[(k - 2) % INFO_BITS]
        coded.append(u0 ^ u1 ^ u2)
        coded.append(u0 ^ u2)
    return coded


def interleave(coded, address=interleave_address):
    return [coded[address(j)] for j in range(CODED_BITS)]


def accumulate(interleaved):
    state = 0
    out = []
    for bit in interleaved:
        state ^= bit
        out.append(state)
    return out


def modulate(accumulated):
    # (1 - 2a) i^(j mod 4) as (real, imaginary)
    rotations = ((1, 0), (0, 1), (-1, 0), (0, -1))
    symbols = []
    for j, a in enumerate(accumulated):
        sign = 1 - 2 * a
        re, im = rotations[j % 4]
        symbols.append((sign * re, sign * im))
    return symbols


def quantize(value):
    return max(-128, min(127, math.floor(value + 0.5)))


def channel(symbols, amplitude, sigma, phase_start, phase_end, rng):
    samples = []
    count = len(symbols)
    for j, (re, im) in enumerate(symbols):
        degrees = phase_start + (phase_end - phase_start) * j / (count - 1)
        angle = math.radians(degrees)
        c, s = math.cos(angle), math.sin(angle)
        i_value = amplitude * (re * c - im * s) + rng.gauss(0.0, sigma)
        q_value = amplitude * (re * s + im * c) + rng.gauss(0.0, sigma)
        samples.append((quantize(i_value), quantize(q_value)))
    return samples


def sigma_for(amplitude, ebn0_db):
    # Two coded symbols per information bit, so Es/N0 = Eb/N0 / 2
    esn0 = 10.0 ** (ebn0_db / 10.0) / 2.0
    return amplitude / math.sqrt(2.0 * esn0)


def transmit(seed, amplitude, ebn0_db, phase_start=0.0, phase_end=None,
             info=None, address=interleave_address):
    rng = random.Random(seed)
    if info is None:
        info = [rng.getrandbits(1) for _ in range(INFO_BITS)]
    if phase_end is None:
        phase_end = phase_start
    symbols = modulate(accumulate(interleave(encode_outer(info), address)))
    if ebn0_db is None:
        sigma = 0.0
    else:
        sigma = sigma_for(amplitude, ebn0_db)
    samples = channel(symbols, amplitude, sigma, phase_start, phase_end, rng)
    return info, samples


# ----------------------------------------------------------------------------
# Stream packing
# ----------------------------------------------------------------------------

def pack_symbols(samples):
    beats = []
    for n in range(SYMBOL_BEATS):
        word = 0
        for i in range(8):
            sample_i, sample_q = samples[8 * n + i]
            word |= ((sample_i & 0xFF) | (sample_q & 0xFF) << 8) << (16 * i)
        beats.append(word)
    return beats


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def unpack_symbols(beats):
    samples = []
    for word in beats:
        for i in range(8):
            field = word >> (16 * i)
            samples.append((to_signed(field, 8), to_signed(field >> 8, 8)))
    return samples


def pack_decisions(bits):
    beats = []
    for n in range(DECISION_BEATS):
        word = 0
        for i in range(32):
            word |= bits[32 * n + i] << i
        beats.append(word)
    return beats


def pack_table(table):
    word = 0
    for n, entry in enumerate(table):
        word |= (entry & 0xF) << (4 * n)
    return word


def unpack_table(word):
    return tuple((word >> (4 * n)) & 0xF for n in range(8))


def pack_burst_line(tag, table, scale):
    return (tag & 0xFFFF) | pack_table(table) << 16 | (scale & 0x1F) << 48


def unpack_burst_line(word):
    return word & 0xFFFF, unpack_table(word >> 16), (word >> 48) & 0x1F


# ----------------------------------------------------------------------------
# Bound monitor
# ----------------------------------------------------------------------------

class BoundError(Exception):
    pass


class BoundMonitor:
    """Tracks the unwrapped candidate differences and metric spreads."""

    def __init__(self, stop=True, exact=False):
        self.stop = stop
        self.exact = exact
        self.iteration = 0
        self.worst_candidate = 0
        self.worst_spread = 0
        self.worst_sum = 0
        self.compares = 0
        self.violations = 0
        self.first_violation = None
        self.by_engine = {}
        self.where = ''

    def violation(self, text):
        text = '%s at %s, iteration %d' % (text, self.where, self.iteration)
        self.violations += 1
        if self.first_violation is None:
            self.first_violation = text
        if self.stop:
            raise BoundError(text)

    def engine_figures(self):
        return self.by_engine.setdefault(self.where.split(' ')[0], [0, 0])

    def candidate(self, difference):
        self.compares += 1
        magnitude = abs(difference)
        if magnitude > self.worst_candidate:
            self.worst_candidate = magnitude
        figures = self.engine_figures()
        figures[0] = max(figures[0], magnitude)
        if magnitude >= COMPARE_BOUND:
            self.violation('candidate difference %d' % difference)

    def spread(self, difference):
        magnitude = abs(difference)
        if magnitude > self.worst_spread:
            self.worst_spread = magnitude
        figures = self.engine_figures()
        figures[1] = max(figures[1], magnitude)
        if magnitude >= COMPARE_BOUND:
            self.violation('metric spread %d' % difference)

    def posterior(self, value):
        magnitude = abs(value)
        if magnitude > self.worst_sum:
            self.worst_sum = magnitude
        if not -SUM_LIMIT <= value < SUM_LIMIT:
            raise BoundError('a-posteriori value %d outside 12 bits at %s'
                             % (value, self.where))


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def wrap10(value):
    return to_signed(value, 10)


def saturate(value, limit):
    return max(-limit, min(limit, value))


def max_star(x, y, table, monitor):
    # Metrics are kept unwrapped. The register holds them modulo 1,024, and
    # only the 10-bit difference steers the select, as in the hardware. The
    # exact compare of the monitor is for bound studies only.
    monitor.candidate(x - y)
    if monitor.exact:
        d = x - y
    else:
        d = wrap10(x - y)
    selected = x if d >= 0 else y
    index = min(abs(d) >> 1, 7)
    return selected + table[index]


def rereference(metrics, monitor):
    out = []
    for value in metrics:
        monitor.spread(value - metrics[0])
        if monitor.exact:
            out.append(value - metrics[0])
        else:
            out.append(wrap10(value - metrics[0]))
    return out


def scale_extrinsic(extrinsic, scale):
    magnitude = (abs(extrinsic) * scale + 8) >> 4
    magnitude = min(magnitude, LLR_LIMIT)
    return -magnitude if extrinsic < 0 else magnitude


def metric_word(metrics):
    word = 0
    for s, value in enumerate(metrics):
        word |= (value % METRIC_MODULUS) << (10 * s)
    return word


# ----------------------------------------------------------------------------
# Channel LLR and phase hypotheses
# ----------------------------------------------------------------------------

def derotate(sample_i, sample_q, j):
    quarter = j % 4
    if quarter == 0:
        return sample_i, sample_q
    if quarter == 1:
        return sample_q, -sample_i
    if quarter == 2:
        return -sample_i, -sample_q
    return -sample_q, sample_i


def projections(rot_i, rot_q):
    return [(c * rot_i + s * rot_q) >> 7 for c, s in PROJECTIONS]


def channel_llr(rot_i, rot_q, weights):
    y = projections(rot_i, rot_q)
    zero = max(y[h] - weights[h] for h in range(4))
    one = max(-y[h] - weights[h] for h in range(4))
    return saturate((zero - one) >> 1, LLR_LIMIT)


def phase_sums(sum_i, sum_q):
    return [(c * sum_i + s * sum_q) >> 10 for c, s in PROJECTIONS]


def refresh_weights(old_weights, old_sums):
    best = max(old_sums)
    new = []
    for h in range(4):
        excess = min(best - old_sums[h], 63)
        new.append((old_weights[h] + excess + 1) >> 1)
    return new


def pack_phase_word(weights, sums):
    word = 0
    for h in range(4):
        word |= (weights[h] & 0x3F) << (6 * h)
        word |= (sums[h] & 0x3FF) << (24 + 10 * h)
    return word


def unpack_phase_word(word):
    weights = [(word >> (6 * h)) & 0x3F for h in range(4)]
    sums = [to_signed(word >> (24 + 10 * h), 10) for h in range(4)]
    return weights, sums


# ----------------------------------------------------------------------------
# Inner engine, one window of one pass
# ----------------------------------------------------------------------------

def inner_start_beta(samples, apriori, weights, stored, config, monitor):
    """Backward metric at the window start, from sub-window 0 alone."""
    llrs = [channel_llr(*derotate(*samples[j], j), weights[j // SUBWINDOW])
            for j in range(SUBWINDOW)]
    beta = stored[0]
    for j in reversed(range(SUBWINDOW)):
        beta = inner_backward_step(beta, apriori[j], llrs[j], config, monitor)
    return beta


def inner_backward_step(beta, la, lc, config, monitor):
    b0, b1 = beta
    return (max_star(b0 + la + lc, b1, config.table, monitor),
            max_star(b1 + la, b0 + lc, config.table, monitor))


def inner_window(samples, apriori, weights, fwd_init, bwd_end, stored,
                 config, monitor, window=0):
    """One inner window: samples and a-priori per local step (the step index
    j' gives the derotation, because 512 t is a multiple of 4), weights per
    sub-window, boundary metrics as pairs of unwrapped integers."""
    table = config.table
    steps = len(samples)
    subwindows = steps // SUBWINDOW

    # Channel LLR per step
    rotated = [derotate(samples[j][0], samples[j][1], j) for j in range(steps)]
    llrs = [channel_llr(rotated[j][0], rotated[j][1], weights[j // SUBWINDOW])
            for j in range(steps)]

    # Forward recursion over the window
    alpha = [tuple(fwd_init)]
    for j in range(steps):
        monitor.where = 'inner window %d forward step %d' % (window, j)
        a0, a1 = alpha[-1]
        la, lc = apriori[j], llrs[j]
        alpha.append((max_star(a0 + la + lc, a1 + lc, table, monitor),
                      max_star(a1 + la, a0, table, monitor)))

    # Backward recursion per sub-window
    beta_after = [None] * steps
    beta_before = [None] * steps
    subwindow_start = []
    for n in range(subwindows):
        beta = tuple(bwd_end) if n == subwindows - 1 else tuple(stored[n])
        for j in reversed(range(SUBWINDOW * n, SUBWINDOW * (n + 1))):
            monitor.where = 'inner window %d backward step %d' % (window, j)
            beta_after[j] = beta
            beta = inner_backward_step(beta, apriori[j], llrs[j], config,
                                       monitor)
            beta_before[j] = beta
        subwindow_start.append(beta)

    # Extrinsics, symbol decisions and phase sums
    extrinsic = []
    decisions = []
    sums = []
    for n in range(subwindows):
        sum_i = 0
        sum_q = 0
        for j in range(SUBWINDOW * n, SUBWINDOW * (n + 1)):
            monitor.where = 'inner window %d output step %d' % (window, j)
            a1 = rereference(alpha[j], monitor)[1]
            b1 = rereference(beta_after[j], monitor)[1]
            la, lc = apriori[j], llrs[j]
            zero_b = max(lc, a1 + b1)
            one_b = max(b1, a1 + lc)
            zero_a = max(la + lc, a1 + lc)
            one_a = max(a1 + la + b1, b1)
            for value in (zero_b, one_b, zero_a, one_a, a1 + la + b1):
                monitor.posterior(value)
            value = zero_b - one_b
            monitor.posterior(value)
            extrinsic.append(scale_extrinsic(value, config.scale))
            decision = 0 if zero_a >= one_a else 1
            decisions.append(decision)
            if decision == 0:
                sum_i += rotated[j][0]
                sum_q += rotated[j][1]
            else:
                sum_i -= rotated[j][0]
                sum_q -= rotated[j][1]
        sums.append(phase_sums(sum_i, sum_q))

    return {
        'llr': llrs,
        'alpha': alpha,
        'beta_before': beta_before,
        'extrinsic': extrinsic,
        'decisions': decisions,
        'sums': sums,
        'fwd_end': alpha[-1],
        'bwd_start': subwindow_start[0],
        'stored_out': subwindow_start[1:],
    }


# ----------------------------------------------------------------------------
# Outer engine, one window of one pass
# ----------------------------------------------------------------------------

def outer_branches():
    """(state, input, next state, c1, c2) for the eight branches."""
    branches = []
    for s in range(4):
        u1, u2 = s >> 1, s & 1
        for u in range(2):
            branches.append((s, u, 2 * u + u1, u ^ u1 ^ u2, u ^ u2))
    return branches


OUTER_BRANCHES = outer_branches()


def outer_gamma(c1, c2, la1, la2):
    return (0 if c1 else la1) + (0 if c2 else la2)


def clip_apriori(value, config):
    if config.clip:
        return saturate(value, OUTER_APRIORI_LIMIT)
    return value


def outer_forward_step(alpha, la1, la2, config, monitor):
    new = []
    for target in range(4):
        u, u1 = target >> 1, target & 1
        candidates = []
        for u2 in range(2):
            s = 2 * u1 + u2
            gamma = outer_gamma(u ^ u1 ^ u2, u ^ u2, la1, la2)
            candidates.append(alpha[s] + gamma)
        new.append(max_star(candidates[0], candidates[1], config.table,
                            monitor))
    return tuple(new)


def outer_backward_step(beta, la1, la2, config, monitor):
    new = []
    for s in range(4):
        u1, u2 = s >> 1, s & 1
        candidates = []
        for u in range(2):
            gamma = outer_gamma(u ^ u1 ^ u2, u ^ u2, la1, la2)
            candidates.append(beta[2 * u + u1] + gamma)
        new.append(max_star(candidates[0], candidates[1], config.table,
                            monitor))
    return tuple(new)


def outer_start_beta(apriori, stored, config, monitor):
    """Backward metric at the window start, from sub-window 0 alone."""
    beta = tuple(stored[0])
    for k in reversed(range(SUBWINDOW)):
        la1 = clip_apriori(apriori[k][0], config)
        la2 = clip_apriori(apriori[k][1], config)
        beta = outer_backward_step(beta, la1, la2, config, monitor)
    return beta


def outer_window(apriori, fwd_init, bwd_end, stored, config, monitor,
                 window=0):
    """One outer window: a-priori pairs (La1, La2) per local step as read,
    before the clip, and boundary metrics as 4-tuples of unwrapped integers."""
    steps = len(apriori)
    subwindows = steps // SUBWINDOW
    clipped = [(clip_apriori(la1, config), clip_apriori(la2, config))
               for la1, la2 in apriori]

    # Forward recursion over the window
    alpha = [tuple(fwd_init)]
    for k in range(steps):
        monitor.where = 'outer window %d forward step %d' % (window, k)
        alpha.append(outer_forward_step(alpha[-1], clipped[k][0],
                                        clipped[k][1], config, monitor))

    # Backward recursion per sub-window
    beta_after = [None] * steps
    beta_before = [None] * steps
    subwindow_start = []
    for n in range(subwindows):
        beta = tuple(bwd_end) if n == subwindows - 1 else tuple(stored[n])
        for k in reversed(range(SUBWINDOW * n, SUBWINDOW * (n + 1))):
            monitor.where = 'outer window %d backward step %d' % (window, k)
            beta_after[k] = beta
            beta = outer_backward_step(beta, clipped[k][0], clipped[k][1],
                                       config, monitor)
            beta_before[k] = beta
        subwindow_start.append(beta)

    # Extrinsics and decisions
    extrinsic = []
    decisions = []
    for k in range(steps):
        monitor.where = 'outer window %d output step %d' % (window, k)
        la1, la2 = clipped[k]
        alpha_ref = rereference(alpha[k], monitor)
        beta_ref = rereference(beta_after[k], monitor)
        first = [[], []]
        second = [[], []]
        full = [[], []]
        for s, u, target, c1, c2 in OUTER_BRANCHES:
            base = alpha_ref[s] + beta_ref[target]
            without_first = base + outer_gamma(1, c2, la1, la2)
            without_second = base + outer_gamma(c1, 1, la1, la2)
            total = base + outer_gamma(c1, c2, la1, la2)
            for value in (without_first, without_second, total):
                monitor.posterior(value)
            first[c1].append(without_first)
            second[c2].append(without_second)
            full[u].append(total)
        value1 = max(first[0]) - max(first[1])
        value2 = max(second[0]) - max(second[1])
        monitor.posterior(value1)
        monitor.posterior(value2)
        extrinsic.append((scale_extrinsic(value1, config.scale),
                          scale_extrinsic(value2, config.scale)))
        decisions.append(1 if max(full[1]) > max(full[0]) else 0)

    return {
        'alpha': alpha,
        'beta_before': beta_before,
        'extrinsic': extrinsic,
        'decisions': decisions,
        'fwd_end': alpha[-1],
        'bwd_start': subwindow_start[0],
        'stored_out': subwindow_start[1:],
    }


# ----------------------------------------------------------------------------
# Burst decoder
# ----------------------------------------------------------------------------

class Config:
    def __init__(self, table=DEFAULT_TABLE, scale=DEFAULT_SCALE, clip=True):
        self.table = tuple(table)
        self.scale = scale
        self.clip = clip


def zero_metrics(states):
    return tuple([0] * states)


def inner_pass(samples, state, iteration, config, monitor, capture):
    first = iteration == 1
    o2i = [0] * CODED_BITS if first else state['o2i']
    words = [0] * SEGMENTS if first else state['phase']
    address = [interleave_address(j) for j in range(CODED_BITS)]

    # Refreshed weights per segment
    weights = []
    for g in range(SEGMENTS):
        old_weights, old_sums = unpack_phase_word(words[g])
        weights.append(refresh_weights(old_weights, old_sums))

    # Window inputs
    inputs = []
    for t in range(WINDOWS):
        base = INNER_STEPS * t
        inputs.append({
            'samples': samples[base:base + INNER_STEPS],
            'apriori': [o2i[address[base + j]] for j in range(INNER_STEPS)],
            'weights': weights[base // SUBWINDOW:
                               (base + INNER_STEPS) // SUBWINDOW],
            'words': words[base // SUBWINDOW:
                           (base + INNER_STEPS) // SUBWINDOW],
        })

    # Window-start backward metrics, needed by the window before
    starts = []
    for t in range(WINDOWS):
        monitor.where = 'inner window %d sub-window 0 backward' % t
        starts.append(inner_start_beta(inputs[t]['samples'],
                                       inputs[t]['apriori'],
                                       inputs[t]['weights'],
                                       state['inner_stored'][t], config,
                                       monitor))

    i2o = [0] * CODED_BITS
    phase = [0] * SEGMENTS
    symbol_decisions = [0] * CODED_BITS
    fwd_end = []
    stored = []
    for t in range(WINDOWS):
        base = INNER_STEPS * t
        fwd_init = zero_metrics(2) if t == 0 else state['inner_fwd_end'][t - 1]
        bwd_end = starts[t + 1] if t < WINDOWS - 1 else zero_metrics(2)
        result = inner_window(inputs[t]['samples'], inputs[t]['apriori'],
                              inputs[t]['weights'], fwd_init, bwd_end,
                              state['inner_stored'][t], config, monitor, t)
        assert result['bwd_start'] == starts[t]
        for j in range(INNER_STEPS):
            i2o[address[base + j]] = result['extrinsic'][j]
            symbol_decisions[base + j] = result['decisions'][j]
        for n in range(INNER_SUBWINDOWS):
            phase[base // SUBWINDOW + n] = pack_phase_word(
                inputs[t]['weights'][n], result['sums'][n])
        fwd_end.append(result['fwd_end'])
        stored.append(result['stored_out'])
        if capture is not None and capture.wants(iteration, 'inner', t):
            capture.record(iteration, 'inner', t, config, {
                'inputs': inputs[t], 'fwd_init': fwd_init,
                'bwd_end': bwd_end,
                'stored_in': state['inner_stored'][t]}, result)

    state['i2o'] = i2o
    state['phase'] = phase
    state['inner_fwd_end'] = fwd_end
    state['inner_stored'] = stored
    state['symbol_decisions'] = symbol_decisions


def outer_pass(state, iteration, config, monitor, capture):
    i2o = state['i2o']
    inputs = []
    for t in range(WINDOWS):
        base = OUTER_STEPS * t
        inputs.append([(i2o[2 * (base + k)], i2o[2 * (base + k) + 1])
                       for k in range(OUTER_STEPS)])

    # Window-start backward metrics, wrapping from window 3 to window 0
    starts = []
    for t in range(WINDOWS):
        monitor.where = 'outer window %d sub-window 0 backward' % t
        starts.append(outer_start_beta(inputs[t], state['outer_stored'][t],
                                       config, monitor))

    o2i = [0] * CODED_BITS
    decisions = [0] * INFO_BITS
    fwd_end = []
    stored = []
    for t in range(WINDOWS):
        base = OUTER_STEPS * t
        fwd_init = state['outer_fwd_end'][(t - 1) % WINDOWS]
        bwd_end = starts[(t + 1) % WINDOWS]
        result = outer_window(inputs[t], fwd_init, bwd_end,
                              state['outer_stored'][t], config, monitor, t)
        assert result['bwd_start'] == starts[t]
        for k in range(OUTER_STEPS):
            o2i[2 * (base + k)] = result['extrinsic'][k][0]
            o2i[2 * (base + k) + 1] = result['extrinsic'][k][1]
            decisions[base + k] = result['decisions'][k]
        fwd_end.append(result['fwd_end'])
        stored.append(result['stored_out'])
        if capture is not None and capture.wants(iteration, 'outer', t):
            capture.record(iteration, 'outer', t, config, {
                'inputs': inputs[t], 'fwd_init': fwd_init,
                'bwd_end': bwd_end,
                'stored_in': state['outer_stored'][t]}, result)

    state['o2i'] = o2i
    state['outer_fwd_end'] = fwd_end
    state['outer_stored'] = stored
    state['decisions'] = decisions


def new_burst_state():
    return {
        'o2i': [0] * CODED_BITS,
        'i2o': [0] * CODED_BITS,
        'phase': [0] * SEGMENTS,
        'inner_fwd_end': [zero_metrics(2)] * WINDOWS,
        'inner_stored': [[zero_metrics(2)] * (INNER_SUBWINDOWS - 1)
                         for _ in range(WINDOWS)],
        'outer_fwd_end': [zero_metrics(4)] * WINDOWS,
        'outer_stored': [[zero_metrics(4)] * (OUTER_SUBWINDOWS - 1)
                         for _ in range(WINDOWS)],
    }


def run_burst(samples, config=None, monitor=None, capture=None,
              iterations=ITERATIONS, observer=None):
    """Runs the passes of one burst of 2,048 (I, Q) samples; returns the
    state after the last outer pass."""
    if config is None:
        config = Config()
    if monitor is None:
        monitor = BoundMonitor()
    state = new_burst_state()
    for iteration in range(1, iterations + 1):
        monitor.iteration = iteration
        inner_pass(samples, state, iteration, config, monitor, capture)
        if observer is not None:
            observer(iteration, 'inner', state)
        outer_pass(state, iteration, config, monitor, capture)
        if observer is not None:
            observer(iteration, 'outer', state)
    return state


def decode_burst(samples, config=None, monitor=None):
    """Decodes one burst; returns its 1,024 information decisions."""
    return run_burst(samples, config, monitor)['decisions']


# ----------------------------------------------------------------------------
# Engine trace
# ----------------------------------------------------------------------------

class Capture:
    def __init__(self, iteration, kind, window):
        self.iteration = iteration
        self.kind = kind
        self.window = window
        self.trace = None

    def wants(self, iteration, kind, window):
        return (iteration, kind, window) == (self.iteration, self.kind,
                                             self.window)

    def record(self, iteration, kind, window, config, boundary, result):
        self.trace = {
            'iteration': iteration,
            'kind': kind,
            'window': window,
            'first': iteration == 1,
            'last': iteration == ITERATIONS,
            'table': config.table,
            'scale': config.scale,
            'fwd_init': tuple(boundary['fwd_init']),
            'bwd_end': tuple(boundary['bwd_end']),
            'stored_in': [tuple(m) for m in boundary['stored_in']],
            'inputs': boundary['inputs'],
            'result': result,
        }


def trace_engine(samples, iteration, kind, window, config=None):
    """Runs a burst up to the given pass and returns one engine's trace."""
    if config is None:
        config = Config()
    capture = Capture(iteration, kind, window)
    run_burst(samples, config, BoundMonitor(), capture, iteration)
    return capture.trace


def hex_lines(values, digits):
    return ''.join('%0*x\n' % (digits, value) for value in values)


def write_trace(trace, prefix):
    result = trace['result']
    config_word = (pack_table(trace['table'])
                   | trace['scale'] << 32
                   | trace['iteration'] << 40
                   | int(trace['first']) << 48
                   | int(trace['last']) << 49
                   | trace['window'] << 52)
    files = {'cfg': hex_lines([config_word], 16)}

    if trace['kind'] == 'inner':
        inputs = trace['inputs']
        digits = 5
        step_in = []
        for j, (sample_i, sample_q) in enumerate(inputs['samples']):
            weights = inputs['weights'][j // SUBWINDOW]
            word = (sample_i & 0xFF) | (sample_q & 0xFF) << 8
            word |= (inputs['apriori'][j] & 0xFF) << 16
            for h in range(4):
                word |= weights[h] << (24 + 6 * h)
            step_in.append(word)
        files['in'] = hex_lines(step_in, 12)
        step_out = [(result['extrinsic'][j] & 0xFF)
                    | result['decisions'][j] << 8
                    for j in range(len(step_in))]
        files['out'] = hex_lines(step_out, 3)
        metric = [(result['llr'][j] & 0xFF)
                  | metric_word(result['alpha'][j + 1]) << 8
                  | metric_word(result['beta_before'][j]) << 28
                  for j in range(len(step_in))]
        files['metric'] = hex_lines(metric, 12)
        segments = []
        for n, weights in enumerate(inputs['weights']):
            read = inputs['words'][n] if not trace['first'] else 0
            written = pack_phase_word(weights, result['sums'][n])
            segments.append(read | written << 64)
        files['seg'] = hex_lines(segments, 32)
    else:
        digits = 10
        step_in = [(la1 & 0xFF) | (la2 & 0xFF) << 8
                   for la1, la2 in trace['inputs']]
        files['in'] = hex_lines(step_in, 4)
        step_out = [(le1 & 0xFF) | (le2 & 0xFF) << 8
                    | result['decisions'][k] << 16
                    for k, (le1, le2) in enumerate(result['extrinsic'])]
        files['out'] = hex_lines(step_out, 5)
        metric = [metric_word(result['alpha'][k + 1])
                  | metric_word(result['beta_before'][k]) << 40
                  for k in range(len(step_in))]
        files['metric'] = hex_lines(metric, 20)

    boundary = [trace['fwd_init'], trace['bwd_end'], result['fwd_end'],
                result['bwd_start']]
    boundary += trace['stored_in'] + list(result['stored_out'])
    files['bound'] = hex_lines([metric_word(m) for m in boundary], digits)

    directory = os.path.dirname(prefix)
    if directory:
        os.makedirs(directory, exist_ok=True)
    for suffix, text in files.items():
        with open('%s.%s.hex' % (prefix, suffix), 'w') as handle:
            handle.write(text)
    return sorted(files)


# ----------------------------------------------------------------------------
# Memory images
# ----------------------------------------------------------------------------

def extrinsic_banks(llrs):
    """Coded-bit LLRs to the even and odd bank images, lane t = window t."""
    banks = ([], [])
    for bank in range(2):
        for word in range(INNER_STEPS // 2):
            value = 0
            for t in range(WINDOWS):
                llr = llrs[INNER_STEPS * t + 2 * word + bank]
                value |= (llr & 0xFF) << (8 * t)
            banks[bank].append(value)
    return banks


def write_memory_images(state, kind, prefix):
    if kind == 'inner':
        images = {'phase': (state['phase'], 16)}
        even, odd = extrinsic_banks(state['i2o'])
        images['i2o_even'] = (even, 8)
        images['i2o_odd'] = (odd, 8)
    else:
        even, odd = extrinsic_banks(state['o2i'])
        images = {'o2i_even': (even, 8), 'o2i_odd': (odd, 8)}
    directory = os.path.dirname(prefix)
    if directory:
        os.makedirs(directory, exist_ok=True)
    names = []
    for name, (words, digits) in sorted(images.items()):
        path = '%s_%s.hex' % (prefix, name)
        with open(path, 'w') as handle:
            handle.write(hex_lines(words, digits))
        names.append(path)
    return names


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(stem):
    beats = read_hex(stem + '.sym.hex')
    lines = read_hex(stem + '.burst.hex')
    decisions = read_hex(stem + '.dec.hex')
    bursts = []
    for b, line in enumerate(lines):
        tag, table, scale = unpack_burst_line(line)
        first = SYMBOL_BEATS * b
        samples = unpack_symbols(beats[first:first + SYMBOL_BEATS])
        expected = decisions[DECISION_BEATS * b:DECISION_BEATS * (b + 1)]
        bursts.append({'tag': tag, 'table': table, 'scale': scale,
                       'samples': samples, 'decisions': expected})
    return bursts


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def command_decode(args):
    failures = 0
    for b, burst in enumerate(read_case(args.case)):
        config = Config(burst['table'], burst['scale'], clip=not args.no_clip)
        monitor = BoundMonitor(stop=not args.no_clip)
        decisions = decode_burst(burst['samples'], config, monitor)
        beats = pack_decisions(decisions)
        mismatched = sum(1 for got, want in zip(beats, burst['decisions'])
                         if got != want)
        failures += mismatched != 0
        print('burst %d tag %04x: %d of %d decision beats differ, worst '
              'candidate difference %d, worst spread %d, %d violations'
              % (b, burst['tag'], mismatched, DECISION_BEATS,
                 monitor.worst_candidate, monitor.worst_spread,
                 monitor.violations))
    return 1 if failures and not args.no_clip else 0


def command_trace(args):
    burst = read_case(args.case)[args.burst]
    config = Config(burst['table'], burst['scale'])
    trace = trace_engine(burst['samples'], args.iteration, args.kind,
                         args.window, config)
    prefix = os.path.join(args.out, '%s_b%d_i%d_%s_w%d'
                          % (os.path.basename(args.case), args.burst,
                             args.iteration, args.kind, args.window))
    for suffix in write_trace(trace, prefix):
        print('%s.%s.hex' % (prefix, suffix))
    return 0


def command_memory(args):
    burst = read_case(args.case)[args.burst]
    config = Config(burst['table'], burst['scale'])
    stem = os.path.join(args.out, '%s_b%d' % (os.path.basename(args.case),
                                              args.burst))

    def observer(iteration, kind, state):
        prefix = '%s_i%d_%s' % (stem, iteration, kind)
        for path in write_memory_images(state, kind, prefix):
            print(path)

    run_burst(burst['samples'], config, observer=observer)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description='sccc_dec reference model')
    commands = parser.add_subparsers(dest='command', required=True)

    decode = commands.add_parser('decode', help='decode a case, compare')
    decode.add_argument('case', help='case stem, e.g. tests/cases/basic')
    decode.add_argument('--no-clip', action='store_true',
                        help='omit the outer a-priori clip, report the bound')
    decode.set_defaults(run=command_decode)

    trace = commands.add_parser('trace', help='dump one engine pass as hex')
    trace.add_argument('case', help='case stem, e.g. tests/cases/basic')
    trace.add_argument('--burst', type=int, default=0)
    trace.add_argument('--iteration', type=int, default=1,
                       choices=range(1, ITERATIONS + 1))
    trace.add_argument('--kind', choices=('inner', 'outer'), default='inner')
    trace.add_argument('--window', type=int, default=0,
                       choices=range(WINDOWS))
    trace.add_argument('--out', default='build/model/trace')
    trace.set_defaults(run=command_trace)

    memory = commands.add_parser('memory', help='dump memory images')
    memory.add_argument('case', help='case stem, e.g. tests/cases/basic')
    memory.add_argument('--burst', type=int, default=0)
    memory.add_argument('--out', default='build/model/memory')
    memory.set_defaults(run=command_memory)

    args = parser.parse_args(argv)
    return args.run(args)


if __name__ == '__main__':
    sys.exit(main())
