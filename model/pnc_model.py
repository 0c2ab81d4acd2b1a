# Hemipode-PNC bit-exact model

import sys
from pathlib import Path
from types import SimpleNamespace

if __name__ == "__main__":
    # Run from the repository root, since model/signal.py would shadow the
    # standard library's signal module if this folder came first.
    sys.path[0] = str(Path(__file__).resolve().parent.parent)

import numpy as np

# Sizes
N_SUB = 1584
N_TAPS = 3
OUT_BEATS = N_SUB // 2
TAP_ONE = 16384
CORDIC_ITERATIONS = 12
CORDIC_START = 9949

# The register's reset value is the specification's; the vectors run at the
# step that converges on the test signal.
STEP_SHIFT_RESET = 19
STEP_SHIFT_DEFAULT = 19

# Register offsets
REG_ID = 0x000
REG_CONFIG = 0x004
REG_PTRS_AMP = 0x008
REG_TAPS = 0x00C
REG_STATUS = 0x010
REG_ERRORS = 0x014
REG_IRQ_ENABLE = 0x018
REG_SYMBOL_COUNT = 0x020
REG_SYM_FRAME_COUNT = 0x024
REG_COEF_FRAME_COUNT = 0x028
REG_SYM_DROP_COUNT = 0x02C
REG_COEF_STALE_COUNT = 0x030
REG_LAST_TAP0 = 0x034
REG_TURNAROUND = 0x038

ID_VALUE = 0x504E4301
CONFIG_RESET = 5 | (1 << 4) | (STEP_SHIFT_RESET << 8)
CONFIG_MASK = 0x000F_1F17
PTRS_AMP_RESET = 0x0B50
PTRS_AMP_MASK = 0x7FFF
IRQ_ENABLE_MASK = 0x10F

# ERRORS bits
ERR_SYM_FRAME = 1 << 0
ERR_COEF_FRAME = 1 << 1
ERR_SYM_DROP = 1 << 2
ERR_COEF_STALE = 1 << 3
ERR_DONE = 1 << 8

RESP_OKAY = 0
RESP_SLVERR = 2


