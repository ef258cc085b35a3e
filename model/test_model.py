import numpy as np
import pytest

import celle_model as m


@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3), (-5, 1, -3), (3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1),
    (6, 2, 2), (-6, 2, -2), (5, 2, 1), (-5, 2, -1), (7, 2, 2), (-7, 2, -2),
    (512, 10, 1), (-512, 10, -1), (511, 10, 0), (-511, 10, 0), (1535, 10, 1), (-1536, 10, -2),
])
def test_rnd_ties_away_from_zero(value, shift, expected):
    assert m.rnd(value, shift) == expected
    assert m.rnd(np.array([value], dtype=np.int64), shift)[0] == expected


@pytest.mark.parametrize("value, expected", [
    (32767, 32767), (32768, 32767), (1 << 40, 32767),
    (-32768, -32768), (-32769, -32768), (-(1 << 40), -32768), (0, 0),
])
def test_sat16_edges(value, expected):
    assert m.sat16(value) == expected


def test_twiddle_quadrants():
    assert m.twiddle(0).tolist() == [16384, 0]
    assert m.twiddle(1024).tolist() == [0, 16384]
    assert m.twiddle(2048).tolist() == [-16384, 0]
    assert m.twiddle(3072).tolist() == [0, -16384]


def test_twiddle_fine_step():
    # C[0] = 16384, S[0] = 0, c[1] = 16384, s[1] = round(16384 sin(2 pi / 4096)) = 25
    assert m.twiddle(1).tolist() == [16384, 25]
    # h = 1, l = 0: C[1] = 16305, S[1] = 1606
    assert m.twiddle(64).tolist() == [16305, 1606]


def test_echo_product_and_rotation_at_tau_zero():
    h = np.array([[32767, -32768], [1000, 0]], dtype=np.int64)
    x = np.array([[2047, 2047], [-3, 0]], dtype=np.int64)
    # (32767 + 32768) 2047 / 2048 saturates, the second rounds -1.46 to -1
    assert m.echo_product(h, x).tolist() == [[32767, -1], [-1, 0]]
    hh = np.zeros((m.SUBCARRIERS, 2), dtype=np.int64)
    hh[:2] = h
    xx = np.zeros((m.SUBCARRIERS, 2), dtype=np.int64)
    xx[:2] = x
    assert (m.rotated_product(hh, xx, 0, 1920) == m.echo_product(hh, xx)).all()


@pytest.mark.parametrize("tau, phase", [(-1024, 0), (-1, 0), (0, 0), (1, 0), (63, 0), (64, 1),
                                        (1024, 16), (4032, 63), (4095, 63)])
def test_phase_from_tau(tau, phase):
    assert m.phase_of(tau) == phase


@pytest.mark.parametrize("u, tag, discarded", [
    (5, 4, True), (5, 13, True), (5, 12, False), (5, 5, False), (5, 6, False),
    (0, 15, True), (0, 8, True), (0, 7, False), (1, 9, True), (1, 8, False),
])
def test_discard_by_tag_distance(u, tag, discarded):
    assert m.discarded_at_first(u, tag) == discarded


def test_time_wrap():
    assert m.time_difference(50, (1 << 20) - 100) == 150
    assert m.time_difference(100, 200) == (1 << 20) - 100


def test_single_estimate_by_hand():
    kernel = np.zeros((m.PHASES, m.TAPS, 2), dtype=np.int64)
    kernel[0, 8] = [1024, 0]
    kernel[0, 9] = [0, 512]
    h = np.zeros((m.SUBCARRIERS, 2), dtype=np.int64)
    x = np.zeros((m.SUBCARRIERS, 2), dtype=np.int64)
    h[10] = [16384, 0]
    x[10] = [1000, -2000]
    est = m.estimate(h, x, x, 0, 0, 1920, kernel)
    # E[10] = (8000, -16000); tap 8 puts it at k = 10, tap 9 (j = 1) puts j E at k = 9
    assert est[10].tolist() == [8000 * 1024, -16000 * 1024]
    assert est[9].tolist() == [16000 * 512, 8000 * 512]
    assert not est[11].any()


