# Unit tests of the reference model

import math

import numpy as np
import pytest

from model import pnc_model as m
from model import signal as test_signal


# Shared test signal
@pytest.fixture(scope="module")
def stream():
    generator = test_signal.TestSignal(seed=1)
    e_re, e_im = generator.coefficients()
    frames = [generator.symbol(index) for index in range(4)]
    return generator, e_re, e_im, frames


def config(**fields):
    base = {"pass_limit": 5, "early_stop": 0, "step_shift": m.STEP_SHIFT_DEFAULT,
            "ptrs_amp": m.PTRS_AMP_RESET}
    base.update(fields)
    return base


# Arithmetic
def test_round_half_up():
    assert m.rnd(5, 1) == 3
    assert m.rnd(-5, 1) == -2
    assert m.rnd(-6, 1) == -3
    assert m.rnd(7, 2) == 2
    assert m.rnd(6, 2) == 2
    assert m.rnd(5, 2) == 1
    assert m.rnd(-7, 0) == -7
    values = np.array([5, -5, 3, -3], dtype=np.int64)
    assert list(m.rnd(values, 1)) == [3, -2, 2, -1]


def test_saturation():
    assert m.sat(40000, 16) == 32767
    assert m.sat(-40000, 16) == -32768
    assert m.sat(2047, 12) == 2047
    assert m.sat(2048, 12) == 2047
    assert m.sat(-2049, 12) == -2048
    assert list(m.sat(np.array([70000, -70000, 5]), 16)) == [32767, -32768, 5]


def test_packer_scaling():
    assert m.scale_sample(1000, 0) == 1000
    assert m.scale_sample(1000, 3) == 8000
    assert m.scale_sample(20000, 1) == 32767
    assert m.scale_sample(-20000, 1) == -32768
    assert m.scale_sample(5, -1) == 3
    assert m.scale_sample(-5, -1) == -2
    assert m.scale_sample(32767, -15) == 1
    assert m.scale_sample(-32768, -15) == -1


def test_output_rounding():
    z = np.array([32767, -32768, 255, -255, 1, -1], dtype=np.int64)
    assert list(m.sat(m.rnd(z, 1), 12)) == [2047, -2048, 128, -127, 1, 0]


def test_data_slicer():
    z = np.array([0, -1, 511, 512, -512, -513, 32767, -32768, 3839, 3584], dtype=np.int64)
    index, decision = m.slice_data(z)
    assert list(index) == [0, -1, 0, 1, -1, -2, 7, -8, 7, 7]
    assert list(decision) == [256, -256, 256, 768, -256, -768, 3840, -3840, 3840, 3840]


def test_decision_bytes():
    # Two data subcarriers and two PTRS subcarriers through identity taps
    r_re = np.zeros(m.N_SUB, dtype=np.int64)
    r_im = np.zeros(m.N_SUB, dtype=np.int64)
    r_re[0:4] = [3 * 256, -15 * 256, 100, -100]
    r_im[0:4] = [-1 * 256, 15 * 256, -100, 100]
    e_re = np.full(m.N_SUB, 4096, dtype=np.int64)
    e_im = np.zeros(m.N_SUB, dtype=np.int64)
    ptrs = np.zeros(m.N_SUB, dtype=bool)
    ptrs[2:4] = True
    identity = [(0, 0), (m.TAP_ONE, 0), (0, 0)]
    result = m.run_pass(r_re, r_im, e_re, e_im, identity, ptrs, 2896, n_taps=3)
    assert list(result.z_re[0:4]) == [768, -3840, 100, -100]
    assert list(result.decision[0:4]) == [(7 << 4) | 9, (15 << 4) | 0, (7 << 4) | 8, (8 << 4) | 7]


def test_complex_products_are_exact():
    # One subcarrier with a rotated coefficient: z = rnd(e y, 12)
    r_re = np.zeros(m.N_SUB, dtype=np.int64)
    r_im = np.zeros(m.N_SUB, dtype=np.int64)
    r_re[10], r_im[10] = 1234, -567
    e_re = np.full(m.N_SUB, 3000, dtype=np.int64)
    e_im = np.full(m.N_SUB, -2000, dtype=np.int64)
    taps = [(100, 50), (15000, -3000), (-80, 20)]
    result = m.run_pass(r_re, r_im, e_re, e_im, taps, np.zeros(m.N_SUB, dtype=bool), 2896, n_taps=3)
    # Subcarrier 10 sees the centre tap, 9 the tap at -1 and 11 the tap at +1
    for k, tap in ((10, complex(15000, -3000)), (9, complex(100, 50)), (11, complex(-80, 20))):
        y = tap * complex(1234, -567)
        y_re = (int(y.real) + (1 << 13)) >> 14
        y_im = (int(y.imag) + (1 << 13)) >> 14
        z = complex(3000, -2000) * complex(y_re, y_im)
        assert result.z_re[k] == (int(z.real) + 2048) >> 12
        assert result.z_im[k] == (int(z.imag) + 2048) >> 12


