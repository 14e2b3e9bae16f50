"""Bit-exact reference model of the PRACH preamble detector."""

import math

import numpy as np

SUBCARRIERS = 139
BINS = 256
STAGES = 8
PREAMBLES = 64
U32_MAX = (1 << 32) - 1


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(x, low, high)


# arithmetic

def zc_conj_table(u):
    u %= SUBCARRIERS
    table = []
    for k in range(SUBCARRIERS):
        q = (u * (k * (k + 1) // 2)) % SUBCARRIERS
        angle = 2.0 * math.pi * q / SUBCARRIERS
        table.append((math.floor(2047.0 * math.cos(angle) + 0.5),
                      math.floor(2047.0 * math.sin(angle) + 0.5)))
    return table


def twiddle_table():
    table = []
    for m in range(BINS // 2):
        angle = 2.0 * math.pi * m / BINS
        table.append((math.floor(1024.0 * math.cos(angle) + 0.5),
                      math.floor(1024.0 * math.sin(angle) + 0.5)))
    return table


_ZC_CACHE = {}
_TWIDDLE = np.array(twiddle_table(), dtype=np.int64)


def _zc_arrays(u):
    u %= SUBCARRIERS
    if u not in _ZC_CACHE:
        table = np.array(zc_conj_table(u), dtype=np.int64)
        _ZC_CACHE[u] = (table[:, 0], table[:, 1])
    return _ZC_CACHE[u]


def _correlate(i, q, u):
    c, s = _zc_arrays(u)
    a = i * c - q * s
    b = i * s + q * c
    xi = np.zeros(BINS, dtype=np.int64)
    xq = np.zeros(BINS, dtype=np.int64)
    xi[:SUBCARRIERS] = (a + 8192) >> 14
    xq[:SUBCARRIERS] = (b + 8192) >> 14
    return xi, xq


def _stage(xi, xq, s):
    span = BINS >> (s - 1)
    half = span // 2
    xi = xi.reshape(-1, 2, half)
    xq = xq.reshape(-1, 2, half)
    ai, bi = xi[:, 0, :], xi[:, 1, :]
    aq, bq = xq[:, 0, :], xq[:, 1, :]
    ui, uq = ai + bi, aq + bq
    di, dq = ai - bi, aq - bq
    m = np.arange(half) << (s - 1)
    c, sn = _TWIDDLE[m, 0], _TWIDDLE[m, 1]
    vi = (di * c - dq * sn + 512) >> 10
    vq = (di * sn + dq * c + 512) >> 10
    if s % 2 == 0:
        ui, uq, vi, vq = [(x + 1) >> 1 for x in (ui, uq, vi, vq)]
    bits = 14 if s == STAGES else 15
    out_i = np.stack([sat(ui, bits), sat(vi, bits)], axis=1).reshape(-1)
    out_q = np.stack([sat(uq, bits), sat(vq, bits)], axis=1).reshape(-1)
    return out_i, out_q


_BITREV8 = np.array([bitrev(n, 8) for n in range(BINS)])


def _ifft(xi, xq):
    for s in range(1, STAGES + 1):
        xi, xq = _stage(xi, xq, s)
    # x(n) holds bin bitrev8(n)
    return xi[_BITREV8], xq[_BITREV8]


def _split(pairs):
    array = np.array(pairs, dtype=np.int64).reshape(-1, 2)
    return array[:, 0].copy(), array[:, 1].copy()


def _pairs(i, q):
    return [(int(a), int(b)) for a, b in zip(i, q)]


def correlate(samples, u):
    i, q = _split(samples)
    return _pairs(*_correlate(i, q, u))


def ifft_stages(spectrum):
    xi, xq = _split(spectrum)
    result = [_pairs(xi, xq)]
    for s in range(1, STAGES + 1):
        xi, xq = _stage(xi, xq, s)
        result.append(_pairs(xi, xq))
    return result


def ifft(spectrum):
    return _pairs(*_ifft(*_split(spectrum)))


def power(bins):
    i, q = _split(bins)
    return [int(p) for p in i * i + q * q]


def _profile_term(i, q, u):
    bi, bq = _ifft(*_correlate(i, q, u))
    return bi * bi + bq * bq


# configuration

class Config:
    def __init__(self, repeats=12, occasions=2, roots=(1, 2, 3, 4, 5, 6, 7, 8),
                 width=32, threshold=64, tag=0):
        assert 1 <= repeats <= 16 and occasions in (1, 2)
        assert 1 <= len(roots) <= 8 and 1 <= width <= 256
        self.repeats = repeats
        self.occasions = occasions
        self.roots = list(roots)
        self.width = width
        self.threshold = threshold
        self.tag = tag

    def registers(self):
        """SWEEP, WINDOW, THRESHOLD, ROOTS_LOW, ROOTS_HIGH as written on the ring."""
        slots = self.roots + [0] * (8 - len(self.roots))
        sweep = ((self.repeats - 1) | ((self.occasions - 1) << 4)
                 | ((len(self.roots) - 1) << 8))
        low = sum(slots[n] << (8 * n) for n in range(4))
        high = sum(slots[4 + n] << (8 * n) for n in range(4))
        return [sweep, self.width - 1, self.threshold, low, high]

    @classmethod
    def from_registers(cls, sweep, window, threshold, low, high, tag):
        count = ((sweep >> 8) & 7) + 1
        slots = [(low >> (8 * n)) & 0xFF for n in range(4)]
        slots += [(high >> (8 * n)) & 0xFF for n in range(4)]
        return cls(repeats=(sweep & 0xF) + 1, occasions=((sweep >> 4) & 1) + 1,
                   roots=slots[:count], width=(window & 0xFF) + 1,
                   threshold=threshold & 0xFFFF, tag=tag & 0xFF)

    def __repr__(self):
        return (f"Config(N={self.repeats}, O={self.occasions}, roots={self.roots}, "
                f"W={self.width}, T={self.threshold}, tag={self.tag})")


RESET_CONFIG = Config.from_registers(0x71B, 0x1F, 0x40, 0x04030201, 0x08070605, 0)


# selection and reports

def select(profile, width, root_slot):
    """(preamble, offset, metric) for every window in use of one profile."""
    profile = [int(p) for p in profile]
    mean = sum(profile) >> 8
    shift = mean.bit_length() - 1 if mean else 0
    windows = BINS // width
    found = []
    for v in range(windows):
        preamble = root_slot * windows + v
        if preamble >= PREAMBLES:
            break
        segment = profile[v * width:(v + 1) * width]
        peak = max(segment)
        offset = segment.index(peak)
        found.append((preamble, offset, min(peak >> shift, 0xFFFF)))
    return found


def detection_report(tag, occasion, preamble, beam, offset, metric):
    return ((1 << 60) | (tag << 52) | (occasion << 48) | (preamble << 40)
            | (beam << 36) | (offset << 24) | metric)


def end_report(tag, occasion, count):
    return (2 << 60) | (tag << 52) | (occasion << 48) | count


def kept_repeats(beams):
    return [n > 0 and beams[n] == beams[n - 1] for n in range(len(beams))]


def beam_intervals(beams):
    """Lists of repeat numbers, one list for each run of equal beams."""
    intervals = []
    for n, beam in enumerate(beams):
        if n and beam == beams[n - 1]:
            intervals[-1].append(n)
        else:
            intervals.append([n])
    return intervals


def sweep_reports(config, beams, repeats):
    """Reports of a complete sweep.

    beams[n] is the beam tag of repeat n, repeats[n][g] the 139 (I, Q)
    samples of group g = 2 x occasion + polarization."""
    best = [[None] * PREAMBLES for _ in range(config.occasions)]
    for interval in beam_intervals(beams):
        kept = interval[1:]
        if not kept:
            continue
        beam = beams[interval[0]]
        for o in range(config.occasions):
            for r, u in enumerate(config.roots):
                profile = np.zeros(BINS, dtype=np.int64)
                for n in kept:
                    for p in range(2):
                        i, q = _split(repeats[n][2 * o + p])
                        profile += _profile_term(i, q, u)
                profile = np.minimum(profile, U32_MAX)
                for preamble, offset, metric in select(profile, config.width, r):
                    if metric <= config.threshold:
                        continue
                    entry = best[o][preamble]
                    if entry is None or entry[2] < metric:
                        best[o][preamble] = (beam, offset, metric)
    reports = []
    for o in range(config.occasions):
        count = 0
        for preamble, entry in enumerate(best[o]):
            if entry is not None:
                reports.append(detection_report(config.tag, o, preamble, *entry))
                count += 1
        reports.append(end_report(config.tag, o, count))
    return reports


def decode_report(word):
    kind = word >> 60
    fields = {"kind": kind, "tag": (word >> 52) & 0xFF, "occasion": (word >> 48) & 1}
    if kind == 1:
        fields.update(preamble=(word >> 40) & 0x3F, beam=(word >> 36) & 7,
                      offset=(word >> 24) & 0xFF, metric=word & 0xFFFF)
    else:
        fields.update(count=word & 0x7F)
    return fields


# whole block

GROUP_ORDER = [(0, 0), (0, 1), (1, 0), (1, 1)]


class Sweep:
    def __init__(self, config, beam):
        self.config = config
        self.beams = [beam]
        self.repeats = [[]]
        self.group = 0
        self.position = 0
        self.samples = []

    def expected(self):
        repeat = len(self.beams) - 1
        occasion, polarization = GROUP_ORDER[self.group]
        beam = self.beams[repeat] if (self.group or self.position) else None
        return repeat, occasion, polarization, beam


class Block:
    """Beat-level model of the ingest and the report stream.

    Set ``config`` to the committed configuration before feeding the beat
    that may start a sweep. Completed sweeps are appended to ``finished`` as
    (config, beams, reports). Abandoned sweeps are counted and dropped."""

    def __init__(self, config=None):
        self.config = config or RESET_CONFIG
        self.reset()

    def reset(self):
        self.sweep = None
        self.discarding = False
        self.finished = []
        self.abandoned = 0
        self.correlations = 0
        self.gaps = 0
        self.beats = 0

    def _start(self, beam):
        self.sweep = Sweep(self.config, beam)
        self.discarding = False

    def feed(self, data, occasion, polarization, repeat, beam):
        self.beats += 1
        sweep_start = (repeat, occasion, polarization) == (0, 0, 0)

        # idle or discarding, the next beat tagged (0, 0, 0) starts a sweep
        if self.sweep is None:
            if sweep_start:
                self._start(beam)
            else:
                self.discarding = True
                return
        else:
            want = self.sweep.expected()
            if (repeat, occasion, polarization) != want[:3] or (
                    want[3] is not None and beam != want[3]):
                self.sweep = None
                self.abandoned += 1
                if sweep_start:
                    self._start(beam)
                else:
                    self.discarding = True
                    return
        self._take(data, beam)

    def _take(self, data, beam):
        sweep = self.sweep
        if sweep.group == 0 and sweep.position == 0:
            sweep.beams[-1] = beam
        i = (data >> 16) & 0xFFFF
        q = data & 0xFFFF
        sweep.samples.append((i - 0x10000 if i & 0x8000 else i,
                              q - 0x10000 if q & 0x8000 else q))
        sweep.position += 1
        if sweep.position < SUBCARRIERS:
            return
        sweep.repeats[-1].append(sweep.samples)
        sweep.samples = []
        sweep.position = 0
        sweep.group += 1
        if sweep.group < 2 * sweep.config.occasions:
            return
        sweep.group = 0
        repeat = len(sweep.beams) - 1
        if repeat and sweep.beams[repeat] == sweep.beams[repeat - 1]:
            count = 2 * sweep.config.occasions * len(sweep.config.roots)
            self.correlations += count
            self.gaps += count - 1
        if len(sweep.beams) < sweep.config.repeats:
            sweep.beams.append(None)
            sweep.repeats.append([])
            return
        reports = sweep_reports(sweep.config, sweep.beams, sweep.repeats)
        self.finished.append((sweep.config, list(sweep.beams), reports))
        self.sweep = None


def pack_sample(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def repeat_beats(groups, repeat, beam, occasions):
    """Beats (data, occasion, polarization, repeat, beam) of one clean repeat."""
    beats = []
    for g in range(2 * occasions):
        occasion, polarization = GROUP_ORDER[g]
        for i, q in groups[g]:
            beats.append((pack_sample(i, q), occasion, polarization, repeat, beam))
    return beats


def preamble_samples(u, delay, amplitude, phase=0.0):
    """Frequency-domain preamble A z_u(k) exp(-j 2 pi k d / 256) as complex values."""
    k = np.arange(SUBCARRIERS)
    zc = np.exp(-1j * math.pi * (u % SUBCARRIERS) * k * (k + 1) / SUBCARRIERS)
    return amplitude * zc * np.exp(-2j * math.pi * k * delay / BINS + 1j * phase)


def quantize(values):
    i = np.clip(np.floor(values.real + 0.5), -32768, 32767).astype(np.int64)
    q = np.clip(np.floor(values.imag + 0.5), -32768, 32767).astype(np.int64)
    return [(int(a), int(b)) for a, b in zip(i, q)]


# self-checks

def _check_arithmetic():
    zc = zc_conj_table(1)
    assert zc[0] == (2047, 0) and len(zc) == SUBCARRIERS
    tw = twiddle_table()
    assert tw[0] == (1024, 0) and tw[64] == (0, 1024) and tw[32] == (724, 724)

    rng = np.random.default_rng(5)
    samples = [(int(a), int(b)) for a, b in rng.integers(-3000, 3000, (SUBCARRIERS, 2))]
    spectrum = correlate(samples, 25)
    assert len(spectrum) == BINS and spectrum[SUBCARRIERS:] == [(0, 0)] * 117

    # against a floating-point inverse transform scaled by 1/16
    bins = ifft(spectrum)
    reference = np.fft.ifft(np.array([complex(*x) for x in spectrum])) * BINS / 16
    error = np.abs(np.array([complex(*b) for b in bins]) - reference)
    assert error.max() < 6, error.max()

    stages = ifft_stages(spectrum)
    assert len(stages) == STAGES + 1 and stages[0] == spectrum
    final = stages[-1]
    assert all(bins[b] == final[bitrev(b, 8)] for b in range(BINS))

    full = [(32767, -32768)] * SUBCARRIERS
    for value in ifft(correlate(full, 7)):
        assert all(-8192 <= part <= 8191 for part in value)


def _check_detection():
    config = Config(repeats=3, occasions=2, roots=[25, 31], width=32, threshold=30, tag=0x5A)
    root_slot, window, offset, beam = 1, 5, 7, 3
    clean = quantize(preamble_samples(31, window * 32 + offset, 3000.0))
    silent = [(0, 0)] * SUBCARRIERS
    groups = [clean, clean, silent, silent]
    block = Block(config)
    for n in range(config.repeats):
        for beat in repeat_beats(groups, n, beam, 2):
            block.feed(*beat)
    assert len(block.finished) == 1
    reports = [decode_report(w) for w in block.finished[0][2]]
    detections = [r for r in reports if r["kind"] == 1]
    assert len(detections) == 1, reports
    found = detections[0]
    assert found["preamble"] == root_slot * 8 + window and found["offset"] == offset
    assert found["beam"] == beam and found["tag"] == 0x5A and found["occasion"] == 0
    assert reports[-2] == {"kind": 2, "tag": 0x5A, "occasion": 0, "count": 1}
    assert reports[-1] == {"kind": 2, "tag": 0x5A, "occasion": 1, "count": 0}

    # a tag error abandons the sweep, and a clean sweep after it is reported whole
    block = Block(config)
    beats = repeat_beats(groups, 0, beam, 2) + repeat_beats(groups, 1, beam, 2)[:300]
    beats += [b for n in range(3) for b in repeat_beats(groups, n, beam, 2)]
    for beat in beats:
        block.feed(*beat)
    assert block.abandoned == 1 and len(block.finished) == 1


def self_check():
    _check_arithmetic()
    _check_detection()


if __name__ == "__main__":
    self_check()
    print("model self-check passed")
