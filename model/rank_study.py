#!/usr/bin/env python3
"""Compare the ways of ranking children that were tried against the equal-taps miss."""

import argparse
import multiprocessing

import numpy as np

import check_model as checks
import gen_cases as generator
import jmd_model as model
import mlse

RANKINGS = {
    "ungerboeck": "Ungerboeck step cost on every pass (the RTL before forward ranking)",
    "lookahead": "(a) step cost plus the cross terms with sign(z) for the next four pairs",
    "deferred_all": "(b) cost over decided samples on every pass",
    "deferred_forward": "(c) cost over decided samples on forward passes (the model and the RTL)",
}

# SNR, bursts of the former bit error rate check, drawn in this order from one seed
FORMER_POINTS = ((0.0, 60), (4.0, 60), (8.0, 60), (12.0, 100))


# backward deferral needs the sums over the first taps instead of the last

def head_filter(burst, gain):
    """Heads [j, u, n] over taps 0 .. j and head correlations [j, u, v, l] over k = 0 .. j."""
    products = np.zeros((model.TAPS, 2, model.SYMBOLS), dtype=np.int64)
    for antenna in range(2):
        for user in range(2):
            for k in range(model.TAPS):
                products[k, user] += burst.tap_i[antenna, user, k] * burst.sample_i[antenna, k:k + model.SYMBOLS]
                products[k, user] += burst.tap_q[antenna, user, k] * burst.sample_q[antenna, k:k + model.SYMBOLS]
    heads = model.sat16((np.cumsum(products, axis=0)[:4] * gain) >> 16)

    correlations = np.zeros((4, 2, 2, 5), dtype=np.int64)
    for j in range(4):
        for u in range(2):
            for v in range(2):
                for l in range(4):
                    total = 0
                    for antenna in range(2):
                        for k in range(min(j, model.TAPS - 1 - l) + 1):
                            total += int(burst.tap_i[antenna, u, k] * burst.tap_i[antenna, v, k + l])
                            total += int(burst.tap_q[antenna, u, k] * burst.tap_q[antenna, v, k + l])
                    correlations[j, u, v, l] = max(-32768, min(32767, (total * gain) >> 16))
    return heads, correlations


def backward_deferred(position, heads, correlations, state):
    """Deferred cost of a backward step: terms of positions n .. n+3 from samples before n + 4."""
    symbols = model.PAIR_SYMBOLS
    places = position + np.arange(4)
    inside = (places >= 0) & (places < model.SYMBOLS)
    unknown = inside & model.UNKNOWN[np.clip(places, 0, model.SYMBOLS - 1)]
    total = np.zeros(len(state), dtype=np.int64)
    for d in range(4):
        s = symbols[state[:, d]]
        if unknown[d]:
            n = places[d]
            total += -s[:, 0] * heads[3 - d, 0, n] - s[:, 1] * heads[3 - d, 1, n]
            total += s[:, 0] * s[:, 1] * correlations[3 - d, 0, 1, 0]
        for l in range(1, 4 - d):
            e = d + l
            if inside[e] and (unknown[d] or unknown[e]):
                later = symbols[state[:, e]]
                for u in range(2):
                    for v in range(2):
                        total += later[:, u] * s[:, v] * correlations[3 - e, u, v, l]
    return total


def lookahead(spec, position, table, guess, state):
    """Cross terms between the state and the guessed pairs of the next four positions."""
    total = np.zeros(len(state), dtype=np.int64)
    for j in range(1, 5):
        ahead = position + spec.direction * j
        if not 0 <= ahead < model.SYMBOLS:
            continue
        for d in range(5 - j):
            place = position - spec.direction * d
            if 0 <= place < model.SYMBOLS and (model.UNKNOWN[place] or model.UNKNOWN[ahead]):
                total += guess[0, ahead] * table[0, j + d, state[:, d]] + guess[1, ahead] * table[1, j + d, state[:, d]]
    return total


