#!/usr/bin/env python3
"""Check the JMD model against the mathematics of the detector."""

import argparse
import sys
import time

import numpy as np

import gen_cases as generator
import jmd_model as model
import mlse

LEFT, RIGHT = model.HALVES
SURVIVORS = model.package_m()
OUTWARD = {LEFT: 0, RIGHT: 2}
BACK = {LEFT: 1, RIGHT: 3}

# JMD may need at most BER_LOSS_DB more SNR than the joint Viterbi detector to reach BER_TARGET.
# The points bracket the target for both detectors, and every point runs the same bursts.
BER_TARGET = 1e-2
BER_LOSS_DB = 1.0
BER_SNRS = (1.0, 3.0, 5.0)
BER_BURSTS = 80
PROFILES = (("decaying", generator.PROFILE), ("equal", generator.EQUAL_PROFILE))

# user delays and power orders of the random channel sets
DELAYS = (0, 1, 2, -1, -2)
WEAKER_DB = (0.0, 6.0, -6.0)


# independent arithmetic

def complex_taps(burst):
    return burst.tap_i + 1j * burst.tap_q


def complex_samples(burst):
    return burst.sample_i + 1j * burst.sample_q


def reference_filter(burst, gain):
    """z[u, n] and r[u, v, l] from y and h in complex arithmetic, and whether any saturated."""
    h = complex_taps(burst)
    y = complex_samples(burst)
    accumulated = np.zeros((2, model.SYMBOLS), dtype=np.int64)
    for u in range(2):
        total = sum(np.correlate(y[a], h[a, u], "valid") for a in range(2))
        accumulated[u] = np.rint(total.real).astype(np.int64)
    scaled = (accumulated * gain) >> 16
    z = np.clip(scaled, -32768, 32767)
    saturated = bool(np.any(z != scaled))

    r = np.zeros((2, 2, 5), dtype=np.int64)
    for u in range(2):
        for v in range(2):
            for l in range(5):
                total = sum(np.vdot(h[a, u, :5 - l], h[a, v, l:]) for a in range(2))
                value = (int(round(total.real)) * gain) >> 16
                r[u, v, l] = max(-32768, min(32767, value))
                saturated |= r[u, v, l] != value
    return z, r, saturated


def unknown_mask(half):
    mask = np.zeros(model.SYMBOLS, dtype=bool)
    mask[list(half)] = True
    return mask


def half_cost(symbols, half, z, r):
    """Halved Ungerboeck cost of a full symbol sequence over one half's unknowns, in integers."""
    unknown = unknown_mask(half)
    s = symbols
    cost = int(np.sum((-s[0] * z[0] - s[1] * z[1] + s[0] * s[1] * r[0, 1, 0])[unknown]))
    for l in range(1, 5):
        later = np.arange(l, model.SYMBOLS)
        earlier = later - l
        counted = unknown[later] | unknown[earlier]
        for u in range(2):
            for v in range(2):
                cost += int(np.sum((s[u, later] * s[v, earlier] * r[u, v, l])[counted]))
    return cost


def float_cost(burst, symbols, gain):
    """Half the squared distance of the whole burst in floating point, in the units of z."""
    h = complex_taps(burst)
    y = complex_samples(burst)
    distance = 0.0
    for a in range(2):
        estimate = sum(np.convolve(symbols[u], h[a, u]) for u in range(2))
        distance += np.sum(np.abs(y[a] - estimate) ** 2)
    return 0.5 * distance * gain / 65536


def decided_cost(burst, symbols, last, gain):
    """Half the squared distance of samples 0 .. last in floating point, in the units of z."""
    h = complex_taps(burst)
    y = complex_samples(burst)
    distance = 0.0
    for a in range(2):
        estimate = sum(np.convolve(symbols[u], h[a, u])[:last + 1] for u in range(2))
        distance += np.sum(np.abs(y[a, :last + 1] - estimate) ** 2)
    return 0.5 * distance * gain / 65536


# integer terms of a forward key that one changed position can touch: z, tails, the two
# cross terms and the pairs with eight partners through r and six through the tail correlations
KEY_TERMS_PER_POSITION = 2 + 8 + 1 + 4 + 8 * 4 + 6 * 4