def tap_offsets(n_taps=N_TAPS):
    j_lo = -((n_taps - 1) // 2)
    return list(range(j_lo, j_lo + n_taps))


def rnd(x, s):
    """Round half up by s bits: (x + 2^(s-1)) >>> s, and x for s = 0."""
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    """Clamp to the signed n-bit range."""
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(re, im):
    return ((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)


def unpack_complex(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def scale_sample(v, shift):
    """Packer scaling of one axis by 2^shift with rounding and saturation."""
    if shift >= 0:
        return sat(v << shift, 16)
    return rnd(v, -shift)


def slice_data(z):
    """256-QAM slicer on one axis: level index and decision."""
    index = np.clip(z >> 9, -8, 7)
    return index, (2 * index + 1) * 256


def cordic_seed(x, y):
    """Vectoring CORDIC: exp(-j arg(x + jy)) in Q2.14, as the specification's steps."""
    # Every PTRS term adds A * (|z_I| + |z_Q|) to the real part
    assert x >= 0, "the real part of P is never negative"
    ux, uy = CORDIC_START, 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, ux, uy = x + (y >> i), y - (x >> i), ux + (uy >> i), uy - (ux >> i)
        else:
            x, y, ux, uy = x - (y >> i), y + (x >> i), ux - (uy >> i), uy + (ux >> i)
        assert -(1 << 45) <= x < (1 << 45) and -(1 << 45) <= y < (1 << 45)
        assert -(1 << 17) <= ux < (1 << 17) and -(1 << 17) <= uy < (1 << 17)
    return sat(ux, 16), sat(uy, 16), x, y


def shifted(values, j):
    """values[k - j], zero outside the symbol."""
    result = np.zeros_like(values)
    if j > 0:
        result[j:] = values[:-j]
    elif j < 0:
        result[:j] = values[-j:]
    else:
        result[:] = values
    return result


def run_pass(r_re, r_im, e_re, e_im, taps, ptrs, ptrs_amp, n_taps=N_TAPS):
    """One pass over a symbol: filter, equalize, slice, error and sums."""
    offsets = tap_offsets(n_taps)
    regressor = {j: (shifted(r_re, j), shifted(r_im, j)) for j in offsets}

    # Filter the ICI
    acc_re = np.zeros(N_SUB, dtype=np.int64)
    acc_im = np.zeros(N_SUB, dtype=np.int64)
    for j, (c_re, c_im) in zip(offsets, taps):
        x_re, x_im = regressor[j]
        acc_re += c_re * x_re - c_im * x_im
        acc_im += c_re * x_im + c_im * x_re
    y_re = sat(rnd(acc_re, 14), 16)
    y_im = sat(rnd(acc_im, 14), 16)

    # Equalize
    z_re = sat(rnd(e_re * y_re - e_im * y_im, 12), 16)
    z_im = sat(rnd(e_re * y_im + e_im * y_re, 12), 16)

    # Slice data and PTRS subcarriers
    index_re, d_re = slice_data(z_re)
    index_im, d_im = slice_data(z_im)
    data_byte = ((index_im + 8) << 4) | (index_re + 8)
    q_re = np.where(z_re >= 0, ptrs_amp, -ptrs_amp)
    q_im = np.where(z_im >= 0, ptrs_amp, -ptrs_amp)
    ptrs_byte = (np.where(z_im >= 0, 8, 7) << 4) | np.where(z_re >= 0, 8, 7)
    d_re = np.where(ptrs, q_re, d_re)
    d_im = np.where(ptrs, q_im, d_im)
    decision = np.where(ptrs, ptrs_byte, data_byte)

    # Form the error and the shared gradient factor
    eps_re = sat(d_re - z_re, 16)
    eps_im = sat(d_im - z_im, 16)
    w_re = sat(rnd(eps_re * e_re + eps_im * e_im, 12), 16)
    w_im = sat(rnd(eps_im * e_re - eps_re * e_im, 12), 16)

    # Sum the tap gradients and the PTRS correlation
    gradient = []
    for j in offsets:
        x_re, x_im = regressor[j]
        gradient.append((int(np.sum(w_re * x_re + w_im * x_im)),
                         int(np.sum(w_im * x_re - w_re * x_im))))
    p_re = int(np.sum(np.where(ptrs, z_re * q_re + z_im * q_im, 0)))
    p_im = int(np.sum(np.where(ptrs, z_im * q_re - z_re * q_im, 0)))

    result = SimpleNamespace()
    result.z_re, result.z_im = z_re, z_im
    result.decision = decision.astype(np.int64)
    result.gradient = gradient
    result.p = (p_re, p_im)
    return result


def effective_pass_limit(pass_limit):
    return min(max(pass_limit, 2), 5)


def process_symbol(r_re, r_im, e_re, e_im, ptrs, config, held_c0, n_taps=N_TAPS,
                   keep_passes=False):
    """The pass loop of one symbol.

    config holds pass_limit, early_stop, step_shift and ptrs_amp as captured at
    pass 1. held_c0 is the c_0 to seed with when P is zero.
    """
    offsets = tap_offsets(n_taps)
    centre = offsets.index(0)
    identity = [(0, 0)] * n_taps
    identity[centre] = (TAP_ONE, 0)
    limit = effective_pass_limit(config["pass_limit"])

    # Pass 1 with identity taps, then the seed
    first = run_pass(r_re, r_im, e_re, e_im, identity, ptrs, config["ptrs_amp"], n_taps)
    passes = [first] if keep_passes else []
    p_re, p_im = first.p
    if p_re == 0 and p_im == 0:
        seed = held_c0
    else:
        seed_re, seed_im, _, _ = cordic_seed(p_re, p_im)
        seed = (seed_re, seed_im)
    taps = [(0, 0)] * n_taps
    taps[centre] = seed
    tap_history = [list(taps)]

    # LMS passes
    previous = first
    step = config["step_shift"]
    number = 1
    for number in range(2, limit + 1):
        current = run_pass(r_re, r_im, e_re, e_im, taps, ptrs, config["ptrs_amp"], n_taps)
        if keep_passes:
            passes.append(current)
        taps = [(sat(c_re + rnd(g_re, step), 16), sat(c_im + rnd(g_im, step), 16))
                for (c_re, c_im), (g_re, g_im) in zip(taps, current.gradient)]
        tap_history.append(list(taps))
        settled = np.array_equal(current.decision, previous.decision)
        previous = current
        if config["early_stop"] and number >= 3 and settled:
            break

    result = SimpleNamespace()
    result.passes = number
    result.z_re, result.z_im = previous.z_re, previous.z_im
    result.out_re = sat(rnd(previous.z_re, 1), 12)
    result.out_im = sat(rnd(previous.z_im, 1), 12)
    result.decision = previous.decision
    result.final_c0 = taps[centre]
    result.seed = seed
    result.p = first.p
    result.first_z = (first.z_re, first.z_im)
    result.tap_history = tap_history
    result.pass_results = passes
    return result


def output_beats(result, tuser):
    """The 792 beats of a corrected symbol: (tdata, tuser, tlast)."""
    words = ((result.decision & 0xFF) << 24) | ((result.out_im & 0xFFF) << 12) | (result.out_re & 0xFFF)
    beats = []
    for b in range(OUT_BEATS):
        data = (int(words[2 * b + 1]) << 32) | int(words[2 * b])
        beats.append((data, tuser, 1 if b == OUT_BEATS - 1 else 0))
    return beats


class PncModel:
    """The block as seen at its ports, at the level of frames and register accesses.

    Time is not modelled. The lane is lazy: a symbol that starts stays in the
    lane until finish_one() or settle() is called, so the caller places the
    lane's completions among the other events as the hardware will order them.
    """

    def __init__(self, n_taps=N_TAPS):
        self.n_taps = n_taps
        self.outputs = []
        self.reset()

    # Reset
    def reset(self):
        self.config = CONFIG_RESET
        self.ptrs_amp = PTRS_AMP_RESET
        self.irq_enable = 0
        self.errors = 0
        self.symbol_count = 0
        self.sym_frame_count = 0
        self.coef_frame_count = 0
        self.sym_drop_count = 0
        self.coef_stale_count = 0
        self.last_tap0 = (0, 0)
        self.last_passes = 0
        self.coef_valid = False
        self.coef_slot = 0
        self.coef_used = False
        self.coef_last_number = 0
        self.coef_re = np.zeros(N_SUB, dtype=np.int64)
        self.coef_im = np.zeros(N_SUB, dtype=np.int64)
        self.held = None
        self.queue = []
        self.running = None
        self.sym_frame = []
        self.sym_ref_exp = 0
        self.coef_frame = []
        self.coef_pending = []
        self.events = []

    # Register fields
    @property
    def pass_limit(self):
        return self.config & 0x7

    @property
    def early_stop(self):
        return (self.config >> 4) & 1

    @property
    def step_shift(self):
        return (self.config >> 8) & 0x1F

    @property
    def ref_exp(self):
        return (self.config >> 16) & 0xF

    # AXI4-Lite
    def read(self, address):
        offset = address & 0xFFC
        if offset == REG_ID:
            return ID_VALUE, RESP_OKAY
        if offset == REG_CONFIG:
            return self.config, RESP_OKAY
        if offset == REG_PTRS_AMP:
            return self.ptrs_amp, RESP_OKAY
        if offset == REG_TAPS:
            return self.n_taps, RESP_OKAY
        if offset == REG_STATUS:
            return self.status(), RESP_OKAY
        if offset == REG_ERRORS:
            return self.errors, RESP_OKAY
        if offset == REG_IRQ_ENABLE:
            return self.irq_enable, RESP_OKAY
        if offset == REG_SYMBOL_COUNT:
            return self.symbol_count & 0xFFFF, RESP_OKAY
        if offset == REG_SYM_FRAME_COUNT:
            return self.sym_frame_count & 0xFFFF, RESP_OKAY
        if offset == REG_COEF_FRAME_COUNT:
            return self.coef_frame_count & 0xFFFF, RESP_OKAY
        if offset == REG_SYM_DROP_COUNT:
            return self.sym_drop_count & 0xFFFF, RESP_OKAY
        if offset == REG_COEF_STALE_COUNT:
            return self.coef_stale_count & 0xFFFF, RESP_OKAY
        if offset == REG_LAST_TAP0:
            return pack_complex(*self.last_tap0), RESP_OKAY
        if offset == REG_TURNAROUND:
            # The model has no cycle timing: the bench judges this register.
            return 0, RESP_OKAY
        return 0, RESP_SLVERR

    def write(self, address, data, strobe=0xF):
        offset = address & 0xFFC
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)

        def merged(old, mask):
            return (old & ~(byte_mask & mask)) | (data & byte_mask & mask)

        if offset == REG_CONFIG:
            self.config = merged(self.config, CONFIG_MASK)
        elif offset == REG_PTRS_AMP:
            self.ptrs_amp = merged(self.ptrs_amp, PTRS_AMP_MASK)
        elif offset == REG_ERRORS:
            self.errors &= ~(data & byte_mask)
        elif offset == REG_IRQ_ENABLE:
            self.irq_enable = merged(self.irq_enable, IRQ_ENABLE_MASK)
        elif offset not in (REG_ID, REG_TAPS, REG_STATUS, REG_SYMBOL_COUNT,
                            REG_SYM_FRAME_COUNT, REG_COEF_FRAME_COUNT, REG_SYM_DROP_COUNT,
                            REG_COEF_STALE_COUNT, REG_LAST_TAP0, REG_TURNAROUND):
            return RESP_SLVERR
        return RESP_OKAY

    def irq(self):
        return int((self.errors & self.irq_enable) != 0)

    def status(self):
        value = (1 if self.running else 0)
        value |= (1 if self.coef_valid else 0) << 1
        value |= (self.coef_slot & 0xF) << 4
        value |= (self.last_passes & 0x7) << 8
        value |= min(len(self.queue), 2) << 12
        return value

    # Symbol stream
    def sym_beats(self, beats):
        """Beats taken on s_sym_: (tdata, tuser, tlast) each."""
        for data, tuser, last in beats:
            if not self.sym_frame:
                # Capture REF_EXP at the first beat
                self.sym_ref_exp = self.ref_exp
            self.sym_frame.append((data, tuser))
            if last:
                frame, self.sym_frame = self.sym_frame, []
                if len(frame) == N_SUB:
                    self._symbol_arrived(frame, self.sym_ref_exp)
                else:
                    self.errors |= ERR_SYM_FRAME
                    self.sym_frame_count += 1
                    self.events.append(("sym_frame", len(frame)))
        self._schedule()

    def _symbol_arrived(self, frame, ref_exp):
        first_user = frame[0][1]
        # A whole received symbol, as the packer stores it
        symbol = SimpleNamespace()
        symbol.first = (first_user >> 1) & 1
        symbol.exponent = (first_user >> 2) & 0xF
        symbol.number = (first_user >> 6) & 0xF
        symbol.slot = (first_user >> 10) & 0xF
        symbol.ptrs = np.array([user & 1 for _, user in frame], dtype=bool)
        shift = symbol.exponent - ref_exp
        symbol.shift = shift
        symbol.r_re = np.array([scale_sample(to_signed(d, 16), shift) for d, _ in frame], dtype=np.int64)
        symbol.r_im = np.array([scale_sample(to_signed(d >> 16, 16), shift) for d, _ in frame], dtype=np.int64)
        symbol.released = False
        self.queue.append(symbol)

    # Coefficient stream
    def coef_beats(self, beats):
        """Beats offered on s_coef_; they are taken while the store is released."""
        self.coef_pending.extend(beats)
        self._schedule()

    def _take_coefficients(self):
        """Take offered beats while V is clear; return True if a frame ended."""
        ended = False
        while self.coef_pending and not self.coef_valid:
            data, tuser, last = self.coef_pending.pop(0)
            self.coef_frame.append((data, tuser))
            if not last:
                continue
            frame, self.coef_frame = self.coef_frame, []
            ended = True
            head = self.queue[0] if self.queue else None
            waiting = head is not None and (head.first or head.released)
            if len(frame) == N_SUB:
                # Rule 5: the loaded set is judged by rules 1, 2 and 4
                self.coef_valid = True
                self.coef_slot = frame[0][1] & 0xF
                self.coef_used = False
                self.coef_last_number = 0
                self.coef_re = np.array([to_signed(d, 16) for d, _ in frame], dtype=np.int64)
                self.coef_im = np.array([to_signed(d >> 16, 16) for d, _ in frame], dtype=np.int64)
                self.events.append(("coef_load", self.coef_slot))
            else:
                self.errors |= ERR_COEF_FRAME
                self.coef_frame_count += 1
                self.events.append(("coef_frame", len(frame)))
                if waiting:
                    # Rule 6
                    self._drop_head()
        return ended

    # Queue rules
    def _drop_head(self):
        symbol = self.queue.pop(0)
        self.errors |= ERR_SYM_DROP
        self.sym_drop_count += 1
        self.events.append(("sym_drop", symbol.slot, symbol.number))

    def _schedule(self):
        while True:
            progressed = self._take_coefficients()
            if self.queue:
                head = self.queue[0]
                distance = (head.slot - self.coef_slot) % 16
                # A served set is never reused for a later slot of the same number
                new_slot = self.coef_used and (head.first or head.number <= self.coef_last_number)
                if self.coef_valid and distance == 0 and not new_slot:
                    # Rule 1
                    if self.running is None:
                        self.coef_used = True
                        self.coef_last_number = head.number
                        self._start(self.queue.pop(0))
                        progressed = True
                elif self.coef_valid and distance >= 9:
                    # Rule 2
                    self._drop_head()
                    progressed = True
                elif self.coef_valid:
                    # Rule 4: release once the lane has finished every older symbol
                    if self.running is None:
                        if not self.coef_used:
                            self.coef_stale_count += 1
                            self.errors |= ERR_COEF_STALE
                            self.events.append(("coef_stale", self.coef_slot))
                        self.coef_valid = False
                        self.coef_used = False
                        self.coef_last_number = 0
                        head.released = True
                        self.events.append(("coef_release", self.coef_slot))
                        progressed = True
                elif not head.first and not head.released:
                    # Rule 3
                    self._drop_head()
                    progressed = True
            if not progressed:
                return

    # Lane
    def _start(self, symbol):
        config = {"pass_limit": self.pass_limit, "early_stop": self.early_stop,
                  "step_shift": self.step_shift, "ptrs_amp": self.ptrs_amp}
        if self.held is not None and self.held[1] == symbol.slot and not symbol.first:
            held_c0 = self.held[0]
        else:
            held_c0 = (TAP_ONE, 0)
        result = process_symbol(symbol.r_re, symbol.r_im, self.coef_re, self.coef_im,
                                symbol.ptrs, config, held_c0, self.n_taps)
        result.symbol = symbol
        result.config = config
        result.tuser = (symbol.slot << 4) | symbol.number
        self.running = result
        self.events.append(("start", symbol.slot, symbol.number))

    def finish_one(self):
        """The symbol in the lane completes."""
        result = self.running
        if result is None:
            raise RuntimeError("no symbol in the lane")
        self.running = None
        self.outputs.append(result)
        self.symbol_count += 1
        self.errors |= ERR_DONE
        self.last_tap0 = result.final_c0
        self.last_passes = result.passes
        self.held = (result.final_c0, result.symbol.slot)
        self.events.append(("done", result.symbol.slot, result.symbol.number, result.passes))
        self._schedule()
        return result

    def settle(self):
        """Run the lane until nothing more can start."""
        while self.running is not None:
            self.finish_one()


def evm_db(z_re, z_im, reference, mask):
    """EVM in dB of z (256 LSB a unit) against reference points in units."""
    z = (z_re + 1j * z_im) / 256.0
    error = np.sum(np.abs(z[mask] - reference[mask]) ** 2)
    power = np.sum(np.abs(reference[mask]) ** 2)
    return 10 * np.log10(error / power)


def report_evm(symbols=8, seed=1, step_shift=STEP_SHIFT_DEFAULT):
    """Print the EVM of plain equalization and of the canceller."""
    from model import signal as test_signal

    generator = test_signal.TestSignal(seed=seed)
    config = {"pass_limit": 5, "early_stop": 0, "step_shift": step_shift,
              "ptrs_amp": PTRS_AMP_RESET}
    e_re, e_im = generator.coefficients()
    plain = []
    corrected = []
    passes = []
    for index in range(symbols):
        frame = generator.symbol(index)
        result = process_symbol(frame.r_re, frame.r_im, e_re, e_im, frame.ptrs, config,
                                (TAP_ONE, 0))
        data = ~frame.ptrs
        plain.append(evm_db(*result.first_z, frame.points, data))
        corrected.append(evm_db(result.z_re, result.z_im, frame.points, data))
        passes.append(result.passes)
        print(f"symbol {index}: plain {plain[-1]:6.2f} dB, canceller {corrected[-1]:6.2f} dB, "
              f"c0 {result.final_c0}")
    print(f"EVM plain equalization {np.mean(plain):.2f} dB")
    print(f"EVM canceller {np.mean(corrected):.2f} dB")
    return float(np.mean(plain)), float(np.mean(corrected))


if __name__ == "__main__":
    report_evm()
