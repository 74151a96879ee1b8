"""Bit-exact arithmetic of the partition and the weight engine."""

import math

import numpy as np

BINS = 256
PAIRS = 128
MASK16 = 0xFFFF


def twiddle_table():
    tr = [math.floor(16384 * math.cos(2 * math.pi * m / BINS) + 0.5) for m in range(BINS)]
    ti = [math.floor(-16384 * math.sin(2 * math.pi * m / BINS) + 0.5) for m in range(BINS)]
    return np.array(tr, dtype=np.int64), np.array(ti, dtype=np.int64)


TWIDDLE_RE, TWIDDLE_IM = twiddle_table()


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(x, low, high)


def sat16(x):
    return sat(x, 16)


def cmul(ar, ai, wr, wi, shift):
    half = 1 << (shift - 1)
    return (ar * wr - ai * wi + half) >> shift, (ar * wi + ai * wr + half) >> shift


def cmulc(ar, ai, wr, wi, shift):
    half = 1 << (shift - 1)
    return (ar * wr + ai * wi + half) >> shift, (ai * wr - ar * wi + half) >> shift


def rotate(xr, xi, exponent, inverse):
    wr = TWIDDLE_RE[exponent]
    wi = TWIDDLE_IM[exponent]
    if inverse:
        return cmulc(xr, xi, wr, wi, 14)
    return cmul(xr, xi, wr, wi, 14)


def four_point(ar, ai, inverse):
    """Sums and differences of a radix-4 butterfly; ar, ai have the four inputs on axis -2."""
    t0r, t0i = ar[..., 0, :] + ar[..., 2, :], ai[..., 0, :] + ai[..., 2, :]
    t1r, t1i = ar[..., 0, :] - ar[..., 2, :], ai[..., 0, :] - ai[..., 2, :]
    t2r, t2i = ar[..., 1, :] + ar[..., 3, :], ai[..., 1, :] + ai[..., 3, :]
    t3r, t3i = ar[..., 1, :] - ar[..., 3, :], ai[..., 1, :] - ai[..., 3, :]

    # t1 - j t3 and t1 + j t3
    minus_r, minus_i = t1r + t3i, t1i - t3r
    plus_r, plus_i = t1r - t3i, t1i + t3r
    if inverse:
        minus_r, minus_i, plus_r, plus_i = plus_r, plus_i, minus_r, minus_i

    ur = np.stack([t0r + t2r, minus_r, t0r - t2r, plus_r], axis=-2)
    ui = np.stack([t0i + t2i, minus_i, t0i - t2i, plus_i], axis=-2)
    return ur, ui


def halve(x):
    return sat16((x + 1) >> 1)


def radix2(xr, xi):
    a0r, a0i = xr[..., 0::2], xi[..., 0::2]
    a1r, a1i = xr[..., 1::2], xi[..., 1::2]
    outr = np.empty_like(xr)
    outi = np.empty_like(xi)
    outr[..., 0::2], outi[..., 0::2] = halve(a0r + a1r), halve(a0i + a1i)
    outr[..., 1::2], outi[..., 1::2] = halve(a0r - a1r), halve(a0i - a1i)
    return outr, outi


