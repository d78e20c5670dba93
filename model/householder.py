"""Householder reduction to tridiagonal form, as the engine computes it."""

import math
import sys

import numpy

from model.fixed import round_shift, saturate, wrap
from model.rsqrt import rsqrt

N = 16
REFLECTORS = N - 2
ONE_Q = 1 << 14
ONE_U = 1 << 16
OPERAND_BITS = 18
ELEMENT_BITS = 16
ACCUMULATOR_BITS = 40
Y_BITS = 36

# Self-check limits, in element LSBs and in units of 1.0 for Q
ELEMENT_LIMIT = 8.0
UNITARY_LIMIT = 1e-3

# Schedule constants, in cycles of the engine's sequencer
COLUMN_READS = 16
SETUP_LATENCY = 26
FIRST_SQUARES = 24
P_DRAIN = 4
K_DRAIN = 6
W_DRAIN = 5
NORM_LATENCY = 14
WRITE_LATENCY = 9


def multiply(a, b):
    """Complex product of two (re, im) pairs."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(a):
    return (a[0], -a[1])


def round_pair(value, shift, bits):
    return (saturate(round_shift(value[0], shift), bits), saturate(round_shift(value[1], shift), bits))


def wrap_pair(value, bits):
    return (wrap(value[0], bits), wrap(value[1], bits))


def groups(count, lanes):
    """Number of lane groups needed for count items."""
    return (count + lanes - 1) // lanes


def triangle_steps(m, lanes):
    """Steps of a symmetric column pass over an m x m lower triangle."""
    return sum(m - group * lanes for group in range(groups(m, lanes)))


def normalised_top(value, exponent):
    """Top 18 bits of the value after the rsqrt unit's even shift."""
    return (value << (2 * exponent)) >> 22


def setup(norm_square, column):
    """Reflector vector u (Q16) and off-diagonal e from the column below the diagonal."""
    m = len(column)
    x0 = column[0]
    x0_square = x0[0] * x0[0] + x0[1] * x0[1]
    norm_mantissa, norm_exponent, norm_zero = rsqrt(norm_square)
    head_mantissa, head_exponent, head_zero = rsqrt(x0_square)
    if norm_zero:
        return [(0, 0)] * m, (0, 0)

    # norm with two fraction bits, |x0| as a mantissa of 2^(3 - head_exponent)
    norm = min(round_shift(normalised_top(norm_square, norm_exponent) * norm_mantissa, norm_exponent + 13),
               (1 << OPERAND_BITS) - 1)
    if head_zero:
        head = 0
        phase = (ONE_U, 0)
    else:
        head = round_shift(normalised_top(x0_square, head_exponent) * head_mantissa, 18)
        phase = (round_shift(x0[0] * head_mantissa, 21 - head_exponent),
                 round_shift(x0[1] * head_mantissa, 21 - head_exponent))

    # off-diagonal element
    off_diagonal = (saturate(round_shift(-phase[0] * norm, 18), ELEMENT_BITS),
                    saturate(round_shift(-phase[1] * norm, 18), ELEMENT_BITS))

    # ratio |x0| / norm and the scale 1 / sqrt(2 (1 + ratio))
    ratio = min(round_shift(head * norm_mantissa, 18 + head_exponent - norm_exponent), ONE_U)
    sum_ratio = ONE_U + ratio
    scale_mantissa, scale_exponent, _ = rsqrt(2 * sum_ratio)
    column_scale = round_shift(norm_mantissa * scale_mantissa, 19)
    head_scale = round_shift(sum_ratio * scale_mantissa, 29 - scale_exponent)

    # reflector vector
    vector = [round_pair((phase[0] * head_scale, phase[1] * head_scale), 16, OPERAND_BITS)]
    vector_shift = 31 - norm_exponent - scale_exponent
    for x in column[1:]:
        vector.append(round_pair((x[0] * column_scale, x[1] * column_scale), vector_shift, OPERAND_BITS))
    return vector, off_diagonal


def shifted_matrix(matrix, shift):
    """Lower triangle after the block shift, with a real diagonal."""
    lower = [[None] * N for _ in range(N)]
    for i in range(N):
        for j in range(i + 1):
            real, imaginary = matrix[i][j]
            real = round_shift(real, shift)
            imaginary = 0 if i == j else round_shift(imaginary, shift)
            lower[i][j] = (real, imaginary)
    return lower