def changed_terms(first, second, half):
    """Number of cost terms whose sign differs between two sequences."""
    unknown = unknown_mask(half)
    count = int(np.sum((first != second)[:, unknown]))
    count += int(np.sum((first[0] * first[1] != second[0] * second[1])[unknown]))
    for l in range(1, 5):
        later = np.arange(l, model.SYMBOLS)
        earlier = later - l
        counted = unknown[later] | unknown[earlier]
        for u in range(2):
            for v in range(2):
                changed = first[u, later] * first[v, earlier] != second[u, later] * second[v, earlier]
                count += int(np.sum(changed & counted))
    return count


# bursts and candidates

def detect(burst, registers=model.Registers()):
    samples, taps = burst.words(0)
    return model.detect(samples, taps, registers, SURVIVORS)


def step_symbols(burst, result, index):
    """Full symbol sequences of the survivors after step `index` of a pass, transmitted elsewhere."""
    count = len(result.steps[index].metric)
    sequences = np.repeat(burst.symbols[None], count, axis=0)
    slots = np.arange(count)
    for step in reversed(result.steps[:index + 1]):
        sequences[:, :, step.position] = model.PAIR_SYMBOLS[step.code[slots]]
        slots = step.parent[slots]
    return sequences


def candidate_symbols(burst, result, half):
    """Full symbol sequences of a pass's final survivors; the other half is the transmitted one."""
    codes = result.traceback()
    sequences = np.repeat(burst.symbols[None], len(codes), axis=0)
    for position in half:
        sequences[:, :, position] = model.PAIR_SYMBOLS[codes[:, position]]
    return codes, sequences


def transmitted_codes(burst, half):
    return (burst.bits[0] + 2 * burst.bits[1])[list(half)]


def half_of(index):
    return LEFT if index < 2 else RIGHT


# checks

def check_pass_metrics():
    rng = np.random.default_rng(3001)
    settings = ((4.0, 0), (8.0, 1), (12.0, 2), (6.0, -1), (10.0, -2), (20.0, 0))
    registers = model.Registers()
    compared = 0
    clamped = 0
    mismatches = 0
    worst_ratio = 0.0
    keys = 0
    worst_key = 0.0
    for snr, delay in settings:
        burst = generator.make_burst(rng, snr, delay=delay)
        detection = detect(burst, registers)
        z, r, saturated = reference_filter(burst, registers.gain)
        if saturated or detection.increment_clamps():
            raise RuntimeError("a burst of this check saturates or clamps an increment")
        for result in detection.passes:
            half = half_of(result.spec.index)
            codes, sequences = candidate_symbols(burst, result, half)
            known = [p for p in result.spec.positions if not model.UNKNOWN[p]]
            if np.any(model.PAIR_SYMBOLS[codes[:, known]].transpose(0, 2, 1) != burst.symbols[None, :, known]):
                raise RuntimeError(f"{result.spec.name} holds a wrong known symbol")
            restored = result.restored()
            stored = result.steps[-1].metric
            best = sequences[0]
            best_float = float_cost(burst, best, registers.gain)
            best_integer = half_cost(best, half, z, r)
            for slot in range(len(stored)):
                if stored[slot] == model.METRIC_CEILING:
                    clamped += 1
                    continue
                compared += 1
                integer = half_cost(sequences[slot], half, z, r)
                mismatches += int(integer != restored[slot])
                bound = 2 * changed_terms(sequences[slot], best, half)
                deviation = abs((integer - best_integer) - (float_cost(burst, sequences[slot], registers.gain) - best_float))
                if bound:
                    worst_ratio = max(worst_ratio, deviation / bound)
                elif deviation > 1e-6:
                    worst_ratio = float("inf")

            # a forward pass ranks on the cost of the samples up to its position
            if result.spec.direction < 0:
                continue
            for index, step in enumerate(result.steps[:-1]):
                sequences = step_symbols(burst, result, index)
                costs = np.array([decided_cost(burst, sequence, step.position, registers.gain)
                                  for sequence in sequences])
                for slot in np.flatnonzero(step.metric < model.METRIC_CEILING)[1:]:
                    keys += 1
                    changed = int(np.sum(np.any(sequences[slot] != sequences[0], axis=0)))
                    deviation = abs(int(step.metric[slot]) - (costs[slot] - costs[0]))
                    worst_key = max(worst_key, deviation / (2 * KEY_TERMS_PER_POSITION * changed))
    ok = mismatches == 0 and worst_ratio < 1.0 and compared > 0 and worst_key < 1.0 and keys > 0
    figure = (f"{len(settings)} bursts (user delays -2 to 2), {compared} survivors: {mismatches} differ from the "
              f"integer cost, float differences within {worst_ratio:.2f} of the rounding bound, {clamped} clamped skipped; "
              f"{keys} forward-pass keys within {worst_key:.2f} of their bound")
    return ok, figure