# CORDIC
def test_cordic_start_length():
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(m.CORDIC_ITERATIONS))
    assert round(16384 / gain) == m.CORDIC_START


def test_cordic_residual_over_many_angles():
    random = np.random.default_rng(5)
    worst_residual = 0.0
    worst_phasor = 0.0
    for angle in np.linspace(-math.pi / 2, math.pi / 2, 4001):
        magnitude = random.uniform(1e6, 4e12)
        x = int(round(magnitude * math.cos(angle)))
        y = int(round(magnitude * math.sin(angle)))
        seed_re, seed_im, x_end, y_end = m.cordic_seed(x, y)
        residual = abs(math.atan2(y_end, x_end))
        worst_residual = max(worst_residual, residual)
        error = abs(np.angle(complex(seed_re, seed_im) * complex(x, y)))
        worst_phasor = max(worst_phasor, error)
        assert abs(abs(complex(seed_re, seed_im)) - 16384) < 8
    print(f"worst residual {worst_residual:.3e} rad, worst phasor error {worst_phasor:.3e} rad")
    assert worst_residual < 2.0 ** -11
    # The floored shifts of the 18-bit phasor add about as much again
    assert worst_phasor < 2.0 ** -10


def test_cordic_axes():
    # Expected seed angles, -arg P, over the right half-plane that P lies in
    for x, y, expected in ((10 ** 9, 0, 0.0), (0, 10 ** 9, -math.pi / 2), (0, -(10 ** 9), math.pi / 2),
                           (10 ** 9, -(10 ** 9), math.pi / 4), (10 ** 9, 10 ** 9, -math.pi / 4)):
        seed_re, seed_im, _, _ = m.cordic_seed(x, y)
        error = abs(np.angle(complex(seed_re, seed_im) * complex(math.cos(-expected), math.sin(-expected))))
        assert error < 2.0 ** -10
        assert abs(abs(complex(seed_re, seed_im)) - 16384) < 8


def test_cordic_refuses_left_half_plane():
    with pytest.raises(AssertionError):
        m.cordic_seed(-(10 ** 9), 0)


# Pass loop
def test_lms_lowers_the_error(stream):
    _, e_re, e_im, frames = stream
    for frame in frames:
        result = m.process_symbol(frame.r_re, frame.r_im, e_re, e_im, frame.ptrs, config(),
                                  (m.TAP_ONE, 0), keep_passes=True)
        second = result.pass_results[1]
        last = result.pass_results[-1]
        data = ~frame.ptrs
        assert (m.evm_db(last.z_re, last.z_im, frame.points, data)
                < m.evm_db(second.z_re, second.z_im, frame.points, data) - 0.5)


def test_evm_figures(stream):
    _, e_re, e_im, frames = stream
    plain = []
    corrected = []
    for frame in frames:
        result = m.process_symbol(frame.r_re, frame.r_im, e_re, e_im, frame.ptrs, config(),
                                  (m.TAP_ONE, 0))
        plain.append(m.evm_db(*result.first_z, frame.points, ~frame.ptrs))
        corrected.append(m.evm_db(result.z_re, result.z_im, frame.points, ~frame.ptrs))
    print(f"EVM plain {np.mean(plain):.2f} dB, canceller {np.mean(corrected):.2f} dB")
    assert np.mean(corrected) < np.mean(plain) - 4.0
    assert np.mean(corrected) < -21.0


def test_seed_removes_the_cpe(stream):
    _, e_re, e_im, frames = stream
    for frame in frames:
        result = m.process_symbol(frame.r_re, frame.r_im, e_re, e_im, frame.ptrs, config(),
                                  (m.TAP_ONE, 0))
        seed_deg = math.degrees(math.atan2(result.seed[1], result.seed[0]))
        assert abs(seed_deg + frame.cpe_deg) < 2.0


