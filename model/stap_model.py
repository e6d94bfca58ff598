#!/usr/bin/env python3
"""Bit-exact reference model of mangawhai-stap."""

import math
import random
import sys

ELEMENTS = 4
TAPS = 3
DIM = ELEMENTS * TAPS
CHANNELS = 16
PARTS = 4
TRI_WORDS = DIM * (DIM + 1) // 2
BURST_BEATS = CHANNELS * DIM

# register reset values
FORGET_RESET = 0xF5C3
LOADING_RESET = 0x100
OUT_SHIFT_RESET = 14
ALPHA_FLOOR_RESET = 0x10

# epoch flags of the case files
FLAG_DROP = 1 << 0
FLAG_EXTRA = 1 << 1
FLAG_RESET = 1 << 2
FLAG_OVERRUN = 1 << 3
FLAG_STEER_LATE = 1 << 4

# status word of the expected block
STATUS_FAILED = 1 << 4
STATUS_VALID = 1 << 5
STATUS_NO_SWAP = 1 << 8


# integer helpers

def shr(value, shift):
    if shift >= 0:
        return value >> shift
    return value << -shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def bitlen(value):
    return value.bit_length()


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# word packing

def unpack16(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack16(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def unpack24(word):
    return signed(word, 24), signed(word >> 24, 24)


def pack24(re, im):
    return (re & 0xFFFFFF) | ((im & 0xFFFFFF) << 24)


def tri_index(i, j):
    return 12 * i - i * (i - 1) // 2 + (j - i)


def sample(snapshot, element):
    lane = snapshot >> (16 * element)
    return signed(lane, 8), signed(lane >> 8, 8)


def partition_share(beats, part):
    """The 48 beats that partition part receives, local channel 0 first."""
    share = []
    for local in range(CHANNELS // PARTS):
        channel = PARTS * local + part
        share += beats[DIM * channel:DIM * (channel + 1)]
    return share


def cov_address(local, i, j):
    """Covariance macro and word of entry R[i][j], i <= j, of a local channel."""
    return local // 2, TRI_WORDS * (local % 2) + tri_index(i, j)


# reciprocal square root

SEEDS = {
    4: 7908855, 5: 7153828, 6: 6580565, 7: 6126173,
    8: 5754537, 9: 5443247, 10: 5177561, 11: 4947331,
    12: 4745313, 13: 4566179, 14: 4405912, 15: 4261417,
}


def split_mantissa(value):
    """Return (m, q) with m in [2^22, 2^24) and value = m * 4^q.

    Above 2^24 the low bits that do not fit m are dropped.
    """
    q = (bitlen(value) - 23) // 2
    return shr(value, 2 * q), q


def rsqrt_mantissa(m):
    u = SEEDS[m >> 20]
    for _ in range(3):
        t1 = shr(u * u, 23)
        t2 = shr(m * t1, 22)
        t3 = 3 * 2**23 - t2
        u = shr(u * t3, 24)
    return u


def rsqrt(value):
    m, q = split_mantissa(value)
    return shr(rsqrt_mantissa(m), q + 1)


# solver

def scale_and_load(cov_words, loading):
    entries = [unpack24(word) for word in cov_words]
    dmax = max(entries[tri_index(i, i)][0] for i in range(DIM))
    if dmax <= 0:
        return None

    n = 23 - bitlen(dmax)
    upper = {}
    for i in range(DIM):
        for j in range(i, DIM):
            re, im = entries[tri_index(i, j)]
            upper[i, j] = (sat(shr(re, -n), 24), sat(shr(im, -n), 24))

    # the diagonal is real, so its Q part is not read
    for i in range(DIM):
        upper[i, i] = (upper[i, i][0] + 64 * max(loading, 16), 0)
    return upper


def factor(upper):
    lower = {}
    recip = []
    for j in range(DIM):
        acc = upper[j, j][0] << 22
        for k in range(j):
            re, im = lower[j, k]
            acc -= re * re + im * im
        d = sat(shr(acc, 22), 26)
        if d <= 0:
            return None
        r = min(rsqrt(d), 2**32 - 1)
        recip.append(r)

        for i in range(j + 1, DIM):
            # conj(A[j][i]) is the lower entry A[i][j]
            acc_re = upper[j, i][0] << 22
            acc_im = -upper[j, i][1] << 22
            for k in range(j):
                lr, li = lower[i, k]
                mr, mi = lower[j, k]
                acc_re -= lr * mr + li * mi
                acc_im -= li * mr - lr * mi
            lower[i, j] = (sat(shr(shr(acc_re, 22) * r, 22), 24),
                           sat(shr(shr(acc_im, 22) * r, 22), 24))
    return lower, recip


def forward(lower, recip, steer):
    y = []
    for j in range(DIM):
        acc_re = steer[j][0] << 30
        acc_im = steer[j][1] << 30
        for k in range(j):
            lr, li = lower[j, k]
            yr, yi = y[k]
            acc_re -= lr * yr - li * yi
            acc_im -= lr * yi + li * yr
        y.append((sat(shr(shr(acc_re, 22) * recip[j], 22), 34),
                  sat(shr(shr(acc_im, 22) * recip[j], 22), 34)))
    return y


def backward(lower, recip, y):
    x = [None] * DIM
    for j in reversed(range(DIM)):
        acc_re = y[j][0] << 22
        acc_im = y[j][1] << 22
        for i in range(j + 1, DIM):
            lr, li = lower[i, j]
            xr, xi = x[i]
            acc_re -= lr * xr + li * xi
            acc_im -= lr * xi - li * xr
        x[j] = (sat(shr(shr(acc_re, 22) * recip[j], 22), 40),
                sat(shr(shr(acc_im, 22) * recip[j], 22), 40))
    return x


def normalize(x, alpha):
    """Quantize x / alpha to 16-bit weights. Returns (weights, G), or None if G > 15."""
    m, q = split_mantissa(alpha)
    u = rsqrt_mantissa(m)
    u2 = shr(u * u, 23)
    parts = []
    for re, im in x:
        parts.append(re * u2)
        parts.append(im * u2)

    top = max(bitlen(p) if p >= 0 else bitlen(-p - 1) for p in parts)
    gain = max(0, top - 46 - 2 * q)
    if gain > 15:
        return None

    shift = 31 + 2 * q + gain
    weights = [(shr(parts[2 * i], shift), shr(parts[2 * i + 1], shift)) for i in range(DIM)]
    return weights, gain


def quiescent(steer):
    power = sum(re * re + im * im for re, im in steer)
    alpha = shr(power, 6)
    if alpha == 0:
        return None
    x = [(re << 8, im << 8) for re, im in steer]
    return normalize(x, alpha)


def solve_detail(cov_words, steer_words, loading, alpha_floor):
    """Return (weight pairs, G, reason), reason None for a good solve."""
    steer = [unpack16(word) for word in steer_words]
    result, reason = mvdr(cov_words, steer, loading, alpha_floor)
    if result is not None:
        return result[0], result[1], None

    fallback = quiescent(steer)
    if fallback is None:
        return [(0, 0)] * DIM, 0, reason
    return fallback[0], fallback[1], reason


def mvdr(cov_words, steer, loading, alpha_floor):
    solution, reason = unnormalized(cov_words, steer, loading)
    if solution is None:
        return None, reason

    x, alpha = solution
    if alpha <= 256 * alpha_floor:
        return None, "alpha"

    result = normalize(x, alpha)
    if result is None:
        return None, "exponent"
    return result, None


def unnormalized(cov_words, steer, loading):
    """Back solution x and alpha = Re(s^H x), or None and the reason for failing."""
    upper = scale_and_load(cov_words, loading)
    if upper is None:
        return None, "zero diagonal"

    factors = factor(upper)
    if factors is None:
        return None, "pivot"
    lower, recip = factors

    y = forward(lower, recip, steer)
    x = backward(lower, recip, y)
    alpha = sat(shr(sum(s[0] * v[0] + s[1] * v[1] for s, v in zip(steer, x)), 14), 48)
    return (x, alpha), None


def solve(cov_words, steer_words, loading, alpha_floor):
    weights, gain, reason = solve_detail(cov_words, steer_words, loading, alpha_floor)
    return [pack16(re, im) for re, im in weights], gain, reason is not None


# covariance update

def update(cov_words, exponent, z_words, forget, cov_shift, first):
    z = [unpack16(word) for word in z_words]
    if first:
        old = [(0, 0)] * TRI_WORDS
    else:
        old = [unpack24(word) for word in cov_words]

    peak = max(forget * old[tri_index(i, i)][0] * 2**exponent
               + (z[i][0] ** 2 + z[i][1] ** 2) * 2**16 for i in range(DIM))
    new_exponent = min(31, max(cov_shift, bitlen(max(peak, 0)) - 38))

    words = []
    for i in range(DIM):
        for j in range(i, DIM):
            re, im = old[tri_index(i, j)]
            pr = z[i][0] * z[j][0] + z[i][1] * z[j][1]
            pi = z[i][1] * z[j][0] - z[i][0] * z[j][1]
            decay = 16 + new_exponent - exponent
            new_re = sat(shr(forget * re, decay) + shr(pr, new_exponent), 24)
            new_im = sat(shr(forget * im, decay) + shr(pi, new_exponent), 24)
            words.append(pack24(new_re, new_im))
    return words, new_exponent


# beamformer output

def output(weight_words, exponent, out_shift, taps):
    """One 20-bit output. taps holds the snapshots x[n], x[n-1], x[n-2] as 64-bit words."""
    acc_re = 0
    acc_im = 0
    for e in range(ELEMENTS):
        for t in range(TAPS):
            wr, wi = unpack16(weight_words[3 * e + t])
            xr, xi = sample(taps[t], e)
            acc_re += wr * xr + wi * xi
            acc_im += wr * xi - wi * xr

    eff = out_shift - exponent
    half = 1 << (eff - 1) if eff > 0 else 0
    out_re = sat(shr(acc_re + half, eff), 10)
    out_im = sat(shr(acc_im + half, eff), 10)
    return (out_re & 0x3FF) | ((out_im & 0x3FF) << 10)


# epoch model

class Settings:
    def __init__(self, words):
        self.solver_on = bool(words[0] & 1)
        self.chan_en = words[1] & 0xFFFF
        self.forget = words[2] & 0xFFFF
        self.loading = words[3] & 0xFFFF
        self.cov_shift = words[4] & 0x1F
        self.out_shift = words[5] & 0x1F
        self.alpha_floor = words[6] & 0xFFFF
        self.flags = words[7]

    def enabled(self, channel):
        return bool(self.chan_en >> channel & 1)


def check_flags(work, committed):
    """Reject flag sets that the bench cannot carry out."""
    flags = work.flags
    framing = flags & (FLAG_DROP | FLAG_EXTRA)
    if framing == FLAG_DROP | FLAG_EXTRA:
        raise ValueError("DROP and EXTRA together")
    solves = work.solver_on and not framing and not flags & FLAG_RESET
    if flags & FLAG_OVERRUN and not solves:
        raise ValueError("OVERRUN needs an epoch that reaches SOLVE")
    if flags & FLAG_STEER_LATE and (flags & FLAG_RESET or not committed):
        raise ValueError("STEER_LATE needs a burst that ends and vectors already committed")


class Block:
    """Covariance, weight and valid state of the whole block, advanced one epoch at a time."""

    def __init__(self):
        self.steer = [[0] * DIM for _ in range(CHANNELS)]
        self.cov = [[0] * TRI_WORDS for _ in range(CHANNELS)]
        self.weights = [[0] * DIM for _ in range(CHANNELS)]
        self.gain = [0] * CHANNELS
        self.failed = [False] * CHANNELS
        self.committed = False
        self.reset()

    def reset(self):
        self.exponent = [0] * CHANNELS
        self.first = [True] * CHANNELS
        self.valid = [False] * CHANNELS

    def bist(self):
        self.reset()
        self.steer = [[0] * DIM for _ in range(CHANNELS)]
        self.cov = [[0] * TRI_WORDS for _ in range(CHANNELS)]

    def commit(self, steering):
        self.committed = True
        for channel in range(CHANNELS):
            self.steer[channel] = list(steering[DIM * channel:DIM * (channel + 1)])

    def epoch(self, settings_words, steering, beats):
        """Run one epoch as the bench drives it and return its 208 expected words."""
        work = Settings(settings_words)
        flags = work.flags
        check_flags(work, self.committed)
        if not flags & FLAG_STEER_LATE:
            self.commit(steering)

        # epoch mark
        for channel in range(CHANNELS):
            if not work.enabled(channel):
                self.first[channel] = True

        swapped = False
        if flags & FLAG_RESET:
            self.reset()
        elif not flags & (FLAG_DROP | FLAG_EXTRA):
            self.update_all(work, beats)
            if work.solver_on:
                self.solve_all(work)
                swapped = True

        if flags & FLAG_STEER_LATE:
            self.commit(steering)
        return self.expected(not swapped)

    def update_all(self, work, beats):
        for channel in range(CHANNELS):
            if not work.enabled(channel):
                continue
            z_words = beats[DIM * channel:DIM * (channel + 1)]
            self.cov[channel], self.exponent[channel] = update(
                self.cov[channel], self.exponent[channel], z_words,
                work.forget, work.cov_shift, self.first[channel])
            self.first[channel] = False

    def solve_all(self, work):
        for channel in range(CHANNELS):
            if work.enabled(channel):
                weights, gain, failed = solve(self.cov[channel], self.steer[channel],
                                              work.loading, work.alpha_floor)
            else:
                # a disabled channel is not solved and its set carries no expectation
                weights, gain, failed = [0] * DIM, 0, False
            self.weights[channel] = weights
            self.gain[channel] = gain
            self.failed[channel] = failed
            self.valid[channel] = work.enabled(channel)

    def expected(self, no_swap):
        words = []
        for channel in range(CHANNELS):
            words.extend(self.weights[channel])
            status = self.gain[channel]
            if self.failed[channel]:
                status |= STATUS_FAILED
            if self.valid[channel]:
                status |= STATUS_VALID
            if no_swap and channel == 0:
                status |= STATUS_NO_SWAP
            words.append(status)
        return words


# floating-point reference

def float_mvdr(cov_words, steer_words, loading):
    """MVDR weights in floating point from the same scaled and loaded matrix."""
    upper = scale_and_load(cov_words, loading)
    a = [[0j] * DIM for _ in range(DIM)]
    for i in range(DIM):
        for j in range(i, DIM):
            value = complex(*upper[i, j]) / 2**22
            a[i][j] = value
            a[j][i] = value.conjugate()
    s = [complex(*unpack16(word)) / 2**14 for word in steer_words]

    x = gauss_solve(a, s)
    alpha = sum(si.conjugate() * xi for si, xi in zip(s, x))
    return [xi / alpha for xi in x]


def gauss_solve(a, b):
    n = len(b)
    rows = [list(a[i]) + [b[i]] for i in range(n)]
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(col + 1, n):
            factor_value = rows[r][col] / rows[col][col]
            for c in range(col, n + 1):
                rows[r][c] -= factor_value * rows[col][c]
    x = [0j] * n
    for r in reversed(range(n)):
        acc = rows[r][n] - sum(rows[r][c] * x[c] for c in range(r + 1, n))
        x[r] = acc / rows[r][r]
    return x


def weight_values(weight_words, gain):
    return [complex(*unpack16(word)) * 2.0**(gain - 14) for word in weight_words]


def float_error(cov_words, steer_words, loading, weight_words, gain):
    """Relative weight error against floating point, and s^H w of the fixed-point weights."""
    reference = float_mvdr(cov_words, steer_words, loading)
    weights = weight_values(weight_words, gain)
    diff = sum(abs(w - r) ** 2 for w, r in zip(weights, reference)) ** 0.5
    norm = sum(abs(r) ** 2 for r in reference) ** 0.5
    s = [complex(*unpack16(word)) / 2**14 for word in steer_words]
    gain_sw = sum(si.conjugate() * wi for si, wi in zip(s, weights))
    return diff / norm, gain_sw


# self-test

def random_steering(rng):
    words = []
    for i in range(DIM):
        if i % TAPS == 0:
            phase = rng.uniform(-math.pi, math.pi)
            words.append(pack16(round(8192 * math.cos(phase)), round(8192 * math.sin(phase))))
        else:
            words.append(0)
    return words


def random_z(rng, size):
    return [pack16(round(rng.gauss(0, size)), round(rng.gauss(0, size))) for _ in range(DIM)]


def selftest():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # seeds against their formula
    for k, seed in SEEDS.items():
        formula = min(int(2**23 / ((k + 0.5) / 4) ** 0.5), 2**23 - 1)
        check(f"seed {k}", seed, formula)

    # reciprocal square root
    check("rsqrt_m(2^22)", rsqrt_mantissa(2**22), 2**23 - 1)
    check("rsqrt_m(2^23)", rsqrt_mantissa(2**23), 5931642)
    check("rsqrt(1.0)", rsqrt(2**22), 2**22 - 1)
    check("rsqrt(4.0)", rsqrt(2**24), 2**21 - 1)
    check("rsqrt(0.25)", rsqrt(2**20), 2**23 - 1)
    check("rsqrt(1 lsb), above the 32-bit clamp", rsqrt(1), 2**33 - 2**10)

    # worked update example
    z = [pack16(16000, 16000)] * DIM
    cov, exponent = update([0] * TRI_WORDS, 0, z, FORGET_RESET, 0, True)
    check("update exponent", exponent, 7)
    check("update diagonal", unpack24(cov[tri_index(3, 3)]), (4000000, 0))
    check("update cross term", unpack24(cov[tri_index(0, 5)]), (4000000, 0))

    # quiescent weights of 1/4 from s = 0.5 on eight entries
    steer = [pack16(8192, 0)] * 8 + [0] * 4
    weights, gain, failed = solve([0] * TRI_WORDS, steer, LOADING_RESET, ALPHA_FLOOR_RESET)
    check("quiescent 1/4 weights", weights, [4096] * 8 + [0] * 4)
    check("quiescent 1/4 exponent", (gain, failed), (0, True))

    # s = 1.0 on four entries, where u settles one below 2^23
    steer = [pack16(16384, 0) if i % 3 == 0 else 0 for i in range(DIM)]
    weights, gain, failed = solve([0] * TRI_WORDS, steer, LOADING_RESET, ALPHA_FLOOR_RESET)
    check("quiescent 1.0 x 4 weight", weights[0], 4095)

    # zero steering on a zero matrix
    check("zero solve", solve([0] * TRI_WORDS, [0] * DIM, LOADING_RESET, ALPHA_FLOOR_RESET),
          ([0] * DIM, 0, True))

    # diagonal-only matrix, where MVDR returns the quiescent weights
    diagonal = [pack24(2**21, 0) if i == j else 0 for i in range(DIM) for j in range(i, DIM)]
    steer = [pack16(16384, 0) if i % 3 == 0 else 0 for i in range(DIM)]
    weights, gain, failed = solve(diagonal, steer, LOADING_RESET, ALPHA_FLOOR_RESET)
    check("diagonal solve flags", (gain, failed), (0, False))
    check("diagonal solve weight", unpack16(weights[0])[0] in (4095, 4096), True)

    # lone diagonal entry and steering on entry 0 only, so w0 = 1 / s0 = 2.0
    lone = [pack24(1 << 22, 0) if k == 0 else 0 for k in range(TRI_WORDS)]
    weights, gain, failed = solve(lone, [pack16(8192, 0)] + [0] * 11, LOADING_RESET, ALPHA_FLOOR_RESET)
    check("lone entry exponent", (gain, failed), (1, False))
    check("lone entry weight", 16383 <= unpack16(weights[0])[0] <= 16384, True)

    # framing error keeps the covariance and repeats the set
    block = Block()
    steering = [pack16(8192, 0) if i % TAPS == 0 else 0 for i in range(DIM)] * CHANNELS
    beats = [pack16(1000 + i, -i) for i in range(BURST_BEATS)]
    first = block.epoch([1, 0x0003, FORGET_RESET, LOADING_RESET, 0, 14, 16, 0], steering, beats)
    cov = [list(words) for words in block.cov]
    again = block.epoch([1, 0x0002, FORGET_RESET, LOADING_RESET, 0, 14, 16, FLAG_DROP], steering, beats)
    check("framing error covariance", block.cov, cov)
    check("framing error set", again, first[:DIM] + [first[DIM] | STATUS_NO_SWAP] + first[DIM + 1:])
    check("disabled channel first flag", block.first[:2], [True, False])
    block.epoch([1, 0x0003, FORGET_RESET, LOADING_RESET, 0, 14, 16, 0], steering, beats)
    check("first update after disable", block.cov[0], cov[0])

    # partition share and covariance placement
    check("share of partition 1", partition_share(list(range(BURST_BEATS)), 1)[::DIM], [12, 60, 108, 156])
    check("R[0][0] of local channel 3", cov_address(3, 0, 0), (1, 78))
    check("R[11][11] of local channel 0", cov_address(0, 11, 11), (0, 77))

    # memory BIST leaves every channel to a first update
    block.bist()
    check("first flags after BIST", block.first, [True] * CHANNELS)

    # output rounding and saturation
    weights = [pack16(16384, 0)] + [0] * (DIM - 1)
    snapshot = (5 & 0xFF) | ((-7 & 0xFF) << 8)
    check("output unity", output(weights, 0, 14, [snapshot, 0, 0]), (5 & 0x3FF) | ((-7 & 0x3FF) << 10))
    check("output half up", output([pack16(8192, 0)] + [0] * 11, 0, 14, [3, 0, 0]), 2)
    check("output half up, negative", output([pack16(8192, 0)] + [0] * 11, 0, 14, [0xFD, 0, 0]), 0x3FF)
    check("output saturates", output([pack16(16384, 0)] + [0] * 11, 4, 14, [100, 0, 0]), 511)
    check("output shift below G", output([pack16(1, 0)] + [0] * 11, 4, 2, [3, 0, 0]), 12)

    # floating-point agreement on well-conditioned cases
    rng = random.Random(7)
    worst = 0.0
    for _ in range(10):
        cov, exponent = [0] * TRI_WORDS, 0
        for count in range(6):
            cov, exponent = update(cov, exponent, random_z(rng, 3000), FORGET_RESET, 0, count == 0)
        steer = random_steering(rng)
        weights, gain, failed = solve(cov, steer, LOADING_RESET, ALPHA_FLOOR_RESET)
        error, gain_sw = float_error(cov, steer, LOADING_RESET, weights, gain)
        worst = max(worst, error)
        if failed or error > 1e-3 or abs(gain_sw - 1) > 1e-3:
            failures.append(f"float check: failed {failed}, error {error:.2e}, s^H w {gain_sw:.6f}")

    for line in failures:
        print("FAIL", line)
    print(f"selftest: {len(failures)} failures, worst float error {worst:.2e}")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: stap_model.py --selftest", file=sys.stderr)
    sys.exit(2)
