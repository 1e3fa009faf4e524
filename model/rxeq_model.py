"""Bit-exact reference model of ALOFI-RXEQ: tile function, core pipeline and APB bank."""

import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# Sizing from the RTL package

ROOT = Path(__file__).resolve().parent.parent


def _package_value(name):
    text = (ROOT / "rtl" / "rxeq_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    return int(match.group(1))


NTAPS = _package_value("NTAPS")
PRE = _package_value("PRE")
POST = NTAPS - 1 - PRE
WIN = NTAPS + 1
PAIRS = 16
SAMPLES = 32
FRAC = 12
UPDATE_DELAY = 16

# Clock and APB timing, ps

CLK_PERIOD = 853
PCLK_PERIOD = 10000
PCLK_OFFSET = 3100
EDGE_GUARD = 30


def clk_edge_time(t):
    return CLK_PERIOD * (t + 1)


def pclk_edge_time(k):
    return PCLK_PERIOD * k + PCLK_OFFSET


def first_clk_edge_after(time):
    return time // CLK_PERIOD


def first_pclk_edge_after(time):
    return max(0, (time - PCLK_OFFSET) // PCLK_PERIOD + 1)


def distance_to_clk_edge(time):
    return min(abs(time - clk_edge_time(t)) for t in
               (first_clk_edge_after(time) - 1, first_clk_edge_after(time)))


# Arithmetic


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, (int, np.integer)):
        return int(min(max(value, low), high))
    return np.minimum(np.maximum(value, low), high)


def nominal(d, pam8):
    return 2 * d - (7 if pam8 else 5)


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


# Decision codes


def pam8_code(d0, d1):
    p = d0 ^ d1
    return (((d0 >> 2) & 1) << 5 | ((p >> 2) & 1) << 4 | ((d0 >> 1) & 1) << 3
            | ((p >> 1) & 1) << 2 | (d0 & 1) << 1 | (p & 1))


pam6_code = {
    (0, 1): 0b00001, (0, 2): 0b00100, (0, 3): 0b00101, (0, 4): 0b10000,
    (1, 0): 0b00011, (1, 1): 0b00010, (1, 2): 0b00111, (1, 3): 0b00110,
    (1, 4): 0b10011, (1, 5): 0b10010, (2, 0): 0b01100, (2, 1): 0b01101,
    (2, 2): 0b00000, (2, 3): 0b10001, (2, 4): 0b11100, (2, 5): 0b11101,
    (3, 0): 0b01111, (3, 1): 0b01110, (3, 2): 0b01011, (3, 3): 0b11010,
    (3, 4): 0b11111, (3, 5): 0b11110, (4, 0): 0b01000, (4, 1): 0b01001,
    (4, 2): 0b10100, (4, 3): 0b10101, (4, 4): 0b11000, (4, 5): 0b11001,
    (5, 1): 0b01010, (5, 2): 0b10111, (5, 3): 0b10110, (5, 4): 0b11011,
}

PAM8_TABLE = np.array([[pam8_code(d0, d1) for d1 in range(8)] for d0 in range(8)], np.int64)
PAM6_TABLE = np.zeros((8, 8), np.int64)
for (_d0, _d1), _code in pam6_code.items():
    PAM6_TABLE[_d0, _d1] = _code


# Tile function


@dataclass
class TileFront:
    y0: np.ndarray
    y1: np.ndarray
    d0: np.ndarray
    d1: np.ndarray
    la_map: np.ndarray


@dataclass
class TileBack:
    d0: np.ndarray
    d1: np.ndarray
    dec_code: np.ndarray
    mm_sum: np.ndarray
    lms_tap: np.ndarray
    lms_dfe: np.ndarray
    lms_lvl: np.ndarray


_NEVER = 1 << 20


def _mode(pam8):
    pam8 = np.asarray(pam8, bool)
    if pam8.ndim == 0:
        return bool(pam8), (7 if pam8 else 5)
    return pam8, np.where(pam8, 7, 5)


def _column(value):
    value = np.asarray(value, np.int64)
    return value[:, None] if value.ndim == 1 else value


def _pick(table, index):
    """table[row, index[row]] for a (rows, 8) table, or table[index] for a common one."""
    if table.ndim == 1:
        return table[index]
    return table[np.arange(table.shape[0]), index]


def thresholds(levels):
    levels = np.asarray(levels, np.int64)
    return levels[..., :7] + levels[..., 1:]


def tile_front(win, pam8, coef, dfe, thr):
    """Stages 3 to 7 of the tile for a batch of rows: y, slicing, resolver, map.

    Every argument after win is either common to all rows or given per row.
    """
    win = np.asarray(win, np.int64)
    rows = win.shape[0]
    pam8, offset = _mode(pam8)
    coef = np.asarray(coef, np.int64)
    dfe = _column(dfe)
    thr = np.asarray(thr, np.int64)

    # FFE, round at bit 5, sat9
    if coef.ndim == 1:
        s0 = win[:, :NTAPS] @ coef
        s1 = win[:, 1:] @ coef
    else:
        s0 = (win[:, :NTAPS] * coef).sum(1)
        s1 = (win[:, 1:] * coef).sum(1)
    y0 = sat((s0 + 16) >> 5, 9)
    y1 = sat((s1 + 16) >> 5, 9)

    # slicing under every hypothesis
    hyp = np.arange(8)
    a = 2 * hyp - _column(offset)
    z0 = y0[:, None] - dfe * a
    z1 = y1[:, None] - dfe * a
    in_use = np.arange(7) < _column(np.where(pam8, 7, 5))
    thr_used = np.where(in_use, thr, _NEVER)[..., None, :]
    d0 = (2 * z0[:, :, None] >= thr_used).sum(2)
    d1_by_first = (2 * z1[:, :, None] >= thr_used).sum(2)
    row = np.arange(rows)[:, None]
    d1 = d1_by_first[row, d0]

    # PAM6 corner resolver
    if np.all(pam8):
        return TileFront(y0, y1, d0, d1, d1)
    z1_used = z1[row, d0]
    corner = ~_column(pam8) & ((d0 == 0) | (d0 == 5)) & ((d1 == 0) | (d1 == 5))
    s_low = thr[..., 0:1]
    s_high = thr[..., 4:5]
    dist0 = np.where(d0 == 0, s_low - 2 * z0, 2 * z0 - s_high)
    dist1 = np.where(d1 == 0, s_low - 2 * z1_used, 2 * z1_used - s_high)
    first = dist0 < dist1
    d0 = np.where(corner & first, np.where(d0 == 0, 1, 4), d0)
    d1 = np.where(corner & ~first, np.where(d1 == 0, 1, 4), d1)

    la_map = np.where(_column(pam8) | (hyp < 6), d1, 0)
    return TileFront(y0, y1, d0, d1, la_map)


def tile_back(front, win, entry, pam8, dfe, levels, gain):
    """Stages 11 to 13 of the tile: code, errors, Mueller-Muller terms and LMS counts."""
    win = np.asarray(win, np.int64)
    rows = win.shape[0]
    pam8, offset = _mode(pam8)
    entry = np.asarray(entry, np.int64)
    levels = np.asarray(levels, np.int64)
    row = np.arange(rows)

    d0 = front.d0[row, entry]
    d1 = front.d1[row, entry]
    code = np.where(pam8, PAM8_TABLE[d0, d1], PAM6_TABLE[d0, d1])

    a_entry = 2 * entry - offset
    a0 = 2 * d0 - offset
    a1 = 2 * d1 - offset

    # recomputed z, tap and level errors
    z0 = front.y0 - dfe * a_entry
    z1 = front.y1 - dfe * a0
    tap_err0 = z0 - gain * a0
    tap_err1 = z1 - gain * a1
    lvl_err0 = z0 - _pick(levels, d0)
    lvl_err1 = z1 - _pick(levels, d1)

    # Mueller-Muller terms from the ADC samples
    x_prev = win[:, POST - 1]
    x0 = win[:, POST]
    x1 = win[:, POST + 1]
    mm_sum = (x0 * a_entry - x_prev * a0) + (x1 * a0 - x0 * a1)

    # sign counts
    positive = win >= 0
    e0 = (tap_err0 >= 0)[:, None]
    e1 = (tap_err1 >= 0)[:, None]
    lms_tap = (e0 == positive[:, :NTAPS]).astype(np.int64) + (e1 == positive[:, 1:])
    lms_dfe = ((tap_err0 >= 0) == (a_entry >= 0)).astype(np.int64) + ((tap_err1 >= 0) == (a0 >= 0))
    hyp = np.arange(8)
    vote0 = np.where(lvl_err0 >= 0, 1, -1)[:, None]
    vote1 = np.where(lvl_err1 >= 0, 1, -1)[:, None]
    lms_lvl = (d0[:, None] == hyp) * vote0 + (d1[:, None] == hyp) * vote1
    return TileBack(d0, d1, code, mm_sum, lms_tap, lms_dfe, lms_lvl)


def tile_word(win, pam8, coef, dfe, levels, entry, err_dfe, err_levels, gain):
    front = tile_front(win, pam8, coef, dfe, thresholds(levels))
    back = tile_back(front, win, entry, pam8, err_dfe, err_levels, gain)
    return front, back


# Core parameters

WINDOW_INDEX = 2 * np.arange(PAIRS)[:, None] + np.arange(WIN)[None, :]

RESET_COEF = [64 if i == POST else 0 for i in range(NTAPS)]
RESET_DFE = 0
RESET_LEVELS = [16 * (2 * d - 7) for d in range(8)]
RESET_GAIN = 16
RESET_STEP = (2, 2, 4)


@dataclass
class Params:
    coef_acc: np.ndarray = field(default_factory=lambda: np.array(RESET_COEF, np.int64) << FRAC)
    dfe_acc: int = RESET_DFE << FRAC
    lvl_acc: np.ndarray = field(default_factory=lambda: np.array(RESET_LEVELS, np.int64) << FRAC)
    gain: int = RESET_GAIN
    pam8: bool = True
    adapt: bool = False
    step: tuple = RESET_STEP
    gen: int = 0

    def copy(self):
        return Params(self.coef_acc.copy(), self.dfe_acc, self.lvl_acc.copy(), self.gain,
                      self.pam8, self.adapt, self.step, self.gen)

    @property
    def coef(self):
        return self.coef_acc >> FRAC

    @property
    def dfe(self):
        return self.dfe_acc >> FRAC

    @property
    def levels(self):
        return self.lvl_acc >> FRAC

    def in_use(self):
        return {"pam8": self.pam8, "adapt": self.adapt, "coef": [int(c) for c in self.coef],
                "dfe": int(self.dfe), "levels": [int(v) for v in self.levels]}


@dataclass
class Command:
    apply: bool = False
    load: bool = False
    snapshot: bool = False
    pam8: bool = True
    adapt: bool = False
    gain: int = RESET_GAIN
    step: tuple = RESET_STEP
    coef: tuple = tuple(RESET_COEF)
    dfe: int = RESET_DFE
    levels: tuple = tuple(RESET_LEVELS)
    performed: bool = False
    snapshot_values: dict = None


@dataclass
class WordResult:
    valid: bool
    pam8: bool
    decisions: np.ndarray
    dec_data: int
    ted_data: int
    e_used: int


# Core pipeline, one call per clk edge


class Core:
    def __init__(self, keep_words=False):
        self.params = Params()
        self.edge = -1
        self.reset_count = 0
        self.previous_rst_n = 1
        self.e_reg = 0
        self.commands = {}
        self.words = {}
        self.params_of = {}
        self.reset_at = {}
        self.dec_of = {}
        self.ted_of = {}
        self.update_of = {}
        self.keep_words = keep_words
        self.results = {}
        self.saturation = {"y_high": 0, "y_low": 0, "coef_high": 0, "coef_low": 0,
                           "dfe_high": 0, "dfe_low": 0, "lvl_high": 0, "lvl_low": 0}

    def schedule(self, edge, command):
        self.commands[edge] = command

    def clock(self, samples, valid, rst_n):
        """Edge t captures stim line t. Returns the outputs after the edge (expect line t+1)."""
        self.edge += 1
        t = self.edge

        # reset window: edges f+1 .. e1+16
        if not self.previous_rst_n:
            self.reset_count = UPDATE_DELAY
            reset = True
        elif self.reset_count > 0:
            self.reset_count -= 1
            reset = True
        else:
            reset = False
        self.previous_rst_n = rst_n
        self.reset_at[t] = reset

        # parameters after edge t
        command = self.commands.get(t)
        if reset:
            self.params = Params()
        elif command is not None:
            if command.snapshot:
                command.snapshot_values = self.params.in_use()
            if command.apply:
                p = self.params.copy()
                p.pam8, p.adapt, p.gain, p.step = command.pam8, command.adapt, command.gain, command.step
                p.gen = (p.gen + 1) % 4
                if command.load:
                    p.coef_acc = np.array(command.coef, np.int64) << FRAC
                    p.dfe_acc = int(command.dfe) << FRAC
                    p.lvl_acc = np.array(command.levels, np.int64) << FRAC
                self.params = p
            else:
                self._lms_update(t)
            command.performed = True
        else:
            self._lms_update(t)
        self.update_of.pop(t - UPDATE_DELAY, None)

        # capture word t
        word_valid = bool(valid) and not reset
        data = np.asarray(samples, np.int64) if word_valid else np.zeros(SAMPLES, np.int64)
        self.words[t] = (data, word_valid)
        self.params_of[t] = self.params

        # word t-10 reaches the E register
        n = t - 10
        if n >= 0:
            self._process_word(n, reset)
        self.words.pop(t - 12, None)
        self.params_of.pop(t - 11, None)
        self.reset_at.pop(t - 2, None)

        # output registers
        if reset:
            out = (0, 0, 0, 0)
        else:
            dec = self.dec_of.get(t - 12, (0, 0))
            ted = self.ted_of.get(t - 15, (0, 0))
            out = (dec[0], dec[1], ted[0], ted[1])
        self.dec_of.pop(t - 12, None)
        self.ted_of.pop(t - 15, None)
        return out

    def _lms_update(self, t):
        pending = self.update_of.get(t - UPDATE_DELAY)
        if pending is None:
            return
        gen, tap_count, dfe_count, lvl_count = pending
        p = self.params
        if gen != p.gen:
            return
        k_tap, k_dfe, k_lvl = p.step
        p = p.copy()
        p.coef_acc = self._track(p.coef_acc - ((2 * tap_count - 32) << k_tap), 20, "coef")
        p.dfe_acc = int(self._track(np.array([p.dfe_acc + ((2 * dfe_count - 32) << k_dfe)]), 20, "dfe")[0])
        p.lvl_acc = self._track(p.lvl_acc + (lvl_count << k_lvl), 21, "lvl")
        self.params = p

    def _track(self, value, bits, name):
        clipped = sat(value, bits)
        self.saturation[name + "_high"] += int((value > clipped).sum())
        self.saturation[name + "_low"] += int((value < clipped).sum())
        return clipped

    def _process_word(self, n, reset_now):
        data, valid = self.words[n]
        previous = self.words.get(n - 1, (np.zeros(SAMPLES, np.int64), False))[0]
        following = self.words[n + 1][0]
        p = self.params_of[n]
        pam8 = p.pam8

        # E used by word n is E after edge n+9
        e_used = 0 if self.reset_at.get(n + 9, False) else self.e_reg
        if not pam8:
            e_used = min(e_used, 5)

        extended = np.concatenate([previous[SAMPLES - POST:], data, following[:PRE]])
        windows = extended[WINDOW_INDEX]
        front = tile_front(windows, pam8, p.coef, p.dfe, thresholds(p.levels))
        self.saturation["y_high"] += int((front.y0 == 255).sum() + (front.y1 == 255).sum())
        self.saturation["y_low"] += int((front.y0 == -256).sum() + (front.y1 == -256).sum())

        # look-ahead composition
        entries = np.empty(PAIRS, np.int64)
        state = e_used
        la_map = front.la_map
        for k in range(PAIRS):
            entries[k] = state
            state = la_map[k, state]
        self.e_reg = 0 if reset_now else int(state)

        back = tile_back(front, windows, entries, pam8, p.dfe, p.levels, p.gain)

        # outputs of the word
        dec_data = 0
        ted_data = 0
        if valid:
            width = 6 if pam8 else 5
            for k in range(PAIRS):
                dec_data |= int(back.dec_code[k]) << (width * k)
            ted_data = sat((int(back.mm_sum.sum()) + 8) >> 4, 10)
            self.dec_of[n] = (1, dec_data)
            self.ted_of[n] = (1, ted_data)
            if p.adapt:
                self.update_of[n] = (p.gen, back.lms_tap.sum(0), int(back.lms_dfe.sum()),
                                     back.lms_lvl.sum(0))
        if self.keep_words:
            decisions = np.empty(SAMPLES, np.int64)
            decisions[0::2] = back.d0
            decisions[1::2] = back.d1
            self.results[n] = WordResult(valid, pam8, decisions, dec_data, ted_data, e_used)


# APB bank

ADDR_ID = 0x000
ADDR_PARAM = 0x004
ADDR_CTRL = 0x008
ADDR_GAIN = 0x00C
ADDR_STEP = 0x010
ADDR_CMD = 0x014
ADDR_STATUS = 0x018
ADDR_COEF = 0x040
ADDR_DFE = 0x080
ADDR_LEVEL = 0x0A0
ADDR_SCTRL = 0x100
ADDR_SCOEF = 0x140
ADDR_SDFE = 0x180
ADDR_SLEVEL = 0x1A0
ID_VALUE = 0x52584551
PARAM_VALUE = NTAPS | (PRE << 8)

CMD_APPLY = 1
CMD_LOAD = 2
CMD_SNAPSHOT = 4

RW_MASKS = {ADDR_CTRL: 0x3, ADDR_GAIN: 0x7F, ADDR_STEP: 0x777, ADDR_DFE: 0xFF}
RW_MASKS.update({ADDR_COEF + 4 * i: 0xFF for i in range(NTAPS)})
RW_MASKS.update({ADDR_LEVEL + 4 * d: 0x1FF for d in range(8)})
SNAPSHOT_ADDRS = ([ADDR_SCTRL, ADDR_SDFE] + [ADDR_SCOEF + 4 * i for i in range(NTAPS)]
                  + [ADDR_SLEVEL + 4 * d for d in range(8)])
READ_ONLY = [ADDR_ID, ADDR_PARAM, ADDR_STATUS] + SNAPSHOT_ADDRS
MAPPED = set(RW_MASKS) | set(READ_ONLY) | {ADDR_CMD}


def bank_reset_values():
    values = {ADDR_CTRL: 1, ADDR_GAIN: RESET_GAIN,
              ADDR_STEP: RESET_STEP[0] | RESET_STEP[1] << 4 | RESET_STEP[2] << 8,
              ADDR_DFE: to_unsigned(RESET_DFE, 8)}
    for i in range(NTAPS):
        values[ADDR_COEF + 4 * i] = to_unsigned(RESET_COEF[i], 8)
    for d in range(8):
        values[ADDR_LEVEL + 4 * d] = to_unsigned(RESET_LEVELS[d], 9)
    for addr in SNAPSHOT_ADDRS:
        values[addr] = 0
    return values


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def snapshot_registers(values):
    regs = {ADDR_SCTRL: int(values["pam8"]) | int(values["adapt"]) << 1,
            ADDR_SDFE: to_unsigned(values["dfe"], 8)}
    for i, c in enumerate(values["coef"]):
        regs[ADDR_SCOEF + 4 * i] = to_unsigned(c, 8)
    for d, v in enumerate(values["levels"]):
        regs[ADDR_SLEVEL + 4 * d] = to_unsigned(v, 9)
    return regs


@dataclass
class ApbOp:
    kind: int
    start: int
    addr: int = 0
    wdata: int = 0
    check_rdata: bool = False
    check_slverr: bool = True
    rdata: int = 0
    slverr: bool = False
    complete: int = None
    command: Command = None
    landing: int = None
    note: str = ""


# Top level: stim lines and APB ops to expected results


class ResetTimeline:
    """Core and APB reset windows and core_down as seen from pclk edges."""

    def __init__(self, rst_n, apb_ops):
        self.core_windows = []
        fall = None
        for t, level in enumerate(rst_n):
            if not level and fall is None:
                fall = t
            if level and fall is not None:
                self.core_windows.append((fall, t))
                fall = None
        if fall is not None:
            self.core_windows.append((fall, len(rst_n) + 10_000))
        self.core_down = []
        for f, e1 in self.core_windows:
            set_time = clk_edge_time(f) - 426
            up_time = clk_edge_time(e1 + 17)
            clear_edge = first_pclk_edge_after(up_time) + 2
            for k in (clear_edge - 3, clear_edge - 2):
                assert abs(pclk_edge_time(k) - up_time) >= EDGE_GUARD, "core_down clear edge is a coin toss"
            self.core_down.append((set_time, clear_edge, up_time))
        self.bank_blocked = [(0, 5)]
        for op in apb_ops:
            if op.kind == 3:
                rise = op.start - 1 + op.wdata
                self.bank_blocked.append((op.start, rise + 2))

    def reset_edge(self, t):
        return any(f + 1 <= t <= e1 + 16 for f, e1 in self.core_windows)

    def core_down_at(self, k):
        # rst_n clears the first stage of a three-stage synchronizer: core_down is set at the
        # second pclk edge after rst_n falls and seen from the third, and it is cleared at the
        # third edge after e1+17 (seen up to that edge).
        return any(set_time < pclk_edge_time(k - 2) and k <= clear for set_time, clear, _ in self.core_down)

    def bank_ready_edge(self, k):
        while any(lo <= k <= hi for lo, hi in self.bank_blocked):
            k += 1
        return k

    def near_presetn_release(self, k, margin):
        return any(hi < k <= hi + margin or lo <= k <= hi for lo, hi in self.bank_blocked)


def landing_edge(p1):
    return first_clk_edge_after(pclk_edge_time(p1)) + 2


def run_apb(apb_ops, timeline):
    """Walks the APB ops in order: bank values, CMD outcomes and the core commands."""
    bank = bank_reset_values()
    commands = []
    previous = None
    for op in apb_ops:
        if op.kind == 3:
            assert op.wdata >= 1
            if previous is not None:
                assert previous.complete <= op.start - 1, "APB op overlaps presetn pulse"
            bank = bank_reset_values()
            continue
        if previous is not None and previous.kind != 3:
            assert previous.complete <= op.start - 1, "APB schedule overrun at op %d" % op.start
        p1 = op.start + 1
        complete = timeline.bank_ready_edge(p1)
        op.slverr = False
        op.rdata = 0
        write = op.kind == 1
        addr = op.addr

        if addr == ADDR_CMD and write and op.wdata & 7:
            assert complete == p1, "CMD write inside an APB reset"
            assert not timeline.near_presetn_release(p1, 4), "CMD write too close to presetn"
            assert distance_to_clk_edge(pclk_edge_time(p1)) >= EDGE_GUARD, "CMD p1 too close to clk"
            for _, clear, _ in timeline.core_down:
                assert abs(p1 - clear) > 1, "CMD p1 at the core_down clear edge"
            if timeline.core_down_at(p1):
                op.slverr = True
                op.complete = p1
            else:
                c1 = first_clk_edge_after(pclk_edge_time(p1))
                landing = c1 + 2
                hit = next((k for k in range(p1 + 1, p1 + 9) if timeline.core_down_at(k)), None)
                for set_time, clear, _ in timeline.core_down:
                    for k in range(p1 - 1, p1 + 11):
                        assert abs(pclk_edge_time(k) - set_time) >= EDGE_GUARD
                cmd = Command(apply=bool(op.wdata & CMD_APPLY), load=bool(op.wdata & CMD_LOAD),
                              snapshot=bool(op.wdata & CMD_SNAPSHOT))
                ctrl = bank[ADDR_CTRL]
                step = bank[ADDR_STEP]
                cmd.pam8 = bool(ctrl & 1)
                cmd.adapt = bool(ctrl & 2)
                cmd.gain = bank[ADDR_GAIN]
                cmd.step = (step & 7, (step >> 4) & 7, (step >> 8) & 7)
                cmd.coef = tuple(signed(bank[ADDR_COEF + 4 * i], 8) for i in range(NTAPS))
                cmd.dfe = signed(bank[ADDR_DFE], 8)
                cmd.levels = tuple(signed(bank[ADDR_LEVEL + 4 * d], 9) for d in range(8))
                blocked = any(timeline.reset_edge(t) for t in range(c1, landing + 1))
                if hit is not None:
                    # the bank sees core_down two pclk edges after the first edge past the fall
                    assert hit <= p1 + 3, "core reset must fall before p1+1"
                    op.slverr = True
                    op.complete = hit
                    assert blocked, "landing before the reset is left out of the cases"
                else:
                    assert not blocked
                    op.complete = p1 + 6
                if not blocked and (cmd.apply or cmd.snapshot):
                    op.command = cmd
                    op.landing = landing
                    commands.append((landing, cmd, op))
            previous = op
            continue

        op.complete = complete
        if addr not in MAPPED:
            op.slverr = True
        elif write:
            if addr in RW_MASKS:
                bank[addr] = op.wdata & RW_MASKS[addr]
        else:
            if addr == ADDR_ID:
                op.rdata = ID_VALUE
            elif addr == ADDR_PARAM:
                op.rdata = PARAM_VALUE
            elif addr == ADDR_STATUS:
                assert not timeline.near_presetn_release(complete, 8), "STATUS read too close to presetn"
                for set_time, clear, _ in timeline.core_down:
                    assert abs(complete - clear) > 1, "STATUS read at the core_down clear edge"
                    assert abs(pclk_edge_time(complete - 2) - set_time) >= EDGE_GUARD, \
                        "STATUS read at the core_down set edge"
                op.rdata = 0 if timeline.core_down_at(complete) else 1
            elif addr == ADDR_CMD:
                op.rdata = 0
            else:
                op.rdata = bank[addr]
        previous = op
    return commands


def _fill_snapshots(apb_ops):
    current = None
    regs = {addr: 0 for addr in SNAPSHOT_ADDRS}
    for op in apb_ops:
        if op.kind == 3:
            regs = {addr: 0 for addr in SNAPSHOT_ADDRS}
            continue
        if op.command is not None and op.command.snapshot and not op.slverr:
            assert op.command.performed
            regs = snapshot_registers(op.command.snapshot_values)
            current = op
        if op.kind == 2 and op.addr in SNAPSHOT_ADDRS:
            op.rdata = regs[op.addr]
    return current


@dataclass
class TopRun:
    expect: list
    ops: list
    core: Core
    commands: list
    timeline: ResetTimeline


def run_top(adc_words, adc_valid, rst_n, apb_ops, keep_words=False):
    """Runs the whole block over stim lines and APB ops and fills in their expected results."""
    lines = len(adc_valid)
    timeline = ResetTimeline(rst_n, apb_ops)
    commands = run_apb(apb_ops, timeline)

    core = Core(keep_words=keep_words)
    for landing, cmd, _ in commands:
        assert landing not in core.commands, "two commands on one edge"
        core.schedule(landing, cmd)
    first_reset = timeline.core_windows[0][0] if timeline.core_windows else lines
    expect = []
    outputs = (0, 0, 0, 0)
    for t in range(lines):
        check = t >= first_reset + 2
        expect.append((check,) + outputs)
        outputs = core.clock(adc_words[t], adc_valid[t], rst_n[t])
    for landing, cmd, op in commands:
        if landing < lines:
            assert cmd.performed, "command at edge %d was not performed" % landing
    _fill_snapshots(apb_ops)
    return TopRun(expect, apb_ops, core, commands, timeline)


# File formats


def pack_fields(fields):
    value = 0
    position = 0
    for width, field_value in fields:
        value |= (int(field_value) & ((1 << width) - 1)) << position
        position += width
    return value, position


def hex_line(value, bits):
    digits = (bits + 3) // 4
    return format(value, "0%dx" % digits)


def pack_samples(samples):
    value = 0
    for i, s in enumerate(samples):
        value |= (int(s) & 0x7F) << (7 * i)
    return value


def stim_line(samples, valid, rst_n):
    value, _ = pack_fields([(224, pack_samples(samples)), (1, valid), (1, rst_n)])
    return hex_line(value, 226)


def expect_line(check, dec_valid, dec_data, ted_valid, ted_data):
    value, _ = pack_fields([(10, ted_data), (1, ted_valid), (96, dec_data), (1, dec_valid), (1, check)])
    return hex_line(value, 109)


def apb_line(op):
    if op.kind == 0:
        return hex_line(0, 128)
    value, _ = pack_fields([(12, op.addr), (32, op.wdata), (32, op.rdata), (1, op.slverr),
                            (1, op.check_rdata and op.kind == 2), (1, op.check_slverr),
                            (4, op.kind), (13, 0), (32, op.start)])
    return hex_line(value, 128)
