SAMPLE_MIN = -8192
SAMPLE_MAX = 8191
CHANNELS = 16
TIMESTAMP_MASK = (1 << 48) - 1


def check_range(name, value, low, high):
    if not isinstance(value, int) or isinstance(value, bool) or not low <= value <= high:
        raise ValueError(f"{name} = {value!r} outside {low} to {high}")
    return value


def check_signed(name, value, bits):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"{name} = {value} does not fit {bits} bits signed")
    return value


def check_samples(samples):
    for index, x in enumerate(samples):
        if not isinstance(x, int) or not SAMPLE_MIN <= x <= SAMPLE_MAX:
            raise ValueError(f"sample {index} = {x!r} is not a 14-bit code")


def delayed(sequence, delay):
    count = len(sequence)
    if delay >= count:
        return [0] * count
    return [0] * delay + list(sequence[:count - delay])


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def multiply(a, b):
    """a * b on 18x18 signed multipliers, splitting a wide operand into a signed high and an unsigned 17-bit low part"""
    check_signed("multiplier operand", b, 18)
    if -(1 << 17) <= a < 1 << 17:
        return a * b
    high, low = a >> 17, a & 0x1FFFF
    check_signed("multiplier operand", high, 18)
    return (high * b << 17) + low * b
