import numpy as np

import channel
import rxeq_model as model
from rxeq_model import NTAPS, POST


def traffic(words, seed):
    rng = np.random.default_rng(seed)
    symbols = channel.random_symbols(rng, words, True)
    return channel.adc(channel.amplitudes(symbols, np.ones(symbols.size, bool)), channel.CASE_GAIN,
                       channel.CASE_PHASE, channel.CASE_NOISE, rng).reshape(words, 32)


def presets():
    coef, dfe = channel.equalizer_presets(channel.CASE_PHASE, channel.CASE_GAIN, 16, True, NTAPS, POST)
    return tuple(coef), dfe, tuple(model.RESET_LEVELS)


def test_apply_during_adaptation_lands_exactly():
    coef, dfe, levels = presets()
    loaded = (tuple(c + (3 if i == POST else 0) for i, c in enumerate(coef)), dfe - 2,
              tuple(v + 2 for v in levels))
    samples = traffic(1200, 3)
    core = model.Core()
    core.schedule(30, model.Command(apply=True, load=True, adapt=True, step=(7, 7, 7), coef=coef, dfe=dfe,
                                    levels=levels))
    landing = 700
    core.schedule(landing, model.Command(apply=True, load=True, adapt=False, coef=loaded[0], dfe=loaded[1],
                                         levels=loaded[2]))
    history = {}
    for t in range(len(samples)):
        core.clock(samples[t], 1, 0 if t < 5 else 1)
        history[t] = core.params

    # in-flight updates were large enough to show
    assert any((history[t].coef_acc != history[t - 1].coef_acc).any() for t in range(landing - 16, landing))
    for t in range(landing, landing + 100):
        p = history[t]
        assert tuple(p.coef) == loaded[0] and p.dfe == loaded[1] and tuple(p.levels) == loaded[2]
        assert (p.coef_acc & 0xFFF).sum() == 0 and (p.lvl_acc & 0xFFF).sum() == 0 and p.dfe_acc & 0xFFF == 0


def test_apply_with_adaptation_kept_on_restarts_from_the_presets():
    coef, dfe, levels = presets()
    samples = traffic(900, 4)
    core = model.Core()
    core.schedule(30, model.Command(apply=True, load=True, adapt=True, step=(7, 7, 7), coef=coef, dfe=dfe,
                                    levels=levels))
    landing = 500
    core.schedule(landing, model.Command(apply=True, load=True, adapt=True, step=(7, 7, 7), coef=coef,
                                         dfe=dfe, levels=levels))
    history = {}
    for t in range(len(samples)):
        core.clock(samples[t], 1, 0 if t < 5 else 1)
        history[t] = core.params.copy()
    for t in range(landing, landing + model.UPDATE_DELAY):
        assert (history[t].coef_acc == np.array(coef) << model.FRAC).all()
    assert any((history[t].coef_acc != history[landing].coef_acc).any()
               for t in range(landing + model.UPDATE_DELAY, landing + 40))


def test_snapshot_after_apply_reads_the_presets():
    coef, dfe, levels = presets()
    lines = 1400
    samples = traffic(lines, 5)
    valid = np.ones(lines, np.int64)
    rst_n = np.ones(lines, np.int64)
    rst_n[:5] = 0
    ops = []

    def op(kind, start, addr=0, wdata=0):
        ops.append(model.ApbOp(kind, start, addr, wdata, check_rdata=kind == 2))

    op(1, 10, model.ADDR_CTRL, 3)
    op(1, 12, model.ADDR_STEP, 0x777)
    op(1, 14, model.ADDR_CMD, model.CMD_APPLY | model.CMD_LOAD)
    new_main = coef[POST] + 5
    op(1, 60, model.ADDR_COEF + 4 * POST, new_main)
    op(1, 62, model.ADDR_CTRL, 1)
    op(1, 64, model.ADDR_CMD, model.CMD_APPLY | model.CMD_LOAD)
    op(1, 80, model.ADDR_CMD, model.CMD_SNAPSHOT)
    op(2, 90, model.ADDR_SCOEF + 4 * POST)
    op(2, 92, model.ADDR_SCTRL)
    op(2, 94, model.ADDR_SLEVEL + 4 * 7)
    run = model.run_top(samples, valid, rst_n, ops)
    assert run.ops[-3].rdata == new_main
    assert run.ops[-2].rdata == 1
    assert run.ops[-1].rdata == 112
