#!/usr/bin/env python3
"""Writes the script and expected reports of the control integration bench.

Script words are 64-bit: bits 63:60 give the step (0 beat, 1 core reset
after the number of cycles in 31:0,
2 wait for the reports so far, 3 status check followed by four words, 4 ring
write with address in 39:32 and data in 31:0, 5 wait for the core to hold
the tag in 7:0, 15 end). A beat carries {data, repeat, occasion,
polarization, beam} in bits 40:0."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import prach_model as model  # noqa: E402

SILENT = [(0, 0)] * model.SUBCARRIERS


def noise(rng, level):
    return [(int(a), int(b)) for a, b in rng.integers(-level, level + 1, (model.SUBCARRIERS, 2))]


def groups_with(rng, root, delay, amplitude, occasion):
    clean = model.quantize(model.preamble_samples(root, delay, amplitude))
    clean = [(a + n, b + m) for (a, b), (n, m) in zip(clean, noise(rng, 40))]
    quiet = noise(rng, 40)
    return [clean, clean, quiet, quiet] if occasion == 0 else [quiet, quiet, clean, clean]


class Case:
    def __init__(self):
        self.script = []
        self.reports = []
        self.block = model.Block()

    def ring_write(self, address, value):
        self.script.append((4 << 60) | (address << 32) | value)

    def commit(self, config):
        for address, value in enumerate(config.registers(), start=1):
            self.ring_write(address, value)
        self.ring_write(6, config.tag)
        self.script.append((5 << 60) | config.tag)
        self.block.config = config

    def beat(self, data, occasion, polarization, repeat, beam):
        self.script.append((data << 9) | (repeat << 5) | (occasion << 4) | (polarization << 3) | beam)
        before = len(self.block.finished)
        self.block.feed(data, occasion, polarization, repeat, beam)
        for _, _, reports in self.block.finished[before:]:
            self.reports.extend(reports)

    def sweep(self, beams, groups_of, cut=None):
        beats = []
        occasions = self.block.config.occasions
        for n, beam in enumerate(beams):
            beats += model.repeat_beats(groups_of(n), n, beam, occasions)
        if cut is not None:
            beats = beats[:cut]
        for b in beats:
            self.beat(*b)

    def wait_reports(self):
        self.script.append((2 << 60) | len(self.reports))

    def core_reset(self, delay):
        self.script.append((1 << 60) | delay)
        self.block.reset()

    def check_status(self, sweeps, abandoned):
        block = self.block
        status = (abandoned << 24) | (sweeps << 16) | (1 << 8) | block.config.tag
        self.script.append(3 << 60)
        self.script += [status, block.correlations, 128 * block.gaps, block.gaps]


def main(out):
    rng = np.random.default_rng(11)
    case = Case()

    wide = model.Config(repeats=6, occasions=2, roots=[25, 31, 7, 90, 3, 64, 129, 138],
                        width=32, threshold=30, tag=0x5A)
    case.commit(wide)
    first = groups_with(rng, 31, 5 * 32 + 7, 3000.0, 0)
    second = groups_with(rng, 90, 2 * 32 + 20, 2500.0, 1)
    case.sweep([1, 1, 1, 2, 2, 2], lambda n: first if n < 3 else second)

    # abandoned sweep, then a clean one reported whole
    short = model.Config(repeats=3, occasions=1, roots=[25, 31], width=17, threshold=20, tag=0x33)
    case.commit(short)
    lone = groups_with(rng, 25, 40, 2800.0, 0)
    case.sweep([4, 4, 4], lambda n: lone, cut=556)
    case.sweep([4, 4, 4], lambda n: lone)
    case.wait_reports()
    case.check_status(sweeps=2, abandoned=1)

    # core reset in mid-sweep after a selection has written an entry, then
    # a sweep without a preamble
    case.sweep([6, 6, 7], lambda n: lone, cut=700)
    case.core_reset(20000)
    quiet = [noise(rng, 20)] * 4
    case.sweep([5, 5, 5], lambda n: quiet)
    case.wait_reports()
    case.check_status(sweeps=1, abandoned=0)
    case.script.append(15 << 60)

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "script.hex"), "w") as handle:
        handle.writelines(f"{word:016x}\n" for word in case.script)
    with open(os.path.join(out, "reports.hex"), "w") as handle:
        handle.writelines(f"{word:016x}\n" for word in case.reports)
    detections = sum(1 for word in case.reports if word >> 60 == 1)
    print(f"{len(case.script)} script words, {len(case.reports)} reports, {detections} detections")
    assert detections >= 3


if __name__ == "__main__":
    main(sys.argv[1])
