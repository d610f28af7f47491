import argparse
import math
import sys

import numpy

import rsmp_model as model
import signals

G = 2.0 - math.sqrt(3.0)
DEFAULT_GAINS = model.loop_gains(model.LOOP_GAIN_RESET)
SAMPLE_RATE_MHZ = 80.0


# CSD DIGIT STUDY

def greedy_csd(value, digits):
    """Signed powers of two, each the nearest to what is left of value."""
    terms = []
    remainder = value
    for _ in range(digits):
        shift = round(-math.log2(abs(remainder)))
        candidates = [shift - 1, shift, shift + 1]
        shift = min(candidates, key=lambda k: abs(abs(remainder) - 2.0 ** -k))
        sign = 1 if remainder > 0 else -1
        terms.append((sign, shift))
        remainder -= sign * 2.0 ** -shift
    return tuple(terms)


def exact_stream(samples):
    """Double-precision z and M' of the same passes as the hardware (exact g, no rounding)."""
    count = len(samples)
    y = numpy.asarray(samples, dtype=float)
    z = numpy.zeros(count)
    for n in range(1, count - 1):
        z[n] = (y[n + 1] - 2.0 * y[n] + y[n - 1]) - G * z[n - 1]
    blocks = {}
    for k in range(model.normal_pass_count(count)):
        start = model.BLOCK * k + model.PASS_LENGTH - 1
        previous = 0.0
        values = []
        for i in range(start, start - model.PASS_LENGTH, -1):
            previous = G * (z[i] - previous)
            values.append(previous)
        blocks[k] = list(reversed(values[model.OVERLAP_DISCARD:]))
    return z, blocks


def digit_study(trials=40, count=2000, seed=11):
    generator = signals.make_generator(seed)
    streams = [[generator.randint(signals.FULL_SCALE_LOW, signals.FULL_SCALE_HIGH) for _ in range(count)]
               for _ in range(trials)]
    exact = [exact_stream(samples) for samples in streams]
    rows = []
    for digits in range(3, 10):
        terms = greedy_csd(G, digits)
        approximation = sum(sign * 2.0 ** -shift for sign, shift in terms)
        z_errors = []
        m_errors = []
        z_beyond = 0
        m_beyond = 0
        for samples, (z_exact, m_exact) in zip(streams, exact):
            words = model.forward_stream(samples, terms)
            stored = numpy.array([model.word_term(word) for word in words[:-1]], dtype=float)
            reference = z_exact[:-1] * 32.0
            z_errors.append(stored - reference)
            z_beyond += int(numpy.sum(numpy.abs(stored - numpy.floor(reference)) > 1))

            knots = model.knot_blocks(words, terms, complete=False)
            for k, block in knots.items():
                stored_m = numpy.array([model.word_term(word) for word in block], dtype=float)
                reference_m = numpy.array(m_exact[k]) * 64.0
                m_errors.append(stored_m - reference_m)
                m_beyond += int(numpy.sum(numpy.abs(stored_m - numpy.floor(reference_m)) > 1))
        z_all = numpy.concatenate(z_errors)
        m_all = numpy.concatenate(m_errors)
        rows.append({
            "digits": digits,
            "terms": terms,
            "g_error": approximation - G,
            "z_max": float(numpy.max(numpy.abs(z_all))),
            "z_rms": float(numpy.sqrt(numpy.mean(z_all ** 2))),
            "z_beyond": z_beyond,
            "m_max": float(numpy.max(numpy.abs(m_all))),
            "m_rms": float(numpy.sqrt(numpy.mean(m_all ** 2))),
            "m_beyond": m_beyond,
            "count_z": z_all.size,
            "count_m": m_all.size,
        })
    return rows


def print_digit_study(rows):
    print("Stored-term error against CSD digits of g (greedy nearest power of two)")
    print(f"{rows[0]['count_z']} stored z and {rows[0]['count_m']} stored M' from full-scale random samples")
    print("error = stored word - exact value in stored LSBs; 'off' counts words more than 1 LSB from floor(exact)")
    print(f"{'digits':>6} {'g error':>10} {'z max':>8} {'z rms':>7} {'z off':>6} {'M max':>8} {'M rms':>7} {'M off':>6}")
    for row in rows:
        print(f"{row['digits']:>6} {row['g_error']:>10.2e} {row['z_max']:>8.3f} {row['z_rms']:>7.3f} "
              f"{row['z_beyond']:>6} {row['m_max']:>8.3f} {row['m_rms']:>7.3f} {row['m_beyond']:>6}")
    seven = [row for row in rows if row["digits"] == 7][0]
    print("seven digits:", " ".join(f"{'+' if s > 0 else '-'}2^-{k}" for s, k in seven["terms"]))


# TAG ACCURACY STUDY

def tag_errors(aux, phases, gains):
    """Tag minus true phase from lock on, in cycles, after the whole-cycle offset of the seed."""
    state = model.tracker_states(aux, gains)
    lock = state.lock_sample
    if lock is None or lock >= len(aux):
        return None, None
    tags = numpy.array([state.phase[n] / 2.0 ** 40 for n in range(lock, len(aux))])
    error = tags - numpy.array(phases[lock:])
    error -= round(float(numpy.mean(error)))
    return lock, error


