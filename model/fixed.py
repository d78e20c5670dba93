"""Fixed-point helpers shared by every unit of the model."""


def round_shift(value, shift):
    """Arithmetic right shift with round half up."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    """Clamp to a signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    """Clamp to an unsigned range of the given width."""
    return max(0, min((1 << bits) - 1, value))


def wrap(value, bits):
    """Two's complement wrap to the given width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value