def check_restored_equal():
    rng = np.random.default_rng(3002)
    common = 0
    unequal = 0
    not_best = 0
    for i in range(12):
        burst = generator.make_burst(rng, 3.0 + i, delay=i % 3)
        detection = detect(burst)
        for half in model.HALVES:
            outward = detection.passes[OUTWARD[half]]
            back = detection.passes[BACK[half]]
            outward_codes = outward.traceback()[:, list(half)]
            back_codes = back.traceback()[:, list(half)]
            outward_stored = outward.steps[-1].metric
            back_stored = back.steps[-1].metric
            for j, sequence in enumerate(outward_codes):
                matches = np.flatnonzero((back_codes == sequence).all(axis=1))
                for k in matches:
                    if outward_stored[j] == model.METRIC_CEILING or back_stored[k] == model.METRIC_CEILING:
                        continue
                    common += 1
                    unequal += int(outward.restored()[j] != back.restored()[k])
                    not_best += int(j != 0 or k != 0)
    ok = common > 0 and unequal == 0 and not_best > 0
    figure = f"12 bursts at 3 to 14 dB: {common} sequences in both lists of a half ({not_best} not best in both), {unequal} unequal"
    return ok, figure


def outward_loss(burst, detection):
    """First half whose outward list lacks the transmitted sequence while the back list holds it."""
    for half in model.HALVES:
        sent = transmitted_codes(burst, half)
        outward = detection.passes[OUTWARD[half]].traceback()[:, list(half)]
        back = detection.passes[BACK[half]].traceback()[:, list(half)]
        if not (outward == sent).all(axis=1).any() and (back == sent).all(axis=1).any():
            return half
    return None


def check_outward_loss():
    candidates = [("delay set burst", i, case.burst, model.Registers())
                  for i, case in enumerate(generator.delay_bursts())]
    rng = np.random.default_rng(3003)
    candidates += [("random burst", i, generator.make_burst(rng, 6.0, delay=i % 3), model.Registers()) for i in range(40)]
    for label, index, burst, registers in candidates:
        detection = detect(burst, registers)
        half = outward_loss(burst, detection)
        if half is None:
            continue
        outward = detection.passes[OUTWARD[half]]
        back = detection.passes[BACK[half]]
        codes = np.concatenate([outward.traceback(), back.traceback()])
        restored = np.concatenate([outward.restored(), back.restored()])
        from_back = np.arange(len(codes)) >= len(outward.restored())
        right_sign = 0
        taken_from_back = 0
        for position in half:
            for user in range(2):
                bit = burst.bits[user, position]
                soft = detection.soft[user, position]
                right_sign += int(soft > 0 if bit == 0 else soft < 0)
                holders = np.flatnonzero(((codes[:, position] >> user) & 1) == bit)
                taken_from_back += int(len(holders) > 0 and from_back[holders[np.argmin(restored[holders])]])
        total = 2 * len(half)
        name = "left" if half is LEFT else "right"
        ok = right_sign == total and taken_from_back == total
        figure = (f"{label} {index}, {name} half: outward list lacks the transmitted sequence; "
                  f"{right_sign} of {total} soft bits have the transmitted sign, {taken_from_back} taken from the back pass")
        return ok, figure
    return False, "no burst found in which the outward pass loses the transmitted sequence"


