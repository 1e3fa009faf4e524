import numpy as np

import channel
import rxeq_model as model

SETTLE = 1500
STEP = -0.1


def run_loop(words, loop_gain, seed=5):
    """PAM8 traffic with LMS on; the sampling phase steps at SETTLE and a first-order loop may pull it back."""
    rng = np.random.default_rng(seed)
    symbols = channel.random_symbols(rng, words, True)
    stream = channel.StreamingChannel(channel.amplitudes(symbols, np.ones(symbols.size, bool)),
                                      channel.CASE_GAIN, channel.CASE_NOISE, rng)
    coef, dfe = channel.equalizer_presets(0.0, channel.CASE_GAIN, 16, True, model.NTAPS, model.POST)
    core = model.Core()
    core.schedule(30, model.Command(apply=True, load=True, adapt=True, gain=16, step=(3, 3, 4),
                                    coef=tuple(coef), dfe=dfe))
    phase = 0.0
    phases = np.zeros(words)
    teds = np.zeros(words)
    for t in range(words):
        if t == SETTLE:
            phase += STEP
        _, _, ted_valid, ted = core.clock(stream.word(t, phase), 1, 0 if t < 5 else 1)
        teds[t] = ted if ted_valid else np.nan
        if t > SETTLE:
            phase += loop_gain * ted
        phases[t] = phase
    return phases, teds, core


def test_ted_keeps_reporting_a_held_offset_while_taps_adapt():
    words = SETTLE + 6000
    phases, teds, core = run_loop(words, 0.0)
    before = np.nanmean(teds[SETTLE - 500:SETTLE])
    early = np.nanmean(teds[SETTLE + 20:SETTLE + 300]) - before
    late = np.nanmean(teds[-2000:]) - before
    preset, _ = channel.equalizer_presets(0.0, channel.CASE_GAIN, 16, True, model.NTAPS, model.POST)
    moved = int(np.abs(core.params.coef - np.array(preset)).max())
    print("ted before %.1f, step response %.1f early, %.1f late, taps moved %d" % (before, early, late, moved))
    assert moved >= 4
    assert abs(early) > 10
    assert late / early > 0.7


def test_closed_loop_pulls_the_phase_back():
    words = SETTLE + 6000
    phases, teds, _ = run_loop(words, 3e-6)
    final = phases[-500:].mean()
    print("phase after the step %.3f UI, at the end %.3f UI" % (STEP, final))
    assert abs(final) < 0.2 * abs(STEP)
    assert abs(phases[SETTLE + 1000]) < abs(STEP)
