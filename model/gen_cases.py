#!/usr/bin/env python3
"""Write the testbench cases in tests/cases from the reference model."""

import argparse
import math
import sys
import time
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

import cid_model as cid
import cid_signal as sig

OUTPUT = cid.REPO / "tests" / "cases"
ID_SEED = 20251
SOFT_TARGET = 5

# Winner magnitude of the carriers that follow the flood in the core reset run (reset carriers 1
# and 2), which the flood's sums must pass twice over
FLOOD_WINNER_MAX = 7000


@dataclass
class Carrier:
    signal: sig.CarrierSignal
    phase_count: int
    steps: tuple
    winner_slice: int
    check: str = "decode"
    end_state: int = 0
    soft_shift: int = None
    gap: tuple = None
    interferer: sig.CarrierSignal = None
    behind: int = 0


@dataclass
class Boundary:
    """A carrier whose winner sum lands just above 2^20 on I, with a small Q sum.

    The burst at the start of the snapshot carries almost all of the winner's sum, and its
    amplitude and the carrier phase are tuned until the sum lies in sum_i and sum_q. The weak
    part after the burst carries most of the frame at a low SNR, so the decode fails with the
    carrier phase 40 degrees (28 table steps) off either way.
    """
    signal: sig.CarrierSignal
    phase_count: int
    steps: tuple
    winner_slice: int
    soft_shift: int
    sum_i: tuple = (1 << 20, (1 << 20) + 1500)
    sum_q: tuple = (-40000, -20000)
    check: str = "boundary"


@dataclass
class Sweep:
    """One of three configurations that share a snapshot, for the ring reset run.

    The snapshot holds one carrier for each configuration, in a slice of its own and on its
    own code seed and step, and a stronger one on the ring's reset settings (seed 1023, step 0).
    Each configuration's winner is its own carrier. A top on one configuration with all
    slices on another, with any one slice on the reset settings, or with the slice of its own
    carrier on another configuration, gives some other winner.
    """
    index: int
    length: int = 64
    check: str = "sweep"


# top fields and slice settings of the sweep configurations and the ring's reset settings
SWEEP_CONFIGS = [
    dict(sym_windows=2, soft_shift=3, window_offset=5, code_seed=0x0B3,
         doppler_steps=(-6000, -2000, 2000, 6000)),
    dict(sym_windows=3, soft_shift=4, window_offset=13, code_seed=0x1E6,
         doppler_steps=(-7000, -1000, 3000, 9000)),
    dict(sym_windows=4, soft_shift=5, window_offset=21, code_seed=0x34D,
         doppler_steps=(-5000, -3000, 1000, 7000)),
]
RESET_SETTINGS = dict(sym_windows=1, soft_shift=8, window_offset=0, code_seed=1023,
                      doppler_steps=(0, 0, 0, 0))
SWEEP_CARRIERS = [(1, 40, 60.0), (2, 90, 60.0), (3, 150, 60.0)]
SWEEP_RESET_CARRIER = (200, 120.0)


@dataclass
class Tie:
    """Two carriers in slice 0's bin whose hypotheses end within a few LSB of each other.

    The I carrier sits at phase lead with every y_i at 513 or -511. With the step of 0 the
    derotated value is 255 or -256, one LSB from the next step of the shift, so any error in
    the products moves it. The Q carrier sits at phase other, and its amplitude is tuned until
    the magnitude of lead minus that of other lies in gap.
    """
    seed: int
    code_seed: int
    steps: tuple
    phase_count: int
    length: int
    lead: int
    other: int
    gap: tuple
    sigma: float = 30.0
    check: str = "tie"


@dataclass
class Balanced:
    """A carrier whose symbol sums are the small difference of large window sums.

    Each symbol spans three windows of the winner slice's bin (step 0) at phase tau. The first
    window sums to b + c plus margin times the data sign on I and the other two to -b and -c, with
    b and c drawn anew for every symbol, so every window gives the acquisition a large square while
    a symbol sums to only plus or minus margin. A bit of the dumps held at a value, or inverted,
    then moves the symbol sum by a multiple of the bit's weight that an odd number of windows keeps
    from cancelling. Both kinds of symbol share one pattern of window signs, so a high bit
    inverted moves them all one way and does not turn the frame into its complement. A Q part of
    64, -32 and -32 times tilt turns the winner sum a few degrees off the I axis, so the carrier
    phase lands a few table steps above 0 and not on the turn of 180 degrees, and it cancels in
    every symbol. With axis "q" the two parts trade places, the carrier phase lands a few table
    steps below 90 degrees, and the changed dumps are the Q dumps.
    """
    ident: int
    seed: int
    code_seed: int
    steps: tuple
    phase_count: int
    winner_slice: int
    tau: int
    parts: tuple = (128, 959)
    margin: int = 5
    tilt: int = 1
    soft_shift: int = 0
    dump_bits: tuple = (2, 15)
    axis: str = "i"
    check: str = "balanced"


@dataclass
class RoundingEdge:
    """A carrier whose winner sum lies on the rounding edge between two table steps of the carrier
    phase, in the range that the normalization ahead of the CORDIC shifts by shift.

    Each symbol spans two windows of the winner slice's bin (step 0) at phase tau. The second is
    minus b times a unit axis near halfway between table steps step and step + 1, with b drawn
    from size - spread to size, and the first is the symbol's vector plus b times the axis. The
    axis, and size where needed, are tuned until the winner sum, shifted by shift, rounds to step
    and, shifted one bit further, to step + 1. The symbol vectors lie almost across the table
    direction, so the frame decodes at step, while at step + 1 the symbols of coded bit 0 turn
    negative and the frame fails. Where dump_bits is given, each of those bits of the winner's I
    dumps held at 0 or 1 fails it too.
    """
    ident: int
    seed: int
    code_seed: int
    steps: tuple
    phase_count: int
    winner_slice: int
    tau: int
    shift: int
    step: int
    size: int
    spread: int = 500
    soft_shift: int = 0
    dump_bits: tuple = None
    check: str = "rounding_edge"


@dataclass
class Flood:
    """Noise at full scale on I alone, with every slice at step 0, for the core reset run.

    Every window's complex square is then positive, so every hypothesis builds a large sum. A
    carrier cut by a core reset leaves such sums in its context, and a bank address that the
    reset clear missed would give the next carrier in that context a false winner.
    """
    seed: int
    code_seed: int
    phase_count: int
    length: int
    check: str = "flood"


@dataclass
class SquareEdge:
    """A winner-only carrier whose best windows square to one LSB below a step of the shift.

    Every slice runs at step 0 and sees the same samples, so the four copies of each hypothesis
    tie and slice 0's wins. Two leads at phases lead and lead + 1 have windows of I = 128 * size
    and Q = 1, so I*I - Q*Q lies one below a multiple of 2^14 and the dump is size^2 - 1. One LSB
    more in any square of another slice's lead, or one less in slice 0's, moves the winner.
    """
    seed: int
    code_seed: int
    phase_count: int
    lead: int
    size: int = 8
    length: int = 64
    check: str = "square_edge"


@dataclass
class Case:
    name: str
    purpose: str
    carriers: list


def bins(first, winner_slice, offset=0.0):
    """Four Doppler bins 2048 apart, and the true Doppler of the winning slice."""
    steps = tuple(first + 2048 * s for s in range(cid.SLICES))
    return steps, steps[winner_slice] + offset


def carrier(ident, seed, *, code_seed, tau, first_bin, winner_slice, phase_count, theta,
            amplitude=40.0, sigma=40.0, host=200.0, doppler_offset=0.0, check="decode",
            end_state=0, steps=None, soft_shift=None, **extra):
    if steps is None:
        steps, doppler = bins(first_bin, winner_slice, doppler_offset)
    else:
        doppler = steps[winner_slice] + doppler_offset
    signal = sig.CarrierSignal(ident=ident, code_seed=code_seed, tau=tau, doppler=doppler,
                               theta=theta, amplitude=amplitude, sigma=sigma, host=host,
                               seed=seed, **extra)
    return Carrier(signal, phase_count, steps, winner_slice, check, end_state, soft_shift)


def noise(seed, *, code_seed, steps, phase_count, length, window_offset, gap, sigma=120.0,
          host=150.0):
    """Noise alone; the seed search stops at the first snapshot whose two best differ by gap."""
    signal = sig.CarrierSignal(ident=0, code_seed=code_seed, tau=0, doppler=0.0, theta=0.0,
                               amplitude=0.0, sigma=sigma, host=host, seed=seed, length=length,
                               window_offset=window_offset)
    return Carrier(signal, phase_count, steps, None, "near", gap=gap)