def target_snr(snrs, rates):
    """SNR at which the rate falls to BER_TARGET, interpolated in log BER; None unless bracketed."""
    for (low, high), (above, below) in zip(zip(snrs, snrs[1:]), zip(rates, rates[1:])):
        if above >= BER_TARGET > below:
            if below == 0:
                return high
            slope = (np.log10(below) - np.log10(above)) / (high - low)
            return low + (np.log10(BER_TARGET) - np.log10(above)) / slope
    return None


def check_bit_error_rate():
    positions = [p for half in model.HALVES for p in half]
    bits = BER_BURSTS * 2 * len(positions)
    ok = True
    parts = []
    for index, (name, profile) in enumerate(PROFILES):
        errors = np.zeros((2, len(BER_SNRS)), dtype=np.int64)
        for i in range(BER_BURSTS):
            for j, snr in enumerate(BER_SNRS):
                # the same seed gives the same taps, bits and noise shape at every SNR
                rng = np.random.default_rng([3004, index, i])
                burst = generator.make_burst(rng, snr, delay=DELAYS[i % len(DELAYS)], profile=profile)
                detection = detect(burst)
                decided = (detection.soft[:, positions] < 0).astype(int)
                errors[0, j] += int(np.sum(decided != burst.bits[:, positions]))
                reference = mlse.detect(burst.sample_i, burst.sample_q, burst.tap_i, burst.tap_q, burst.training)
                errors[1, j] += int(np.sum(reference[:, positions] != burst.bits[:, positions]))
        rates = errors / bits
        jmd_snr, mlse_snr = target_snr(BER_SNRS, rates[0]), target_snr(BER_SNRS, rates[1])
        listed = " ".join(f"{jmd:.2e}/{best:.2e}" for jmd, best in zip(rates[0], rates[1]))
        if jmd_snr is None or mlse_snr is None:
            ok = False
            parts.append(f"{name}: BER {BER_TARGET:g} not bracketed ({listed})")
            continue
        loss = jmd_snr - mlse_snr
        ok &= loss <= BER_LOSS_DB
        parts.append(f"{name}: {BER_TARGET:g} at {jmd_snr:.2f} dB against {mlse_snr:.2f} dB for Viterbi, "
                     f"loss {loss:.2f} dB (limit {BER_LOSS_DB:g}; JMD/Viterbi {listed})")
    snrs = ", ".join(f"{snr:g}" for snr in BER_SNRS)
    return ok, f"{BER_BURSTS} bursts at {snrs} dB, " + "; ".join(parts)


NOISE_FREE_ROUNDS = 4


def noise_free_bursts():
    """Every combination of delay, power order and profile NOISE_FREE_ROUNDS times, without noise."""
    rng = np.random.default_rng(3006)
    bursts = []
    for _ in range(NOISE_FREE_ROUNDS):
        for name, profile in PROFILES:
            for weaker in WEAKER_DB:
                for delay in DELAYS:
                    bursts.append(generator.make_burst(rng, float("inf"), delay=delay, profile=profile,
                                                       weaker_db=weaker))
    return bursts


def wrong_signs(burst, soft):
    positions = [p for half in model.HALVES for p in half]
    soft = soft[:, positions]
    return int(np.sum(np.where(burst.bits[:, positions] == 0, soft <= 0, soft >= 0)))


def check_noise_free():
    # SHIFT 0 keeps every metric bit, because a weak user's true margin can fall below the 64 that SHIFT 6 rounds to 0
    registers = model.Registers(0x40, 0, 127)
    bursts = noise_free_bursts()
    wrong = [wrong_signs(burst, detect(burst, registers).soft) for burst in bursts]
    failing = [f"{i} ({count})" for i, count in enumerate(wrong) if count]
    figure = (f"{len(bursts)} random bursts (delays -2 to 2, either user 6 dB weaker or neither, decaying and "
              f"equal profiles, SHIFT 0): {sum(wrong)} soft bits without the transmitted sign at M = {SURVIVORS}")
    if failing:
        figure += ", in bursts " + " ".join(failing)
    return not failing, figure