@pytest.mark.parametrize("limit, passes", [(0, 2), (1, 2), (2, 2), (3, 3), (5, 5), (6, 5), (7, 5)])
def test_pass_limit_clamp(stream, limit, passes):
    _, e_re, e_im, frames = stream
    frame = frames[0]
    result = m.process_symbol(frame.r_re, frame.r_im, e_re, e_im, frame.ptrs,
                              config(pass_limit=limit), (m.TAP_ONE, 0))
    assert result.passes == passes
    assert len(result.tap_history) == passes


def test_early_stop_on_settled_decisions():
    generator = test_signal.TestSignal(seed=3, phase_step_deg=0.05, snr_db=40.0)
    e_re, e_im = generator.coefficients()
    frame = generator.symbol(0)
    stopped = m.process_symbol(frame.r_re, frame.r_im, e_re, e_im, frame.ptrs,
                               config(early_stop=1), (m.TAP_ONE, 0), keep_passes=True)
    assert stopped.passes == 3
    assert np.array_equal(stopped.pass_results[1].decision, stopped.pass_results[2].decision)
    running = m.process_symbol(frame.r_re, frame.r_im, e_re, e_im, frame.ptrs,
                               config(early_stop=0), (m.TAP_ONE, 0))
    assert running.passes == 5


def test_ptrs_free_symbol_takes_the_held_seed(stream):
    _, e_re, e_im, frames = stream
    frame = frames[1]
    no_ptrs = np.zeros(m.N_SUB, dtype=bool)
    result = m.process_symbol(frame.r_re, frame.r_im, e_re, e_im, no_ptrs, config(),
                              (12000, -5000))
    assert result.p == (0, 0)
    assert result.seed == (12000, -5000)


# Frames and registers through the block model
def symbol_beats(frame, slot, number, first=False, length=m.N_SUB, ptrs=True):
    beats = []
    for k in range(length):
        source = k % m.N_SUB
        data = m.pack_complex(frame.v_re[source], frame.v_im[source])
        user = int(frame.ptrs[source]) if ptrs else 0
        if k == 0:
            user |= (int(first) << 1) | (frame.exponent << 2) | (number << 6) | (slot << 10)
        beats.append((data, user, int(k == length - 1)))
    return beats


def coef_beats(e_re, e_im, slot, length=m.N_SUB):
    return [(m.pack_complex(e_re[k % m.N_SUB], e_im[k % m.N_SUB]), slot if k == 0 else 0,
             int(k == length - 1)) for k in range(length)]


def fast_block():
    block = m.PncModel()
    block.write(m.REG_CONFIG, 0x2 | (m.STEP_SHIFT_DEFAULT << 8))
    return block


def test_register_reset_values():
    block = m.PncModel()
    expected = {m.REG_ID: 0x504E4301, m.REG_CONFIG: 0x1315, m.REG_PTRS_AMP: 0x0B50,
                m.REG_TAPS: m.N_TAPS, m.REG_STATUS: 0, m.REG_ERRORS: 0, m.REG_IRQ_ENABLE: 0,
                m.REG_SYMBOL_COUNT: 0, m.REG_LAST_TAP0: 0, m.REG_TURNAROUND: 0}
    for offset, value in expected.items():
        assert block.read(offset) == (value, m.RESP_OKAY)


def test_register_access_rules():
    block = m.PncModel()
    assert block.write(0x01C, 0xFFFFFFFF) == m.RESP_SLVERR
    assert block.read(0x01C) == (0, m.RESP_SLVERR)
    assert block.read(0x03C) == (0, m.RESP_SLVERR)
    assert block.write(m.REG_ID, 0) == m.RESP_OKAY
    assert block.read(m.REG_ID)[0] == 0x504E4301
    block.write(m.REG_CONFIG, 0xFFFFFFFF, strobe=0x2)
    assert block.read(m.REG_CONFIG)[0] == 0x1F15
    block.write(m.REG_CONFIG | 0x3, 0x00030000, strobe=0x4)
    assert block.read(m.REG_CONFIG)[0] == 0x31F15
    block.write(m.REG_IRQ_ENABLE, 0xFFFFFFFF)
    assert block.read(m.REG_IRQ_ENABLE)[0] == 0x10F
    block.errors = m.ERR_SYM_FRAME | m.ERR_DONE
    assert block.irq() == 1
    block.write(m.REG_ERRORS, m.ERR_DONE)
    assert block.read(m.REG_ERRORS)[0] == m.ERR_SYM_FRAME
    block.write(m.REG_ERRORS, m.ERR_SYM_FRAME, strobe=0x2)
    assert block.read(m.REG_ERRORS)[0] == m.ERR_SYM_FRAME
    block.write(m.REG_ERRORS, m.ERR_SYM_FRAME, strobe=0x1)
    assert block.irq() == 0


