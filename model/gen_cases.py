#!/usr/bin/env python3
"""Writes the case folders under tests/cases from the reference model."""

import argparse
import shutil
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import channel  # noqa: E402
import rxeq_model as model  # noqa: E402
from rxeq_model import (ADDR_CMD, ADDR_COEF, ADDR_CTRL, ADDR_DFE, ADDR_GAIN, ADDR_ID,  # noqa: E402
                        ADDR_LEVEL, ADDR_PARAM, ADDR_SCOEF, ADDR_SCTRL, ADDR_SDFE, ADDR_SLEVEL,
                        ADDR_STATUS, ADDR_STEP, CMD_APPLY, CMD_LOAD, CMD_SNAPSHOT, NTAPS, POST)

CASES = model.ROOT / "tests" / "cases"
RESET_LINES = 5
G_PAM8 = 16
G_PAM6 = 20


def reset_levels(gain, pam8):
    return [model.sat(gain * model.nominal(d, pam8), 9) for d in range(8)]


def line_at(time):
    return model.first_clk_edge_after(time)


def setup_time(start):
    return model.pclk_edge_time(start - 1) + 5000


# Top-level case builder


class TopCase:
    def __init__(self, name, lines, seed):
        self.name = name
        self.lines = lines
        self.rng = np.random.default_rng(seed)
        self.valid = np.ones(lines, np.int64)
        self.rst_n = np.ones(lines, np.int64)
        self.rst_n[:RESET_LINES] = 0
        self.tx_pam8 = np.ones(lines, bool)
        self.forced = {}
        self.ops = []
        self.cursor = 5
        self.bank = model.bank_reset_values()
        self.run = None

    # APB schedule

    def _op(self, kind, addr=0, wdata=0, check_rdata=False, check_slverr=True, spacing=2):
        op = model.ApbOp(kind, self.cursor, addr, wdata, check_rdata, check_slverr)
        self.ops.append(op)
        self.cursor += spacing
        return op

    def write(self, addr, value):
        if addr in model.RW_MASKS:
            self.bank[addr] = value & model.RW_MASKS[addr]
        return self._op(1, addr, value)

    def read(self, addr, check=True):
        return self._op(2, addr, check_rdata=check)

    def wait_line(self, line):
        while setup_time(self.cursor) < model.clk_edge_time(line):
            self.cursor += 1

    def command(self, bits, spacing=8):
        # Keep p1 clear of clk edges so the landing edge is not a coin toss.
        while model.distance_to_clk_edge(model.pclk_edge_time(self.cursor + 1)) < model.EDGE_GUARD:
            self.cursor += 1
        op = self._op(1, ADDR_CMD, bits, spacing=spacing)
        op.landing = model.landing_edge(op.start + 1)
        return op

    def presetn_pulse(self, length):
        op = self._op(3, wdata=length, check_slverr=False, spacing=length + 1)
        self.bank = model.bank_reset_values()
        return op

    def set_registers(self, pam8=True, adapt=False, gain=None, step=model.RESET_STEP):
        gain = (G_PAM8 if pam8 else G_PAM6) if gain is None else gain
        values = {ADDR_CTRL: int(pam8) | int(adapt) << 1, ADDR_GAIN: gain,
                  ADDR_STEP: step[0] | step[1] << 4 | step[2] << 8}
        for addr, value in values.items():
            if self.bank[addr] != value:
                self.write(addr, value)

    def set_presets(self, coef, dfe, levels):
        values = {ADDR_DFE: model.to_unsigned(dfe, 8)}
        for i, c in enumerate(coef):
            values[ADDR_COEF + 4 * i] = model.to_unsigned(c, 8)
        for d, v in enumerate(levels):
            values[ADDR_LEVEL + 4 * d] = model.to_unsigned(v, 9)
        for addr, value in values.items():
            if self.bank[addr] != value:
                self.write(addr, value)

    def apply(self, presets=None, pam8=True, adapt=True, gain=None, step=model.RESET_STEP,
              snapshot=False):
        self.set_registers(pam8, adapt, gain, step)
        bits = CMD_APPLY
        if presets is not None:
            self.set_presets(*presets)
            bits |= CMD_LOAD
        if snapshot:
            bits |= CMD_SNAPSHOT
        op = self.command(bits)
        self.tx_pam8[op.landing:] = pam8
        return op

    def snapshot(self):
        return self.command(CMD_SNAPSHOT)

    def quiet_update(self, op):
        """Drops the word whose LMS update would land with a lone SNAPSHOT."""
        self.valid[op.landing - model.UPDATE_DELAY] = 0

    def read_snapshot(self, full=True):
        addrs = [ADDR_SCTRL, ADDR_SDFE]
        taps = range(NTAPS) if full else [POST - 1, POST, POST + 1]
        addrs += [ADDR_SCOEF + 4 * i for i in taps]
        addrs += [ADDR_SLEVEL + 4 * d for d in (range(8) if full else (0, 3, 7))]
        for addr in addrs:
            self.read(addr)

    # core reset

    def core_reset(self, line, low):
        """rst_n low on stim lines line .. line+low-1; lengthened if an edge falls too close."""
        while True:
            up = model.clk_edge_time(line + low + 17)
            clear = model.first_pclk_edge_after(up)
            if min(abs(model.pclk_edge_time(k) - up) for k in (clear - 1, clear)) >= model.EDGE_GUARD:
                break
            low += 1
        self.rst_n[line:line + low] = 0
        return line + low

    def first_pclk_after_rise(self, rise_line):
        return model.first_pclk_edge_after(model.clk_edge_time(rise_line) - 426)

    # traffic and files

    def adc_words(self):
        words = self.lines
        sym8 = channel.random_symbols(self.rng, words, True)
        sym6 = channel.random_symbols(self.rng, words, False)
        pam8 = np.repeat(self.tx_pam8, 32)
        self.symbols = np.where(pam8, sym8, sym6)
        levels = channel.amplitudes(self.symbols, pam8)
        samples = channel.adc(levels, channel.CASE_GAIN, channel.CASE_PHASE, channel.CASE_NOISE, self.rng)
        samples = samples.reshape(words, 32)
        for line, word in self.forced.items():
            samples[line] = word
        return samples

    def simulate(self, keep_words=False):
        self.ops.sort(key=lambda op: op.start)
        last = max(op.start for op in self.ops)
        needed = line_at(setup_time(last + 12)) + 20
        if needed > self.lines:
            extra = needed - self.lines
            self.valid = np.concatenate([self.valid, np.ones(extra, np.int64)])
            self.rst_n = np.concatenate([self.rst_n, np.ones(extra, np.int64)])
            self.tx_pam8 = np.concatenate([self.tx_pam8, np.full(extra, self.tx_pam8[-1])])
            self.lines = needed
        self.samples = self.adc_words()
        self.run = model.run_top(self.samples, self.valid, self.rst_n, self.ops, keep_words=keep_words)
        for op in self.ops:
            if op.landing is not None and op.command is not None:
                assert op.command.performed
        return self.run

    def write_files(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        stim = [model.stim_line(self.samples[t], self.valid[t], self.rst_n[t]) for t in range(self.lines)]
        expect = [model.expect_line(*line) for line in self.run.expect]
        apb = [model.apb_line(op) for op in self.ops] + [model.apb_line(model.ApbOp(0, 0))]
        (folder / "meta.hex").write_text("%x\n%x\n" % (self.lines, len(self.ops)))
        (folder / "stim.hex").write_text("\n".join(stim) + "\n")
        (folder / "expect.hex").write_text("\n".join(expect) + "\n")
        (folder / "apb.hex").write_text("\n".join(apb) + "\n")

    def errors(self, first, last):
        """Symbol errors of valid words first .. last-1 against the transmitted symbols."""
        total = 0
        for n in range(first, last):
            result = self.run.core.results.get(n)
            # The zero word of a gap disturbs the windows and E of its neighbours.
            if not (self.valid[n - 1] and self.valid[n + 1]):
                continue
            if result is not None and result.valid:
                total += int((result.decisions != self.symbols[32 * n:32 * n + 32]).sum())
        return total


def final_presets(core):
    p = core.params
    return ([int(c) for c in p.coef], int(p.dfe), [int(v) for v in p.levels])


def default_presets(pam8):
    gain = G_PAM8 if pam8 else G_PAM6
    return (list(model.RESET_COEF), 0, reset_levels(gain, pam8))


# Top-level cases


def case_lms(pam8):
    name = "lms_pam8" if pam8 else "lms_pam6"
    case = TopCase(name, 40000, 11 if pam8 else 12)
    case.read(ADDR_ID)
    landing = case.apply(default_presets(pam8), pam8=pam8, adapt=True).landing
    case.tx_pam8[:] = pam8
    case.wait_line(39000)
    case.quiet_update(case.snapshot())
    case.read_snapshot()
    case.simulate(keep_words=True)

    start_errors = case.errors(landing, landing + 1000)
    end_errors = case.errors(case.lines - 5000 - 20, case.lines - 20)
    assert start_errors > 0, "%s: no errors at the start, convergence not shown" % name
    assert end_errors == 0, "%s: %d errors in the last 5000 words" % (name, end_errors)
    case.note = "errors: %d in the first 1000 words, 0 in the last 5000" % start_errors
    return case


def case_workload(pam8, presets):
    name = "workload_pam8" if pam8 else "workload_pam6"
    case = TopCase(name, 3000, 21 if pam8 else 22)
    case.read(ADDR_ID)
    landing = case.apply(presets, pam8=pam8, adapt=True).landing
    case.tx_pam8[:] = pam8
    case.simulate(keep_words=True)
    errors = case.errors(landing + 20, case.lines - 20)
    assert errors == 0, "%s: %d symbol errors" % (name, errors)
    case.note = "error-free after the apply at edge %d" % landing
    return case


def case_gaps(presets8, presets6):
    case = TopCase("gaps", 3200, 31)
    first = case.apply(presets8, pam8=True, adapt=True).landing
    case.tx_pam8[:] = True
    for start, length in ((first + 100, 1), (first + 140, 1), (first + 142, 1), (first + 200, 60),
                          (first + 400, 2), (first + 600, 1)):
        case.valid[start:start + length] = 0
    case.wait_line(first + 800)
    second = case.apply(presets6, pam8=False, adapt=True).landing
    for start, length in ((second + 100, 1), (second + 150, 1), (second + 152, 3), (second + 300, 80),
                          (second + 600, 1), (second + 900, 17)):
        case.valid[start:start + length] = 0
    case.valid[second - 1] = 0
    case.simulate(keep_words=True)
    errors = case.errors(first + 20, second - 20) + case.errors(second + 20, case.lines - 20)
    assert errors == 0, "gaps: %d symbol errors" % errors
    case.note = "error-free in both modes"
    return case


def case_mode_change(presets8, presets6):
    case = TopCase("mode_change", 4000, 41)
    first = case.apply(presets8, pam8=True, adapt=True).landing
    case.wait_line(first + 800)
    to_pam6 = case.apply(presets6, pam8=False, adapt=True).landing
    case.wait_line(to_pam6 + 800)
    back = case.apply(presets8, pam8=True, adapt=True, snapshot=True).landing
    case.read_snapshot()
    case.simulate(keep_words=True)
    errors = [case.errors(first + 20, to_pam6 - 20), case.errors(to_pam6 + 20, back - 20),
              case.errors(back + 20, case.lines - 20)]
    assert errors == [0, 0, 0], "mode_change: errors %s" % errors
    case.note = "PAM6 from edge %d, PAM8 again from edge %d" % (to_pam6, back)
    return case


def case_core_reset(presets8):
    case = TopCase("core_reset", 5200, 51)
    landing = case.apply(presets8, pam8=True, adapt=True, step=(3, 3, 4)).landing

    # reset while adapting, CMD in the first pclk cycle after the release, reads
    # (low for 40 lines, so that the bank sees core_down before the release)
    fall = landing + 214
    rise = case.core_reset(fall, 40)
    p1 = case.first_pclk_after_rise(rise)
    assert case.cursor <= p1 - 1
    case.cursor = p1 - 1
    failed = case.command(CMD_APPLY | CMD_LOAD, spacing=2)
    assert failed.start == p1 - 1, "CMD moved out of the first pclk cycle after the release"
    case.read(ADDR_STATUS)
    case.read(ADDR_GAIN)
    case.read(ADDR_COEF + 4 * POST)
    up = model.first_pclk_edge_after(model.clk_edge_time(rise + 17)) + 2
    case.cursor = max(case.cursor, up + 3)
    case.read(ADDR_STATUS)

    # adapt again, freeze with the adapted taps, reset alone
    landing = case.apply(presets8, pam8=True, adapt=True, step=(4, 3, 4)).landing
    case.wait_line(landing + 300)
    frozen = case.apply(None, pam8=True, adapt=False).landing
    rise = case.core_reset(frozen + 200, 3)
    case.wait_line(rise + 80)
    snap = case.snapshot()
    case.read_snapshot(full=False)

    # one-cycle pulse in mid-traffic
    landing = case.apply(presets8, pam8=True, adapt=True).landing
    rise = case.core_reset(landing + 200, 1)
    case.wait_line(rise + 80)

    # pending APPLY hit by a core reset between p1 and p1+1
    pending = case.apply(presets8, pam8=True, adapt=True)
    p1 = pending.start + 1
    c1 = model.first_clk_edge_after(model.pclk_edge_time(p1))
    fall = c1 if model.clk_edge_time(c1) - 426 > model.pclk_edge_time(p1) + model.EDGE_GUARD else c1 + 1
    rise = case.core_reset(fall, 3)
    case.tx_pam8[:] = True
    case.wait_line(rise + 80)
    snap = case.snapshot()
    case.read_snapshot(full=False)

    # restore and run on
    landing = case.apply(presets8, pam8=True, adapt=True).landing
    case.simulate(keep_words=True)

    assert failed.slverr, "CMD after the release must fail"
    assert pending.slverr and pending.complete == p1 + 3, "pending APPLY must fail at p1+3"
    assert snap.command.snapshot_values["coef"] == model.RESET_COEF
    errors = case.errors(landing + 20, case.lines - 20)
    assert errors == 0, "core_reset: %d errors after the last apply" % errors
    case.note = "pending APPLY failed at pclk edge %d, core in its reset state after it" % (p1 + 3)
    return case


def case_apb_reset(presets8):
    case = TopCase("apb_reset", 3000, 61)
    landing = case.apply(presets8, pam8=True, adapt=True).landing
    case.write(ADDR_STEP, 0x503)
    case.write(ADDR_GAIN, 17)
    case.wait_line(landing + 200)
    snap = case.snapshot()
    case.quiet_update(snap)
    case.read_snapshot(full=False)
    case.read(ADDR_GAIN)

    # pulse, then an access in the first pclk cycle after the release
    case.wait_line(landing + 900)
    pulse = case.presetn_pulse(3)
    case.cursor = pulse.start + 3
    case.read(ADDR_GAIN)
    case.cursor = pulse.start + 6
    for addr in ([ADDR_CTRL, ADDR_STEP, ADDR_DFE, ADDR_SCTRL, ADDR_SDFE, ADDR_ID, ADDR_PARAM]
                 + [ADDR_COEF + 4 * i for i in range(NTAPS)] + [ADDR_LEVEL + 4 * d for d in range(8)]
                 + [ADDR_SCOEF + 4 * POST, ADDR_SLEVEL]):
        case.read(addr)
    case.read(ADDR_STATUS)

    # the bank now holds its reset presets
    case.wait_line(line_at(setup_time(case.cursor)) + 100)
    last = case.command(CMD_APPLY | CMD_LOAD).landing
    case.simulate(keep_words=True)
    errors = case.errors(landing + 20, last - 20)
    assert errors == 0, "apb_reset: %d errors around the presetn pulse" % errors
    case.note = "presetn pulse at pclk edge %d, traffic error-free across it" % pulse.start
    return case


def alternating_pairs(rng):
    """Full-scale samples in the sign pattern + + - -, at a random phase and sign."""
    signs = np.roll(np.tile([1, 1, -1, -1], 8), rng.integers(0, 4)) * (1 if rng.integers(0, 2) else -1)
    return np.where(signs > 0, 63, -64)


def case_extremes():
    case = TopCase("extremes", 6400, 71)
    rng = case.rng
    big = [127 if i == POST else (-128 if i % 2 else 127) for i in range(NTAPS)]
    small = [-128 if i == POST else (127 if i % 2 else -128) for i in range(NTAPS)]
    flat = [0] * NTAPS
    flat[POST] = 127
    segments = [
        ((big, 127, [-256, -256, -200, 0, 0, 200, 255, 255]), True, 127, (7, 7, 7)),
        ((small, -128, [255, 100, 0, -100, -256, 255, -256, 255]), True, 0, (7, 7, 7)),
        ((flat, 127, [-256, -150, -50, 50, 150, 255, 255, 255]), False, 127, (7, 7, 7)),
        ((flat, -128, [255, 255, 255, 255, 255, 255, -256, -256]), False, 127, (0, 7, 7)),
    ]
    # Held presets, no adaptation. A lone precursor or postcursor tap makes
    # each decision follow the next or the previous sample, which drives the
    # timing error to either limit on + + - - samples.
    held = []
    for cursor in (POST + 1, POST - 1):
        coef = [0] * NTAPS
        coef[cursor] = 127
        held.append(((coef, 0, list(model.RESET_LEVELS)), True, 16, "alternating"))
    # PAM8 with a small DFE tap and a wide middle level gap, then random unordered PAM6 levels
    for pam8 in (True, False):
        coef = [int(c) for c in rng.integers(-16, 17, size=NTAPS)]
        coef[POST] = int(rng.integers(40, 128))
        if pam8:
            dfe = int(rng.integers(0, 12))
            levels = sorted([int(v) for v in rng.integers(-256, -60, size=2)]
                            + [int(v) for v in rng.integers(20, 256, size=6)])
        else:
            dfe = int(rng.integers(-128, 128))
            levels = [int(v) for v in rng.integers(-120, 256, size=8)]
        held.append(((coef, dfe, levels), pam8, int(rng.integers(0, 128)), "random"))

    starts = []
    for presets, pam8, gain, step in segments:
        starts.append(case.apply(presets, pam8=pam8, adapt=True, gain=gain, step=step).landing)
        case.wait_line(starts[-1] + 300)
    for presets, pam8, gain, _ in held:
        starts.append(case.apply(presets, pam8=pam8, adapt=False, gain=gain).landing)
        case.wait_line(starts[-1] + 300)
    assert starts[-1] + 300 < case.lines, starts
    patterns = ["mixed"] * len(segments) + [pattern for *_, pattern in held]
    bounds = starts + [case.lines]
    for index, pattern in enumerate(patterns):
        for line in range(bounds[index], bounds[index + 1]):
            choice = rng.integers(0, 3)
            if pattern == "alternating":
                word = alternating_pairs(rng)
            elif pattern == "random" or choice == 2:
                word = rng.integers(-64, 64, size=32)
            elif choice == 0:
                word = rng.choice([-64, 63], size=32)
            else:
                word = np.full(32, -64 if rng.integers(0, 2) else 63)
            case.forced[line] = word
    case.simulate()
    hits = dict(case.run.core.saturation)
    ted = [line[4] for line in case.run.expect if line[3]]
    hits["ted_high"] = ted.count(511)
    hits["ted_low"] = ted.count(-512)
    missing = [key for key, count in hits.items() if count == 0]
    assert not missing, "extremes: no saturation for %s" % missing
    case.note = "saturation hits: " + ", ".join("%s %d" % item for item in hits.items())
    return case


def case_apply_inflight(presets8):
    case = TopCase("apply_inflight", 2600, 81)
    landing = case.apply(presets8, pam8=True, adapt=True, step=(5, 4, 6)).landing
    case.wait_line(landing + 400)
    during = case.snapshot()
    case.quiet_update(during)
    case.read_snapshot()
    coef, dfe, levels = presets8
    loaded = ([c + (2 if i == POST else (1 if i % 3 == 0 else 0)) for i, c in enumerate(coef)],
              dfe + 1, [v + (1 if d % 2 else -1) for d, v in enumerate(levels)])
    stop = case.apply(loaded, pam8=True, adapt=False)
    after = case.snapshot()
    case.read_snapshot()
    case.simulate()
    values = after.command.snapshot_values
    assert values["coef"] == loaded[0] and values["dfe"] == loaded[1] and values["levels"] == loaded[2]
    assert not values["adapt"]
    case.note = "stop applied at edge %d, snapshot during adaptation at edge %d" % (stop.landing, during.landing)
    return case


def case_registers():
    case = TopCase("registers", 2600, 91)
    rw = sorted(model.RW_MASKS)
    readable = [ADDR_ID, ADDR_PARAM, ADDR_CMD] + rw + model.SNAPSHOT_ADDRS
    for addr in readable:
        case.read(addr)
    case.read(ADDR_STATUS)
    for pattern in (0xFFFFFFFF, 0x5A5A5A5A):
        for addr in rw:
            case.write(addr, pattern)
        for addr in rw:
            case.read(addr)
    for addr in [ADDR_ID, ADDR_PARAM, ADDR_STATUS] + model.SNAPSHOT_ADDRS[:3]:
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    candidates = [0x01C, 0x03C, 0x040 + 4 * NTAPS, 0x084, 0x0C0, 0x104,
                  0x140 + 4 * NTAPS, 0x184, 0x1C0, 0x200, 0xFFC]
    # byte addresses inside a mapped word are not mapped either
    candidates += [ADDR_CTRL + 1, ADDR_CMD + 2, ADDR_COEF + 1, ADDR_COEF + 4 * POST + 2, ADDR_DFE + 3,
                   ADDR_LEVEL + 2, ADDR_LEVEL + 4 * 3 + 1, ADDR_SCOEF + 4 * POST + 3, ADDR_SLEVEL + 4 * 7 + 2]
    unmapped = [addr for addr in candidates if addr not in model.MAPPED]
    for addr in unmapped:
        case.read(addr, check=False)
        case.write(addr, 0x12345678)
    for addr in (ADDR_COEF, ADDR_COEF + 4 * POST, ADDR_DFE, ADDR_LEVEL, ADDR_LEVEL + 4 * 3):
        case.read(addr)
    case.read(ADDR_CTRL)
    case.write(ADDR_CMD, 0)
    case.read(ADDR_CMD)

    # restore sane presets and run them through the core
    case.set_registers(True, False)
    case.set_presets(*default_presets(True))
    case.command(CMD_LOAD)
    case.read(ADDR_SCTRL)
    case.read(ADDR_SCOEF + 4 * POST)
    case.command(CMD_APPLY | CMD_LOAD | CMD_SNAPSHOT)
    case.read_snapshot()
    case.command(CMD_SNAPSHOT)
    case.read_snapshot()

    # two applies without SNAPSHOT leave the snapshot registers as they were
    case.set_registers(False, False)
    case.command(CMD_APPLY)
    case.set_registers(True, False)
    case.command(CMD_APPLY)
    case.read_snapshot(full=False)

    # APPLY without LOAD keeps the integrators: other presets wait in the bank,
    # and the SNAPSHOT after the APPLY and every later decision show the old ones
    kept = default_presets(True)
    waiting = ([c + 9 if c < 0 else c - 11 for c in kept[0]], kept[1] - 21,
               [v - 23 for v in kept[2]])
    case.set_presets(*waiting)
    case.set_registers(True, False, gain=G_PAM8 + 3)
    case.command(CMD_APPLY)
    after_apply = case.command(CMD_SNAPSHOT)
    case.read_snapshot()
    case.valid[:] = case.rng.integers(0, 4, size=case.lines) > 0
    case.simulate()
    values = after_apply.command.snapshot_values
    assert (values["coef"], values["dfe"], values["levels"]) == kept
    assert all(a != b for a, b in zip(kept[0] + [kept[1]] + kept[2], waiting[0] + [waiting[1]] + waiting[2]))
    errors = [op for op in case.ops if op.kind in (1, 2) and op.addr in unmapped and not op.slverr]
    assert not errors
    case.note = "%d accesses, %d unmapped addresses" % (len(case.ops), len(unmapped))
    return case


# Tile cases


# Edge of the word at which the tile registers each input (ALOFI-RXEQ interface,
# Tile ports), so stim line t holds the input of word t - edge. la_entry is
# used without a register at edge 11.
TILE_EDGE = {"win": 2, "dfe": 4, "thr": 5, "err_dfe": 10, "gain": 10, "err_levels": 11, "entry": 11}


def tile_stim_line(word, t):
    def at(port):
        return word(t - TILE_EDGE[port])

    window = at("win")
    fields = [(7 * model.WIN, model.pack_samples(window["win"])), (1, window["valid"]), (1, window["pam8"]),
              (1, window["adapt"])]
    fields += [(8, model.to_unsigned(c, 8)) for c in window["coef"]]
    fields.append((8, model.to_unsigned(at("dfe")["dfe"], 8)))
    fields += [(10, model.to_unsigned(s, 10)) for s in model.thresholds(at("thr")["levels"])]
    fields.append((3, at("entry")["entry"]))
    fields.append((8, model.to_unsigned(at("err_dfe")["err_dfe"], 8)))
    fields += [(9, model.to_unsigned(v, 9)) for v in at("err_levels")["err_levels"]]
    fields.append((7, at("gain")["gain"]))
    value, bits = model.pack_fields(fields)
    return model.hex_line(value, (bits + 3) // 4 * 4)


def tile_expect_line(map_word, dec_word, mm_word):
    fields = [(24, 0 if map_word is None else map_word["la_map"]),
              (6, 0 if dec_word is None else dec_word["dec_code"]),
              (12, 0 if mm_word is None else model.to_unsigned(mm_word["mm_sum"], 12))]
    lms = mm_word is not None and mm_word["valid"] and mm_word["adapt"]
    if lms:
        fields += [(2, count) for count in mm_word["lms_tap"]]
        fields.append((2, mm_word["lms_dfe"]))
        fields += [(3, model.to_unsigned(n, 3)) for n in mm_word["lms_lvl"]]
    else:
        fields += [(2 * NTAPS, 0), (2, 0), (24, 0)]
    fields += [(1, map_word is not None), (1, dec_word is not None), (1, mm_word is not None), (1, lms)]
    value, bits = model.pack_fields(fields)
    return model.hex_line(value, (bits + 3) // 4 * 4)


def write_tile_case(name, words):
    """words: per-word dicts of window, tags, parameters and la_entry.

    The error stage takes err_dfe and err_levels where a word gives them, and
    the slicing values otherwise, as the top would drive them.
    """
    count = len(words)
    for w in words:
        w.setdefault("err_dfe", w["dfe"])
        w.setdefault("err_levels", w["levels"])
    win = np.array([w["win"] for w in words], np.int64)
    pam8 = np.array([w["pam8"] for w in words], bool)
    coef = np.array([w["coef"] for w in words], np.int64)
    dfe = np.array([w["dfe"] for w in words], np.int64)
    levels = np.array([w["levels"] for w in words], np.int64)
    err_dfe = np.array([w["err_dfe"] for w in words], np.int64)
    err_levels = np.array([w["err_levels"] for w in words], np.int64)
    gain = np.array([w["gain"] for w in words], np.int64)
    entry = np.array([w["entry"] for w in words], np.int64)
    front, back = model.tile_word(win, pam8, coef, dfe, levels, entry, err_dfe, err_levels, gain)
    for n, w in enumerate(words):
        w["la_map"] = sum(int(front.la_map[n, h]) << (3 * h) for h in range(8))
        w["dec_code"] = int(back.dec_code[n])
        w["mm_sum"] = int(back.mm_sum[n])
        w["lms_tap"] = [int(v) for v in back.lms_tap[n]]
        w["lms_dfe"] = int(back.lms_dfe[n])
        w["lms_lvl"] = [int(v) for v in back.lms_lvl[n]]

    blank = {"win": [0] * model.WIN, "valid": 0, "pam8": 0, "adapt": 0, "coef": [0] * NTAPS,
             "dfe": 0, "levels": [0] * 8, "err_dfe": 0, "err_levels": [0] * 8, "gain": 0, "entry": 0}
    lines = count + 14

    def word(n):
        return words[n] if 0 <= n < count else blank

    def result(n):
        return words[n] if 0 <= n < count else None

    stim = [tile_stim_line(word, t) for t in range(lines)]
    expect = [tile_expect_line(result(t - 8), result(t - 12), result(t - 14)) for t in range(lines)]
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "meta.hex").write_text("%x\n" % lines)
    (folder / "tile_stim.hex").write_text("\n".join(stim) + "\n")
    (folder / "tile_expect.hex").write_text("\n".join(expect) + "\n")
    return lines


def channel_windows(rng, count, pam8):
    words = count // 16 + 2
    symbols = channel.random_symbols(rng, words, pam8)
    samples = channel.adc(channel.amplitudes(symbols, np.full(symbols.size, pam8)), channel.CASE_GAIN,
                          channel.CASE_PHASE, channel.CASE_NOISE, rng)
    starts = rng.integers(0, samples.size - model.WIN, size=count) & ~1
    return [samples[s:s + model.WIN] for s in starts]


def tile_channel_case(name, presets, pam8, seed, count=700):
    rng = np.random.default_rng(seed)
    coef, dfe, levels = presets
    gain = G_PAM8 if pam8 else G_PAM6
    words = []
    for win in channel_windows(rng, count, pam8):
        words.append({"win": win, "valid": 1, "pam8": int(pam8), "adapt": 1, "coef": coef, "dfe": dfe,
                      "levels": levels, "gain": gain, "entry": int(rng.integers(0, 8 if pam8 else 6))})
    return write_tile_case(name, words)


def booth_digits(value):
    bits = model.to_unsigned(value, 8) << 1
    return [-2 * (bits >> (2 * m + 2) & 1) + (bits >> (2 * m + 1) & 1) + (bits >> (2 * m) & 1) for m in range(4)]


# Coefficients with Booth digits of +-2 in at least two of the four places
MANY_TWOS = [c for c in range(-128, 128) if sum(abs(d) == 2 for d in booth_digits(c)) >= 2]


def levels_from_thresholds(rng, targets):
    """Levels L_0 .. L_7 with L_j + L_j+1 = S_j for every S_j given, or None if none fit in 9 bits.

    L_j = sign_j * L_0 + offset_j, so each level bounds L_0 and we draw it from what is left.
    """
    offsets = [0]
    for target in targets:
        offsets.append(target - offsets[-1])
    low, high = -256, 255
    for j, offset in enumerate(offsets):
        if j % 2 == 0:
            low, high = max(low, -256 - offset), min(high, 255 - offset)
        else:
            low, high = max(low, offset - 255), min(high, offset + 256)
    if low > high:
        return None
    first = int(rng.integers(low, high + 1))
    return [(first if j % 2 == 0 else -first) + offset for j, offset in enumerate(offsets)]


def boundary_levels(rng, first, second, entry, count):
    """Thresholds placed at 2z - 1, 2z or 2z + 1 of the hypotheses' z values."""
    for _ in range(50):
        targets = []
        for j in range(7):
            pick = rng.integers(0, 10)
            if pick < 4:
                z = first[entry]
            elif pick < 7:
                z = first[rng.integers(0, count)]
            else:
                z = second[rng.integers(0, count)]
            targets.append(2 * int(z) + int(rng.integers(-1, 2)))
            # loosen the chain when a target lies out of reach
            if abs(targets[-1]) > 500 or rng.integers(0, 4) == 0:
                targets[-1] = int(rng.integers(-300, 300))
        levels = levels_from_thresholds(rng, targets)
        if levels is not None:
            return levels
    return sorted(int(v) for v in rng.integers(-256, 256, size=8))


def corner_tie_levels(rng, first, second, entry):
    """PAM6 thresholds that put hypothesis entry on a mixed corner with D0 - D1 in -1 .. 1."""
    low_first = rng.integers(0, 2) == 1
    if low_first:
        lower, upper = 2 * first[entry], 2 * second[0]
    else:
        lower, upper = 2 * second[5], 2 * first[entry]
    if upper - lower < 4:
        return None
    # both distances are measured inside (lower, upper], and the tie needs S_0 + S_4 = lower + upper + skew
    skew = int(rng.integers(-1, 2))
    for _ in range(20):
        s0 = int(rng.integers(lower + 1, upper + 1))
        s4 = lower + upper + skew - s0
        if not lower < s4 <= upper:
            continue
        middle = [int(v) for v in rng.integers(lower + 1, upper + 1, size=3)]
        targets = [s0] + middle + [s4] + [int(v) for v in rng.integers(-300, 300, size=2)]
        if max(abs(t) for t in targets) > 510:
            return None
        levels = levels_from_thresholds(rng, targets)
        if levels is not None:
            return levels
    return None


def boundary_word(rng, n):
    pam8 = bool(rng.integers(0, 2))
    count = 8 if pam8 else 6
    kind = n % 3
    if kind == 0:
        coef = rng.integers(-128, 128, size=NTAPS)
        win = rng.integers(-4, 4, size=model.WIN)
    elif kind == 1:
        coef = rng.choice(MANY_TWOS, size=NTAPS)
        win = rng.integers(-8, 8, size=model.WIN)
    else:
        coef = rng.integers(-12, 13, size=NTAPS)
        coef[POST] = rng.integers(24, 128)
        win = rng.integers(-64, 64, size=model.WIN)
    coef = [int(c) for c in coef]
    dfe = int(rng.integers(-24, 25))
    entry = int(rng.integers(0, count))

    # y does not depend on the thresholds, so the z of every lane is known first
    front = model.tile_front(win[None], pam8, coef, dfe, np.zeros(7, np.int64))
    y0, y1 = int(front.y0[0]), int(front.y1[0])
    a = [model.nominal(d, pam8) for d in range(8)]
    first = [y0 - dfe * a[h] for h in range(count)]
    second = [y1 - dfe * a[s] for s in range(count)]

    levels = None
    if not pam8 and rng.integers(0, 3) == 0:
        levels = corner_tie_levels(rng, first, second, entry)
    if levels is None:
        levels = boundary_levels(rng, first, second, entry, count)

    # error stage: gain and levels that put the tap and level errors at their sign change
    word = {"win": win, "valid": int(rng.integers(0, 10) > 0), "pam8": int(pam8),
            "adapt": int(rng.integers(0, 10) > 0), "coef": coef, "dfe": dfe, "levels": levels,
            "entry": entry}
    front, back = model.tile_word(win[None], pam8, coef, dfe, levels, [entry], dfe, levels, 0)
    d0, d1 = int(back.d0[0]), int(back.d1[0])
    z = [y0 - dfe * a[entry], y1 - dfe * a[d0]]
    decision = [d0, d1]
    symbol = int(rng.integers(0, 2))
    gain = int(np.rint(z[symbol] / a[decision[symbol]]))
    word["gain"] = gain if 0 <= gain < 128 else int(rng.integers(0, 128))
    if rng.integers(0, 2):
        err_levels = list(levels)
        for d, value in zip(decision, z):
            err_levels[d] = model.sat(value + int(rng.integers(0, 2)), 9)
        word["err_levels"] = err_levels
    return word


def tile_mixed_case(presets8, presets6, seed=102, count=800, boundary=12000):
    rng = np.random.default_rng(seed)
    windows8 = channel_windows(rng, count, True)
    windows6 = channel_windows(rng, count, False)
    words = []
    for n in range(count):
        pam8 = bool(rng.integers(0, 2))
        kind = rng.integers(0, 3)
        if kind == 0:
            coef, dfe, levels = presets8 if pam8 else presets6
            coef = [model.sat(c + int(rng.integers(-3, 4)), 8) for c in coef]
        else:
            coef = [int(c) for c in rng.integers(-40, 41, size=NTAPS)]
            coef[POST] = int(rng.integers(30, 128))
            dfe = int(rng.integers(-20, 21))
            levels = sorted(int(v) for v in rng.integers(-256, 256, size=8))
        if kind == 2:
            levels = [int(v) for v in rng.integers(-256, 256, size=8)]
        win = (windows8 if pam8 else windows6)[n] if kind < 2 else rng.integers(-64, 64, size=model.WIN)
        words.append({"win": win, "valid": int(rng.integers(0, 4) > 0), "pam8": int(pam8),
                      "adapt": int(rng.integers(0, 2)), "coef": coef, "dfe": int(dfe), "levels": levels,
                      "gain": int(rng.integers(0, 128)), "entry": int(rng.integers(0, 8 if pam8 else 6))})
    words += [boundary_word(rng, n) for n in range(boundary)]
    return write_tile_case("tile_mixed", words)


def tile_extremes_case(seed=103, count=600):
    rng = np.random.default_rng(seed)
    words = []
    for n in range(count):
        pam8 = bool(rng.integers(0, 2))
        win = rng.choice([-64, 63], size=model.WIN) if n % 3 else np.full(model.WIN, rng.choice([-64, 63]))
        coef = [int(c) for c in rng.choice([-128, 127], size=NTAPS)]
        if n % 4 == 0:
            coef = [127] * NTAPS if n % 8 else [-128] * NTAPS
        levels = [int(v) for v in rng.choice([-256, 255], size=8)]
        if n % 5 == 0:
            levels = [-256, -256, -256, 255, 255, 255, 255, 255]
        words.append({"win": win, "valid": 1, "pam8": int(pam8), "adapt": 1, "coef": coef,
                      "dfe": int(rng.choice([-128, 127, 0])), "levels": levels,
                      "gain": int(rng.choice([0, 127])), "entry": int(rng.integers(0, 8 if pam8 else 6))})
    return write_tile_case("tile_extremes", words)


# Main


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clean", action="store_true", help="remove tests/cases first")
    args = parser.parse_args()
    if args.clean and CASES.exists():
        for path in CASES.iterdir():
            if path.is_dir():
                shutil.rmtree(path)
    CASES.mkdir(parents=True, exist_ok=True)

    report = []
    lms8 = case_lms(True)
    lms6 = case_lms(False)
    presets8 = final_presets(lms8.run.core)
    presets6 = final_presets(lms6.run.core)
    cases = [lms8, lms6]
    cases.append(case_workload(True, presets8))
    cases.append(case_workload(False, presets6))
    cases.append(case_gaps(presets8, presets6))
    cases.append(case_mode_change(presets8, presets6))
    cases.append(case_core_reset(presets8))
    cases.append(case_apb_reset(presets8))
    cases.append(case_extremes())
    cases.append(case_apply_inflight(presets8))
    cases.append(case_registers())
    for case in cases:
        case.write_files()
        report.append("%-16s %6d lines %3d APB ops  %s" % (case.name, case.lines, len(case.ops), case.note))

    tiles = [("tile_pam8", tile_channel_case("tile_pam8", presets8, True, 101)),
             ("tile_pam6", tile_channel_case("tile_pam6", presets6, False, 104)),
             ("tile_mixed", tile_mixed_case(presets8, presets6)),
             ("tile_extremes", tile_extremes_case())]
    for name, lines in tiles:
        report.append("%-16s %6d lines" % (name, lines))
    print("presets PAM8:", presets8)
    print("presets PAM6:", presets6)
    print("\n".join(report))


if __name__ == "__main__":
    main()
