import functools

NC = 1600
SEQ_BITS = 52 * 64
REF_LEN = 6 * 273


def c_init(nid, ns, l):
    # TS 38.211, section 7.4.1.1.1, n_SCID = 0
    return ((1 << 17) * (14 * ns + l + 1) * (2 * nid + 1) + 2 * nid) % (1 << 31)


def _lfsr(state, taps, count):
    # TS 38.211, section 5.2.1: x(n+31) from the XOR of x(n+tap); 28 bits a step
    out = 0
    produced = 0
    mask = (1 << 28) - 1
    while produced < count:
        new = 0
        for tap in taps:
            new ^= state >> tap
        new &= mask
        out |= (state & mask) << produced
        produced += 28
        state = (state >> 28) | (new << 3)
    return out & ((1 << count) - 1)


@functools.lru_cache(maxsize=None)
def _x1(count):
    return _lfsr(1, (0, 3), count)


@functools.lru_cache(maxsize=4096)
def sequence(cinit, length=SEQ_BITS):
    """Gold sequence c(0..length-1) as an integer, bit n = c(n)."""
    count = NC + length
    x1 = _x1(count)
    x2 = _lfsr(cinit & 0x7FFFFFFF, (0, 1, 2, 3), count)
    return ((x1 ^ x2) >> NC) & ((1 << length) - 1)


@functools.lru_cache(maxsize=4096)
def reference(nid, ns, l):
    """(s_i, s_q) lists over m = 0..REF_LEN-1 of r(m) = s_i + j s_q."""
    bits = sequence(c_init(nid, ns, l))
    s_i = []
    s_q = []
    for m in range(REF_LEN):
        s_i.append(1 - 2 * ((bits >> (2 * m)) & 1))
        s_q.append(1 - 2 * ((bits >> (2 * m + 1)) & 1))
    return s_i, s_q