def run_pass(spec, mf, known, m, ranking, extra):
    forward, backward = model.interference_tables(mf.r)
    table = forward if spec.direction > 0 else backward
    tables = model.pair_tables(mf.tail_r)

    state = np.zeros((1, 4), dtype=np.int64)
    for l, partner in enumerate(spec.partners(spec.positions[0])):
        if 0 <= partner < model.SYMBOLS:
            state[0, l] = model.pair_code(known[0, partner], known[1, partner])
    metric = np.zeros(1, dtype=np.int64)
    deferred = np.zeros(1, dtype=np.int64)
    offset = 0
    steps = []

    for position in spec.positions:
        mask = model.lag_mask(spec, position)
        interference = np.zeros((2, len(metric)), dtype=np.int64)
        for l in range(4):
            if mask[l]:
                interference += table[:, l + 1, state[:, l]]
        if model.UNKNOWN[position]:
            codes = np.tile(np.arange(4), (len(metric), 1))
            s0 = model.PAIR_SYMBOLS[codes, 0]
            s1 = model.PAIR_SYMBOLS[codes, 1]
            increment = (-s0 * (mf.z[0, position] - interference[0][:, None])
                         - s1 * (mf.z[1, position] - interference[1][:, None]) + s0 * s1 * mf.r[0, 1, 0])
        else:
            code = model.pair_code(known[0, position], known[1, position])
            codes = np.full((len(metric), 1), code)
            increment = (model.PAIR_SYMBOLS[code, 0] * interference[0]
                         + model.PAIR_SYMBOLS[code, 1] * interference[1])[:, None]
        parents = np.repeat(np.arange(len(metric)), codes.shape[1])
        codes = codes.ravel()
        increment = increment.ravel()
        children = np.concatenate([codes[:, None], state[parents, :3]], axis=1)

        last = position == spec.positions[-1]
        child_deferred = np.zeros(len(codes), dtype=np.int64)
        if not last and spec.direction > 0 and ranking in ("deferred_all", "deferred_forward"):
            child_deferred = model.deferred_cost(position, mf, tables)(children)
        elif not last and spec.direction < 0 and ranking == "deferred_all":
            child_deferred = backward_deferred(position, *extra, children)
        increment = increment + deferred[parents] - child_deferred
        child = metric[parents] + np.clip(increment, model.INCREMENT_LOW, model.INCREMENT_HIGH)

        # the look-ahead terms steer the ranking but stay out of the metric
        key = child
        if ranking == "lookahead":
            key = child + lookahead(spec, position, table, extra, children)
        order = np.lexsort((4 * parents + codes, key))[:m]
        best = int(child[order].min())
        offset += best
        metric = np.minimum(child[order] - best, model.METRIC_CEILING)
        deferred = child_deferred[order]
        state = children[order]
        steps.append(model.Step(position, parents[order], codes[order], metric, deferred, offset, 0, 0))
    return model.PassResult(spec, steps)


def detect(burst, ranking, m, registers=model.Registers()):
    samples, taps = burst.words(0)
    tap_i, tap_q, training = model.unpack_taps(taps)
    mf = model.matched_filter(model.unpack_samples(samples), (tap_i, tap_q), registers.gain)
    known = model.known_symbols(training)
    extra = None
    if ranking == "deferred_all":
        extra = head_filter(burst, registers.gain)
    elif ranking == "lookahead":
        extra = np.where(model.UNKNOWN, np.where(mf.z >= 0, 1, -1), known)
    passes = [run_pass(spec, mf, known, m, ranking, extra) for spec in model.PASSES]
    soft, _ = model.soft_bits(passes, registers.shift, registers.clip)
    return soft


POSITIONS = [p for half in model.HALVES for p in half]


def errors(burst, soft):
    return int(np.sum((soft[:, POSITIONS] < 0) != (burst.bits[:, POSITIONS] == 1)))


# work items, each returning its own figures so that they can run in parallel

def equal_taps_item(arguments):
    ranking, m = arguments
    burst = checks.equal_taps_burst()
    return 2 * len(POSITIONS) - checks.wrong_signs(burst, detect(burst, ranking, m))


