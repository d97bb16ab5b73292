"""Thirlmere-CCF reference model"""

from collections import deque
from dataclasses import dataclass

import numpy as np

CHAINS = 16
GAINS = 4
ROWS = 32
ROW_BEATS = CHAINS
ROUND_BEATS = CHAINS * ROWS
LAG_BEATS = 1008
BANK_TAPS = 8
DEFAULT_TAPS = 8
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
TAP_MIN = -2048
TAP_MAX = 2047


@dataclass(frozen=True)
class InputBeat:
    data: int
    chain: int
    gain: int = 0
    slot_start: bool = False


@dataclass(frozen=True)
class OutputBeat:
    data: int
    chain: int
    slot_start: bool


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_samples(data):
    """Return the beat's two samples as (I, Q) arrays, earlier sample first."""
    fields = [signed(data >> (16 * k), 16) for k in range(4)]
    return np.array(fields[0::2], dtype=np.int64), np.array(fields[1::2], dtype=np.int64)


def pack_samples(real, imag):
    data = 0
    for k in range(2):
        data |= (int(real[k]) & 0xFFFF) << (32 * k)
        data |= (int(imag[k]) & 0xFFFF) << (32 * k + 16)
    return data


def pack_word(taps):
    """Pack up to eight (I, Q) taps into a 192-bit bank word."""
    word = 0
    for t, (real, imag) in enumerate(taps):
        word |= (int(real) & 0xFFF) << (24 * t)
        word |= (int(imag) & 0xFFF) << (24 * t + 12)
    return word


def unpack_word(word):
    return [(signed(word >> (24 * t), 12), signed(word >> (24 * t + 12), 12))
            for t in range(BANK_TAPS)]


def round_nearest(value):
    """Round an exact Q.25 sum at bit 10, to nearest with ties to even, without saturation."""
    value = np.asarray(value, dtype=np.int64)
    floor = value >> 10
    rest = value & 0x3FF
    up = (rest > 512) | ((rest == 512) & ((floor & 1) == 1))
    return floor + up


def out_of_range(value):
    """Tell whether the rounded sum lies outside the 16-bit range, as SATURATED counts it."""
    rounded = round_nearest(value)
    return (rounded < SAMPLE_MIN) | (rounded > SAMPLE_MAX)


def round_saturate(value):
    """Round an exact Q.25 sum at bit 10, to nearest with ties to even, and saturate."""
    value = np.asarray(value, dtype=np.int64)
    floor = value >> 10
    rest = value & 0x3FF
    up = (rest > 512) | ((rest == 512) & ((floor & 1) == 1))
    return np.clip(floor + up, SAMPLE_MIN, SAMPLE_MAX)