def test_framing_drops_short_and_long_frames(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 2, length=1583))
    block.coef_beats(coef_beats(e_re, e_im, 2, length=1585))
    assert block.coef_frame_count == 2 and not block.coef_valid
    block.coef_beats(coef_beats(e_re, e_im, 2))
    assert block.coef_valid and block.coef_slot == 2
    block.sym_beats(symbol_beats(frames[0], 2, 0, first=True, length=100))
    block.sym_beats(symbol_beats(frames[0], 2, 0, first=True, length=1600))
    block.sym_beats(symbol_beats(frames[0], 2, 0, first=True))
    block.settle()
    assert block.sym_frame_count == 2
    assert block.errors & (m.ERR_SYM_FRAME | m.ERR_COEF_FRAME) == m.ERR_SYM_FRAME | m.ERR_COEF_FRAME
    assert len(block.outputs) == 1
    reference = m.process_symbol(frames[0].r_re, frames[0].r_im, e_re, e_im, frames[0].ptrs,
                                 config(pass_limit=2), (m.TAP_ONE, 0))
    assert np.array_equal(block.outputs[0].out_re, reference.out_re)


def test_queue_rule_1_and_held_c0(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 4))
    block.sym_beats(symbol_beats(frames[0], 4, 0, first=True))
    block.sym_beats(symbol_beats(frames[1], 4, 1, ptrs=False))
    block.settle()
    first, second = block.outputs
    assert second.seed == first.final_c0
    assert block.read(m.REG_LAST_TAP0)[0] == m.pack_complex(*second.final_c0)
    assert block.read(m.REG_SYMBOL_COUNT)[0] == 2
    assert (block.read(m.REG_STATUS)[0] >> 8) & 7 == 2


def test_slot_first_ptrs_free_symbol_seeds_one(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 4))
    block.sym_beats(symbol_beats(frames[0], 4, 0, first=True))
    block.sym_beats(symbol_beats(frames[1], 5, 0, first=True, ptrs=False))
    block.coef_beats(coef_beats(e_re, e_im, 5))
    block.settle()
    assert block.outputs[1].seed == (m.TAP_ONE, 0)


def test_queue_rule_2_newer_set_drops(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 5))
    block.sym_beats(symbol_beats(frames[0], 4, 0, first=True))
    assert block.sym_drop_count == 1 and block.coef_valid
    block.sym_beats(symbol_beats(frames[1], 5, 0, first=True))
    block.settle()
    assert len(block.outputs) == 1


def test_queue_rule_3_drops_until_slot_first(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.sym_beats(symbol_beats(frames[0], 7, 3))
    block.sym_beats(symbol_beats(frames[1], 7, 4))
    assert block.sym_drop_count == 2 and not block.queue
    block.sym_beats(symbol_beats(frames[2], 8, 0, first=True))
    assert len(block.queue) == 1
    block.coef_beats(coef_beats(e_re, e_im, 8))
    block.settle()
    assert len(block.outputs) == 1 and block.outputs[0].tuser == 0x80


def test_queue_rule_4_release_at_slot_boundary(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 1))
    block.sym_beats(symbol_beats(frames[0], 1, 0, first=True))
    block.sym_beats(symbol_beats(frames[1], 2, 0, first=True))
    block.coef_beats(coef_beats(e_re, e_im, 2))
    # The set for slot 2 waits until the lane has finished slot 1
    assert block.coef_valid and block.coef_slot == 1 and block.coef_pending
    block.finish_one()
    assert block.coef_valid and block.coef_slot == 2 and not block.coef_pending
    block.settle()
    assert [result.tuser for result in block.outputs] == [0x10, 0x20]
    assert block.sym_drop_count == 0 and block.coef_stale_count == 0


def test_queue_rule_5_stale_set(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.sym_beats(symbol_beats(frames[0], 6, 0, first=True))
    block.coef_beats(coef_beats(e_re, e_im, 5))
    assert block.coef_stale_count == 1 and not block.coef_valid
    assert block.errors & m.ERR_COEF_STALE
    block.coef_beats(coef_beats(e_re, e_im, 6))
    block.settle()
    assert len(block.outputs) == 1 and block.outputs[0].tuser == 0x60


def test_unused_set_released_counts_stale(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 3))
    block.sym_beats(symbol_beats(frames[0], 5, 0, first=True))
    assert block.coef_stale_count == 1 and not block.coef_valid
    block.coef_beats(coef_beats(e_re, e_im, 5))
    block.settle()
    assert len(block.outputs) == 1 and block.coef_stale_count == 1


