"""Implicit-shift QR on the real tridiagonal matrix, as the QR core does it.

Every rounding, width and threshold below is the one in rtl/qr_core.sv, and
cycles() counts the core's cycles from start to done.
"""

import numpy as np

from model.fixed import round_shift, saturate
from model.rsqrt import rsqrt

N = 16
VALUE_BITS = 18
VECTOR_BITS = 16
VECTOR_FRACTION = 14
ROTATION_FRACTION = 16
ONE = 1 << ROTATION_FRACTION

# deflation and cap
DEFLATION_THRESHOLD = 2
ROTATION_CAP = 512
CHASE_CAP = 96

# schedule of the core, in cycles
STEP_CYCLES = 8
ISSUE_PHASE = 7
SCAN_TO_FIRST_STEP = 13
LAST_STEP_TO_SCAN = 11
ROTATION_DRAIN = 17

# identity scale handed on by the zero rule, so that mantissa * 2^(exponent - 37) = 1
UNIT_MANTISSA = 1 << 17
UNIT_EXPONENT = 20


def check_width(value, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low or value > high:
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")
    return value


def leading_sign_shift(value, bits):
    """Redundant sign bits of a signed value of the given width."""
    magnitude = value if value >= 0 else ~value
    return bits - 1 - magnitude.bit_length()


def normalize(first, second, bits):
    """Shift a signed pair of the given width to 18 bits, keeping their ratio.

    Returns the pair and the left shift n (negative for a right shift). The
    larger magnitude lands in [2^16, 2^17). A right shift truncates, and -2^17
    becomes -2^17 + 1 so that no square reaches 2^34.
    """
    check_width(first, bits, "normalize operand")
    check_width(second, bits, "normalize operand")
    shift = min(leading_sign_shift(first, bits), leading_sign_shift(second, bits))
    if first == 0 and second == 0:
        return 0, 0, 0
    left = shift - (bits - VALUE_BITS)
    results = []
    for value in (first, second):
        scaled = value << left if left >= 0 else value >> (-left)
        if scaled == -(1 << 17):
            scaled += 1
        results.append(check_width(scaled, VALUE_BITS, "normalized"))
    return results[0], results[1], left


def squares(x, z):
    """First two cycles of a step: r^2 and the truncated square terms."""
    r2 = x * x + z * z
    xx = (x * x) >> 15
    zz = (z * z) >> 15
    xz = (x * z) >> 15
    return r2, xx, zz, xz, xx - zz


def root(r2, mantissa, exponent):
    """sqrt(r2) from the reciprocal square root, 18-bit unsigned."""
    return round_shift((r2 >> 17) * mantissa, 20 - exponent)


def to_true(value, mantissa, exponent, shift):
    """Undo a normalization shift and the scale carried from the previous step."""
    product = value * mantissa
    return saturate(round_shift(product, 37 + shift - exponent), VALUE_BITS)


def wilkinson_shift(d, e, q):
    """mu = d[q] + delta - sign(delta) sqrt(delta^2 + e^2), with delta = (d[q-1] - d[q]) / 2."""
    a = d[q - 1] - d[q]
    b = 2 * e[q - 1]
    x, z, shift = normalize(a, b, 19)
    r2, _, _, _, _ = squares(x, z)
    mantissa, exponent, _ = rsqrt(r2)
    radius = root(r2, mantissa, exponent)
    twice_root = round_shift(radius, shift - 1)
    offset = 2 * a - twice_root if a >= 0 else 2 * a + twice_root
    return d[q] + round_shift(offset, 2)


class Chase:
    """State of one bulge chase and the values that the core keeps between steps."""

    def __init__(self, d, e, rotations):
        self.d = d
        self.e = e
        self.rotations = rotations
        self.zero_steps = 0

    def run(self, p, q, mu):
        d = self.d
        e = self.e
        x, z, shift = normalize(d[p] - mu, e[p], 21)
        previous_mantissa = UNIT_MANTISSA
        previous_exponent = UNIT_EXPONENT
        previous_shift = shift
        for k in range(p, q):
            e_next = e[k + 1] if k + 1 < q else 0
            r2, xx, zz, xz, diff = squares(x, z)
            delta = d[k + 1] - d[k]
            mantissa, exponent, zero = rsqrt(r2)

            # previous off-diagonal takes r
            if k > p:
                radius = root(r2, mantissa, exponent)
                e[k - 1] = to_true(radius, previous_mantissa, previous_exponent, previous_shift)

            if zero:
                self.zero_steps += 1
                cosine, sine = ONE, 0
                self.rotations.append((k, cosine, sine))
                aligned_x, aligned_z = e[k], 0
                mantissa, exponent = UNIT_MANTISSA, UNIT_EXPONENT
            else:
                # window products beside the reciprocal square root
                off_product = (xz * delta + diff * e[k]) >> 14
                diagonal_product = (zz * delta + 2 * xz * e[k]) >> 14
                check_width(off_product, 25, "off-diagonal product")
                check_width(diagonal_product, 26, "diagonal product")

                # scale by 1/r and 1/r^2
                cosine = round_shift(x * mantissa, 21 - exponent)
                sine = round_shift(z * mantissa, 21 - exponent)
                self.rotations.append((k, cosine, sine))
                scaled_off = (off_product * mantissa) >> 18
                scaled_diagonal = round_shift(diagonal_product * mantissa, 20)
                check_width(scaled_off, 26, "scaled off-diagonal")
                check_width(scaled_diagonal, 23, "scaled diagonal")
                change = round_shift(scaled_diagonal * mantissa, 25 - 2 * exponent)
                check_width(change, 20, "diagonal change")
                if k + 1 < q:
                    e[k + 1] = saturate(round_shift(cosine * e_next, ROTATION_FRACTION), VALUE_BITS)
                d[k] = saturate(d[k] + change, VALUE_BITS)
                d[k + 1] = saturate(d[k + 1] - change, VALUE_BITS)
                aligned_x = scaled_off << (10 + exponent)
                aligned_z = z * e_next

            x, z, shift_next = normalize(aligned_x, aligned_z, 40)
            previous_mantissa = mantissa
            previous_exponent = exponent
            previous_shift = shift_next

        # last off-diagonal from the final bulge pair
        e[q - 1] = to_true(x, previous_mantissa, previous_exponent, previous_shift)


def deflate(e):
    """Zero every small off-diagonal and return the bottom active block (p, q), or None."""
    for k in range(N - 1):
        if abs(e[k]) <= DEFLATION_THRESHOLD:
            e[k] = 0
    top = None
    for k in range(N - 1):
        if e[k] != 0:
            top = k
    if top is None:
        return None
    p = top
    while p > 0 and e[p - 1] != 0:
        p -= 1
    return p, top + 1


def rotate_vectors(vectors, column, cosine, sine):
    """Apply one rotation to columns column and column + 1, as the rotation pipeline does."""
    for row in range(N):
        left = vectors[row][column]
        right = vectors[row][column + 1]
        new_left = []
        new_right = []
        for part in range(2):
            new_left.append(saturate(round_shift(cosine * left[part] + sine * right[part], ROTATION_FRACTION), VECTOR_BITS))
            new_right.append(saturate(round_shift(cosine * right[part] - sine * left[part], ROTATION_FRACTION), VECTOR_BITS))
        vectors[row][column] = tuple(new_left)
        vectors[row][column + 1] = tuple(new_right)


def diagonalize(d, e, vectors):
    """Run the QR phase on d[16], e[15] and V (16 x 16 of (re, im))."""
    d = [check_width(int(value), VALUE_BITS, "d") for value in d]
    e = [check_width(int(value), VALUE_BITS, "e") for value in e]
    vectors = [[tuple(int(part) for part in vectors[row][column]) for column in range(N)] for row in range(N)]
    rotations = []
    chase = Chase(d, e, rotations)
    chase_lengths = []
    cap_reached = False
    while True:
        block = deflate(e)
        if block is None:
            break
        if len(rotations) >= ROTATION_CAP or len(chase_lengths) >= CHASE_CAP:
            cap_reached = True
            break
        p, q = block
        mu = wilkinson_shift(d, e, q)
        chase.run(p, q, mu)
        chase_lengths.append(q - p)

    for column, cosine, sine in rotations:
        rotate_vectors(vectors, column, cosine, sine)

    worst_interval = STEP_CYCLES if any(length > 1 for length in chase_lengths) else 0
    return {
        "eigenvalues": d,
        "vectors": vectors,
        "cap_reached": cap_reached,
        "rotations": rotations,
        "rotation_count": len(rotations),
        "worst_rotation_interval": worst_interval,
        "worst_sweep_gap": sweep_gap() if len(chase_lengths) > 1 else 0,
        "cycles": cycles(chase_lengths),
        "chase_lengths": chase_lengths,
        "zero_steps": chase.zero_steps,
    }


def sweep_gap():
    """Cycles from the last rotation of a chase to the first of the next."""
    return LAST_STEP_TO_SCAN + SCAN_TO_FIRST_STEP


def cycles(chase_lengths):
    """Cycles from start to done: one scan after start, each chase, the last scan and the drain."""
    scan = 1
    last_issue = None
    for length in chase_lengths:
        first_step = scan + SCAN_TO_FIRST_STEP
        last_step = first_step + STEP_CYCLES * (length - 1)
        last_issue = last_step + ISSUE_PHASE
        scan = last_step + LAST_STEP_TO_SCAN
    done = scan + 2
    if last_issue is not None:
        done = max(done, last_issue + ROTATION_DRAIN)
    return done


def worst_case_cycles():
    """Cycle count at the cap: every check passes just below it and the last chase is as long as can be."""
    rotations = ROTATION_CAP - 1 + (N - 1)
    lengths = [1] * (CHASE_CAP - 1)
    lengths.append(rotations - len(lengths))
    return cycles(lengths)


def tridiagonal_case(generator, scale=None):
    """d, e and V from a random Hermitian matrix, reduced and quantized in floating point."""
    matrix = generator.standard_normal((N, N)) + 1j * generator.standard_normal((N, N))
    matrix = matrix @ matrix.conj().T
    vectors = np.eye(N, dtype=complex)
    work = matrix.copy()
    for k in range(N - 2):
        column = work[k + 1:, k].copy()
        norm = np.linalg.norm(column)
        if norm == 0.0:
            continue
        phase = column[0] / abs(column[0]) if column[0] != 0 else 1.0
        column[0] += phase * norm
        column /= np.linalg.norm(column)
        reflector = np.eye(N, dtype=complex)
        reflector[k + 1:, k + 1:] -= 2.0 * np.outer(column, column.conj())
        work = reflector @ work @ reflector
        vectors = vectors @ reflector
    diagonal = np.real(np.diag(work))
    off = np.diag(work, -1)
    phases = np.ones(N, dtype=complex)
    for k in range(N - 1):
        if off[k] != 0:
            phases[k + 1] = phases[k] * off[k] / abs(off[k])
    vectors = vectors @ np.diag(phases)
    off = np.abs(off)
    if scale is None:
        scale = generator.uniform(0.05, 0.9)
    factor = scale * (1 << 17) / np.max(np.abs(np.linalg.eigvalsh(matrix)))
    d = [int(round(value * factor)) for value in diagonal]
    e = [int(round(value * factor)) for value in off]
    v = [[(int(round(vectors[r, c].real * (1 << VECTOR_FRACTION))), int(round(vectors[r, c].imag * (1 << VECTOR_FRACTION))))
          for c in range(N)] for r in range(N)]
    v = [[tuple(saturate(part, VECTOR_BITS) for part in word) for word in row] for row in v]
    return d, e, v


def identity_vectors():
    return [[((1 << VECTOR_FRACTION) if r == c else 0, 0) for c in range(N)] for r in range(N)]


def directed_cases():
    """Named inputs: the zero bulge, a 2 x 2 block, zero, identity, diagonal and repeated eigenvalues."""
    cases = {}
    d = [0] * N
    e = [0] * N
    d = [100 * k for k in range(N)]
    e = [0] * (N - 1)
    d[5:8] = [16000 * 4, 20 * 4, 20 * 4]
    e[5:7] = [10 * 4, 10 * 4]
    cases["zero_bulge"] = (d, e)
    d = [1000 * k for k in range(N)]
    e = [0] * (N - 1)
    d[14:16] = [30000, -20000]
    e[14] = 50000
    cases["block_2x2"] = (d, e)
    cases["zero"] = ([0] * N, [0] * (N - 1))
    cases["identity"] = ([4] * N, [0] * (N - 1))
    cases["diagonal"] = ([(k * 7919) % 60000 - 30000 for k in range(N)], [0] * (N - 1))
    cases["repeated"] = ([20000] * N, [0, 300, 0, 0, 5000, 5000, 0, 0, 0, 1, 0, 0, 20, 0, 0])
    cases["full_scale"] = ([65535] * N, [32767] * (N - 1))
    return cases


def self_check(result, d, e):
    """Largest off-diagonal of V^T T V, relative to the spectral radius, with V started at identity."""
    tridiagonal = np.diag(np.array(d, dtype=float)) + np.diag(np.array(e, dtype=float), 1) + np.diag(np.array(e, dtype=float), -1)
    vectors = np.array([[complex(*word) for word in row] for row in result["vectors"]]) / (1 << VECTOR_FRACTION)
    product = vectors.conj().T @ tridiagonal @ vectors
    radius = max(1.0, np.max(np.abs(np.linalg.eigvalsh(tridiagonal))))
    off = np.max(np.abs(product - np.diag(np.diag(product))))
    diagonal_error = np.max(np.abs(np.real(np.diag(product)) - np.array(result["eigenvalues"])))
    exact = np.sort(np.linalg.eigvalsh(tridiagonal))
    eigen_error = np.max(np.abs(np.sort(result["eigenvalues"]) - exact))
    return off / radius, diagonal_error / radius, eigen_error


def main():
    generator = np.random.default_rng(7)
    print(f"worst-case cycles at the cap: {worst_case_cycles()}")
    worst = {"off": 0.0, "diagonal": 0.0, "eigen": 0.0, "cycles": 0, "rotations": 0, "chases": 0}
    names = list(directed_cases().items())
    for index in range(200):
        names.append((f"random_{index}", tridiagonal_case(generator)[:2]))
    failures = 0
    for name, (d, e) in names:
        result = diagonalize(d, e, identity_vectors())
        off, diagonal, eigen = self_check(result, d, e)
        worst["off"] = max(worst["off"], off)
        worst["diagonal"] = max(worst["diagonal"], diagonal)
        worst["eigen"] = max(worst["eigen"], eigen)
        worst["cycles"] = max(worst["cycles"], result["cycles"])
        worst["rotations"] = max(worst["rotations"], result["rotation_count"])
        worst["chases"] = max(worst["chases"], len(result["chase_lengths"]))
        if off > 1e-3 or result["cap_reached"]:
            failures += 1
            print(f"{name}: off-diagonal {off:.2e}, cap {result['cap_reached']}")
        if not name.startswith("random") or index < 3:
            print(f"{name}: {result['rotation_count']} rotations in {len(result['chase_lengths'])} chases, "
                  f"{result['cycles']} cycles, off-diagonal {off:.2e}, eigenvalue error {eigen:.2f} LSB")
    print(f"worst over {len(names)} cases: off-diagonal {worst['off']:.2e}, diagonal {worst['diagonal']:.2e} of the radius, "
          f"eigenvalue error {worst['eigen']:.2f} LSB, {worst['rotations']} rotations, {worst['chases']} chases, {worst['cycles']} cycles")
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