def test_residual_rounding():
    y = np.array([1000, -1000], dtype=np.int64)
    est = np.array([1000 * 1024 + 512, -1000 * 1024 - 512], dtype=np.int64)
    assert m.residual(y, est).tolist() == [-1, 1]
    assert m.residual(np.array([32767, -32768]), np.array([-(1 << 33), 1 << 33])).tolist() == [32767, -32768]


def test_lms_step():
    r = np.array([100, -50], dtype=np.int64)
    x = np.array([1024, 512], dtype=np.int64)
    # D.i = rnd(102400 - 25600, 15) = rnd(76800, 15) = 2, D.q = rnd(-51200 - 51200, 15) = -3
    assert m.lms_update(np.array([32767, 0], dtype=np.int64), r, x, 4).tolist() == [32767, -3]


def model_with_slots(tags):
    model = m.CelleModel()
    for tag in tags:
        model.transmit(m.TYPE_HEADER, tag)
        for _ in range(m.PAIRS):
            model.transmit(m.TYPE_PAIR, 0)
    return model


def test_descriptor_for_lost_downstream_event():
    model = model_with_slots([5])
    model.timestamp(0, 5, 256, 0, 0)
    model.timestamp(1, 3, 0, 4608, 10)
    assert model.core.queue == [m.pass_descriptor(3)]
    model.timestamp(0, 6, 256, 4352, 20)
    model.timestamp(1, 4, 0, 4608, 30)
    assert model.core.queue[-1] == {"u": 4, "normal": True, "a": 6, "tau": 0, "cp_b": 0, "p": 0}


def test_descriptor_waits_for_b():
    model = model_with_slots([])
    model.timestamp(0, 15, 512, (1 << 20) - 1000, 0)
    model.timestamp(1, 2, 0, 100, 5)
    assert model.core.queue == []
    model.timestamp(0, 0, 192, 3608, 5 + m.WAIT_FOR_B_CYCLES)
    assert model.core.queue == [{"u": 2, "normal": True, "a": 15, "tau": 588, "cp_b": 192, "p": 9}]
    model.timestamp(1, 3, 0, 4000, 10000)
    model.timestamp(0, 1, 192, 3608 + 4288, 10001 + m.WAIT_FOR_B_CYCLES)
    assert model.core.queue[-1] == m.pass_descriptor(3)


def test_duplicate_and_tag_check():
    model = model_with_slots([])
    model.timestamp(0, 7, 0, 0, 0)
    model.timestamp(0, 9, 0, 4096, 1)
    model.timestamp(1, 1, 0, 100, 2)
    model.timestamp(1, 1, 0, 200, 3)
    assert model.core.queue == [m.pass_descriptor(1)]


def test_slot_choice_and_capture_timeout():
    model = model_with_slots([0, 1, 2])
    model.timestamp(0, 0, 0, 0, 0)
    model.timestamp(0, 1, 0, 4096, 1)
    model.timestamp(1, 9, 0, 100, 2)
    model.upstream(True, 9, [0, 0])
    assert model.core.taken[0]["slots"] == (0, 1)
    model.transmit(m.TYPE_HEADER, 3)
    assert model.core.capture == 2
    model.transmit(m.TYPE_HEADER, 4)
    assert model.core.capture == 2 and model.core.slots[2]["tag"] == 4
    for _ in range(m.PAIRS):
        model.transmit(m.TYPE_PAIR, 0)
    model.timestamp(0, 4, 100, 9000, 3)
    model.timestamp(1, 10, 0, 9050, 4)
    assert model.take_up()["slots"] == (2, 2)
    model.transmit(m.TYPE_HEADER, 5)
    assert model.core.taken == [] and model.core.capture == 0
    assert model.upstream(False, 0, [7, -7]) == ([7, -7], m.FLAG_UNCANCELLED)


