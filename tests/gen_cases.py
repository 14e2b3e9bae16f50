#!/usr/bin/env python3
"""Writes the stimulus and expected reports of tb/prach_tb.sv into tests/cases/."""

import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import prach_model as pm  # noqa: E402

CASES = ROOT / "tests" / "cases"
BANNER = "// made by tests/gen_cases.py, do not edit"

BLOCK_WORDS = 4 * pm.SUBCARRIERS
RECORD_WORDS = 64
ENTRY_WORDS = 3
MAX_ENTRIES = 18
CONTENTS = 16
INDEX_WORDS = 4 * CONTENTS
NONE = 0xFFFFFFFF

MAX_RECORDS = 64
MAX_BLOCKS = 64
MAX_REPORTS = 4096

CUT, FLIP, SKIP = 1, 2, 3

# record flags
DRAIN = 1


def xorshift(x):
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


class Entry:
    def __init__(self, repeat, beam, block, seed=0, shift=4, kind=0, group=0, position=0):
        self.repeat = repeat
        self.beam = beam
        self.block = block
        self.seed = seed
        self.shift = shift
        self.kind = kind
        self.group = group
        self.position = position

    def words(self):
        return [(self.repeat & 0xF) | ((self.beam & 7) << 4) | ((self.shift & 0xF) << 8) | (self.block << 16),
                self.seed & 0xFFFFFFFF,
                (self.kind << 28) | (self.group << 24) | self.position]

    def beats(self, occasions, samples):
        """Beats as the testbench sends them, mirrored there in send_entry."""
        beats = []
        x = self.seed
        index = 0
        for g in range(2 * occasions):
            if self.kind == SKIP and g == self.group:
                continue
            occasion, polarization = pm.GROUP_ORDER[g]
            for k in range(pm.SUBCARRIERS):
                if self.kind == CUT and index >= self.position:
                    return beats
                x = xorshift(x)
                i, q = samples[self.block * BLOCK_WORDS + g * pm.SUBCARRIERS + k]
                i = sat16(i + (signed16(x >> 16) >> self.shift))
                q = sat16(q + (signed16(x) >> self.shift))
                beam = self.beam
                if self.kind == FLIP and index >= self.position:
                    beam ^= 1
                beats.append((pm.pack_sample(i, q), occasion, polarization, self.repeat, beam))
                index += 1
        return beats


class Record:
    def __init__(self, entries, occasions, variants, configure=None, flags=0):
        assert len(entries) <= MAX_ENTRIES
        self.entries = entries
        self.occasions = occasions
        self.variants = list(variants)
        self.configure = configure
        self.flags = flags
        self.expected = {}
        self.finished = 0
        self.abandoned = 0


