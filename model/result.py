"""Beats of the result stream."""

from model.fixed import wrap

N = 16
BEATS = 1 + N // 2 + N * N // 2
MASK32 = (1 << 32) - 1


def word(element):
    """Stored word of a complex element, real part in the upper half."""
    real, imaginary = element
    return ((real & 0xFFFF) << 16) | (imaginary & 0xFFFF)


def header(sequence, order, exponent, cap_reached):
    return (sequence & 0xFFFF) | ((order & 0xF) << 16) | ((exponent & 0x3F) << 24) | ((1 if cap_reached else 0) << 32)


def beats(sequence, order, exponent, cap_reached, eigenvalues, permutation, vectors):
    """The 137 (data, first, last) beats of one result.

    eigenvalues are the 18-bit values in the QR core's index order, permutation
    lists their indices in descending order, and vectors[row][column] holds V
    in the same index order.
    """
    if len(eigenvalues) != N or sorted(permutation) != list(range(N)):
        raise ValueError("need 16 eigenvalues and a permutation of 16")
    data = [header(sequence, order, exponent, cap_reached)]

    # eigenvalues, descending, sign extended to 32 bits
    for pair in range(N // 2):
        low = wrap(eigenvalues[permutation[2 * pair]], 18) & MASK32
        high = wrap(eigenvalues[permutation[2 * pair + 1]], 18) & MASK32
        data.append((high << 32) | low)

    # eigenvectors in the same order, two rows a beat
    for rank in range(N):
        column = permutation[rank]
        for pair in range(N // 2):
            low = word(vectors[2 * pair][column])
            high = word(vectors[2 * pair + 1][column])
            data.append((high << 32) | low)

    return [(value, index == 0, index == BEATS - 1) for index, value in enumerate(data)]
