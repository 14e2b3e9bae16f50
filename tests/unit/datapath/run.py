#!/usr/bin/env python3
"""Unit benches of the correlation datapath, checked bit by bit against model/prach_model.py.

    python3 tests/unit/datapath/run.py [ifft] [datapath] [--seed N] [--netlist]

With --netlist the datapath bench runs on netlists that Yosys synthesizes from each unit.
"""

import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = ROOT / "tests" / "unit" / "datapath"
OUT = ROOT / "build" / "unit" / "datapath"
sys.path.insert(0, str(ROOT / "model"))

import prach_model as model  # noqa: E402

RTL = ["prach_ifft.v", "prach_ifft_stage.v", "prach_twiddle_rom.v", "prach_complex_multiplier.v"]
DATAPATH_RTL = RTL + ["prach_zc_generator.v", "prach_zc_rom.v", "prach_correlator.v",
                      "prach_power.v", "prach_combiner.v"]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(pairs, bits):
    """Lane words {I, Q}, I in the upper half."""
    mask = (1 << bits) - 1
    return [((i & mask) << bits) | (q & mask) for i, q in pairs]


def unpack(word, bits):
    return signed(word >> bits, bits), signed(word, bits)


def build(name, top, sources):
    work = OUT / name
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", top, "-Mdir", str(work), "-o", "sim"]
    command += [str(source) for source in sources]
    log = work / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"{name}: build failed, see {log}")
    return work


UNITS = ["prach_zc_generator", "prach_correlator", "prach_ifft", "prach_power", "prach_combiner"]


def synthesize(work):
    """Generic-cell netlists of the datapath units, with the clock gate cell kept as a black box."""
    sources = " ".join(str(ROOT / "rtl" / name) for name in DATAPATH_RTL + ["prach_clock_gate.v"])
    netlists = []
    for unit in UNITS:
        netlist = work / f"{unit}.netlist.v"
        script = (f"read_verilog -lib {ROOT / 'tb' / 'models' / 'asap7_cells.v'}\n"
                  f"read_slang {sources} --top {unit}\n"
                  f"synth -flatten -top {unit}\n"
                  f"check -assert\n"
                  f"write_verilog -noattr {netlist}\n")
        (work / f"{unit}.ys").write_text(script)
        with open(work / f"{unit}.yosys.log", "w") as handle:
            result = subprocess.run(["yosys", "-q", str(work / f"{unit}.ys")], stdout=handle,
                                    stderr=subprocess.STDOUT)
        log = work / f"{unit}.yosys.log"
        if result.returncode != 0:
            raise RuntimeError(f"{unit}: synthesis failed, see {log}")
        if "warning" in log.read_text().lower():
            raise RuntimeError(f"{unit}: synthesis warnings, see {log}")
        netlists.append(netlist)
    return netlists


def simulate(work, arguments):
    log = work / "run.log"
    with open(log, "w") as handle:
        result = subprocess.run([str(work / "sim"), "+verilator+quiet"] + arguments,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=60)
    text = log.read_text()
    if result.returncode != 0 or "DONE" not in text:
        raise RuntimeError(f"simulation failed, see {log}")
    return text


class Checker:
    def __init__(self, name):
        self.name = name
        self.checked = 0
        self.failures = []

    def expect(self, what, got, want):
        self.checked += 1
        if got != want:
            self.failures.append(f"{what}: got {got}, want {want}")

    def report(self):
        for line in self.failures[:20]:
            print(f"  {line}")
        status = "PASS" if not self.failures else "FAIL"
        print(f"{self.name}: {status} ({self.checked} checks, {len(self.failures)} failures)")
        return not self.failures


# stimulus

def random_samples(generator, kind):
    """139 received (I, Q) pairs of 16 bits."""
    if kind == "full":
        return [(generator.choice([-32768, 32767]), generator.choice([-32768, 32767]))
                for _ in range(model.SUBCARRIERS)]
    if kind == "preamble":
        u = generator.randrange(1, 139)
        values = model.preamble_samples(u, generator.randrange(256), 20000.0, generator.random())
        return model.quantize(values)
    return [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
            for _ in range(model.SUBCARRIERS)]


def random_spectrum(generator, kind):
    """256 (I, Q) pairs of 14 bits at the IFFT input."""
    if kind == "full":
        return [(generator.choice([-8192, 8191]), generator.choice([-8192, 8191]))
                for _ in range(model.BINS)]
    if kind == "impulse":
        spectrum = [(0, 0)] * model.BINS
        spectrum[generator.randrange(model.BINS)] = (-8192, 8191)
        return spectrum
    if kind == "random":
        return [(generator.randrange(-8192, 8192), generator.randrange(-8192, 8192))
                for _ in range(model.BINS)]
    samples = random_samples(generator, kind)
    return model.correlate(samples, generator.randrange(256))