class CcfModel:
    def __init__(self, taps=DEFAULT_TAPS):
        if not 1 <= taps <= BANK_TAPS:
            raise ValueError(f"TAPS must be 1 to {BANK_TAPS}")
        self.taps = taps
        self.bank_real = np.zeros((2, CHAINS, GAINS, BANK_TAPS), dtype=np.int64)
        self.bank_imag = np.zeros((2, CHAINS, GAINS, BANK_TAPS), dtype=np.int64)
        self.active = 0
        self.swap_requested = False
        self.order_error = False
        self.saturated = False
        self.sat_chain = 0
        self.blocks = []
        self.outputs = []
        self._lose_sync()

    # Register side

    def write_shadow(self, chain, gain, taps):
        """Write a tap word, a list of (I, Q) pairs, into the shadow bank."""
        if self.swap_requested:
            raise RuntimeError("shadow bank written while a swap is requested")
        taps = list(taps) + [(0, 0)] * (BANK_TAPS - len(taps))
        for real, imag in taps:
            if not (TAP_MIN <= real <= TAP_MAX and TAP_MIN <= imag <= TAP_MAX):
                raise ValueError("tap outside Q2.10")
        shadow = 1 - self.active
        self.bank_real[shadow, chain, gain] = [t[0] for t in taps]
        self.bank_imag[shadow, chain, gain] = [t[1] for t in taps]

    def write_shadow_word(self, chain, gain, word):
        self.write_shadow(chain, gain, unpack_word(word))

    def read_word(self, bank, chain, gain):
        return pack_word(zip(self.bank_real[bank, chain, gain], self.bank_imag[bank, chain, gain]))

    def request_swap(self):
        if self.swap_requested:
            raise RuntimeError("swap requested twice")
        self.swap_requested = True

    def clear_error(self):
        """CLEAR_ERROR clears ORDER_ERROR, SATURATED and SAT_CHAIN."""
        self.order_error = False
        self.saturated = False
        self.sat_chain = 0

    def core_reset(self):
        """Reset the core domain alone: owed outputs are lost, the banks stay."""
        self.order_error = False
        self.saturated = False
        self.sat_chain = 0
        self._lose_sync()

    def status_saturation(self):
        """Return STATUS bits 11..5, SAT_CHAIN and SATURATED in place."""
        return (self.sat_chain << 8 | 1 << 5) if self.saturated else 0

    # Stream side

    def _lose_sync(self):
        self.synced = False
        self.primed = False
        self.index = 0
        self.owed = deque()
        self.round_saturated = [False] * CHAINS

    def _start_stream(self):
        self.synced = True
        self.primed = False
        self.index = 0
        self.owed = deque()
        self.round_saturated = [False] * CHAINS
        self.history_real = np.zeros((CHAINS, BANK_TAPS - 1), dtype=np.int64)
        self.history_imag = np.zeros((CHAINS, BANK_TAPS - 1), dtype=np.int64)
        self.block_real = np.zeros((CHAINS, BANK_TAPS), dtype=np.int64)
        self.block_imag = np.zeros((CHAINS, BANK_TAPS), dtype=np.int64)
        self.block_gain = np.zeros(CHAINS, dtype=np.int64)
        self.block_bank = np.zeros(CHAINS, dtype=np.int64)

    def _filter(self, chain, data):
        real, imag = unpack_samples(data)

        # build the sample line, newest first
        line_real = np.concatenate((real[::-1], self.history_real[chain]))
        line_imag = np.concatenate((imag[::-1], self.history_imag[chain]))
        self.history_real[chain] = line_real[:BANK_TAPS - 1]
        self.history_imag[chain] = line_imag[:BANK_TAPS - 1]

        # exact complex sums for the later and the earlier sample
        tap_real = self.block_real[chain, :self.taps]
        tap_imag = self.block_imag[chain, :self.taps]
        out_real = np.zeros(2, dtype=np.int64)
        out_imag = np.zeros(2, dtype=np.int64)
        for k in range(2):
            x_real = line_real[1 - k:1 - k + self.taps]
            x_imag = line_imag[1 - k:1 - k + self.taps]
            out_real[k] = np.sum(tap_real * x_real - tap_imag * x_imag)
            out_imag[k] = np.sum(tap_real * x_imag + tap_imag * x_real)
        if np.any(out_of_range(out_real)) or np.any(out_of_range(out_imag)):
            self.round_saturated[chain] = True
        return pack_samples(round_saturate(out_real), round_saturate(out_imag))

    def _compute_round(self):
        """Take the blocks of a written round in the sequencer's order, chain 0 first.

        The round counts as computed at its last beat. The block computes it in
        the 588 cycles after that beat, even after an order error, so a clear
        in that time may fall on either side of its blocks.
        """
        for chain in range(CHAINS):
            self.blocks.append((chain, self.round_saturated[chain]))
            if self.round_saturated[chain] and not self.saturated:
                self.saturated = True
                self.sat_chain = chain
        self.round_saturated = [False] * CHAINS

    def _order_error(self):
        """Discard the beat and resynchronize.

        Beats already due have been released. The last 1008 beats of the old
        stream never get their release beat and are dropped.
        """
        self.order_error = True
        self._lose_sync()

    def beat(self, data, chain, gain=0, slot_start=False):
        """Take one input beat and return the output beats that it releases."""
        chain = int(chain)
        slot_start = bool(slot_start)

        # discard until a chain 0 slot start
        if not self.synced:
            if chain != 0 or not slot_start:
                return []
            self._start_stream()
        else:
            row = (self.index // ROW_BEATS) % ROWS
            expected = self.index % ROW_BEATS
            if chain != expected or (slot_start and (chain != 0 or row != 0)):
                self._order_error()
                return []

        # take a requested swap at the slot start
        if slot_start and self.swap_requested:
            self.active = 1 - self.active
            self.swap_requested = False

        # latch gain and bank at the first beat of the block
        if self.index % ROUND_BEATS < ROW_BEATS:
            self.block_gain[chain] = gain
            self.block_bank[chain] = self.active
            self.block_real[chain] = self.bank_real[self.active, chain, gain]
            self.block_imag[chain] = self.bank_imag[self.active, chain, gain]

        self.owed.append(OutputBeat(self._filter(chain, data), chain, slot_start))
        self.index += 1
        if self.index % ROUND_BEATS == 0:
            self._compute_round()

        released = []
        if len(self.owed) > LAG_BEATS:
            self.primed = True
            released.append(self.owed.popleft())
        self.outputs.extend(released)
        return released


def run(beats, events=(), taps=DEFAULT_TAPS):
    """Run a beat list with register events and return every output beat.

    An event is (index, kind, *arguments) and acts before beat index. The kinds
    are "write" (chain, gain, word), "swap", "clear" and "reset".
    """
    model = CcfModel(taps)
    pending = sorted(events, key=lambda event: event[0])
    position = 0
    for index, item in enumerate(beats):
        while position < len(pending) and pending[position][0] <= index:
            _apply(model, pending[position])
            position += 1
        model.beat(item.data, item.chain, item.gain, item.slot_start)
    for event in pending[position:]:
        _apply(model, event)
    return model.outputs


def _apply(model, event):
    kind = event[1]
    if kind == "write":
        model.write_shadow_word(*event[2:])
    elif kind == "swap":
        model.request_swap()
    elif kind == "clear":
        model.clear_error()
    elif kind == "reset":
        model.core_reset()
    else:
        raise ValueError(f"unknown event {kind}")
