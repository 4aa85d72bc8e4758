# Fixed-point helpers


def sat511(value):
    return max(-511, min(511, value))


def clamp12(value):
    return max(-2048, min(2047, value))


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round10(x12):
    return sat511((x12 + 2) >> 2)