def reflect(lower, q, k):
    """Apply reflector k to the lower triangle and to Q. Return u and e[k]."""
    base = k + 1
    column = [lower[i][k] for i in range(base, N)]
    norm_square = sum(x[0] * x[0] + x[1] * x[1] for x in column)
    vector, off_diagonal = setup(norm_square, column)
    u = {base + t: vector[t] for t in range(len(vector))}
    rows = range(base, N)

    # p = A u over the trailing triangle
    y = {i: (0, 0) for i in rows}
    for j in rows:
        for i in range(j, N):
            a = lower[i][j]
            term = multiply(conjugate(a), u[i])
            y[j] = (y[j][0] + term[0], y[j][1] + term[1])
            if i != j:
                term = multiply(a, u[j])
                y[i] = (y[i][0] + term[0], y[i][1] + term[1])
    p = {i: round_pair(wrap_pair(y[i], Y_BITS), 14, OPERAND_BITS) for i in rows}

    # K = u^H p and w = p - K u
    total = sum(multiply(p[i], conjugate(u[i]))[0] for i in rows)
    coupling = saturate(round_shift(wrap(total, ACCUMULATOR_BITS), 16), OPERAND_BITS)
    w = {}
    for i in rows:
        value = ((p[i][0] << 16) - coupling * u[i][0], (p[i][1] << 16) - coupling * u[i][1])
        w[i] = round_pair(wrap_pair(value, ACCUMULATOR_BITS), 16, OPERAND_BITS)

    # rank-two update of the lower triangle
    for j in rows:
        for i in range(j, N):
            a = lower[i][j]
            first = multiply(u[i], conjugate(w[j]))
            second = multiply(w[i], conjugate(u[j]))
            value = ((a[0] << 17) - first[0] - second[0], (a[1] << 17) - first[1] - second[1])
            real, imaginary = round_pair(wrap_pair(value, ACCUMULATOR_BITS), 17, ELEMENT_BITS)
            lower[i][j] = (real, 0 if i == j else imaginary)

    # accumulate into Q, rows 1 to 15
    for r in range(1, N):
        total = (0, 0)
        for j in rows:
            term = multiply(q[r][j], u[j])
            total = (total[0] + term[0], total[1] + term[1])
        z = round_pair(wrap_pair(total, ACCUMULATOR_BITS), 14, OPERAND_BITS)
        for j in rows:
            term = multiply(z, conjugate(u[j]))
            value = ((q[r][j][0] << 17) - term[0], (q[r][j][1] << 17) - term[1])
            q[r][j] = round_pair(wrap_pair(value, ACCUMULATOR_BITS), 17, ELEMENT_BITS)
    return u, off_diagonal


def cycles(lanes):
    """Cycles from start to done of the engine with the given lane count."""
    last_issue = COLUMN_READS
    setup_start = COLUMN_READS + FIRST_SQUARES
    ready = setup_start + SETUP_LATENCY + 2 * (N - 1)
    q_groups = groups(N - 1, lanes)
    for k in range(REFLECTORS):
        m = N - 1 - k
        triangle = 2 * triangle_steps(m, lanes)
        vector_cycles = groups(m, lanes)
        p_start = max(last_issue, ready) + 1
        k_start = p_start + triangle + P_DRAIN
        w_start = k_start + vector_cycles + K_DRAIN
        u_start = w_start + vector_cycles + W_DRAIN
        if k < REFLECTORS - 1:
            setup_start = u_start + 2 * m + NORM_LATENCY
            ready = setup_start + SETUP_LATENCY + 2 * (m - 1)
        qa_start = u_start + triangle
        qb_start = qa_start + q_groups * m
        last_issue = qb_start + q_groups * m - 1
    return last_issue + WRITE_LATENCY


def reduce(matrix, shift, lanes=2):
    """Reduce a received matrix. Return d, e, q, cycles and the reflectors."""
    lower = shifted_matrix(matrix, shift)
    q = [[(ONE_Q if r == c else 0, 0) for c in range(N)] for r in range(N)]
    d = [0] * N
    e = [(0, 0)] * (N - 1)
    vectors = []
    for k in range(REFLECTORS):
        d[k] = lower[k][k][0]
        u, e[k] = reflect(lower, q, k)
        vectors.append(u)
    d[N - 2] = lower[N - 2][N - 2][0]
    d[N - 1] = lower[N - 1][N - 1][0]
    e[N - 2] = lower[N - 1][N - 2]
    return {"d": d, "e": e, "q": q, "cycles": cycles(lanes), "vectors": vectors}


