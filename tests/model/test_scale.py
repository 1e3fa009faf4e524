import numpy as np

import channel
import rxeq_model as model

WORDS = 60000
NOISE = 2.0


def test_signal_scale_stays_at_gain():
    rng = np.random.default_rng(7)
    symbols = channel.random_symbols(rng, WORDS, True)
    samples = channel.adc(channel.amplitudes(symbols, np.ones(symbols.size, bool)), channel.CASE_GAIN,
                          channel.CASE_PHASE, NOISE, rng).reshape(WORDS, 32)
    gain = 16
    coef, dfe = channel.equalizer_presets(channel.CASE_PHASE, channel.CASE_GAIN, gain, True,
                                          model.NTAPS, model.POST)
    core = model.Core(keep_words=True)
    core.schedule(30, model.Command(apply=True, load=True, adapt=True, gain=gain, step=(4, 4, 6),
                                    coef=tuple(coef), dfe=dfe))
    main = []
    spacing = []
    for t in range(WORDS):
        core.clock(samples[t], 1, 0 if t < 5 else 1)
        if t % 1000 == 999:
            levels = core.params.levels
            main.append(int(core.params.coef[model.POST]))
            spacing.append((levels[7] - levels[0]) / 14)

    errors = sum(int((core.results[n].decisions != symbols[32 * n:32 * n + 32]).sum())
                 for n in range(WORDS - 2000, WORDS - 20))
    print("main tap %s" % main[::6])
    print("level spacing %s" % [round(s, 1) for s in spacing[::6]])
    print("symbol errors in the last 2000 words: %d" % errors)
    assert errors > 0, "the run must be noisy enough to make decision errors"
    settled = main[5]
    assert max(abs(m - settled) for m in main[5:]) <= 6
    assert all(abs(s - gain) <= 1.5 for s in spacing[5:])