def test_full_queue_loses_descriptor():
    model = model_with_slots([])
    model.timestamp(0, 3, 100, 0, 0)
    for tag in range(m.QUEUE_DEPTH + 1):
        model.timestamp(1, tag, 0, 10 * tag, tag + 1)
    assert [descriptor["u"] for descriptor in model.core.queue] == list(range(m.QUEUE_DEPTH))
    assert model.core.lost == [{"u": 4, "normal": True, "a": 3, "tau": -60, "cp_b": 0, "p": 0}]
    model.take_up()
    model.timestamp(1, 5, 0, 60, 7)
    assert model.core.queue[-1]["u"] == 5


def sounding_model(step_words, x):
    model = m.CelleModel()
    for register, word in enumerate(step_words):
        model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_LMS_STEP + register, word))
    model.transmit(m.TYPE_HEADER, m.header_data(3, True))
    for _ in range(m.PAIRS):
        model.transmit(m.TYPE_PAIR, m.pack_pair(x, x))
    model.timestamp(0, 3, 256, 0, 0)
    model.timestamp(1, 4, 0, 256, 1)
    return model


def test_step_15_holds_its_group():
    # group 0 holds, and group 1 adapts at step 14
    x = [2047, -2048]
    y = [32767, -32768]
    model = sounding_model([0xEF] + [0] * (m.STEP_REGISTERS - 1), x)
    beats = [model.upstream(k == 0, 4, y) for k in range(128)]

    # H = 0, so the residual is the upstream value in both groups
    assert all(r == y for r, _ in beats)
    assert [flags for _, flags in beats] == [0] * 64 + [m.FLAG_ADAPTED] * 64
    assert not model.core.h[:64].any()
    assert model.core.h[64:128].tolist() == [[4, 0]] * 64

    # under 1.1 a step of 15 moved H here by D = rnd(134182913, 26) = 2
    assert m.lms_update(np.zeros(2, dtype=np.int64), np.array(y), np.array(x), 15).tolist() == [2, 0]


def test_lms_en_off_then_hold_by_group():
    x = [2047, -2048]
    y = [32767, -32768]
    model = sounding_model([0xF0] + [0] * (m.STEP_REGISTERS - 1), x)
    model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_CONTROL, 0x1))

    # LMS_EN = 0 stops the adapting group as well
    assert [model.upstream(k == 0, 4, y)[1] for k in range(128)] == [0] * 128
    assert not model.core.h.any()

    # from release 1.5 a write within the symbol acts from the next one
    model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_CONTROL, 0x3))
    model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_LMS_STEP, 0xF0F0))
    assert [model.upstream(False, 4, y)[1] for _ in range(128)] == [0] * 128
    assert not model.core.h.any()

    model.timestamp(1, 5, 0, 256, 2)
    flags = [model.upstream(k == 0, 5, y)[1] for k in range(256)]
    assert flags == ([m.FLAG_ADAPTED] * 64 + [0] * 64) * 2
    assert model.core.h[128:192].tolist() == [[32767, 15]] * 64
    assert not model.core.h[192:256].any()


def test_lms_en_read_once_for_each_symbol():
    x = [2047, -2048]
    y = [32767, -32768]
    model = sounding_model([0] * m.STEP_REGISTERS, x)

    # LMS_EN cleared after subcarrier 0 still lets the whole symbol adapt
    flags = [model.upstream(k == 0, 4, y)[1] for k in range(2)]
    model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_CONTROL, 0x1))
    flags += [model.upstream(False, 4, y)[1] for _ in range(126)]
    assert flags == [m.FLAG_ADAPTED] * 128
    assert model.core.h[:128].tolist() == [[32767, 15]] * 128

    # the next symbol reads LMS_EN = 0, and setting it again within that symbol changes nothing
    model.timestamp(1, 5, 0, 256, 2)
    flags = [model.upstream(k == 0, 5, y)[1] for k in range(64)]
    model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_CONTROL, 0x3))
    flags += [model.upstream(False, 5, y)[1] for _ in range(64)]
    assert flags == [0] * 128
    assert model.core.h[:128].tolist() == [[32767, 15]] * 128