@pytest.mark.parametrize("first, number", [(True, 0), (False, 1), (False, 0)])
def test_served_set_is_not_reused_for_a_later_slot(stream, first, number):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 4))
    block.sym_beats(symbol_beats(frames[0], 4, 0, first=True))
    block.sym_beats(symbol_beats(frames[1], 4, 1))
    block.settle()
    # The same slot number again, sixteen slots later
    block.sym_beats(symbol_beats(frames[2], 4, number, first=first))
    assert not block.coef_valid and len(block.outputs) == 2
    assert block.coef_stale_count == 0 and block.sym_drop_count == 0
    block.coef_beats(coef_beats(e_re, e_im, 4))
    block.settle()
    assert len(block.outputs) == 3


def test_served_set_takes_later_numbers_of_its_slot(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 4))
    block.sym_beats(symbol_beats(frames[0], 4, 0, first=True))
    block.sym_beats(symbol_beats(frames[1], 4, 5))
    block.sym_beats(symbol_beats(frames[2], 4, 9))
    block.settle()
    assert len(block.outputs) == 3 and block.coef_valid


def test_queue_rule_6_bad_set_drops_the_waiting_symbol(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.sym_beats(symbol_beats(frames[0], 6, 0, first=True))
    block.sym_beats(symbol_beats(frames[1], 6, 1))
    block.coef_beats(coef_beats(e_re, e_im, 6, length=1000))
    # The slot-first symbol goes by rule 6 and its follower by rule 3
    assert block.sym_drop_count == 2 and block.coef_frame_count == 1
    block.sym_beats(symbol_beats(frames[2], 7, 0, first=True))
    block.coef_beats(coef_beats(e_re, e_im, 7))
    block.settle()
    assert [result.tuser for result in block.outputs] == [0x70]


def test_slot_first_lost_to_framing_keeps_the_slot(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 1))
    block.sym_beats(symbol_beats(frames[0], 1, 0, first=True))
    block.sym_beats(symbol_beats(frames[1], 2, 0, first=True, length=1500))
    block.sym_beats(symbol_beats(frames[2], 2, 1))
    block.coef_beats(coef_beats(e_re, e_im, 2))
    block.settle()
    assert [result.tuser for result in block.outputs] == [0x10, 0x21]
    assert block.sym_drop_count == 0 and block.sym_frame_count == 1


def test_set_loaded_before_its_slot_serves_it(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 9))
    block.sym_beats(symbol_beats(frames[0], 9, 0, first=True))
    block.settle()
    assert len(block.outputs) == 1 and block.sym_drop_count == 0


def test_pass_fields_are_captured_at_pass_1(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 0))
    block.sym_beats(symbol_beats(frames[0], 0, 0, first=True))
    block.sym_beats(symbol_beats(frames[1], 0, 1))
    block.write(m.REG_CONFIG, 0x4 | (m.STEP_SHIFT_DEFAULT << 8))
    block.settle()
    assert [result.passes for result in block.outputs] == [2, 4]


def test_ref_exp_is_captured_at_the_first_beat(stream):
    _, e_re, e_im, frames = stream
    block = fast_block()
    block.coef_beats(coef_beats(e_re, e_im, 0))
    beats = symbol_beats(frames[0], 0, 0, first=True)
    block.sym_beats(beats[:10])
    block.write(m.REG_CONFIG, 0x2 | (m.STEP_SHIFT_DEFAULT << 8) | (2 << 16))
    block.sym_beats(beats[10:])
    block.sym_beats(symbol_beats(frames[1], 0, 1))
    block.settle()
    assert block.outputs[0].symbol.shift == 0
    assert block.outputs[1].symbol.shift == -2


def test_output_beats_layout(stream):
    _, e_re, e_im, frames = stream
    result = m.process_symbol(frames[0].r_re, frames[0].r_im, e_re, e_im, frames[0].ptrs,
                              config(), (m.TAP_ONE, 0))
    beats = m.output_beats(result, 0x35)
    assert len(beats) == 792 and beats[-1][2] == 1 and beats[0][2] == 0
    data = beats[3][0]
    low = data & 0xFFFFFFFF
    assert m.to_signed(low, 12) == result.out_re[6]
    assert m.to_signed(low >> 12, 12) == result.out_im[6]
    assert (low >> 24) == result.decision[6]
    assert m.to_signed(data >> 32, 12) == result.out_re[7]