class Run:
    def __init__(self, name, contents, sequential=False):
        self.name = name
        self.contents = [pm.RESET_CONFIG] + list(contents)
        assert len(self.contents) <= CONTENTS
        self.sequential = sequential
        self.samples = []
        self.records = []
        self.second_pool = None
        self.rng = np.random.default_rng(sum(map(ord, name)))
        self._blocks = {}

    # stimulus

    def block(self, preambles, beam, occasions, scale=1.0):
        """Index of a sample block holding the preambles as received on one beam.

        A preamble is (occasion, root, delay, amplitude, best beam, phase)."""
        key = (tuple(preambles), beam, occasions, scale)
        if key in self._blocks:
            return self._blocks[key]
        groups = []
        for g in range(4):
            occasion, polarization = pm.GROUP_ORDER[g]
            values = np.zeros(pm.SUBCARRIERS, dtype=complex)
            if occasion < occasions:
                for p_occasion, root, delay, amplitude, best, phase in preambles:
                    if p_occasion != occasion:
                        continue
                    gain = 1.0 if beam == best else 0.5 / (1 + abs(beam - best))
                    gain *= scale * (0.8 if polarization else 1.0)
                    values += pm.preamble_samples(root, delay, amplitude * gain, phase + 1.3 * polarization)
            groups.append(pm.quantize(values))
        index = len(self.samples) // BLOCK_WORDS
        for group in groups:
            self.samples.extend(group)
        self._blocks[key] = index
        return index

    def raw_block(self, groups):
        index = len(self.samples) // BLOCK_WORDS
        for g in range(4):
            self.samples.extend(groups[g] if g < len(groups) else [(0, 0)] * pm.SUBCARRIERS)
        return index

    def seed(self):
        return int(self.rng.integers(1, 1 << 32))

    def preambles(self, config, count, beams, amplitudes=(1000, 2600), occasions=None):
        """Random preambles on distinct preamble numbers of each occasion."""
        occasions = occasions or config.occasions
        windows = pm.BINS // config.width
        usable = [(r, v) for r in range(len(config.roots)) for v in range(windows) if r * windows + v < 64]
        found = []
        for occasion in range(occasions):
            picks = self.rng.choice(len(usable), size=min(count, len(usable)), replace=False)
            for pick in picks:
                r, v = usable[pick]
                offset = int(self.rng.integers(0, config.width))
                amplitude = float(self.rng.uniform(*amplitudes))
                best = int(self.rng.choice(beams))
                phase = float(self.rng.uniform(0, 2 * math.pi))
                found.append((occasion, config.roots[r], v * config.width + offset, amplitude, best, phase))
        return found

    def sweep(self, content, beams, preambles, shift=4, noise=True, scale=1.0, configure=False,
              variants=None, flags=0):
        config = self.contents[content]
        kept = {beams[n] for n in range(1, len(beams)) if beams[n] == beams[n - 1]}
        entries = []
        for n, beam in enumerate(beams):
            # a cyclic prefix of an interval with nothing kept is only checked for its tags
            seen = beam if beam in kept else min(kept, default=beam)
            block = self.block(preambles, seen, config.occasions, scale)
            entries.append(Entry(n, beam, block, self.seed() if noise else 0, shift))
        return self.add(entries, config.occasions, variants or [content], content if configure else None, flags)

    def add(self, entries, occasions, variants, configure=None, flags=0):
        record = Record(entries, occasions, variants, configure, flags)
        self.records.append(record)
        return record

    # expected reports

    def solve(self):
        block = pm.Block()
        for record in self.records:
            beats = [b for e in record.entries for b in e.beats(record.occasions, self.samples)]
            for content in record.variants:
                if not self.sequential:
                    block = pm.Block()
                block.config = self.contents[content]
                done, lost = len(block.finished), block.abandoned
                correlations, gaps = block.correlations, block.gaps
                for number, beat in enumerate(beats):
                    before = len(block.finished)
                    block.feed(*beat)
                    assert len(block.finished) == before or number == len(beats) - 1
                reports = [w for _, _, words in block.finished[done:] for w in words]
                record.expected[content] = (reports, block.correlations - correlations, block.gaps - gaps)
                record.finished = len(block.finished) - done
                record.abandoned = block.abandoned - lost
                if self.sequential:
                    assert len(record.variants) == 1

    def detections(self, record, content=None):
        content = record.variants[0] if content is None else content
        return [pm.decode_report(w) for w in record.expected[content][0] if w >> 60 == 1]

    # files

    def write(self):
        expect = []
        index = []
        records = []
        for record in self.records:
            words = [len(record.entries), record.occasions,
                     NONE if record.configure is None else record.configure, record.flags,
                     record.finished, record.abandoned, 0, 0]
            for entry in record.entries:
                words += entry.words()
            records += words + [0] * (RECORD_WORDS - len(words))
            for content in range(CONTENTS):
                if content in record.expected:
                    reports, correlations, gaps = record.expected[content]
                    index += [len(expect), len(reports), correlations, gaps]
                    expect += [w & ~(0xFF << 52) for w in reports]
                else:
                    index += [NONE, 0, 0, 0]
        contents = []
        for config in self.contents:
            contents += config.registers() + [0, 0, 0]
        pool = len(self.records) if self.second_pool is None else self.second_pool
        header = [len(self.records), len(self.contents), len(self.samples) // BLOCK_WORDS, len(expect), pool]
        assert len(self.records) <= MAX_RECORDS and header[2] <= MAX_BLOCKS and len(expect) <= MAX_REPORTS
        files = {
            "header": (header, 8),
            "records": (records, 8),
            "index": (index, 8),
            "contents": (contents, 8),
            "samples": ([pm.pack_sample(i, q) for i, q in self.samples], 8),
            "expect": (expect or [0], 16),
        }
        for part, (values, digits) in files.items():
            path = CASES / f"{self.name}_{part}.hex"
            lines = [BANNER] + [f"{v:0{digits}x}" for v in values]
            path.write_text("\n".join(lines) + "\n")


def config(**keys):
    return pm.Config(**keys)


def small_configs(settings):
    return [config(repeats=2, occasions=1, roots=[u], width=w, threshold=t) for u, w, t in settings]


SMALL = ((25, 32, 30), (34, 16, 30), (61, 64, 25), (97, 24, 35), (113, 40, 30))
SMALL_PREAMBLES = [(0, r, d, 2000.0, 3, 0.3 * d) for r, d in ((25, 40), (34, 90), (61, 150), (97, 200), (113, 10))]


# runs

def workload():
    full = config(repeats=12, occasions=2, roots=[1, 25, 34, 61, 97, 113, 129, 138], width=32, threshold=40)
    run = Run("workload", [full])
    beams = [0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5]
    records = []
    for n in range(2):
        # the first and last preamble numbers, in both occasions
        edge = [(o, full.roots[r], 32 * v + 9 + o, 2400.0, 2 * n + o, 0.5) for o in range(2) for r, v in ((0, 0), (7, 7))]
        records.append(run.sweep(1, beams, run.preambles(full, 7, range(6)) + edge, configure=n == 0))
    run.solve()
    for record in records:
        numbers = {(d["occasion"], d["preamble"]) for d in run.detections(record)}
        assert {(0, 0), (0, 63), (1, 0), (1, 63)} <= numbers, numbers
    return run


def stalls():
    busy = config(repeats=4, occasions=2, roots=[25, 34, 97], width=20, threshold=30)
    run = Run("stalls", [busy])
    for n in range(6):
        run.sweep(1, [2, 2, 5, 5], run.preambles(busy, 12, [2, 5]), configure=n == 0)
    run.solve()
    return run


def beams():
    six = config(repeats=12, occasions=2, roots=[34, 61], width=32, threshold=40)
    one = config(repeats=12, occasions=1, roots=[97, 25], width=32, threshold=40)
    two = config(repeats=4, occasions=2, roots=[1, 25, 34, 61, 97, 113, 129, 138], width=32, threshold=40)
    short = config(repeats=2, occasions=2, roots=[113], width=64, threshold=40)
    ties = config(repeats=6, occasions=1, roots=[61], width=32, threshold=40)
    run = Run("beams", [six, one, two, short, ties])

    # every beam wins a different preamble in each occasion
    order = [3, 0, 5, 1, 4, 2]
    plan = [b for b in order for _ in range(2)]
    preambles = []
    for occasion in range(2):
        for n, beam in enumerate(order):
            slot, window = divmod((n * 5 + 3 * occasion) % 16, 8)
            preambles.append((occasion, six.roots[slot], window * 32 + 4 + 3 * n, 2200.0, beam, 0.7 * n))
    winners = run.sweep(1, plan, preambles, configure=True)

    run.sweep(2, [6] * 12, run.preambles(one, 6, [6]), configure=True)
    run.sweep(3, [7, 7, 2, 2], run.preambles(two, 10, [7, 2]), configure=True)
    run.sweep(4, [4, 4], run.preambles(short, 3, [4]), configure=True)

    # equal metrics in two intervals of one beam: the earlier one keeps the entry
    first = run.block(run.preambles(ties, 3, [1]), 1, 1)
    entries = [Entry(0, 1, first, 11), Entry(1, 1, first, 22), Entry(2, 2, first, 33),
               Entry(3, 2, first, 22), Entry(4, 1, first, 55), Entry(5, 1, first, 66)]
    equal = run.add(entries, 1, [5], configure=5)

    weaker = weaker_intervals(run)
    assert len(run.contents) <= CONTENTS
    run.solve()
    check_weaker(run, weaker)
    detections = run.detections(winners)
    for found in detections:
        for p in preambles:
            if p[0] == found["occasion"] and six.roots.index(p[1]) * 8 + p[2] // 32 == found["preamble"]:
                assert found["beam"] == p[4], found
    assert len({d["beam"] for d in detections if d["occasion"] == 0}) == 6, detections
    assert run.detections(equal) and all(d["beam"] == 1 for d in run.detections(equal))
    return run


def shapes():
    run = Run("shapes", [])
    cases = [
        dict(occasions=1, roots=[200], width=1, threshold=20),
        dict(occasions=2, roots=[139, 255, 1, 25, 34, 61, 97, 0], width=256, threshold=20),
        dict(occasions=1, roots=[25, 34, 61, 97, 113], width=37, threshold=30),
        dict(occasions=2, roots=[97, 61, 129], width=139, threshold=30),
        dict(occasions=2, roots=[1, 25, 34, 61, 97, 113], width=1, threshold=20),
        dict(occasions=1, roots=[34, 61, 97, 113], width=8, threshold=30),
        dict(occasions=2, roots=[61, 34], width=128, threshold=0),
        dict(occasions=1, roots=[34, 61, 97, 113, 129, 138, 1], width=9, threshold=0xFFFF),
    ]
    for keys in cases:
        shape = config(repeats=2, **keys)
        run.contents.append(shape)
        preambles = run.preambles(shape, 6, [3])
        if keys["width"] == 37:
            # bins 222 to 255 belong to no window
            preambles.append((0, 25, 230, 2500.0, 3, 0.0))
        run.sweep(len(run.contents) - 1, [3, 3], preambles, configure=True)

    # full scale, saturating at the input and in the IFFT
    loud = config(repeats=3, occasions=2, roots=[25, 34], width=32, threshold=20)
    run.contents.append(loud)
    preambles = [(o, 25 if o == 0 else 34, d, 30000.0, 0, 0.4 * d) for o in range(2) for d in (9, 77, 150)]
    run.sweep(len(run.contents) - 1, [0, 0, 0], preambles, shift=2, configure=True)
    rounding_records(run)
    assert len(run.contents) <= CONTENTS
    run.solve()
    return run


def edges():
    """A tie of peak bins, and a metric equal to the threshold."""
    probe = config(repeats=2, occasions=1, roots=[61], width=32, threshold=1)
    base = config(repeats=2, occasions=1, roots=[97], width=64, threshold=0)
    run = Run("edges", [probe, base])

    tie_groups = None
    for attempt in range(400):
        rng = np.random.default_rng(1000 + attempt)
        groups = [[(int(a), int(b)) for a, b in rng.integers(-60, 61, (pm.SUBCARRIERS, 2))] for _ in range(2)]
        profile = sum(np.array(pm.power(pm.ifft(pm.correlate(g, 61))), dtype=np.int64) for g in groups)
        mean = int(profile.sum()) >> 8
        shift = mean.bit_length() - 1 if mean else 0
        for v in range(8):
            window = profile[v * 32:(v + 1) * 32]
            peak = window.max()
            if (window == peak).sum() > 1 and (peak >> shift) > 1:
                tie_groups = groups
        if tie_groups:
            break
    assert tie_groups, "no tie found"
    block = run.raw_block(tie_groups)
    tied = run.add([Entry(0, 5, block), Entry(1, 5, block)], 1, [1], configure=1)

    preambles = [(0, 97, 20, 1500.0, 2, 0.0), (0, 97, 140, 2500.0, 2, 1.0), (0, 97, 230, 900.0, 2, 2.0)]
    trial = run.sweep(2, [2, 2], preambles, configure=True)
    run.solve()
    level = sorted(d["metric"] for d in run.detections(trial))[1]
    for threshold in (level, level - 1):
        run.contents.append(config(repeats=2, occasions=1, roots=[97], width=64, threshold=threshold))
        content = len(run.contents) - 1
        run.add(trial.entries, 1, [content], configure=content)
    run.solve()
    assert run.detections(tied), "tie case reports nothing"
    at, below = run.records[-2], run.records[-1]
    assert level not in [d["metric"] for d in run.detections(at)]
    assert level in [d["metric"] for d in run.detections(below)]
    return run


def booth_bit(value, coefficient):
    """Bit 1 of the radix-4 Booth row of value times the lowest digit of coefficient."""
    one = coefficient & 1
    two = (coefficient >> 1) & 1 & ~coefficient & 1
    magnitude = ((value >> 1) & 1) if one else ((value & 1) if two else 0)
    return magnitude ^ ((coefficient >> 1) & 1)


def rounding_spectrum(rng, limit):
    """Stage-1 inputs whose rotated Q part lies just below a rounding step.

    Butterfly j gets a difference d = X(j) with d_I s(j) + d_Q c(j) at 510 or 511 modulo 1024, so an
    error of 2 in a partial product moves the rounded result. X(128) to X(138) stay 0, so d is X(j)."""
    twiddles = pm.twiddle_table()
    spectrum = [(0, 0)] * pm.SUBCARRIERS
    for j in range(1, 128):
        c, s = twiddles[j]
        good = [(a, b) for a in range(-limit, limit + 1) for b in range(-limit, limit + 1)
                if (a * s + b * c) % 1024 in (510, 511) and booth_bit(b & 0xFFFF, c & 0xFFF) == 0]
        if good:
            spectrum[j] = good[int(rng.integers(len(good)))]
    return spectrum


def samples_for(spectrum, u):
    """Subcarriers that the correlator turns into exactly this spectrum under root u."""
    table = pm.zc_conj_table(u)
    found = []
    for k in range(pm.SUBCARRIERS):
        c, s = table[k]
        z = complex(*spectrum[k]) * 16384 / complex(c, s)
        near = [(int(round(z.real)) + a, int(round(z.imag)) + b) for a in range(-3, 4) for b in range(-3, 4)]
        exact = [(i, q) for i, q in near if ((i * c - q * s + 8192) >> 14, (i * s + q * c + 8192) >> 14) == spectrum[k]]
        assert exact, (k, spectrum[k])
        found.append(exact[0])
    return found


def interval_metrics(run, record, first, last):
    """Metric of every (occasion, preamble) above threshold from repeats first to last alone."""
    config = run.contents[record.variants[0]]
    repeats = []
    for entry in record.entries[first:last + 1]:
        beats = entry.beats(record.occasions, run.samples)
        groups = [[] for _ in range(2 * record.occasions)]
        for data, occasion, polarization, _, _ in beats:
            i, q = signed16(data >> 16), signed16(data)
            groups[2 * occasion + polarization].append((i, q))
        repeats.append(groups)
    beams = [0] * len(repeats)
    found = {}
    for word in pm.sweep_reports(config, beams, repeats):
        d = pm.decode_report(word)
        if d["kind"] == 1:
            found[(d["occasion"], d["preamble"])] = d["metric"]
    return found


def weaker_intervals(run):
    """A weaker later interval never replaces a held entry, in both occasions and at several widths.

    Each double sweep follows a single-occasion sweep, and holds a loud preamble at bin 0 of root
    slot 0 in occasion 1, which dominates the first profile word of that occasion."""
    records = []
    for width, threshold in ((1, 3), (5, 6), (32, 12), (64, 12)):
        single = config(repeats=2, occasions=1, roots=[97], width=width, threshold=threshold)
        double = config(repeats=4, occasions=2, roots=[61, 34, 113], width=width, threshold=threshold)
        run.contents += [single, double]
        run.sweep(len(run.contents) - 2, [4, 4], run.preambles(single, 4, [4]), configure=True)
        scene = run.preambles(double, 6, [2]) + [(1, 61, 0, 9000.0, 2, 0.3)]
        near = run.block(scene, 2, 2)
        far = run.block(scene, 3, 2)
        entries = [Entry(0, 2, near, run.seed(), 6), Entry(1, 2, near, run.seed(), 6),
                   Entry(2, 5, far, run.seed(), 4), Entry(3, 5, far, run.seed(), 4)]
        records.append(run.add(entries, 2, [len(run.contents) - 1], configure=len(run.contents) - 1))
    return records


def check_weaker(run, records):
    for record in records:
        first = interval_metrics(run, record, 0, 1)
        later = interval_metrics(run, record, 2, 3)
        for occasion in range(2):
            weaker = [n for (o, n), metric in later.items() if o == occasion and metric < first.get((o, n), 0)]
            assert weaker, (record.variants, occasion)
        held = {(d["occasion"], d["preamble"]): d["beam"] for d in run.detections(record)}
        assert any(held.get((1, n)) == 2 for (o, n) in later if o == 1)


def rounding_records(run):
    """Designed data that puts the stage-1 products of root 25 next to a rounding step, then full scale."""
    spectrum = rounding_spectrum(run.rng, 8)
    designed = samples_for(spectrum, 25)
    block = run.raw_block([designed, designed[::-1], designed[70:] + designed[:70], designed])
    for width in (1, 4):
        run.contents.append(config(repeats=2, occasions=2, roots=[25, 61], width=width, threshold=0))
        content = len(run.contents) - 1
        run.add([Entry(0, 1, block), Entry(1, 1, block)], 2, [content], configure=content)

    loud = [[(int(a), int(b)) for a, b in run.rng.integers(-32768, 32768, (pm.SUBCARRIERS, 2))] for _ in range(4)]
    block = run.raw_block(loud)
    run.contents.append(config(repeats=3, occasions=2, roots=[25, 34, 61, 97, 113, 129, 138, 1], width=32, threshold=0))
    content = len(run.contents) - 1
    run.add([Entry(0, 3, block), Entry(1, 3, block, run.seed(), 1), Entry(2, 3, block, run.seed(), 1)], 2,
            [content], configure=content)


def malformed():
    fixed = config(repeats=4, occasions=2, roots=[25, 34, 61, 97, 113, 129, 138, 1], width=32, threshold=40)
    run = Run("malformed", [fixed], sequential=True)
    beams = [1, 1, 2, 2]
    # scene a is found in the first beam interval, scene b in the second
    scene_a = run.preambles(fixed, 3, [1]) + [(o, fixed.roots[r], 32 * v + 3, 3500.0, 1, 0.2)
                                              for o in range(2) for r, v in ((0, 0), (7, 7))]
    scene_b = [(o, fixed.roots[r], 32 * v + 11, 2200.0, 2, 0.9) for o in range(2) for r, v in ((2, 3), (4, 1), (5, 6))]

    def entries(scene, repeats=(0, 1, 2, 3), **change):
        found = []
        for n in repeats:
            block = run.block(scene, beams[n], 2)
            found.append(Entry(n, beams[n], block, run.seed(), 4))
        for name, fields in change.items():
            for key, value in fields.items():
                setattr(found[int(name[1:])], key, value)
        return found

    # stray beats with no sweep in progress, which abandon nothing
    stray = entries(scene_b, repeats=(2, 0, 1), r0=dict(kind=CUT, position=200), r1=dict(kind=SKIP, group=0))
    run.add(stray, 2, [1], configure=1)

    # abandoned sweeps of scene a have selected their first interval before the error
    run.add(entries(scene_b), 2, [1])
    run.add(entries(scene_a, r3=dict(kind=FLIP, position=300)), 2, [1])
    run.add(entries(scene_b), 2, [1])
    # a stray part of a repeat after a whole sweep
    run.add(entries(scene_a, repeats=(3,), r0=dict(kind=CUT, position=150)), 2, [1])
    run.add(entries(scene_a, r3=dict(kind=SKIP, group=1)), 2, [1])
    run.add(entries(scene_a, repeats=(0, 1, 2)), 2, [1])
    run.add(entries(scene_b), 2, [1])
    run.add(entries(scene_a, r0=dict(kind=FLIP, position=70)), 2, [1])
    run.add(entries(scene_b), 2, [1])
    skipped = entries(scene_a)
    skipped[2].repeat = 3
    run.add(skipped, 2, [1])
    run.add(entries(scene_a, r3=dict(kind=CUT, position=400)), 2, [1])
    run.add(entries(scene_b), 2, [1])
    # abandoned while the last repeat of the sweep before it is still in the correlator
    run.add(entries(scene_a, r1=dict(kind=FLIP, position=100)), 2, [1])
    run.add(entries(scene_b), 2, [1])
    run.solve()
    done = [record.finished for record in run.records]
    assert done == [0, 1, 0, 1, 0, 0, 0, 1, 0, 1, 0, 0, 1, 0, 1], done
    assert run.records[0].abandoned == 0 and run.records[4].abandoned == 0
    assert sum(record.abandoned for record in run.records) >= 7
    whole = Run("whole", [fixed])
    whole.samples = run.samples
    whole.add(entries(scene_a), 2, [1])
    whole.solve()
    numbers = {(d["occasion"], d["preamble"]) for d in whole.detections(whole.records[0])}
    assert {(0, 0), (0, 63), (1, 0), (1, 63)} <= numbers, numbers
    for record in run.records:
        for found in run.detections(record):
            assert (found["occasion"], found["preamble"]) not in numbers
    return run


def ring():
    run = Run("ring", small_configs(SMALL))
    for content in (1, 1, 2, 3, 5):
        run.sweep(content, [3, 3], SMALL_PREAMBLES)
    run.solve()
    return run


def commits():
    roots = [25, 34, 61, 97]
    phase_a = [config(repeats=2, occasions=2, roots=roots[:2], width=32, threshold=30),
               config(repeats=2, occasions=2, roots=[34, 61, 25], width=20, threshold=30),
               config(repeats=2, occasions=2, roots=[61, 97, 25, 34], width=64, threshold=25),
               config(repeats=2, occasions=2, roots=[97, 25], width=12, threshold=40)]
    phase_b = [config(repeats=12, occasions=1, roots=[25, 61], width=32, threshold=30),
               config(repeats=12, occasions=1, roots=[61, 34, 97], width=16, threshold=30)]
    run = Run("commits", phase_a + phase_b)
    for n in range(14):
        preambles = [(o, int(run.rng.choice(roots)), int(run.rng.integers(0, 256)),
                      float(run.rng.uniform(1200, 2500)), 1, float(run.rng.uniform(0, 6)))
                     for o in range(2) for _ in range(5)]
        run.sweep(1, [1, 1], preambles, variants=[1, 2, 3, 4], configure=n == 0, flags=DRAIN if n == 0 else 0)
    plan = [0, 0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 1]
    for n in range(5):
        preambles = [(0, int(run.rng.choice(roots)), int(run.rng.integers(0, 256)),
                      float(run.rng.uniform(1200, 2500)), 0, 0.5 * k) for k in range(6)]
        run.sweep(5, plan, preambles, variants=[5, 6], configure=n == 0, flags=DRAIN if n == 0 else 0)
    run.solve()
    return run


# contents 1 to 4 differ in one register, one register and three registers
STEPS = ((25, 32, 20), (34, 32, 20), (34, 16, 20), (61, 64, 15))
STEP_PREAMBLES = [(0, r, d, 3000.0, 3, 0.3 * d) for r, d in ((25, 40), (34, 90), (61, 150), (34, 230))]


def core_reset():
    busy = config(repeats=4, occasions=2, roots=[25, 34, 61, 97, 113, 129, 138, 1], width=32, threshold=40)
    run = Run("core_reset", small_configs(STEPS) + [busy])
    edge = [(o, busy.roots[r], 32 * v + 6, 5000.0, 0, 0.4) for o in range(2) for r, v in ((0, 0), (7, 7))]
    for _ in range(2):
        run.sweep(5, [0, 0, 1, 1], run.preambles(busy, 3, [0]) + edge)
        run.sweep(5, [1, 1, 1, 1], [])
    run.second_pool = len(run.records)
    for _ in range(24):
        run.sweep(1, [3, 3], STEP_PREAMBLES, variants=[1, 2, 3, 4])
    run.solve()
    for n in (1, 3):
        assert all(w >> 60 == 2 for w in run.records[n].expected[5][0]), "noise-only sweep detects"
        numbers = {(d["occasion"], d["preamble"]) for d in run.detections(run.records[n - 1])}
        assert {(0, 0), (0, 63), (1, 0), (1, 63)} <= numbers, numbers
    for content in range(1, 5):
        assert run.detections(run.records[-1], content)
    return run


def ring_reset():
    run = Run("ring_reset", small_configs(STEPS[:3]))
    found = [(o, u, 32 * ((3 * u + o) % 8) + 5, 6000.0, 6, 0.1 * u) for o in range(2) for u in (1, 4, 7)]
    for n in range(12):
        plan = [0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 6, 6] if n % 2 == 0 else [0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3]
        run.sweep(0, plan, found, shift=6)
    run.second_pool = len(run.records)
    for _ in range(6):
        run.sweep(1, [3, 3], STEP_PREAMBLES, variants=[1, 2, 3])
    run.solve()
    assert len(run.detections(run.records[0])) >= 4
    return run


def reports_under(run, record, content):
    """Reports of a record run alone under one content, for checks of the generator."""
    block = pm.Block()
    block.config = run.contents[content]
    for entry in record.entries:
        for beat in entry.beats(record.occasions, run.samples):
            block.feed(*beat)
    return [w for _, _, words in block.finished for w in words]


def commit_order():
    """Commits against the staged writes around them, and the set a waiting sweep takes.

    Contents 1 to 4 are what the staged registers hold in the steps of the commit cases: a set on
    root 61, the same set on root 25, on root 34, and on root 34 with threshold 0xFFFF. Only root 25
    finds the clean preamble of record 0. Contents 5 and 6 share N and O and differ in R, W, T and
    the roots, so that record 1 reports differently under them."""
    run = Run("commit_order", [config(repeats=2, occasions=1, roots=[61], width=32, threshold=100),
                               config(repeats=2, occasions=1, roots=[25], width=32, threshold=100),
                               config(repeats=2, occasions=1, roots=[34], width=32, threshold=100),
                               config(repeats=2, occasions=1, roots=[34], width=32, threshold=0xFFFF),
                               config(repeats=2, occasions=1, roots=[97], width=64, threshold=25),
                               config(repeats=2, occasions=1, roots=[113, 61], width=16, threshold=40)])
    clean = run.sweep(2, [3, 3], [(0, 25, 70, 2500.0, 3, 0.4)], noise=False)
    scene = [(0, 97, 150, 2200.0, 5, 0.2), (0, 113, 40, 2400.0, 5, 1.1), (0, 61, 100, 2000.0, 5, 2.0)]
    waiting = run.sweep(5, [5, 5], scene)
    run.add(waiting.entries, 1, [6])
    run.solve()
    assert run.detections(clean)
    for content in (1, 3, 4):
        assert not [w for w in reports_under(run, clean, content) if w >> 60 == 1], content
    assert run.detections(waiting) and run.detections(run.records[2])
    assert reports_under(run, waiting, 5) != reports_under(run, waiting, 6)
    return run


def after_reset():
    """A small sweep that reports differently under each of four sets, for the trials around core resets,
    and a sweep of one repeat, which is only reported, for counting sweeps across a ring reset."""
    run = Run("after_reset", small_configs(SMALL[:4]) + [config(repeats=1, occasions=1, roots=[25])])
    preambles = [(0, u, d, 3000.0, 3, 0.3 * d) for u, d in ((25, 40), (34, 90), (61, 150), (97, 200))]
    trial = run.sweep(1, [3, 3], preambles, shift=6, variants=[1, 2, 3, 4])
    counted = run.sweep(5, [3], [])
    run.solve()
    found = [tuple(trial.expected[content][0]) for content in range(1, 5)]
    assert len(set(found)) == 4 and all(run.detections(trial, content) for content in range(1, 5))
    assert counted.expected[5][0] == [pm.end_report(0, 0, 0)]
    return run


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for build in (workload, stalls, beams, shapes, edges, malformed, ring, commits, core_reset, ring_reset,
                  commit_order, after_reset):
        run = build()
        run.write()
        reports = sum(len(r.expected[c][0]) for r in run.records for c in r.expected)
        detections = sum(1 for r in run.records for c in r.expected for w in r.expected[c][0] if w >> 60 == 1)
        print(f"{run.name}: {len(run.records)} records, {len(run.samples) // BLOCK_WORDS} blocks, "
              f"{reports} reports, {detections} detections")


if __name__ == "__main__":
    main()