def float_reduction(a):
    """Same reflector sequence in floating point."""
    a = a.astype(complex).copy()
    q = numpy.eye(N, dtype=complex)
    for k in range(REFLECTORS):
        x = a[k + 1:, k].copy()
        norm = numpy.linalg.norm(x)
        if norm == 0.0:
            continue
        phase = x[0] / abs(x[0]) if x[0] != 0 else 1.0
        v = x.copy()
        v[0] += phase * norm
        u = numpy.zeros(N, dtype=complex)
        u[k + 1:] = v / numpy.linalg.norm(v)
        h = numpy.eye(N) - 2.0 * numpy.outer(u, u.conj())
        a = h @ a @ h
        q = q @ h
    return a, q


def to_complex(pairs, scale=1.0):
    return numpy.array([[complex(re, im) / scale for re, im in row] for row in pairs])


def hermitian(lower):
    """Full Hermitian matrix from a lower triangle of pairs."""
    a = numpy.zeros((N, N), dtype=complex)
    for i in range(N):
        for j in range(i + 1):
            a[i, j] = complex(*lower[i][j])
            a[j, i] = a[i, j].conjugate()
    return a


def to_pairs(a):
    return [[(int(round(a[i, j].real)), int(round(a[i, j].imag))) for j in range(N)] for i in range(N)]


def test_matrices(seed=1):
    """Named matrices of the kinds the testbench runs."""
    generator = numpy.random.default_rng(seed)
    cases = {}
    noise = generator.normal(size=(N, 64)) + 1j * generator.normal(size=(N, 64))
    cases["random"] = noise @ noise.conj().T * 60.0
    cases["zero"] = numpy.zeros((N, N))
    cases["identity"] = numpy.eye(N) * 1000.0
    cases["diagonal"] = numpy.diag(generator.integers(-2000, 2000, N)).astype(complex)
    cases["full_scale_diagonal"] = numpy.diag([32767.0] * 8 + [-32768.0] * 8)
    steering = numpy.exp(1j * math.pi * 0.37 * numpy.arange(N))
    cases["full_scale_rank_one"] = numpy.outer(steering, steering.conj()) * 23170.0
    source = numpy.outer(steering, steering.conj()) * 4000.0
    cases["single_source_noise"] = source + noise @ noise.conj().T * 2.0
    cases["single_source"] = numpy.outer(steering, steering.conj()) * 1500.0
    return {name: to_pairs(value) for name, value in cases.items()}


def check(matrix, lanes=2):
    """Errors of the fixed-point reduction against the float one."""
    from model.receiver import block_shift
    shift = block_shift(matrix)
    result = reduce(matrix, shift, lanes)
    a = hermitian(shifted_matrix(matrix, shift))
    float_t, float_q = float_reduction(a)
    q = to_complex(result["q"], ONE_Q)
    t = q.conj().T @ a @ q
    scale = 1.0
    band = numpy.abs(numpy.subtract.outer(numpy.arange(N), numpy.arange(N))) > 1
    d = numpy.array(result["d"], dtype=float)
    e = numpy.array([complex(*value) for value in result["e"]])
    tridiagonal = numpy.diag(d).astype(complex) + numpy.diag(e, -1) + numpy.diag(e.conj(), 1)
    eigenvalues = numpy.linalg.eigvalsh(tridiagonal)
    return {
        "eigen_error": numpy.abs(eigenvalues - numpy.linalg.eigvalsh(a)).max() / scale,
        "shift": shift,
        "cycles": result["cycles"],
        "d_error": numpy.abs(d - numpy.diag(float_t).real).max() / scale,
        "e_error": numpy.abs(e - numpy.diag(float_t, -1)).max() / scale,
        "q_error": numpy.abs(q - float_q).max(),
        "off_band": numpy.abs(t[band]).max() / scale,
        "unitary": numpy.abs(q.conj().T @ q - numpy.eye(N)).max(),
    }


def main():
    for lanes in (1, 2, 3):
        print(f"lanes {lanes}: {cycles(lanes)} cycles")
    failures = 0
    for name, matrix in test_matrices().items():
        errors = check(matrix)
        line = " ".join(f"{key} {value:.3g}" if isinstance(value, float) else f"{key} {value}"
                        for key, value in errors.items())
        print(f"{name:22s} {line}")
        if errors["eigen_error"] > ELEMENT_LIMIT or errors["off_band"] > ELEMENT_LIMIT or errors["unitary"] > UNITARY_LIMIT:
            failures += 1
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