def interfered(entry, interferer):
    entry.interferer = interferer
    return entry


def behind(entry, beats):
    """A carrier that follows a faulted end of a despread pass, whose winner must move down by beats
    phases when its slice runs that many beats behind the others, or up when beats is negative and
    the slice runs ahead."""
    entry.behind = beats
    return entry


def frame_balance(ident):
    _, coded = cid.frame_symbols(ident)
    return coded.count(0)


def pick_ident(rng, want_plus=None):
    # A terminated frame always holds an even number of coded 1 bits.
    assert want_plus is None or want_plus % 2 == 0
    while True:
        ident = int(rng.integers(0, 1 << 63)) << 1 | int(rng.integers(0, 2))
        if want_plus is None or frame_balance(ident) == want_plus:
            return ident


def pick_flips(rng, count):
    """Error positions, at least half of them inside the ID bits."""
    inside = rng.choice(np.arange(cid.BCH_PARITY, cid.BCH_N), (count + 1) // 2, replace=False)
    outside = rng.choice(np.arange(0, cid.BCH_PARITY), count // 2, replace=False)
    return tuple(sorted(int(k) for k in np.concatenate([inside, outside])))


def failing_flips(rng, ident, count):
    """Error positions that make the decoder fail.

    The pattern is kept only if the locator degree equals the register length of
    Berlekamp-Massey, so a decoder that tests either one against 10 fails alike.
    """
    while True:
        flips = pick_flips(rng, count)
        frame = cid.bch_encode(ident)
        for k in flips:
            frame ^= 1 << k
        result = cid.bch_decode(frame)
        if result.fail and result.degree == result.length:
            return flips


def build_cases():
    rng = np.random.default_rng(ID_SEED)
    ident = lambda: pick_ident(rng)

    workload = Case("workload", "Three carriers back to back with winners in slices 2, 0 and 3. "
                    "The second has phase_count 100, and its winner lies in the last pass, which "
                    "drops the lanes at phase 100 and above. The others sit at phases 31 and 63, "
                    "the top lane of a pass at 32 lanes.", [
        carrier(ident(), 101, code_seed=0x2D3, tau=31, first_bin=-5096, winner_slice=2,
                phase_count=32, theta=40.0),
        carrier(ident(), 102, code_seed=0x1A5, tau=98, first_bin=5000, winner_slice=0,
                phase_count=100, theta=125.0, doppler_offset=0.3, window_offset=5),
        carrier(ident(), 103, code_seed=1023, tau=63, first_bin=-9000, winner_slice=3,
                phase_count=64, theta=75.0),
    ])

    switch_worst = Case("switch_worst", "Passes of one 32-beat window, then of 24 beats, at "
                        "phase_count 256, the longest drain at the context switch. The third "
                        "carrier's passes of 33 beats end on a window of one beat, which the "
                        "ingress holds until 32 cycles after the window before it. The fourth "
                        "has passes of 3 beats with window_offset 30, so the middle beat ends a "
                        "window and is held as well, and the last beat waits behind it in the "
                        "link's skid. Its winner is the model's, not the carrier's true "
                        "hypothesis, since 3 beats hold too little signal. So few windows leave "
                        "almost all of the 266 soft values at zero, and the decoders return the "
                        "all-zero codeword (ID 0 with res_fail 0). The fifth has passes of 2 beats "
                        "at window_offset 31, where both beats end a window, the longest wait in "
                        "the skid. Its samples sit at full scale, so that its dumps are not all "
                        "zero, and its winner comes from the tie rule. The sixth has passes of "
                        "12 beats at window_offset 21, where the beat that ends the first window "
                        "is held as well, with the carrier of the fourth.", [
        carrier(ident(), 201, code_seed=0x0F3, tau=250, first_bin=0, winner_slice=1,
                phase_count=256, theta=60.0, amplitude=80.0, sigma=10.0, host=150.0,
                length=32, check="winner"),
        carrier(ident(), 202, code_seed=0x2C5, tau=133, first_bin=500, winner_slice=2,
                phase_count=256, theta=-40.0, amplitude=80.0, sigma=10.0, host=150.0,
                length=24, check="winner"),
    ])

    short = dict(amplitude=60.0, sigma=20.0, host=150.0, check="winner")
    short_passes = Case("short_passes", "Passes of 32m+1 and 32m+23 beats (m = 266) that "
                        "decode, and of 98, 168, 24 and 16 beats (32m+2, 32m+8, 32m+24 and a "
                        "16-beat pass), all ending on a short window. The first winner lies in "
                        "bank 0 with its sum almost all on Q (carrier phase 134 degrees), and the "
                        "third carrier runs in the same context. Two carriers of 64 and 128 beats "
                        "follow: a silent one, with x equal to e so that every sum is zero and the "
                        "tie rule gives winner 0, and one whose winner is slice 3 at phase 15 with "
                        "its sum on I. Four near ties of 64 beats follow. In three, slice "
                        "0 (step 0) sees a carrier on I at phase 17, 0 or 47, whose samples put "
                        "every derotated I value one LSB from the next step of the shift, and one "
                        "on Q at phase 11, 16 or 5, whose amplitude is tuned until the two "
                        "magnitudes differ by 1, -1 to -3 or 1 to 3. The fourth is noise alone at "
                        "phase_count 128, whose two best hypotheses differ by at most 2. Four "
                        "carriers at full scale follow, whose winners come from the tie rule: "
                        "passes of one beat at phase_count 256 and of two beats at window_offset "
                        "12 and phase_count 192, and a single acquisition pass of one beat "
                        "(phase_count 32) and of two beats at window_offset 31 (phase_count 24). "
                        "The last is a tie across the four slices, all at step 0, with leads at "
                        "phases 20 and 21 whose windows of I = 1024 and Q = 1 square to one LSB "
                        "below a step of the shift, so slice 0 wins by the tie rule and one LSB "
                        "more in another slice's square moves the winner. The fifteen short ones "
                        "check the winner only and decode to ID 0.", [
        carrier(ident(), 301, code_seed=0x155, tau=8, first_bin=-2000, winner_slice=0,
                phase_count=16, theta=134.0, length=32 * 266 + 1),
        carrier(ident(), 302, code_seed=0x2AA, tau=17, first_bin=700, winner_slice=1,
                phase_count=24, theta=50.0, length=32 * 3 + 2, **short),
        carrier(ident(), 303, code_seed=0x0C9, tau=39, first_bin=-7000, winner_slice=2,
                phase_count=40, theta=95.0, length=32 * 5 + 8, window_offset=9, **short),
        carrier(ident(), 304, code_seed=0x31E, tau=6, first_bin=3000, winner_slice=3,
                phase_count=8, theta=150.0, length=32 * 266 + 23),
        carrier(ident(), 305, code_seed=0x200, tau=62, first_bin=-1024, winner_slice=1,
                phase_count=64, theta=10.0, length=24, **short),
        carrier(ident(), 306, code_seed=0x001, tau=3, first_bin=9000, winner_slice=2,
                phase_count=8, theta=170.0, length=16, window_offset=20, **short),
    ])

    full_scale = Case("full_scale", "Samples at full scale, with x - e at plus or minus 1023 and "
                      "windows at the 45 degree derotation phase. The lane sums pass 23,000 and "
                      "the complex square 32,500 without saturating. The second, in slice 1 at "
                      "phase 9, has windows of about 22,800 near 45 degrees, so its winner sum "
                      "lies above 2^24, where the normalization ahead of the CORDIC shifts by 11, "
                      "and on the rounding edge between table steps 32 and 33. Its frame decodes "
                      "at step 32, from a shift of 11, and fails at step 33, from a shift of 12.", [
        carrier(ident(), 401, code_seed=0x3C5, tau=5, first_bin=1 - 4096, winner_slice=2,
                phase_count=16, theta=180.3, full_scale=True, end_state=63),
    ])

    base = ident()
    errors = Case("errors", "One ID with 0, 5 and 10 frame bit errors, which are corrected, "
                  "and with 14 errors, which the BCH decoder reports as a failure.", [
        carrier(base, 501, code_seed=0x17B, tau=2, first_bin=-3000, winner_slice=0,
                phase_count=8, theta=35.0),
        carrier(base, 502, code_seed=0x17B, tau=14, first_bin=-3000, winner_slice=1,
                phase_count=16, theta=65.0, flips=pick_flips(rng, 5)),
        carrier(base, 503, code_seed=0x17B, tau=19, first_bin=-3000, winner_slice=2,
                phase_count=24, theta=105.0, flips=pick_flips(rng, 10), window_offset=3),
        carrier(base, 504, code_seed=0x17B, tau=31, first_bin=-3000, winner_slice=3,
                phase_count=32, theta=140.0, flips=failing_flips(rng, base, 14), check="fail"),
    ])

    inverted = Case("inverted", "Three carriers whose winner phase is hard to get right. The "
                    "first has carrier phase 250 degrees, so the winner phase is 180 degrees off. "
                    "Its frame has 122 symbols of +1 and 144 of -1 and decodes through end state "
                    "63. The second, at 45 degrees, wins in bank 2 with its sum on Q, and an "
                    "interferer at -45 degrees and half its amplitude gives the best entry of "
                    "banks 4 to 7, with a Q sum of the opposite sign. The third fades after a "
                    "burst of 70 windows, which puts the winner sum just above 2^20 on I with "
                    "about -30,000 on Q. Its weak "
                    "part fails to decode with the carrier phase 40 degrees off either way, and "
                    "the second carrier's 90 degrees off. The fourth, in slice 1 at phase 20, has "
                    "three windows per symbol whose I sums are b + c plus or minus 5, -b and -c, "
                    "with b and c from 128 to 959. Every window is strong in the acquisition "
                    "while each symbol sums to 5 or -5, so any bit from 2 to 15 of the winner's I "
                    "dumps held at 0 or 1, or inverted, breaks the frame. The fifth, in slice 2 at "
                    "phase 18, has a winner sum near 2^21.5 on the rounding edge between table "
                    "steps 14 and 15 of the carrier phase. Shifted by 8 ahead of the CORDIC it "
                    "gives step 14, and shifted by 9 it gives step 15. Its symbols lie almost "
                    "across the carrier phase, so the frame decodes only at step 14, and a bit "
                    "from 2 to 15 of its I dumps held at 0 or 1 breaks it too.", [
        carrier(pick_ident(rng, want_plus=122), 601, code_seed=0x2E7, tau=12, first_bin=-6000,
                winner_slice=1, phase_count=24, theta=250.0, end_state=63),
    ])

    reset = Case("reset", "Two carriers that decode and a short one (96 beats, winner only) for "
                 "the reset and test clock runs. A fourth runs on the ring's reset settings "
                 "(phase_count 256, code seed 1023, steps 0) in 64-beat passes, and its winner is "
                 "slice 0 at phase 37 by the tie rule, since the four bins are alike. Three "
                 "more share one 64-beat snapshot for the ring reset sweep, on configurations A, "
                 "B and C (phase_count 256, each with its own window offset, soft shift, symbol "
                 "length, code seed and steps). The snapshot holds a carrier for each in slice "
                 "1, 2 or 3 and a stronger one on the reset settings, so each configuration wins "
                 "at its own carrier (h = 296, 602 and 918). A top on one configuration with all "
                 "slices on another, with any one slice on the reset settings, or with its "
                 "carrier's slice on another configuration, gives another winner. The eighth "
                 "is a single acquisition pass of one beat at full scale (phase_count 24), whose "
                 "winner comes from the tie rule, for the core reset run. The last, a flood, is "
                 "noise at full scale on I alone with every step 0 (phase_count 32), so every "
                 "hypothesis builds a large positive sum, which a core reset must clear.", [
        carrier(ident(), 701, code_seed=0x0A6, tau=11, first_bin=-4000, winner_slice=3,
                phase_count=16, theta=55.0),
        carrier(ident(), 702, code_seed=0x39C, tau=28, first_bin=2500, winner_slice=0,
                phase_count=32, theta=115.0, window_offset=2),
    ])

    config = Case("config", "Two carriers with different configurations for the update run. "
                  "The second has two windows per symbol, a window offset and a code seed of "
                  "zero.", [
        carrier(ident(), 801, code_seed=0x3A1, tau=7, first_bin=-1500, winner_slice=1,
                phase_count=16, theta=80.0),
        carrier(ident(), 802, code_seed=0, tau=29, first_bin=4200, winner_slice=2,
                phase_count=32, theta=130.0, sym_windows=2, window_offset=6),
    ])

    # drawn last, so the cases above keep their IDs
    short_passes.carriers += [
        carrier(ident(), 307, code_seed=0x2B1, tau=0, first_bin=-3000, winner_slice=0,
                phase_count=8, theta=0.0, amplitude=0.0, sigma=0.0, host=150.0, length=64,
                check="winner"),
        carrier(ident(), 308, code_seed=0x1C3, tau=15, first_bin=-6500, winner_slice=3,
                phase_count=16, theta=5.0, length=128, **short),
    ]
    reset.carriers.append(
        carrier(ident(), 703, code_seed=0x14D, tau=21, first_bin=-1200, winner_slice=2,
                phase_count=24, theta=70.0, length=96, **short))

    reset.carriers.append(
        carrier(ident(), 704, code_seed=1023, tau=37, first_bin=None, winner_slice=0,
                phase_count=256, theta=30.0, length=64, steps=(0, 0, 0, 0), soft_shift=8,
                **short))

    # carriers for the winner phase, drawn after all the others
    steps, doppler = bins(-3000, 1)
    inverted.carriers += [
        interfered(carrier(ident(), 602, code_seed=0x2E7, tau=10, first_bin=-3000, winner_slice=1,
                           phase_count=16, theta=45.0),
                   sig.CarrierSignal(ident=ident(), code_seed=0x2E7, tau=5, doppler=doppler,
                                     theta=-45.0, amplitude=22.0, sigma=0.0, host=0.0,
                                     seed=603)),
        Boundary(sig.CarrierSignal(ident=ident(), code_seed=0x2E7, tau=9, doppler=doppler,
                                   theta=-1.5, amplitude=20.0, sigma=90.0, host=0.0,
                                   burst_windows=70, burst_amplitude=980.0, seed=610),
                 phase_count=16, steps=steps, winner_slice=1, soft_shift=6),
    ]
    switch_worst.carriers += [
        carrier(ident(), 203, code_seed=0x1D9, tau=228, first_bin=-700, winner_slice=3,
                phase_count=256, theta=100.0, amplitude=80.0, sigma=10.0, host=150.0,
                length=33, check="winner"),
        carrier(ident(), 204, code_seed=0x1D9, tau=228, first_bin=-700, winner_slice=3,
                phase_count=256, theta=100.0, amplitude=80.0, sigma=10.0, host=150.0,
                length=3, window_offset=30, check="switch"),
    ]

    reset.carriers += [Sweep(index) for index in range(len(SWEEP_CONFIGS))]

    tie_steps = (0, 3000, -9000, 20000)
    short_passes.carriers += [
        Tie(seed=34, code_seed=0x2B1, steps=tie_steps, phase_count=32, length=64, lead=17,
            other=11, gap=(1, 1)),
        Tie(seed=1, code_seed=0x2B1, steps=tie_steps, phase_count=32, length=64, lead=0,
            other=16, gap=(-3, -1)),
        Tie(seed=51, code_seed=0x2B1, steps=tie_steps, phase_count=64, length=64, lead=47,
            other=5, gap=(1, 3)),
        noise(853204263, code_seed=0x155, steps=(-18907, -15343, 14132, 22943),
              phase_count=128, length=64, window_offset=29, gap=(0, 2)),
    ]

    # passes of one and two beats, drawn last
    tiny = dict(amplitude=80.0, sigma=0.0, host=0.0, full_scale=True, check="switch")
    switch_worst.carriers.append(
        carrier(ident(), 205, code_seed=0x1D9, tau=228, first_bin=-700, winner_slice=3,
                phase_count=256, theta=100.0, length=2, window_offset=31, **tiny))
    short_passes.carriers += [
        carrier(ident(), 309, code_seed=0x0E2, tau=140, first_bin=1500, winner_slice=1,
                phase_count=256, theta=20.0, length=1, **tiny),
        carrier(ident(), 310, code_seed=0x23B, tau=77, first_bin=-4500, winner_slice=2,
                phase_count=192, theta=-70.0, length=2, window_offset=12, **tiny),
        carrier(ident(), 311, code_seed=0x0E2, tau=19, first_bin=1500, winner_slice=0,
                phase_count=32, theta=20.0, length=1, window_offset=7, **tiny),
        carrier(ident(), 312, code_seed=0x23B, tau=5, first_bin=-4500, winner_slice=3,
                phase_count=24, theta=-70.0, length=2, window_offset=31, **tiny),
    ]

    # the short pass at the end of the switch_worst run and the single beat after the last core
    # reset of the core_reset run, drawn after all the others
    switch_worst.carriers.append(
        carrier(ident(), 206, code_seed=0x1D9, tau=228, first_bin=-700, winner_slice=3,
                phase_count=256, theta=100.0, amplitude=80.0, sigma=10.0, host=150.0,
                length=12, window_offset=21, check="switch"))
    reset.carriers.append(
        carrier(ident(), 705, code_seed=0x0E2, tau=9, first_bin=1500, winner_slice=2,
                phase_count=24, theta=20.0, length=1, window_offset=4, **tiny))

    # a flood for the core reset run and a tie across the slices at a step of the shift
    reset.carriers.append(Flood(seed=706, code_seed=0x0A6, phase_count=32, length=8512))
    short_passes.carriers.append(SquareEdge(seed=313, code_seed=0x2B1, phase_count=32, lead=20))

    # symbol sums of small differences and winner sums on a rounding edge, drawn last
    inverted.carriers.append(
        Balanced(ident(), seed=604, code_seed=0x2E7, steps=(3000, 0, -9000, 20000), phase_count=32,
                 winner_slice=1, tau=20))
    inverted.carriers.append(
        RoundingEdge(ident(), seed=607, code_seed=0x2E7, steps=(3000, -9000, 0, 20000),
                     phase_count=32, winner_slice=2, tau=18, shift=8, step=14, size=10300,
                     dump_bits=(2, 15)))
    full_scale.carriers.append(
        RoundingEdge(ident(), seed=402, code_seed=0x3C5, steps=(1 - 4096, 0, 4097, 8193),
                     phase_count=16, winner_slice=1, tau=9, shift=11, step=32, size=22790,
                     spread=20))

    # the ends of despread passes that the sample links disagree on, drawn last
    strong = dict(amplitude=80.0, sigma=10.0, host=150.0, check="release")
    shared = dict(code_seed=0x31D, first_bin=-5500, phase_count=24, soft_shift=8, **strong)
    link_release = Case("link_release", "Short carriers for the release of the links at the end "
                        "of a despread pass, which the flags run reads after its own case and "
                        "sends in three groups. Each has one strong carrier and one acquisition "
                        "pass. The first group of four has passes of 48, 64, 37 and 80 beats "
                        "(sym_windows 1, 2, 1 and 2) with the carrier in slice 1, the third and "
                        "fourth at phases 17 and 9 (h = 273 and 265). The second group of five "
                        "has passes of 40, 52, 20, 60 and 33 beats, the carrier in slice 1, 2 and "
                        "then three times 3, the last three at phases 19, 5 and 1 (h = 787, 773 "
                        "and 769). The third group of five has passes of 56, 40, 64, 44 and 52 "
                        "beats, the carrier in slice 2, 1, 3, 2 and 1. Its last four share one "
                        "configuration (phase_count 24, window_offset 0, soft_shift 8), so no "
                        "update is written between them. The second's passes end on a window of 8 "
                        "beats, whose last beat waits for the window spacing. The third and "
                        "fourth sit at phases 6 and 15 (h = 774 and 527). Each carrier after a "
                        "faulted one is checked to move its winner by as many phases as its slice "
                        "runs beats behind the others, down by two in the first group and by one "
                        "in the second, and up by one in the third, where the slice runs a beat "
                        "ahead. They decode to ID 0.", [
        carrier(ident(), 901, code_seed=0x0D5, tau=13, first_bin=-3000, winner_slice=1,
                phase_count=24, theta=30.0, length=48, **strong),
        carrier(ident(), 902, code_seed=0x2A7, tau=26, first_bin=1200, winner_slice=1,
                phase_count=32, theta=110.0, length=64, sym_windows=2, window_offset=7, **strong),
        behind(carrier(ident(), 903, code_seed=0x163, tau=17, first_bin=-5000, winner_slice=1,
                       phase_count=20, theta=200.0, length=37, window_offset=3, **strong), 2),
        behind(carrier(ident(), 904, code_seed=0x38E, tau=9, first_bin=2500, winner_slice=1,
                       phase_count=16, theta=290.0, length=80, sym_windows=2, window_offset=30,
                       **strong), 2),
        carrier(ident(), 911, code_seed=0x119, tau=11, first_bin=-6000, winner_slice=1,
                phase_count=16, theta=60.0, length=40, **strong),
        carrier(ident(), 912, code_seed=0x24C, tau=23, first_bin=-2000, winner_slice=2,
                phase_count=32, theta=150.0, length=52, window_offset=5, **strong),
        behind(carrier(ident(), 913, code_seed=0x2C4, tau=19, first_bin=-8000, winner_slice=3,
                       phase_count=24, theta=240.0, length=20, window_offset=12, **strong), 1),
        behind(carrier(ident(), 914, code_seed=0x0A9, tau=5, first_bin=-4500, winner_slice=3,
                       phase_count=8, theta=330.0, length=60, **strong), 1),
        behind(carrier(ident(), 915, code_seed=0x1E2, tau=1, first_bin=-7000, winner_slice=3,
                       phase_count=32, theta=15.0, length=33, window_offset=31, **strong), 1),
        carrier(ident(), 921, code_seed=0x15B, tau=14, first_bin=-1500, winner_slice=2,
                phase_count=16, theta=45.0, length=56, window_offset=9, **strong),
        carrier(ident(), 922, tau=10, winner_slice=1, theta=100.0, length=40, **shared),
        behind(carrier(ident(), 923, tau=6, winner_slice=3, theta=190.0, length=64, **shared), -1),
        behind(carrier(ident(), 924, tau=15, winner_slice=2, theta=280.0, length=44, **shared), -1),
        carrier(ident(), 925, tau=20, winner_slice=1, theta=350.0, length=52, **shared),
    ])

    # symbol sums of small differences on Q, in slice 3 at an odd phase, drawn last
    q_dumps = Case("q_dumps", "One carrier for the inverted run, read after that run's own case. "
                   "It sits in slice 3 at phase 21, so its dumps leave on the slice's second dump "
                   "port, and has three windows per symbol whose Q sums are b + c plus or minus 2, "
                   "-b and -c, with b and c from 128 to 959, and whose I sums cancel. The carrier "
                   "phase lands a few table steps below 90 degrees. Every window is strong in the "
                   "acquisition while each symbol sums to 2 or -2 on Q, so any bit from 1 to 15 "
                   "of the winner's Q dumps held at 0 or 1, or inverted, breaks the frame.", [
        Balanced(ident(), seed=608, code_seed=0x2E7, steps=(3000, -9000, 20000, 0),
                 phase_count=32, winner_slice=3, tau=21, margin=2, dump_bits=(1, 15), axis="q"),
    ])

    return [workload, switch_worst, short_passes, full_scale, errors, inverted, reset, config,
            link_release, q_dumps]


def choose_soft_shift(config, transmission, lanes):
    """Shift that puts the median |soft| of the winner nearest 5."""
    probe = cid.run_carrier(replace(config, soft_shift=0), transmission.snapshot, lanes)
    dumps_i, dumps_q = cid.despread(config, transmission.snapshot, probe.winner_h)
    v_i, v_q = cid.symbol_sums(dumps_i, dumps_q, config.sym_windows)
    c = int(cid.COS_TABLE[probe.phase_index])
    s = int(cid.SIN_TABLE[probe.phase_index])
    raw = np.array([(vi * c + vq * s) >> 9 for vi, vq in zip(v_i, v_q)][:cid.FRAME_SYMBOLS])
    best = None
    for shift in range(16):
        median = float(np.median(np.abs(np.clip(raw >> shift, -7, 7))))
        if best is None or abs(median - SOFT_TARGET) < best[0]:
            best = (abs(median - SOFT_TARGET), shift)
    return best[1]


def ranking(acquisition, phase_count):
    return sorted(((cid.magnitude(acquisition.bank_i[h], acquisition.bank_q[h]), h)
                   for s in range(cid.SLICES) for h in range(256 * s, 256 * s + phase_count)),
                  key=lambda entry: (-entry[0], entry[1]))


def host_within(rng, y):
    """Host estimates drawn evenly from the values that keep x = y + e inside 10 bits."""
    low = np.maximum(-512, -512 - y)
    high = np.minimum(511, 511 - y)
    return low + (rng.random(len(y)) * (high - low + 1)).astype(np.int64)


def tie_snapshot(tie, amplitude, seed):
    rng = np.random.default_rng(seed)
    chips = cid.gold_code(tie.code_seed)
    beats = np.arange(tie.length, dtype=np.int64)
    lead = 1 - 2 * chips[(beats + tie.lead) % cid.CHIPS]
    other = 1 - 2 * chips[(beats + tie.other) % cid.CHIPS]
    y_i = 512 * lead + 1
    jitter = tie.sigma * rng.standard_normal(tie.length)
    y_q = np.clip(np.round(amplitude * other + jitter), -1023, 1023).astype(np.int64)
    e_i = host_within(rng, y_i)
    e_q = host_within(rng, y_q)
    return cid.Snapshot(y_i + e_i, y_q + e_q, e_i, e_q)


def tie_gap(tie, config, snapshot):
    acquisition = cid.acquire(config, snapshot)
    lead = cid.magnitude(acquisition.bank_i[tie.lead], acquisition.bank_q[tie.lead])
    other = cid.magnitude(acquisition.bank_i[tie.other], acquisition.bank_q[tie.other])
    return lead - other


def tie_transmission(tie, config):
    """First seed from tie.seed on whose Q amplitude can be set for a gap inside tie.gap."""
    low_gap, high_gap = tie.gap
    for seed in range(tie.seed, tie.seed + 200):
        low, high = 100.0, 1000.0
        for _ in range(50):
            amplitude = (low + high) / 2
            snapshot = tie_snapshot(tie, amplitude, seed)
            gap = tie_gap(tie, config, snapshot)
            if low_gap <= gap <= high_gap:
                return sig.Transmission(snapshot, None, None)
            if gap > high_gap:
                low = amplitude
            else:
                high = amplitude
    raise RuntimeError(f"no tie between phases {tie.lead} and {tie.other}")


def derotated_samples(z_i, z_q, rng):
    """Samples whose derotated values at step 0 are z, with host estimates drawn at random."""
    # At step 0 the derotated value is (y * 511) >> 10, and the smallest y for each z gives it.
    y_i = -((-z_i * 1024) // 511)
    y_q = -((-z_q * 1024) // 511)
    e_i = host_within(rng, y_i)
    e_q = host_within(rng, y_q)
    snapshot = cid.Snapshot(y_i + e_i, y_q + e_q, e_i, e_q)
    check_i, check_q = cid.derotate(snapshot.x_i, snapshot.x_q, snapshot.e_i, snapshot.e_q, 0)
    assert np.array_equal(check_i, z_i) and np.array_equal(check_q, z_q)
    return snapshot


def window_samples(sums_i, sums_q, code_seed, tau, rng):
    """Samples whose derotated values at step 0 give each window its planned sums at phase tau."""
    length = len(sums_i) * cid.WINDOW
    beats = np.arange(length, dtype=np.int64)
    chips = cid.gold_code(code_seed)
    spread = 1 - 2 * chips[(beats + tau) % cid.CHIPS]
    z = []
    for sums in (np.asarray(sums_i), np.asarray(sums_q)):
        target = sums[beats // cid.WINDOW]
        size = np.abs(target)
        share = size // cid.WINDOW + (beats % cid.WINDOW < size % cid.WINDOW)
        z.append(spread * np.sign(target) * share)
    return derotated_samples(z[0], z[1], rng)


def edge_symbols(step):
    """Shortest symbol vectors whose soft values are 3 or more from zero: coded bit 0 positive at
    step and negative at step + 1, coded bit 1 negative at both."""
    v_i, v_q = np.meshgrid(np.arange(-700, 701), np.arange(-700, 701))

    def soft(index):
        c = int(cid.COS_TABLE[index % 256])
        s = int(cid.SIN_TABLE[index % 256])
        return np.clip((v_i * c + v_q * s) >> 9, -cid.SOFT_LIMIT, cid.SOFT_LIMIT)

    here, after = soft(step), soft(step + 1)
    size = v_i * v_i + v_q * v_q
    vectors = []
    for fits in ((here >= 3) & (after <= -3), (here <= -3) & (here >= -5) & (after <= -3)):
        pick = np.argmin(np.where(fits, size, np.iinfo(np.int64).max))
        vectors.append((int(v_i.flat[pick]), int(v_q.flat[pick])))
    return vectors


def phase_index_at_shift(sum_i, sum_q, shift):
    """Table step of the carrier phase from the winner sum normalized by the given shift."""
    return cid.carrier_phase_index(cid.cordic_angle(sum_i >> shift, sum_q >> shift))


def normal_shift(sum_i, sum_q):
    shift = 0
    while not (-16384 <= sum_i >> shift <= 16383 and -16384 <= sum_q >> shift <= 16383):
        shift += 1
    return shift


def rounding_edge_transmission(entry):
    rng = np.random.default_rng(entry.seed)
    frame, coded = cid.frame_symbols(entry.ident)
    symbols = edge_symbols(entry.step)
    vectors = np.array([symbols[bit] for bit in coded], dtype=np.int64)
    spread = rng.integers(0, entry.spread + 1, cid.FRAME_SYMBOLS)

    def windows(axis, size):
        unit = np.array([math.cos(axis), math.sin(axis)])
        second = -np.round((size - spread)[:, None] * unit[None, :]).astype(np.int64)
        first = vectors - second
        return np.stack([first, second], axis=1).reshape(-1, 2)

    def winner_sum(w):
        dump_i, dump_q, _ = cid.complex_square(w[:, 0], w[:, 1])
        return int(dump_i.sum()), int(dump_q.sum())

    # For each size from the largest down, the axis where the sum normalized by shift turns from
    # step to step + 1, by bisection, and then an axis near it where one bit more of shift already
    # gives step + 1.
    edge = (entry.step + 0.5) * 2 * math.pi / 256
    for size in range(entry.size, entry.size - 100, -1):
        low, high = edge - 0.03, edge + 0.03
        for _ in range(60):
            middle = (low + high) / 2
            if phase_index_at_shift(*winner_sum(windows(middle, size)), entry.shift) <= entry.step:
                low = middle
            else:
                high = middle
        for k in range(800):
            axis = low + (k // 2 + 1) * 2e-7 * (1 if k % 2 else -1)
            w = windows(axis, size)
            sum_i, sum_q = winner_sum(w)
            if (normal_shift(sum_i, sum_q) == entry.shift
                    and phase_index_at_shift(sum_i, sum_q, entry.shift) == entry.step
                    and phase_index_at_shift(sum_i, sum_q, entry.shift + 1) == entry.step + 1
                    and np.abs(w).max() <= cid.WINDOW * 510):
                snapshot = window_samples(w[:, 0], w[:, 1], entry.code_seed, entry.tau, rng)
                return sig.Transmission(snapshot, frame, coded)
    raise RuntimeError(f"no winner sum on the edge of step {entry.step}")


def flood_transmission(entry):
    """x - e at +-1023 on I with random signs, and 0 on Q."""
    rng = np.random.default_rng(entry.seed)
    high = rng.integers(0, 2, entry.length).astype(bool)
    x_i = np.where(high, 511, -512)
    e_i = np.where(high, -512, 511)
    e_q = host_within(rng, np.zeros(entry.length, dtype=np.int64))
    return sig.Transmission(cid.Snapshot(x_i, e_q.copy(), e_i, e_q), None, None)


def square_edge_transmission(entry):
    """Windows of I = 128 * size and Q = 1 at both leads, from beats where their chips agree."""
    rng = np.random.default_rng(entry.seed)
    chips = cid.gold_code(entry.code_seed)
    beats = np.arange(entry.length, dtype=np.int64)
    lead = 1 - 2 * chips[(beats + entry.lead) % cid.CHIPS]
    other = 1 - 2 * chips[(beats + entry.lead + 1) % cid.CHIPS]
    z_i = np.zeros(entry.length, dtype=np.int64)
    z_q = np.zeros(entry.length, dtype=np.int64)
    for start in range(0, entry.length, cid.WINDOW):
        agree = [n for n in range(start, start + cid.WINDOW) if lead[n] == other[n]]
        total = 128 * entry.size
        for index, n in enumerate(agree):
            z_i[n] = lead[n] * (total // len(agree) + (index < total % len(agree)))
        z_q[agree[0]] = lead[agree[0]]
    return sig.Transmission(derotated_samples(z_i, z_q, rng), None, None)


def balanced_transmission(entry):
    rng = np.random.default_rng(entry.seed)
    frame, coded = cid.frame_symbols(entry.ident)
    signs = 1 - 2 * np.array(coded, dtype=np.int64)
    b = rng.integers(entry.parts[0], entry.parts[1] + 1, cid.FRAME_SYMBOLS)
    c = rng.integers(entry.parts[0], entry.parts[1] + 1, cid.FRAME_SYMBOLS)
    sums_i = np.stack([b + c + entry.margin * signs, -b, -c], axis=1)
    sums_q = np.tile(np.array([64, -32, -32]) * entry.tilt, (cid.FRAME_SYMBOLS, 1))
    if entry.axis == "q":
        sums_i, sums_q = sums_q, sums_i
    snapshot = window_samples(sums_i.reshape(-1), sums_q.reshape(-1), entry.code_seed, entry.tau,
                              rng)
    return sig.Transmission(snapshot, frame, coded)


def changed_dump_decodes(config, transmission, result, bit, change, axis="i"):
    """Whether the frame still decodes with one bit of the winner's I or Q dumps held at 0 or 1,
    or inverted."""
    dumps_i, dumps_q = cid.despread(config, transmission.snapshot, result.winner_h)
    mask = 1 << bit
    dumps = dumps_q if axis == "q" else dumps_i
    if change == "inverted":
        changed = [cid.wrap(d ^ mask, 16) for d in dumps]
    else:
        changed = [cid.wrap((d | mask) if change == 1 else (d & ~mask), 16) for d in dumps]
    if axis == "q":
        v_i, v_q = cid.symbol_sums(dumps_i, changed, config.sym_windows)
    else:
        v_i, v_q = cid.symbol_sums(changed, dumps_q, config.sym_windows)
    soft = cid.soft_values(v_i, v_q, result.phase_index, config.soft_shift)
    bch = cid.bch_decode(cid.bits_to_frame(cid.viterbi(soft).bits))
    return not bch.fail and bch.ident == result.ident


def near_transmission(entry, config):
    """First seed from the signal's own on whose two best hypotheses differ by entry.gap."""
    signal = entry.signal
    for seed in range(signal.seed, signal.seed + 2000):
        transmission = sig.generate(replace(signal, seed=seed))
        best = ranking(cid.acquire(config, transmission.snapshot), config.phase_count)
        if entry.gap[0] <= best[0][0] - best[1][0] <= entry.gap[1]:
            return transmission
    raise RuntimeError("no near tie in the noise")


def boundary_transmission(entry, config):
    """Burst amplitude by bisection for the I sum, then the carrier phase for the Q sum."""
    signal = entry.signal
    for _ in range(8):
        low, high = 0.5 * signal.burst_amplitude, 1.1 * signal.burst_amplitude
        for _ in range(60):
            signal = replace(signal, burst_amplitude=(low + high) / 2)
            transmission = sig.generate(signal)
            acquisition = cid.acquire(config, transmission.snapshot)
            winner = acquisition.winner_h
            sum_i, sum_q = acquisition.bank_i[winner], acquisition.bank_q[winner]
            if sum_i < entry.sum_i[0]:
                low = signal.burst_amplitude
            elif sum_i > entry.sum_i[1]:
                high = signal.burst_amplitude
            else:
                break
        if entry.sum_q[0] <= sum_q <= entry.sum_q[1]:
            return transmission
        target = (entry.sum_q[0] + entry.sum_q[1]) / 2
        signal = replace(signal, theta=signal.theta + math.degrees((target - sum_q) / sum_i) / 2)
    raise RuntimeError("no burst amplitude and phase for the winner sum")


def sweep_config(settings, length, top=None):
    top = settings if top is None else top
    return cid.CarrierConfig(pass_length=length, phase_count=256, sym_windows=top["sym_windows"],
                             soft_shift=top["soft_shift"], window_offset=top["window_offset"],
                             code_seed=settings["code_seed"],
                             doppler_steps=settings["doppler_steps"])


def sweep_transmission(length):
    """The three configurations' carriers and the one on the reset settings, in one snapshot."""
    tau, amplitude = SWEEP_RESET_CARRIER
    transmission = sig.generate(sig.CarrierSignal(
        ident=0, code_seed=1023, tau=tau, doppler=0.0, theta=20.0, amplitude=amplitude,
        sigma=20.0, host=100.0, length=length, seed=905))
    for settings, (winner_slice, tau, amplitude) in zip(SWEEP_CONFIGS, SWEEP_CARRIERS):
        transmission = sig.add_interferer(transmission, sig.CarrierSignal(
            ident=0, code_seed=settings["code_seed"], tau=tau,
            doppler=settings["doppler_steps"][winner_slice], theta=70.0 * winner_slice,
            amplitude=amplitude, sigma=0.0, host=0.0, length=length, seed=905 + winner_slice))
    return transmission


def mixed_winner(top, slices, snapshot):
    """Winner with the top fields of one configuration and each slice on its own settings."""
    bank_i = [0] * 1024
    bank_q = [0] * 1024
    for s, settings in enumerate(slices):
        acquisition = cid.acquire(sweep_config(settings, len(snapshot), top), snapshot)
        for h in range(256 * s, 256 * s + 256):
            bank_i[h] = acquisition.bank_i[h]
            bank_q[h] = acquisition.bank_q[h]
    return cid.peak_search(bank_i, bank_q, 256)


def sweep_problems(entry, transmission):
    """Winners of whole configurations and of mixes that a ring reset could leave."""
    problems = []
    snapshot = transmission.snapshot
    names = "ABC"
    whole = []
    for index, settings in enumerate(SWEEP_CONFIGS):
        winner_slice, tau, _ = SWEEP_CARRIERS[index]
        winner = mixed_winner(settings, [settings] * 4, snapshot)
        whole.append(winner)
        if winner != 256 * winner_slice + tau:
            problems.append(f"configuration {names[index]} wins at {winner}")
    others = SWEEP_CONFIGS + [RESET_SETTINGS]
    for index, top in enumerate(SWEEP_CONFIGS):
        mixes = []
        for other in others:
            if other is not top:
                mixes.append([other] * 4)
        for s in range(4):
            mixes.append([RESET_SETTINGS if j == s else top for j in range(4)])
        own = SWEEP_CARRIERS[index][0]
        for other in SWEEP_CONFIGS:
            if other is not top:
                mixes.append([other if j == own else top for j in range(4)])
        for slices in mixes:
            if mixed_winner(top, slices, snapshot) == whole[index]:
                problems.append(f"a mix with top {names[index]} still wins at {whole[index]}")
    return problems


def evaluate(entry, lanes):
    if isinstance(entry, Sweep):
        config = sweep_config(SWEEP_CONFIGS[entry.index], entry.length)
        transmission = sweep_transmission(entry.length)
        return config, transmission, cid.run_carrier(config, transmission.snapshot, lanes)
    if isinstance(entry, Tie):
        assert entry.steps[0] == 0
        config = cid.CarrierConfig(pass_length=entry.length, phase_count=entry.phase_count,
                                   sym_windows=1, soft_shift=0, window_offset=0,
                                   code_seed=entry.code_seed, doppler_steps=entry.steps)
        transmission = tie_transmission(entry, config)
    elif isinstance(entry, (Flood, SquareEdge)):
        config = cid.CarrierConfig(pass_length=entry.length, phase_count=entry.phase_count,
                                   sym_windows=1, soft_shift=0, window_offset=0,
                                   code_seed=entry.code_seed, doppler_steps=(0, 0, 0, 0))
        if isinstance(entry, Flood):
            transmission = flood_transmission(entry)
        else:
            transmission = square_edge_transmission(entry)
    elif isinstance(entry, RoundingEdge):
        assert entry.steps[entry.winner_slice] == 0
        transmission = rounding_edge_transmission(entry)
        config = cid.CarrierConfig(pass_length=len(transmission.snapshot),
                                   phase_count=entry.phase_count, sym_windows=2,
                                   soft_shift=entry.soft_shift, window_offset=0,
                                   code_seed=entry.code_seed, doppler_steps=entry.steps)
    elif isinstance(entry, Balanced):
        assert entry.steps[entry.winner_slice] == 0
        transmission = balanced_transmission(entry)
        config = cid.CarrierConfig(pass_length=len(transmission.snapshot),
                                   phase_count=entry.phase_count, sym_windows=3,
                                   soft_shift=entry.soft_shift, window_offset=0,
                                   code_seed=entry.code_seed, doppler_steps=entry.steps)
    else:
        signal = entry.signal
        config = cid.CarrierConfig(pass_length=signal.beats(),
                                   phase_count=entry.phase_count,
                                   sym_windows=signal.sym_windows, soft_shift=0,
                                   window_offset=signal.window_offset,
                                   code_seed=signal.code_seed, doppler_steps=entry.steps)
        if entry.check == "near":
            transmission = near_transmission(entry, config)
        elif entry.check == "boundary":
            transmission = boundary_transmission(entry, config)
        else:
            transmission = sig.generate(signal)
        if getattr(entry, "interferer", None) is not None:
            transmission = sig.add_interferer(transmission, entry.interferer)
    if getattr(entry, "soft_shift", None) is not None:
        config = replace(config, soft_shift=entry.soft_shift)
    else:
        config = replace(config, soft_shift=choose_soft_shift(config, transmission, lanes))
    result = cid.run_carrier(config, transmission.snapshot, lanes)
    return config, transmission, result


def check(entry, config, transmission, result):
    problems = []
    if result.acquisition.lane_saturations or result.acquisition.dump_saturations:
        problems.append("saturation in a lane or a dump")
    if isinstance(entry, Sweep):
        return problems + (sweep_problems(entry, transmission) if entry.index == 0 else [])
    if isinstance(entry, Tie):
        gap = tie_gap(entry, config, transmission.snapshot)
        if not entry.gap[0] <= gap <= entry.gap[1]:
            problems.append(f"gap {gap} between phases {entry.lead} and {entry.other}")
        if {result.winner_h, result.runner_h} != {entry.lead, entry.other}:
            problems.append(f"the best two are {result.winner_h} and {result.runner_h}")
        return problems
    if isinstance(entry, Balanced):
        return problems + balanced_problems(entry, config, transmission, result)
    if isinstance(entry, RoundingEdge):
        return problems + rounding_edge_problems(entry, config, transmission, result)
    if isinstance(entry, Flood):
        return problems + flood_problems(entry, config, transmission, result)
    if isinstance(entry, SquareEdge):
        return problems + square_edge_problems(entry, config, transmission, result)
    if entry.check == "near":
        gap = result.winner_mag - result.runner_mag
        if not entry.gap[0] <= gap <= entry.gap[1]:
            problems.append(f"gap {gap} between the best two")
        return problems

    signal = entry.signal
    if entry.check == "boundary":
        return problems + boundary_problems(entry, config, transmission, result)
    if entry.check == "switch":
        return problems
    true_h = 256 * entry.winner_slice + signal.tau
    if result.winner_h != true_h:
        problems.append(f"winner {result.winner_h} is not the true hypothesis {true_h}")
    if entry.check in ("decode", "fail"):
        if result.winner_mag < 3 * result.runner_mag:
            problems.append(f"margin {result.winner_mag}/{result.runner_mag} under 3")
        if result.viterbi_frame != transmission.frame:
            problems.append("Viterbi output differs from the sent frame")
        if result.end_state != entry.end_state:
            problems.append(f"end state {result.end_state}, not {entry.end_state}")
        median = float(np.median(np.abs(result.soft)))
        if not 4 <= median <= 6:
            problems.append(f"median |soft| {median}")
    if entry.check == "release":
        problems += release_problems(entry, config, transmission, result)
    if entry.check == "decode" and (result.fail or result.ident != signal.ident):
        problems.append("ID not recovered")
    if entry.check == "fail" and not result.fail:
        problems.append("BCH decoder did not fail")
    if getattr(entry, "interferer", None) is not None:
        problems += interferer_problems(entry, config, transmission, result)
    return problems


def decode_at(config, transmission, result, phase_index):
    dumps_i, dumps_q = cid.despread(config, transmission.snapshot, result.winner_h)
    v_i, v_q = cid.symbol_sums(dumps_i, dumps_q, config.sym_windows)
    soft = cid.soft_values(v_i, v_q, phase_index % 256, config.soft_shift)
    decoded = cid.viterbi(soft)
    return cid.bch_decode(cid.bits_to_frame(decoded.bits))


def wrong_phase_decodes(config, transmission, result, turn):
    """Whether the frame still decodes with the carrier phase turned by turn table steps either way."""
    for phase_index in (result.phase_index + turn, result.phase_index - turn):
        bch = decode_at(config, transmission, result, phase_index)
        if not bch.fail and bch.ident == result.ident:
            return True
    return False


def boundary_problems(entry, config, transmission, result):
    problems = []
    signal = entry.signal
    winner = result.winner_h
    sum_i = result.acquisition.bank_i[winner]
    sum_q = result.acquisition.bank_q[winner]
    if winner != 256 * entry.winner_slice + signal.tau:
        problems.append(f"winner {winner} is not the true hypothesis")
    if not entry.sum_i[0] <= sum_i <= entry.sum_i[1] or not entry.sum_q[0] <= sum_q <= entry.sum_q[1]:
        problems.append(f"winner sum ({sum_i}, {sum_q}) outside its window")
    if result.fail or result.ident != signal.ident or result.viterbi_frame != transmission.frame:
        problems.append("ID not recovered without channel errors")
    if wrong_phase_decodes(config, transmission, result, 28):
        problems.append("the frame still decodes 40 degrees off")
    return problems


def rounding_edge_problems(entry, config, transmission, result):
    problems = []
    true_h = 256 * entry.winner_slice + entry.tau
    sum_i = result.acquisition.bank_i[result.winner_h]
    sum_q = result.acquisition.bank_q[result.winner_h]
    if result.winner_h != true_h:
        problems.append(f"winner {result.winner_h} is not the true hypothesis {true_h}")
    if result.winner_mag < 3 * result.runner_mag:
        problems.append(f"margin {result.winner_mag}/{result.runner_mag} under 3")
    if normal_shift(sum_i, sum_q) != entry.shift:
        problems.append(f"winner sum ({sum_i}, {sum_q}) needs shift {normal_shift(sum_i, sum_q)}")
    if result.phase_index != entry.step:
        problems.append(f"carrier phase step {result.phase_index}, not {entry.step}")
    if result.fail or result.ident != entry.ident or result.viterbi_frame != transmission.frame:
        problems.append("ID not recovered without channel errors")
    if result.end_state != 0:
        problems.append(f"end state {result.end_state}, not 0")
    further = phase_index_at_shift(sum_i, sum_q, entry.shift + 1)
    bch = decode_at(config, transmission, result, further)
    if further == entry.step or (not bch.fail and bch.ident == entry.ident):
        problems.append(f"the frame still decodes with one bit more of shift (step {further})")
    low, high = entry.dump_bits if entry.dump_bits else (0, -1)
    for bit in range(low, high + 1):
        for change in (0, 1):
            if changed_dump_decodes(config, transmission, result, bit, change):
                problems.append(f"the frame decodes with bit {bit} of the I dumps at {change}")
    return problems


def flood_problems(entry, config, transmission, result):
    """Every window of every hypothesis adds a positive square, and a fifth of the pass gives each
    one more than twice the winner magnitude of the carriers behind the flood."""
    problems = []
    chips = cid.gold_code(config.code_seed)
    starts = cid.window_starts(config.pass_length, config.window_offset)
    z_i, z_q = cid.derotate(transmission.snapshot.x_i, transmission.snapshot.x_q,
                            transmission.snapshot.e_i, transmission.snapshot.e_q, 0)
    sums_i, sums_q, _, _ = cid.lane_sums(z_i, z_q, chips, np.arange(config.phase_count), starts)
    dump_i, dump_q, _ = cid.complex_square(sums_i, sums_q)
    if np.any(sums_q != 0) or np.any(dump_i < 0):
        problems.append("a window with a Q sum or a negative square")
    fifth = dump_i[:, : len(starts) // 5].sum(axis=1)
    if fifth.min() <= 2 * FLOOD_WINNER_MAX:
        problems.append(f"a hypothesis with {fifth.min()} after a fifth of the pass")
    return problems


def square_edge_problems(entry, config, transmission, result):
    problems = []
    acquisition = result.acquisition
    step = entry.size * entry.size
    for phase in (entry.lead, entry.lead + 1):
        for s in range(cid.SLICES):
            h = 256 * s + phase
            if acquisition.bank_i[h] != (step - 1) * (entry.length // cid.WINDOW):
                problems.append(f"hypothesis {h} sums to {acquisition.bank_i[h]} on I")
    if result.winner_h != entry.lead:
        problems.append(f"winner {result.winner_h}, not slice 0's lead {entry.lead}")
    if result.runner_h != entry.lead + 1:
        problems.append(f"runner-up {result.runner_h}, not the other lead")
    best_other = max(cid.magnitude(acquisition.bank_i[h], acquisition.bank_q[h])
                     for h in range(1024) if h % 256 < config.phase_count
                     and h % 256 not in (entry.lead, entry.lead + 1))
    if best_other + 2 >= result.winner_mag:
        problems.append(f"a third hypothesis at {best_other}, within 2 of the leads")
    return problems


def balanced_problems(entry, config, transmission, result):
    problems = []
    true_h = 256 * entry.winner_slice + entry.tau
    if result.winner_h != true_h:
        problems.append(f"winner {result.winner_h} is not the true hypothesis {true_h}")
    if result.winner_mag < 3 * result.runner_mag:
        problems.append(f"margin {result.winner_mag}/{result.runner_mag} under 3")
    if result.fail or result.ident != entry.ident or result.viterbi_frame != transmission.frame:
        problems.append("ID not recovered without channel errors")
    if result.end_state != 0:
        problems.append(f"end state {result.end_state}, not 0")
    low, high = entry.dump_bits
    for bit in range(low, high + 1):
        for change in (0, 1, "inverted"):
            if changed_dump_decodes(config, transmission, result, bit, change, entry.axis):
                problems.append(f"the frame still decodes with bit {bit} of the "
                                f"{entry.axis.upper()} dumps {change}")
    return problems


def release_problems(entry, config, transmission, result):
    """A strong winner and, where the carrier has behind set, the winner that its slice gives when
    it runs that many beats behind the other three (ahead when negative): behind phases lower."""
    problems = []
    if result.winner_mag < 3 * result.runner_mag:
        problems.append(f"margin {result.winner_mag}/{result.runner_mag} under 3")
    if not entry.behind:
        return problems
    snapshot = transmission.snapshot
    late = cid.Snapshot(*(np.roll(values, entry.behind)
                          for values in (snapshot.x_i, snapshot.x_q, snapshot.e_i, snapshot.e_q)))
    acquisition = cid.acquire(config, late)
    bank_i = list(result.acquisition.bank_i)
    bank_q = list(result.acquisition.bank_q)
    first = 256 * entry.winner_slice
    for h in range(first, first + config.phase_count):
        bank_i[h] = acquisition.bank_i[h]
        bank_q[h] = acquisition.bank_q[h]
    moved = cid.peak_search(bank_i, bank_q, config.phase_count)
    if moved != result.winner_h - entry.behind:
        side = "behind" if entry.behind > 0 else "ahead"
        problems.append(f"with slice {entry.winner_slice} {abs(entry.behind)} beats {side} the "
                        f"winner is {moved}, not {result.winner_h - entry.behind}")
    return problems


def interferer_problems(entry, config, transmission, result):
    """The winner in banks 0 to 3, the best of banks 4 to 7 from the interferer, with its Q sum
    against the winner's, and no decode 90 degrees off."""
    problems = []
    acquisition = result.acquisition
    other = 256 * entry.winner_slice + entry.interferer.tau
    if result.winner_h % 8 >= 4 or other % 8 < 4 or result.runner_h != other:
        problems.append(f"winner {result.winner_h} and runner-up {result.runner_h} in the wrong banks")
    if acquisition.bank_q[result.winner_h] * acquisition.bank_q[other] >= 0:
        problems.append("the Q sums of the winner and the interferer have one sign")
    if wrong_phase_decodes(config, transmission, result, 64):
        problems.append("the frame still decodes 90 degrees off")
    return problems


def config_words(config, result, lanes, first_beat):
    words = [config.pass_length, config.phase_count, config.sym_windows, config.soft_shift,
             config.window_offset, config.code_seed]
    words += [step & 0xFFFF for step in config.doppler_steps]
    words += [cid.acquisition_passes(config.phase_count, lanes) + 1, result.winner_h,
              int(result.fail), result.ident >> 32, result.ident & 0xFFFFFFFF, first_beat]
    assert len(words) == 16
    return words


def beat_lines(snapshot):
    mask = 0x3FF
    lines = []
    for x_i, x_q, e_i, e_q in zip(snapshot.x_i, snapshot.x_q, snapshot.e_i, snapshot.e_q):
        word = ((int(x_i) & mask) << 30) | ((int(x_q) & mask) << 20) | ((int(e_i) & mask) << 10) \
            | (int(e_q) & mask)
        lines.append(f"{word:010x}")
    return lines


README_HEAD = """\
==========
Test cases
==========

This file and the ``.cfg.hex`` and ``.smp.hex`` files beside it are written by
``model/gen_cases.py`` from the reference model, for ``LANES`` = {lanes}. Run
``python3 model/gen_cases.py`` again after a change to the model or to
``LANES``. Each case has two files that the testbench reads with ``$readmemh``.

Configuration file
==================

``NAME.cfg.hex`` holds 32-bit words, one per line. Word 0 is the number of
carriers ``C``. Carrier ``c`` follows in 16 words from word ``1 + 16c``.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - ``pass_length``, beats per pass
   * - 1
     - ``phase_count`` (1 to 256)
   * - 2
     - ``sym_windows`` (1 to 32)
   * - 3
     - ``soft_shift``
   * - 4
     - ``window_offset``
   * - 5
     - ``code_seed``, the same for all four slices
   * - 6 to 9
     - ``doppler_step`` of slices 0 to 3, 16-bit two's complement in bits 15:0
   * - 10
     - passes that the channelizer sends, ``P + 1``
   * - 11
     - expected ``winner_h``
   * - 12
     - expected ``res_fail`` (0 or 1)
   * - 13
     - expected ID, bits 63:32
   * - 14
     - expected ID, bits 31:0
   * - 15
     - line in ``NAME.smp.hex`` of the carrier's first beat

Sample file
===========

``NAME.smp.hex`` holds one beat per line as 10 hex digits,
``{{i[9:0], q[9:0], hi[9:0], hq[9:0]}}`` with ``i`` in bits 39:30. A carrier's
snapshot is ``pass_length`` lines from its first beat. The testbench replays
the snapshot for every pass, acquisition and despread alike, and drives the
same beat on all four links, with ``smpN_first`` on the carrier's first beat
and ``smpN_last`` on the last beat of every pass.

Cases
=====

Unless noted, a decoded carrier has a winner magnitude at least three times
the runner-up and decodes without channel errors before the BCH decoder.

.. list-table::
   :header-rows: 1

   * - Case
     - Carriers
     - Purpose
"""


def write_case(case, results, lanes, directory):
    words = [len(case.carriers)]
    lines = []
    for config, transmission, result in results:
        words += config_words(config, result, lanes, len(lines))
        lines += beat_lines(transmission.snapshot)
    (directory / f"{case.name}.cfg.hex").write_text("".join(f"{w:08x}\n" for w in words))
    (directory / f"{case.name}.smp.hex").write_text("".join(f"{line}\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=OUTPUT)
    parser.add_argument("--lanes", type=int, default=None)
    args = parser.parse_args()

    lanes = args.lanes or cid.read_lanes()
    args.out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    readme = [README_HEAD.format(lanes=lanes)]
    failed = False
    for case in build_cases():
        results = [evaluate(entry, lanes) for entry in case.carriers]
        for index, (entry, outcome) in enumerate(zip(case.carriers, results)):
            config, transmission, result = outcome
            problems = check(entry, config, transmission, result)
            failed |= bool(problems)
            ratio = result.winner_mag / max(result.runner_mag, 1)
            corrected = "-" if result.fail else len(result.bch.positions)
            acquisition = result.acquisition
            print(f"{case.name}[{index}] beats {config.pass_length}"
                  f" phase_count {config.phase_count} passes {result.passes}"
                  f" winner_h {result.winner_h} margin {ratio:.1f}"
                  f" gap {result.winner_mag - result.runner_mag}"
                  f" soft_shift {config.soft_shift} end {result.end_state}"
                  f" fail {int(result.fail)} id {result.ident:016x} corrected {corrected}"
                  f" lane_peak {acquisition.lane_peak} dump_peak {acquisition.dump_peak}")
            for problem in problems:
                print(f"  error: {problem}")
        write_case(case, results, lanes, args.out)
        readme.append(f"   * - ``{case.name}``\n     - {len(case.carriers)}\n"
                      f"     - {case.purpose}\n")
    (args.out / "README.rst").write_text("".join(readme))
    print(f"model time {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
