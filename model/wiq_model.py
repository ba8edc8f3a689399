BLOCK = 2048
MANTISSA = 24
ZERO = (0, 0, 0)


def sat(value, low, high):
    return low if value < low else high if value > high else value


def sat16(value):
    return sat(value, -32768, 32767)


def to_hex(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), "0%dx" % digits)


def from_hex(text):
    bits = 4 * len(text)
    value = int(text, 16)
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def unpack(word):
    return (from_hex("%04x" % ((word >> 16) & 0xFFFF)), from_hex("%04x" % (word & 0xFFFF)))


# lane format

def lane_beats(samples):
    beats = []
    for i, q in samples:
        beats.append(((i >> 8) & 0xFF, 1))
        beats.append((i & 0xFF, 1))
        beats.append(((q >> 8) & 0xFF, 0))
        beats.append((q & 0xFF, 0))
    return beats


def lane_samples(beats):
    """Decode every complete sample (frame 1, 1, 0, 0 from a rising beat)."""
    samples = []
    n = 0
    while n + 4 <= len(beats):
        frames = [beats[n + j][1] for j in range(4)]
        if frames != [1, 1, 0, 0]:
            n += 2
            continue
        data = [beats[n + j][0] for j in range(4)]
        i = from_hex("%02x%02x" % (data[0], data[1]))
        q = from_hex("%02x%02x" % (data[2], data[3]))
        samples.append((i, q))
        n += 4
    return samples


# gap mark

def lane_marks(samples, lost):
    """The samples that a lane writes, each with its gap mark, when the samples at the indices in lost never reach
    the FIFO (dropped on an overflow, misframed, or taken for the relock). The first sample written after a lost one
    carries the mark."""
    written = []
    pending = False
    for index, sample in enumerate(samples):
        if index in lost:
            pending = True
        else:
            written.append((sample, pending))
            pending = False
    return written


def gap_discard(marks):
    """True when the raw capture takes a marked sample: any of the marks of x[0] to x[BLOCK - 1]."""
    return any(marks[:BLOCK])


# corrector

class Corrector:
    def __init__(self, taps, antennas=4):
        self.taps = taps
        self.coefs = [[(0, 0)] * taps for _ in range(antennas)]
        self.history = [[(0, 0)] * (taps - 1) for _ in range(antennas)]

    def write_tap(self, antenna, k, coef):
        self.coefs[antenna][k] = tuple(coef)

    def commit(self, antenna, coefs):
        assert len(coefs) == self.taps
        self.coefs[antenna] = [tuple(c) for c in coefs]

    def clear(self, antenna):
        self.history[antenna] = [(0, 0)] * (self.taps - 1)

    def issue(self, antenna, sample):
        window = [tuple(sample)] + self.history[antenna]
        xi, xq = window[0]
        acc_re = xi << 15
        acc_im = xq << 15
        for (wi, wq), (hi, hq) in zip(self.coefs[antenna], window):
            acc_re += wi * hi + wq * hq
            acc_im += wq * hi - wi * hq
        self.history[antenna] = window[:self.taps - 1]
        return (sat16((acc_re + (1 << 14)) >> 15), sat16((acc_im + (1 << 14)) >> 15))

    def run(self, antenna, samples):
        return [self.issue(antenna, s) for s in samples]


# correlations

def correlate(t, x, e, taps):
    n = len(t)
    c = {}
    for m in range(-(taps - 1), taps):
        re = im = 0
        for k in range(max(0, m), min(n, n + m)):
            ti, tq = t[k]
            xi, xq = x[k - m]
            re += ti * xi + tq * xq
            im += tq * xi - ti * xq
        c[m] = (re, im)
    p = []
    for l in range(taps):
        re = im = 0
        for k in range(l, n):
            ti, tq = t[k - l]
            ei, eq = e[k]
            re += ti * ei - tq * eq
            im += ti * eq + tq * ei
        p.append((re, im))
    ctt = sum(i * i + q * q for i, q in t)
    return dict(c=c, p=p, ctt=ctt)


# solver float: (re, im, e) means (re + j im) * 2**e, 24-bit signed mantissas

def nbits(v):
    return (v if v >= 0 else ~v).bit_length() + 1


def norm(re, im, e):
    if re == 0 and im == 0:
        return ZERO
    s = max(nbits(re), nbits(im)) - MANTISSA
    if s > 0:
        return (re >> s, im >> s, e + s)
    if s < 0:
        return (re << -s, im << -s, e + s)
    return (re, im, e)


def is_zero(a):
    return a[0] == 0 and a[1] == 0


def mul(a, b):
    return norm(a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0], a[2] + b[2])


def conj(a):
    return norm(a[0], -a[1], a[2])


