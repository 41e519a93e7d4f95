"""Self-checks of the reference model."""

import math

import numpy as np
import pytest

import cid_model as cid
import cid_signal as sig


def test_gold_code_is_three_valued():
    chips = cid.gold_code(0x1A5)
    assert len(chips) == cid.CHIPS and chips[1023] == 0
    signs = 1 - 2 * chips[:1023]
    values = {int(np.dot(signs, np.roll(signs, k))) for k in range(1, 1023)}
    assert values <= {-65, -1, 63}
    assert np.array_equal(cid.gold_code(0), cid.gold_code(1023))


def test_bch_corrects_up_to_ten_errors():
    rng = np.random.default_rng(7)
    assert cid.BCH_GENERATOR.bit_length() - 1 == cid.BCH_PARITY
    assert cid.GF_EXP[7] == 0b0001001
    assert cid.poly2_mod(1 << 127 | 1, cid.BCH_GENERATOR) == 0
    for trial in range(60):
        ident = int(rng.integers(0, 1 << 62)) * 4 + trial % 4
        frame = cid.bch_encode(ident)
        assert cid.syndromes(frame) == [0] * 20
        flips = rng.choice(cid.BCH_N, trial % 11, replace=False)
        for k in flips:
            frame ^= 1 << int(k)
        result = cid.bch_decode(frame)
        assert not result.fail
        assert result.ident == ident
        assert sorted(result.positions) == sorted(int(k) for k in flips)


def test_bch_reports_eleven_or_more_errors():
    rng = np.random.default_rng(8)
    failures = 0
    for trial in range(40):
        ident = int(rng.integers(0, 1 << 62))
        frame = cid.bch_encode(ident)
        for k in rng.choice(cid.BCH_N, 11 + trial % 6, replace=False):
            frame ^= 1 << int(k)
        failures += cid.bch_decode(frame).fail
    assert failures == 40


@pytest.mark.parametrize("complement", [False, True])
def test_viterbi_decodes_either_polarity(complement):
    ident = 0x8F31_27C4_09AB_55E2
    frame, coded = cid.frame_symbols(ident)
    soft = [(-5 if bit else 5) * (-1 if complement else 1) for bit in coded]
    soft[40] = -soft[40]
    soft[41] = 0
    result = cid.viterbi(soft)
    assert result.end_state == (63 if complement else 0)
    assert cid.bits_to_frame(result.bits) == frame
    assert cid.bch_decode(cid.bits_to_frame(result.bits)).ident == ident


def test_cordic_within_one_table_step():
    rng = np.random.default_rng(9)
    for _ in range(3000):
        scale = 1 << int(rng.integers(8, 31))
        s_i = int(rng.integers(-scale, scale))
        s_q = int(rng.integers(-scale, scale))
        # the specified CORDIC never scales up, so tiny sums are coarse
        if max(abs(s_i), abs(s_q)) < 256:
            continue
        ideal = (math.atan2(s_q, s_i) / (2 * math.pi) * 65536) % 65536
        angle = cid.cordic_angle(s_i, s_q)
        error = (angle - ideal + 32768) % 65536 - 32768
        assert abs(error) <= 256
        index = cid.carrier_phase_index(angle)
        ideal_index = round(ideal / 2 / 256) % 256
        assert (index - ideal_index + 128) % 256 - 128 in (-1, 0, 1)


@pytest.mark.parametrize("lanes", [32, 40, 48])
def test_serializer_bank_rule(lanes):
    sent = {s: [] for s in range(cid.SLICES)}
    for cycle in range(lanes // 2):
        banks = cid.serializer_banks(lanes, cycle)
        assert sorted(banks) == list(range(8))
        for s in range(cid.SLICES):
            sent[s].extend(cid.serializer_lanes(lanes, s, cycle))
    for s in range(cid.SLICES):
        assert sorted(sent[s]) == list(range(lanes))


def test_derotation_bound():
    worst = 0
    for y_i in (-1023, 1023):
        for y_q in (-1023, 1023):
            z_i, z_q = cid.derotate([y_i] * 65536, [y_q] * 65536, [0] * 65536, [0] * 65536, 1)
            worst = max(worst, int(np.abs(z_i).max()), int(np.abs(z_q).max()),
                        int(np.sqrt(z_i * z_i + z_q * z_q).max()))
    assert worst <= 723
    assert 32 * worst <= 23136 < 32768


def test_peak_search_rule():
    rng = np.random.default_rng(10)
    for phase_count in (1, 7, 100, 256):
        bank_i = [0] * 1024
        bank_q = [0] * 1024
        for s in range(cid.SLICES):
            for p in range(phase_count):
                bank_i[256 * s + p] = int(rng.integers(-8, 8))
                bank_q[256 * s + p] = int(rng.integers(-8, 8))
        entries = [(cid.magnitude(bank_i[h], bank_q[h]), -h) for s in range(cid.SLICES)
                   for h in range(256 * s, 256 * s + phase_count)]
        assert cid.peak_search(bank_i, bank_q, phase_count) == -max(entries)[1]
    assert cid.magnitude(-(1 << 31), 0) == 1 << 31


def test_lane_saturation_guard():
    z = np.full(40, 5000, dtype=np.int64)
    chips = np.zeros(cid.CHIPS, dtype=np.int64)
    sums_i, sums_q, saturations, _ = cid.lane_sums(z, -z, chips, [0], cid.window_starts(40, 0))
    assert list(sums_i[0]) == [32767, 32767] and list(sums_q[0]) == [-32768, -32768]
    assert saturations == 4


def test_full_scale_does_not_saturate():
    signal = sig.CarrierSignal(ident=0x0123_4567_89AB_CDEF, code_seed=0x3C5, tau=5, doppler=1,
                               theta=180.3, amplitude=0, sigma=0, host=0, full_scale=True)
    transmission = sig.generate(signal)
    assert set(np.abs(transmission.snapshot.x_i - transmission.snapshot.e_i)) == {1023}
    config = cid.CarrierConfig(pass_length=len(transmission.snapshot), phase_count=8,
                               sym_windows=1, soft_shift=12, window_offset=0, code_seed=0x3C5,
                               doppler_steps=(1 - 4096, 1 - 2048, 1, 2049))
    acquisition = cid.acquire(config, transmission.snapshot)
    assert acquisition.lane_saturations == 0
    assert acquisition.dump_saturations == 0
    assert 23000 < acquisition.lane_peak <= 23136
    assert acquisition.winner_h == 256 * 2 + 5