def noise_free_item(arguments):
    ranking, index = arguments
    burst = checks.noise_free_bursts()[index]
    return checks.wrong_signs(burst, detect(burst, ranking, 12, model.Registers(0x40, 0, 127)))


def former_points_item(ranking):
    rng = np.random.default_rng(3004)
    rates = []
    for snr, bursts in FORMER_POINTS:
        count = 0
        for i in range(bursts):
            burst = generator.make_burst(rng, snr, delay=i % 3)
            count += errors(burst, detect(burst, ranking, 12))
        rates.append(count / (bursts * 2 * len(POSITIONS)))
    return rates


def target_item(arguments):
    ranking, index, i = arguments
    name, profile = checks.PROFILES[index]
    counts = []
    for snr in checks.BER_SNRS:
        rng = np.random.default_rng([3004, index, i])
        burst = generator.make_burst(rng, snr, delay=checks.DELAYS[i % len(checks.DELAYS)], profile=profile)
        if ranking == "viterbi":
            bits = mlse.detect(burst.sample_i, burst.sample_q, burst.tap_i, burst.tap_q, burst.training)
            counts.append(int(np.sum(bits[:, POSITIONS] != burst.bits[:, POSITIONS])))
        else:
            counts.append(errors(burst, detect(burst, ranking, 12)))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--rankings", default=",".join(RANKINGS))
    arguments = parser.parse_args()
    rankings = arguments.rankings.split(",")

    # the model's own ranking must come out of this script's pass unchanged
    burst = checks.equal_taps_burst()
    samples, taps = burst.words(0)
    assert np.array_equal(detect(burst, "deferred_forward", 12), model.detect(samples, taps, m=12).soft)

    bits = checks.BER_BURSTS * 2 * len(POSITIONS)
    with multiprocessing.Pool(arguments.jobs) as pool:
        reference = np.array(pool.map(target_item, [("viterbi", index, i) for index in range(len(checks.PROFILES))
                                                    for i in range(checks.BER_BURSTS)]))
        reference = reference.reshape(len(checks.PROFILES), checks.BER_BURSTS, -1).sum(axis=1) / bits
        for index, (name, _) in enumerate(checks.PROFILES):
            snr = checks.target_snr(checks.BER_SNRS, reference[index])
            print(f"viterbi {name}: BER {' '.join(f'{rate:.2e}' for rate in reference[index])}, "
                  f"{checks.BER_TARGET:g} at {snr:.2f} dB", flush=True)

        count = len(checks.noise_free_bursts())
        for ranking in rankings:
            right = pool.map(equal_taps_item, [(ranking, 12), (ranking, 16)])
            wrong = pool.map(noise_free_item, [(ranking, index) for index in range(count)])
            former = pool.apply_async(former_points_item, (ranking,))
            target = np.array(pool.map(target_item, [(ranking, index, i) for index in range(len(checks.PROFILES))
                                                     for i in range(checks.BER_BURSTS)]))
            target = target.reshape(len(checks.PROFILES), checks.BER_BURSTS, -1).sum(axis=1) / bits
            print(f"{ranking}: {RANKINGS[ranking]}")
            print(f"  equal taps: {right[0]} of 232 right at M = 12, {right[1]} at M = 16")
            print(f"  noise-free set: {sum(wrong)} soft bits without the transmitted sign in "
                  f"{sum(1 for w in wrong if w)} of {count} bursts")
            print("  former BER points: " + ", ".join(f"{snr:g} dB {rate:.2e}"
                                                       for (snr, _), rate in zip(FORMER_POINTS, former.get())))
            for index, (name, _) in enumerate(checks.PROFILES):
                snr = checks.target_snr(checks.BER_SNRS, target[index])
                loss = "not bracketed" if snr is None else \
                    f"{snr:.2f} dB, loss {snr - checks.target_snr(checks.BER_SNRS, reference[index]):.2f} dB"
                print(f"  {name}: BER {' '.join(f'{rate:.2e}' for rate in target[index])}, "
                      f"{checks.BER_TARGET:g} at {loss}", flush=True)


if __name__ == "__main__":
    main()
