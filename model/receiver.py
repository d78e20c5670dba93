"""Covariance receiver: framing and block shift."""

from model.fixed import wrap

N = 16
BEATS = 128
MAX_SHIFT = 5


def element_bound(matrix):
    """Largest |re| + |im| below the diagonal and |re| on it."""
    bound = 0
    for row in range(N):
        for column in range(row + 1):
            real, imaginary = matrix[row][column]
            if row == column:
                value = abs(real)
            else:
                value = abs(real) + abs(imaginary)
            bound = max(bound, value)
    return bound


def shift_for_bound(bound):
    """Smallest shift with 16 * bound <= 32767 * 2^shift, capped at 5."""
    for shift in range(MAX_SHIFT):
        if bound < (1 << (11 + shift)):
            return shift
    return MAX_SHIFT


def block_shift(matrix):
    """Right shift that the engine applies to the matrix on first read."""
    return shift_for_bound(element_bound(matrix))


def pack_beats(matrix):
    """Split a matrix into the 128 words of the covariance stream."""
    beats = []
    for beat in range(BEATS):
        row = beat // 8
        column = 2 * (beat % 8)
        word = 0
        for offset in range(2):
            real, imaginary = matrix[row][column + offset]
            part = ((real & 0xFFFF) << 16) | (imaginary & 0xFFFF)
            word |= part << (32 * offset)
        beats.append(word)
    return beats


def unpack_beats(words):
    """Inverse of pack_beats."""
    matrix = [[(0, 0)] * N for _ in range(N)]
    for beat, word in enumerate(words):
        row = beat // 8
        column = 2 * (beat % 8)
        for offset in range(2):
            part = (word >> (32 * offset)) & 0xFFFFFFFF
            matrix[row][column + offset] = (wrap(part >> 16, 16), wrap(part & 0xFFFF, 16))
    return matrix


def frames(beats, accept=True):
    """Apply the framing rules to a list of taken beats.

    Each beat is a dict with data, first, last and exponent. The result is a
    list of (matrix, exponent, shift) for the frames kept and the number of
    frames dropped.
    """
    kept = []
    dropped = 0
    open_frame = False
    words = []
    exponent = 0
    for beat in beats:
        if beat["first"]:
            if open_frame:
                dropped += 1
            open_frame = beat.get("accept", accept)
            words = []
            exponent = beat["exponent"]
        if not open_frame:
            continue
        words.append(beat["data"])
        if len(words) == BEATS:
            open_frame = False
            if beat["last"]:
                matrix = unpack_beats(words)
                kept.append((matrix, exponent, block_shift(matrix)))
            else:
                dropped += 1
        elif beat["last"]:
            open_frame = False
            dropped += 1
    return kept, dropped
