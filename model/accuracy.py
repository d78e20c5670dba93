"""Accuracy of the fixed-point model against double precision."""

import argparse
import math
import sys

import numpy as np

from model import order as order_model
from model.evd_model import DEFAULT_FLOOR, DEFAULT_SNAPSHOTS, N, run_matrix
from model.gen_cases import array_covariance, hermitian_pairs, quantize

VECTOR_SCALE = 1 << 14


def reference(pairs):
    """Eigenvalues (descending) and eigenvectors of the matrix that the block sees."""
    lower = np.array([[complex(*element) for element in row] for row in pairs])
    matrix = np.tril(lower, -1) + np.tril(lower, -1).conj().T + np.diag(np.real(np.diag(lower)))
    values, vectors = np.linalg.eigh(matrix)
    return values[::-1], vectors[:, ::-1]


def model_vectors(outcome):
    """Eigenvectors of the result stream, in descending order, as complex columns."""
    vectors = np.zeros((N, N), dtype=complex)
    for rank in range(N):
        for pair in range(N // 2):
            data = outcome["beats"][9 + rank * 8 + pair][0]
            for offset in range(2):
                part = (data >> (32 * offset)) & 0xFFFFFFFF
                real = ((part >> 16) ^ 0x8000) - 0x8000
                imaginary = ((part & 0xFFFF) ^ 0x8000) - 0x8000
                vectors[2 * pair + offset, rank] = complex(real, imaginary) / VECTOR_SCALE
    return vectors


def subspace_angle(first, second):
    """Largest principal angle in degrees between the spans of two sets of columns."""
    first_basis, _ = np.linalg.qr(first)
    second_basis, _ = np.linalg.qr(second)
    singular = np.linalg.svd(first_basis.conj().T @ second_basis, compute_uv=False)
    return math.degrees(math.acos(min(1.0, float(np.min(singular)))))


def percentiles(values):
    values = np.asarray(values, dtype=float)
    return f"median {np.median(values):.3g}, 95% {np.percentile(values, 95):.3g}, worst {np.max(values):.3g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)

    largest_errors = []
    signal_errors = []
    smallest_errors = []
    angles = []
    separated_angles = []
    first_angles = []
    shifts = []
    noise_bits = []
    below_floor = 0
    order_true = 0
    order_float = 0
    print(f"comparing {arguments.count} radar covariance matrices with numpy.linalg.eigh")
    for index in range(arguments.count):
        # build a matrix as the estimator would deliver it
        sources = int(rng.integers(1, 5))
        peak = int(rng.integers(2000, 32768))
        pairs = hermitian_pairs(quantize(array_covariance(rng, sources), peak))
        values, vectors = reference(pairs)
        outcome = run_matrix(pairs, 0)

        # eigenvalues in input units
        scale = 2.0 ** (outcome["shift"] - 2)
        model_values = np.array(outcome["eigenvalues"], dtype=float) * scale
        error = np.abs(model_values - values)
        largest_errors.append(np.max(error) / values[0])
        signal_errors.append(np.max(error[:sources] / values[:sources]))
        smallest_errors.append(error[-1] / values[-1])

        # eigenvectors of the signal subspace
        found = model_vectors(outcome)
        angles.append(subspace_angle(found[:, :sources], vectors[:, :sources]))
        if values[sources - 1] > 10.0 * max(values[sources], 0.0):
            separated_angles.append(angles[-1])
        first_angles.append(subspace_angle(found[:, :1], vectors[:, :1]))

        # precision left after the block shift
        shifts.append(outcome["shift"])
        noise_lsb = values[-1] * 4.0 / (1 << outcome["shift"])
        noise_bits.append(math.log2(max(noise_lsb, 1.0)))
        if noise_lsb < DEFAULT_FLOOR:
            below_floor += 1

        # model order
        order_true += outcome["order"] == sources
        floored = np.maximum(values, DEFAULT_FLOOR * scale)
        order_float += outcome["order"] == order_model.model_order_float(floored, DEFAULT_SNAPSHOTS)
        if (index + 1) % 50 == 0:
            print(f"  {index + 1} matrices done")

    count = arguments.count
    histogram = ", ".join(f"{shift}: {shifts.count(shift)}" for shift in range(6) if shifts.count(shift))
    print(f"eigenvalue error over the largest eigenvalue: {percentiles(largest_errors)}")
    print(f"relative error of the source eigenvalues: {percentiles(signal_errors)}")
    print(f"relative error of the smallest eigenvalue: {percentiles(smallest_errors)}")
    print(f"signal subspace angle, degrees: {percentiles(angles)}")
    print(f"the same where the weakest source is 10 dB above the noise ({len(separated_angles)} matrices): "
          f"{percentiles(separated_angles)}")
    print(f"principal eigenvector angle, degrees: {percentiles(first_angles)}")
    print(f"block shift, matrices per shift: {histogram}")
    print(f"bits left in the smallest eigenvalue after the shift: {percentiles(noise_bits)}, "
          f"{below_floor} of {count} below EIG_FLOOR")
    print(f"model order equal to the number of sources: {order_true} of {count}")
    print(f"model order equal to double-precision MDL with the same floor: {order_float} of {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