def dif(xr, xi, inverse=False):
    """DIF_N on the last axis, natural order in and out."""
    n = xr.shape[-1]
    if n == 1:
        return xr, xi
    if n == 2:
        return radix2(xr, xi)
    q = n // 4
    shape = xr.shape[:-1]

    # butterflies on x[n + mQ]
    ar = xr.reshape(shape + (4, q))
    ai = xi.reshape(shape + (4, q))
    ur, ui = four_point(ar, ai, inverse)
    vr, vi = halve(ur), halve(ui)
    exponent = np.outer(np.arange(4), np.arange(q)) * (BINS // n)
    yr, yi = rotate(vr, vi, exponent, inverse)
    yr, yi = sat16(yr), sat16(yi)

    # X[4k + m] = DIF_Q(y_m)[k]
    zr, zi = dif(yr, yi, inverse)
    return np.swapaxes(zr, -1, -2).reshape(shape + (n,)), np.swapaxes(zi, -1, -2).reshape(shape + (n,))


def dit(xr, xi, inverse=False):
    """DIT_N on the last axis, natural order in and out."""
    n = xr.shape[-1]
    if n == 1:
        return xr, xi
    if n == 2:
        return radix2(xr, xi)
    q = n // 4
    shape = xr.shape[:-1]

    # z_m = DIT_Q(x[m::4])
    sr = np.swapaxes(xr.reshape(shape + (q, 4)), -1, -2)
    si = np.swapaxes(xi.reshape(shape + (q, 4)), -1, -2)
    zr, zi = dit(np.ascontiguousarray(sr), np.ascontiguousarray(si), inverse)

    exponent = np.outer(np.arange(4), np.arange(q)) * (BINS // n)
    br, bi = rotate(zr, zi, exponent, inverse)
    br, bi = sat16(br), sat16(bi)
    ur, ui = four_point(br, bi, inverse)
    return halve(ur).reshape(shape + (n,)), halve(ui).reshape(shape + (n,))


# Block processing

def first_weighting(yr, yi, weights):
    """weights: dict of (re, im) arrays of 128 for w00, w01, w10, w11."""
    lower_r, lower_i = yr[..., :PAIRS], yi[..., :PAIRS]
    upper_r, upper_i = yr[..., PAIRS:], yi[..., PAIRS:]
    users = []
    for near, far in (("w00", "w01"), ("w10", "w11")):
        ar, ai = cmul(lower_r, lower_i, weights[near][0], weights[near][1], 12)
        br, bi = cmul(upper_r, upper_i, weights[far][0], weights[far][1], 12)
        users.append((sat16(ar + br), sat16(ai + bi)))
    return users


def process_block(samples_i, samples_q, weights, ampl, trace=None):
    """One block of 256 samples -> (o0_i, o0_q, o1_i, o1_q), each 128 values of 12 bits.

    weights: dict with w00..w11 and b01 as (re, im) arrays, g0 and g1 as arrays, all of 128.
    trace: optional dict that receives the intermediate arrays.
    """
    yr = np.asarray(samples_i, dtype=np.int64)
    yi = np.asarray(samples_q, dtype=np.int64)
    amplitude = int(ampl) * 128

    spectrum = dif(yr, yi)
    (x0r, x0i), (x1r, x1i) = first_weighting(spectrum[0], spectrum[1], weights)
    d0 = dif(x0r, x0i, inverse=True)
    d1 = dif(x1r, x1i, inverse=True)

    # soft-symbol mapping and remodulation
    m0 = [np.clip(part, -amplitude, amplitude) for part in d0]
    m1 = [np.clip(part, -amplitude, amplitude) for part in d1]
    s0 = dit(m0[0], m0[1])
    s1 = dit(m1[0], m1[1])

    # cancellation
    b_r, b_i = weights["b01"]
    c0r, c0i = cmul(s1[0], s1[1], b_r, b_i, 14)
    c1r, c1i = cmulc(s0[0], s0[1], b_r, b_i, 14)
    z0r, z0i = sat16(x0r - c0r), sat16(x0i - c0i)
    z1r, z1i = sat16(x1r - c1r), sat16(x1i - c1i)

    # second weighting
    g0 = weights["g0"]
    g1 = weights["g1"]
    xg0 = sat16((z0r * g0 + 2048) >> 12), sat16((z0i * g0 + 2048) >> 12)
    xg1 = sat16((z1r * g1 + 2048) >> 12), sat16((z1i * g1 + 2048) >> 12)
    o0 = dit(xg0[0], xg0[1], inverse=True)
    o1 = dit(xg1[0], xg1[1], inverse=True)

    if trace is not None:
        trace.update(spectrum=spectrum, x0=(x0r, x0i), x1=(x1r, x1i), d0=d0, d1=d1, s0=s0, s1=s1,
                     z0=(z0r, z0i), z1=(z1r, z1i), xg0=xg0, xg1=xg1, o0=o0, o1=o1)

    out = [sat((part + 2) >> 2, 12) for part in (o0[0], o0[1], o1[0], o1[1])]
    return tuple(out)


def pack_pairs(out):
    """(o0_i, o0_q, o1_i, o1_q) -> 128 integers of 48 bits as on so_data."""
    fields = [np.asarray(part, dtype=np.int64) & 0xFFF for part in out]
    return [int(fields[0][n] | (fields[1][n] << 12) | (fields[2][n] << 24) | (fields[3][n] << 36))
            for n in range(PAIRS)]


# Weight engine

def bitlength(x):
    return int(x).bit_length()


def reciprocal(m):
    assert (1 << 15) <= m < (1 << 16), m
    return ((1 << 31) - 1) // m


def floor_shift(x, e):
    return x >> e if e >= 0 else x << -e


def sat_int(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, x))


def gain(b):
    if b < 4096:
        return 65535
    lb = bitlength(b)
    mb = b << (16 - lb) if lb <= 16 else b >> 1
    rb = reciprocal(mb)
    if lb == 13:
        return rb
    return min(65535, (rb + (1 << (lb - 14))) >> (lb - 13))


def engine_pair(h, s2):
    """h: ((h00, h01), (h10, h11)) with h_ru = (re, im) of user u in bin k (r 0) or k+128 (r 1).

    Returns dict of w00, w01, w10, w11, b01 as (re, im) and g0, g1, plus the internal values.
    """
    s = max(int(s2), 1)
    rows = h

    # Gram matrix
    big00 = sum(u0[0] * u0[0] + u0[1] * u0[1] for u0, _ in rows) + (s << 12)
    big11 = sum(u1[0] * u1[0] + u1[1] * u1[1] for _, u1 in rows) + (s << 12)
    big_pr = sum(u0[0] * u1[0] + u0[1] * u1[1] for u0, u1 in rows)
    big_pi = sum(u0[0] * u1[1] - u0[1] * u1[0] for u0, u1 in rows)

    # normalization
    e = bitlength(max(big00, big11)) - 17
    g00 = floor_shift(big00, e)
    g11 = floor_shift(big11, e)
    pr = floor_shift(big_pr, e)
    pi = floor_shift(big_pi, e)
    sn = floor_shift(s << 12, e)
    assert -4 <= e <= 16 and max(g00, g11) < (1 << 17) and sn <= min(g00, g11)
    assert all(-(1 << 17) <= value < (1 << 17) for value in (pr, pi))

    # determinant and its reciprocal
    det = g00 * g11 - pr * pr - pi * pi
    assert -(1 << 35) <= det < (1 << 34)
    floor_exp = max(16, 25 - e)
    det_floored = max(det, 1 << floor_exp)
    ld = bitlength(det_floored)
    md = det_floored >> (ld - 16)
    rd = reciprocal(md)

    # W
    shift = ld + e - 26
    assert 0 <= shift <= 24
    words = {}
    for r, (h0, h1) in enumerate(rows):
        n0r = g11 * h0[0] - pr * h1[0] - pi * h1[1]
        n0i = -g11 * h0[1] - pi * h1[0] + pr * h1[1]
        n1r = g00 * h1[0] - pr * h0[0] + pi * h0[1]
        n1i = -g00 * h1[1] + pr * h0[1] + pi * h0[0]
        assert all(-(1 << 34) <= n < (1 << 34) for n in (n0r, n0i, n1r, n1i))
        for user, (nr, ni) in enumerate(((n0r, n0i), (n1r, n1i))):
            parts = []
            for n in (nr, ni):
                reduced = sat_int(n >> shift, 18)
                parts.append(sat_int((reduced * rd + (1 << 16)) >> 17, 16))
            words["w%d%d" % (user, r)] = tuple(parts)

    # B
    v = sn * rd
    vn = min(v >> (ld - 17), 131071)
    c00 = min((vn * g11 + (1 << 15)) >> 16, 65536)
    c11 = min((vn * g00 + (1 << 15)) >> 16, 65536)
    b00 = 65536 - c00
    b11 = 65536 - c11
    words["b01"] = (sat_int((vn * pr + (1 << 16)) >> 17, 16), sat_int((vn * pi + (1 << 16)) >> 17, 16))
    words["g0"] = gain(b00)
    words["g1"] = gain(b11)
    words["internal"] = dict(e=e, det=det, ld=ld, rd=rd, shift=shift, b00=b00, b11=b11)
    return words


def unpack_word(word):
    re = word & MASK16
    im = (word >> 16) & MASK16
    return (re - 65536 if re & 0x8000 else re), (im - 65536 if im & 0x8000 else im)


def pack_word(re, im):
    return (int(re) & MASK16) | ((int(im) & MASK16) << 16)


def engine_set(entries, s2):
    """entries: 256 set entries of 64 bits -> 768 weight-bus words (index = address)."""
    words = [0] * 768
    for k in range(PAIRS):
        rows = []
        for r in range(2):
            entry = entries[2 * k + r]
            rows.append((unpack_word(entry & 0xFFFFFFFF), unpack_word(entry >> 32)))
        result = engine_pair(rows, s2)
        for e, name in enumerate(("w00", "w01", "w10", "w11")):
            words[4 * k + e] = pack_word(*result[name])
        words[512 + 2 * k] = pack_word(*result["b01"])
        words[512 + 2 * k + 1] = (result["g0"] & MASK16) | ((result["g1"] & MASK16) << 16)
    return words


def weights_from_words(words):
    """768 weight-bus words -> the weights dict that process_block takes."""
    weights = {}
    for e, name in enumerate(("w00", "w01", "w10", "w11")):
        pairs = [unpack_word(words[4 * k + e]) for k in range(PAIRS)]
        weights[name] = (np.array([p[0] for p in pairs], dtype=np.int64),
                         np.array([p[1] for p in pairs], dtype=np.int64))
    b01 = [unpack_word(words[512 + 2 * k]) for k in range(PAIRS)]
    weights["b01"] = (np.array([p[0] for p in b01], dtype=np.int64),
                      np.array([p[1] for p in b01], dtype=np.int64))
    weights["g0"] = np.array([words[513 + 2 * k] & MASK16 for k in range(PAIRS)], dtype=np.int64)
    weights["g1"] = np.array([(words[513 + 2 * k] >> 16) & MASK16 for k in range(PAIRS)], dtype=np.int64)
    return weights


def pack_entry(h_user0, h_user1):
    """Two complex integers (re, im) -> one 64-bit set entry."""
    return pack_word(*h_user0) | (pack_word(*h_user1) << 32)
