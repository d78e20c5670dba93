"""Phase normalization of the tridiagonal matrix."""

import sys

import numpy as np

from model.fixed import round_shift, saturate
from model.rsqrt import rsqrt

N = 16
PHASE_FRACTION = 16
VECTOR_FRACTION = 14
VALUE_FRACTION = 2
PHASE_BITS = 18
VALUE_BITS = 18
VECTOR_BITS = 16
ONE = 1 << PHASE_FRACTION

# Schedule of the unit, in cycles after the start pulse. Period k works out the phase of e[k]
# and scales column k with the phase of the period before, two products an element.
FIRST_PERIOD = 15
PERIOD = 42
LAST_PRODUCT_SLOT = 39
MULTIPLY_LATENCY = 3
CYCLES = 1 + FIRST_PERIOD + (N - 2) * PERIOD + LAST_PRODUCT_SLOT + MULTIPLY_LATENCY + 1


def complex_product(x, y, shift, bits):
    """Complex product rounded by shift bits and saturated, as the multiplier does."""
    real = x[0] * y[0] - x[1] * y[1]
    imaginary = x[0] * y[1] + x[1] * y[0]
    return (saturate(round_shift(real, shift), bits),
            saturate(round_shift(imaginary, shift), bits))


def phase_of(element):
    """Magnitude with 2 fraction bits and unit phase with 16 fraction bits."""
    real, imaginary = element
    square = real * real + imaginary * imaginary
    mantissa, exponent, zero = rsqrt(square)

    # scale e by the reciprocal square root
    if zero:
        phase = (ONE, 0)
    else:
        phase = complex_product((real, imaginary), (mantissa, 0), 21 - exponent, PHASE_BITS)

    # project e on its phase
    magnitude = complex_product((real, imaginary), (phase[1], phase[0]), 14, VALUE_BITS)[1]
    return magnitude, phase


def normalize(d, e, q):
    """Real tridiagonal matrix and V = Q D for the QR core."""
    if len(d) != N or len(e) != N - 1:
        raise ValueError("need 16 diagonal and 15 off-diagonal elements")

    # diagonal and off-diagonal
    d_out = [value * (1 << VALUE_FRACTION) for value in d]
    e_out = []
    phases = [(ONE, 0)]
    for k in range(N - 1):
        magnitude, phase = phase_of(e[k])
        e_out.append(magnitude)

        # accumulate the column phase
        phases.append(complex_product(phases[k], phase, PHASE_FRACTION, PHASE_BITS))

    # scale every column by its phase
    vectors = [[None] * N for _ in range(N)]
    for column in range(N):
        for row in range(N):
            vectors[row][column] = complex_product(q[row][column], phases[column],
                                                   PHASE_FRACTION, VECTOR_BITS)
    return {"d": d_out, "e": e_out, "vectors": vectors, "phases": phases, "cycles": CYCLES}


def householder_tridiagonal(matrix):
    """Float reduction A = Q T Q^H with T(k+1, k) complex, as a check of the phase direction."""
    size = matrix.shape[0]
    work = matrix.astype(complex).copy()
    basis = np.eye(size, dtype=complex)
    for k in range(size - 2):
        column = work[k + 1:, k]
        norm = np.linalg.norm(column)
        if norm == 0.0:
            continue
        alpha = -np.exp(1j * np.angle(column[0])) * norm
        vector = column.copy()
        vector[0] -= alpha
        vector /= np.linalg.norm(vector)
        reflector = np.eye(size, dtype=complex)
        reflector[k + 1:, k + 1:] -= 2.0 * np.outer(vector, vector.conj())
        work = reflector @ work @ reflector
        basis = basis @ reflector
    return basis, work


def quantize_case(rng, scale):
    """Random Hermitian matrix reduced in float, then quantized to the unit's inputs."""
    raw = rng.normal(size=(N, N)) + 1j * rng.normal(size=(N, N))
    matrix = (raw + raw.conj().T) * scale
    basis, tridiagonal = householder_tridiagonal(matrix)
    d = [int(round(tridiagonal[k, k].real)) for k in range(N)]
    e = [(int(round(tridiagonal[k + 1, k].real)), int(round(tridiagonal[k + 1, k].imag)))
         for k in range(N - 1)]
    q = [[(int(round(basis[row, column].real * (1 << VECTOR_FRACTION))),
           int(round(basis[row, column].imag * (1 << VECTOR_FRACTION))))
          for column in range(N)] for row in range(N)]
    return matrix, d, e, q


def to_complex(pairs, fraction):
    return np.array([[complex(real, imaginary) for real, imaginary in row] for row in pairs]) / (1 << fraction)


def self_check(cases=200, seed=1):
    """Compare the fixed-point unit with float arithmetic on random matrices."""
    rng = np.random.default_rng(seed)
    worst_magnitude = 0.0
    worst_vector = 0.0
    worst_imaginary = 0.0
    for case in range(cases):
        scale = 10.0 ** rng.uniform(0.5, 3.0)
        matrix, d, e, q = quantize_case(rng, scale)
        result = normalize(d, e, q)

        # magnitudes against float
        for k in range(N - 1):
            exact = abs(complex(*e[k]))
            worst_magnitude = max(worst_magnitude, abs(result["e"][k] / 4.0 - exact))

        # vectors against Q times the float phases
        phases = [1.0 + 0.0j]
        for k in range(N - 1):
            element = complex(*e[k])
            phases.append(phases[k] * (element / abs(element) if element != 0 else 1.0))
        expected = to_complex(q, VECTOR_FRACTION) @ np.diag(phases)
        vectors = to_complex(result["vectors"], VECTOR_FRACTION)
        worst_vector = max(worst_vector, np.max(np.abs(vectors - expected)) * (1 << VECTOR_FRACTION))

        # check V^H A V against the float phases
        reduced = vectors.conj().T @ matrix @ vectors
        baseline = expected.conj().T @ matrix @ expected
        for k in range(N - 1):
            off_diagonal = reduced[k + 1, k]
            excess = abs(off_diagonal.imag) - abs(baseline[k + 1, k].imag)
            worst_imaginary = max(worst_imaginary, excess)
            if off_diagonal.real < -1.0 or excess > 1.0:
                raise AssertionError(f"case {case}: off-diagonal {k} is {off_diagonal}")

    # zero off-diagonal elements give a phase of one
    d = list(range(N))
    zero = normalize(d, [(0, 0)] * (N - 1), [[(1 << VECTOR_FRACTION, 0)] * N] * N)
    if any(value != 0 for value in zero["e"]) or any(phase != (ONE, 0) for phase in zero["phases"]):
        raise AssertionError("zero off-diagonal does not give a phase of one")

    print(f"phase: {cases} cases, worst |e| error {worst_magnitude:.3f}, "
          f"worst vector error {worst_vector:.2f} LSB, "
          f"worst imaginary off-diagonal above float {worst_imaginary:.3f}")
    return worst_magnitude, worst_vector, worst_imaginary


if __name__ == "__main__":
    self_check(int(sys.argv[1]) if len(sys.argv) > 1 else 200)