# IFFT alone

def stage_order(stage):
    """DIF indices carried by (lane 0, lane 1) at each cycle of a stage's output."""
    half = model.BINS >> stage
    order = []
    for cycle in range(model.BINS // 2):
        block = (cycle // half) * 2 * half
        order.append((block + cycle % half, block + cycle % half + half))
    return order


def run_ifft(seed):
    generator = random.Random(seed)
    kinds = ["full", "impulse", "random", "uniform", "full", "preamble", "random", "uniform"]
    frames = []
    stimulus = []
    for number, kind in enumerate(kinds):
        spectrum = random_spectrum(generator, kind)
        tag = generator.randrange(64)
        frames.append((tag, spectrum))
        gap = 0 if number % 3 else generator.choice([1, 5, 130])
        stimulus += [0] * gap
        words = pack(spectrum, 14)
        for n in range(model.BINS // 2):
            stimulus.append((1 << 62) | (tag << 56) | (words[n + 128] << 28) | words[n])

    work = build("ifft", "ifft_tb", [ROOT / "rtl" / name for name in RTL] + [HERE / "prach_clock_gate.v", HERE / "ifft_tb.sv"])
    (work / "stimulus.hex").write_text("".join(f"{word:016x}\n" for word in stimulus))
    log = simulate(work, [f"+stimulus={work / 'stimulus.hex'}", f"+length={len(stimulus)}",
                          f"+bins={work / 'bins.txt'}", f"+stages={work / 'stages.txt'}"])

    check = Checker("ifft")
    lanes = {(s, lane): [] for s in range(1, 9) for lane in range(2)}
    for line in (work / "stages.txt").read_text().splitlines():
        stage, lane, value = line.split()
        lanes[(int(stage), int(lane))].append(int(value, 16))
    stages = {s: list(zip(lanes[(s, 0)], lanes[(s, 1)])) for s in range(1, 9)}
    for stage in range(1, 9):
        check.expect(f"stage {stage} output count", len(stages[stage]), len(frames) * 128)
    for number, (tag, spectrum) in enumerate(frames):
        expected = model.ifft_stages(spectrum)
        for stage in range(1, 9):
            words = stages[stage][number * 128:(number + 1) * 128]
            got = {}
            for indices, pair in zip(stage_order(stage), words):
                for index, word in zip(indices, pair):
                    got[index] = unpack(word, 15)
            wrong = [index for index in sorted(got) if got[index] != expected[stage][index]]
            first = wrong[0] if wrong else 0
            check.expect(f"frame {number} stage {stage} x({first}) of {len(wrong)} wrong",
                         got.get(first), expected[stage][first])

    bins = [line.split() for line in (work / "bins.txt").read_text().splitlines()]
    check.expect("output count", len(bins), len(frames) * 128)
    for number, (tag, spectrum) in enumerate(frames):
        natural = model.ifft(spectrum)
        frame = bins[number * 128:(number + 1) * 128]
        for cycle, (_, got_tag, data) in enumerate(frame):
            check.expect(f"frame {number} cycle {cycle} tag", int(got_tag), tag)
            word = int(data, 16)
            for lane in range(2):
                index = 2 * cycle + lane
                got = unpack(word >> (28 * lane), 14)
                check.expect(f"frame {number} bin {model.bitrev(index, 8)}", got, natural[model.bitrev(index, 8)])
        if frame:
            starts = [int(cycle) for cycle, _, _ in frame]
            check.expect(f"frame {number} contiguous", starts[-1] - starts[0], 127)
    check.expect("idle state", log.split("busy ")[1].split()[0:3], ["0", "gated_edges_when_idle", "0"])
    return check.report()


# whole datapath

GROUP_WORDS = 35
U32_MAX = (1 << 32) - 1


def symbol_words(groups, generator):
    """256 words of a symbol bank holding the four groups of one repeat."""
    words = [generator.getrandbits(128) for _ in range(256)]
    for group, samples in enumerate(groups):
        packed = pack(samples, 16) + [0]
        for j in range(GROUP_WORDS):
            words[GROUP_WORDS * group + j] = sum(packed[4 * j + k] << (32 * k) for k in range(4))
    return words


def profile_bins(word):
    """Bins a + 32t of one profile word, t from 0 to 7."""
    return [(word >> (32 * t)) & U32_MAX for t in range(8)]


def repeat_jobs(bank, roots, write_only, occasions, generator, waits):
    jobs = []
    for occasion in range(occasions):
        for polarization in range(2):
            for slot, root in enumerate(roots):
                jobs.append(dict(bank=bank, group=2 * occasion + polarization, slot=slot, root=root,
                                 write_only=int(write_only and polarization == 0), last=0,
                                 wait=generator.choice(waits)))
    jobs[-1]["last"] = 1
    return jobs


def run_datapath(seed, netlist=False):
    generator = random.Random(seed + 100)
    kinds = [["random", "full", "preamble", "random"], ["full", "preamble", "random", "full"]]
    groups = [[random_samples(generator, kind) for kind in bank] for bank in kinds]
    symbols = [symbol_words(bank, generator) for bank in groups]
    profiles = [[generator.getrandbits(256) for _ in range(256)] for _ in range(2)]
    for word in range(224, 256):
        profiles[1][word] = sum((U32_MAX - generator.randrange(1 << 26)) << (32 * t) for t in range(8))

    roots = [generator.randrange(1, 139), generator.randrange(139, 256), generator.randrange(256)]
    jobs = repeat_jobs(0, roots, True, 2, generator, [0])
    jobs += repeat_jobs(1, roots, False, 2, generator, [0, 0, 0, 0, 30, 110])
    jobs[-5]["wait"] = 600
    jobs += repeat_jobs(0, [0], True, 1, generator, [0])
    jobs += [dict(bank=1, group=3, slot=7, root=139, write_only=0, last=0, wait=0),
             dict(bank=1, group=2, slot=7, root=generator.randrange(256), write_only=0, last=1, wait=0)]

    bench = [HERE / "bank_model.v", HERE / "datapath_tb.sv"]
    if netlist:
        name = "datapath_netlist"
        (OUT / name).mkdir(parents=True, exist_ok=True)
        sources = synthesize(OUT / name) + [ROOT / "tb" / "models" / "asap7_cells.v"]
    else:
        name = "datapath"
        sources = [ROOT / "rtl" / source for source in DATAPATH_RTL] + [HERE / "prach_clock_gate.v"]
    work = build(name, "datapath_tb", sources + bench)
    files = {}
    for bank in range(2):
        files[f"symbol{bank}"] = work / f"symbol{bank}.hex"
        files[f"symbol{bank}"].write_text("".join(f"{word:032x}\n" for word in symbols[bank]))
        files[f"profile{bank}"] = work / f"profile{bank}.hex"
        files[f"profile{bank}"].write_text("".join(f"{word:064x}\n" for word in profiles[bank]))
    codes = [(job["wait"] << 16) | (job["last"] << 15) | (job["write_only"] << 14) | (job["root"] << 6)
             | (job["slot"] << 3) | (job["group"] << 1) | job["bank"] for job in jobs]
    (work / "jobs.hex").write_text("".join(f"{code:08x}\n" for code in codes))
    arguments = [f"+{name}={path}" for name, path in files.items()]
    arguments += [f"+job_file={work / 'jobs.hex'}", f"+jobs={len(jobs)}", f"+log={work / 'log.txt'}"]
    simulate(work, arguments)

    events = {}
    for line in (work / "log.txt").read_text().splitlines():
        kind, *fields = line.split()
        events.setdefault(kind, []).append(fields)

    check = Checker(name)
    frames = len(jobs)
    for kind in ("root", "sample", "bin", "power"):
        check.expect(f"{kind} count", len(events.get(kind, [])), frames * 128)

    expected_profiles = [list(bank) for bank in profiles]
    for number, job in enumerate(jobs):
        samples = groups[job["bank"]][job["group"]]
        table = model.zc_conj_table(job["root"])
        spectrum = model.correlate(samples, job["root"])
        natural = model.ifft(spectrum)
        powers = model.power(natural)
        tag = (job["group"] >> 1 << 5) | (job["slot"] << 2) | (job["write_only"] << 1) | job["last"]
        where = f"job {number} (root {job['root']})"

        for cycle, (_, step, lane0, lane1) in enumerate(events["root"][number * 128:(number + 1) * 128]):
            check.expect(f"{where} step", int(step), cycle)
            check.expect(f"{where} root {cycle}", unpack(int(lane0, 16), 12), table[cycle])
            want = table[128 + cycle] if cycle < 11 else (0, 0)
            check.expect(f"{where} root {128 + cycle}", unpack(int(lane1, 16), 12), want)

        for cycle, (_, got_tag, data) in enumerate(events["sample"][number * 128:(number + 1) * 128]):
            word = int(data, 16)
            check.expect(f"{where} sample tag", int(got_tag), tag)
            check.expect(f"{where} X({cycle})", unpack(word, 14), spectrum[cycle])
            check.expect(f"{where} X({cycle + 128})", unpack(word >> 28, 14), spectrum[cycle + 128])

        for kind in ("bin", "power"):
            for cycle, (_, got_tag, data) in enumerate(events[kind][number * 128:(number + 1) * 128]):
                word = int(data, 16)
                check.expect(f"{where} {kind} tag", int(got_tag), tag)
                for lane in range(2):
                    index = model.bitrev(2 * cycle + lane, 8)
                    if kind == "bin":
                        check.expect(f"{where} bin {index}", unpack(word >> (28 * lane), 14), natural[index])
                    else:
                        got = (word >> (28 * lane)) & ((1 << 28) - 1)
                        check.expect(f"{where} power {index}", got, powers[index])

        bank = expected_profiles[job["group"] >> 1]
        for a in range(32):
            address = 32 * job["slot"] + a
            old = [0] * 8 if job["write_only"] else profile_bins(bank[address])
            new = [min(old[t] + powers[a + 32 * t], U32_MAX) for t in range(8)]
            bank[address] = sum(value << (32 * t) for t, value in enumerate(new))

    saturated = 0
    for bank, address, data in events["profile"]:
        bank, address = int(bank), int(address)
        got = int(data, 16)
        want = expected_profiles[bank][address]
        check.expect(f"profile bank {bank} word {address}", got, want)
        saturated += profile_bins(got).count(U32_MAX)
    check.expect("saturated profile entries seen", saturated > 0, True)

    # completions
    done = events.get("done", [])
    check.expect("completions", len(done), frames)
    check.expect("completion last flags", [int(last) for _, last in done], [job["last"] for job in jobs])
    for number in range(1, min(len(done), frames)):
        if jobs[number]["wait"] == 0:
            check.expect(f"job {number} period", int(done[number][0]) - int(done[number - 1][0]), 128)
    accepts = events.get("accept", [])
    latency = int(done[0][0]) - int(accepts[0][0]) if done and accepts else None

    # profile bank accesses
    accesses = [(int(cycle), int(bank), int(write), int(address)) for cycle, bank, write, address in events.get("access", [])]
    writes = [access for access in accesses if access[2]]
    reads = [access for access in accesses if not access[2]]
    check.expect("profile writes", len(writes), frames * 32)
    check.expect("profile reads", len(reads), sum(32 for job in jobs if not job["write_only"]))
    pending = {}
    for cycle, bank, write, address in accesses:
        key = (bank, address)
        if write:
            if key in pending:
                check.expect(f"read to write of bank {bank} word {address}", cycle - pending.pop(key), 3)
        else:
            check.expect(f"bank {bank} word {address} read while in flight", key in pending, False)
            pending[key] = cycle
    check.expect("reads left without a write", len(pending), 0)

    # symbol bank reads and hand-back
    releases = events.get("release", [])
    check.expect("releases", [int(bank) for _, bank in releases], [job["bank"] for job in jobs if job["last"]])
    reads = [(int(cycle), int(bank), int(address)) for cycle, bank, address in events.get("read", [])]
    check.expect("symbol reads", len(reads), frames * 35)
    # the next job's side words are read before the last word of the current one
    expected_reads = [[(job["bank"], GROUP_WORDS * job["group"] + j) for j in [32, 33, 34] + list(range(32))]
                      for job in jobs]
    taken = [[] for _ in jobs]
    for cycle, bank, address in reads:
        for number, want in enumerate(expected_reads):
            if len(taken[number]) < len(want) and want[len(taken[number])] == (bank, address):
                taken[number].append(cycle)
                break
        else:
            check.expect(f"read of bank {bank} word {address} at cycle {cycle}", "unexpected", "none")
    for number, cycles in enumerate(taken):
        check.expect(f"job {number} reads", len(cycles), 35)
    last_reads = [taken[number][-1] for number, job in enumerate(jobs) if job["last"] and taken[number]]
    for (cycle, _), last_read in zip(releases, last_reads):
        check.expect("release one cycle after the last read", int(cycle) - last_read, 1)

    idle = [int(value) for _, value in events["idle"]]
    for number, ((accepted, _), (finished, _)) in enumerate(zip(accepts, done)):
        window = idle[int(accepted) + 2:int(finished) + 1]
        check.expect(f"pipeline_idle low while job {number} is in flight", 1 in window, False)
    check.expect("pipeline_idle rises in a gap between jobs", 1 in idle[int(done[0][0]) + 3:int(done[-1][0])], True)
    check.expect("pipeline_idle at the end", idle[-1], 1)

    ok = check.report()
    print(f"  {frames} correlations, first completion {latency} cycles after its job was accepted")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("benches", nargs="*", default=["ifft", "datapath"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist", action="store_true")
    arguments = parser.parse_args()
    passed = failed = 0
    for bench in arguments.benches:
        try:
            if bench == "datapath":
                ok = run_datapath(arguments.seed, arguments.netlist)
            else:
                ok = run_ifft(arguments.seed)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"{bench}: FAIL ({error})")
            ok = False
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
