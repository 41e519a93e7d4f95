"""Snapshot generator for the Tilcara-CID signal model."""

import math
from dataclasses import dataclass, replace

import numpy as np

import cid_model as cid


@dataclass
class CarrierSignal:
    ident: int
    code_seed: int
    tau: int
    doppler: float
    theta: float
    amplitude: float
    sigma: float
    host: float
    sym_windows: int = 1
    window_offset: int = 0
    length: int = None
    flips: tuple = ()
    full_scale: bool = False
    burst_windows: int = 0
    burst_amplitude: float = 0.0
    seed: int = 0

    def beats(self):
        if self.length is not None:
            return self.length
        return cid.FRAME_SYMBOLS * cid.WINDOW * self.sym_windows


@dataclass
class Transmission:
    snapshot: cid.Snapshot
    frame: int
    coded: list


def generate(signal):
    """Samples x[n] and host estimates e[n] of one snapshot.

    doppler is the phase step per beat in 2^-16 turn (the unit of doppler_step) and
    theta the carrier phase in degrees. The symbols start at beat 0 whatever the
    window offset, and beats past the frame carry no wanted signal. A burst holds
    the carrier at burst_amplitude for its first burst_windows windows, and the
    host estimate then takes half of x - e at every beat, so that x - e can pass
    the 10-bit range of x and e.
    """
    assert 0 <= signal.tau <= 255
    frame, coded = cid.frame_symbols(signal.ident, signal.flips)
    symbols = 1 - 2 * np.array(coded, dtype=np.int64)
    length = signal.beats()
    rng = np.random.default_rng(signal.seed)

    beats = np.arange(length, dtype=np.int64)
    symbol_index = beats // (cid.WINDOW * signal.sym_windows)
    data = np.where(symbol_index < cid.FRAME_SYMBOLS,
                    symbols[np.minimum(symbol_index, cid.FRAME_SYMBOLS - 1)], 0)
    chips = cid.gold_code(signal.code_seed)
    spread = 1 - 2 * chips[(beats + signal.tau) % cid.CHIPS]
    phase = math.radians(signal.theta) + 2 * math.pi * signal.doppler * beats / 65536.0
    amplitude = np.where(beats < cid.WINDOW * signal.burst_windows, signal.burst_amplitude,
                         signal.amplitude)
    wanted = amplitude * data * spread * np.exp(1j * phase)

    if signal.full_scale:
        # The host estimate sits at the opposite rail, so x - e reaches +-1023.
        direction = data * spread * np.exp(1j * phase)
        high_i = np.real(direction) >= 0
        high_q = np.imag(direction) >= 0
        x_i = np.where(high_i, 511, -512)
        x_q = np.where(high_q, 511, -512)
        e_i = np.where(high_i, -512, 511)
        e_q = np.where(high_q, -512, 511)
    elif signal.burst_windows:
        noise = signal.sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
        corrected = wanted + noise
        e_i = np.clip(-np.round(corrected.real / 2), -512, 511).astype(np.int64)
        e_q = np.clip(-np.round(corrected.imag / 2), -512, 511).astype(np.int64)
        x_i = np.clip(np.round(corrected.real) + e_i, -512, 511).astype(np.int64)
        x_q = np.clip(np.round(corrected.imag) + e_q, -512, 511).astype(np.int64)
    else:
        host = signal.host * np.exp(2j * math.pi * rng.integers(0, 8, length) / 8
                                    + 1j * math.pi / 8)
        e_i = np.clip(np.round(host.real), -512, 511).astype(np.int64)
        e_q = np.clip(np.round(host.imag), -512, 511).astype(np.int64)
        noise = signal.sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
        received = e_i + 1j * e_q + wanted + noise
        x_i = np.clip(np.round(received.real), -512, 511).astype(np.int64)
        x_q = np.clip(np.round(received.imag), -512, 511).astype(np.int64)

    snapshot = cid.Snapshot(np.asarray(x_i, dtype=np.int64), np.asarray(x_q, dtype=np.int64),
                            np.asarray(e_i, dtype=np.int64), np.asarray(e_q, dtype=np.int64))
    return Transmission(snapshot, frame, coded)


def add_interferer(transmission, signal):
    """The wanted part of a second carrier added to a snapshot, with no host estimate or noise
    of its own."""
    other = generate(replace(signal, host=0.0, sigma=0.0)).snapshot
    snapshot = transmission.snapshot
    x_i = np.clip(snapshot.x_i + other.x_i, -512, 511)
    x_q = np.clip(snapshot.x_q + other.x_q, -512, 511)
    return Transmission(cid.Snapshot(x_i, x_q, snapshot.e_i, snapshot.e_q), transmission.frame,
                        transmission.coded)