def add(a, b):
    # a zero operand passes the other through norm, which only matters for the
    # 25-bit mantissa that sub hands in
    if is_zero(a):
        return norm(*b)
    if is_zero(b):
        return norm(*a)
    if a[2] < b[2]:
        a, b = b, a
    shift = min(a[2] - b[2], 31)
    return norm(a[0] + (b[0] >> shift), a[1] + (b[1] >> shift), a[2])


def sub(a, b):
    return add(a, (-b[0], -b[1], b[2]))


def size(a):
    if is_zero(a):
        return (0, 0, 0)
    return (1, a[2], max(abs(a[0]), abs(a[1])))


def recip(a):
    # zero maps to zero; only the metric can ask for it (c_tt = 0 with CTT_FLOOR = 0)
    if is_zero(a):
        return ZERO
    nm, _, en = norm(a[0] * a[0] + a[1] * a[1], 0, 2 * a[2])
    q = (1 << 45) // nm
    return norm(a[0] * q, -a[1] * q, a[2] - 45 - en)


def to_complex(a):
    return complex(a[0], a[1]) * 2.0 ** a[2]


# solve and update

def metric_of(p_f, ctt_f):
    pp = ZERO
    for value in p_f:
        pp = add(pp, mul(value, conj(value)))
    c2 = mul(ctt_f, ctt_f)
    mq = mul(pp, recip(c2))
    shift = mq[2] + 24
    scaled = mq[0] << shift if shift >= 0 else mq[0] >> -shift
    return sat(scaled, 0, (1 << 32) - 1)


def normal_equations(c_f, p_f, ctt_f, taps, delta_shift):
    ld = (ctt_f[0], 0, ctt_f[2] - delta_shift)
    ld2 = mul(ld, ld)
    a = [[ZERO] * taps for _ in range(taps)]
    b = [ZERO] * taps
    for i in range(taps):
        for j in range(taps):
            acc = ZERO
            for l in range(taps):
                acc = add(acc, mul(conj(c_f[i - l]), c_f[j - l]))
            a[i][j] = acc
        a[i][i] = add(a[i][i], ld2)
        acc = ZERO
        for l in range(taps):
            acc = add(acc, mul(conj(c_f[i - l]), p_f[l]))
        b[i] = acc
    return a, b


def eliminate(a, b, taps, pivot_shift):
    """Gaussian elimination with partial pivoting; returns g or None on a pivot discard."""
    inv = [ZERO] * taps
    for k in range(taps):
        best = k
        for r in range(k + 1, taps):
            if size(a[r][k]) > size(a[best][k]):
                best = r
        a[k], a[best] = a[best], a[k]
        b[k], b[best] = b[best], b[k]

        pivot = size(a[k][k])
        if is_zero(a[k][k]):
            return None
        if k > 0 and (1, pivot[1] + pivot_shift, pivot[2]) < size(a[0][0]):
            return None
        inv[k] = recip(a[k][k])

        for r in range(k + 1, taps):
            f = mul(a[r][k], inv[k])
            for j in range(k + 1, taps):
                a[r][j] = sub(a[r][j], mul(f, a[k][j]))
            b[r] = sub(b[r], mul(f, b[k]))

    g = [ZERO] * taps
    for k in range(taps - 1, -1, -1):
        s = b[k]
        for j in range(k + 1, taps):
            s = sub(s, mul(a[k][j], g[j]))
        g[k] = mul(s, inv[k])
    return g


def solve(c, p, ctt, taps, delta_shift, pivot_shift, metric_level):
    c_f = {m: norm(c[m][0], c[m][1], 0) for m in range(-(taps - 1), taps)}
    p_f = [norm(re, im, 0) for re, im in p]
    ctt_f = norm(ctt, 0, 0)

    metric = metric_of(p_f, ctt_f)
    if metric < metric_level:
        return dict(outcome="converged", metric=metric, g=None)

    a, b = normal_equations(c_f, p_f, ctt_f, taps, delta_shift)
    g = eliminate(a, b, taps, pivot_shift)
    if g is None:
        return dict(outcome="pivot", metric=metric, g=None)
    return dict(outcome="commit", metric=metric, g=g)


def step(value, exponent, mu_shift):
    shift = exponent + 15 - mu_shift
    if shift >= 0:
        return sat(value << shift, -(1 << 20), 1 << 20)
    return value >> -shift


def update(w, g, mu_shift):
    new = []
    for (wi, wq), (gre, gim, ge) in zip(w, g):
        new.append((sat16(wi - step(gre, ge, mu_shift)), sat16(wq - step(gim, ge, mu_shift))))
    return new


def estimate(t, x, e, w, cfg, taps):
    corr = correlate(t, x, e, taps)
    if (corr["ctt"] >> 16) < cfg["ctt_floor"]:
        return dict(outcome="ctt", metric=None, w_new=list(w), corr=corr)
    result = solve(corr["c"], corr["p"], corr["ctt"], taps, cfg["delta_shift"],
                   cfg["pivot_shift"], cfg["metric_level"])
    w_new = list(w)
    if result["outcome"] == "commit":
        w_new = update(w, result["g"], cfg["mu_shift"])
    return dict(outcome=result["outcome"], metric=result["metric"], w_new=w_new, corr=corr)


