MANT_BITS = 16
EXP_MAX = 15
SATURATED = (0xFFFF, EXP_MAX)


def add(first, second):
    """Energy sum of the interface specification: (mant, exp) operands, exact sum, rounded."""
    total = (first[0] << first[1]) + (second[0] << second[1])
    if total < (1 << MANT_BITS):
        return (total, 0)
    exp = total.bit_length() - MANT_BITS
    mant = (total + (1 << (exp - 1))) >> exp
    if mant == (1 << MANT_BITS):
        mant = 1 << (MANT_BITS - 1)
        exp += 1
    if exp > EXP_MAX:
        return SATURATED
    return (mant, exp)


def pack(value):
    return (value[1] << MANT_BITS) | value[0]


def value_of(value):
    return value[0] << value[1]
