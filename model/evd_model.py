"""Whole-matrix model of Erzurum-EVD."""

import sys

import numpy as np

from model import householder, order, phase, qr, receiver, result

N = 16
BEATS = 137
DEFAULT_SNAPSHOTS = order.DEFAULT_SNAPSHOTS
DEFAULT_FLOOR = order.DEFAULT_FLOOR


def as_pairs(matrix):
    """Matrix as rows of (real, imaginary) integer pairs, from pairs or complex values."""
    rows = []
    for row in matrix:
        rows.append([(int(element[0]), int(element[1])) if isinstance(element, tuple)
                     else (int(np.real(element)), int(np.imag(element))) for element in row])
    return rows


def run_matrix(matrix, exponent, snapshots=DEFAULT_SNAPSHOTS, floor=DEFAULT_FLOOR, lanes=2):
    """Return the result stream, eigenvalues, order and cycle counts of one matrix.

    The sequence number of the header beat is left at 0.
    """
    # receive and shift
    matrix = as_pairs(matrix)
    shift = receiver.block_shift(matrix)

    # reduce, normalize, diagonalize
    reduced = householder.reduce(matrix, shift, lanes)
    normalized = phase.normalize(reduced["d"], reduced["e"], reduced["q"])
    diagonal = qr.diagonalize(normalized["d"], normalized["e"], normalized["vectors"])

    # sort and estimate the order
    eigenvalues = list(diagonal["eigenvalues"])
    permutation = list(order.sort(eigenvalues))
    ordered = [eigenvalues[index] for index in permutation]
    model_order = order.model_order(ordered, max(snapshots, 1), floor)

    # assemble the result
    header_exponent = exponent + shift
    stream = result.beats(0, model_order, header_exponent, diagonal["cap_reached"], eigenvalues, permutation,
                          diagonal["vectors"])
    if len(stream) != BEATS:
        raise ValueError(f"result has {len(stream)} beats, expected {BEATS}")

    cycles = {
        "householder": reduced["cycles"],
        "phase": normalized["cycles"],
        "qr": diagonal["cycles"],
    }
    cycles["total"] = sum(cycles.values())
    return {
        "beats": [(int(data), bool(first), bool(last)) for data, first, last in stream],
        "eigenvalues": ordered,
        "permutation": permutation,
        "order": model_order,
        "shift": shift,
        "exponent": header_exponent,
        "cap_reached": bool(diagonal["cap_reached"]),
        "rotation_count": diagonal["rotation_count"],
        "worst_rotation_interval": diagonal["worst_rotation_interval"],
        "worst_sweep_gap": diagonal["worst_sweep_gap"],
        "rotations": diagonal["rotations"],
        "vectors": diagonal["vectors"],
        "cycles": cycles,
    }


def main():
    # build a two-source covariance matrix
    generator = np.random.default_rng(1)
    angles = np.radians([-20.0, 35.0])
    steering = np.exp(1j * np.pi * np.outer(np.arange(N), np.sin(angles)))
    signals = (generator.normal(size=(2, 256)) + 1j * generator.normal(size=(2, 256))) * np.sqrt([[50.0], [10.0]])
    noise = generator.normal(size=(N, 256)) + 1j * generator.normal(size=(N, 256))
    snapshots = steering @ signals + noise
    covariance = snapshots @ snapshots.conj().T / 256
    scale = 20000 / np.max(np.abs(covariance))
    matrix = np.round(covariance.real * scale) + 1j * np.round(covariance.imag * scale)

    # run it and compare with double precision
    print("running one two-source matrix")
    outcome = run_matrix(matrix, 0)
    reference = np.sort(np.linalg.eigvalsh(np.tril(matrix) + np.tril(matrix, -1).conj().T))[::-1]
    model_values = np.array(outcome["eigenvalues"], dtype=float) * 2.0 ** (outcome["shift"] - 2)
    for index in range(N):
        print(f"{index:2d} {model_values[index]:14.2f} {reference[index]:14.2f}")
    print(f"shift {outcome['shift']}  order {outcome['order']}  cycles {outcome['cycles']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