DEFAULT_CONFIG = dict(delta_shift=8, mu_shift=1, pivot_shift=12, metric_level=0, ctt_floor=1)


# signal scenario (floating point, numpy)

def imbalance(gain_db, phase_deg):
    import numpy as np
    g = 10.0 ** (gain_db / 20.0)
    phi = np.deg2rad(phase_deg)
    k1 = (1.0 + g * np.exp(-1j * phi)) / 2.0
    k2 = (1.0 - g * np.exp(1j * phi)) / 2.0
    return complex(k1), complex(k2)


def ofdm(rng, n, bins, fft=256):
    import numpy as np
    symbols = -(-n // fft)
    grid = np.zeros((symbols, fft), complex)
    grid[:, bins] = (rng.choice([-1.0, 1.0], (symbols, len(bins)))
                     + 1j * rng.choice([-1.0, 1.0], (symbols, len(bins))))
    return np.fft.ifft(grid, axis=1).reshape(-1)[:n]


def quantize(signal):
    import numpy as np
    i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def scenario(n=8192, seed=1, subband=None, leak_gain=(0.5, 0.4, 0.6, 0.45),
             leak_phase=(0.0, 90.0, 180.0, -60.0), leak_delay=(0, 1, 2, 1),
             echo=0.2, gain_db=(0.4, -0.5, 0.3, 0.45), phase_deg=(3.0, -2.5, 2.0, 3.5),
             downlink_db=-10.0, noise_db=-60.0, floor_db=None, peak=0.5, fft=256):
    """Transmit reference and four receive streams.

    subband: None for a full-band uplink, else (fraction, centre) of the band, centre in
    cycles per sample. The downlink fills the bins that the uplink leaves free. floor_db
    adds a flat transmitter floor relative to the uplink power. Leakage per antenna is
    gain * exp(j phase) * (delta[n - delay] + echo * delta[n - delay - 1]).
    """
    import numpy as np
    rng = np.random.default_rng(seed)
    occupied = np.arange(1, fft)
    if subband is not None:
        fraction, centre = subband
        width = max(1, int(round(fraction * fft)))
        first = int(round(centre * fft)) - width // 2
        occupied = np.arange(first, first + width) % fft
    free = np.setdiff1d(np.arange(1, fft), occupied)

    uplink = ofdm(rng, n, occupied, fft)
    uplink /= np.sqrt(np.mean(np.abs(uplink) ** 2))
    if floor_db is not None:
        uplink = uplink + 10 ** (floor_db / 20) * (rng.standard_normal(n) + 1j * rng.standard_normal(n)) / np.sqrt(2)
    tx_scale = peak * 32768 / np.max(np.abs(np.concatenate([uplink.real, uplink.imag])))
    tx = quantize(uplink * tx_scale)
    t = np.array([complex(*s) for s in tx])

    rx = []
    truth = dict(k1=[], k2=[], w_ideal=[], leak=[], delay=list(leak_delay), rx_scale=[],
                 occupied=occupied, fft=fft, tx_scale=tx_scale)
    for a in range(4):
        h = leak_gain[a] * np.exp(1j * np.deg2rad(leak_phase[a]))
        channel = np.zeros(leak_delay[a] + 2, complex)
        channel[leak_delay[a]] = h
        channel[leak_delay[a] + 1] = h * echo
        leak = np.convolve(t, channel)[:n]
        downlink = np.zeros(n, complex)
        if len(free) and downlink_db is not None:
            downlink = ofdm(rng, n, free, fft)
            downlink *= 10 ** (downlink_db / 20) * np.sqrt(np.mean(np.abs(leak) ** 2) / np.mean(np.abs(downlink) ** 2))
        z = leak + downlink
        z = z + 10 ** (noise_db / 20) * np.sqrt(np.mean(np.abs(z) ** 2) / 2) * (rng.standard_normal(n) + 1j * rng.standard_normal(n))
        k1, k2 = imbalance(gain_db[a], phase_deg[a])
        x = k1 * z + k2 * np.conj(z)
        scale = peak * 32768 / np.max(np.abs(np.concatenate([x.real, x.imag])))
        rx.append(quantize(x * scale))
        w0 = -k2 / np.conj(k1)
        truth["k1"].append(k1 * scale)
        truth["k2"].append(k2 * scale)
        truth["leak"].append(channel * scale)
        truth["rx_scale"].append(scale)
        truth["w_ideal"].append([(sat16(int(round(w0.real * 32768))), sat16(int(round(w0.imag * 32768))))]
                                + [(0, 0)] * 5)
    return dict(tx=tx, rx=rx, truth=truth)
