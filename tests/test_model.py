"""Reference model checks"""

import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import ccf  # noqa: E402
from ccf import CcfModel, InputBeat, LAG_BEATS, ROUND_BEATS  # noqa: E402


def random_data(rng):
    return rng.getrandbits(64)


def stream(rounds, rng, gains=lambda r, c: 0, slot_rounds=(0,)):
    beats = []
    for r in range(rounds):
        for row in range(32):
            for chain in range(16):
                start = row == 0 and chain == 0 and r in slot_rounds
                beats.append(InputBeat(random_data(rng), chain, gains(r, chain), start))
    return beats


def random_word(rng, taps=8):
    return ccf.pack_word([(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(taps)])


def chain_samples(beats, chain):
    samples = []
    for item in beats:
        if item.chain == chain:
            real, imag = ccf.unpack_samples(item.data)
            samples += [complex(int(real[k]), int(imag[k])) for k in range(2)]
    return samples


def expected_sample(exact):
    return complex(int(ccf.round_saturate(int(exact.real))), int(ccf.round_saturate(int(exact.imag))))


# Arithmetic

def test_round_ties_to_even():
    assert ccf.round_saturate(512) == 0
    assert ccf.round_saturate(1536) == 2
    assert ccf.round_saturate(513) == 1
    assert ccf.round_saturate(511) == 0
    assert ccf.round_saturate(-512) == 0
    assert ccf.round_saturate(-1536) == -2
    assert ccf.round_saturate(-513) == -1
    assert ccf.round_saturate(2560) == 2


def test_saturation():
    assert ccf.round_saturate(32767 * 1024) == 32767
    assert ccf.round_saturate(32767 * 1024 + 600) == 32767
    assert ccf.round_saturate(40000 * 1024) == 32767
    assert ccf.round_saturate(-32768 * 1024) == -32768
    assert ccf.round_saturate(-40000 * 1024) == -32768


def test_packing_round_trip():
    rng = random.Random(1)
    for _ in range(50):
        data = random_data(rng)
        real, imag = ccf.unpack_samples(data)
        assert ccf.pack_samples(real, imag) == data
        word = random_word(rng)
        assert ccf.pack_word(ccf.unpack_word(word)) == word


# Filter against a direct convolution

@pytest.mark.parametrize("taps", [3, 6, 8])
def test_filter_matches_convolution(taps):
    rng = random.Random(taps)
    beats = stream(3, rng)
    words = [random_word(rng) for _ in range(16)]
    events = [(0, "write", c, 0, words[c]) for c in range(16)] + [(0, "swap")]
    outputs = ccf.run(beats, events, taps=taps)
    assert len(outputs) == len(beats) - LAG_BEATS
    for chain in (0, 7, 15):
        h = [complex(*t) for t in ccf.unpack_word(words[chain])[:taps]]
        x = chain_samples(beats, chain)
        y = chain_samples([o for o in outputs], chain)
        for n, value in enumerate(y):
            exact = sum(h[t] * x[n - t] for t in range(taps) if n - t >= 0)
            assert value == expected_sample(exact), (chain, n)


def test_latency_is_1008_beats():
    rng = random.Random(2)
    model = CcfModel()
    model.write_shadow_word(0, 0, ccf.pack_word([(1024, 0)]))
    for c in range(1, 16):
        model.write_shadow_word(c, 0, ccf.pack_word([(1024, 0)]))
    model.request_swap()
    beats = stream(3, rng)
    for index, item in enumerate(beats):
        released = model.beat(item.data, item.chain, item.gain, item.slot_start)
        if index < LAG_BEATS:
            assert released == []
        else:
            assert len(released) == 1
            source = beats[index - LAG_BEATS]
            assert released[0] == ccf.OutputBeat(source.data, source.chain, source.slot_start)


# Gain, bank and swap

def test_gain_taken_from_row_zero():
    rng = random.Random(3)
    model = CcfModel(taps=1)
    for c in range(16):
        for g in range(4):
            model.write_shadow_word(c, g, ccf.pack_word([(256 * (g + 1), 0)]))
    model.request_swap()

    # gain of later rows must be ignored
    beats = []
    for item in stream(3, rng, gains=lambda r, c: (r + c) % 4):
        row = (len(beats) // 16) % 32
        gain = item.gain if row == 0 else rng.randrange(4)
        beats.append(InputBeat(0x0100_0100_0100_0100, item.chain, gain, item.slot_start))
    outputs = []
    for item in beats:
        outputs += model.beat(item.data, item.chain, item.gain, item.slot_start)
    for k, out in enumerate(outputs):
        block_gain = beats[(k // ROUND_BEATS) * ROUND_BEATS + out.chain].gain
        assert out.data & 0xFFFF == (256 * 256 * (block_gain + 1)) >> 10


def test_swap_at_slot_start_and_per_block_bank():
    model = CcfModel(taps=1)
    for c in range(16):
        model.write_shadow_word(c, 0, ccf.pack_word([(1024, 0)]))
    model.request_swap()
    assert model.active == 0
    rng = random.Random(4)
    beats = stream(6, rng, slot_rounds=(0, 3))
    for index, item in enumerate(beats):
        if index == ROUND_BEATS:
            for c in range(16):
                model.write_shadow_word(c, 0, ccf.pack_word([(-1024, 0)]))
            model.request_swap()
        model.beat(item.data, item.chain, item.gain, item.slot_start)
        if index == 0:
            assert model.active == 1
        if index == 3 * ROUND_BEATS - 1:
            assert model.active == 1 and model.swap_requested
        if index == 3 * ROUND_BEATS:
            assert model.active == 0 and not model.swap_requested
    for k, out in enumerate(model.outputs):
        real, _ = ccf.unpack_samples(out.data)
        source, _ = ccf.unpack_samples(beats[k].data)
        sign = 1 if k < 3 * ROUND_BEATS else -1
        assert list(real) == list(np.clip(sign * source, -32768, 32767))


def test_shadow_write_refused_while_swap_requested():
    model = CcfModel()
    model.request_swap()
    with pytest.raises(RuntimeError):
        model.write_shadow_word(0, 0, 0)


# Resynchronization

def identity_model(taps=8):
    model = CcfModel(taps)
    for c in range(16):
        model.write_shadow_word(c, 0, ccf.pack_word([(1024, 0), (512, 0)]))
    model.request_swap()
    return model


def test_discard_until_slot_start_and_zero_history():
    rng = random.Random(5)
    model = identity_model()
    junk = stream(1, rng)[37:200]
    for item in junk:
        assert model.beat(item.data, item.chain, item.gain, False) == []
    assert not model.synced and model.active == 0
    beats = stream(3, rng)
    for item in beats:
        model.beat(item.data, item.chain, item.gain, item.slot_start)
    assert model.active == 1
    assert len(model.outputs) == len(beats) - LAG_BEATS

    # the first block sees zero history
    first = model.outputs[0]
    real, _ = ccf.unpack_samples(beats[0].data)
    out_real, _ = ccf.unpack_samples(first.data)
    assert out_real[0] == real[0]


@pytest.mark.parametrize("kind", ["wrong_chain", "dropped", "slot_off_row0", "slot_off_chain0"])
def test_order_error_drops_undue_beats_and_resyncs(kind):
    rng = random.Random(6)
    model = identity_model()
    first = stream(3, rng)[:1200]
    for item in first:
        model.beat(item.data, item.chain, item.gain, item.slot_start)
    assert len(model.outputs) == 1200 - LAG_BEATS

    # break the order at beat 1200 (row 11, chain 0)
    bad = {
        "wrong_chain": InputBeat(0, 5, 0, False),
        "dropped": InputBeat(0, 1, 0, False),
        "slot_off_row0": InputBeat(0, 0, 0, True),
    }.get(kind)
    taken = 1200
    if kind == "slot_off_chain0":
        model.beat(0, 0)
        bad = InputBeat(0, 1, 0, True)
        taken = 1201
    released = model.beat(bad.data, bad.chain, bad.gain, bad.slot_start)

    # the beats whose release beat never came are not delivered
    assert model.order_error and not model.synced
    assert released == []
    assert len(model.outputs) == taken - LAG_BEATS

    # the next slot start ends the resynchronization
    for item in stream(1, rng)[5:]:
        assert model.beat(item.data, item.chain, item.gain, item.slot_start) == []
    again = stream(3, rng)
    for item in again:
        model.beat(item.data, item.chain, item.gain, item.slot_start)
    assert model.synced
    assert len(model.outputs) == taken - LAG_BEATS + len(again) - LAG_BEATS
    model.clear_error()
    assert not model.order_error


def test_order_error_before_priming_delivers_nothing():
    rng = random.Random(9)
    model = identity_model()
    for item in stream(1, rng)[:700]:
        model.beat(item.data, item.chain, item.gain, item.slot_start)
    assert model.beat(0, 3) == []
    assert model.outputs == [] and not model.primed


def test_error_beat_with_slot_start_is_discarded():
    rng = random.Random(7)
    model = identity_model()
    beats = stream(1, rng)[:40]
    for item in beats:
        model.beat(item.data, item.chain, item.gain, item.slot_start)

    # a chain 0 slot start off row 0 does not end the resynchronization
    model.beat(0, 0, 0, True)
    assert not model.synced
    model.beat(0, 0, 0, True)
    assert model.synced


def test_core_reset_loses_owed_and_keeps_banks():
    rng = random.Random(8)
    model = identity_model()
    beats = stream(3, rng, slot_rounds=(0, 2))
    for item in beats[:1100]:
        model.beat(item.data, item.chain, item.gain, item.slot_start)
    for c in range(16):
        model.write_shadow_word(c, 0, ccf.pack_word([(-1024, 0)]))
    model.request_swap()
    model.core_reset()
    assert model.active == 1 and model.swap_requested
    assert len(model.outputs) == 1100 - LAG_BEATS
    for item in stream(3, rng):
        model.beat(item.data, item.chain, item.gain, item.slot_start)
    assert model.active == 0 and not model.swap_requested
    assert len(model.outputs) == 1100 - LAG_BEATS + 3 * ROUND_BEATS - LAG_BEATS


def test_taps_parameter_limits():
    with pytest.raises(ValueError):
        CcfModel(taps=9)
    with pytest.raises(ValueError):
        CcfModel().write_shadow(0, 0, [(2048, 0)])


# Saturation status

SAT_WORD = ccf.pack_word([(-2048, 0), (1, 0)])


def saturation_model():
    model = CcfModel()
    for c in range(16):
        model.write_shadow_word(c, 0, SAT_WORD)
    model.request_swap()
    return model


def later_sample(a, b=0):
    """Beat whose later sample filters to -2048 a + b in I with SAT_WORD."""
    return ccf.pack_samples([b, a], [0, 0])


def quiet_round(marks=None, slot=True):
    marks = marks or {}
    return [InputBeat(marks.get((row, chain), 0), chain, 0, slot and row == 0 and chain == 0)
            for row in range(32) for chain in range(16)]


def feed(model, beats):
    for item in beats:
        model.beat(item.data, item.chain, item.gain, item.slot_start)


def test_out_of_range_at_the_limits():
    assert ccf.out_of_range(32767 * 1024 + 512)
    assert not ccf.out_of_range(32767 * 1024 + 511)
    assert ccf.out_of_range(32768 * 1024)
    assert not ccf.out_of_range(-32768 * 1024)
    assert not ccf.out_of_range(-32768 * 1024 - 512)
    assert not ccf.out_of_range(-32768 * 1024 - 1)
    assert ccf.out_of_range(-32768 * 1024 - 513)
    assert ccf.round_saturate(-32768 * 1024 - 513) == -32768


@pytest.mark.parametrize("chain", range(16))
@pytest.mark.parametrize("a", [-16384, 16385])
def test_saturated_on_every_chain_and_sign(chain, a):
    model = saturation_model()
    feed(model, quiet_round({(9, chain): later_sample(a)}))
    assert model.saturated and model.sat_chain == chain
    assert model.status_saturation() == 0x20 | chain << 8


def test_sum_rounding_to_the_limit_is_not_saturated():
    model = saturation_model()
    feed(model, quiet_round({(3, 4): later_sample(-16384, -513), (5, 6): later_sample(16384, -512)}))
    assert not model.saturated and model.status_saturation() == 0
    feed(model, quiet_round({(3, 4): later_sample(-16384, -512)}, slot=False))
    assert model.saturated and model.sat_chain == 4


def test_first_block_in_computing_order():
    model = saturation_model()
    feed(model, quiet_round({(2, 7): later_sample(-20000), (20, 3): later_sample(20000)}))
    assert model.sat_chain == 3
    feed(model, quiet_round({(0, 0): later_sample(-20000)}, slot=False))
    assert model.sat_chain == 3
    assert [chain for chain, saturated in model.blocks if saturated] == [3, 7, 0]
    assert [chain for chain, _ in model.blocks] == list(range(16)) * 2


def test_clear_and_rearm():
    model = saturation_model()
    feed(model, quiet_round({(1, 5): later_sample(-20000)}))
    model.clear_error()
    assert not model.saturated and model.sat_chain == 0
    feed(model, quiet_round({(30, 11): later_sample(20000), (31, 12): later_sample(20000)}, slot=False))
    assert model.saturated and model.sat_chain == 11


def test_blocks_after_an_order_error_count_and_a_cut_round_does_not():
    model = saturation_model()
    feed(model, quiet_round())
    feed(model, quiet_round({(31, 15): later_sample(26000)}, slot=False))
    cut = quiet_round({(0, 1): later_sample(26000)}, slot=False)[:3]
    feed(model, cut)
    model.beat(0, 9)
    assert model.order_error and not model.synced
    assert model.saturated and model.sat_chain == 15
    assert len(model.outputs) == 2 * ROUND_BEATS + 3 - LAG_BEATS
    model.clear_error()
    assert not model.order_error and not model.saturated

    # the cut round's beats never reach the sequencer
    feed(model, quiet_round())
    assert not model.saturated


def test_core_reset_clears_saturation():
    model = saturation_model()
    feed(model, quiet_round({(4, 2): later_sample(30000)}))
    assert model.saturated
    model.core_reset()
    assert not model.saturated and model.sat_chain == 0 and model.status_saturation() == 0
