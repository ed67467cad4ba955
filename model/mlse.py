#!/usr/bin/env python3
"""Joint maximum-likelihood sequence detector, the yardstick for JMD's bit error rate."""

import numpy as np

import jmd_model as model

# state: the last four pairs, newest in the top two bits
STATES = 4 ** (model.TAPS - 1)

# every run of five pair codes, newest first: BRANCHES[k] is the code k positions back
BRANCHES = np.array(np.meshgrid(*[np.arange(4)] * model.TAPS, indexing="ij")).reshape(model.TAPS, -1)
OLD_STATE = BRANCHES[1] * 64 + BRANCHES[2] * 16 + BRANCHES[3] * 4 + BRANCHES[4]


def allowed_codes(known, position):
    """Pair codes a position may take and their symbols; outside the burst one code of zero symbols."""
    if position < 0 or position >= model.SYMBOLS:
        return np.array([True, False, False, False]), np.zeros((4, 2))
    if model.UNKNOWN[position]:
        return np.ones(4, dtype=bool), model.PAIR_SYMBOLS.astype(float)
    allowed = np.zeros(4, dtype=bool)
    allowed[model.pair_code(known[0, position], known[1, position])] = True
    return allowed, model.PAIR_SYMBOLS.astype(float)


def detect(sample_i, sample_q, tap_i, tap_q, training):
    """Bits [user, position] of the sequence nearest the samples, in floating point.

    The trellis has 256 states, every pair of the last four positions, so it
    spans the whole memory of five taps and nothing is truncated.
    """
    taps = tap_i + 1j * tap_q
    samples = sample_i + 1j * sample_q
    known = model.known_symbols(training)

    metric = np.full(STATES, np.inf)
    metric[0] = 0.0
    survivors = np.zeros((model.SAMPLES, STATES), dtype=np.int64)

    # sample t sees the pair of position t - k through tap k
    for t in range(model.SAMPLES):
        estimate = np.zeros((2, BRANCHES.shape[1]), dtype=complex)
        valid = np.ones(BRANCHES.shape[1], dtype=bool)
        for k in range(model.TAPS):
            allowed, symbols = allowed_codes(known, t - k)
            valid &= allowed[BRANCHES[k]]
            for user in range(2):
                estimate += taps[:, user, k, None] * symbols[BRANCHES[k], user][None, :]
        distance = np.sum(np.abs(samples[:, t, None] - estimate) ** 2, axis=0)

        # branches are ordered by new state, then by the code that leaves the state
        candidates = np.where(valid, metric[OLD_STATE] + distance, np.inf).reshape(STATES, 4)
        survivors[t] = np.argmin(candidates, axis=1)
        metric = candidates[np.arange(STATES), survivors[t]]

    codes = np.zeros(model.SAMPLES, dtype=np.int64)
    state = int(np.argmin(metric))
    for t in range(model.SAMPLES - 1, -1, -1):
        codes[t] = state >> 6
        state = ((state & 63) << 2) | survivors[t, state]
    codes = codes[:model.SYMBOLS]
    return np.stack([codes & 1, codes >> 1])
