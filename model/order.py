"""Eigenvalue order and model order by minimum description length."""

import math
import sys

from model.fixed import round_shift

N = 16
EIGENVALUE_BITS = 18
LOG_FRACTION = 16
LOG_SEGMENTS = 32
LOG_INDEX_BITS = 5
LOG_INTERPOLATION_BITS = 11
LOG_INPUT_BITS = 21
DEFAULT_SNAPSHOTS = 256
DEFAULT_FLOOR = 20


def sort(eigenvalues):
    """Indices in descending eigenvalue order, ties in index order."""
    return sorted(range(len(eigenvalues)), key=lambda index: (-eigenvalues[index], index))


def log_table():
    """Segment start values of log2(1 + i/32) and slopes, 16 fraction bits."""
    starts = [round(math.log2(1.0 + index / LOG_SEGMENTS) * (1 << LOG_FRACTION))
              for index in range(LOG_SEGMENTS + 1)]
    return [(starts[index], starts[index + 1] - starts[index]) for index in range(LOG_SEGMENTS)]


LOG_TABLE = log_table()
N_LOG_N = [round(n * math.log2(n) * (1 << LOG_FRACTION)) if n else 0 for n in range(N + 1)]


def log2_fixed(value):
    """log2 of a positive integer below 2^21, with 16 fraction bits."""
    if value <= 0 or value >= (1 << LOG_INPUT_BITS):
        raise ValueError("log2 operand out of range")
    position = value.bit_length() - 1
    mantissa = (value << (LOG_INPUT_BITS - 1 - position)) & ((1 << (LOG_INPUT_BITS - 1)) - 1)
    index = mantissa >> (LOG_INPUT_BITS - 1 - LOG_INDEX_BITS)
    fraction = (mantissa >> (LOG_INPUT_BITS - 1 - LOG_INDEX_BITS - LOG_INTERPOLATION_BITS)) \
        & ((1 << LOG_INTERPOLATION_BITS) - 1)
    start, slope = LOG_TABLE[index]
    return (position << LOG_FRACTION) + start + round_shift(slope * fraction, LOG_INTERPOLATION_BITS)


def description_lengths(sorted_eigenvalues, snapshots, floor):
    """Twice the description length over ln 2 for every order k, in units of 2^-16."""
    snapshots = max(snapshots, 1)
    floor = max(floor, 1)
    log_snapshots = log2_fixed(snapshots)
    lengths = [0] * N
    total = 0
    log_total = 0

    # accumulate the noise subspace from the smallest eigenvalue up
    for k in range(N - 1, -1, -1):
        value = max(sorted_eigenvalues[k], floor)
        total += value
        log_total += log2_fixed(value)
        count = N - k

        # log of arithmetic over geometric mean, times the count
        spread = count * log2_fixed(total) - log_total - N_LOG_N[count]
        lengths[k] = 2 * snapshots * spread + k * (2 * N - k) * log_snapshots
    return lengths


def model_order(sorted_eigenvalues, snapshots=DEFAULT_SNAPSHOTS, floor=DEFAULT_FLOOR):
    """Order k in 0..15 with the least description length, the smaller k on a tie."""
    lengths = description_lengths(sorted_eigenvalues, snapshots, floor)
    return min(range(N), key=lambda k: (lengths[k], k))


def model_order_float(eigenvalues, snapshots=DEFAULT_SNAPSHOTS):
    """Double-precision MDL on positive eigenvalues, for checks only."""
    values = sorted((float(value) for value in eigenvalues), reverse=True)
    snapshots = max(snapshots, 1)
    best = None
    for k in range(N):
        noise = values[k:]
        count = N - k
        geometric = math.exp(sum(math.log(value) for value in noise) / count)
        arithmetic = sum(noise) / count
        length = -snapshots * count * math.log(geometric / arithmetic) \
            + 0.5 * k * (2 * N - k) * math.log(snapshots)
        if best is None or length < best[0]:
            best = (length, k)
    return best[1]


def steering(angle):
    import numpy as np
    return np.exp(1j * np.pi * np.arange(N) * np.sin(angle))


def sample_covariance(rng, powers, angles, noise_power, snapshots):
    """Covariance estimate of point sources over white noise, in input units."""
    import numpy as np
    samples = np.sqrt(noise_power / 2) * (rng.normal(size=(N, snapshots)) + 1j * rng.normal(size=(N, snapshots)))
    for power, angle in zip(powers, angles):
        source = np.sqrt(power / 2) * (rng.normal(size=snapshots) + 1j * rng.normal(size=snapshots))
        samples += np.outer(steering(angle), source)
    return samples @ samples.conj().T / snapshots


CASES = {
    "noise only": ([], []),
    "one source": ([20000.0], [0.3]),
    "two sources": ([20000.0, 2000.0], [0.3, -0.5]),
    "three sources": ([20000.0, 2000.0, 300.0], [0.3, -0.5, 0.9]),
    "three equal sources": ([8000.0, 8000.0, 8000.0], [0.2, -0.4, 0.7]),
}


def chain_eigenvalues(matrix):
    """Sorted eigenvalue fields of a matrix through the bit-accurate model of the engine."""
    import numpy as np
    from model import evd_model
    rounded = np.round(matrix.real) + 1j * np.round(matrix.imag)
    return evd_model.run_matrix(rounded, 0)["eigenvalues"]


def self_check(trials=50, floors=(DEFAULT_FLOOR,), seed=7):
    """Model order of the engine against double-precision MDL on exact eigenvalues."""
    import numpy as np
    rng = np.random.default_rng(seed)

    # log2 accuracy
    worst = max(abs(log2_fixed(value) / (1 << LOG_FRACTION) - math.log2(value))
                for value in list(range(1, 70000)) + [int(1.001 ** k) for k in range(7000, 14500)])
    print(f"order: log2 worst error {worst:.2e}")

    # ties and descending order
    values = [5, -3, 5, 100, 0, -3, 7, 7, 7, 131071, -131072, 1, 1, 2, 100, 0]
    permutation = sort(values)
    if [values[index] for index in permutation] != sorted(values, reverse=True):
        raise AssertionError("sort is not descending")
    if permutation[:3] != [9, 3, 14] or permutation[3:6] != [6, 7, 8]:
        raise AssertionError("ties are not in index order")

    # orders of the test matrices, noise power 20
    failures = 0
    for name, (powers, angles) in CASES.items():
        matches = {floor: 0 for floor in floors}
        for _ in range(trials):
            matrix = sample_covariance(rng, powers, angles, 20.0, DEFAULT_SNAPSHOTS)
            reference = model_order_float(np.linalg.eigvalsh(matrix), DEFAULT_SNAPSHOTS)
            if reference != len(powers):
                raise AssertionError(f"{name}: double precision gives order {reference}")
            fields = chain_eigenvalues(matrix)
            for floor in floors:
                matches[floor] += model_order(fields, DEFAULT_SNAPSHOTS, floor) == reference
        failures += trials - matches[floors[0]]
        counts = ", ".join(f"floor {floor}: {matches[floor]}" for floor in floors)
        print(f"order: {name}, {trials} matrices give order {len(powers)} with {counts}")
    if failures:
        raise AssertionError(f"{failures} model orders differ from double precision")


if __name__ == "__main__":
    floors = tuple(int(word) for word in sys.argv[2:]) or (DEFAULT_FLOOR,)
    self_check(int(sys.argv[1]) if len(sys.argv) > 1 else 50, floors)