def equal_taps_burst():
    """No noise, user 0 only on antenna 0 and user 1 only on antenna 1, each through five equal taps."""
    scale = 400
    tap_i = np.zeros((2, 2, model.TAPS), dtype=np.int64)
    tap_q = np.zeros((2, 2, model.TAPS), dtype=np.int64)
    tap_i[0, 0, :] = scale
    tap_i[1, 1, :] = scale

    rng = np.random.default_rng(3005)
    bits = rng.integers(0, 2, (2, model.SYMBOLS))
    pattern = np.array([0, 0, 0, 0, 1, 1, 1, 1])
    bits[:, 53:61] = pattern[::-1]
    bits[:, 87:95] = pattern
    bits[:, 3:11] = pattern
    bits[:, 137:145] = pattern[::-1]
    training = rng.integers(0, 2, (2, model.TRAINING))
    known = model.known_symbols(training)
    bits = np.where(model.UNKNOWN, bits, (1 - known) // 2)
    symbols = 1 - 2 * bits

    silence = np.zeros((2, model.SAMPLES))
    sample_i, sample_q = generator.received(tap_i, tap_q, symbols, silence, silence)
    return generator.Burst(bits, symbols, training, tap_i, tap_q, sample_i, sample_q, float("inf"), 0)


def check_equal_taps():
    burst = equal_taps_burst()
    bits = burst.bits
    detection = detect(burst)

    positions = [p for half in model.HALVES for p in half]
    soft = detection.soft[:, positions]
    right = int(np.sum(np.where(bits[:, positions] == 0, soft > 0, soft < 0)))
    wrong = [(user, positions[i]) for user, i in zip(*np.nonzero(np.where(bits[:, positions] == 0, soft <= 0, soft >= 0)))]
    figure = f"{right} of {soft.size} soft bits have the transmitted sign at M = {SURVIVORS}"
    if wrong:
        figure += ", wrong (user, position): " + " ".join(f"({u},{p})" for u, p in wrong[:8])
        figure += " ..." if len(wrong) > 8 else ""
    return right == soft.size, figure


CHECKS = (
    ("model_brute_force", check_pass_metrics),
    ("model_restored_equal", check_restored_equal),
    ("model_outward_loss", check_outward_loss),
    ("model_bit_error_rate", check_bit_error_rate),
    ("model_equal_taps", check_equal_taps),
    ("model_noise_free", check_noise_free),
)


# faults that show each check can fail

def fault_tables():
    original = model.interference_tables

    def forward_only(r):
        forward, _ = original(r)
        return forward, forward
    model.interference_tables = forward_only


def fault_mask():
    def partner_inside(spec, position):
        partners = spec.partners(position)
        return (partners >= 0) & (partners < model.SYMBOLS)
    model.lag_mask = partner_inside


def fault_offset():
    model.PassResult.restored = lambda result: result.steps[-1].metric.copy()


def fault_outward():
    model.HALF_PASSES = ((0, 0), (2, 2))


def fault_users():
    model.bits_of = lambda codes, user: (codes >> (1 - user)) & 1


def fault_deferred():
    model.deferred_cost = lambda position, mf, tables: lambda state: np.zeros(len(state), dtype=np.int64)


def fault_survivors():
    global SURVIVORS
    SURVIVORS = 4


FAULTS = {
    "tables": fault_tables,
    "mask": fault_mask,
    "offset": fault_offset,
    "outward": fault_outward,
    "users": fault_users,
    "deferred": fault_deferred,
    "survivors": fault_survivors,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=sorted(FAULTS), help="break the model on purpose to see the checks fail")
    arguments = parser.parse_args()
    if arguments.fault:
        FAULTS[arguments.fault]()
        print(f"model broken on purpose: {arguments.fault}")

    passed = 0
    failed = 0
    for name, check in CHECKS:
        start = time.perf_counter()
        try:
            ok, figure = check()
        except Exception as error:
            ok, figure = False, f"could not run: {error!r}"
        seconds = time.perf_counter() - start
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure} [{seconds:.1f} s]", flush=True)
        passed += int(ok)
        failed += int(not ok)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