def loop_poles(gains):
    """Largest closed-loop pole radius of the linear loop with its five-sample residual delay."""
    kp, kf, kc = (2.0 ** -k for k in gains)
    cube = numpy.poly1d([1.0, -3.0, 3.0, -1.0])
    delay = numpy.poly1d([1.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    feedback = numpy.poly1d([kp, -2.0 * kp + kf, kp - kf + kc])
    return float(max(abs(root) for root in (delay * cube + feedback).roots))


def sweep(count, start_mhz, end_mhz, generator):
    phases = signals.chirp_phase(count, start_mhz / SAMPLE_RATE_MHZ, end_mhz / SAMPLE_RATE_MHZ,
                                 generator.uniform(0.0, 1.0))
    return signals.fringe(phases, 1800, 1.0, generator), phases


def sweep_accuracy(gains, start_mhz, end_mhz, trials=8, count=4000, seed=21):
    generator = signals.make_generator(seed)
    locks = []
    errors = []
    for _ in range(trials):
        aux, phases = sweep(count, start_mhz, end_mhz, generator)
        lock, error = tag_errors(aux, phases, gains)
        locks.append(lock)
        if error is not None:
            errors.append(error)
    if not errors:
        return locks, None, None, None
    joined = numpy.concatenate(errors) * 2000.0 * math.pi
    return locks, float(numpy.max(numpy.abs(joined))), float(numpy.sqrt(numpy.mean(joined ** 2))), \
        float(numpy.mean(joined))


def pull_in(gains, mhz, trials=20, count=1200, seed=31):
    generator = signals.make_generator(seed + int(mhz))
    locks = []
    for _ in range(trials):
        aux, _ = sweep(count, mhz, mhz, generator)
        locks.append(model.tracker_states(aux, gains).lock_sample)
    return locks


def lock_summary(locks):
    found = sorted(lock for lock in locks if lock is not None)
    missing = len(locks) - len(found)
    if not found:
        return f"never ({missing} of {len(locks)})"
    text = f"{found[0]} / {found[len(found) // 2]} / {found[-1]}"
    if missing:
        text += f", {missing} of {len(locks)} never"
    return text


SWEEPS = ((9.2, 10.8), (19.2, 20.8), (29.2, 30.8), (6.0, 34.0))
PULL_IN_MHZ = (5.0, 10.0, 20.0, 30.0)
CANDIDATE_GAINS = ((2, 7, 12), (3, 6, 11), (3, 7, 11), (3, 7, 12), (3, 7, 13), (3, 8, 12), (3, 8, 13),
                   (3, 8, 14), (4, 8, 13), (4, 9, 14), (4, 9, 15), (5, 10, 16))


def tag_study(quick=False):
    trials = 3 if quick else 8
    print("Tag accuracy, default LOOP_GAIN (KP, KF, KC) =", DEFAULT_GAINS,
          f"largest pole radius {loop_poles(DEFAULT_GAINS):.4f}")
    print("Fringe amplitude 1800 codes, 1 LSB rms noise, 4000-sample linear chirps, from lock on")
    print(f"{'sweep (MHz)':>14} {'lock min / median / max':>26} {'max mrad':>9} {'rms mrad':>9} {'mean mrad':>10}")
    for start, end in SWEEPS:
        locks, largest, rms, mean = sweep_accuracy(DEFAULT_GAINS, start, end, trials)
        if largest is None:
            print(f"{start:>6.1f} to {end:<5.1f} {lock_summary(locks):>26}")
            continue
        print(f"{start:>6.1f} to {end:<5.1f} {lock_summary(locks):>26} {largest:>9.1f} {rms:>9.1f} {mean:>10.2f}")

    print()
    print("Pull-in: lock sample (min / median / max) over 20 random fringe phases, constant frequency")
    for mhz in PULL_IN_MHZ:
        print(f"{mhz:>5.1f} MHz: {lock_summary(pull_in(DEFAULT_GAINS, mhz, 8 if quick else 20))}")

    print()
    print("Gain sets: pole radius, 9.2 to 10.8 MHz sweep error, lock samples at 10, 20 and 30 MHz")
    print(f"{'KP KF KC':>9} {'radius':>7} {'max mrad':>9} {'rms mrad':>9}  median lock (never)")
    for gains in CANDIDATE_GAINS:
        radius = loop_poles(gains)
        _, largest, rms, _ = sweep_accuracy(gains, 9.2, 10.8, trials)
        medians = []
        for mhz in PULL_IN_MHZ[1:]:
            locks = pull_in(gains, mhz, 6 if quick else 12)
            found = sorted(lock for lock in locks if lock is not None)
            median = found[len(found) // 2] if found else "-"
            medians.append(f"{median}({len(locks) - len(found)})")
        label = f"{gains[0]:>2} {gains[1]:>2} {gains[2]:>2}"
        if largest is None:
            print(f"{label:>9} {radius:>7.4f} {'no lock':>9} {'':>9}  {' '.join(medians)}")
        else:
            print(f"{label:>9} {radius:>7.4f} {largest:>9.1f} {rms:>9.1f}  {' '.join(medians)}")


def filter_ripple():
    print("Quadrature filter: angle ripple amplitude against the lock limit of 1/16 cycle (393 mrad)")
    for mhz in (5.0, 5.9, 7.5, 10.0, 20.0, 30.0, 34.1, 35.0):
        ratio = math.sin(2.0 * math.pi * mhz / SAMPLE_RATE_MHZ)
        ripple = math.atan((1.0 - ratio) / (2.0 * math.sqrt(ratio)))
        print(f"{mhz:>5.1f} MHz: Q/I {ratio:.3f}, ripple {ripple * 1000.0:>6.1f} mrad")


def main(arguments):
    parser = argparse.ArgumentParser(description="CSD digit and tag accuracy studies of the reference model.")
    parser.add_argument("study", nargs="?", choices=("digits", "tags", "all"), default="all")
    parser.add_argument("--quick", action="store_true", help="fewer trials")
    options = parser.parse_args(arguments)
    if options.study in ("digits", "all"):
        print_digit_study(digit_study(trials=10 if options.quick else 40))
        print()
    if options.study in ("tags", "all"):
        filter_ripple()
        print()
        tag_study(options.quick)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
